Filter selects and window rows
==============================

The unit estimate of the guided filter on commit 0ffffcc was 44,701 cells (with its four log2 and two
antilog converters and its two guide macro wrappers), of which 2,308 were buffers. The own logic
was read by register cones as in ``area_filter.rst``, with a short script on the unit netlist that
is not kept in the repository. The line words and their unpackers took 8,619 cells for 3,701
flip-flops and the window rows 2,812 cells for 208 flip-flops.

Cause
-----

Every bit of an unpacker word register took two cells for its choice between the next word and
the shifted word, an ``AOI21x1`` and an ``AND2x2``. The cone of one bit in the unit netlist::

    u_color/g_lane[0].word_q[37]   AOI21x1 <- switch (buffered), color_next[37]
                                     AND2x2  <- ~switch (buffered), word_q[57]

A select that takes both polarities of its control fits one ``AO22x1`` or ``AOI22x1``, but the
mapper sees a three-input function of the switch and the two data bits and does not find it. When
the complement comes from a flip-flop of its own, the function has four inputs and maps to one
cell. The same two-cell form was used for the macro choice of the color and guide words that stream
4 reads from either macro, and for the edge selects of the box sums.

The field of each unpacker lane was picked by a case on the binary offset and a second case on the
grains carried over from the last word, and the window rows then went through a line-parity select
and the edge-row selects. That came to about 13 cells for each of the 200 window row bits.

Changes
-------

* The unpacker keeps the complement of its switch in a flip-flop of its own.
* The unpacker keeps its offset, its head shift and the kept grains as one-hot registers, loaded
  with its position, and forms each data bit as an and-or of at most ten terms. The pyramid uses
  the same unpacker.
* The macro selects of the color and guide words that stream 4 reads are kept in both polarities.
* The stripe edge flags of the box sums are kept in both polarities, six copies of each as before.
* The window rows became slots. The column sums add the five rows in any order, so only the centre
  row keeps its place (slot 2, which gives the centre pixels). Each slot takes one of at most
  three streams, picked by a one-hot register that loads with the line flags at the end of each
  line. The line flags ``front_copy``, ``front_first`` and ``front_last`` were removed.
* The left pair of the box takes the edge column as it loads, with first-pair flags that lead by a
  stage, so that only the right side of the box sums keeps a select. The edge flags into the box
  sums were among the filter's long paths in the placed runs.

Each count is from ``scripts/unit_size.sh guided_filter`` (``UNIT_SIZE_THREADS`` 1 or 2) on the
commit that made the change, and the worst path from ``scripts/unit_timing.sh guided_filter``:

=================================================  ========  ===========  ==================================
commit                                             cells     flip-flops   worst register to register (ps)
=================================================  ========  ===========  ==================================
0ffffcc, before                                    44,701    7,240        758, ``l3_cov``
b0b67a7, switch complement in the unpacker         43,590    7,242        779, ``b_box``
9ab0e92, one-hot field selects                     42,770    7,266        834, ``out_pixels``
133e6e8, stream 4 macro selects                    42,405    7,269        760, ``b_box``
983a0ec, edge flags in both polarities             42,223    7,281        960, ``b_box``
a86095c, window slots                              41,959    7,286        770, ``b_box``
48ce4e6, left edge column chosen at the load       41,868    7,288        733, ``b_box``
=================================================  ========  ===========  ==================================

The filter went from 44,701 to 41,868 cells (-2,833), or from 42,392 to 39,684 without buffers
and ties. The pyramid (``scripts/unit_size.sh pyramid_builder``) went from 7,016 to 6,697 cells with
the first change and to 6,518 with the second, with 2,120, 2,124 and 2,172 flip-flops.

By register cones, before and after:

=================================  ============  ============
group (own logic, cells)           0ffffcc       48ce4e6
=================================  ============  ============
line words and unpackers           8,619         6,590
window rows                        2,812         1,827
column pairs and box sums          3,970         3,771
column sums                        7,990         8,075
lane arithmetic and delay lines    11,945        12,285
control and the rest               3,041         2,996
=================================  ============  ============

The column sums and the lanes were not changed. Their rise of about 420 cells is the mapper's.

Timing
------

The mapper spends the slack that it finds on area, and the figures move with changes elsewhere in
the unit. The commit with the edge flags alone put the box sums at 960 ps, and the next commit,
which changed only the window rows, put them back at 770 ps. The worst path into each group of
registers, timed by hand with OpenSTA on the unit netlists as ``scripts/unit_timing.sh`` does:

=============================  =========  =========  =========
endpoints (ps, ideal clock)    0ffffcc    a86095c    48ce4e6
=============================  =========  =========  =========
window rows (``s0``)           503        339        375
color unpacker words           306        211        207
guide unpacker words           334        274        277
color next words               247        205        202
left pair (``l_column_n``)     80         79         150
box sums (``b_box``)           754        770        733
column sums (``c_wide``)       744        759        722
lane, ``l3_cov``               758        745        712
lane, estimate (``l9``)        729        737        711
lane, scale (``l10``)          741        747        702
lane, blend (``out_pixels``)   755        749        705
=============================  =========  =========  =========

The unit's worst path is 733 ps against 758 ps before, from ``n_column_n`` into the box sums. The
pyramid's worst path is 367 ps (``scripts/unit_timing.sh pyramid_builder``), in its line packer.

Checks
------

The pixel_core unit bench (Verilator on ``tb/units/pixel_core_tb.f``) passed all seven cases after
every change, bit-exact and with the cycles per line of before (155.90 on ``aligned``, 222.98 on
``banks``, 265.34 on ``detail``, 260.16 on ``still``, 140.52 on ``tall``, 167.48 on ``workload``,
204.22 on ``worstcase``).

===============================================  ==========================  ==========================
check                                            0ffffcc                     48ce4e6
===============================================  ==========================  ==========================
pixel_core bench, seven cases                    7 pass                      7 pass, same figures
top-level bench (``--only lock,design,bench``)   not run                     13 of 14, workload 34.71
directed and bench runs (``--only coverage``)    19 of 21                    19 of 21
``filter_rate``, cycles per line (best line)     139.66 (130.19)             139.66 (130.19)
workload, cycles per block (worst, propagation)  34.71 (34.75, 8)            34.71 (34.75, 8)
``scripts/reset_xcheck.sh``                      not run                     pass
===============================================  ==========================  ==========================

The two runs that fail are the workload rate and ``filter_rate``, both on the pending list with
these figures. The top-level bench gave 13 of 14 and 34.71 cycles per block on every commit of
this record, and the reset check also passed on a86095c.

Three faults were planted in copies of the RTL and the pixel_core bench run on them. Slot 3 left
unswapped on the last line failed ``still`` and ``detail`` with 108 and 28 mismatches. An offset
one grain short in the unpacker failed ``still`` with 4,071. An unpacker that also kept the grain
at the carry count passed ``still``, ``detail`` and ``banks`` (two stripes). Above its remainder a
shifted word holds zeros, and a stripe ends with its last word used up, so the extra grain adds
nothing except at the first step after a reset, where the word registers are unknown. The unit
bench starts them at zero, so it cannot see that fault.

Weighed and not done
--------------------

Column sums. Each row's squares and products are formed again for every one of the five output
lines that use it, about 7,200 cells of partial products and adders in ``c_wide``. Keeping a row's
products for four later lines takes 4 x 256 pixels x 40 bits, about 41,000 flip-flops. Running
column sums kept in the filter macros need a read and a write of 46 bits per pixel each line, 184
accesses per 128 cycles, where the guide reads and the warp's writes leave 136 (each macro serves
60 of 128 cycles). Keeping only the squares' sums there (92 accesses) would save three of the five
squares per column, about 1,200 cells, against a word packer, a word register pair and an
unpacker for the stored sums and the first lines of each stripe, and would be a change of the
architecture (design review rows R4 and R16). It was not attempted.

Converters. Each of the four log2 and two antilog converters takes a new operand in every cycle at
two pixels per cycle, so none can be shared without halving the rate.

Booth recoding of the column products. Radix-4 digits of the color value cut the partial product
bits of a 10 by 10 product from 100 to about 70, but each recoded bit takes two cells where an
``and`` takes one. The estimate is about 150 cells for the filter, within the mapper's scatter.

Guide next words. The last word read on each guide macro could stay in the macro's read data
register, so that streams 1 and 3 share one next-word register. That register would then load
from either macro, and its 128 select cells cancel the 128 flip-flops saved.

Line words. Each color stream holds a whole word ahead (256 bits) and the word in use (252 bits),
because a word arrives whole and the ring serves the search first. A later fetch would stall the
filter on refused reads.

Kept grains. Since a shifted word holds zeros above its remainder, the unpacker's five kept-grain
selects matter only at a switch that carries no grain over. One flag would do for the five, about
25 cells in each of the six unpackers of the filter and the pyramid, but the data would then rest
on that property of the word registers. It was left as it is.

Not done
--------

No whole-block synthesis, placement, equivalence or mutant run was made on these commits, so the
whole block's count and the placed timing of the box sums are not known. The search unit benches
were not run, since the search uses none of the changed modules.
