name,figure,value
luma_fusion,bench_propagation_cycles,8
luma_fusion,bench_worst_block_cycles,34.75
luma_fusion,cell_area_um2,35642.4
luma_fusion,core_area_um2,115364
luma_fusion,die_area_um2,116895
luma_fusion,excepted_endpoints,376
luma_fusion,exceptions,15
luma_fusion,hold_slack_ns,-0.186377
luma_fusion,max_delays_ns,1
luma_fusion,period_ns,1
luma_fusion,setup_slack_ns,-0.523597
luma_fusion,synth_cells,161830
luma_fusion,timed_endpoints,180954
luma_fusion,wire_length_um,2.78618e+06
