source flow/scripts/libraries.tcl
read_db build/flow/2_floorplan.odb
source flow/scripts/design_setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: M1 rails, M5 and M6 straps, M7 risers and an M8 and M9 mesh with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break V6 spacing and the M9 wire rules, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 and M6 straps over their M4 supply pins, and M7 risers to the mesh, since a 16.7 um macro
# can fall between two of the cell grid's M7 straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# M2 end-caps on the rail vias. The V1 cuts under the M5 straps end 2 nm inside their M2 pad, and beside the
# router's V1 at a neighbouring cell pin that broke the deck's corner spacing (V1.S.3 wants a 5 nm end-cap).
# M2 rails would cap them too, but took 17% of the M2 tracks and doubled the global route overflow
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set half_length [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set half_width [expr {round(0.009 * [$block getDbUnitsPerMicron])}]
set rail_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set layers [lmap via_box [[$box getBlockVia] getBoxes] {[$via_box getTechLayer] getName}]
            if {"V1" in $layers} {
                lappend rail_vias $swire [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
foreach {swire x y} $rail_vias {
    odb::dbSBox_create $swire $m2 [expr {$x - $half_length}] [expr {$y - $half_width}] [expr {$x + $half_length}] \
        [expr {$y + $half_width}] STRIPE
}
puts "rail vias given M2 end-caps: [expr {[llength $rail_vias] / 3}]"

write_db build/flow/3_pdn.odb
