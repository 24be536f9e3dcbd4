set database build/flow/final.odb
if {[info exists ::env(LAYOUT_DB)]} {
    set database $::env(LAYOUT_DB)
}
read_db $database

# routing and cells, without the supply mesh that covers the L on M8 and M9
save_image -width 480 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} runs/layout.png
