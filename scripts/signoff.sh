#!/usr/bin/env bash
# Release build: both levels to GDS, the sign-off runs and the own scripts.
# Every step runs; the exit status is non-zero if any step failed. Each
# sign-off run goes alongside the next flow or the own scripts, each with
# its own log under build/release.
# Each level's sign-off run records its figures (--record), and a second
# run then applies the release bars against that record (--release): the
# command refuses the two in one run ("CI and releases compare figures with
# the record; write it in a run of your own").
set -uo pipefail

cd "$(dirname "$0")/.."

failed=0
logs=build/release
mkdir -p $logs

# signoff_run LEVEL CORES: the whole sign-off run of one level with
# --record, then the release run, each with its own folder
signoff_run() {
  local level=$1 cores=$2
  signoff run signoff/$level.toml -j $cores --out build/signoff/$level --record || return 1
  signoff run signoff/$level.toml -j $cores --out build/signoff/$level-release --release
}

stage() {
  local name=$1
  shift
  local start=$SECONDS
  "$@"
  local status=$?
  echo "release: $name exit $status, $(( (SECONDS - start) / 60 )) min" | tee -a $logs/times.txt
  return $status
}

# Tile, then its sign-off run beside the top's flow, and the top's beside
# the own scripts. The top's run waits for the tile's, whose report its
# levels and power checks read.
stage tile_flow make finish views LEVEL=dm_tile || failed=1
stage tile_signoff signoff_run dm_tile 4 > $logs/dm_tile.signoff.log 2>&1 &
tile_signoff=$!
stage top_flow make finish final-image LEVEL=dm_top || failed=1
wait $tile_signoff || failed=1
cat $logs/dm_tile.signoff.log

stage top_signoff signoff_run dm_top 8 > $logs/dm_top.signoff.log 2>&1 &
top_signoff=$!
stage own_checks env SOURCE=final JOBS=4 make -k own-checks > $logs/own-checks.log 2>&1 || failed=1
stage targets_tile make check LEVEL=dm_tile >> $logs/own-checks.log 2>&1 || failed=1
stage targets_top make check LEVEL=dm_top >> $logs/own-checks.log 2>&1 || failed=1
stage spare_faults_tile make check-spares-faults LEVEL=dm_tile STAGE=6_final >> $logs/own-checks.log 2>&1 || failed=1
stage spare_faults_top make check-spares-faults LEVEL=dm_top STAGE=6_final >> $logs/own-checks.log 2>&1 || failed=1
wait $top_signoff || failed=1
cat $logs/dm_top.signoff.log
grep -E '^(PASS|FAIL|NOTE|FIGURE)' $logs/own-checks.log

echo "release: exit $failed"
exit $failed
