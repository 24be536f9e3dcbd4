source flow/scripts/corners.tcl
read_db build/flow/10_hold.odb
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl

# signals on M2 to M7 and the tree on M4 to M7; M8 and M9 carry the power mesh alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the tree's nets leave their non-default rule: with it, the router restarted its overflow iterations
# each time it dropped the rule from one congested clock net, and ran 40 minutes without a result
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "non-default rules removed from $relaxed nets"

# the overflow left after these iterations is judged from the congestion report before detailed routing
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file build/flow/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew
source flow/scripts/stage_report.tcl

# no repair here. With global-route parasitics, repair_design had not finished one pass over 217,000 nets
# after 70 minutes, and insert_buffer between -start_incremental and -end_incremental stopped with a
# floating-point exception in the legalizer (dpl::Opendp::pointOffMacro). Slew is repaired with margins in
# the hold stage, and setup and hold after routing are left to the ECO stage
check_placement -verbose
global_connect
write_db build/flow/11_grt.odb

# the kit has no antenna rules and no diode cell, so this is a check only
check_antennas -report_file build/flow/grt_antennas.rpt
