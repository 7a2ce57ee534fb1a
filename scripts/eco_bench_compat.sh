#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_bench_compat.sh    Release 1.0 bench on the pol_inv ECO RTL
# ----------------------------------------------------------------------
# Usage: scripts/eco_bench_compat.sh [RTL_DIR]   (default: the patched copy)
set -euo pipefail
cd "$(dirname "$0")/.."

work="build/eco/pol_inv/bench_compat"
bench="tb/tcon_pixel_tb.sv"
expected_error="apb: read of 000 gave 00000f07, expected 00000f03"

if [ $# -ge 1 ]; then
    rtl_dir="$1"
else
    make --no-print-directory -s eco-src
    rtl_dir="build/eco/pol_inv/src/rtl"
fi
rtl=("$rtl_dir"/*.v)
[ -e "${rtl[0]}" ] || { echo "COMPAT FAIL: no RTL in $rtl_dir"; exit 1; }

rm -rf "$work/runs"
mkdir -p "$work/runs"

# Runs and clock of release 1.0
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ "${#runs[@]}" -eq 12 ] || { echo "COMPAT FAIL: design.json lists ${#runs[@]} bench runs, expected 12"; exit 1; }

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tcon_pixel_tb \
    --Mdir "$work/obj" -o bench tb/models/*.v "${rtl[@]}" "$bench" > "$work/build.log" 2>&1 \
    || { echo "COMPAT FAIL: the bench does not build, see $work/build.log"; tail -5 "$work/build.log"; exit 1; }

# Runs
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$work/runs/$name.log"
    rc=0
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || rc=$?
    last=$(grep -v '^- ' "$log" | tail -1 || true)
    errors=$(grep -c '^ERROR' "$log" || true)
    other=$(grep -E '^%(Error|Fatal)|Assertion failed' "$log" | head -1 || true)

    if [ "$rc" -ne 0 ] || [ -n "$other" ]; then
        verdict="FAIL (exit $rc${other:+, $other})"
    elif [[ "$plusargs" == *"test=tables "* ]]; then
        # The CTRL readback of all ones now holds POL_INV, and nothing else may differ
        if [ "$last" = "BENCH FAIL 1 errors" ] && [ "$errors" -eq 1 ] \
           && grep -q "^ERROR .* $expected_error\$" "$log"; then
            verdict="ok, fails only at the CTRL readback"
        else
            verdict="FAIL ($errors errors, last line: $last)"
        fi
    elif [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
        verdict="ok, BENCH PASS"
    else
        verdict="FAIL ($errors errors, last line: $last)"
    fi

    printf '%-28s %s\n' "$name" "$verdict"
    [[ "$verdict" == ok* ]] || { status=1; grep -m 3 '^ERROR' "$log" | sed 's/^/    /' || true; }
done

if [ "$status" -eq 0 ]; then
    echo "COMPAT PASS: 11 runs pass and tables fails only at the CTRL readback, on $rtl_dir"
else
    echo "COMPAT FAIL: see $work/runs"
fi
exit "$status"
