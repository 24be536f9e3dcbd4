set database build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set out_dir build/clock_skew

# skew within 10% of the period puts every sink within 5% of the period of the middle, the window that
# sign-off gives the port registers around their mean. Insertion delay has no limit and is only reported
set clocks {core_clk apb_clk}
set skew_share 0.10

proc measure {database out_dir clocks skew_share} {
    if {![file exists $database]} {
        error "no database $database"
    }
    source flow/scripts/libraries.tcl
    read_db $database
    source flow/scripts/design_setup.tcl
    read_sdc constraints/luma_fusion_func.sdc
    set_propagated_clock [all_clocks]
    # nominal slow corner: the spread between sinks without the OCV derates
    unset_timing_derate

    # extracted wires on a routed database, estimates on a placed one
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        file mkdir $out_dir
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $out_dir/clock_skew.spef
        read_spef $out_dir/clock_skew.spef
        set parasitics "extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated at placement"
    }

    set failures {}
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
            if {![llength [get_property $pin clocks]]} {
                lappend failures "[$inst getName] has no clock"
            }
            dict set macro_pins [get_full_name $pin] $pin
        }
    }

    set lines {}
    foreach clock $clocks {
        set bar [expr {$skew_share * [get_property [get_clocks $clock] period]}]
        set edge [lindex [[get_clocks $clock] waveform] 0]
        # all_registers takes the SRAMs too, since their Liberty has setup checks; they go last here
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {![dict exists $macro_pins [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
        set registers [llength $sinks]
        dict for {name pin} $macro_pins {
            if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
                lappend sinks $pin
            }
        }
        set macros [expr {[llength $sinks] - $registers}]
        if {$registers == 0} {
            error "no registers on $clock"
        }

        set low ""
        set high ""
        set unclocked 0
        set index 0
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e9} {
                incr unclocked
                continue
            }
            set latency [expr {$arrival - $edge}]
            if {[incr index] == $registers + 1} {
                set register_range [list [lindex $low 0] [lindex $high 0]]
            }
            if {$low eq "" || $latency < [lindex $low 0]} {
                set low [list $latency [get_full_name $pin]]
            }
            if {$high eq "" || $latency > [lindex $high 0]} {
                set high [list $latency [get_full_name $pin]]
            }
        }
        if {$low eq ""} {
            error "no clock arrival at the sinks of $clock"
        }
        if {$macros == 0} {
            set register_range [list [lindex $low 0] [lindex $high 0]]
        }
        set skew [expr {[lindex $high 0] - [lindex $low 0]}]
        lappend lines [format "%s: %d registers, %d macro pins, insertion %.1f to %.1f ps, skew %.1f ps (limit %.0f ps)" \
            $clock $registers $macros [lindex $low 0] [lindex $high 0] $skew $bar]
        puts [format "clock skew: %s earliest %s, latest %s, registers alone %.1f to %.1f ps" $clock \
            [lindex $low 1] [lindex $high 1] {*}$register_range]
        if {$unclocked} {
            lappend failures "$unclocked sinks of $clock without a clock arrival"
        }
        if {$skew > $bar} {
            lappend failures [format "%s skew %.1f ps" $clock $skew]
        }
    }
    return [list $failures "[join $lines {; }]; SS, parasitics $parasitics; $database"]
}

if {[catch {measure $database $out_dir $clocks $skew_share} result]} {
    puts "CLOCK SKEW FAIL: the check could not run: $result"
    exit 1
}
lassign $result failures figures
if {[llength $failures]} {
    puts "CLOCK SKEW FAIL: [join $failures {, }]; $figures"
    exit 1
}
puts "CLOCK SKEW PASS: $figures"
exit 0
