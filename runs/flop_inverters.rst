Flip-flop output inverters
==========================

The kit's flip-flops (``DFFHQNx1`` at synthesis, ``SDFHx1`` after scan) have only an inverted
output. Yosys maps a register ``q <= d`` to a flop whose D pin takes ``d`` and puts an inverter behind
its QN. ABC folds that inverter into the logic that reads ``q`` where it can, but not where ``q``
drives a port of a kept module, a macro pin or the D pin of another register. In the unit netlists
before this work such inverters sat behind 593 of the 674 flops of the ingress, 1,033 of 2,120 in
the pyramid, 1,091 of 6,877 in the vector store and 255 of the 257 flops of a 256x256 ring wrapper.
In that wrapper's netlist (each cell joined onto one line)::

    DFFHQNx1_ASAP7_75t_L \read_data[9]$_DFF_P_  ( .CLK(read_clk), .D(\macro_data[9] ), .QN(_245_) );
    INVx1_ASAP7_75t_R _506_ ( .A(_245_), .Y(read_data[9]) );

and with the ring held inverted::

    DFFHQNx1_ASAP7_75t_L \read_word[9]$_DFF_P_  ( .CLK(read_clk), .D(\macro_data[9] ), .QN(read_data[9]) );

The fix is the one the search window used (Search window: extraction register and area, section
Area). A register that copies another register takes the other polarity, so its D pin connects to
the QN of the register before it. A register that drives a port holds its value inverted, so the
port connects to its QN, and the inversion moves to its D side where the logic in front absorbs
it. Port polarities are unchanged except where both ends could be changed together.

Changes
-------

Line packer. The shift stages alternate in polarity, the top one inverted, so every stage loads the
QN of the stage above it. The word register still needs an inverter on half of its bits, those
that read a true stage. The packer serves both ingresses, the two pyramid levels of each image and
the warp.

Rings. The full, half and quarter rings now hold the complement of every word. The ingress and the
pyramid send the complement of the packer word, which is the word register's own QN, and the ring
wrappers (``INVERTED_WRITE`` set by the line and level buffers) return the true word as the QN of
the read register, which is renamed ``read_word`` and drives the port directly. The guide lines of
the filter are held true, because ``guided_filter`` was left as it is. The slice groups of the
placement take the new register name.

Vector store. The outer-row queues alternate their entries in polarity, the newest entry true,
because it is loaded from the select's port. The confidence stages a, c and e hold inverted copies
of the vector and column, and the read entry behind ``vec_rd_qx``, ``vec_rd_qy`` and ``vec_rd_conf``
is held inverted.

Vector select. The child, result and full-vector registers hold their words inverted.

Scheduler. The round registers, which copy the current-round registers and drive the select and
the store, hold their values inverted.

Results
-------

Every figure is from ``scripts/unit_size.sh`` (one or two threads) on the unit alone, with the
parameters its parent sets. The inverters are those whose input is a flop's QN, counted on the
unit's synthesized netlist. Flip-flop counts did not change in any unit.

===================  =================================================  ======  ======  ==========  ==========
unit                 change                                             cells   cells   inverters   inverters
                                                                        before  after   before      after
===================  =================================================  ======  ======  ==========  ==========
stream_ingress       packer stages alternate                            2,471   2,337   593         448
stream_ingress       rings hold complements                             2,337   2,123   448         188
pyramid_builder      packer stages alternate                            7,016   6,841   1,033       810
pyramid_builder      rings hold complements                             6,841   6,385   810         421
bilinear_warp        packer stages alternate                            12,817  12,702  929         732
sram_256x256         ``INVERTED_WRITE=1``                               519     263     255         0
sram_256x128         ``INVERTED_WRITE=1`` (level rings only)            263     135     127         0
sram_256x64          ``INVERTED_WRITE=1``                               135     71      63          0
vector_store         queues alternate (``ROWS=4``)                      17,710  16,783  1,091       189
vector_store         stages a, c and e inverted                         16,783  16,677  189         82
vector_store         read entry inverted                                16,677  16,451  82          54
vector_select        result registers inverted                          8,012   7,862   364         173
search_scheduler     round registers inverted                           14,279  14,185  951         875
===================  =================================================  ======  ======  ==========  ==========

The scheduler was synthesized with ``WINDOW_DEPTH=8 REF_DEPTH=8 STORE_ROWS=4``. The search core was
also synthesized whole (``scripts/unit_size.sh search_core``) on 8fc6fca and on the last commit of
this work. It went from 94,790 to 92,900 cells with 28,057 flip-flops in both. Its own logic (the
scheduler, the store and the glue, with the window, the extractors, the engines and the select
kept) went from 31,911 to 30,331 cells, with inverters behind 2,164 and then 1,054 of its 8,823
flops, and the select's from 373 to 174. The pixel core, synthesized whole the same way
(``scripts/unit_size.sh pixel_core``), went from 73,741 to 71,226 cells with 14,593 flip-flops in
both, and the inverters behind its flops from 3,740 to 2,402. Counted per instance
(two ingresses, four 256x256 wrappers, two 256x128 and two 256x64 level wrappers), the units lose
about 4,350 cells. The whole block was not synthesized, so the effect on the sign-off count is an
estimate. The cell counts of one unit vary by about 100 between versions that differ by a few
registers, so the small steps are no more exact than that.

The smaller wrappers change the hierarchy that synthesis keeps. The pixel core's netlist on 8fc6fca
kept every ring wrapper as a module of its own. On the last commit the four 256x256 wrappers are
flattened into ``line_buffer``, which is now kept, and the level wrappers are flattened into the
pixel core, while the guide wrappers of the filter stay kept. The register and macro names keep
their hierarchical paths (``u_pixel_core/u_line_buffer/u_mono_even/read_word[9]``), which the slice
groups and the macro placement match, but neither stage was run on this netlist.

Timing
------

Depths are ideal-clock arrivals at SS from ``scripts/unit_timing.sh`` on the same runs, without
wires. The mapper targets the 1,000 ps period, so paths well inside it move by some tens of
picoseconds between runs whose logic differs elsewhere in the unit.

===================  ========================================  ======  ======
unit                 path (ps)                                 before  after
===================  ========================================  ======  ======
stream_ingress       worst register to register                428     435
pyramid_builder      worst register to register                372     363
bilinear_warp        worst register to register                481     476
vector_store         worst register to register                787     648
vector_store         vector request to the read register       266     231
vector_select        worst register to register                669     692
vector_select        to ``active_x_q``, logic unchanged        657     692
search_scheduler     worst register to register                702     706
search_scheduler     to ``outer_slot_q``, logic unchanged      552     582
===================  ========================================  ======  ======

The select's worst path moved to ``active_x_q``, whose logic the change does not touch. With only the
full-vector registers inverted it took 625 ps, and with the child and full-vector registers
inverted but not the result registers it took 771 ps, so the 692 ps is the mapper's choice rather
than new logic. The read-data flops of the rings now drive their ports without an inverter, so the
read word leaves the wrapper one gate earlier.

Tried and not kept
------------------

The warp's span registers held inverted (12,702 to 12,713 cells, 178 inverters behind the new flops
instead of 176) and the pyramid's stage-b beat and phase held inverted (6,385 to 6,389) gave
nothing, as did the pyramid's line counts and read addresses held inverted (6,385 to 6,388, worst
path 363 to 403 ps). In the scheduler, the read addresses and the group window and ring registers
held inverted as well took the unit to 13,801 cells (825 inverters behind flops), but the worst
register path went from 702 to 740 ps and the input to ``outer_slot_q`` from 552 to 613 ps, so only
the round registers were kept.

Checks and what was not done
----------------------------

The top-level bench (``signoff run signoff/luma_fusion.toml --only lock,design,bench``) was run after
the ring change, after the store and select changes and after the scheduler change. Each time it
passed 13 of 14 runs, the workload failing on rate as before (34.71 cycles per block, worst block
34.75, propagation 8 cycles). The search unit benches (``tb/units/run_search.sh``), run after the
store and select changes and after the scheduler change, gave the cycle counts of the window's
record in every case (29,620 on ``aligned``, 73,485 on ``tall``, 20,968 on ``workload``, 12,064 on
``worstcase``). The four-state reset check (``scripts/reset_xcheck.sh``) passed at the same points.
The long cases (``tb/units/run_search.sh long``) passed on the last commit with the window record's
counts (73,821, 74,069 and 73,755 cycles).

The pixel_core unit bench (Verilator on ``tb/units/pixel_core_tb.f``) passed all seven cases after
the ring change with no mismatch and with the ring reads checked, at 155.90 cycles per line on
``aligned`` and 167.48 on ``workload`` as before. Coverage, mutants, equivalence, the scan shift
simulation, whole-block synthesis and the slice and placement stages were not run on this RTL.

The packer's word register still has an inverter on each bit that reads a true shift stage (120 in
each ingress, 180 in the pyramid, 60 in the warp). Loading the word from the shift register's next
value would remove them but moves the write request a cycle earlier, which was not tried. The warp's
packer word goes to the filter's guide memories, which hold true words, so its 128 port inverters
remain. The scheduler's tag pipelines (about 100 inverters) and the outputs to the window, the
configuration registers and the ingress beat outputs were left as they are.
