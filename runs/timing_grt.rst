RTL paths from the global route of 673d1ff
==========================================

Global routing of the netlist of commit 673d1ff, timed at SS with propagated clocks, 5% derates
and 30 ps uncertainty, failed setup on 5,582 endpoints (WNS -667 ps, TNS -619 ns). The failing
endpoints by unit were the search window 3,999, the scheduler 523, the warp 457, the select 217,
the pyramid 128, the filter 124 and the store 80. The worst path into the store::

    u_pixel_core/u_filter/vector_request$_SDFF_PP0_/QN         695
    _3924_/Y (BUFx2_ASAP7_75t_SL)                              892   fanout 13
    u_search_core/_32741_/Y (BUFx2_ASAP7_75t_SL)              1260   65 fF, slew 280
    u_search_core/_32742_/Y (BUFx2_ASAP7_75t_L)               1559   61 fF, slew 306
    u_search_core/_33066_/Y (OR4x1_ASAP7_75t_SL)              2032   slew 534
    u_search_core/u_store/vec_rd_qx[7]$_DFF_P_/D              2143   slack -667

Part of every path is wire and slew that repair will buffer, so the RTL work went to logic depth
and to requests that cross the die. Each change was timed on its unit alone with
``scripts/unit_timing.sh``, which synthesizes the unit as ``scripts/unit_size.sh`` does and times it
with OpenSTA at SS with an ideal clock, no wires and zero delay at the unit's ports. These figures
leave out every wire, so only the difference between before and after counts. No placement or
routing was run on the changed RTL.

Causes and changes
------------------

Store read port. The filter's request crossed to the store, was decoded into 128 entry selects and
went through the 25-bit select into ``vec_rd_qx`` in one cycle. The store now registers the decoded
one-hot entry select and the read enable, and reads the entry in the next cycle, so it answers two
cycles after the request. The filter takes the confidence and the warp the vector one cycle later.
The filter reads a confidence only 8 cycles after the count made its row final and the warp stays
above the filter's hold, so the later read sees the same entry.

Scheduler starts. The pointer starts took the minimum of the mono and color line counts, which
come from the ingress and the pyramid, added the row's need and compared. Each image's count is
now compared with a need that is registered with its pointer, and the minimum is left out, which
holds because a count never passes the stripe height. Registering the counts at the scheduler was
tried first and dropped: a start then waits one more cycle for its lines, and the workload went
from 34.71 to 34.91 cycles per block (34.96 with the readiness registered as well).

Select. The magnitude of ``num_x`` or ``num_y`` was negated in front of the shared log2 converter.
The converter now takes each denominator first and the numerator's magnitude from a register in
the next cycle, and the difference is formed the other way round in the same cycle as before.

Warp shifter. The eight offset selects of each span shifter came from a choice between the read
in flight and the queue entry at the head, picked by the head pointer. The offset is now a
register loaded a cycle ahead with the value that the next extraction will use, including an entry
written into the head of an empty queue in the same cycle.

Results
-------

==================  ===========================================  ========  ========  ==============
unit                path (ideal clock, ps)                       before    after     cells
==================  ===========================================  ========  ========  ==============
vector_store        vector request to ``vec_rd_qx``              412       266       17,386 17,421
vector_store        vector request to the entry select register  n/a       170
vector_store        worst register to register                   738       642
search_scheduler    full line count to ``outer_slot_q``          563       513       12,862 12,779
search_scheduler    outer gate enable                            620       587
search_scheduler    quarter line count to ``rd_half_addr``       598       586
search_scheduler    worst register to register                   703       714
vector_select       to the log2 ``base_q``                       1,092     724       7,988 8,110
vector_select       to the log2 ``mantissa_q``                   1,026     671
vector_select       worst register to register                   1,092     895
bilinear_warp       register to span ``value``                   527       509       12,808 12,981
bilinear_warp       worst register to register                   539       517
guided_filter       worst register to register                   709       730       45,067 44,754
search_window       quarter word to ``ref_row_q``, unchanged     309       309       51,861
pyramid_builder     worst register to register, unchanged        375       375       7,030
==================  ===========================================  ========  ========  ==============

The cell counts vary by about 100 between runs of the same unit with a change of one flip-flop
(the filter row changes one register and the warp came out at 12,708 cells in an earlier run), so
the differences below that are noise. Flip-flops grew by 129 in the store (the entry select), 22
in the scheduler, 18 in the select and 1 in the warp and the filter. The select's worst path is now
the winner into ``child_address`` (895 ps), which this work did not touch.

After every change the top-level bench passed 13 of 14 runs, the workload failing on rate as
before at 34.71 cycles per block (worst block 34.75, propagation 8 cycles). With coverage, the
directed runs passed but ``filter_rate`` (139.66 cycles per line, as before), and the coverage
check reported the workload run. The four-state reset check passed. The pixel_core unit bench
passed all seven cases with the cycles per line of before (167.48 on ``workload``), and failed
``aligned``, ``workload`` and ``worstcase`` with the warp's same-cycle head write left out. The
search unit benches passed with the figures of before (20,968 cycles on ``workload``, propagation
at most 8).

Not done and not checked
------------------------

Window extraction. The level word leaves the level buffer's read register, crosses the die, is
chosen between half and quarter and then passes six rotation stages, the merge and the reference
select (-289 ps). The same logic takes 309 ps from the quarter word to ``ref_row_q`` with an ideal
clock, so the loss is in the wire and the fanout of the repeated level word. Shortening it needs a register between the read register
and the row registers, and with it every row write, arrival and ring tail that the scheduler
derives from the read tags moves a cycle. That was not attempted.

Pyramid counters. A register holding each count's next value was tried against the path from the
search's read valid through the level buffer's grant into ``quarter_done``. Synthesis folds the
enable into the increment's carry either way (275 and 290 ps) and the unit grew by 234 cells, so it
was dropped.

Clock gate enables. The outer gate's enable gained with the scheduler change but still comes from
the start logic. The pyramid's half unpacker step gate takes the stripe start, which the ingress
forms from its inputs, and the store's ``quarter_row`` gates take the select's writes and the
scheduler's reads; neither was changed. The filter's guide offset path (-105 ps) was not changed.

Whole-block synthesis, placement, routing, equivalence and the mutant check were not run on this
RTL, so the gain under wires is not known.
