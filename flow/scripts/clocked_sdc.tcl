# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/luma_fusion_func.sdc
set_propagated_clock [all_clocks]

# the flow repairs the shift paths too, so scan_enable is left free here and held only at sign-off.
# Its setup belongs to the 10 ns shift mode, so it is not timed against the 1 ns core clock
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]

# shift mode times the reset pins' hold against the tester clocks, which function cuts, so the flow keeps
# that check and repairs it here
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]

# flops, clock gates and the tree stay LVT
set_dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
