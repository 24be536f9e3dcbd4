set database build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set sites_file build/flow/5_slices.sites
if {[info exists ::env(SLICE_SITES)]} {
    set sites_file $::env(SLICE_SITES)
}
set limit 1.0

proc measure {database sites_file limit} {
    if {![file exists $sites_file]} {
        error "no slice sites $sites_file"
    }
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set file [open $sites_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![llength $lines]} {
        error "$sites_file holds no site"
    }

    set worst 0.0
    set worst_name ""
    set over {}
    set missing {}
    foreach line $lines {
        if {[catch {llength $line} words] || $words != 3 ||
                ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 2]]} {
            error "unparsed line in $sites_file: $line"
        }
        lassign $line name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        lassign [$inst getLocation] now_x now_y
        set distance [expr {hypot($now_x - $x, $now_y - $y) / $dbu}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
        if {$distance > $limit} {
            lappend over [format "%s %.2f um" $name $distance]
        }
    }
    return [list [llength $lines] $worst $worst_name $over $missing]
}

if {[catch {measure $database $sites_file $limit} result]} {
    puts "SLICE DISPLACEMENT FAIL: the check could not run: $result"
    exit 1
}
lassign $result registers worst worst_name over missing
set figures [format "%d slice registers, largest displacement %.3f um%s, %d beyond %.1f um, %d missing; %s" \
    $registers $worst [expr {$worst_name eq "" ? "" : " ($worst_name)"}] [llength $over] $limit \
    [llength $missing] $database]
foreach entry [lrange $over 0 9] {
    puts "slice displacement: beyond the limit $entry"
}
foreach name [lrange $missing 0 9] {
    puts "slice displacement: not in the database $name"
}
if {[llength $over] || [llength $missing]} {
    puts "SLICE DISPLACEMENT FAIL: $figures"
    exit 1
}
puts "SLICE DISPLACEMENT PASS: $figures"
exit 0
