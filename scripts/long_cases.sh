#!/usr/bin/env bash
# Directed runs too long for the sign-off bench, which repeats every run on
# netlists: the cases bench built with Verilator on the RTL, one run a test.
#
#   scripts/long_cases.sh TEST...

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/long_cases
threads=${LONG_CASES_THREADS:-4}

fail() {
    echo "LONG CASES FAIL: $1"
    exit 1
}

[ $# -gt 0 ] || fail "no test named"
command -v verilator >/dev/null || fail "verilator is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
mkdir -p "$out"
cd "$root"

# the design's files in design.json's order, and memory models that write whole words
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
    || fail "design.json could not be read"
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no files"
models=(tb/units/fakeram7_256x256.v tb/units/fakeram_256x128.v tb/units/fakeram_256x64.v tb/ICGx1_ASAP7_75t_L.v)
for file in "${models[@]}" "${rtl[@]}" tb/luma_fusion_cases_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" --Mdir "$out/obj" \
    --top-module luma_fusion_cases_tb -o bench "${models[@]}" "${rtl[@]}" tb/luma_fusion_cases_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "verilator could not build the bench"; }

status=0
for test in "$@"; do
    log=$out/$test.log
    timeout 900 "$out/obj/bench" "+test=$test" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
        echo "$test: FAIL (exit status $code): $(tail -n 1 "$log")"
        status=1
    elif grep -q -E '^(BENCH FAIL|ERROR|%Error)' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        echo "$test: FAIL: $(grep -m 1 -E '^(ERROR|%Error|BENCH)' "$log")"
        status=1
    else
        echo "$test: PASS"
    fi
done
[ $status -eq 0 ] || fail "see $out"
echo "LONG CASES PASS"
