#!/usr/bin/env bash
# Checks run on every landing; prints one closing line "ci: N passed, N failed".
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs in the background, log in build/ci/NAME.log
step() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$out/$name.seconds"
    echo $status > "$out/$name.status"
  ) &
}

# verdict NAME PATTERN: the step passed if it exited 0 and its log holds PATTERN
verdict() {
  local name=$1
  local pattern=$2
  local status seconds
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo 0)
  if [ "$status" = 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name ($((seconds / 60)) min $((seconds % 60)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (exit $status, $((seconds / 60)) min $((seconds % 60)) s)"
    tail -25 "$out/$name.log"
  fi
}

# function_run NAME CONFIG BENCH_JOBS MUTANT_JOBS: a design's function checks
# as two runs side by side. The coverage build is one long compile that more
# jobs hardly shorten, and the mutants have a build of their own, so the two
# go in runs of their own instead of one after the other.
function_run() {
  local name=$1 config=$2 bench_jobs=$3 mutant_jobs=$4
  step ${name}_bench signoff run "$config" --only lock,design,bench,coverage \
    -j "$bench_jobs" --out "$out/${name}_bench"
  step ${name}_mutants signoff run "$config" --only mutants \
    -j "$mutant_jobs" --out "$out/${name}_mutants"
}

# Function: model tests, then bench, coverage and mutants of both levels
step model python3 -m unittest discover -s tests -p 'test_*.py'
function_run top signoff/dm_top.toml 2 4
function_run tile signoff/dm_tile.toml 2 2

# Flow: dm_tile through placement with its target check and early sign-off,
# and beside it the top's synthesis and early sign-off. The top's early run
# has no tile Liberty in CI, so paths into the tiles are judged only by
# make signoff.
tile_flow() {
  make ci-check &&
  make check-spares-faults LEVEL=dm_tile STAGE=3_place &&
  signoff run signoff/dm_tile.toml --early build/dm_tile/3_place.odb -j 2 --out "$out/tile_early"
}
top_flow() {
  make synth LEVEL=dm_top &&
  signoff run signoff/dm_top.toml --early build/dm_top/1_synth.v -j 2 --out "$out/top_early"
}
step tile_flow tile_flow
step top_flow top_flow

wait

verdict model '^OK'
for name in top tile; do
  verdict ${name}_bench 'SIGNOFF PARTIAL'
  verdict ${name}_mutants 'SIGNOFF PARTIAL'
done
verdict tile_flow 'SIGNOFF PARTIAL dm_tile'
verdict top_flow 'SIGNOFF PARTIAL dm_top'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
