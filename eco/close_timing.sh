#!/usr/bin/env bash
# ----------------------------------------------------------------------
# close_timing.sh     ECO repair and route until repair changes nothing
# ----------------------------------------------------------------------
# Usage: eco/close_timing.sh IN.odb ROUTED_NETS OUT.odb THREADS PREFIX
set -uo pipefail
cd "$(dirname "$0")/.."

in="$1"
routed="$2"
out="$3"
threads="$4"
prefix="$5"
dir="$(dirname "$out")"
nets="$dir/4_repair.nets"
rm -f "$out" "$dir"/4_pass* "$dir"/5_pass*
cp "$routed" "$nets"

# A route after a repair can take up held nets in its spacing rounds and
# change their delays, so every route is followed by extraction and a
# repair on the nets routed so far. The loop ends when a repair changes
# no cell.
passes=4
for pass in $(seq 1 $passes); do
    stem="$dir/4_pass$pass"
    ECO_IN="$in" ECO_SPEF="$stem.spef" \
        openroad -exit -no_init -threads "$threads" -log "${stem}_extract.log" eco/extract.tcl \
        > "${stem}_extract.out" 2>&1 || { echo "close_timing: FAIL, extraction of pass $pass"; exit 1; }

    ECO_IN="$in" ECO_OUT="${stem}_repaired.odb" ECO_SPEF="$stem.spef" ECO_PREFIX="${prefix}_P${pass}" \
        ECO_NETS="$nets" \
        openroad -exit -no_init -threads "$threads" -log "${stem}_repaired.log" eco/repair.tcl \
        > "${stem}_repaired.out" 2>&1 || { echo "close_timing: FAIL, repair of pass $pass"; exit 1; }
    grep "^repair:" "${stem}_repaired.out" | sed "s/^/close_timing: pass $pass, /"

    if [ ! -s "${stem}_repaired.cells" ]; then
        cp "$in" "$out"
        echo "close_timing: pass $pass changed no cell, $(basename "$in") is the result"
        exit 0
    fi

    routed_stem="$dir/5_pass${pass}_routed"
    eco/route_held.sh "${stem}_repaired.odb" "${stem}_repaired.nets" "$routed_stem.odb" "$threads" \
        "${stem}_repaired.cells" || exit 1
    sort -u "$nets" "${routed_stem}_routed.nets" > "$nets.tmp"
    mv "$nets.tmp" "$nets"
    in="$routed_stem.odb"
done

# Left to sign-off's timing checks, which judge the result
cp "$in" "$out"
echo "close_timing: repair still changed cells in pass $passes, $(basename "$in") is the result"
exit 0
