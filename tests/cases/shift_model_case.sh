#!/usr/bin/env bash
# ----------------------------------------------------------------------
# shift_model_case.sh  Gated scan register under the kit's ICG view
# ----------------------------------------------------------------------

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${WORK:-$(mktemp -d)}"
mkdir -p "$work"
kit_liberty="${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
if [ ! -f "$kit_liberty" ]; then
  echo "CASE FAIL: $kit_liberty not found"
  exit 2
fi

# Kit view with the condition taken off the conditional CLK to GCLK fall
# arc of every ICG. This is the view the sign-off timing reads.
open_liberty="$work/seq_open_gate.lib"
sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' \
  "$kit_liberty" > "$open_liberty"
if cmp -s "$kit_liberty" "$open_liberty"; then
  echo "CASE FAIL: no condition removed from $kit_liberty"
  exit 2
fi

# Each tool on the kit view, on the open-gate view, and on the kit view
# with the gate's SE marked as don't-care
status=0
run() {
  local name=$1 liberty=$2 remedy=$3
  shift 3
  local log="$work/$name.log"
  CASE_LIBERTY="$liberty" CASE_MODEL="$work/$name.lib" CASE_REMEDY="$remedy" \
    "$@" "$root/tests/cases/shift_model_case.tcl" > "$log" 2>&1
  local arcs
  arcs=$(sed -n 's/^case: \([0-9]*\) model arcs.*/\1/p' "$log")
  printf '%-22s %s model arcs on scan_in and scan_out\n' "$name" "${arcs:-no}"
  echo "${arcs:-none}" > "$work/$name.arcs"
}

for tool in openroad sta; do
  if [ $tool = openroad ]; then
    command=(openroad -exit -no_init -threads 1)
  else
    command=(sta -no_splash -exit)
  fi
  run "${tool}_kit"       "$kit_liberty"  none      "${command[@]}"
  run "${tool}_open_gate" "$open_liberty" none      "${command[@]}"
  run "${tool}_dont_care" "$kit_liberty"  dont_care "${command[@]}"
done

# The kit view leaves the register without arcs, the other two give its
# setup, hold and clock-to-output arcs.
for tool in openroad sta; do
  [ "$(cat "$work/${tool}_kit.arcs")" = 0 ] || status=1
  [ "$(cat "$work/${tool}_open_gate.arcs")" = 3 ] || status=1
  [ "$(cat "$work/${tool}_dont_care.arcs")" = 3 ] || status=1
done
if [ $status -eq 0 ]; then
  echo "CASE PASS: the kit view drops the rising clock edge at an ICG with SE held at 1, logs in $work"
else
  echo "CASE FAIL: arc counts differ from the expected 0, 3 and 3, logs in $work"
fi
exit $status
