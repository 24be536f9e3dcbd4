source flow/scripts/libraries.tcl
read_db build/flow/4_scan.odb
source flow/scripts/design_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice groups from each wall inwards: wall, the ring macro whose read-data pins set the rows (- for plain bit
# order), register name pattern (regexp on the flat instance name)
set slice_groups {
    mono  u_mono_even   {^u_pixel_core/u_line_buffer/u_mono_even/read_word\[}
    mono  u_mono_odd    {^u_pixel_core/u_line_buffer/u_mono_odd/read_word\[}
    mono  -             {^u_search_core/u_window/full_extract\[[01]\]\.u_extract/}
    mono  -             {^u_search_core/u_window/refine\[0\]\.(first|window)\[}
    mono  -             {^u_search_core/u_window/refine\[1\]\.reference\[}
    mono  -             {^u_search_core/u_window/group\[0\]\.}
    mono  -             {^u_search_core/engine\[[0-4]\]\.u_engine/}
    color u_color_even  {^u_pixel_core/u_line_buffer/u_color_even/read_word\[}
    color u_color_odd   {^u_pixel_core/u_line_buffer/u_color_odd/read_word\[}
    color -             {^u_search_core/u_window/full_extract\[[23]\]\.u_extract/}
    color -             {^u_search_core/u_window/refine\[1\]\.(first|window)\[}
    color -             {^u_search_core/u_window/refine\[0\]\.reference\[}
    color -             {^u_search_core/u_window/group\[2\]\.}
    color -             {^u_search_core/engine\[(1[0-4])\]\.u_engine/}
    color -             {^u_search_core/u_window/group\[1\]\.}
    color -             {^u_search_core/engine\[[5-9]\]\.u_engine/}
}

# slice columns: one flop wide, with room for the logic between them
set column_pitch 5.40
set wall_clearance 4.0
set slice_height 74.0

set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set slots_per_column [expr {int($slice_height / 0.27)}]

# walls: the pin edge and the mid-wall line where both read-data fields meet
proc wall_geometry {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] != 2} {
        error "wall $pattern has [llength $boxes] macros"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
    return [list [$lower xMin] [$lower xMax] [expr {([$lower yMax] + [$upper yMin]) / 2}]]
}
lassign [wall_geometry */u_mono_*] mono_xmin mono_xmax mono_mid
lassign [wall_geometry */u_color_*] color_xmin color_xmax color_mid
set walls [dict create \
    mono [list [expr {$mono_xmax + round($wall_clearance * $dbu)}] 1 $mono_mid] \
    color [list [expr {$color_xmin - round($wall_clearance * $dbu)}] -1 $color_mid]]

# free sites: rows, and the fixed cells (taps, endcaps) in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set taps $fixed

# a column position clear of the tap cells over the slice height, moving away from the wall
proc clear_column {x direction width mid} {
    global taps row_height slots_per_column site_width
    set low [expr {$mid - $slots_per_column * $row_height}]
    set high [expr {$mid + $slots_per_column * $row_height}]
    while 1 {
        set left [expr {$direction > 0 ? $x : $x - $width}]
        set hit 0
        dict for {y cells} $taps {
            if {$y < $low || $y > $high} continue
            foreach cell $cells {
                lassign $cell xmin xmax
                if {$left < $xmax && $left + $width > $xmin} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            return $x
        }
        set x [expr {$x + $direction * $site_width}]
    }
}

proc slot_orient {x y width} {
    global rows fixed
    if {![dict exists $rows $y]} {
        return ""
    }
    set orient ""
    foreach segment [dict get $rows $y] {
        lassign $segment xmin xmax row_orient
        if {$x >= $xmin && $x + $width <= $xmax} {
            set orient $row_orient
        }
    }
    if {$orient ne "" && [dict exists $fixed $y]} {
        foreach cell [dict get $fixed $y] {
            lassign $cell xmin xmax
            if {$x < $xmax && $x + $width > $xmin} {
                return ""
            }
        }
    }
    return $orient
}

# one register on the free site of its column nearest to the wanted row
proc place_slice_register {inst column_x direction wanted_y} {
    global row_height site_width fixed slice_sites
    set width [[$inst getMaster] getWidth]
    set left [expr {$direction > 0 ? $column_x : $column_x - $width}]
    set left [expr {($left / $site_width) * $site_width}]
    set base [expr {round(double($wanted_y) / $row_height) * $row_height}]
    for {set step 0} {$step < 400} {incr step} {
        set y [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $row_height}]
        set orient [slot_orient $left $y $width]
        if {$orient ne ""} {
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend fixed $y [list $left [expr {$left + $width}]]
            lappend slice_sites [list [$inst getName] $left $y]
            return
        }
    }
    error "no free site for [$inst getName] near its slice row at x [ord::dbu_to_microns $left] y [ord::dbu_to_microns $base]"
}

proc natural_order {a b} {
    foreach x [regexp -all -inline {[0-9]+} $a] y [regexp -all -inline {[0-9]+} $b] {
        if {$x eq "" || $y eq ""} break
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return [string compare $a $b]
}

# registers of each group, in words (the name without its last index) and bits (the last index)
set slice_sites {}
set column [dict create mono 2 color 2]
set placed 0
foreach {wall macro pattern} $slice_groups {
    set words {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $pattern $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[regexp {^(.*)\[([0-9]+)\][^\[]*$} $name -> word bit]} {
            dict lappend words $word [list $bit $inst]
        } else {
            dict lappend words $name [list 0 $inst]
        }
    }
    if {![dict size $words]} {
        error "slice group $pattern matches no scan flop"
    }
    lassign [dict get $walls $wall] edge direction mid

    # read-data registers: each bit in line with its macro pin, even and odd bits in the first two columns
    if {$macro ne "-"} {
        set ram ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "*/$macro/*" [string map {\\ {}} [$inst getName]]]} {
                set ram $inst
            }
        }
        foreach word [dict keys $words] {
            foreach entry [dict get $words $word] {
                lassign $entry bit inst
                set pin [[$ram findITerm "rd_out\[$bit\]"] getBBox]
                set x [expr {$edge + $direction * ($bit % 2) * round($column_pitch * $dbu)}]
                set x [clear_column $x $direction [[$inst getMaster] getWidth] $mid]
                place_slice_register $inst $x $direction [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
                incr placed
            }
        }
        continue
    }

    # other groups: words fill columns in bit order, centred on the mid-wall line
    set used $slots_per_column
    foreach word [lsort -command natural_order [dict keys $words]] {
        set bits [lsort -integer -index 0 [dict get $words $word]]
        if {$used + [llength $bits] > $slots_per_column} {
            dict incr column $wall
            set used 0
        }
        set x [expr {$edge + $direction * round(([dict get $column $wall] - 1) * $column_pitch * $dbu)}]
        set x [clear_column $x $direction [[[lindex $bits 0 1] getMaster] getWidth] $mid]
        foreach entry $bits {
            set y [expr {$mid + ($used - $slots_per_column / 2) * $row_height}]
            place_slice_register [lindex $entry 1] $x $direction $y
            incr used
            incr placed
        }
    }
}
# quarter window banks: each bank is a ring of twelve 164-bit rows that shift from flop to flop, fed by the
# quarter ring macro in the arm at one end and tapped by the broadcast at the other. Left to the placer, the
# rings were drawn out between the two like strings, over the whole band and the arm (pass P: a bank's rows
# from y 7 to 433 um), with a clock tree of five levels under each row's gate and a hold delay cell on
# almost every ring flop (6,884 of pass P's 15,297). Each bank is placed here as a block below the color
# slices: one column per row, bits in order upwards, row 0 (the head and first tap) on the west side
# towards the broadcast registers, the two banks of a direction one above the other
set bank_pitch 2.7
set bank_columns 12
set bank_bits 164
set bank_gap 3.24
set bank_x [expr {140.0 + 2.16}]
set bank_y [list 6.48 [expr {6.48 + $bank_bits * 0.27 + $bank_gap}]]
set bank_registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_search_core/u_window/quarter\[([01])\]\.u_quarter/bank\[([01])\]\.row\[([0-9]+)\]\.row_q\[([0-9]+)\]} \
            $name -> quarter bank row bit] && [string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend bank_registers "$quarter $bank" [list $row $bit $inst]
    }
}
if {[dict size $bank_registers] != 4} {
    error "quarter window banks: [dict size $bank_registers] found, 4 expected"
}
set core_y [[$block getCoreArea] yMin]
set quarter_x [dict create]
dict for {key entries} $bank_registers {
    lassign $key quarter bank
    if {[llength $entries] != $bank_columns * $bank_bits} {
        error "quarter window bank $key has [llength $entries] ring flops, [expr {$bank_columns * $bank_bits}] expected"
    }
    set left [expr {round(($bank_x + $quarter * ($bank_columns * $bank_pitch + $bank_gap)) * $dbu)}]
    set bottom [expr {$core_y + round([lindex $bank_y $bank] * $dbu)}]
    set mid [expr {$bottom + $bank_bits * $row_height / 2}]
    set x $left
    for {set row 0} {$row < $bank_columns} {incr row} {
        set width [[[lindex $entries 0 2] getMaster] getWidth]
        set x [clear_column $x 1 $width $mid]
        foreach entry $entries {
            lassign $entry entry_row bit inst
            if {$entry_row != $row} continue
            place_slice_register $inst $x 1 [expr {$bottom + $bit * $row_height}]
            incr placed
        }
        set x [expr {$x + round($bank_pitch * $dbu)}]
    }
    puts [format "quarter window bank %s: x %.2f to %.2f um, y %.2f to %.2f um" $key [ord::dbu_to_microns $left] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$bottom + $bank_bits * $row_height}]]]
}

puts "slice registers placed: $placed"
foreach wall {mono color} {
    puts "$wall slice columns: [dict get $column $wall]"
}

# sites in database units, for the displacement check on later databases
set sites [open build/flow/5_slices.sites w]
foreach site $slice_sites {
    puts $sites $site
}
close $sites

write_db build/flow/5_slices.odb
