RTL paths of the select, filter and reset tree after repair
==========================================================

A placed and repaired netlist of the merged design failed a set of paths that the RTL can shorten
without a change at any unit boundary. Each was reported with ``report_checks`` on the repaired
database, with placement parasitics as in the runs table. The causes and fixes:

* Stripe edge flags of the guided filter. ``m_first`` and ``m_last`` each selected 144 bits of the
  box sums and reached them through a chain of ten buffers. Each flag now has six copies, one per
  outer column and field, with the blocks kept so that synthesis does not merge them.
* Predictor start value. ``0 - cfg_bias`` was formed from the settings register across the block
  in front of engine 7. A local register holds the negated bias one cycle behind the setting. The
  bias changes only on a stripe start, when the engines have drained, and the stripe's first round
  follows many cycles later. The confidence stage keeps a local copy of the penalty for the same
  reason.
* Pixel path reset. One leaf register drove every unit of the pixel path, the unpackers' clock
  gates included. ``pixel_core`` now takes the tree's first stage and keeps one leaf per unit, and
  the filter's unpackers have their own. The tree keeps two stages, and the port gates are as
  before.
* Minimum tree and winner. The first stage takes the leftmost minimum of each group of four from
  its six compares at once. The child vectors of every column and row offset are prepared beside
  the tree, so that the winner only selects one, and the select and the child's level take their
  own copies of the winner and its kind. The parent-to-child path keeps its 8 cycles.
* Vector store read port. The row and column select of each entry are decoded together.

Before is the legalized database of the main branch in the scratch area, whose RTL is close to but
not exactly the base of this work; after is ``7_repair.odb`` of commit f6c08db, before the winner
copies of cc65f0c, which were not run through the flow.

====================================================  ==========  ==========
path                                                  before      after
====================================================  ==========  ==========
``m_first`` to ``b_box``                              -233        -23
``m_last`` to ``b_box``                               -242        -23
``cfg_bias`` to engine 7                              -211        +341
``cfg_conf_penalty`` to ``penalty_d``                 -10         +28
pixel reset leaves to any register                    -3          +25
filter ``vector_request`` to ``vec_rd_qx``            -211        -194
engine cost to ``best_q``                             -67         -68
``winner_q`` to the scheduler's ``entry_q``           -147        -218
``kind_b`` to the scheduler's ``entry_q``             -87         -208
whole block WNS                                       -258        -268
whole block TNS                                       -694,836    -728,172
failing endpoints                                     6,819       5,851
====================================================  ==========  ==========

The whole-block rows count functional paths only; the repair log's own TNS, with the scan enable
free, was -4,608,415 ps at a WNS of -268 ps. The whole-block figures are dominated by the search window (4,309 of 5,851 failing endpoints
after), which this work did not touch. The edge flags, the bias, the penalty and the reset leaves
met or came close. The vector read is still 194 ps short: the column select reaches 3,200 entry
gates behind the address multiplexer of the pixel path. The engine costs gained nothing because
each cost now drives three compares. The winner path got worse because the winner register drove
the parabola's selects through four buffers, which the copies of cc65f0c remove; its last 450 ps
are in the shared geometry unit.

Synthesis of the base and of f6c08db gave 185,869 and 186,254 cells, 44,420.7 and 44,461.4 um2
with the macros (+0.1%). The select grew from 715.7 to 821.2 um2 with the added compares and the
vector candidates, the search core around it from 4,607.3 to 4,660.8 um2, and the filter went from
5,736.7 to 5,652.2 um2. The repair step reported a design area of 49,593 um2.

The top-level testbench passed every run but the workload (36.25 cycles per block, propagation 8
cycles) after each change, the directed runs passed but ``filter_rate`` (148.54 cycles per line),
and the four-state reset check passed.
