#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/crossing_check

fail() {
    echo "CROSSING CHECK FAIL: $1"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
mkdir -p "$out"

sources=()
for file in rtl/sync_cell.v rtl/reset_sync.v rtl/handshake_crossing.v rtl/apb_regs.v tb/units/apb_regs_tb.sv; do
    [ -f "$root/$file" ] || fail "missing $file"
    sources+=("$root/$file")
done

iverilog -g2012 -o "$out/sim.vvp" -s apb_regs_tb "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; fail "iverilog could not build the bench"; }

timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(ERROR|apb_regs:|BENCH)' "$out/sim.log" | head -n 40
[ $status -eq 0 ] || fail "vvp ended with status $status"

# the bench prints its verdict only at its end, and the watchdog prints a failure
grep -q '^BENCH FAIL' "$out/sim.log" && fail "the bench found errors (build/crossing_check/sim.log)"
grep -q '^BENCH PASS' "$out/sim.log" || fail "the bench did not reach its end"
echo "CROSSING CHECK PASS"
