set database build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set slvt_limit 32.0

# cells without a signal pin (taps, fill, decaps) carry no logic and are counted apart
proc count {database} {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
            error "no threshold voltage in the master name [$master getName]"
        }
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return [list $counts $physical]
}

if {[catch {count $database} result]} {
    puts "VT MIX FAIL: the check could not run: $result"
    exit 1
}
lassign $result counts physical
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "VT MIX FAIL: no standard cells in $database"
    exit 1
}
set figures {}
foreach vt {SLVT LVT RVT} {
    lappend figures [format "%s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
set verdict [expr {$slvt <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "VT MIX %s: %s of %d cells, SLVT limit %.0f%%; %d cells without logic left out; %s" \
    $verdict [join $figures ", "] $total $slvt_limit $physical $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
