source flow/scripts/corners.tcl
read_db build/flow/final.odb

# netlist without filler and taps
write_verilog -remove_cells {FILLER* TAPCELL*} build/views/luma_fusion.v

# abstract: pins and an obstruction over every used layer
write_abstract_lef -bloat_occupied_layers build/views/luma_fusion.lef

# the writer obstructs the whole bounding box, which would close the notch to the neighbouring block, so
# each obstruction of the box is replaced by the L: the die without the notch that the floorplan obstructs
set block [ord::get_db_block]
set die [$block getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set notch ""
foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMax] == [$die xMax] && [$area yMax] == [$die yMax] && [$area xMin] > [$die xMin]} {
        set notch $area
    }
}
if {$notch eq ""} {
    error "no notch obstruction at the die's northeast corner"
}
lassign $box left bottom right top
set notch_x [ord::dbu_to_microns [$notch xMin]]
set notch_y [ord::dbu_to_microns [$notch yMin]]
set outline [list $left $bottom $right $bottom $right $notch_y $notch_x $notch_y $notch_x $top $left $top]

set file [open build/views/luma_fusion.lef]
set lines [split [read $file] "\n"]
close $file
set in_obstructions 0
set replaced 0
set abstract {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set same 1
        foreach value [list $x1 $y1 $x2 $y2] edge $box {
            if {abs($value - $edge) > 0.001} {
                set same 0
            }
        }
        if {$same} {
            set line "${indent}POLYGON $outline ;"
            incr replaced
        }
    }
    lappend abstract $line
}
set file [open build/views/luma_fusion.lef w]
puts -nonewline $file [join $abstract "\n"]
close $file
puts "abstract: L with its notch from ($notch_x, $notch_y), $replaced obstructions cut to it"

# parasitics of the routed wires with the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/views/luma_fusion.spef
