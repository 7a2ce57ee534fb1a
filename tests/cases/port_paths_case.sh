#!/usr/bin/env bash
# ----------------------------------------------------------------------
# port_paths_case.sh  port_paths.tcl on a port that reaches an SRAM
# ----------------------------------------------------------------------

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${WORK:-$(mktemp -d)}"
mkdir -p "$work"
log="$work/port_paths_case.log"

cd "$root"
PORT_NETLIST=tests/cases/port_paths_case.v PORT_TOP=port_paths_case \
  PORT_SDC=tests/cases/port_paths_case.sdc PORT_CORNER=SS \
  openroad -exit -no_init -threads 1 scripts/port_paths.tcl > "$log" 2>&1
status=$?
grep -E '^PORT' "$log"

# The check must time the output and then refuse the gate to we_in.
if [ $status -ne 0 ] \
   && grep -q '^PORT PASS arrivals: 1 outputs timed' "$log" \
   && grep -q '^PORT .* cone data_in -> memory/we_in' "$log" \
   && grep -q '^PORT FAIL sram' "$log"; then
  echo "CASE PASS: port_paths.tcl fails on data_in -> gate -> memory/we_in (exit status $status)"
  exit 0
fi
echo "CASE FAIL: expected the SRAM check to fail, exit status $status, see $log"
exit 1
