#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_held.sh       ECO routing of listed nets, attempts and check
# ----------------------------------------------------------------------
# Usage: eco/route_held.sh IN.odb NETS OUT.odb THREADS [CELLS]
set -uo pipefail
cd "$(dirname "$0")/.."

in="$1"
nets="$2"
out="$3"
threads="$4"
export ECO_CELLS="${5:-}"
stem="${out%.odb}"
rm -f "${stem}_taken.nets" "${stem}_covered.nets" "$out"

# Each attempt that stops on DRT-1231, or leaves violations against held
# wires, names the held nets that the next attempt routes as well.
attempts=6
for attempt in $(seq 1 $attempts); do
    ECO_IN="$in" ECO_NETS="$nets" ECO_OUT="$out" ECO_THREADS="$threads" ECO_ATTEMPT="$attempt" \
        openroad -exit -no_init -threads "$threads" -log "${stem}_$attempt.log" eco/route_held.tcl \
        > "${stem}_$attempt.out" 2>&1
    status=$?
    grep "^route_held:" "${stem}_$attempt.out"
    [ $status -eq 0 ] && break
    if [ $status -ne 3 ]; then
        echo "route_held: FAIL, attempt $attempt stopped with status $status, see ${stem}_$attempt.out"
        exit 1
    fi
    if [ $attempt -eq $attempts ]; then
        echo "route_held: FAIL, no clean route in $attempts attempts"
        exit 1
    fi
done

# Held wires unchanged, routed nets connected
ECO_IN="$in" ECO_OUT="$out" \
    openroad -exit -no_init -threads 1 -log "${stem}_check.log" eco/route_held_check.tcl \
    > "${stem}_check.out" 2>&1
status=$?
grep "^route_held_check:" "${stem}_check.out"
exit $status
