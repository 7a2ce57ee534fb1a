#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_held.sh       ECO routing of listed nets, attempts, rounds, check
# ----------------------------------------------------------------------
# Usage: eco/route_held.sh IN.odb NETS OUT.odb THREADS [CELLS]
set -uo pipefail
cd "$(dirname "$0")/.."

in="$1"
nets="$2"
out="$3"
threads="$4"
cells="${5:-}"
stem="${out%.odb}"
rm -f "${stem}"_round* "${stem}_keepout.rects" "$out"
export ECO_KEEPOUT="${stem}_keepout.rects"

# Attempts of one route: IN NETS OUT CELLS. Each attempt that stops on
# DRT-1231, or leaves violations against held wires in the router's
# report, names the held nets that the next attempt routes as well.
attempts=6
route_attempts() {
    local a_in="$1" a_nets="$2" a_out="$3" a_cells="$4" a_copies="$5" a_stem="${3%.odb}"
    rm -f "${a_stem}_taken.nets" "${a_stem}_covered.nets" "$a_out"
    for attempt in $(seq 1 $attempts); do
        ECO_IN="$a_in" ECO_NETS="$a_nets" ECO_OUT="$a_out" ECO_THREADS="$threads" ECO_ATTEMPT="$attempt" \
            ECO_CELLS="$a_cells" ECO_HELD_COPIES="$a_copies" \
            openroad -exit -no_init -threads "$threads" -log "${a_stem}_$attempt.log" eco/route_held.tcl \
            > "${a_stem}_$attempt.out" 2>&1
        status=$?
        grep "^route_held:" "${a_stem}_$attempt.out"
        [ $status -eq 0 ] && return 0
        if [ $status -ne 3 ]; then
            echo "route_held: FAIL, attempt $attempt stopped with status $status, see ${a_stem}_$attempt.out"
            return 1
        fi
    done
    echo "route_held: FAIL, no clean route in $attempts attempts"
    return 1
}

route_attempts "$in" "$nets" "$out" "$cells" 0 || exit 1

# Spacing rounds. The router does not check corner spacing against the
# held special wiring, so the routed database is checked for violations
# between routed and held nets (route_held_drc.tcl). A round routes again
# the nets of those violations, the held signal net as well, with a
# keep-out where the held net is a clock net, and holds every other wire,
# the earlier routes included; the held shapes near its nets' guides are
# copied as obstructions, against which the router does check corner
# spacing. The last round only checks, and leaves what it finds to the
# sign-off check.
rounds=5
for round in $(seq 1 $rounds); do
    last=$([ $round -eq $rounds ] && echo 1 || echo 0)
    round_stem="${stem}_round$round"
    ECO_OUT="$out" ECO_ROUTED="${stem}_routed.nets" ECO_FIX="${round_stem}.fix" ECO_LAST=$last \
        openroad -exit -no_init -threads "$threads" -log "${round_stem}_drc.log" eco/route_held_drc.tcl \
        > "${round_stem}_drc.out" 2>&1
    status=$?
    grep "^route_held_drc:" "${round_stem}_drc.out"
    [ $status -eq 0 ] && break
    if [ $status -ne 3 ]; then
        echo "route_held: FAIL, spacing check of round $round stopped with status $status, see ${round_stem}_drc.out"
        exit 1
    fi
    cp "$out" "${round_stem}_in.odb"
    route_attempts "${round_stem}_in.odb" "${round_stem}.fix" "${round_stem}.odb" "" 1 || exit 1
    cp "${round_stem}.odb" "$out"
    sort -u "${stem}_routed.nets" "${round_stem}_routed.nets" > "${stem}_routed.tmp"
    mv "${stem}_routed.tmp" "${stem}_routed.nets"
    rm -f "${round_stem}_in.odb"
done

# Held wires unchanged, routed nets connected
ECO_IN="$in" ECO_OUT="$out" \
    openroad -exit -no_init -threads 1 -log "${stem}_check.log" eco/route_held_check.tcl \
    > "${stem}_check.out" 2>&1
status=$?
grep "^route_held_check:" "${stem}_check.out"
exit $status
