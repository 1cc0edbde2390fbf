#!/bin/sh
# usage: scripts/scan_shift.sh [--cut N] [NETLIST.v | DATABASE.odb]
# SCAN_DIR keeps the build, otherwise a temporary folder is used
set -eu

cd "$(dirname "$0")/.."

cut_flop=""
if [ "${1:-}" = "--cut" ]; then
  cut_flop=${2:?--cut needs the number of a scan flip-flop}
  shift 2
fi
source=${1:-build/flow/results/asap7/rast/base/6_final.v}
work=${SCAN_DIR:-$(mktemp -d)}
mkdir -p "$work"

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$source" ] || fail "no netlist at $source"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

# database to netlist
netlist=$source
case "$source" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not installed"
    netlist=$work/netlist.v
    cat > "$work/write_netlist.tcl" <<EOF
read_db $source
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if { [\$master isFiller] || [string match CORE_* [\$master getType]] || [string match ENDCAP* [\$master getType]] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
    openroad -no_init -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
      fail "openroad could not write the netlist, see $work/write_netlist.log"
    ;;
esac

# cell models
# read_liberty leaves the clock gates out, so their model is written here, with the enable latch
# open while CLK is low and forced open by the test enable
libraries=$(ls "$cells"/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$cells"/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* \
  "$cells"/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
yosys -q -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not read the Liberty files, see $work/cells.log"
for gate in $(zcat -f $libraries | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/.*( *//' | sort -u); do
  cat >> "$work/cells.v" <<EOF
module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# netlist flip-flops
# the reset synchronizers stay plain flip-flops, since test_mode bypasses them
awk '/^module /{name=$2; sub(/\(.*/, "", name)} /always @\((pos|neg)edge/{print name}' "$work/cells.v" | sort -u \
  > "$work/flop_cells.txt"
[ -s "$work/flop_cells.txt" ] || fail "no flip-flop cell found in the models"
awk 'NR == FNR {flop[$1] = 1; next} ($1 in flop) {print $1, $2}' "$work/flop_cells.txt" "$netlist" > "$work/flops.txt"
synchronizers=$(grep -c -E '^[^ ]+ \\?u_(core|ring)_reset/' "$work/flops.txt" || true)
flops=$(grep -c -v -E '^[^ ]+ \\?u_(core|ring)_reset/' "$work/flops.txt" || true)
scan_cells=$(grep -c '^SDF' "$work/flops.txt" || true)
[ "$flops" -gt 0 ] || fail "no flip-flop found in $netlist"

# --cut N ties the scan input of the Nth scan flip-flop low in a copy, to show that a
# broken chain fails
if [ -n "$cut_flop" ]; then
  awk -v wanted="$cut_flop" '
    /\.SI\(/ && !done { count++; if (count == wanted) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } }
    { print }
    END { if (!done) exit 1 }' "$netlist" > "$work/cut.v" || fail "the netlist has fewer than $cut_flop scan flip-flops"
  echo "scan input of scan flip-flop $cut_flop tied low in $work/cut.v"
  netlist=$work/cut.v
fi

# shift simulation
if ! iverilog -g2012 -s rast_scan_tb -P rast_scan_tb.MAX_LENGTH=$((flops + 16)) -o "$work/scan.vvp" \
    "$work/cells.v" rtl/models/*.sv "$netlist" tb/rast_scan_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "the netlist does not compile"
fi
vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || true
grep -E '^(chain|scan|SCAN)' "$work/sim.log" || true

# results
grep -q '^SCAN PASS$' "$work/sim.log" || fail "see $work/sim.log"
chains=$(grep -c -E '^chain [0-7] (clk|ring_clk) length [0-9]+ polarity (inverting|direct)$' "$work/sim.log" || true)
[ "$chains" -eq 8 ] || fail "$chains of 8 chains reported"
grep -q '^chain 7 ring_clk ' "$work/sim.log" || fail "chain 7 is not reported on ring_clk"
total=$(sed -n 's/^scan flip-flops \([0-9]*\)$/\1/p' "$work/sim.log")
[ -n "$total" ] || fail "no total in $work/sim.log"
echo "flip-flops in the netlist: $flops, reset synchronizer flip-flops: $synchronizers, scan cells: $scan_cells"
[ "$total" -eq "$flops" ] || fail "the chains hold $total flip-flops and the netlist has $flops outside the reset synchronizers"

# stitched chain lengths
stitched=$(dirname "$source")/rast_scan_chains.txt
if [ -z "$cut_flop" ] && [ -f "$stitched" ]; then
  awk '{print "chain", $2, $3, "length", $4}' "$stitched" > "$work/stitched.txt"
  sed -n 's/^\(chain [0-7] [a-z_]* length [0-9]*\) polarity .*/\1/p' "$work/sim.log" | diff "$work/stitched.txt" - ||
    fail "the flushed lengths differ from $stitched"
  echo "lengths agree with $stitched"
fi

echo "scan shift: PASS, $total flip-flops in 8 chains"
