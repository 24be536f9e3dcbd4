# The slang frontend reads every unpacked array as a memory. Each one is mapped to a register per
# entry here, ahead of synthesis, because the memory passes widen a two-entry array into one word
# whose flops are then named after entry 0 (window_tail_q[0][15] held window_tail_q[1][7]), and the
# RTL match can no longer pair them
memory_collect
memory_map
