#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bank_latency.sh        Scan read latency on the netlist with SDF delays
# ----------------------------------------------------------------------
# Usage: scripts/bank_latency.sh DATABASE.odb [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "LATENCY FAIL: $*"
    exit 1
}

[ $# -ge 1 ] || fail "no database given"
database="$1"
[ -f "$database" ] || fail "$database does not exist"
name="$(basename "${database%.odb}")"
work="${2:-build/netsim/latency_$name}"
mkdir -p "$work"

expect="${EXPECT_LATENCY:-5}"
period="${CLOCK_PERIOD:-0.941}"
corner="${SDF_CORNER:-SS}"

# ----------------------------------------------------------------------
# Netlist and SDF
# ----------------------------------------------------------------------

# The SPEF next to the database is used when there is one, otherwise the
# parasitics are estimated from placement. NO_SDF=1 gives a zero-delay run
# for a database without a clock tree.
spef="${SDF_SPEF:-}"
if [ -z "$spef" ] && [ -f "${database%.odb}.spef" ]; then
    spef="${database%.odb}.spef"
fi
sdf="$work/netlist_$corner.sdf"
if [ "${NO_SDF:-0}" = 1 ]; then
    sdf=""
    spef=""
fi

NETLIST_DB="$database" NETLIST_OUT="$work/netlist_raw.v" SDF_OUT="$sdf" SDF_SPEF="$spef" SDF_CORNER="$corner" \
    openroad -exit -no_init -threads 4 -log "$work/write_netlist.log" scripts/write_netlist.tcl \
    > /dev/null 2>&1 || fail "the netlist or SDF was not written, see $work/write_netlist.log"
grep "^write_netlist:" "$work/write_netlist.log"

scripts/sim_models.sh build/netsim/models || fail "the cell models were not made"
python3 scripts/latency_prep.py "$work/netlist_raw.v" "${sdf:--}" "$work/sim" || fail "the netlist could not be prepared"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

sdf_parameter=""
if [ -n "$sdf" ]; then
    sdf_parameter="$work/sim/netlist.sdf"
fi

iverilog -g2012 -gspecify -o "$work/bank_latency.vvp" -s bank_latency_tb -I "$work/sim" \
    -Pbank_latency_tb.LATENCY="$expect" -Pbank_latency_tb.PERIOD="$period" \
    -Pbank_latency_tb.SDF="\"$sdf_parameter\"" \
    tests/bank_latency_tb.v "$work/sim/netlist.v" build/netsim/models/cells.v build/netsim/models/macros.v \
    > "$work/build.log" 2>&1 || { grep -v "Timing checks are not supported" "$work/build.log" | tail -5; \
                                  fail "the simulation does not build, see $work/build.log"; }

vvp -n "$work/bank_latency.vvp" > "$work/run.log" 2>&1

# Every SDF line must find its cell, pin or net, or the delays are partial.
# The paths of a spare cell of release 1.2 end on its unconnected output,
# which the simulator drops, so only those are counted apart.
spare_paths=$(grep -c "SDF ERROR: .*Unable to match ModPath .* in bank_latency_tb\.dut\.spare_" "$work/run.log")
sdf_errors=$(grep "SDF ERROR\|SDF WARNING\|Could not find" "$work/run.log" \
    | grep -vc "SDF ERROR: .*Unable to match ModPath .* in bank_latency_tb\.dut\.spare_")
[ "$spare_paths" -eq 0 ] || echo "SDF $spare_paths paths of spare cells to their unconnected outputs left out"
grep -v "SDF ERROR\|SDF WARNING\|Could not find\|NULL handle" "$work/run.log" | grep -v "^warning: ce_in" | tail -30
if [ -n "$sdf" ]; then
    echo "SDF $sdf_parameter annotated with $sdf_errors errors or warnings"
    [ "$sdf_errors" -eq 0 ] || { grep "SDF ERROR\|SDF WARNING" "$work/run.log" | grep -v "dut\.spare_" | head -5; fail "the SDF was not fully annotated"; }
    grep -q "^clock arrives at the hub request register [1-9]" "$work/run.log" \
        || fail "the SDF delays did not reach the clock tree"
fi
grep -q "^LATENCY PASS" "$work/run.log" || fail "$database, see $work/run.log"
echo "LATENCY PASS $database at $corner, clk $period ns"
