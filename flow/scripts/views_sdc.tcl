source flow/scripts/corners.tcl
read_db build/flow/final.odb
set mode $::env(VIEW_MODE)

# each mode's constraints with the reference pins of the built tree written out
read_spef build/views/luma_fusion.spef
set ::clock_tree_built 1
read_sdc constraints/luma_fusion_$mode.sdc
write_sdc -no_timestamp build/views/luma_fusion_$mode.sdc
