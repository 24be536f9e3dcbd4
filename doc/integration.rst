Integration notes
=================

The engine is delivered as one hard macro, ``luma_fusion``, with an L-shaped
outline. The northeast quarter of its bounding box is left for the
temporal-denoise block's SRAM stack and carries no cells, pins or routing of
the engine.

Placement at the top level
--------------------------

The stream inputs face the rectification block on the west edge, the fused
output faces the tone-mapping block on the south edge, and the APB port
leaves on the western half of the north edge. The clock and reset pins sit
at the centre of the south edge, beside the scan pins.

The abstract LEF gives the bounding box as its size and carries its
obstructions, on every layer, only over the L, so the notch is free for the
neighbouring block and its wiring. The technology LEF defines no overlap
layer, so a placer that checks overlaps by the macro's size alone sees the
whole box and must be told to allow the neighbour into the notch.

Clocks and resets
-----------------

=============== ========== ================================================
clock           period     notes
=============== ========== ================================================
``core_clk``    1.000 ns   stream ports and the whole datapath
``apb_clk``     5.000 ns   configuration port, asynchronous to ``core_clk``
=============== ========== ================================================

Both clocks are balanced inside the block, each from its own pin, and the
insertion delay of each tree comes with the Liberty views, so that the
top-level tree can be matched to it. With placement estimates at SS the
``core_clk`` tree reaches its registers between 347 and 853 ps after the
pin, and the ``apb_clk`` tree between 59 and 123 ps. The wide spread on
``core_clk`` comes from the nested clock gates and is not closed yet, so
the registers at the ports do not all see the mean arrival that the budgets
below count from.

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and must be
held low for at least 8 cycles of their own clock, which must run during the
reset because the block synchronizes the fall of each pin as well as its
rise. Either may be asserted alone (the interface document gives the
behaviour). Both low together for at least 4 ``core_clk`` cycles return the
settings to their reset values, so a chip reset must overlap the two. A
core reset withdraws a fused beat that is on offer without a handshake,
which AXI4-Stream does not allow, so the tone-mapping block must take the
block's reset as the end of the stripe.

Timing budgets at the ports
---------------------------

The block is closed with the following external delays, counted from the
mean clock arrival at the port registers. The top level must leave the
remainder of each cycle to the block.

=================================== ======== =========
ports                               input    output
=================================== ======== =========
``mono_*``, ``color_*``             0.40 ns  0.40 ns
``fused_*``                         0.50 ns  0.50 ns
``apb_*``                           2.00 ns  2.00 ns
other ports in function             0.50 ns  0.50 ns
every port in scan shift            2.00 ns  2.00 ns
=================================== ======== =========

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to
see 5 fF (10 fF on ``fused_*``).

Power
-----

The supplies ``VDD`` and ``VSS`` are brought in on M9 block pins over the
whole L. The static IR drop inside the block is to be held to 3% per rail
at the sustained-workload activity (not yet analysed); the top-level grid
must keep its own share of the chip budget on top of that.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_mode`` and
``scan_enable`` high. There are 17 chains: ``scan_in[15:0]`` and
``scan_out[15:0]`` on ``core_clk`` and ``scan_in[16]`` and ``scan_out[16]``
on ``apb_clk``. ``scan_enable`` and ``scan_mode`` must be low in function.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
``build/views``:

=============================== ==============================================
file                            contents
=============================== ==============================================
``luma_fusion.gds``             layout, with the kit's cell layouts merged in
``luma_fusion.lef``             abstract: pins, and obstructions over the L
``luma_fusion.v``               netlist without filler and tap cells
``luma_fusion.spef``            parasitics extracted with the kit's rules
``luma_fusion_ss.lib``          timing model at SS, functional mode
``luma_fusion_ff.lib``          timing model at FF, functional mode
``luma_fusion_func.sdc``        functional constraints with the tree's
                                reference pins written out
``luma_fusion_shift.sdc``       scan shift constraints, likewise
=============================== ==============================================

Each Liberty view is written in a session that loads that corner alone,
from the functional constraints without the input driving cell, so that
the clock pin's driver is not counted into every arc. The SRAM macros have
no layout in the kit and stay empty cells in the GDS.

These views come from a layout that is not signed off: setup and hold
misses stand in the sign-off pending list with their figures.
