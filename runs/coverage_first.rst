Bench: first coverage figures and the mutant check under signoff 1.6d
=====================================================================

The sign-off command was run at version 1.6d on the function checks of commit 7319bfa::

    signoff run signoff/luma_fusion.toml --only lock,design,bench,coverage,mutants --out build/s_mut -j 3

    OPEN  coverage     1 of 2 items passed, 159 s
            error run: run test=workload of luma_fusion_tb does not pass: BENCH FAIL, after: ERROR 24383.619 ns: block rate 36.25 cycles exceeds the expected 32
    OPEN  bench        13 of 14 items passed, 162 s
    OPEN  mutants      0 of 1 items passed, 191 s
            error run: the bench does not build: %Error: build/s_mut/mutants/mutated.v:46237:12: syntax error, unexpected INTEGER NUMBER

Mutants. The new version still stops before the first mutant. Its netlist step
(``yosys -p 'read_json mutated.json; pmuxtree; bwmuxmap; write_verilog -noattr mutated.v'``,
Yosys 0.69) writes assignments with constants on the left, which Verilator 5.046 rejects::

    46237 |   assign { 28'h0000000, _10785_[11:0] } = { 16'h0000, _10784_ } ^ { 17'h00000, _10666_ };
    46242 |   assign { _10790_[39], 27'h0000000, _10790_[11:0] } = { 16'h0000, _10788_ } | { 16'h0000, _10789_ };

The same bits of ``_10785_`` are also assigned at lines 45784 and 46102. No mutant ran, so there
are no survivors to answer. The pending row keeps the command, the lines and the message.

Coverage. The check stops at the first failing run (workload, and filter_rate of the directed
bench, both on the rate) and gives no figure. The figures below come from two sources. The check
itself was run from a copy of the configuration under ``build/`` without the two failing runs, and
Verilator's coverage data of all runs of the full configuration were summed per source file, with
the instances of a module together. The second way gives the check's own totals where both cover
the same runs.

Four directed runs were added to the directed bench (tag_half, status_reset, tall_stripe,
commit_held), together with a generated case of 512 lines. All four pass. The directed bench now
takes about 34 s over its eleven runs, 16 s of them in the new runs, and the top-level bench is
unchanged.

=====================================  ================  ================
figure                                 before            after
=====================================  ================  ================
lines, check on passing runs           99.65% (15 runs)  99.65% (19 runs)
branches, check on passing runs        97.65% (15 runs)  98.51% (19 runs)
lines, data of all runs                99.65% (17 runs)  99.65% (21 runs)
branches, data of all runs             98.01% (17 runs)  98.51% (21 runs)
=====================================  ================  ================

Lines are 3,168 of 3,179 before and after. By module, where a line or branch was missed (data of
all runs; the other 24 modules with coverage points are at 100%):

=====================  ===========  ===============  ==============
module                 lines        branches before  branches after
=====================  ===========  ===============  ==============
``apb_regs``           132 / 132    65 / 67          67 / 67
``search_scheduler``   1161 / 1165  475 / 492        480 / 492
``antilog_converter``  24 / 28      14 / 16          14 / 16
``bilinear_warp``      285 / 286    167 / 168        167 / 168
``guided_filter``      546 / 546    198 / 200        198 / 200
``reset_sync``         1 / 1        1 / 2            1 / 2
``search_geometry``    69 / 71      36 / 37          36 / 37
``stream_ingress``     83 / 83      43 / 44          43 / 44
``vector_select``      233 / 233    87 / 88          87 / 88
=====================  ===========  ===============  ==============

The two ``apb_regs`` arms are reads of ``LATENCY`` and ``STRIPES`` before the first status copy
after an APB reset (status_reset). The five ``search_scheduler`` arms are the height reductions of
the stripes of 8160 and 512 lines and the ring arithmetic of quarter rows 13 to 15 (tall_stripe).
The reductions for 8160 lines are evaluated at the stripe start, but their results serve only at
the stripe's end, which the abandoned stripe never reaches. On the
passing runs alone, the quarter ring wrap in ``pyramid_builder`` and two ring bases of the
scheduler were reached only by the failing runs before, and tall_stripe reaches them now. The
points still missed are listed with their reasons in the verification document (Coverage and
mutants). Most cannot be reached from the ports. The case in which a parent's first child waits
in the scheduler's pending registers is reachable but untested.

Each new check was seen to fail once. A copy of the directed bench under ``build/`` took the bad
input from a plusarg:

=================  ======================================  ==================================================
run                bad input                               first failure
=================  ======================================  ==================================================
tag_half           tags 20 and 53 (33 apart)               mono took 0 of the 128 beats of its stripe
                                                           without partner in 400 cycles
tag_half           color at tag 62 against mono at 30      mono took 199 beats instead of holding its
                                                           stripe start
tag_half           color at tag 40 against mono at 8       color took 199 beats instead of holding its
                                                           stripe start
status_reset       read posted 80 cycles after release     read of 020 held across the APB reset returned
                                                           00000001
status_reset       no APB reset                            read of 020 returned 00000001, STATUS 00000301
                                                           after the first APB reset
tall_stripe        height 4 committed instead of 255       128 lines of the tall stripe left, expected its
                                                           first 104
tall_stripe        one mono bit flipped in line 60         fused mismatch, line 59 beat 33
tall_stripe        one mono bit flipped in line 450 of     fused mismatch, line 447 beat 37
                   the 512-line case
commit_held        core reset released before the second   fused mismatch, line 0 beat 8
                   ``COMMIT`` write
=================  ======================================  ==================================================

The generator's check of the shared lines failed with ``TALL_LINES`` set to 120, because the
model gives 118.

Not run: the mutants (above), gate-level simulation and every check beyond the function group.
The rate misses of the workload and filter_rate runs are unchanged and remain pending.
