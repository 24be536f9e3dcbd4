source flow/scripts/corners.tcl
read_db build/flow/10_hold.odb
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl

# signals on M2 to M7 and the tree on M4 to M7; M8 and M9 carry the power mesh alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# no -allow_congestion: an overflow stops the flow here, with the congestion report for the map
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/flow/grt_congestion.rpt -verbose
write_guides build/flow/route.guide

# the kit has no antenna rules and no diode cell, so this is a check only
check_antennas -report_file build/flow/grt_antennas.rpt

estimate_parasitics -global_routing
report_clock_skew
source flow/scripts/stage_report.tcl

write_db build/flow/11_grt.odb
