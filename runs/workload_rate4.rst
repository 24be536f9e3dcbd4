Bench: the sustained-workload rate, fourth pass
===============================================

After the third pass the workload run of the top-level bench and the directed run ``filter_rate``
still failed::

    NOTE 23683.339 ns: block rows 4 to 12: 8887 cycles for 256 blocks; inputs held mono 1354 color 1331 cycles
    FIGURE block_cycles 34.71
    FIGURE filter_line_cycles 139.66

This pass tried the architecture change that the third pass named, a second first-row pair per
direction, together with a new order of the jobs in the outer half phase. The outer half phase
became faster, but the rate did not follow, and the change is not kept. The RTL is unchanged.

Trace
-----

A copy of the bench was built with a probe that logged, in every cycle of the workload run, the
current and decided rounds, both job queues with the row counts of each entry, the first-row
ownership, the pending children, the use of the six search macros by stream kind, every round
start, result and commit, and the cause of each cycle in which an ingress held its input (full,
half or quarter ring, pyramid, write register). The probe is not part of the repository. Shares
are taken over the span that the bench measures (cycles 10,500 to 19,385).

The engines loaded operands in 88.7% of the span: 96.3% while a quarter row was searched (5,328
cycles) and 77.3% in the rest (3,557 cycles). In the outer half phase each direction searched a
half block, its first full child, its second full child and then the next half block. The next
half block took a queue entry only once the first child had left, and its first rows waited until
the second child's round started, so the outer half rounds of one direction followed 55 to 80
cycles apart for 24 engine cycles of work. Most idle cycles of that phase had both directions
waiting for the rows of a half job (144 cycles), or one direction waiting for a full child's rows
while the other had nothing queued (116) or waited for half rows (92).

The mono input was held for 1,354 cycles in the run and 730 in the span. In the span the half ring
held it for 378 cycles, the pyramid's read-back words for 208, the write register for 50 and the
full ring for 15, and 79 held cycles had none of these causes in the same cycle. Every half ring
hold was at full line ``32 k + 24`` (lines 88 and 120), where the ring waits for the inner half row
``2 Q + 1`` of quarter row ``Q = k - 1``. From its first round to the last result of its inner half
row a quarter row took 2,266 and 2,259 cycles, for 269 rounds (176 quarter, 32 inner half and 61
inner full rounds). The half ring admits 16 lines, 2,048 cycles, after the quarter row's start.

Change tried
------------

Each direction kept two first-row pairs. An entry took a free pair when its first rows started and
gave it back at the first load of its round, and the broadcast took rows 0 and 1 from the pair of
the round's entry. A parent's first child went straight into the queue when a pair, a queue entry
and the first-row stream were free, as before. The second full child of a half block now waited
while the next outer half job went into the queue, and followed it while that job's round had not
begun, so that its first rows were in before the job's result. A direction's rounds in the outer
half phase thus became half block, second child of the previous half block, first child, next half
block, and the next half block's rows came in during the first child's round.

The search window gained 480 first-row flip-flops and four clock gates, and broadcast rows 0 and 1
two more operands each. The scheduler gained the pair flags and one pair bit per entry.

======================================================  ===========  ===========
figure                                                  0ffffcc      trial
======================================================  ===========  ===========
workload, cycles per block                              34.71        34.79
worst case, cycles per block                            34.75        34.49
``filter_rate``, cycles per fused line                  139.66       138.75
propagation, most cycles                                8            8
engines loading operands                                88.7%        89.1%
engines loading operands, quarter rows                  96.3%        95.8%
engines loading operands, other cycles                  77.3%        79.2%
outer half row 2, first round to last result            1,108        990
outer half row 4                                        1,146        1,014
outer half row 6                                        1,263        1,188
mono input held in the span, half ring                  378          389
mono input held in the span, pyramid                    208          218
mono input held in the span, full ring                  15           67
mono input held in the run                              1,354        1,342
======================================================  ===========  ===========

The bench figures are from ``signoff run signoff/luma_fusion.toml --only lock,design,bench,coverage``,
for the trial on a copy of the tree with the change applied, and the other rows from the probe. In
the trial every other run of both benches passed, and the workload and ``filter_rate`` runs failed
on their rates alone, so the fused output still matched the model.

In the outer half phase the idle cycles in which a full child waited while the other direction had
nothing queued or waited for half rows fell from 208 to 37, but those in which both directions
waited for half rows rose from 144 to 206, and cycles with no job at all, in which the search
waited for the lines of the next quarter row, rose from 24 to 155. The quarter rows took as long as
before (2,278 and 2,249 cycles to the end of their inner half rows), so the half ring held the
input as long as before, and the time won in the outer phase was spent waiting for the input.

Why the rate does not follow
----------------------------

Quarter row ``Q`` needs the full lines up to ``32 Q + 39``, and the next one those up to
``32 Q + 71``. The half ring stops the input at line ``32 Q + 56`` until the inner half row
``2 Q + 1`` has all its results, so the time from one quarter row start to the next is the quarter
row's span to that last result plus 16 lines, whatever the outer phase takes as long as it ends in
time. With a span of 2,260 cycles that is 4,308 cycles for 128 blocks, 33.7 cycles per block,
before any other hold, and a faster outer phase cannot change it.

Before that last result the engines must search the whole quarter row, all inner half blocks and
the inner full children of the first seven quarter blocks, because the last round of a quarter
block is decided only when every job queued before it has started and no child is waiting. That is
at least 264 rounds, 2,112 cycles, against the 2,048 that the ring admits. A schedule that ends the
quarter row earlier must therefore move inner full rounds out of the quarter phase.

A second trial did that on top of the first: the second full child of every inner half block
waited in a queue of 16 entries per direction until its half row had finished, and was then
searched ahead of the outer jobs. The span to the end of the inner half row fell to 2,032 and
2,033 cycles, and the half ring no longer held the mono input in the span. The inner full rows now
finished about 300 cycles after their half rows, and the full ring held the mono input for 336
cycles (lines 91 to 127) through the warp's hold, since the color input, which shares the search's
hold, was not held there. Held back less, the color input ran ahead and met the half ring for 411
cycles, and the pyramid's read-back words held each input for about 180. Letting those children
follow an open outer half job, as the first trial lets the outer second children, gave the same
figures, and the deferral without the first trial's pairs gave 35.21, as a similar trial of the
second pass did.

Trials not kept
---------------

Each trial was run on the tree at 0ffffcc with the change applied:

=======================================================  ========  ==========  ===========  ===========
trial                                                    workload  worst case  filter_rate  propagation
=======================================================  ========  ==========  ===========  ===========
two first-row pairs, second child after the next half    34.79     34.49       138.75       8
the same, second children of inner half blocks deferred  34.97     35.45       not run      8
second children of inner half blocks deferred alone      35.21     35.61       not run      8
the first, outer half rows ahead of ready full rows      38.32     38.63       not run      8
=======================================================  ========  ==========  ===========  ===========

The first row is from the sign-off command, the others from the probe build of the bench, which
gives 34.71 and 34.75 for 0ffffcc as the command does. With outer half rows ahead of ready full
rows the full ring held the mono input for 429 cycles in the span and the half ring the color
input for 1,109, because the warp and the filter wait for the full rows.

The first trial slowed the workload run by 0.08 cycles per block and lengthened the scheduler's
deepest path, so it is not kept. ``scripts/unit_timing.sh search_scheduler WINDOW_DEPTH=8
REF_DEPTH=8 STORE_ROWS=4`` and ``scripts/unit_size.sh search_window WINDOW_DEPTH=8 REF_DEPTH=8``,
each with one thread, gave:

=======================================  ===========  ===========
unit                                     0ffffcc      trial
=======================================  ===========  ===========
``search_scheduler`` cells               14,256       14,276
``search_scheduler`` flip-flops          1,933        1,945
``search_scheduler`` deepest path        732 ps       777 ps
``search_window`` cells                  53,491       54,934
``search_window`` flip-flops             15,218       15,698
=======================================  ===========  ===========

The deepest register-to-register path of the trial runs from the quarter row pointer to a full
macro address register, that of 0ffffcc from a queue head to a quarter round count. The trial adds
1,463 cells to the two units. The second trial's queue of deferred children adds about 600
flip-flops and was not synthesized.

Open
----

The workload run (34.71 against 32) and ``filter_rate`` (139.66 against 129) still fail, and the
coverage item fails with them. The rate is set by the holds of the input, which in the span add
about 700 cycles to the 8,192 that the output needs. Reaching 32 needs the quarter row and its
inner half row within the half ring's 16 lines. The half ring cannot grow, because its 25 lines of
ten words fill the 256-word macro, so inner full rounds must leave the quarter phase, and must then
be searched before the warp needs their vectors, which the second trial did not achieve. The
pyramid's read-back words cost another 0.8 cycles per block (208 held cycles in the span) and need
a change in the pyramid, where a trial of the third pass with two read-back words moved the hold to
the half ring. The search unit bench (``tb/units/run_search.sh``), ``scripts/reset_xcheck.sh`` and a
timing run of ``search_window`` were not run for the trials.
