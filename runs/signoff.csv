name,figure,value
luma_fusion,bench_propagation_cycles,8
luma_fusion,bench_worst_block_cycles,35.7
luma_fusion,cell_area_um2,33943
luma_fusion,core_area_um2,115461
luma_fusion,die_area_um2,116993
luma_fusion,excepted_endpoints,380
luma_fusion,exceptions,14
luma_fusion,hold_slack_ns,-0.063111
luma_fusion,max_delays_ns,1
luma_fusion,period_ns,1
luma_fusion,setup_slack_ns,-0.799533
luma_fusion,synth_cells,180615
luma_fusion,timed_endpoints,170146
luma_fusion,wire_length_um,2.46922e+06
