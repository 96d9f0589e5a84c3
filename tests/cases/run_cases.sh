#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/estevan_wce/placed.v
work=$root/build/estevan_wce/check_cases

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    *)         echo "usage: run_cases.sh [--netlist NETLIST] [--work DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$work" && work=$(cd "$work" && pwd) || exit 1

# Each check must fail on its bad input, with the line that names the fault.
missed=0
expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "MISSED $name: the check passed"; missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "MISSED $name: failed without a line matching '$pattern'"; missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$log")"
  fi
}

# SCAN SHIFT
python3 "$root/tests/cases/make_scan_cases.py" --netlist "$netlist" --work "$work/scan_work" \
  --output "$work/scan_netlists" > "$work/make_scan_cases.log" 2>&1 \
  || { cat "$work/make_scan_cases.log"; echo "run_cases: scan cases not made"; exit 1; }
while IFS=$'\t' read -r name pattern; do
  expect_failure "scan_$name" "$pattern" \
    python3 "$root/scripts/scan_shift.py" --netlist "$work/scan_netlists/$name.v" --work "$work/scan_work"
done < <(python3 "$root/tests/cases/make_scan_cases.py" --list --netlist - --work - --output -)

expect_failure scan_no_netlist "SCAN FAIL: no netlist" \
  python3 "$root/scripts/scan_shift.py" --netlist "$work/absent.v" --work "$work/scan_work"
expect_failure scan_time_out "SCAN FAULT simulation timed out" \
  python3 "$root/scripts/scan_shift.py" --netlist "$netlist" --work "$work/scan_work" --timeout 0.05
expect_failure scan_no_simulator "SCAN FAULT simulation exited with 127" \
  env SIMULATOR=/nonexistent/simulator python3 "$root/scripts/scan_shift.py" --netlist "$netlist" --work "$work/scan_work"

# X CHECK
for patch in "$root"/tests/cases/xcheck_*.patch; do
  name=$(basename "$patch" .patch)
  tree=$work/$name/tree
  rm -rf "$tree" && mkdir -p "$tree" && cp -r "$root/design.json" "$root/rtl" "$tree/"
  patch -s -p1 -d "$tree" < "$patch" || { echo "run_cases: $patch does not apply"; exit 1; }
  expect_failure "$name" "^XCHECK unknown (ing_ready|ing_rd_valid|egr_valid|egr_sop|egr_eop|scan_out) " \
    "$root/scripts/xcheck.sh" --source "$tree" --work "$work/$name/work"
done

expect_failure xcheck_time_out "XCHECK FAIL: simulation timed out" \
  "$root/scripts/xcheck.sh" --work "$work/xcheck_work" --timeout 0.01
expect_failure xcheck_no_simulator "XCHECK FAIL: simulation exited with 127" \
  env SIMULATOR=/nonexistent/simulator "$root/scripts/xcheck.sh" --work "$work/xcheck_work"

if [ "$missed" -ne 0 ]; then
  echo "CASES FAIL: $missed bad inputs were not caught"; exit 1
fi
echo "CASES PASS: every bad input was caught"
