Clock gate enables from flip-flops
==================================

Cause
-----

After the clock tree is built, a gate's clock pin is reached 170 to 250 ps before the registers
it feeds, while the registers that launch its enable sit at the normal insertion delay. Every
logic level between a register and a gate's enable therefore costs setup in full. The trial tree
of the record "Clock gates split to at most about 256 registers" on the split RTL gave these
enable slacks at SS::

    vector store half-row enables          -439 ps
    vector store quarter-row enables       -362 ps
    pyramid half unpacker enables          -384 ps
    pyramid quarter unpacker enables       -366 ps
    filter color unpacker enables          -369 ps
    scheduler outer gate enable            -349 ps
    filter pipeline enables                -124 ps
    quarter-window row enables             -100 ps

The enables were combinational from late decisions: the store's row gates took the scheduler's
outer starts, which depend on the live line counts, the outer gate took the same starts, the
pyramid's unpacker gates took the ingress stripe start, which is formed from ``tvalid``, the
window gates took the scheduler's round load, and the filter's gates took ``advance``, formed from
the front's ready flags and the egress room.

Change
------

The enables below now leave flip-flops with at most one gate after them, usually an OR with the
reset. Three forms were used, and every register but the store's outer rows and the unpackers'
word registers (which skip a clear) changes in exactly the cycles it did before:

* computed a cycle ahead: the condition is formed from the next values of the registers it reads
  and registered (scheduler load, round end, begin and window rotates, pyramid stage-b steps,
  filter step and take, filter word and confidence arrivals, select's written rows, store stage,
  store entry rows and columns, select hold);
* wider gate condition: the gate opens on a flop that covers the late condition, and the late
  condition selects the load at the data pins (scheduler outer jobs, on ``outer_open_q``, quarter
  blocks, on the starting bank, and queue entries and pending children, on a result or a pick);
* later load: the store shifts a read outer row one cycle after the start that reads its head.
  No outer start follows another directly and a slot is written again only after its next row has
  been searched, so nothing reads the old head and no write meets the late shift.

The filter's step depends on the egress room, whose count follows ``fused_tready``. The egress now
gives its room for the next cycle for both outcomes of the filter's next output pulse
(``room_next``), and the filter picks one with its
own next ``out_valid``. The decision is exact, so neither a skid register nor a room margin was
needed. It adds a port path from ``fused_tready`` to ``advance_q``: 152 ps in the egress and 89 ps
in the filter after the 500 ps input delay, plus the wire between the two units, which was not
measured. The line unpackers' gates no longer open for the clear. Their position registers take it
on the free clock, and the word registers skip it, because the first step after a clear reloads
them.

The search unit bench compares every new scheduler, store and select flop with the decision taken
from the cycle's own state, checks that every commit and take comes with a result or a pick, and
checks that no store row is written, and no outer start reads the store, in the cycle of a late
shift. The pixel_core unit bench compares the filter's step, take and arrival flops with the
decisions from the cycle's flags and the egress count. Each check failed on a planted fault (a shift
held back seven cycles, a confidence column taken while its stage stands, a stage flop that ignores
the next write, an outer gate flop that ignores one direction, a window rotate decoded in round 9, a
ring count that misses an arrival, a commit on a pick that is not yet made, the egress room without
the push, a confidence entry one too far).

Results
-------

Logic levels are counted on the worst path from a flop to the gate's enable pin, without buffers
and inverters, in the unit synthesized alone by ``scripts/unit_timing.sh`` and timed with an ideal
clock. Where the enable came from another unit, that unit's levels to its port are added.

=====================================  ======  ===========  ==========  ==============================
gates                                  count   before       after       enable after
=====================================  ======  ===========  ==========  ==============================
vector store half rows                 4       15           1           write row, late shift, reset
vector store quarter rows              4       15           1           write row, late shift, reset
scheduler outer jobs                   1       13           1           ``outer_open_q``, reset
vector store block entries             128     3            2           row and column flops of both
                                                                            writers, reset (one AND-OR)
vector store block mc entries          128     3            1           row and column flops, reset
vector store confidence stage          1       3            1           ``stage_open``, reset
vector select hold registers           1       2            1           ``cost_full``, reset
pyramid half unpacker                  2       5            1           beat valid and phase, reset
pyramid quarter unpacker               2       5            1           ``b_step_q``, reset
filter color and guide unpackers       10      5            1           ``take_q``, reset
filter pipeline                        14      5            2           ``advance_q``, stripe start,
                                                                            reset (one OR)
filter color and guide words           9       2            1           arrival flops
filter confidence entries              8       2            1           ``conf_land``
broadcast rows and reference row       6       10           1           ``load_q``, reset
quarter-window rows                    48      5            1           ``level_rotate_q``, reset
quarter-window references              16      4            1           ``level_ref_rotate_q``, reset
scheduler round registers              1       10           1           ``round_end_q``, reset
scheduler round fields                 1       11           1           ``begin_q``, reset
scheduler quarter blocks               2       9            1           ``fill_bank_q``, reset
scheduler pending half children        2       2            1           written quarter row, reset
scheduler queue entries                4       5 to 6       1           result or pick, reset
scheduler pending full children        2       4            1           result or pick, reset
scheduler later children               2       2 to 3       1           result, reset
=====================================  ======  ===========  ==========  ==============================

The arrival times at the enables fell accordingly (ideal clock, no wires): the outer gate from 587
to 106 ps, the round fields from 512 to 159 ps, the filter pipeline from 300 to 185 ps, and the
store's half rows from 493 ps at the scheduler's ``half_read_next`` (with two store levels after it)
to 105 ps. The filter pipeline's enable is one OR of three flops, which synthesis maps as two OR2
behind the buffers of its 14 gates, and the store entry's AND-OR of four flops and the reset is
mapped as two cells.

Unit sizes (``scripts/unit_size.sh``, one thread) before and after:

======================================  ==============  ==============
unit                                    before          after
======================================  ==============  ==============
``vector_store``                        17,421          17,710
``vector_select``                       8,110           7,844
``search_scheduler``                    12,779          14,256
``pyramid_builder``                     7,138           7,123
``guided_filter``                       44,761          44,701
``stream_egress``                       526             563
======================================  ==============  ==============

The scheduler has 9 more flip-flops (1,933). It grew by the hold selects of the outer, quarter
block, queue entry and pending child registers (127 and 406 bits) and the next-value logic of the
load. Before the entry and pending gates changed it came out at 12,984 cells, and at 13,373 in an
intermediate run, and the store came out between 17,356 and 17,722 cells over its changes, so
differences of 300 to 400 cells between runs are synthesis scatter of the kind noted in the record
"RTL paths from the global route of 673d1ff". The entry and pending change added 1,272 cells for
406 selects, and the rest of that rise was not traced. The store has 81 more flip-flops (6,877),
76 of them the entry selects, and the filter 19 more (7,240) with 60 fewer cells. The store's worst
register path, the penalty multiply of the confidence stage, came out at 674 ps before and between
729 and 787 ps after, on logic that this change does not touch.

After every unit the top-level bench passed 13 of 14 runs, the workload run failing on rate as
before (34.71 cycles per block, worst block 34.75, propagation 8 cycles), and the directed bench
passed all runs but ``filter_rate`` (139.66 cycles per line, as before). The four-state reset check
passed. The search unit benches, with the three 512-line stripes, gave the cycle counts of before
(20,968 cycles on ``workload``, 73,821 on ``long512``), and the pixel_core unit bench gave the
cycles per line of before on all seven cases (167.48 on ``workload``) and with output backpressure
(198.54, 249.98 and 356.09 at 20, 40 and 60% refused beats).

Not changed
-----------

These enables still have more than one level:

=====================================  ======  ======  ========================================
gates                                  count   levels  enable
=====================================  ======  ======  ========================================
warp span and step gates               10      6       extraction and the guide write advance
warp pipeline stages and slot info     6       4 to 5  the stage moves, chained from the queue
warp caches, vector, packer load       4       2       macro arrival or response with the stripe
ingress beat and packer push           2       3       ``take``, from the ``tvalid`` port
egress data                            1       3       ``load``, from the ``fused_tready`` port
egress queue slots                     4       2       the pushed pair and its slot
=====================================  ======  ======  ========================================

The ingress and egress gates take ports whose value cannot be known a cycle ahead. Registering
them would need an input register or a skid on the stream, which moves every beat by a cycle. The
warp's stages form a valid and ready chain in which each move depends on the next stage's, so a
registered move needs a skid register per stage.

No placement, clock tree or timing with wires was run on this RTL, so the gain at the gates under a
built tree is not measured, and neither whole-block synthesis, equivalence nor the mutant check was
run. The quarter-window and broadcast gates take flops that sit in the scheduler, so the wire from
the scheduler to the window stays in front of their enables, and it was not timed.
