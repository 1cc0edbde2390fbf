#!/bin/sh
# usage: scripts/xcheck.sh [+float_ring_reset | +float_core_reset]
# XCHECK_DIR keeps the build, otherwise a temporary folder is used
set -eu

cd "$(dirname "$0")/.."
work=${XCHECK_DIR:-$(mktemp -d)}
mkdir -p "$work"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# compile, package first; XCHECK_RTL names another copy of the RTL (the release 1.2 copy)
source=${XCHECK_RTL:-rtl}
rtl=$(ls "$source"/*.sv | grep -v "/rast_pkg.sv$")
if ! iverilog -g2012 -gsupported-assertions -s rast_xcheck_tb -o "$work/xcheck.vvp" \
    "$source/rast_pkg.sv" $rtl "$source"/models/*.sv "$cells" tb/rast_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  exit 1
fi

vvp -n "$work/xcheck.vvp" "$@" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
grep -q '^XCHECK PASS' "$work/sim.log"
