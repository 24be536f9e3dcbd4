# scan chains stitched by location and clock net: 16 on core_clk, one on apb_clk, each a U from the south edge and back
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 16

# clock source of a pin: the port reached through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# flop that drives a net through buffers and inverters, if any
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk apb_clk}} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
    set domain($inst) $port
}

# first stages of synchronizers: a flop whose data comes straight from a flop of the other clock
set first_stages {}
foreach inst [concat [dict get $domains core_clk] [dict get $domains apb_clk]] {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
        lappend first_stages $inst
    }
}
puts "synchronizer first stages: [llength $first_stages]"

# a U through one strip: up its west half, down its east half
proc u_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# flops clocked by one net (one clock gate's output, or the free tree) follow each other in a chain, in the
# order of their mean place on the U, so that a shift path rarely joins two subtrees whose insertion
# delays differ: on the first clock tree, chains that mixed subtrees needed delay cells on 7,548 scan inputs
proc group_order {flops} {
    set position 0
    set sums {}
    set groups {}
    foreach inst $flops {
        set key [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $key $inst
        dict incr sums $key $position
        incr position
    }
    set keyed {}
    dict for {key members} $groups {
        lappend keyed [list $key [expr {double([dict get $sums $key]) / [llength $members]}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend ordered {*}[dict get $groups [lindex $entry 0]]
    }
    return $ordered
}

set chains {}
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] {list $inst [lindex [$inst getLocation] 0]}]]
set per_chain [expr {double([llength $core_flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    lappend chains [group_order [u_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]]
}
lappend chains [group_order [u_order [dict get $domains apb_clk]]]

# stitch: scan_in to the first SI, QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[lindex $flops end] in $first_stages} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    set net [$block findNet "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }

    set out_net [$block findNet "scan_out\[$chain\]"]
    foreach term [$out_net getITerms] {
        set tie [$term getInst]
        $term disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
}

# scan enable tree by location: a leaf buffer for the flops and clock gates of each 10 um tile, a branch
# buffer for the leaves of each 50 um tile. Left as one net of 33,700 pins, it kept repair_design in
# Steiner tree estimates of that net for over ten minutes without progress
set enable_net [$block findNet scan_enable]
set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
proc tile_groups {terms size} {
    set groups {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        dict lappend groups [expr {$x / $size}],[expr {$y / $size}] $term
    }
    return $groups
}
proc drive_groups {groups name net} {
    global block enable_master
    set inputs {}
    set index 0
    dict for {tile terms} $groups {
        set buffer [odb::dbInst_create $block $enable_master "${name}_$index"]
        set out [odb::dbNet_create $block "${name}_net_$index"]
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
            $term connect $out
        }
        [$buffer findITerm Y] connect $out
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}
set enable_loads {}
foreach term [$enable_net getITerms] {
    if {![$term isOutputSignal]} {
        lappend enable_loads $term
    }
}
set leaves [drive_groups [tile_groups $enable_loads [expr {10 * [$block getDbUnitsPerMicron]}]] scan_enable_leaf $enable_net]
set branches [drive_groups [tile_groups $leaves [expr {50 * [$block getDbUnitsPerMicron]}]] scan_enable_branch $enable_net]
puts "scan enable tree: [llength $enable_loads] pins, [llength $leaves] leaves, [llength $branches] branches"
