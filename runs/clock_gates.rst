Clock gates split to at most about 256 registers
================================================

Cause
-----

On commit 673d1ff the block has 452 clock gates, and 13 of them drive far more registers than the
rest (up to 2,811). The clock tree builder puts a deep subtree under each of them and brings every
other register up to those subtrees with delay buffers, while the gate's own clock pin stays at
the top of its subtree. A trial tree on the main line's detailed-placed database gives::

    core_clk   307.31 min (u_pixel_core/u_warp/seq_line[9]$_SDFFE_PP0P_/CLK)
               688.04 max (u_pixel_core/u_filter/g_lane[0].l11_difference[0]$_DFF_P_/CLK)
    delay buffers in the tree: 125

    GATE    -413.4 u_pixel_core/u_filter/u_pipe_gate/u_icg
    GATE    -371.1 u_pixel_core/u_pyramid/g_image[1].u_half_unpacker/u_step_gate/u_icg
    GATE    -334.9 u_pixel_core/u_filter/u_color/u_step_gate/u_icg

The filter's pipeline gate takes its clock at 295 ps, and the worst path to its enable starts at a
register clocked at 606 ps, so 311 ps of the cycle are lost to skew alone. The other large gates
lose 190 to 260 ps in the same way.

Change
------

Every gate over about 300 registers is now several gates with the same enable, one per group of
registers that is placed together. The reset stays folded into each enable, the test enable stays
on ``scan_enable``, and no register sits behind two gates.

=========================================  ========================  ============================
gate before (registers)                    gates after               registers per gate
=========================================  ========================  ============================
filter ``u_pipe_gate`` (2,811)             6 stage groups and 4 per  185 to 230 (stages),
                                           lane                      149 to 249 (lanes)
filter ``u_color.u_step_gate`` (1,270)     one per lane (5)          252 to 262
filter ``u_guide.u_step_gate`` (629)       one per lane (5)          124 to 133
warp ``u_clock_gate`` (425)                control, and one per      147, 139, 139
                                           macro queue
quarter ``u_row_gate`` (4 x 1,968)         one per row (4 x 12)      164
quarter ``u_ref_gate`` (4 x 640)           one per two rows (4 x 4)  160
window ``u_group_gate`` (642)              one per row (5), one for  120, 100, 82
                                           the reference row
=========================================  ========================  ============================

The counts are the clock pins on each gate's output in ``6_place.odb`` of this change and of
the scratch copy of the main line's ``8_dplace.odb``. The block now has 536 gates, and the
largest drives 276 registers (the ingress packers' load gates, which were left as they are).
The pipeline groups hold eight registers more than the single gate did. Synthesis merges equal
registers only on one clock, which is the likely cause, but the registers were not identified.

The filter's line start (``front_pair == 0``) is a register of its own, set by the clear and by
the take of the line's last pair, which takes the 7-bit compare off the pipeline enable without
changing a cycle. The other enables were looked at for the same purpose:

==============================  =====================================  ==========================
gates                           enable                                 shortened
==============================  =====================================  ==========================
filter pipeline                 ``advance``: the front's ready flags,  line start only
                                the line start and the egress room
filter unpackers                ``advance`` and the front's ready      line start only
warp                            ``running``, stripe start, reset       already one gate level
quarter rows and references     the scheduler's rotate and load        no
broadcast rows                  the scheduler's ``load``               no
pyramid half unpacker           ingress beat valid and phase           already one gate level
==============================  =====================================  ==========================

``advance`` stays combinational. The egress room is a compare of the egress count and the
filter's output flag, both registers, but a registered room would need the next count, which
depends on ``fused_tready`` with its 500 ps input delay, or a room decided one cycle early, which
changes the backpressure by a cycle. The scheduler's ``load`` is decided in its cycle from the
round's counters, and taking it from a register would need the decision one cycle earlier, which
was not attempted here.

Results
-------

Synthesis gives 180,742 cells against 180,625 on commit 673d1ff. The unit sizes
(``scripts/unit_size.sh``, one thread each) of the base commit and this change:

======================================  ==============  ==============
unit                                    before          after
======================================  ==============  ==============
``guided_filter``                       45,067          44,905
``bilinear_warp``                       12,808          12,803
``search_window`` (``REF_DEPTH=8``)     51,861          53,491
``pyramid_builder``                     7,030           7,138
======================================  ==============  ==============

The search window's own logic went from 39,501 to 39,483 cells. The rest of its rise is in
``search_extract`` (3,090 to 3,502 cells per copy), which this change does not touch, so it is
synthesis scatter rather than a cost of the gates.

The trial tree is the clock tree stage's builder and options without repair, as in
``tree_second.rst``, on the detailed-placed database of this change (placement, repair and
detailed placement as in the flow) and on the main line's detailed-placed database of the
scratch area, which holds the 452 gates of commit 673d1ff. The gate figures are the setup slack
at each gate's enable pin at SS with placement parasitics, worst of the gates in the group::

    core_clk   267.97 min (u_search_core/u_window/full_extract[1].u_extract/assembly_q[68]$_DFF_P_/CLK)
               591.35 max (u_search_core/u_scheduler/level_shift[9]$_SDFF_PP0_/CLK)
    delay buffers in the tree: 132

================================================  ==============  ==============
trial tree, detailed-placed database              main line       this change
================================================  ==============  ==============
earliest register                                 307 ps          268 ps
latest register                                   688 ps          591 ps
spread                                            381 ps          323 ps
delay buffers                                     125             132
filter pipeline enables                           -413 ps         -124 ps
filter color unpacker enables                     -335 ps         -369 ps
pyramid half unpacker enables                     -371 ps         -384 ps
pyramid quarter unpacker enables                  -251 ps         -366 ps
vector store half-row enables (not changed)       -124 ps         -439 ps
vector store quarter-row enables (not changed)    -177 ps         -362 ps
scheduler outer gate enable (not changed)         -196 ps         -349 ps
quarter-window row enables                        -82 ps          -100 ps
worst setup slack                                 -413 ps         -439 ps
total negative setup slack                        -871.7 ns       -860.0 ns
================================================  ==============  ==============

On the placed database before repair, the same trial gives 271 to 611 ps with 129 delay buffers,
against 304 to 702 ps and 134 delay buffers for commit 673d1ff in ``tree_second.rst``.

The filter pipeline's enables gain 290 ps and the latest register comes 97 ps earlier. The gate
clock pins still lead the registers that launch their enables by 170 to 250 ps, because the
launching registers sit at the leaves of other gates' subtrees or behind the delay buffers that
match them, while a gate's pin stands above its own two or three levels. For the filter's window
gate the enable starts at the color unpacker's ``switch_q`` (clock at 549 ps, behind that
unpacker's gate and three buffer levels) and ends at the gate pin at 316 ps. The enable of the
color unpacker gains 22 ps of skew, but its data path is 57 ps longer, in line with the enable
now reaching ten gates instead of one. That path was not taken apart further.

Several gates that this change did not touch lost 54 to 315 ps (the vector store's row gates
most, the warp's step gate least), and the worst enable of the block moved from the filter pipeline (-413 ps) to the vector store's
half-row gates (-439 ps). The trial printed only the endpoint slack for those gates, so the
split between a later launch, an earlier gate pin and a longer data path was not measured, and
both databases come from different placement runs.

Function and what was not checked
---------------------------------

The bench and the directed bench give the same figures as before (``test=workload`` 35.55 cycles
per block and ``test=filter_rate`` 142.57 cycles per line, both still failing, and every other run
passes), and the reset check passes. The flow stages from the clock tree on, hold, routing and
sign-off timing were not run on this netlist, and no trial tree was repeated to take the vector
store's enable paths apart. Mutants were not run. The netlist that was placed predates a change of
one comment in ``line_unpacker.v``.
