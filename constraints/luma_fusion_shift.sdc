# scan shift mode, ps and fF

# clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]
# scan mode: the tester drives the resets past the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# and holds both reset pins high through the shift. Without this the APB pin, timed against apb_clk, reached
# the core's own sample of it and the settings clear as an apb_clk to core_clk crossing with the 2 ns port budget
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# tester ports of the core domain
set core_inputs [get_ports -filter "direction == input" {core_rst_n mono_* color_* fused_* scan_enable scan_mode scan_in[15:0]}]
set core_outputs [get_ports -filter "direction == output" {mono_* color_* fused_* scan_out[15:0]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# tester ports of the configuration domain
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[16]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[16]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# clock domain crossings
# the chains stay within their domains, and the functional crossings keep the bound and the cut hold of function, because the tester may skew the two clocks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
