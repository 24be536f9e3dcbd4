#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [DATABASE]   (default build/flow/final.odb)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-build/flow/final.odb}
out=${SCAN_OUT:-build/scan_shift}
threads=${SCAN_THREADS:-4}
chains_expected=17

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done
rm -rf "$out"
mkdir -p "$out/models"

# chains and netlist from the database
SCAN_DB=$database SCAN_DIR=$out openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep -E "^(chain fault|scan flops|SCAN CHAINS)" "$out/chains.log"
[ $status -ne 1 ] || fail "broken chains in $database"
[ $status -eq 0 ] || fail "the chains could not be traced from $database (see $out/chains.log)"
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -eq $chains_expected ] || fail "$chains chains traced, $chains_expected expected"

# cell models from the kit's Liberty; Yosys leaves out the clock gates, which have a state table
platform=$FLOW_HOME/platforms/asap7
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
        [ -n "$library" ] || fail "no $group $vt library at SS in $platform/lib/NLDM"
        libraries+=("read_liberty -ignore_miss_func $library;")
    done
done
yosys -q -l "$out/models.log" -p "${libraries[*]} delete ICG*; write_verilog -noattr $out/models/cells.v" \
    > /dev/null 2>&1 || fail "Yosys could not read the Liberty files (see $out/models.log)"

models=("$out/models/cells.v")
missing=()
while read -r master; do
    if [[ $master == ICG* ]]; then
        sed "s/ICGx1_ASAP7_75t_L/$master/" tb/ICGx1_ASAP7_75t_L.v > "$out/models/$master.v"
        models+=("$out/models/$master.v")
    elif [[ $master == fake* ]]; then
        [ -f "$platform/verilog/$master.v" ] || { missing+=("$master"); continue; }
        models+=("$platform/verilog/$master.v")
    elif ! grep -q "^module $master(" "$out/models/cells.v"; then
        missing+=("$master")
    fi
done < "$out/masters.txt"
[ ${#missing[@]} -eq 0 ] || fail "no model for ${missing[*]}"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module scan_shift_tb -j "$threads" --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$out/obj" \
    tb/scan_shift_tb.sv "$out/netlist.v" "${models[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "Verilator could not build the bench (see $out/build.log)"; }

timeout 1200 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$out/sim.log" 2>&1
status=$?
grep -E "^chain " "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status (see $out/sim.log)"

verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out/sim.log" | tail -n 1)
lengths=$(awk '$1 < 16 {print $2}' "$out/chains.txt" | sort -n | uniq -c | awk '{printf "%s%dx%d", (NR > 1 ? " " : ""), $1, $2}')
apb=$(awk '$1 == 16 {print $2}' "$out/chains.txt")
case $verdict in
    "SCAN SHIFT PASS"*) echo "$verdict; core_clk chain lengths $lengths; apb_clk chain $apb; $database"; exit 0 ;;
    "SCAN SHIFT FAIL"*) echo "$verdict; $database"; exit 1 ;;
    *) fail "the simulation printed no verdict (see $out/sim.log)" ;;
esac
