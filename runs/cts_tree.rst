Clock tree: insertion delay and the gated subtrees
==================================================

The clock tree stage ran on the detailed-placed database of the netlist of commit aade1b3 (152,497 cells) on
8 threads in 23 min 36 s, with the scan enable's setup cut (``cts_scan_enable.rst``).
The SRAM clock pins were taken off before the tree and each given a ``BUFx12f`` beside its pin, fed
from the leaf net of the free register tree whose driver is nearest (8 to 78 um away). The root
buffer ``clkbuf_0_core_clk`` stands at (110.7, 184.7) um, in the south band 78 um north of its centre
and 12 um west of it, where the builder put the top of its H-tree; it was not moved.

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
the builder leaves it.

The stage's own figures (setup at SS, placement parasitics, 30 ps uncertainty, 5% derates):

=========================================  ===========  ==========  ============  ============
                                           WNS (ps)     TNS (ns)    hold TNS (ns) cell area
=========================================  ===========  ==========  ============  ============
detailed placement, ideal clocks           -219         -358        n/a           43,456 um2
after the tree                             -501         -845        -336          45,157 um2
after ``repair_design``                    -442         -844        -336          45,165 um2
after two setup passes on 2% of endpoints  -237         -659        -409          45,173 um2
=========================================  ===========  ==========  ============  ============

The setup repair resized 2,601 cells (2,271 of them to a faster threshold), among them 26 tree
buffers, which went to SLVT. The ECO stage returns those to LVT. A tree with ``-balance_levels`` gave the same 539 ps of setup skew. The cure
lies in the depth of the gated subtrees (nested gates, each with a full H-tree below it), which
needs the gate structure or an own trunk, and was not tried.
