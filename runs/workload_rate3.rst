Bench: the sustained-workload rate, third pass
==============================================

After the second pass the workload run of the top-level bench and the directed run ``filter_rate``
still failed::

    NOTE 24013.471 ns: block rows 4 to 12: 9102 cycles for 256 blocks; inputs held mono 1592 color 1568 cycles
    FIGURE block_cycles 35.55
    FIGURE filter_line_cycles 142.57

Trace
-----

A copy of the bench was built with a probe that logged every cycle of the workload run: the
current and decided rounds, both job queues with the row counts of each entry, the six refinement
streams (request, grant, row), the use of the four full macros and the two level macros by stream
kind, the ingress line with its three ring limits and holds, and the pyramid's stall terms. The
probe is not part of the repository. Shares of cycles are taken between cycles 10,000 and 18,000,
held cycles over the whole run.

Full rounds that stalled after their start took 351 cycles (4.4%), and 341 of them waited for a
window row, most at loads 5 to 7. A full round started with one window row and one reference row
in. In 140 of the stall cycles both candidate macros were idle. In the traced examples the window
stream waited for an extractor that the image's level word (a half row of the other direction's
job) held, or the other direction's reference row and its fetch ahead held both macros the cycle
before.

The output follows the input. The input was held for 1,592 cycles in the run, 691 of them by the
half ring, 389 by the pyramid's read-back words, 185 by the ingress write register and 201 by the
full ring, where the warp's hold was the lower one. The engines were 97 to 100% busy while a
quarter row was searched and the half ring held the input for about 230 cycles at the end of
each quarter row. While the next quarter row waited for its lines, the engines searched the outer
half row and its inner full children at 63 to 78%, limited by the half macros and by the queue,
which takes the next outer half job of a direction only after the first full child of the last
one has been searched.

Change
------

A full round now starts once three window rows and three reference rows are in. An inner round
that may start keeps its rank above the quarter rounds only when all its rows are in, and until
then ranks with the outer rounds, so that a quarter round, whose rows are at hand, goes first
while the rows arrive. Both rules are in ``search_scheduler`` and in the specification (Throughput
and schedule). The schedule model gives every round its rows at hand, so the new rank does not
arise there and its figures are unchanged (``make model`` passes).

=========================================  ===========  ===========
run                                        b5e6688      5a7fc74
=========================================  ===========  ===========
workload, cycles per block                 35.55        34.71
worst case, cycles per block               35.70        34.75
``filter_rate``, cycles per fused line     142.57       139.66
propagation, most cycles                   8            8
search unit bench ``tall``                 35.15        34.22
search unit bench ``workload``             35.64        35.07
engines loading operands                   89.1%        89.9%
refinement rounds stalled on rows          4.7%         2.8%
jobs queued, rows not yet in               4.2%         5.8%
input held (mono)                          1,592        1,354
=========================================  ===========  ===========

The bench figures are from ``signoff run signoff/luma_fusion.toml --only lock,design,bench,coverage``,
the unit bench figures from ``tb/units/run_search.sh`` (cycles per block in the middle half of the
stripe) and the shares from the probe. Of the 1,354 held cycles after the change, the half ring
accounts for 550, the pyramid's read-back words for 468, the write register for 143 and the full
ring for 45.

Every other run of both benches and of the search unit bench passes, and ``scripts/reset_xcheck.sh``
passes. ``scripts/unit_size.sh search_scheduler WINDOW_DEPTH=8 REF_DEPTH=8 STORE_ROWS=4`` gives
12,776 cells before and 12,862 after, with 1,902 flip-flops in both. The new terms are two
equality compares of registered row counts ahead of the class compare of the round decision,
which ends in a register. No timing run was made.

Trials not kept
---------------

Each trial was run on a copy of the bench (cycles per block, and cycles per fused line for
``filter_rate``). The rows marked with a star were built on 5a7fc74, the others on b5e6688:

======================================================  ========  ==========  ===========
trial                                                   workload  worst case  filter_rate
======================================================  ========  ==========  ===========
window rows before reference rows at the macros         35.54     35.88
full rounds start with three rows, no new rank          34.92     35.11       140.20
full rounds start with five rows, no new rank           35.43     37.11
new rank, full rounds start with one row                35.05     36.74       140.67
new rank, full rounds start with two rows               34.93     34.60       141.19
new rank, full rounds start with four rows              35.30     36.56       139.94
half rounds start with six rows (*)                     35.06     43.48       140.06
half rounds start with eight rows (*)                   39.01     43.46       157.31
inner half rounds ranked above inner full rounds (*)    34.70     34.80
streams of the running round's direction first (*)      34.70     34.47       140.25
fetches ahead granted after every row (*)               35.05     34.59       141.51
level word on the extractor no full row asks for (*)    34.78     34.45       140.21
level macro left free after three reads (*)             35.35     34.99       141.77
level macro left free after four reads (*)              34.85     41.52       141.86
pyramid keeps two read-back words (*)                   34.93     36.37       139.26
======================================================  ========  ==========  ===========

The pyramid with two read-back words per level cut its holds from 468 to 116 cycles, but the half
ring then held the input for 675 cycles and the full ring for 181, and the worst case slowed. It
would add 388 flip-flops. A copy in which the ingress admitted a 26-line or an unlimited
half ring (so the data were wrong and only the timing counts) gave 35.43 and 35.40 on
b5e6688, because the full ring then held the input. The trials that ordered the streams, the
fetches ahead and the extractors differently moved the workload and worst-case figures by at most
0.34 cycles, in opposite directions in most of them.

Open
----

The workload run (34.71 against 32) and ``filter_rate`` (139.66 against 129) still fail, and the
coverage item fails with them. The search sets the rate: the engines must load operands in about
97% of the cycles. In the search unit bench on the 512-line case, traced with the same probe, the
engines load operands in 91% of the steady state, 97 to 100% while a quarter row is searched and about 70% in the outer
half phase. Cycles in which both directions have a job queued without its rows (an inner full job
in one, an outer half job in the other) take 3.9% of the steady state. A direction's next outer
half job can fetch its first rows only once the round ahead of it in the queue has started,
because that round owns the first-row pair and the window queue, and its 20 or so words then
take about 20 cycles at the half macro. The outer half results of one direction therefore follow
65 to 70 cycles apart (median) for 24 engine-cycles of work (the half round and its two inner
full children). A trial that let full children and outer jobs past an open half job (so the
propagation rose to 15 cycles) gave 34.12 on that case against 34.22, so the first-row pair and
the queue, not the open half job alone, set the spacing. A second first-row pair and a third
queue entry per direction, or one fetch for the rows of two neighbouring half blocks, which share
their predictor, would be needed. The half ring and the pyramid's read-back would then hold the
input, as the trials above show.
