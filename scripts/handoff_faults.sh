#!/usr/bin/env bash
# The hand-off load test on two planted faults, each of which it must fail:
# the top's functional SDC at SS without the maximum delays that carry
# core_rst_n's bound to in_ready and out_valid, and the top's shift SDC at SS
# without core_rst_n held at 1. Runs on a copy of a finished hand-off folder.
set -uo pipefail
cd "$(dirname "$0")/.."

handoff_dir=${HANDOFF_DIR:-build/handoff}
faults_dir=${FAULTS_DIR:-build/handoff-faults}
if [ ! -f "$handoff_dir/run/commit" ] || [ ! -f "$handoff_dir/load_test.txt" ]; then
  echo "FAIL handoff_faults: $handoff_dir is not a finished hand-off folder (make handoff)"
  exit 1
fi
if ! grep -q '^handoff load test: PASS' "$handoff_dir/load_test.txt"; then
  echo "FAIL handoff_faults: the load test of $handoff_dir did not pass, so a planted fault proves nothing"
  exit 1
fi

failed=0
plant() {
  local name=$1 file=$2 pattern=$3 expected=$4
  local dir=$faults_dir/$name
  rm -rf "$dir"
  mkdir -p "$(dirname "$dir")"
  cp -a "$handoff_dir" "$dir"
  local before
  before=$(grep -c -- "$pattern" "$dir/$file")
  if [ "$before" = 0 ]; then
    echo "FAIL handoff_fault_$name: $file has no line matching '$pattern' to remove"
    failed=1
    return
  fi
  grep -v -- "$pattern" "$handoff_dir/$file" > "$dir/$file"
  python3 scripts/handoff_manifest.py "$dir" "$(cat "$dir/run/commit")" > /dev/null || {
    echo "FAIL handoff_fault_$name: manifest not rewritten"
    failed=1
    return
  }
  local session=${file%.sdc}
  local level=${session%%.*} rest=${session#*.}
  local mode=${rest%%.*} corner=${rest#*.}
  local blocks=
  [ "$level" = dm_top ] && blocks=dm_tile
  HANDOFF_DIR=$dir LEVEL=$level MODE=$mode CORNER=${corner^^} BLOCKS=$blocks THREADS=1 \
    openroad -no_init -no_splash -exit scripts/handoff_check.tcl > "$dir/run/check.$session.log" 2>&1
  local output status
  output=$(python3 scripts/handoff_summary.py "$dir")
  status=$?
  local failures
  failures=$(grep -c '^FAIL' <<< "$output")
  if [ $status -eq 1 ] && [ "$failures" = 1 ] && grep -q -- "$expected" <<< "$output"; then
    echo "PASS handoff_fault_$name: $before line(s) removed from $file, the load test fails: $(grep '^FAIL' <<< "$output")"
  else
    echo "FAIL handoff_fault_$name: exit $status, $failures failures, no '$expected'"
    grep '^FAIL' <<< "$output"
    failed=1
  fi
}

plant reset_bound dm_top.func.ss.sdc '^set_max_delay [0-9.]* -ignore_clock_latency -from \[get_ports {core_rst_n}\]' \
  'FAIL dm_top func SS: .* time differently'
plant reset_held dm_top.shift.ss.sdc '^set_case_analysis 1 \[get_ports {core_rst_n}\]' \
  'FAIL dm_top shift SS: .* time differently'
exit $failed
