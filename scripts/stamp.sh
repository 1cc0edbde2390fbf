#!/bin/sh
# usage: scripts/stamp.sh STAMP TEXT FILE...
# Writes the SHA-256 of TEXT and of each FILE's name and content to STAMP, and leaves STAMP
# untouched when it already holds that sum. A stage that depends on its stamp is then redone
# when the content of its inputs changes, not their dates (a fresh checkout redoes nothing
# that is already built from the same files).
set -eu
stamp=$1
text=$2
shift 2
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp: $file is missing" >&2; exit 1; }
done
sum=$( { printf '%s\n' "$text"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } |
  sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
  echo "stamp: $stamp changed"
fi
