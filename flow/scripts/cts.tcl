source flow/scripts/corners.tcl
read_db build/flow/8_dplace.odb
source flow/scripts/design_setup.tcl
read_sdc constraints/luma_fusion_func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM clock pins off the tree. Left on, the tree builder gives them a macro tree of their own, clocked
# well before the flops, so each pin is hung on the nearest leaf of the register tree once it exists
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set neighbours {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
            lappend neighbours [$term getInst]
        }
    }
    dict set macro_clocks [$inst getName] $neighbours
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $macro_clocks]"

# clock gates at x5. Synthesis leaves the x1 gate of the wrapper, and neither the tree builder nor the
# repairs size a gate: on pass S an x1 gate drove 18 fF at 233 ps of slew, 65 ps later than its
# neighbour row's gate, and that skew set the worst hold path. The x5 gate has the same clock pin load
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates_sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr gates_sized
    }
}
puts "clock gates sized to x5: $gates_sized"
detailed_placement

# the tree and its repair in LVT alone
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
source flow/scripts/design_setup.tcl

# each SRAM gets a buffer of its own beside its clock pin (the pin takes 25 fF), fed from the leaf net,
# among those of the flops that shared its clock net, whose driver is nearest
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {name neighbours} $macro_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach flop $neighbours {
        set leaf [[$flop findITerm CLK] getNet]
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [[$term getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "$name shares its clock net with no flop"
    }

    set macro_box [$inst getBBox]
    set outside [expr {round(3 * [$block getDbUnitsPerMicron])}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $outside - [$sram_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $outside}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_[$inst getId]"]
    set local [odb::dbNet_create $block "sram_clock_[$inst getId]"]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $local
    $pin connect $local
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock buffered from %s, %.1f um from its driver" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

detailed_placement
estimate_parasitics -placement
source flow/scripts/clocked_sdc.tcl
estimate_parasitics -placement
report_clock_skew
report_clock_latency
source flow/scripts/stage_report.tcl

repair_design
source flow/scripts/stage_report.tcl

# setup on the worst fiftieth of the failing endpoints, in two passes: each endpoint costs about
# 3 s here, and the worst paths need RTL stages
repair_timing -setup -repair_tns 2 -max_passes 2
report_worst_slack -max
report_tns -max

source flow/scripts/firm_overlaps.tcl
set released [release_firm_overlaps]
detailed_placement
refirm $released
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
source flow/scripts/stage_report.tcl

write_db build/flow/9_cts.odb
