Clock tree and hold on the landed netlist
=========================================

The second pass through the clock tree and hold stages ran on the netlist of commit 7319bfa (187,198
cells at synthesis, the same RTL as commit ce4b202), placed with the scan chains ordered by clock net
(commit 973af51), on 8 threads.

Scan order
----------

On the first clock tree, 7,548 of the scan inputs that missed hold were shift paths between
subtrees whose insertion delays differ by up to 500 ps (``hold_scripted.rst``). The chains were
stitched by location alone, so that 25,537 of their 41,347 links joined flops on different clock
nets. The stitch now keeps the flops of one clock net (one clock gate's output, or the ungated
register tree) together in each chain, in the order of their mean place on the chain's U. On the
placed database of commit ce4b202 this left 1,370 links between clock nets, and the estimate of
the link wiring (the Manhattan distance between the flops of each link) grew from 100 mm to 232 mm.
The scan shift check passes on the new order (17 chains, ``scripts/scan_shift.sh`` on
``6_place.odb``).

=================================  ======================  ======================
hold stage                         first pass (aade1b3)    this pass (7319bfa)
=================================  ======================  ======================
pins below 10 ps at SS or FF       17,877                  8,327
delay cells inserted               29,574                  14,853
pins held back by setup            141                     143
total negative hold slack after    -1,429 ps               -2,103 ps
cells after the stage              193,909                 217,011
=================================  ======================  ======================

The design's cells grew by 33,700 between the two netlists, so the halving of the delay cells
comes from the scan order. The pins held back are again SRAM inputs whose clock comes late from
the register tree and whose setup slack leaves no room.

The tree
--------

``clock_tree_synthesis`` again built one tree below each of the 308 clock gates and one for the
ungated flops, then balanced them with 167 delay buffers::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 167 delay buffers

    core_clk rise -> rise   332.86 min (u_pixel_core/u_warp/request_down[2]$_SDFFCE_PN1P_/CLK)
                            819.17 max (u_search_core/engine[7].u_engine/sad_inverted_q[9]$_DFF_P_/CLK)
                            486.32 skew

The clock path of the latest register reads (placement parasitics, SS)::

     43.2 1118.4 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     26.2 1144.6 ^ delaybuf_150_core_clk/Y (BUFx24_ASAP7_75t_L)     four delay buffers
     20.8 1235.8 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_L)    H-tree, four levels
     36.2 1347.8 ^ delaybuf_126_core_clk/Y (BUFx24_ASAP7_75t_L)     eight delay buffers
     20.6 1599.6 ^ clkbuf_leaf_63_core_clk/Y (BUFx16f_ASAP7_75t_L)
     24.4 1624.0 ^ u_search_core/engine[7].u_engine/delaybuf_105_core_clk/Y
     22.1 1646.1 ^ u_search_core/engine[7].u_engine/u_sum_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     23.8 1697.7 ^ clkbuf_1_1__f_u_search_core/engine[7].u_engine/sum_clk/Y (BUFx24_ASAP7_75t_L)

and the ungated registers' tree starts behind a chain of thirteen ``BUFx24`` delay buffers (121 to
465 ps). Of the 819 ps, about 400 ps are balancing buffers; the tree itself (root, four H-tree
levels, leaf, gate and its own two levels) is about 300 ps. The gates' clock pins are not
balanced with the registers: the warp's first gate takes its clock at 262 ps, while the registers
that compute its enable take theirs at up to 758 ps, which costs the enable paths up to 513 ps of
setup skew. After the tree and its repair, setup at SS was -364 ps (TNS -225 ns) with placement
parasitics, from -243 ps (-286 ns) with ideal clocks.

The cure is a tree whose gated subtrees need no balancing chain: gates near their registers with
short subtrees below them, the balancing done by placing each gate's clock pin at the depth of the
register tree rather than by delay chains, or fewer gates at the top of deep subtrees. It was not
tried in this pass, whose purpose was a routed database.

Trial on the RTL without the warp's nested gates
------------------------------------------------

The warp's inner gates now take the core clock with the warp's enable folded into theirs (commit
c75d648). A trial tree (the clock tree stage's builder and options, no repair) on the placed
database of the CI pipeline's clean clone of commit 8edf062 gave no improvement::

    core_clk   364.94 min (u_pixel_core/u_warp/response_slot[1]$_DFFE_PP_/CLK)
               797.79 max (u_apb_regs/latency_count[1]$_SDFFE_PP0P_/CLK)
    delay buffers in the tree: 178

The same walk of the tree found the registers reached without a delay buffer to be those of the
line packer inside the warp, behind the warp's gate and the packer's own push and load gates, whose
subtrees are four levels deep: the one nested pair left in the RTL now set the depth that the
builder matched everywhere else. The packer's gates now take the ungated clock with the warp's
enable folded in (commit 673d1ff), so that no register sits behind two gates. The same trial on
the placed database of the CI pipeline's clean clone of that commit::

    core_clk   303.50 min (u_search_core/u_window/quarter[1].u_quarter/bank[1].row_q[1422]$_DFF_P_/CLK)
               701.85 max (u_pixel_core/u_filter/g_lane[0].l11_difference[0]$_DFF_P_/CLK)
    delay buffers in the tree: 134

=================================  ===========  ===========  ===========
trial tree, placed, no repair      7319bfa      8edf062      673d1ff
=================================  ===========  ===========  ===========
latest register                    819 ps       798 ps       702 ps
earliest register                  333 ps       365 ps       304 ps
delay buffers                      167          178          134
registers without delay buffers    436          warp packer  2,850
=================================  ===========  ===========  ===========

(The 7319bfa column is the clock tree stage itself, after its repair.) The deepest branch is now
the guided filter's pipeline gate (``u_filter/u_pipe_gate``), one gate over 2,850 registers with a
tree of about a hundred leaf buffers, and most other registers still get 2 to 8 delay buffers to
match it. Smaller gates over the filter's pipeline, or a tree that places each gate's clock pin at
the register tree's depth, are the next step; neither was tried.
