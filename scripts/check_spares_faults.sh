#!/usr/bin/env bash
# The spare check on a level's database as built, and on three planted
# faults, each of which it must fail on the rule named beside it
set -uo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-dm_tile}
stage=${STAGE:-3_place}
failed=0
run() {
  FAULT=$1 LEVEL=$level STAGE=$stage openroad -no_init -no_splash -exit scripts/check_spares.tcl 2>&1
}

output=$(run "")
status=$?
if [ $status -eq 0 ] && grep -q '^all spare checks passed' <<< "$output"; then
  echo "PASS spare_check_clean: $level $stage passes"
else
  echo "FAIL spare_check_clean: $level $stage (exit $status)"
  grep -E '^(FAIL|Error)' <<< "$output"
  failed=1
fi

for case in function_net:spare_nets missing_island:spare_islands split_tie:spare_ties; do
  fault=${case%%:*}
  rule=${case#*:}
  output=$(run "$fault")
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $rule:" <<< "$output"; then
    echo "PASS spare_check_$fault: fails on $rule as planted"
  else
    echo "FAIL spare_check_$fault: exit $status, no FAIL on $rule"
    failed=1
  fi
done
exit $failed
