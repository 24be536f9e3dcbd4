#!/usr/bin/env bash
# Unit-size estimate: one RTL unit synthesized alone as the top of the flow's own synthesis
# (flow/config.mk, slow corner), so that an RTL change can be judged in minutes. The unit's ports
# are block ports here, so constants that the parent ties to them are not folded, and the figures
# are estimates against the whole-block run.
set -u -o pipefail

unit=${1:?usage: scripts/unit_size.sh UNIT [PARAMETER=VALUE ...]}
shift
threads=${UNIT_SIZE_THREADS:-2}
project=$(cd "$(dirname "$0")/.." && pwd)

# parameters of the unit as its parent sets them
parameters=""
tag=$unit
for setting in "$@"; do
    parameters="$parameters ${setting%%=*} ${setting#*=}"
    tag=${tag}_${setting%%=*}${setting#*=}
done

work=$project/build/unit_size/$tag
log=$work/synth.log
report=$work/reports/asap7/$tag/base/synth_stat.txt

mkdir -p "$work"
rm -f "$report"

# the platform overwrites DONT_USE_CELLS, so the flow's list goes on the command line as in the flow
make -C "$FLOW_HOME" DESIGN_CONFIG="$project/flow/config.mk" WORK_HOME="$work" \
    DESIGN_NAME="$unit" DESIGN_NICKNAME="$tag" VERILOG_TOP_PARAMS="$parameters" \
    "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES="$threads" \
    clean_synth "$work/results/asap7/$tag/base/1_2_yosys.v" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$report" ]; then
    tail -20 "$log"
    echo "unit size: $unit synthesis failed, see $log"
    exit 1
fi

# the last block of the report holds the unit with its kept submodules
awk -v unit="$unit" '
    /^=== / { module = $2 }
    /^=== design hierarchy ===/ { total = 1 }
    $NF == "cells" && $1 ~ /^[0-9]+$/ {
        if (total) all = $1
        else if (module == unit || module == "\\" unit) own = $1
    }
    total && $3 ~ /^DFF|^ASYNC_DFF|^DHL|^DLL/ { flops += $1 }
    !total && (module == unit || module == "\\" unit) && $3 ~ /^DFF|^ASYNC_DFF|^DHL|^DLL/ { own_flops += $1 }
    END {
        if (all == "") { all = own; flops = own_flops }
        printf "unit size: %s cells %d flip-flops %d (own logic %d cells, %d flip-flops)\n", unit, all, flops, own, own_flops
    }' "$report"
