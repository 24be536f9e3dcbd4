#!/bin/bash
# Builds and runs the search unit benches; exits non-zero when any run fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/search
mkdir -p "$out"
cd "$root"
status=0
# a failed build must not leave an old bench behind
rm -f "$out/conv/conv_tb" "$out/geo/geo_tb" "$out/core/core_tb"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module converters_tb -Mdir "$out/conv" -o conv_tb \
    tb/units/converters_tb.sv rtl/log2_converter.v rtl/antilog_converter.v rtl/vector_step.v > "$out/conv_build.log" 2>&1 || status=1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module geometry_tb -Mdir "$out/geo" -o geo_tb \
    tb/units/geometry_tb.sv rtl/search_geometry.v > "$out/geo_build.log" 2>&1 || status=1
verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module search_core_tb -Mdir "$out/core" \
    -o core_tb tb/units/search_core_tb.sv rtl/search_core.v rtl/search_scheduler.v rtl/search_stream.v \
    rtl/search_geometry.v rtl/search_quarter_window.v rtl/search_window.v rtl/search_extract.v rtl/search_shift.v rtl/search_merge.v rtl/sad_engine.v rtl/vector_select.v \
    rtl/vector_store.v rtl/vector_step.v rtl/log2_converter.v rtl/antilog_converter.v rtl/clock_gate.v tb/units/ICGx1_ASAP7_75t_L.v \
    > "$out/core_build.log" 2>&1 || status=1

run() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1 && tail -n 20 "$out/$name.log" | grep -q "^BENCH PASS"; then
        echo "PASS $name: $(grep -h 'cycles per block\|most .* cycles' "$out/$name.log" | tr '\n' ' ')"
    else
        echo "FAIL $name (see $out/$name.log)"
        status=1
    fi
}

run converters "$out/conv/conv_tb"
run geometry "$out/geo/geo_tb"
for case in tests/cases/*/; do
    name=$(basename "$case")
    python3 tb/units/search_levels.py "$case" "$out/${name}_levels.txt" || status=1
    run "$name" "$out/core/core_tb" +case="$case" +levels="$out/${name}_levels.txt" +timeout=400000
done
# tall stripes: the reference workload, another seed, and a wide disparity field
if [ "${1:-}" = "long" ]; then
    for spec in "long512 97 7" "long512b 31 7" "long512w 53 40"; do
        set -- $spec
        python3 tb/units/search_long_case.py "$out/$1" 512 "$2" "$3" > /dev/null || status=1
        python3 tb/units/search_levels.py "$out/$1" "$out/${1}_levels.txt" || status=1
        run "$1" "$out/core/core_tb" +case="$out/$1" +levels="$out/${1}_levels.txt" +timeout=2000000
    done
fi
exit $status
