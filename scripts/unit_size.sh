#!/usr/bin/env bash
# Unit-size estimate: one RTL unit synthesized alone as the top of the flow's own synthesis
# (flow/config.mk, slow corner), so that an RTL change can be judged in minutes. The unit's ports
# are block ports here, so constants that the parent ties to them are not folded, and the figures
# are estimates against the whole-block run.
set -u -o pipefail

unit=${1:?usage: scripts/unit_size.sh UNIT [PARAMETER=VALUE ...] [+VARIABLE=VALUE ...]}
shift
threads=${UNIT_SIZE_THREADS:-2}
project=$(cd "$(dirname "$0")/.." && pwd)

# parameters of the unit as its parent sets them, and flow variables (+ABC_AREA=1) that override
# flow/config.mk for a trial. A trial gets its own folder, named by a checksum of its variables
parameters=""
variables=()
tag=$unit
for setting in "$@"; do
    if [ "${setting:0:1}" = "+" ]; then
        variables+=("${setting:1}")
        continue
    fi
    parameters="$parameters ${setting%%=*} ${setting#*=}"
    tag=${tag}_${setting%%=*}${setting#*=}
done
if [ ${#variables[@]} -gt 0 ]; then
    tag=${tag}_$(printf '%s\n' "${variables[@]}" | cksum | cut -d' ' -f1)
fi

work=$project/build/unit_size/$tag
log=$work/synth.log
report=$work/reports/asap7/$tag/base/synth_stat.txt

mkdir -p "$work"
rm -f "$report"

# the platform overwrites DONT_USE_CELLS, so the flow's list goes on the command line as in the flow
make -C "$FLOW_HOME" DESIGN_CONFIG="$project/flow/config.mk" WORK_HOME="$work" \
    DESIGN_NAME="$unit" DESIGN_NICKNAME="$tag" VERILOG_TOP_PARAMS="$parameters" \
    "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES="$threads" "${variables[@]}" \
    clean_synth "$work/results/asap7/$tag/base/1_2_yosys.v" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$report" ]; then
    tail -20 "$log"
    echo "unit size: $unit synthesis failed, see $log"
    exit 1
fi

# the last block of the report holds the unit with its kept submodules. Buffers and ties are
# counted apart, as the size check leaves them out, and the macros are taken out of the area
seconds=$(sed -n 's/^End of script\..* time: \([0-9.]*\)s.*/\1/p' "$log" | awk '{ sum += $1 } END { printf "%.0f", sum }')
awk -v unit="$unit" -v seconds="$seconds" '
    /^=== / { module = $2 }
    /^=== design hierarchy ===/ { total = 1 }
    /Chip area for (top )?module/ {
        name = $(NF - 1)
        gsub(/[\\\047:]/, "", name)
        if (name == unit) area = $NF
    }
    $NF == "cells" && $1 ~ /^[0-9]+$/ {
        if (total) all = $1
        else if (module == unit || module == "\\" unit) own = $1
    }
    {
        mine = total || module == unit || module == "\\" unit
        kind = !total ? "own" : "all"
    }
    mine && $3 ~ /^DFF|^ASYNC_DFF|^DHL|^DLL/ { flops[kind] += $1 }
    mine && $3 ~ /^BUF|^TIE/ { spare[kind] += $1 }
    mine && $3 ~ /^fakeram/ { macro[kind] += $2 }
    END {
        if (all == "") { all = own; kind = "own" } else kind = "all"
        printf "unit size: %s cells %d flip-flops %d (own logic %d cells, %d flip-flops)\n", unit, all, flops[kind], own, flops["own"]
        printf "unit size: %s cells %d without buffers and ties, cell area %.1f um2, synthesis %s s\n", unit, all - spare[kind], area - macro[kind], seconds
    }' "$report"
