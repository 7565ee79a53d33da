#!/bin/sh
# stamp.sh STAMP ITEM...: writes the hash of the items (file contents, or the
# words themselves) to STAMP, and touches it only when the hash changed.
stamp=$1
shift
hash=$(for item in "$@"; do
  if [ -f "$item" ]; then
    sha256sum "$item"
  else
    echo "$item"
  fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
