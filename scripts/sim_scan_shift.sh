#!/usr/bin/env bash
# Scan shift through every chain of the gate-level netlists in Verilator
# (tests/scan_shift_tb.sv): dm_tile alone, then dm_top with its eight tiles.
# Chain lengths come from each level's build/LEVEL/reports/scan_chains.rpt,
# and a top chain that runs on through a tile adds that tile's chains.
# SOURCE picks the netlists as in scripts/flat_kit.tcl: signoff (the
# default), final, or a stage such as 3_place.
set -u
cd "$(dirname "$0")/.."

source=${SOURCE:-signoff}
checks=${CHECKS_DIR:-build/checks}
out=$checks/scan/$source
mkdir -p "$out"
failed=0

case $source in
  signoff) tile_netlist=build/signoff/dm_tile/layout/final.v
           top_netlist=build/signoff/dm_top/layout/final.v ;;
  final) tile_netlist=build/dm_tile/6_final.v
         top_netlist=build/dm_top/6_final.v ;;
  *) tile_netlist=$checks/dm_tile.$source.v
     top_netlist=$checks/dm_top.$source.v ;;
esac
tile_report=build/dm_tile/reports/scan_chains.rpt
top_report=build/dm_top/reports/scan_chains.rpt

# Plusargs +lengthK=N of a level's chains, from the scan reports
chain_lengths() {
  python3 - "$1" "$tile_report" <<'EOF'
import re
import sys

def chains(path):
    lengths = {}
    through = {}
    current = None
    for line in open(path):
        match = re.match(r"chain (\d+) .*\bflops (\d+)", line)
        if match:
            current = int(match.group(1))
            lengths[current] = int(match.group(2))
            continue
        # The placement's stitching names the hardened block's first and last
        # chain; the tree stage's reorder keeps that tail and names only its
        # entry, so the chain then runs through to the block's last chain
        match = re.match(r"\s+then (\S+) scan_in\[(\d+)\](?: to scan_out\[(\d+)\])?", line)
        if match and current is not None:
            last = int(match.group(3)) if match.group(3) is not None else None
            through[current] = (int(match.group(2)), last)
    return lengths, through

lengths, through = chains(sys.argv[1])
tile_lengths, _ = chains(sys.argv[2])
if not lengths:
    sys.exit(f"no chains in {sys.argv[1]}")
for chain in sorted(lengths):
    total = lengths[chain]
    if chain in through:
        first, last = through[chain]
        if last is None:
            last = max(tile_lengths)
        total += sum(tile_lengths[index] for index in range(first, last + 1))
    print(f"+length{chain}={total}")
EOF
}

# $1 level, $2 TOP parameter, $3 chains expected, $4 scan report, then the
# source files
simulate() {
  local level=$1 top=$2 expected=$3 report=$4
  shift 4
  local log=$out/$level.log
  local lengths
  if ! lengths=$(chain_lengths "$report" 2>"$log"); then
    echo "FAIL scan_shift $level: the scan report $report could not be read, see $log"
    failed=$((failed + 1))
    return
  fi
  if (($(wc -w <<<"$lengths") != expected)); then
    echo "FAIL scan_shift $level: the scan report lists $(wc -w <<<"$lengths") chains, not $expected"
    failed=$((failed + 1))
    return
  fi
  rm -rf "$out/$level"
  if ! verilator --binary --timing -j "${JOBS:-4}" --timescale 1ns/1ps --top-module scan_shift_tb -GTOP="$top" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$level" -o sim "$@" \
    >>"$log" 2>&1; then
    echo "FAIL scan_shift $level: the Verilator build failed, see $log"
    failed=$((failed + 1))
    return
  fi
  # shellcheck disable=SC2086
  "$out/$level/sim" $lengths >>"$log" 2>&1
  grep -E '^(PASS|FAIL) scan_shift chain' "$log" | sed "s/scan_shift chain/scan_shift $level chain/"
  local verdict argument
  verdict=$(grep -E '^(PASS|FAIL) scan_shift:' "$log" | tail -1)
  # A pass must name every chain at the length it was given
  for argument in $lengths; do
    if [[ $verdict == PASS* && $argument =~ ^\+length([0-9]+)=([0-9]+)$ ]] &&
      ! grep -q "^PASS scan_shift chain ${BASH_REMATCH[1]}: ${BASH_REMATCH[2]} flops" "$log"; then
      verdict="FAIL scan_shift: chain ${BASH_REMATCH[1]} did not pass at ${BASH_REMATCH[2]} flops"
    fi
  done
  if [[ $verdict == PASS* ]]; then
    echo "PASS scan_shift $level:${verdict#PASS scan_shift:}"
  elif [[ -n $verdict ]]; then
    echo "FAIL scan_shift $level:${verdict#FAIL scan_shift:} (see $log)"
    failed=$((failed + 1))
  else
    echo "FAIL scan_shift $level: the simulation ended without a verdict, see $log"
    failed=$((failed + 1))
  fi
}

if ! ls "$tile_netlist" "$top_netlist" >/dev/null 2>&1; then
  echo "FAIL sim_scan_shift: missing netlist among $tile_netlist $top_netlist"
  exit 1
fi
if ! python3 tests/cell_models.py "$out/cells.v" "$tile_netlist" "$top_netlist" >"$out/cells.log" 2>&1; then
  echo "FAIL sim_scan_shift: no cell models, see $out/cells.log"
  exit 1
fi

echo "NOTE sim_scan_shift: netlists $tile_netlist $top_netlist, chain reports $tile_report $top_report"
simulate dm_tile 0 2 "$tile_report" "$out/cells.v" "$tile_netlist" tests/scan_shift_tb.sv
simulate dm_top 1 9 "$top_report" "$out/cells.v" rtl/macros/*.sv "$tile_netlist" "$top_netlist" tests/scan_shift_tb.sv

if ((failed)); then
  echo "FAIL sim_scan_shift: $failed levels failed ($source netlists)"
  exit 1
fi
echo "PASS sim_scan_shift: every chain of both levels shifts ($source netlists)"
