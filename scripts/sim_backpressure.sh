#!/usr/bin/env bash
# Random back-pressure and starvation run of the dm_top testbench
# (+test=pressure) in Verilator for three seeds, with the freeze monitor
# dm_top_freeze_check.sv bound into dm_top. SOURCE=rtl (the default) runs
# the RTL, and also every run of the design's bench list with the
# mutant-argument assertions of dm_top_argument_checks.sv bound. Both are
# read from the bench's folder (tb/).
# SOURCE=final runs test=pressure on the final netlists of both levels.
# DESIGN names another description than designs/dm_top.json, and OUT moves
# the output folder.
set -u
cd "$(dirname "$0")/.."

source=${SOURCE:-rtl}
description=${DESIGN:-designs/dm_top.json}
out=${OUT:-${CHECKS_DIR:-build/checks}/backpressure}/$source
seeds=(${SEEDS:-1 2 3})
mkdir -p "$out"

# $1 key of the design description (files, bench.files, bench.plusargs)
described() {
  python3 -c 'import json, sys
entry = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    entry = entry[key]
print("\n".join(entry))' "$description" "$1"
}

mapfile -t bench < <(described bench.files)
if ((${#bench[@]} == 0)); then
  echo "FAIL sim_backpressure $source: no bench in $description"
  exit 1
fi
bench_dir=$(dirname "${bench[0]}")

case $source in
  rtl)
    mapfile -t design < <(described files)
    if ((${#design[@]} == 0)); then
      echo "FAIL sim_backpressure $source: no file list in $description"
      exit 1
    fi
    echo "NOTE sim_backpressure $source: ${#design[@]} files and the bench of $description"
    defines=()
    models=(--cells ICGx1_ASAP7_75t_L)
    checks=("$bench_dir/dm_top_argument_checks.sv")
    ;;
  final)
    design=(build/dm_tile/6_final.v build/dm_top/6_final.v)
    defines=(-DNETLIST)
    checks=()
    if ! ls "${design[@]}" >/dev/null 2>&1; then
      echo "FAIL sim_backpressure $source: missing netlist among ${design[*]}"
      exit 1
    fi
    models=("${design[@]}")
    ;;
  *)
    echo "FAIL sim_backpressure: SOURCE must be rtl or final, not $source"
    exit 1
    ;;
esac

# Cell models from the kit's Liberty: the clock gate for the RTL, every cell
# for the netlists
if ! python3 tests/cell_models.py "$out/cells.v" "${models[@]}" >"$out/cells.log" 2>&1; then
  echo "FAIL sim_backpressure $source: no cell models, see $out/cells.log"
  exit 1
fi

rm -rf "$out/obj"
if ! verilator --binary --timing -j "${JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module dm_top_tb --Mdir "$out/obj" -o sim "${defines[@]}" \
  "$out/cells.v" rtl/macros/*.sv "${design[@]}" "${bench[@]}" "${checks[@]}" "$bench_dir/dm_top_freeze_check.sv" \
  >"$out/build.log" 2>&1; then
  echo "FAIL sim_backpressure $source: the Verilator build failed, see $out/build.log"
  exit 1
fi

failed=0
runs=0
rm -f "$out"/pressure.*.log "$out"/list.*.log

# $1 log name, then the plusargs
simulate() {
  local log=$out/$1.log
  shift
  runs=$((runs + 1))
  timeout "${TIMEOUT:-1200}" "$out/obj/sim" "$@" +period_ns=0.909 >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if ((status == 124)); then
    echo "FAIL sim_backpressure $source $*: timed out, see $log"
    failed=$((failed + 1))
  elif [[ $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    grep 'BENCH FAIL' "$log" | head -5
    echo "FAIL sim_backpressure $source $*: see $log"
    failed=$((failed + 1))
  fi
}

for seed in "${seeds[@]}"; do
  simulate "pressure.seed$seed" +test=pressure +seed="$seed"
  sed -n "s/^FIGURE /FIGURE seed $seed /p" "$out/pressure.seed$seed.log"
  if ! grep -q '^FIGURE steps_after_fall' "$out/pressure.seed$seed.log" ||
    ! grep -q '^FIGURE skid_fill' "$out/pressure.seed$seed.log"; then
    echo "FAIL sim_backpressure $source seed $seed: no freeze figures"
    failed=$((failed + 1))
  fi
done

# The bench list with the argument assertions, whose checks are summed over
# all runs. An assertion that is not bound or never checks fails.
if [[ $source == rtl ]]; then
  mapfile -t plusargs < <(described bench.plusargs)
  if ((${#plusargs[@]} == 0)); then
    echo "FAIL sim_backpressure $source: no bench list in $description"
    failed=$((failed + 1))
  fi
  for arguments in "${plusargs[@]}"; do
    # shellcheck disable=SC2086
    simulate "list.$(sed 's/+//g; s/ /./g; s/=/-/g' <<<"$arguments")" $arguments
  done
  for name in release_without_half_read pass_on_only_counts response_taken_in_answer; do
    checks=$(cat "$out"/pressure.*.log "$out"/list.*.log | sed -n "s/^ASSERTION $name: \([0-9]*\) checks.*/\1/p" | awk '{ sum += $1 } END { print sum + 0 }')
    unbound=$(cat "$out"/pressure.*.log "$out"/list.*.log | grep -c "^ASSERTION $name: not bound")
    echo "ASSERTION $name: $checks checks over $runs runs"
    if ((unbound || checks == 0)); then
      echo "FAIL sim_backpressure $source: assertion $name not bound in $unbound runs, $checks checks"
      failed=$((failed + 1))
    fi
  done
fi

if ((failed)); then
  echo "FAIL sim_backpressure $source: $failed failures in $runs runs"
  exit 1
fi
echo "PASS sim_backpressure $source: $runs runs, ${#seeds[@]} pressure seeds, no amplitude lost or repeated, freeze bound held"
