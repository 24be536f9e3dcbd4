source flow/scripts/corners.tcl
read_db build/flow/13_eco.odb

# the DEF streams to GDS; both are written before any extraction, which drops the router's patches
write_def build/flow/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} build/flow/final.v
write_db build/flow/final.odb
