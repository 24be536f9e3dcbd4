source flow/scripts/corners.tcl
read_db build/flow/final.odb
set corner $::env(VIEW_CORNER)

# the functional constraints without the driving cell, which the model would count into every arc
set source [open constraints/luma_fusion_func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc build/views/model_[string tolower $corner].sdc
set copy [open $model_sdc w]
puts $copy $constraints
close $copy

# the SDC's loads are timed only once the parasitics are read again after them
read_spef build/views/luma_fusion.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef build/views/luma_fusion.spef
report_clock_latency

write_timing_model -library_name luma_fusion_[string tolower $corner] -cell_name luma_fusion \
    build/views/luma_fusion_[string tolower $corner].lib
