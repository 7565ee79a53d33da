#!/usr/bin/env bash
# Four-state reset check of dm_top in Icarus (tests/reset_x_tb.sv), on the RTL
# and then on the gate-level netlists of both levels. SOURCE picks the
# netlists as in scripts/flat_kit.tcl: signoff (the default), final, or a
# stage such as 3_place. DESIGN names another description than
# designs/dm_top.json. GATES=0 leaves the gate-level run out, and says so.
set -u
cd "$(dirname "$0")/.."

source=${SOURCE:-signoff}
checks=${CHECKS_DIR:-build/checks}
design=${DESIGN:-designs/dm_top.json}
out=$checks/reset_x/$source
mkdir -p "$out"
failed=0

# $1 name, then the source files
simulate() {
  local name=$1
  shift
  local log=$out/$name.log
  rm -f "$out/$name.vvp"
  if ! iverilog -g2012 -gsupported-assertions -o "$out/$name.vvp" -s reset_x_tb "$@" >"$log" 2>&1; then
    echo "FAIL reset_x $name: compilation failed, see $log"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$out/$name.vvp" >>"$log" 2>&1
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) reset_x:' "$log" | tail -1)
  if [[ $verdict == PASS* ]]; then
    echo "PASS reset_x $name:${verdict#PASS reset_x:}"
  elif [[ -n $verdict ]]; then
    echo "FAIL reset_x $name:${verdict#FAIL reset_x:} (see $log)"
    failed=$((failed + 1))
  else
    echo "FAIL reset_x $name: the simulation ended without a verdict, see $log"
    failed=$((failed + 1))
  fi
  local messages
  messages=$(grep -c -E '^(ERROR|FATAL|WARNING):' "$log")
  if ((messages)); then
    echo "NOTE reset_x $name: $messages assertion messages, see $log"
  fi
}

# RTL, with the clock gate modelled from the kit's Liberty
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if ((${#rtl[@]} == 0)); then
  echo "FAIL reset_x rtl: no file list in $design"
  failed=$((failed + 1))
elif python3 tests/cell_models.py "$out/rtl_cells.v" --cells ICGx1_ASAP7_75t_L >"$out/rtl_cells.log" 2>&1; then
  echo "NOTE reset_x rtl: ${#rtl[@]} files of $design"
  simulate rtl "${rtl[@]}" rtl/macros/*.sv "$out/rtl_cells.v" tests/reset_x_tb.sv
else
  echo "FAIL reset_x rtl: no clock gate model, see $out/rtl_cells.log"
  failed=$((failed + 1))
fi

# Gate level, every cell modelled from the kit's Liberty
if [[ ${GATES:-1} == 0 ]]; then
  echo "NOTE reset_x gates: not run (GATES=0)"
else
  case $source in
    signoff) netlists=(build/signoff/dm_tile/layout/final.v build/signoff/dm_top/layout/final.v) ;;
    final) netlists=(build/dm_tile/6_final.v build/dm_top/6_final.v) ;;
    *) netlists=("$checks/dm_tile.$source.v" "$checks/dm_top.$source.v") ;;
  esac
  if ! ls "${netlists[@]}" >/dev/null 2>&1; then
    echo "FAIL reset_x gates: missing netlist among ${netlists[*]}"
    failed=$((failed + 1))
  elif python3 tests/cell_models.py "$out/gate_cells.v" "${netlists[@]}" >"$out/gate_cells.log" 2>&1; then
    echo "NOTE reset_x gates: ${netlists[*]}"
    simulate gates "$out/gate_cells.v" rtl/macros/*.sv "${netlists[@]}" tests/reset_x_tb.sv
  else
    echo "FAIL reset_x gates: no cell models, see $out/gate_cells.log"
    failed=$((failed + 1))
  fi
fi

if ((failed)); then
  echo "FAIL sim_reset_x: $failed runs failed"
  exit 1
fi
echo "PASS sim_reset_x: no X or Z on the control outputs after reset"
