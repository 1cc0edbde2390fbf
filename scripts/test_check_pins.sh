#!/usr/bin/env bash
# usage: scripts/test_check_pins.sh [BLOCK.lef]; the real abstract must pass and every bad input must fail
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:-handoff/rast.lef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# a case passes when the check exits with the status given and prints the fault given
expect() {
  local name=$1 status=$2 fault=$3 input=$4
  python3 scripts/check_pins.py "$input" >"$work/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -qF -- "$fault" "$work/$name.out"; then
    echo "test_check_pins: $name: exit $got with '$fault' PASS"
  else
    echo "test_check_pins: $name: exit $got, expected $status with '$fault' FAIL"
    sed 's/^/    /' "$work/$name.out" | tail -n 12
    failed=$((failed + 1))
  fi
}

# a bad input that the edit left equal to the real one tests nothing
mutate() {
  local name=$1 script=$2
  sed -E "$script" "$lef" >"$work/$name.lef"
  if cmp -s "$lef" "$work/$name.lef"; then
    echo "test_check_pins: $name: the edit changed nothing in $lef FAIL"
    failed=$((failed + 1))
  fi
}

if [ ! -r "$lef" ]; then
  echo "test_check_pins: cannot read $lef FAIL"
  exit 1
fi

# the real abstract
expect real 0 "0 faults PASS" "$lef"

# bad inputs made from it
mutate pass_swapped_sides 's/^( *(PIN|END) )pass_in\[10\]$/\1SWAP/; s/^( *(PIN|END) )pass_out\[10\]$/\1pass_in[10]/; s/^( *(PIN|END) )SWAP$/\1pass_out[10]/'
expect pass_swapped_sides 1 "pass_in[10]: on the east edge, specified on the west edge" "$work/pass_swapped_sides.lef"

mutate pass_swapped_bits 's/^( *(PIN|END) )pass_out\[10\]$/\1SWAP/; s/^( *(PIN|END) )pass_out\[11\]$/\1pass_out[10]/; s/^( *(PIN|END) )SWAP$/\1pass_out[11]/'
expect pass_swapped_bits 1 "pass_in[10] spans y" "$work/pass_swapped_bits.lef"

# tile_done from the north edge to the middle of the south edge
mutate moved_edge '/^ *PIN tile_done$/,/^ *END tile_done$/ s/RECT .*;/RECT 113.4 0 113.424 0.24 ;/'
expect moved_edge 1 "tile_done: on the south edge, specified on the north edge" "$work/moved_edge.lef"

mutate layer_m8 '/^ *PIN clk$/,/^ *END clk$/ s/LAYER [^ ]+ ;/LAYER M8 ;/'
expect layer_m8 1 "clk: on M8, above M7" "$work/layer_m8.lef"

# kept bad inputs
expect no_port 1 "PIN clk has no PORT" tests/cases/checks/pins_no_port.lef
expect no_layer 1 "PIN clk has a RECT before any LAYER" tests/cases/checks/pins_no_layer.lef

if ((failed)); then
  echo "test_check_pins: $failed cases failed FAIL"
  exit 1
fi
echo "test_check_pins: every case as expected PASS"
