# port registers of core_clk around their mean clock arrival. The tree spreads the registers over
# about 300 ps and the port registers with it, while sign-off holds each of them within 50 ps of their
# mean. The late ones sit behind deep gated branches and cannot be made earlier, so the early ones get
# delay buffers on their clock pins, a stage per round, until all lie in a window below the latest
set port_window 36.0
set port_rounds 10
set port_inputs [get_ports -filter "direction == input" {mono_* color_* fused_* scan_in[15:0]}]
set port_outputs [get_ports -filter "direction == output" {mono_* color_* fused_* scan_out[15:0]}]
set port_block [ord::get_db_block]

proc port_register_clock_pins {inputs outputs} {
    set pins [dict create]
    set data_pins [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]]
    foreach pin $data_pins {
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match {SDF*} [[$inst getMaster] getName]]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_name $clock_pin] eq "CLK"} {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return $pins
}

proc port_arrivals {pins} {
    set arrivals [dict create]
    dict for {name pin} $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e9} {
            dict set arrivals $name $arrival
        }
    }
    return $arrivals
}

proc port_spread {arrivals} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst 0.0
    foreach value $values {
        set worst [expr {max($worst, abs($value - $mean))}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $worst]
}

set port_pins [port_register_clock_pins $port_inputs $port_outputs]
set port_start [port_arrivals $port_pins]
if {[dict size $port_start] != [dict size $port_pins]} {
    error "port balance: [expr {[dict size $port_pins] - [dict size $port_start]}] port registers without a clock arrival"
}
lassign [port_spread $port_start] low high mean worst
set histogram [dict create]
foreach value [dict values $port_start] {
    dict incr histogram [expr {int(floor($value / 20.0)) * 20}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
    puts [format "port registers at %d to %d ps: %d" $bin [expr {$bin + 20}] [dict get $histogram $bin]]
}
puts [format "port registers of core_clk: %d, arrival %.1f to %.1f ps, mean %.1f, worst %.1f from the mean" \
    [dict size $port_start] $low $high $mean $worst]

set floor [expr {$high - $port_window}]
set inserted 0
for {set round 1} {$round <= $port_rounds} {incr round} {
    set arrivals [port_arrivals $port_pins]
    # early registers by the net that clocks them
    set groups [dict create]
    dict for {name arrival} $arrivals {
        if {$arrival >= $floor} continue
        set term [[sta::sta_to_db_inst [get_cells -of_objects [dict get $port_pins $name]]] findITerm CLK]
        dict lappend groups [[$term getNet] getName] $name
    }
    if {[dict size $groups] == 0} break
    dict for {net_name names} $groups {
        set loads {}
        set x 0
        set y 0
        foreach name $names {
            set term [[sta::sta_to_db_inst [get_cells -of_objects [dict get $port_pins $name]]] findITerm CLK]
            lassign [[$term getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            lappend loads [dict get $port_pins $name]
        }
        set count [llength $names]
        set cell [expr {$count > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name port_clock_delay_$inserted -net_name port_clock_$inserted
        [$term getNet] setSigType CLOCK
        incr inserted
    }
    estimate_parasitics -placement
    puts [format "port balance round %d: %d groups below %.1f ps" $round [dict size $groups] $floor]
}

set port_end [port_arrivals $port_pins]
lassign [port_spread $port_end] low high mean worst
puts [format "port registers of core_clk after %d delay buffers: arrival %.1f to %.1f ps, mean %.1f, worst %.1f from the mean" \
    $inserted $low $high $mean $worst]
