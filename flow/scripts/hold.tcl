source flow/scripts/corners.tcl
read_db build/flow/9_cts.odb
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
source flow/scripts/stage_report.tcl

# port registers into their window, then the port budgets again from their new mean
source flow/scripts/port_balance.tcl
source flow/scripts/clocked_sdc.tcl
estimate_parasitics -placement
source flow/scripts/stage_report.tcl

# slew and capacitance with margins for the routed lengths, which placement estimates miss (the third pass
# had 11 slew misses here and 7,395 after global routing)
repair_design -slew_margin 30 -cap_margin 20
estimate_parasitics -placement
source flow/scripts/stage_report.tcl

# hold at both corners, 10 ps of margin
source flow/scripts/hold_fix.tcl
unset_dont_use {HB*xp67_ASAP7_75t_L}
fix_hold 10 3

# as in the detailed placement stage, the legalizer's reach covers the notch
source flow/scripts/firm_overlaps.tcl
set released [release_firm_overlaps]
detailed_placement -max_displacement {130 130}
refirm $released
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/scripts/stage_report.tcl

write_db build/flow/10_hold.odb
