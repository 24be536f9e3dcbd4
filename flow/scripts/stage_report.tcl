# setup at SS, hold at both corners
report_worst_slack -max
report_tns -max
foreach corner {SS FF} {
    puts "hold at $corner"
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_tns -min

# electrical misses
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"

# area and threshold mix
report_design_area
set cells 0
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr by_vt $vt
    }
}
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $by_vt L] [dict get $by_vt R] \
    [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / $cells}]]
