source flow/scripts/corners.tcl
read_db build/flow/12_route.odb
source flow/scripts/design_setup.tcl

# filler of every threshold, to match each gap's neighbours. No decap cells: placed after routing,
# they can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db build/flow/13_fill.odb

# parasitics of the routed wires for the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/13_fill.spef
