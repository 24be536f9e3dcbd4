source flow/scripts/corners.tcl
read_db build/flow/11_grt.odb
source flow/scripts/design_setup.tcl

# the router follows the global guides, which end at M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 30 \
    -output_drc build/flow/route_drc.rpt -output_maze build/flow/route_maze.log -verbose 1
check_antennas -report_file build/flow/route_antennas.rpt

write_db build/flow/12_route.odb
