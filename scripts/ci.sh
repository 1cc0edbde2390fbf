#!/usr/bin/env bash
# usage: scripts/ci.sh [CORES]; every step runs, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${1:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/rast/base
passed=0
failed=0
missed=()

# A failing step whose name is a key in signoff/pending is an open item: it still runs
# and prints, and the run fails if it passes while its row stands.
open_items=()
pending_key() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    if pending_key "$name"; then
      failed=$((failed + 1))
      missed+=("$name (passes, so its row in signoff/pending must go)")
      echo "== $name: PASS, but listed in signoff/pending"
    else
      passed=$((passed + 1))
      echo "== $name: PASS"
    fi
  elif pending_key "$name"; then
    open_items+=("$name")
    echo "== $name: OPEN (signoff/pending)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "== $name: FAIL"
  fi
}

# function: the bench on the RTL, coverage and mutants
step function signoff run signoff/rast.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci-function
step model python3 model/check_model.py
step xcheck scripts/xcheck.sh

# the latency record measured again, and compared with the committed one
latency_check() {
  mkdir -p build/ci
  python3 scripts/latency_record.py --out build/ci/latency_record.csv &&
    diff handoff/latency_record.csv build/ci/latency_record.csv
}
step latency latency_check

# the flow through placement, then the placed design against its constraints and targets
step place make place NUM_CORES="$cores"
step early signoff run signoff/rast.toml --early "$results/3_place.odb" -j "$cores" --out build/signoff/ci-early
step floorplan scripts/check_floorplan.tcl "$results/3_place.odb" -config flow/config.mk
step fanout scripts/check_fanout.tcl "$results/3_place.odb"
step netlist make placed-netlist NUM_CORES="$cores"
step vt python3 scripts/check_vt.py "$results/3_place.v"

if ((failed)); then
  echo "ci: failed steps: ${missed[*]}"
fi
if ((${#open_items[@]})); then
  echo "ci: open items listed in signoff/pending: ${open_items[*]}"
fi
echo "ci: $passed passed, ${#open_items[@]} open, $failed failed"
((failed == 0))
