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

The abstract LEF describes the L with an obstruction over the notch on every
routing layer. Top-level signals may use the notch only above the engine's
own layers (M8 and M9 carry the engine's power mesh over its own area).

Clocks and resets
-----------------

=============== ========== ================================================
clock           period     notes
=============== ========== ================================================
``core_clk``    1.000 ns   stream ports and the whole datapath
``apb_clk``     5.000 ns   configuration port, asynchronous to ``core_clk``
=============== ========== ================================================

Both clocks are to be balanced inside the block, and the insertion delay
of each tree will come with the Liberty views, so that the top-level tree
can be matched to it. No clock tree has been built yet.

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and must be
held low for at least 8 cycles of their own clock, which must run during the
reset because the block synchronizes the fall of each pin as well as its
rise. Either may be asserted alone (the interface document gives the
behaviour).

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

The GDS, the abstract LEF, the netlist, the SPEF and the Liberty timing
models at SS and FF, with the SDC of each mode, are to be written by the
flow. They are not built yet, since the flow ends at detailed placement.
