# Slice registers are FIRM, so the legalizer leaves them where the slice script put them. A repair that
# sizes one up can make it overlap a tap cell of its row (pass Q: engine 7's sad_inverted_q[0] as SDFHx4
# after the global route's repair), which the placement check then fails. Such a register is handed back to
# the legalizer, which moves it to the nearest free sites, and is FIRM again afterwards. The obstacles are
# the FIXED cells (taps and end caps); a first version also counted the FIRM registers, so that every slice
# register overlapped itself and all 16,413 went to the legalizer, which moved them by at most 0.27 um
# (pass Q's global route)
proc release_firm_overlaps {} {
    set block [ord::get_db_block]
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set released {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $fixed [$box yMin]]} continue
        foreach cell [dict get $fixed [$box yMin]] {
            lassign $cell xmin xmax
            if {[$box xMin] < $xmax && [$box xMax] > $xmin} {
                $inst setPlacementStatus PLACED
                lappend released $inst
                break
            }
        }
    }
    puts "slice registers over a fixed cell, handed to the legalizer: [llength $released]"
    return $released
}

proc refirm {insts} {
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}
