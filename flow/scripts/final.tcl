source flow/scripts/corners.tcl
# the fill stage's database; FINAL_SOURCE names the ECO stage's where that stage has run
set source build/flow/13_fill.odb
if {[info exists ::env(FINAL_SOURCE)]} {
    set source $::env(FINAL_SOURCE)
}
puts "final database from $source"
read_db $source

# the DEF streams to GDS; both are written before any extraction, which drops the router's patches
write_def build/flow/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} build/flow/final.v
write_db build/flow/final.odb

# slack of the final layout
source flow/scripts/design_setup.tcl
source flow/scripts/clocked_sdc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner build/flow/final.spef
}
report_clock_skew
source flow/scripts/stage_report.tcl
