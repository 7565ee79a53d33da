#!/usr/bin/env bash
# Hand-off views of both levels for the integration team, then their load test
set -uo pipefail

cd "$(dirname "$0")/.."

top_eco=${TOP_ECO:-}
handoff_dir=${HANDOFF_DIR:-build/handoff${top_eco:+-$top_eco}}
jobs=${JOBS:-3}
start=$SECONDS

# A release after 1.0 takes the top from an ECO's folder (build/dm_top/TOP_ECO),
# written on the 1.0 database, and keeps the 1.0 tile
top_build=build/dm_top
eco_files=()
if [ -n "$top_eco" ]; then
  if [[ ! $top_eco =~ ^[A-Za-z0-9_][A-Za-z0-9_.-]*$ ]]; then
    echo "handoff: TOP_ECO=$top_eco is not the name of a folder in build/dm_top"
    exit 1
  fi
  top_build=build/dm_top/$top_eco
  eco_files=(build/dm_top/6_final.{odb,hash} $top_build/6_final.hash $top_build/logs/6_final.log)
  echo "handoff: dm_top from $top_build (ECO $top_eco on build/dm_top/6_final.odb)"
fi
declare -A build=([dm_tile]=build/dm_tile [dm_top]=$top_build)
declare -A variant=([dm_tile]= [dm_top]=$top_eco)

# Final files of both levels, and the tile's views written from the same database
missing=0
for file in build/dm_tile/6_final.{odb,gds,v} $top_build/6_final.{odb,gds,v} "${eco_files[@]}" \
  build/dm_tile/dm_tile.lef build/dm_tile/dm_tile_{ss,ff}.lib; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 1
for view in build/dm_tile/dm_tile.lef build/dm_tile/dm_tile_{ss,ff}.lib; do
  if [ "$view" -ot build/dm_tile/6_final.odb ]; then
    echo "handoff: $view is older than build/dm_tile/6_final.odb (make views LEVEL=dm_tile)"
    exit 1
  fi
done
if [ -n "$top_eco" ] && [ $top_build/6_final.odb -ot build/dm_top/6_final.odb ]; then
  echo "handoff: $top_build/6_final.odb is older than build/dm_top/6_final.odb, which its ECO must start from"
  exit 1
fi

# The folder is emptied first, so it must be new, empty or an earlier
# hand-off folder, which run/commit marks
target=$(realpath -m "$handoff_dir")
for kept in build/dm_tile build/dm_top build/signoff; do
  case $target/ in
    "$(realpath -m $kept)"/*)
      echo "handoff: $handoff_dir lies in $kept"
      exit 1
      ;;
  esac
done
if [ -d "$handoff_dir" ] && [ -n "$(ls -A "$handoff_dir")" ] && [ ! -f "$handoff_dir/run/commit" ]; then
  echo "handoff: $handoff_dir holds other files and is left as it is"
  exit 1
fi
rm -rf "$handoff_dir"
mkdir -p "$handoff_dir/run"

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit=$commit-dirty
fi
echo "$commit" > "$handoff_dir/run/commit"
export HANDOFF_DIR=$handoff_dir HANDOFF_COMMIT=$commit

for level in dm_tile dm_top; do
  cp ${build[$level]}/6_final.gds "$handoff_dir/$level.gds"
  cp ${build[$level]}/6_final.v "$handoff_dir/$level.v"
done
cp build/dm_tile/dm_tile.lef build/dm_tile/dm_tile_ss.lib build/dm_tile/dm_tile_ff.lib "$handoff_dir/"

# One openroad session (NAME SCRIPT VARIABLE=value ...) with one thread.
# CORNERS is unset, so that each session loads one corner only, because with
# several loaded a timing model takes the slow clock-to-output at the fast
# corner too.
session() {
  local name=$1 script=$2
  shift 2
  local begin=$SECONDS
  if env -u CORNERS VARIANT= SET=threads=1 THREADS=1 "$@" \
    openroad -no_init -no_splash -exit scripts/$script > "$handoff_dir/run/$name.log" 2>&1; then
    echo "handoff: $name, $((SECONDS - begin)) s"
  else
    echo "handoff: $name FAILED after $((SECONDS - begin)) s ($handoff_dir/run/$name.log)"
    tail -5 "$handoff_dir/run/$name.log"
    return 1
  fi
}

# Sessions given as words, at most $jobs at once
failed=0
run_all() {
  local running=0
  for job in "$@"; do
    if [ $running -ge "$jobs" ]; then
      wait -n || failed=1
      running=$((running - 1))
    fi
    session $job &
    running=$((running + 1))
  done
  while [ $running -gt 0 ]; do
    wait -n || failed=1
    running=$((running - 1))
  done
}

# Parasitics first, since every other view is timed with them
sessions=()
for level in dm_tile dm_top; do
  for corner in SS FF; do
    sessions+=("extract.$level.${corner,,} handoff_extract.tcl LEVEL=$level VARIANT=${variant[$level]} CORNER=$corner")
  done
done
run_all "${sessions[@]}"
[ $failed = 0 ] || exit 1

sessions=()
for corner in SS FF; do
  sessions+=("views.dm_top.${corner,,} handoff_views.tcl LEVEL=dm_top VARIANT=$top_eco CORNER=$corner")
done
for level in dm_tile dm_top; do
  for mode in func shift; do
    for corner in SS FF; do
      sessions+=("sdc.$level.$mode.${corner,,} handoff_sdc.tcl LEVEL=$level VARIANT=${variant[$level]} MODE=$mode CORNER=$corner")
    done
  done
done
run_all "${sessions[@]}"
[ $failed = 0 ] || exit 1

python3 scripts/handoff_manifest.py "$handoff_dir" "$commit" ${top_eco:+--top-eco "$top_eco"} || exit 1

# Load test, from the folder alone
sessions=()
for level in dm_tile dm_top; do
  blocks=
  [ $level = dm_top ] && blocks=dm_tile
  for mode in func shift; do
    for corner in SS FF; do
      sessions+=("check.$level.$mode.${corner,,} handoff_check.tcl LEVEL=$level MODE=$mode CORNER=$corner BLOCKS=$blocks")
    done
  done
done
run_all "${sessions[@]}"

python3 scripts/handoff_summary.py "$handoff_dir" || failed=1
echo "handoff: $handoff_dir, $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s, exit $failed"
exit $failed
