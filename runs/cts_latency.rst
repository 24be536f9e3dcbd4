Clock tree: insertion delay and the gated subtrees
==================================================

The tree builder (``clock_tree_synthesis`` with LVT buffers, sink clustering and the SRAM clock pins
taken off) found 332 clock nets: the ``core_clk`` root with 308 clock gates, the 2,100 free
flip-flops on a tree of their own (``core_clk_regs``), one tree below each gate, and ``apb_clk``.
It then balanced the gated subtrees against the free flip-flops by delay buffers::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 164 delay buffers

The longest of those chains, 15 ``BUFx24`` cells (about 400 ps), stands ahead of the free
flip-flops' tree, so these are clocked as late as the deepest gated leaves (nested gates in the
warp and the filter). The gates' own clock pins stay early, which costs every enable path that
much at the gate::

    Clock core_clk
     784.91 source latency pixel_rst$_DFF_P_/CLK ^
    -263.86 target latency u_pixel_core/u_warp/u_clock_gate/u_icg/CLK ^
    --------------
     539.73 setup skew

    core_clk rise -> rise   346.95 min (u_pixel_core/u_warp/g_pixels[11]$_DFF_P_/CLK)
                            852.54 max (u_pixel_core/u_line_buffer/u_mono_even/u_macro/clk)

Removing the 15-cell chain was tried on a trial tree built on the placed database, before repair
(so the setup figures include unrepaired slews):

================================  =============  ===============
trial tree on the placed design   as built       without chain
================================  =============  ===============
core_clk latency min / max        347 / 857 ps   213 / 846 ps
worst setup slack at SS           -2,670 ps      -2,424 ps
total negative setup slack        -4,524 ns      -4,185 ns
total negative hold slack         -292 ns        -1,442 ns
failing gate enables              170            106
================================  =============  ===============

The chain costs 8% of the setup TNS and saves four fifths of the hold TNS, so the tree is kept as
the builder leaves it. A tree with ``-balance_levels`` gave the same 539 ps of setup skew. The cure
lies in the depth of the gated subtrees (nested gates, each with a full H-tree below it), which
needs the gate structure or an own trunk, and was not tried.
