name,figure,value
luma_fusion,bench_propagation_cycles,8
luma_fusion,bench_worst_block_cycles,34.75
luma_fusion,cell_area_um2,35372.2
luma_fusion,core_area_um2,114278
luma_fusion,die_area_um2,115802
luma_fusion,excepted_endpoints,383
luma_fusion,exceptions,15
luma_fusion,hold_slack_ns,-0.155612
luma_fusion,max_delays_ns,1
luma_fusion,period_ns,1
luma_fusion,setup_slack_ns,-1.31463
luma_fusion,synth_cells,158532
luma_fusion,timed_endpoints,180442
luma_fusion,wire_length_um,2.8382e+06
