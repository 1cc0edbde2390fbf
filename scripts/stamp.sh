#!/bin/sh
# usage: scripts/stamp.sh STAMP TEXT FILE...
# STAMP is rewritten only when the sum of TEXT and the files changes, so a stage follows the
# content of its inputs rather than their dates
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
