#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_clean.sh      Router's pass over the whole ECO database
# ----------------------------------------------------------------------
# Usage: eco/route_clean.sh IN.odb OUT.odb THREADS
set -uo pipefail
cd "$(dirname "$0")/.."

in="$1"
out="$2"
threads="$3"
stem="${out%.odb}"
take_up="${stem}_take_up.txt"
rm -f "$take_up" "$out"

# Each attempt that stops on DRT-1231 adds the pin that it names, and the
# next attempt takes up that pin's net as well.
attempts=6
for attempt in $(seq 1 $attempts); do
    ECO_IN="$in" ECO_OUT="$out" ECO_TAKE_UP="$take_up" ECO_THREADS="$threads" \
        openroad -exit -no_init -threads "$threads" -log "${stem}_$attempt.log" eco/route_clean.tcl \
        > "${stem}_$attempt.out" 2>&1
    status=$?
    grep "^route_clean:" "${stem}_$attempt.out"
    if [ $status -eq 0 ]; then
        violations=$(grep -c "^violation type" "${stem}_drc.rpt" 2>/dev/null || true)
        if [ "${violations:-0}" -ne 0 ]; then
            echo "route_clean: FAIL, $violations violations left, see ${stem}_drc.rpt"
            exit 1
        fi
        echo "route_clean: clean in attempt $attempt"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "route_clean: FAIL, attempt $attempt stopped with status $status, see ${stem}_$attempt.out"
        exit 1
    fi
done
echo "route_clean: FAIL, DRT-1231 in each of $attempts attempts"
exit 1
