source flow/scripts/libraries.tcl
read_db build/flow/7_repair.odb
source flow/scripts/design_setup.tcl
read_sdc constraints/luma_fusion_func.sdc

# Repair buffers can land inside the notch, where a net's Steiner tree crosses it, up to 129 um from
# the nearest row (pass N: five of the filter's wire buffers at x 153 um, y 260 um, past the
# legalizer's default reach of 500 sites and 100 rows, about 27 um). The reach covers the notch;
# cells that find a site within the default move exactly as before
source flow/scripts/firm_overlaps.tcl
set released [release_firm_overlaps]
detailed_placement -max_displacement {130 130}
refirm $released
optimize_mirroring
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db build/flow/8_dplace.odb
