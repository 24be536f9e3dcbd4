source flow/scripts/corners.tcl
read_db build/flow/11_grt_setup.odb
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the global routes of the repair session
estimate_parasitics -global_routing

# Hold moves with the routed clock wires. insert_buffer stops in the legalizer (a floating-point exception in
# dpl::Opendp::pointOffMacro) unless detailed_placement has run in the session, so it runs first; the database
# is legal already, so it moves nothing
detailed_placement -max_displacement {130 130}
source flow/scripts/hold_fix.tcl
unset_dont_use {HB*xp67_ASAP7_75t_L}
fix_hold 10 2 -global_routing

global_route -start_incremental
source flow/scripts/firm_overlaps.tcl
set released [release_firm_overlaps]
detailed_placement -max_displacement {130 130}
refirm $released
global_route -end_incremental -congestion_report_file build/flow/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_skew
source flow/scripts/stage_report.tcl

check_placement -verbose
global_connect
write_db build/flow/11_grt.odb

# the kit has no antenna rules and no diode cell, so this is a check only
check_antennas -report_file build/flow/grt_antennas.rpt
