#!/usr/bin/env bash
# Hand-off views of both levels for the integration team, then their load test
set -uo pipefail

cd "$(dirname "$0")/.."

handoff_dir=${HANDOFF_DIR:-build/handoff}
jobs=${JOBS:-3}
start=$SECONDS

# Final files of both levels, and the tile's views written from the same database
missing=0
for file in build/{dm_tile,dm_top}/6_final.{odb,gds,v} build/dm_tile/dm_tile.lef \
  build/dm_tile/dm_tile_{ss,ff}.lib; do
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
  cp build/$level/6_final.gds "$handoff_dir/$level.gds"
  cp build/$level/6_final.v "$handoff_dir/$level.v"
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
    sessions+=("extract.$level.${corner,,} handoff_extract.tcl LEVEL=$level CORNER=$corner")
  done
done
run_all "${sessions[@]}"
[ $failed = 0 ] || exit 1

sessions=()
for corner in SS FF; do
  sessions+=("views.dm_top.${corner,,} handoff_views.tcl LEVEL=dm_top CORNER=$corner")
done
for level in dm_tile dm_top; do
  for mode in func shift; do
    for corner in SS FF; do
      sessions+=("sdc.$level.$mode.${corner,,} handoff_sdc.tcl LEVEL=$level MODE=$mode CORNER=$corner")
    done
  done
done
run_all "${sessions[@]}"
[ $failed = 0 ] || exit 1

python3 scripts/handoff_manifest.py "$handoff_dir" "$commit" || exit 1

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
