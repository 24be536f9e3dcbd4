#!/usr/bin/env bash
# Logic depth of one RTL unit: the unit is synthesized alone as scripts/unit_size.sh does, then timed
# with OpenSTA at SS with an ideal clock, no wires and zero delay at its own ports. The figures leave
# out every wire, so only their differences between two versions of a unit count.
set -u -o pipefail

unit=${1:?usage: scripts/unit_timing.sh UNIT [PARAMETER=VALUE ...] [+VARIABLE=VALUE ...]}
project=$(cd "$(dirname "$0")/.." && pwd)

[ -n "${UNIT_TIMING_NO_SYNTH:-}" ] || "$project/scripts/unit_size.sh" "$@" || exit 1

tag=$unit
variables=()
for setting in "${@:2}"; do
    if [ "${setting:0:1}" = "+" ]; then
        variables+=("${setting:1}")
        continue
    fi
    tag=${tag}_${setting%%=*}${setting#*=}
done
if [ ${#variables[@]} -gt 0 ]; then
    tag=${tag}_$(printf '%s\n' "${variables[@]}" | cksum | cut -d' ' -f1)
fi
work=$project/build/unit_size/$tag
netlist=$work/netlist.v
# the clk group holds the clock gate enables. The libraries are those that synthesis read, in its order
libraries=$(sed -n 's/^[0-9]*\. Executing Liberty frontend: //p' "$work/synth.log" | awk '!seen[$0]++')
report=$work/timing.txt

# OpenSTA reads neither the escaped names that Yosys gives parameterized modules nor signed ports
sed -e 's/\\\$paramod\$\([0-9a-f]*\)\\\([A-Za-z0-9_]*\)/paramod_\1_\2/g' -e 's/^\( *\)\(input\|output\|wire\) signed /\1\2 /' \
    "$work/results/asap7/$tag/base/1_2_yosys.v" > "$netlist"

cat > "$work/timing.tcl" <<EOF
foreach library {$libraries} {
    read_liberty \$library
}
read_verilog $netlist
link_design $unit
create_clock -name clk -period 1000 [get_ports clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_case_analysis 0 [get_ports scan_enable]
group_path -name reg_to_reg -from [all_registers] -to [all_registers]
group_path -name in_to_reg -from \$inputs -to [all_registers]
group_path -name reg_to_out -from [all_registers] -to [all_outputs]
group_path -name in_to_out -from \$inputs -to [all_outputs]
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 0
foreach group {reg_to_reg in_to_reg reg_to_out in_to_out clk} {
    set paths [find_timing_paths -path_group \$group -group_path_count 1]
    if {[llength \$paths] == 0} {
        puts "unit timing: \$group none"
        continue
    }
    set path [lindex \$paths 0]
    set arrival [get_property [lindex [get_property \$path points] end] arrival]
    set slack [get_property \$path slack]
    set endpoint [get_full_name [get_property \$path endpoint]]
    puts [format "unit timing: %s arrival %.0f slack %.0f at %s" \$group \$arrival \$slack \$endpoint]
}
# worst path into each named group of endpoints, e.g. UNIT_TIMING_TO="vec_rd_qx*/D u_outer_gate/u_icg/ENA"
foreach pattern {${UNIT_TIMING_TO:-}} {
    set pins [get_pins -quiet -hierarchical \$pattern]
    if {[llength \$pins] == 0} {
        set pins [get_ports -quiet \$pattern]
    }
    if {[llength \$pins] == 0} {
        puts "unit timing: \$pattern matches nothing"
        continue
    }
    set path [lindex [find_timing_paths -to \$pins -group_path_count 1] 0]
    set arrival [get_property [lindex [get_property \$path points] end] arrival]
    set slack [get_property \$path slack]
    set startpoint [get_full_name [get_property \$path startpoint]]
    puts [format "unit timing: to %s arrival %.0f slack %.0f from %s" \$pattern \$arrival \$slack \$startpoint]
}
EOF

sta -no_splash -exit "$work/timing.tcl" > "$report" 2>&1
status=$?
grep "^unit timing:" "$report"
if [ $status -ne 0 ] || ! grep -q "^unit timing: reg_to_reg" "$report" || grep -q "matches nothing" "$report"; then
    echo "unit timing: $unit timing failed, see $report"
    exit 1
fi
