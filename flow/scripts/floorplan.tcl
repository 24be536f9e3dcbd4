set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}
source flow/scripts/libraries.tcl

read_verilog build/flow/1_synth.v
link_design luma_fusion
source flow/scripts/design_setup.tcl

# synthesis leaves one tie cell per module; each constant load gets its own, which the placer puts beside it
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# outline: an L whose northeast quarter is left to the neighbouring SRAM stack. The L holds the cells, with
# every flop counted as its scan twin, and the macros at 54%; the bounding box keeps the planned 196 x 344 um
# proportion and never shrinks below it
set utilization 0.54
set db [ord::get_db]
set scan_width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_width [expr {[string match DFFHQN* [$master getName]] ? $scan_width : [$master getWidth]}]
    set area [expr {$area + [ord::dbu_to_microns $cell_width] * [ord::dbu_to_microns [$master getHeight]]}]
}
set box_area [expr {max($area / $utilization / 0.75, 196.02 * 343.98)}]
set width [expr {ceil(sqrt($box_area * 196.02 / 343.98) / 0.108) * 0.108}]
set height [expr {ceil($box_area / $width / 0.54) * 0.54}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline %.3f x %.3f um for %.0f um2 of cells and macros" $width $height $area]

# rows stop 1.08 um inside the outline and the notch, so the outer rails keep their vias to the straps
set margin 1.08
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $height 0 $height] \
    -core_area $core
source $platform/openRoad/make_tracks.tcl

# notch kept free of cells and wires
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# memories, found by master and by the ring they hold
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # a flattened wrapper keeps its path with escaped separators
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern matches [llength $found] instances: $found"
    }
    return [lindex $found 0]
}

# full-resolution rings: two walls on the band's outer edges, read data meeting at mid-wall
set wall_width 33.25
set color_x [expr {$width - $margin - $wall_width}]
set color_top [expr {$notch_y - $margin}]
place_macro -macro_name [find_macro fakeram7_256x256 */u_mono_even/*] -location [list $margin $margin] -orientation R180
place_macro -macro_name [find_macro fakeram7_256x256 */u_mono_odd/*] -location [list $margin [expr {$margin + 84.27}]] -orientation MY
place_macro -macro_name [find_macro fakeram7_256x256 */u_color_even/*] -location [list $color_x [expr {$color_top - 168.3}]] -orientation MX
place_macro -macro_name [find_macro fakeram7_256x256 */u_color_odd/*] -location [list $color_x [expr {$color_top - 84.03}]] -orientation R0

# half and quarter rings: the arm's outer columns, 20 um above the band for the stream pins; the color
# column keeps its 2 um grid halo clear of the notch's obstructions
set column_y [expr {$notch_y + 20.25}]
set level_width 16.72
set color_level_x [expr {$notch_x - $level_width - 2.16}]
place_macro -macro_name [find_macro fakeram_256x128 */u_half_mono/*] -location [list $margin $column_y] -orientation MY
place_macro -macro_name [find_macro fakeram_256x64 */u_quarter_mono/*] -location [list $margin [expr {$column_y + 84.27}]] -orientation MY
place_macro -macro_name [find_macro fakeram_256x128 */u_half_color/*] -location [list $color_level_x $column_y] -orientation R0
place_macro -macro_name [find_macro fakeram_256x64 */u_quarter_color/*] -location [list $color_level_x [expr {$column_y + 84.27}]] -orientation R0

# guide lines of the filter: back to back at the arm's centre, pins facing the two channels, below the APB
# strip. The columns leave no 84 um above the quarter rings, so these stand between them, 4.32 um apart
# so that their grid halos stay off each other
set guide_y [expr {$height - 108.0}]
set arm_centre [expr {$notch_x / 2}]
place_macro -macro_name [find_macro fakeram_256x128 */u_guide_even/*] -location [list [expr {$arm_centre - 2.16 - $level_width}] $guide_y] -orientation R0
place_macro -macro_name [find_macro fakeram_256x128 */u_guide_odd/*] -location [list [expr {$arm_centre + 2.16}] $guide_y] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows cut 2 um around the macros, taps within 25 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# pins
# stream inputs: the west opening between the mono wall and the arm's macros
set wall_top [expr {$margin + 168.3}]
set opening_mid [expr {($wall_top + $column_y) / 2}]
set_io_pin_constraint -region left:[expr {$wall_top + 1}]-$opening_mid -pin_names [get_ports mono_*] -group -order
set_io_pin_constraint -region left:$opening_mid-[expr {$column_y - 1}] -pin_names [get_ports color_*] -group -order
# fused output, scan and core clock and reset on the south edge, the clock and reset at the centre
set centre [expr {$width / 2}]
set_io_pin_constraint -region bottom:[expr {$centre - 1.5}]-[expr {$centre - 0.5}] -pin_names [get_ports core_clk]
set_io_pin_constraint -region bottom:[expr {$centre + 0.5}]-[expr {$centre + 1.5}] -pin_names [get_ports core_rst_n]
set_io_pin_constraint -region bottom:[expr {$centre - 50}]-[expr {$centre - 3}] -pin_names [get_ports fused_*] -group -order
set_io_pin_constraint -region bottom:[expr {$centre + 3}]-[expr {$centre + 50}] -pin_names [get_ports scan_*] -group -order
# configuration port on the north edge west of the notch
set_io_pin_constraint -region top:5-[expr {$notch_x - 5}] -pin_names [get_ports apb_*] -group -order
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db build/flow/2_floorplan.odb
