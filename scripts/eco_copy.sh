#!/bin/sh
# usage: scripts/eco_copy.sh [OUT]
# Writes the release 1.2 copy of the RTL and testbench into OUT (build/eco): rtl/ and tb/
# as committed, with the patches of eco/ applied. A patch that does not apply cleanly fails.
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/eco}

rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out"
cp -r rtl tb "$out/"
for part in rtl tb; do
  if [ -f "eco/$part.patch" ]; then
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$out" < "eco/$part.patch"
  fi
done
