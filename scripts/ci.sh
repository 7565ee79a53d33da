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
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

# verdict NAME PATTERN: the step passed if it exited 0 and its log holds PATTERN
verdict() {
  local name=$1
  local pattern=$2
  local status
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (exit $status)"
    tail -25 "$out/$name.log"
  fi
}

# Function: model tests, then bench, coverage and mutants at both levels
step model python3 -m unittest discover -s tests -p 'test_*.py'
step top_function signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/top_function"
step tile_function signoff run signoff/dm_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/tile_function"

# Flow: dm_tile through placement with its target check, the top's
# synthesis, and the early sign-off of both levels. The top's early run has
# no tile Liberty in CI, so paths into the tiles are judged only by make signoff.
flow_steps() {
  make ci-check &&
  make synth LEVEL=dm_top &&
  signoff run signoff/dm_tile.toml --early build/dm_tile/3_place.odb -j 2 --out "$out/tile_early" &&
  signoff run signoff/dm_top.toml --early build/dm_top/1_synth.v -j 2 --out "$out/top_early"
}
step flow flow_steps

wait

verdict model '^OK'
verdict top_function 'SIGNOFF PARTIAL'
verdict tile_function 'SIGNOFF PARTIAL'
verdict flow 'SIGNOFF PARTIAL dm_top'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
