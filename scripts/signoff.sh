#!/usr/bin/env bash
# Release build: both levels to GDS, the sign-off runs and the own scripts.
# Every step runs; the exit status is non-zero if any step failed.
set -uo pipefail

cd "$(dirname "$0")/.."

failed=0

make finish views LEVEL=dm_tile || failed=1
signoff run signoff/dm_tile.toml -j 8 --out build/signoff/dm_tile --record || failed=1
make finish LEVEL=dm_top || failed=1
signoff run signoff/dm_top.toml -j 8 --out build/signoff/dm_top --record || failed=1
make -k own-checks || failed=1

exit $failed
