source flow/scripts/corners.tcl
read_db build/flow/11_grt_routed.odb
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the global routes saved by the routing stage
estimate_parasitics -global_routing

# Repair with the routes' own wires. The routes run longer than the placement estimates where the band's
# centre and the arm's foot are congested, so the hold stage's slew margins were not enough (pass F: 3,899
# slew misses here, setup TNS -270 ns). The edits are legalized and their nets routed again incrementally
repair_design -verbose
repair_timing -setup -repair_tns 10 -max_passes 5

global_route -start_incremental
source flow/scripts/firm_overlaps.tcl
set released [release_firm_overlaps]
detailed_placement -max_displacement {130 130}
refirm $released
global_route -end_incremental -congestion_report_file build/flow/grt_congestion_setup.rpt
estimate_parasitics -global_routing
source flow/scripts/stage_report.tcl

# The hold cells go in a session of their own (grt_hold.tcl). Here, after the repairs, each cell that
# insert_buffer added sent the changed nets back to FastRoute, which walks the whole routing grid every time
# (grt::Graph2D::rebuildUsedGrids under est::IncrementalParasiticsGuard): on pass L the first round had not
# gone in after 15 minutes. Inserted under placement estimates instead, the incremental route's legalization
# then stopped in grt::GlobalRouter::addDirtyNet (signal 11) on passes L, M and N
write_db build/flow/11_grt_setup.odb

