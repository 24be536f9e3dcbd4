# hold by delay cells ahead of each failing endpoint pin. repair_timing -hold times setup over the whole
# design before and after every buffer it adds, about a second per endpoint here, so the cells are
# counted from each pin's slack at both corners instead, and only where the pin's setup slack leaves
# room for them; where a long path shares the pin, they go on the short path's own branch
# pins are kept as objects: a name lookup with brackets searches every instance
proc hold_slacks {corner margin} {
    global endpoint_pins
    set slacks [dict create]
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        set endpoint_pins($name) $pin
        dict set slacks $name [get_property $path slack]
    }
    return $slacks
}

# delay cells that a pin's setup slack has room for
proc setup_room {pin setup_margin slow_delay_max} {
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup > 1e6} {
        return 1000
    }
    return [expr {int(floor(($setup - $setup_margin) / $slow_delay_max))}]
}

# from an endpoint pin back through the cells that drive it, along the input with the least hold slack,
# the nearest input pin whose setup slack has room for the cells; none past a register, a clock gate or
# a macro, and at most six cells back
proc short_branch {pin needed setup_margin slow_delay_max} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property [get_lib_cells -of_objects $cell] name]]} {
            return ""
        }
        set worst ""
        set worst_slack 1e9
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_min]
            if {$slack ne "INF" && $slack < $worst_slack} {
                set worst $input
                set worst_slack $slack
            }
        }
        if {$worst eq ""} {
            return ""
        }
        if {[setup_room $worst $setup_margin $slow_delay_max] >= $needed} {
            return $worst
        }
        set pin $worst
    }
    return ""
}

proc fix_hold {margin rounds {parasitics -placement}} {
    global endpoint_pins
    # HB4xp67 at light load: 50 ps at SS and 28 ps at FF. Setup room is counted at 140 ps a cell, what
    # one took at SS on a long, loaded net of pass P, where 65 ps let five cells push a load path to -312 ps
    set cell HB4xp67_ASAP7_75t_L
    set slow_delay 50.0
    set fast_delay 28.0
    set slow_delay_max 140.0
    set setup_margin 20.0
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        array unset endpoint_pins
        set slow [hold_slacks SS $margin]
        set fast [hold_slacks FF $margin]
        set pins [lsort -unique [concat [dict keys $slow] [dict keys $fast]]]
        set plan {}
        set planned [dict create]
        set blocked 0
        set branched 0
        foreach name $pins {
            set needed 0
            if {[dict exists $slow $name]} {
                set needed [expr {max($needed, int(ceil(($margin - [dict get $slow $name]) / $slow_delay)))}]
            }
            if {[dict exists $fast $name]} {
                set needed [expr {max($needed, int(ceil(($margin - [dict get $fast $name]) / $fast_delay)))}]
            }
            set pin $endpoint_pins($name)
            set count [expr {min($needed, [setup_room $pin $setup_margin $slow_delay_max])}]
            if {$count < $needed} {
                # the pin's short path shares it with a long one: the delay goes on the short path's own
                # branch, at the first input pin back from the endpoint that the long path does not cross
                set branch [short_branch $pin $needed $setup_margin $slow_delay_max]
                if {$branch ne ""} {
                    set pin $branch
                    set count $needed
                    incr branched
                } else {
                    incr blocked
                }
            }
            if {$count > 0 && ![dict exists $planned [get_full_name $pin]]} {
                dict set planned [get_full_name $pin] 1
                lappend plan $pin $count
            }
        }
        foreach {pin count} $plan {
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay_$inserted \
                    -net_name hold_net_$inserted
                incr inserted
            }
        }
        puts "hold round $round: [llength $pins] pins below $margin ps, [expr {[llength $plan] / 2}] given delay cells ($branched on a short branch), $blocked held back by setup, $inserted cells in all"
        if {![llength $plan]} break
        estimate_parasitics $parasitics
    }
    return $inserted
}
