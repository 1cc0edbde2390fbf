#!/usr/bin/env bash
# usage: scripts/test_clone_record.sh [DESIGN.odb [RUN_NAME [GROUPS.csv]]]; the placed design must pass and every
# bad input must fail. GROUPS.csv replaces the six groups of release 1.1.
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/results/asap7/rast/base/3_place.odb}
run=${2:-test}
group_file=${3:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# a case passes when the script exits with the status given and prints every fault given
expect() {
  local name=$1 status=$2
  shift 2
  local faults=()
  while [ "$1" != "--" ]; do
    faults+=("$1")
    shift
  done
  shift
  scripts/clone_record.tcl "$@" >"$work/$name.out" 2>&1
  local got=$? missing=""
  for fault in "${faults[@]}"; do
    grep -qF -- "$fault" "$work/$name.out" || missing="$missing '$fault'"
  done
  if [ "$got" -eq "$status" ] && [ -z "$missing" ]; then
    echo "test_clone_record: $name: exit $got PASS"
  else
    echo "test_clone_record: $name: exit $got, expected $status, missing$missing FAIL"
    sed 's/^/    /' "$work/$name.out" | tail -n 12
    failed=$((failed + 1))
  fi
}

if [ ! -r "$design" ]; then
  echo "test_clone_record: cannot read $design FAIL"
  exit 1
fi

# the placed design
groups=6
if [ -n "$group_file" ]; then
  groups=$(($(grep -c . "$group_file") - 1))
fi
expect placed 0 "$groups groups within 24 sinks a copy" -- "$design" "$run" "$work/placed.csv" $group_file
rows=$(grep -c ",$run," "$work/placed.csv" 2>/dev/null)
if [ "${rows:-0}" -ne "$groups" ]; then
  echo "test_clone_record: placed: ${rows:-0} rows for run $run in the record, expected $groups FAIL"
  failed=$((failed + 1))
fi

# a register that matches nothing and one of the wrong shape, next to a real one
expect bad_groups 1 "u_walker.walk_diagonal_copy: no flip-flop found FAIL" \
  "u_fmt.half_select_copy: 16 flip-flops, expected 4 copies of 5 bits FAIL" \
  "2 of 3 groups failed" -- \
  "$design" "$run" "$work/bad_groups.csv" tests/cases/checks/clone_groups_bad.csv
if [ -e "$work/bad_groups.csv" ]; then
  echo "test_clone_record: bad_groups: the record was written FAIL"
  failed=$((failed + 1))
fi

# copy 1 drives 25 sinks behind its inverter, and copy 0 drives 24 with the scan input of copy 1
expect wide 1 "50 loads for one register" "widest net 25 sinks" "1 scan inputs left out FAIL" -- \
  tests/cases/checks/clone_wide.v "$run" "$work/wide.csv" tests/cases/checks/clone_groups_wide.csv

if ((failed)); then
  echo "test_clone_record: $failed cases failed FAIL"
  exit 1
fi
echo "test_clone_record: every case as expected PASS"
