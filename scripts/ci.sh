#!/usr/bin/env bash
# usage: scripts/ci.sh [CORES]; every step runs, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${1:-$(nproc)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/rast/base

# A failing step whose name is a key in signoff/pending is an open item: it still runs
# and prints, and the run fails if it passes while its row stands.
pending_key() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

# each step's verdict goes to a file of its group, read back at the end
step() {
  local name=$1 began=$SECONDS verdict
  shift
  echo "== $name: $*"
  if "$@"; then
    if pending_key "$name"; then
      verdict="FAIL passes, so its row in signoff/pending must go"
    else
      verdict=PASS
    fi
  elif pending_key "$name"; then
    verdict="OPEN signoff/pending"
  else
    verdict=FAIL
  fi
  echo "== $name: $verdict ($((SECONDS - began)) s)"
  printf '%s\t%s\t%s\n' "$name" "$((SECONDS - began))" "$verdict" >>"$verdicts"
}

# function: the bench on the RTL, coverage and mutants, the model, the four-state check
# and the latency record, then release 1.2's bench, coverage, mutants and four-state check
function_steps() {
  step function signoff run signoff/rast.toml --only lock,design,bench,coverage,mutants -j "$function_cores" \
    --out build/signoff/ci-function
  step model python3 model/check_model.py
  step xcheck scripts/xcheck.sh
  step latency latency_check
  step pins scripts/test_check_pins.sh handoff/rast.lef
  tone_steps
}

# release 1.2: the same function checks on the patched copy
tone_steps() {
  step eco_copy make eco-copy
  step tone_function signoff run signoff/rast_tone.toml --only design,bench,coverage,mutants \
    -j "$function_cores" --out build/signoff/ci-tone-function
  step tone_xcheck env XCHECK_RTL=build/eco/rtl scripts/xcheck.sh
}

latency_check() {
  mkdir -p build/ci
  python3 scripts/latency_record.py --out build/ci/latency_record.csv &&
    diff handoff/latency_record.csv build/ci/latency_record.csv
}

# the flow through placement, then the placed design against its constraints and targets
flow_steps() {
  step place make place NUM_CORES="$flow_cores"
  step early signoff run signoff/rast.toml --early "$results/3_place.odb" -j "$flow_cores" --out build/signoff/ci-early
  step floorplan scripts/check_floorplan.tcl "$results/3_place.odb" -config flow/config.mk
  step fanout scripts/check_fanout.tcl "$results/3_place.odb"
  step clones scripts/test_clone_record.sh "$results/3_place.odb" ci
  step netlist make placed-netlist NUM_CORES="$flow_cores"
  step vt python3 scripts/check_vt.py "$results/3_place.v"
}

# The two groups share no files and run side by side, each with half the cores.
function_cores=$((cores / 2))
flow_cores=$((cores - function_cores))
mkdir -p build/ci
rm -f build/ci/*.verdicts build/ci/*.log
began=$SECONDS
(verdicts=build/ci/function.verdicts; function_steps >build/ci/function.log 2>&1) &
(verdicts=build/ci/flow.verdicts; flow_steps >build/ci/flow.log 2>&1) &
wait
cat build/ci/function.log build/ci/flow.log

passed=0
failed=0
missed=()
open_items=()
for group in function flow; do
  if [ ! -s build/ci/$group.verdicts ]; then
    failed=$((failed + 1))
    missed+=("$group (no verdicts)")
    continue
  fi
  while IFS=$'\t' read -r name seconds verdict; do
    case $verdict in
      PASS) passed=$((passed + 1)) ;;
      OPEN*) open_items+=("$name") ;;
      *) failed=$((failed + 1)); missed+=("$name") ;;
    esac
  done <build/ci/$group.verdicts
done

echo "ci: step times (s):" $(cut -f1,2 --output-delimiter== build/ci/function.verdicts build/ci/flow.verdicts)
echo "ci: wall time $((SECONDS - began)) s"
if ((failed)); then
  echo "ci: failed steps: ${missed[*]}"
fi
if ((${#open_items[@]})); then
  echo "ci: open items listed in signoff/pending: ${open_items[*]}"
fi
echo "ci: $passed passed, ${#open_items[@]} open, $failed failed"
((failed == 0))
