set database build/flow/8_dplace.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set utilization_limit 70.0

# area of a union of rectangles {x1 y1 x2 y2}, by vertical slabs between their x edges
proc union_area {rects} {
    set xs {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend xs $x1 $x2
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$top eq "" || $y1 > $top} {
                incr covered [expr {$y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                incr covered [expr {$y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + wide($right - $left) * $covered}]
    }
    return $area
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the free core area is the rows, which stop at the L's edges and around the macros' halos, less what
# placement blockages and macros still cover of them
proc measure {database} {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set rows {}
    foreach row [$block getRows] {
        lappend rows [box_rect [$row getBBox]]
    }
    if {![llength $rows]} {
        error "no rows in $database"
    }
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend obstacles [box_rect [$blockage getBBox]]
        }
    }
    set cell_area 0
    set macros 0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend obstacles [box_rect [$inst getBBox]]
            incr macros
            continue
        }
        # fill and decaps only take what the logic leaves, so they are not counted
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            incr physical
            continue
        }
        set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    }

    set covered {}
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2
        foreach obstacle $obstacles {
            lassign $obstacle ox1 oy1 ox2 oy2
            set x1 [expr {max($rx1, $ox1)}]
            set y1 [expr {max($ry1, $oy1)}]
            set x2 [expr {min($rx2, $ox2)}]
            set y2 [expr {min($ry2, $oy2)}]
            if {$x1 < $x2 && $y1 < $y2} {
                lappend covered [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set free [expr {double([union_area $rows] - [union_area $covered]) / $dbu / $dbu}]
    if {$free <= 0} {
        error "no free core area in $database"
    }
    set cells [expr {double($cell_area) / $dbu / $dbu}]
    return [list $cells $free $macros $physical]
}

if {[catch {measure $database} result]} {
    puts "UTILIZATION FAIL: the check could not run: $result"
    exit 1
}
lassign $result cells free macros physical
set utilization [expr {100.0 * $cells / $free}]
set verdict [expr {$utilization <= $utilization_limit ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.1f%% of the free L (standard cells %.0f um2 over %.0f um2, %d macros out, %d fill and decap cells left out; limit %.0f%%); %s" \
    $verdict $utilization $cells $free $macros $physical $utilization_limit $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
