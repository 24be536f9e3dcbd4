set database $::env(SCAN_DB)
set out_dir $::env(SCAN_DIR)

# scan inputs and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

proc trace {database out_dir} {
    read_db $database
    set block [ord::get_db_block]

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops == 0} {
        error "no scan flops in $database"
    }

    # each SDFH stores its scan input inverted, so every flop counts as one inversion
    set chains {}
    set seen {}
    set faults {}
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        set net [$port getNet]
        set length 0
        set inversions 0
        set ok 1
        while 1 {
            if {$net eq "NULL"} {
                lappend faults "chain $chain is open after $length flops"
                set ok 0
                break
            }
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain has [llength $loads] scan loads after $length flops"
                set ok 0
                break
            }
            lassign [lindex $loads 0] kind object inverted
            incr inversions $inverted
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends at $object"
                    set ok 0
                }
                break
            }
            if {[dict exists $seen $object]} {
                lappend faults "chain $chain meets [$object getName] a second time"
                set ok 0
                break
            }
            dict set seen $object $chain
            incr length
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
        if {$ok} {
            lappend chains [list $chain $length [expr {$inversions % 2}]]
        }
    }
    if {![llength $chains] && ![llength $faults]} {
        error "no scan_in ports in $database"
    }
    set unchained [expr {$scan_flops - [dict size $seen]}]
    if {$unchained} {
        lappend faults "$unchained of $scan_flops scan flops are on no chain"
    }

    set file [open $out_dir/chains.txt w]
    foreach entry $chains {
        puts $file $entry
    }
    close $file
    foreach fault $faults {
        puts "chain fault: $fault"
    }

    # cells without signal pins (taps, fill, decaps) stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out_dir/netlist.v

    set masters {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name ni $physical} {
            dict set masters $name 1
        }
    }
    set file [open $out_dir/masters.txt w]
    puts $file [join [lsort [dict keys $masters]] \n]
    close $file

    puts "scan flops $scan_flops, chains traced [llength $chains], faults [llength $faults]"
    return [llength $faults]
}

if {[catch {trace $database $out_dir} faults]} {
    puts "SCAN CHAINS ERROR: $faults"
    exit 2
}
exit [expr {$faults ? 1 : 0}]
