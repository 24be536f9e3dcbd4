Bench: the sustained-workload rate, second pass
===============================================

After the first pass the workload run of the top-level bench and the directed run ``filter_rate``
still failed::

    NOTE 24368.613 ns: block rows 4 to 12: 9279 cycles for 256 blocks; inputs held mono 1882 color 1873 cycles
    FIGURE block_cycles 36.25
    FIGURE filter_line_cycles 148.54

The rate is taken on the output, between the first beats of fused block rows 4 and 12 of a stripe
of 128 lines. The filter emits one pixel pair per cycle, so the span takes at least 8,192 cycles,
and every cycle in which the filter takes no pair adds one.

Trace
-----

A copy of the bench was run with a probe that logged every cycle: the ingress handshakes with
the reason for each held beat (ring room per level, the pyramid's word, the write register), the
line counts and holds, the scheduler's rounds, results and queue heads, and the filter's stalls.
The probe is not part of the repository.

In the span the filter ran about 44 lines behind the input and paced the output by itself. It
lost 933 cycles waiting for color words and 154 cycles waiting for the confidences of rows 6 and
10, together the 1,087 cycles above 8,192. The search held the color macro in most of the color
waits. The filter asks for a column's words only when its streams take the column before, so it
has about ten cycles for two or three words per macro. The input was held at full line
``32 q + 56`` by the half ring (219, 439 and 266 cycles in quarter rows 0 to 2), by the pyramid's
one-word buffers and by the ingress write register, but while the filter lagged these holds did
not reach the output.

Change
------

The line buffer now counts, per color macro, the cycles in a row in which the filter is refused.
After seven it raises ``filter_waiting``, and the search starts no new window or reference word on
that macro until the flag falls. First rows and second words are not held back, so the
propagation stays at 8 cycles. The threshold was chosen from trials on a copy of the bench with
the flag taken straight from the filter's request: with no wait the filter caught up with the
search and then waited for confidences (40.57 cycles per block), and thresholds from 5 to 12
cycles gave 35.4 to 35.9.

=====================================  ========  ==========  ===========  ===========
commit                                 workload  worst case  filter_rate  propagation
=====================================  ========  ==========  ===========  ===========
7319bfa, before                        36.25     36.51       148.54       8
5b20c9e, filter wait flag              35.55     35.70       142.57       8
=====================================  ========  ==========  ===========  ===========

Workload and worst case are cycles per block from ``signoff run signoff/luma_fusion.toml --only
lock,design,bench``, ``filter_rate`` cycles per fused line from the directed bench (for 5b20c9e
from the same command with ``coverage``, for 7319bfa from the directed bench built at that commit
with the command's simulator options).

What limits the search
----------------------

With the filter's waits shortened the search sets the rate. Between cycles 10,000 and 18,000 of
the workload run the engines loaded operands in 85.9% of the cycles before the change and in
89.1% after it, against the 96.9% that 465 engine-cycles in 32 cycles need. At 89% a block takes
35 cycles. The rest of the cycles after the change:

=====================================================  ========
engines idle                                           share
=====================================================  ========
refinement round started, waiting for its rows         4.7%
jobs queued, rows not yet in                           4.2%
next round decided, waiting to start                   1.2%
quarter round waiting                                  0.5%
no job                                                 0.3%
=====================================================  ========

Most queued waits are outer half jobs in both directions at once. A half round reads about 19
words from its busiest half macro, where a window row of 12 pixels mostly takes two words, so its
rows arrive at about half the rate the round uses them. A direction with a half job takes no other
job until its result, so that the first inner child finds the queue free, and the engines have
nothing else to do meanwhile. Inner full rounds start right after their parent with only the
first rows in, and a quarter of them stall on later rows.

Trials not kept
---------------

Each trial was run on a copy of the bench on top of 5b20c9e (cycles per block):

=============================================================  ========  ==========
trial                                                          workload  worst case
=============================================================  ========  ==========
odd inner full children searched after the inner half row      35.47     36.19
ingress and pyramid wait flags (7 and 3 cycles)                36.17     35.78
both                                                           36.09     35.65
both, and full rounds start with four rows in                  35.30     35.84
filter flag registered again in the search                     36.11     41.64
outer half and full blocks issued in turn                      36.05     36.77
=============================================================  ========  ==========

Searching the odd inner full children of a quarter row as outer jobs once its inner half row
has finished shortened the span from the quarter row's start to the end of that half row from
2,409 to 2,180 cycles and cut the half ring's holds in lines 40 to 104 from 448 to 47 cycles. The
rate did not follow, and the worst case became slower, so the half ring is not the present limit.
The wait flags for the ingress writes and the pyramid halved the pyramid's holds and removed
most of the write register's, but the search slowed and the half ring held the input longer
(448 to 713 cycles in lines 40 to 104). A trial of the half ring's admission with the
even line read back (the admission alone, without the read-back, so the vectors were wrong) gave
36.71 on the earlier commit.

Synthesis of search_core
------------------------

Yosys 0.69 ran on ``search_core`` and its sixteen source files alone (``synth -top search_core
-flatten``, then ``dfflibmap`` and ``abc`` on the ASAP7 LVT NLDM libraries at TT, and ``stat``), in
98 seconds and 0.39 GB per netlist. The flow's synthesis uses other settings, so these counts do
not compare with the earlier record:

==============  ========  ==========  ============
search_core     cells     flip-flops  area (um2)
==============  ========  ==========  ============
7319bfa         78,839    26,336      14,237.5
5b20c9e         78,844    26,336      14,242.9
==============  ========  ==========  ============

The cell counts leave out Yosys's 420 scope cells. The line buffer gains eight flip-flops for the
two counters and flags.

Open
----

The workload run (35.55 against 32) and ``filter_rate`` (142.57 against 129) still fail, and the
coverage item fails with them. Every other run of both benches passes, and the search unit bench
passes. The rate needs the engines busy in about 97% of the cycles, which needs the refinement
rows fetched further ahead of the rounds, above all at the half level. Once that holds, the half
ring and the pyramid's buffers will hold the input again. The schedule model now has the RTL's
start rules and gives 32.75 with them, because it gives every round its rows at hand.
