#!/bin/sh
# usage: flow/signoff.sh [WORK_HOME [OUT [CORES]]]; SIGNOFF_ARGS adds options (--record) and
# SIGNOFF_CONFIG names the configuration (signoff/rast_tone.toml for release 1.2)
# Runs signoff whole on the flow's results, then the project's own checks, and ends with
# one line that joins signoff's verdict with theirs. A failing own check is open when signoff/pending holds its key.
set -u

cd "$(dirname "$0")/.."
work=${1:-build/flow}
out=${2:-build/signoff/rast}
cores=${3:-6}
results=$work/results/asap7/rast/base
pending=signoff/pending
config=${SIGNOFF_CONFIG:-signoff/rast.toml}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# signoff first, since it empties its folder
mkdir -p "$(dirname "$out")"
signoff run "$config" -D flow="$work" --out "$out" -j "$cores" ${SIGNOFF_ARGS:-} 2>&1 | tee "$out.log"
whole=$(grep '^SIGNOFF ' "$out.log" | tail -n 1)
own=$out/own
mkdir -p "$own"

pending_key() {
  [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

failed=""
opened=""
stale=""
check() {
  key=$1
  shift
  if "$@" > "$own/$key.log" 2>&1; then
    result=PASS
    if pending_key "$key"; then
      stale="$stale $key"
    fi
  elif pending_key "$key"; then
    result=OPEN
    opened="$opened $key"
  else
    result=FAIL
    failed="$failed $key"
  fi
  printf '%-12s %-5s %s\n' "$key" "$result" "$(grep -E 'PASS|FAIL' "$own/$key.log" | tail -n 1)"
}

# Release 1.2 has no placement of its own: the floorplan check reads release 1.1's, and the
# clone check the ECO's final database with the tone copies among the groups.
placed=$results/3_place.odb
clone_design=$placed
clone_groups=
if [ "$config" = signoff/rast_tone.toml ]; then
  export XCHECK_RTL=build/eco/rtl
  placed=build/flow/results/asap7/rast/base/3_place.odb
  clone_design=$results/6_final.odb
  clone_groups=eco/clone_groups.csv
fi

# The ECO may add no coupling between the two clock trees beyond release 1.1's, read from
# the start's final database, and its models' clock pins stay within 1% of release 1.1's.
clock_coupling() {
  start=build/flow/results/asap7/rast/base
  scripts/clock_nets.tcl "$start/6_final.odb" "$own/clock_nets_start.csv" || return 1
  python3 scripts/clock_coupling.py "$start/6_final.spef" "$own/clock_nets_start.csv" \
    > "$own/coupling_start.log" || return 1
  limit=$(sed -n 's/^ *clk to ring_clk tree coupling: \([0-9.]*\) fF.*/\1/p' "$own/coupling_start.log")
  if [ -z "$limit" ]; then
    echo "clock_coupling: no tree coupling in $own/coupling_start.log FAIL"
    return 1
  fi
  scripts/clock_nets.tcl "$results/6_final.odb" "$own/clock_nets.csv" || return 1
  python3 scripts/clock_coupling.py "$results/6_final.spef" "$own/clock_nets.csv" \
    --liberty "$results/views/rast_slow.lib" --reference-liberty handoff/rast_slow.lib \
    --liberty "$results/views/rast_fast.lib" --reference-liberty handoff/rast_fast.lib \
    --max-pin-increase 1 --max-tree-coupling "$limit"
}

# own checks
check xcheck scripts/xcheck.sh
check vt_share python3 scripts/check_vt.py "$results/6_final.v"
check fanout scripts/check_fanout.tcl "$results/6_final.odb"
# The floorplan check holds the starting utilization, which the tree and the hold buffers
# raise by about four points, so it reads the placed database.
check floorplan scripts/check_floorplan.tcl "$placed" -config flow/config.mk
check scan_shift scripts/scan_shift.sh "$results/6_final.v"
check pins python3 scripts/check_pins.py "$results/views/rast.lef"
check clones scripts/test_clone_record.sh "$clone_design" signoff $clone_groups
check hold_cells scripts/check_hold_cells.tcl "$results/6_final.odb"
if [ "$config" = signoff/rast_tone.toml ]; then
  check liberty env WORK_HOME="$work" scripts/liberty_compare.tcl "$own/liberty_compare.csv"
  check coupling clock_coupling
fi

# verdict
for key in $stale; do
  echo "signoff/pending: $key passes, so its row must go"
done
case "$whole" in
  "SIGNOFF PASS"*)
    signed=pass
    ;;
  "SIGNOFF OPEN"*)
    signed=open
    ;;
  *)
    signed=fail
    ;;
esac
echo "signoff run: ${whole:-no verdict} (see $out)"
# The last line joins the two: signoff's verdict as printed, and the own checks.
if [ "$signed" = fail ] || [ -n "$failed$stale" ]; then
  echo "make signoff: fail; own checks failing:${failed:- none}${stale:+, stale pending rows:$stale}"
  exit 1
elif [ "$signed" = open ] || [ -n "$opened" ]; then
  echo "make signoff: open; own checks open:${opened:- none}"
else
  echo "make signoff: pass; signoff passed and every own check passed"
fi
