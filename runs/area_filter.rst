Filter and warp area
====================

Synthesis of the whole block at commit 7319bfa gave 187,198 cells, above the 153,000 that the size
check allows. The guided filter (40,676 cells of its own, about 48,000 with its converters) and the
bilinear warp (13,570) are the largest units of the pixel path. This record covers the cells that
those two units and the log2 and antilog converters spent without serving the function, and the
changes that removed them. The search units, the pyramid, the buffers and the ingress were left
alone, apart from the pyramid's use of the shared line unpacker.

Unit-size estimate
------------------

``scripts/unit_size.sh UNIT [PARAMETER=VALUE ...]`` runs the flow's own synthesis
(OpenROAD-flow-scripts with ``flow/config.mk``, slow corner, the flow's cells not used) with the unit
as the top and prints its cells and flip-flops. The unit's ports are block ports, so the constants
that a parent ties to them are not folded. Against the whole-block run of 7319bfa:

=====================  ===============  =================  ==========  ========
unit                   whole block      unit alone         difference  run time
=====================  ===============  =================  ==========  ========
``guided_filter``      40,676 (own)     40,938 (own)       +0.6%       4.7 min
``bilinear_warp``      13,570           13,812             +1.8%       0.7 min
``log2_converter``     1,359            1,349 (WIDTH 28)   -0.7%       0.3 min
``antilog_converter``  1,207            1,184 (Q 8)        -1.9%       0.3 min
=====================  ===============  =================  ==========  ========

The filter alone with its four log2 and two antilog converters and its two guide macro wrappers is
49,618 cells. The converters are kept as their own modules (``keep_hierarchy``), as in the block.

The mapper does not give the same count for equal logic written differently. Three forms of the
single-lane line unpacker, which generic synthesis maps to the same 455 cells, gave
``pyramid_builder`` 7,022, 7,076 and 7,227 cells. Steps of a few hundred cells in a large unit are
within that noise. The delay lines, the converters, the warp weights and the shared unpacker below
are structural and well above it.

Where the cells go
------------------

Each combinational cell of the unit's netlist was counted against the registers whose input cone
holds it, a shared cell split evenly between them. The reading was made with a short script on the
unit netlist that is not kept in the repository, so the groups are indicative. Cells include the
group's flip-flops.

=======================================  ===========  ======  ======  ===================================
group (``guided_filter``, own logic)     flip-flops   before  after   function served
                                         (before)
=======================================  ===========  ======  ======  ===================================
lane arithmetic (both pixels)            672          11,571  11,267  cov, var, gain, estimate, blend
line words and their unpackers           3,683        8,564   8,562   five color and five guide rows
column sums of the five rows             244          8,127   8,105   SI, Sp, SII, SIp per column
column pairs and box sums                718          4,513   4,102   5x5 sums
window rows and unpacker fields          208          3,441   2,786   rows at the stripe edges
control, fetch and sequencing            577          3,176   2,801   reads, counts, confidence queue
lane delay lines                         633          1,255   657     operands kept for later stages
=======================================  ===========  ======  ======  ===================================

The column sums recompute the products of every row for each of the five output lines that use it.
That is the cost of forming the sums from five guide lines and five color lines, which the design
review chose over column sums in the filter macros for their bandwidth (rows R4 and R16). The lane
arithmetic follows the specification's widths: ``|cov|`` and ``var`` below 2^28, the gain below
2^10 and ``n + 3200`` in 27 bits. No register was found wider than those widths, but the scale of
the estimate needs only 23 of the 27 bits. No lane stage can be merged with its neighbour, since
each uses 600 to 750 ps of the 1,000 ps period with an ideal clock. The only duplicated registers
are the twelve copies of the stripe edge flags, which the box sums need for timing, and the
``keep_hierarchy`` of the converters costs nothing in the filter, where every converter port is
used (the select leaves its log2 converter's zero flag, one flip-flop, unused).

The waste was in these places:

* Delay lines. The library's flip-flop has only an inverted output, so a register that copies the
  register before it costs an inverter per bit. The filter had 1,096 such inverters between its
  column pairs, centre pixels and the lane's delay lines.
* Converter stages. The log2 and antilog converters decoded their segment in the same cycle as the
  multiplier, and the mapper spread the decode through the partial products (1,117 of the 1,349
  log2 cells sat in the multiplier stage). The log2 found its leading one by a priority chain and
  then shifted, where five conditional shifts give both at once.
* Unpacker copies. The five color and five guide unpackers step together, but each kept its own
  position, switch, clock gate and field decode.
* Warp weights. Each tap formed ``b - a`` and added its signed multiples to ``4a``, a subtract and a
  second carry chain for every one of the four taps and two blends.

The warp (13,812 cells) spends 5,100 on its span slots, kept words and the two extraction shifters,
4,700 on picking the step's pixels and weighting them (2,000 of it in the taps and blends), 3,000 on
its vector, address and read sequencing and 800 on the guide line packer. The shifters and slots
are the smallest form found for a 2-bit aligned span from two macros that serve the search first.

Changes
-------

Every count is from ``scripts/unit_size.sh`` on the commit that made the change; the filter's count
includes its converters and guide macro wrappers.

=================================================  =====================================  ========  ========
change                                             command                                before    after
=================================================  =====================================  ========  ========
log2 segment decoded before the mantissa register  ``unit_size.sh log2_converter``        1,349     1,069
                                                   ``WIDTH=28 INT_BITS=5``
same, at the select's width                        ``... WIDTH=18 INT_BITS=5``            1,212     937
same, filter                                       ``unit_size.sh guided_filter``         49,618    48,198
filter delay stages alternate in polarity, one     ``unit_size.sh guided_filter``         48,198    47,206
block-end bit per lane stage
antilog segment registered at its input, filter's  ``unit_size.sh antilog_converter``     1,184     921
ratio register removed                             ``IN_WIDTH=18 Q=8 OUT_WIDTH=10``
same, filter                                       ``unit_size.sh guided_filter``         47,206    46,708
warp rounding constant in the blend sum            ``unit_size.sh bilinear_warp``         13,812    13,671
warp weights as four quarters                      ``unit_size.sh bilinear_warp``         13,671    12,927
warp pixels picked per macro, then assigned        ``unit_size.sh bilinear_warp``         12,927    12,694
filter estimate scaled from 23 bits                ``unit_size.sh guided_filter``         46,708    46,504
one five-lane unpacker per image                   ``unit_size.sh guided_filter``         46,504    45,516
same, pyramid (single lanes)                       ``unit_size.sh pyramid_builder``       7,022     7,076
log2 normalized by five conditional shifts         ``unit_size.sh log2_converter``        1,069     963
                                                   ``WIDTH=28 INT_BITS=5``
same, at the select's width                        ``... WIDTH=18 INT_BITS=5``            937       929
same, filter                                       ``unit_size.sh guided_filter``         45,516    45,067
=================================================  =====================================  ========  ========

In total the filter went from 49,618 to 45,067 cells (-4,551) with 7,197 and 7,211 flip-flops, and
the warp from 13,812 to 12,694 (-1,118) with its 2,291 flip-flops unchanged. The log2 converter in
the select saves about 280 more, and the pyramid moved by +54. Against the whole block this is about
5,900 of the 34,200 cells above the size check's ceiling.

Checks
------

After each change the top-level and directed benches
(``signoff run signoff/luma_fusion.toml --only lock,design,bench --out build/s_bench -j 2``) passed 13
of 14 runs, the workload run failing on rate as before (36.25 cycles per block, worst block 36.51,
propagation 8 cycles). The pixel_core unit bench (Verilator on ``tb/units/pixel_core_tb.f``, all six
cases) stayed bit-exact with the same cycles per line (155.90 on ``aligned``, 167.48 on
``workload``).

The converter bench (``tb/units/converters_tb.sv``, every 18-bit input) passed after each converter
change and failed on a planted slope error in each converter and on a wrong zero test in the log2
normalizer. The antilog now answers one cycle later at its own port, since the filter's ratio
register moved into it behind the segment decode, and the bench expects that latency. The search
unit benches (``tb/units/run_search.sh``) and the four-state reset check (``scripts/reset_xcheck.sh``)
pass. Two one-off testbenches, not kept, compared the four-quarter weights with the specification's
interpolation for every ``fx`` and ``fy`` on 300,000 random and the 16 extreme pixel sets, and the
23-bit scale with the former 27-bit form for all 2^27 sums. A planted fault in the warp's same-row
select fails the pixel_core bench on ``worstcase`` and ``still``.

Timing
------

The changes shorten the logic of the stages they touch, but the mapper trades slack it gains for
cells. The unit netlists of 7319bfa and of the last change were timed by hand with OpenSTA at SS
with an ideal clock, no wires and a 1,000 ps period. That is optimistic by several hundred
picoseconds against a placed block, so only the differences count:

=============================================  ========  ========
endpoint (worst slack, ps)                     before    after
=============================================  ========  ========
filter, worst endpoint (column sums)           241       276
filter box sums                                243       289
filter estimate                                246       292
filter window rows (``s0``)                    505       466
filter log2 first stage                        373       419
filter log2 multiplier stage                   338       393
filter ratio register, now antilog segment     375       346
filter antilog mantissa stage                  372       352
log2 alone at WIDTH 18, first stage            530       508
log2 alone at WIDTH 18, multiplier stage       379       382
warp span slots (shifter)                      412       434
warp step pixels                               435       460
warp guide pixels (blend)                      396       455
=============================================  ========  ========

The filter's window rows lose 39 ps to the shared unpacker switch, which now drives all five lanes,
and the ratio subtract, which now also drives the antilog's segment decode, loses 29 ps. The
antilog's mantissa stage and the select's log2 first stage lose about 20 ps, which the mapper gave
back as cells. None of these stages is among the long paths of the last placed runs (the filter's
were the edge flags into the box sums and the vector store read), but a placed run should confirm
it. The other endpoints gained slack.

Not done
--------

No whole-block synthesis or placement was run. The figures are unit estimates, and the whole
block's count follows only from the flow's next synthesis. The stock full and half adder map, tried
on the units alone at commit 032c0a6, gave the filter 43,279 cells against 46,708 and the warp
13,784 against 12,694. It is a flow setting, slow at the block's size, and was left as it is.

Whole block
-----------

The CI pipeline's synthesis of commit 8edf062 (these changes, the filter wait flag in the search
and the warp's single-level gates), in a clean clone, gave 181,221 cells against 187,198 for commit
7319bfa: ``guided_filter`` 38,538 (40,676), ``bilinear_warp`` 12,817 (13,570),
``pyramid_builder`` 7,015 (7,148). The filter's saving is smaller there than the unit estimate,
which counts the converters and the guide memory wrappers with it.
