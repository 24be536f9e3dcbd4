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

# hold where the routed lengths moved it, with an incremental route of the new cells. Repair of slew and
# setup with the routed lengths (repair_design after global_route) had not finished its first pass over
# 217,000 nets after 70 minutes, so slew is repaired with margins in the hold stage and setup is left to the
# ECO stage on the routed database
source flow/scripts/hold_fix.tcl
unset_dont_use {HB*xp67_ASAP7_75t_L}
global_route -start_incremental
fix_hold 10 2 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/grt_repair_congestion.rpt
check_placement -verbose
global_connect
write_db build/flow/11_grt.odb

# the kit has no antenna rules and no diode cell, so this is a check only
check_antennas -report_file build/flow/grt_antennas.rpt

estimate_parasitics -global_routing
report_clock_skew
source flow/scripts/stage_report.tcl
