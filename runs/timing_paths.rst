RTL paths of the select, warp and egress
=======================================

The record "RTL paths from the global route of 673d1ff" left the vector select's winner into
``child_address`` as the deepest path of the unit (about 890 ps with an ideal clock), and the
record "Clock gate enables from flip-flops" left a path from the ``fused_tready`` port through the
egress's room into the filter's ``advance_q``. This run works on those paths and measures the
other open items of both records. Every figure comes from ``scripts/unit_timing.sh`` on the unit
alone (SS, ideal clock, no wires, zero delay at the unit's ports), so only the difference between
before and after counts. Worst arrivals into one group of registers were read from the same
netlist with OpenSTA (``find_timing_paths -from [all_registers] -to`` the group's D pins).

Causes and changes
------------------

Vector select. The winner's rank left ``pick_rank_q``, was decoded into a one-hot column and row
offset behind a buffer tree of fanout 40, selected ``vector_x`` and ``vector_y``, and then went
through the shared geometry unit into the child registers::

    pick_rank_q[0]$_DFF_P_/QN                     53
    _06424_/Y (BUFx2_ASAP7_75t_SL)               176   fanout 10, fourth buffer level
    _08361_/Y (OA21x2_ASAP7_75t_R)               463   vector and geometry input select
    u_child/_1294_/Y (BUFx6f_ASAP7_75t_SL)       890
    child_address[6]$_DFF_P_/D                   890   slack 102

The first stage now decodes each group's winner into the one-hot column and row offsets next to
its key, and the second stage picks them with the same compares that pick the key, so ``pick_q``
holds the offsets one-hot and the vector select is one AND-OR. The parabola's neighbour selects
take a second copy (``parabola_pick_q``) as ANDs of the one-hot lane and group, which replaces
the division of the rank by 3. Both copies are kept, because synthesis merged the old
``winner_q`` into ``pick_rank_q`` and the separation that the code intended did not exist in the
netlist. No cycle was added, so the propagation figure stays as it was.

With these paths shortened, the deepest path of the select led from ``full_c`` through the
converter's input select into the log2 converter (724 ps). The three inputs of the converter are
now picked by one-hot flops that are decided a cycle ahead from the next values of ``full_c`` and
``track``, with the priority of before.

Two other forms were tried and dropped. Five geometry units, one per candidate vector, with a
one-hot select behind them gave 823 ps and 11,930 cells, because the child's last line then fans
out to five units (one AO21 with a fanout of 35 at 172 ps). A separate valid copy for the geometry
inputs, with each level's last line chosen before the choice between child and scheduler, gave
720 ps and 8,088 cells.

Warp. The worst path of the unit was no longer the span shifter but the issue of the block
sequence. The issue compared the input line count with ``min(seq_line + 13, height)``, formed in
the same cycle, and drove the enables of the request registers. The bound is now a register
(``rows_needed``). The line moves only with an issue, which sets ``vector_request`` and so holds
off the next issue for at least one cycle, and the clear sets the bound out of reach for the one
cycle in which it is stale. The pixel_core unit bench compares ``line_ready`` with the
combinational bound in every cycle in which it decides the issue.

Duplicating the shifter's offset register was measured and dropped. Four copies, each selecting a
quarter of every shifter stage, gave 500 ps against 529 ps into the span registers and 241 more
cells, and eight copies gave 517 ps. Synthesis still put three buffer levels behind each copy,
since every select drives two gates per multiplexer bit. The warp change above, which does not
touch the shifter, moved the same endpoint from 529 to 441 ps, so the copies' gain is within the
scatter between synthesis runs.

Egress. The room that the egress gave the filter was formed from ``count_next``, which includes
the load of the output register and so ``fused_tready``. The room is now taken from three flops
(``room_q``, the next count at most 1, 2 and 3) and the filter's push, as if no beat left in the
cycle. The limit is one beat higher than for the exact count, so the step is unchanged when a beat
leaves and can come a pair earlier when the sink waits. A push then finds at most three pairs in
the queue, so the four slots hold it, and no skid register was needed. The pixel_core unit bench
takes the new rule in its step check (with the previous cycle's load) and reports a push into a
full queue. Both checks failed with the thresholds set one higher (5,873 full-queue pushes on
``workload`` with 60% of beats refused).

The egress's own data gate opened on the output load, which takes ``fused_tready`` as well. It
now opens while a pair is queued (``filled_q``, a flop set from the next count), and the load
selects the data at ``tdata``, so no gate enable of the block depends on the port.

Results
-------

=================  ============================================  ========  ========
unit               path (ideal clock, ps)                        before    after
=================  ============================================  ========  ========
vector_select      to ``child_address``                          890       638
vector_select      to ``child_bottom``                           866       627
vector_select      to ``child_two``                              856       601
vector_select      running minimum ``running_q``                 790       660
vector_select      parabola ``active_x_q``                       791       657
vector_select      winner offsets (``pick_rank_q``, ``pick_q``)  748       651
vector_select      log2 converter ``base_q``                     724       669
vector_select      worst register to register                    890       669
bilinear_warp      to ``request_slot``                           545       434
bilinear_warp      to the span registers (not changed)           529       441
bilinear_warp      worst register to register                    545       481
stream_egress      ``fused_tready`` to ``room_next``             152       no path
stream_egress      registers to ``room_next``                    209       99
stream_egress      data gate enable                              153       65
=================  ============================================  ========  ========

The egress's figures are those after both of its steps (the room alone gave 539 cells and
103 ps). The select's figures are those of the last of three steps. The one-hot offsets alone
gave 640 ps to ``child_address``, 8,194 cells and 1,031 flip-flops. The parabola's copy brought
the cells back to 7,843 (running minimum 691 ps, parabola 695 ps, worst 724 ps), and the
converter's selects added 169 cells for two flip-flops, which is more than their logic and likely
synthesis scatter. The select's paths now end between 638 and 669 ps. The scatter is large in
this unit. Narrowing the parabola's copy from 10 to the 8 bits that it uses, with the same
function and the same netlist bits, gave 7,751 cells with the running minimum at 743 ps and the
parabola at 789 ps, and feeding that copy from the round's pick alone (full rounds never keep the
running minimum) gave 718 ps into ``pick_q``. Both were left out, and differences below about
100 ps on paths that a change does not touch should not be read as gains or losses. The unit sizes
(``scripts/unit_size.sh``, as run by ``unit_timing.sh``):

==================  ====================  ====================
unit                before (cells, FF)    after (cells, FF)
==================  ====================  ====================
``vector_select``   7,844  975            8,012  1,018
``bilinear_warp``   12,685  2,292         12,817  2,306
``stream_egress``   563  142              566  146
==================  ====================  ====================

Measured and left as they are:

* Vector store. The half-row and quarter-row gate enables are one OR of flops (the select's
  ``result_half_row`` or ``result_quarter_row``, the store's own late shift and the reset) and
  arrive at 105 ps, the block entry gates at 151 ps
  (``UNIT_TIMING_TO="half_row*u_icg/ENA quarter_row*u_icg/ENA" scripts/unit_timing.sh vector_store
  ROWS=4``). The -439 ps of the trial tree predates that change, and the remaining loss under a
  built tree is the wire from the select and the skew at the gate, which this run could not
  measure.
* Pyramid. The worst register path is 372 ps (``c_partial`` through the half sum into the half
  packer). The level buffer's grant reaches ``half_done`` at 288 ps and ``quarter_done`` at
  256 ps from the unit's ports. Counting a line one cycle after its last word is written (a flop
  between the grant and the count) removes the grant from the counters, but the workload went
  from 34.71 to 34.91 cycles per block, for the quarter counts alone as well as for both, so it
  was dropped.

Function
--------

After each step the top-level bench (``signoff run signoff/luma_fusion.toml --only
lock,design,bench``) passed 13 of 14 runs, the workload run failing on rate as before at 34.71
cycles per block (worst block 34.75, propagation 8 cycles). The directed bench, built as the
bench builds the top-level one, passed every run but ``filter_rate`` (139.66 cycles per line, as
before). The four-state reset check passed. The search unit benches (``tb/units/run_search.sh
long``) gave the cycle counts of before on all ten cases (20,968 on ``workload``, 73,821 on
``long512``, 74,069 on ``long512b``, 73,755 on ``long512w``), with at most 8 cycles of
propagation and every level vector bit-exact.

The pixel_core unit bench (Verilator on ``tb/units/pixel_core_tb.f``) passed every run. The seven
cases give the cycles per line of before (167.48 on ``workload``). With refused output beats the
figures moved by less than 0.5% in both directions. The bench draws the refusals from the same
random sequence as the input gaps and the stand-in's reads, whose draws follow the design's
handshakes, so a step one cycle earlier changes every later draw:

=====================================  ========  ========
``workload``, refused output beats     before    after
=====================================  ========  ========
20% (``+output_gap=20``)               198.54    197.97
40%                                    249.98    251.09
60%                                    356.09    357.15
=====================================  ========  ========

The warp's readiness check only binds when the input lines, not the vectors, hold the warp back,
which the standard runs never do. It failed (67 errors) with the bound one line short under
``+row_lag=0`` and passes there on the change, which gives 147.48 cycles per line.

Not done and not checked
------------------------

No whole-block synthesis, placement, routing, equivalence or mutant check was run on this RTL, so
the gain under wires and OCV is not known. The select's child path still contains the whole
geometry unit (about 400 ps) behind the valid select, and the minimum tree's second stage ends
at about 660 ps, so the two stages of the propagation path are now about even. The wire from the
filter's ``out_valid`` to the egress and back to ``advance_q`` was not timed. The backpressure
runs were not repeated with other seeds. The pyramid's half packer
path and the grant into the line counts were not changed.
