Pass V: the repaired RTL to detailed route
==========================================

Pass V is the RTL of commit c45ee85 (stripe pairing, the tallest stripe, settings across resets and
the crossings, ``runs/pairing_reset_repairs.rst``) taken from synthesis into the detailed route on a
new machine, 8 threads a stage, with the flow of commit 1ca1565, in two working sessions: the first
built it to the global route and stopped its detailed route after iteration 9, the second ran the
detailed route in full (below). A full pass (synthesis to global route about 1 h 45 min here, the
detailed route 5 h 9 min, the ECO stage about an hour and the whole sign-off about two) does not
fit in one working session.

The tree stage stopped once
---------------------------

The first run of the tree stage ended in its placement check::

    [WARNING DPL-0005] Overlap check failed (1).
     u_search_core\/engine\[10\].u_engine/sad_inverted_q\[0\]$_DFF_P_ (SDFHx4_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_471_2_5726 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The stage's setup repair had sized a slice register to SDFHx4 over a tap cell, and slice registers
are FIRM, so the legalizer left it there. This is the fault that the global route's sessions met on
pass Q and that the ECO stage could meet after the route. The detailed placement, tree and hold
stages now hand such registers to the legalizer and make them FIRM again afterwards, as the global
route's sessions and the ECO stage do. On the second run the tree stage released one register; the
detailed placement and hold stages released none, and the detailed placement's figures did not
change.

Results
-------

==================================== ========================== ==========================
stage                                pass V                     pass U (commit 818bac2)
==================================== ========================== ==========================
synthesis                            158,530 cells; 149,090 in  159,686 cells
                                     the size check
detailed placement                   -281 ps, TNS -138.7 ns;    -190 ps, TNS -100.4 ns
                                     48,833 um2
clock tree (544 gates at x5)         -230 ps, TNS -76.3 ns;     -160 ps, TNS -50.1 ns;
                                     hold TNS -154.2 ns         hold TNS -143.6 ns
hold (17,209 delay cells)            -230 ps, TNS -73.8 ns;     -160 ps, TNS -48.1 ns;
                                     hold TNS -0.07 ns;         hold TNS -0.08 ns;
                                     53,806 um2                 53,890 um2
global route, before its sessions    overflow 3,318; -667 ps,   overflow 4,466; -678 ps,
                                     TNS -251.4 ns; hold TNS    TNS -197.9 ns; hold TNS
                                     -28.3 ns; 2,665 slew       -35.5 ns; 3,094 slew
                                     misses; 3.29 m of wire     misses
==================================== ========================== ==========================

The worst placed paths run in the vector select (``running_q`` of the running minimum and
``pick_q``, -281 to -248 ps), which the repairs did not touch; placed results vary by up to about
100 ps between passes of nearly equal RTL. The reset synchronizer of ``apb_rst_n`` on ``core_clk`` and
the APB reset leaf's synchronizer meet their bounds with 416 and 747 ps to spare.

Of the congestion report's 1,395 markers, about 1,100 lie at the band's centre (x 80 to 200 um,
y 40 to 160 um), where the window's broadcast rows meet the engines, as on passes S and Q; the
overflow is mostly on M2 (1,638) and M4 (784).

Checks on this pass
-------------------

``signoff run --only gatesim`` with the detailed placement's database as the final netlist (a copy of
the configuration naming it): both netlists pass every run of the bench but ``workload``, from three
random starts and from all ones; ``workload`` fails on the rate alone. 14 minutes on 4 threads.

``signoff run --only rtl`` on the same copy: 5 of 6 items pass; 11 of 44,482 registers' next states
differ (``out_value[0]`` to ``[9]`` and ``shift_q[8]`` of the filter's lane 0 gain converter). The
registers that feed them, ``exponent_q[6]`` to ``[9]`` and ``shift_q[6]``, ``[7]`` and ``[9]``, are
listed as only in the RTL: the converter's exponent is the log's integer part sign-extended by four
bits, so those bits load the same value as ``exponent_q[5]`` (or ``shift_q[8]``), and synthesis keeps
one flip-flop for each group, in both lanes. Lane 1's registers were matched. The configuration now
lists both lanes' exponent and shift registers under ``[[retimed]]``, and the check run again on the
same database passes 7 of 7 items in 15 minutes, with 26 of 134,554 compare points resting on its
random runs (the ingress and pyramid write bases among them), as on pass U.

The size check fails: 149,090 cells against the 76,500 that the requirement's 51,000 standard cells
as placed allow (``signoff/pending``).

Detailed route
--------------

The route starts from the global route before its repair and hold sessions, on 10 threads, as on
pass S. A first run was stopped to land the work after iteration 9 (376 violations). The stage was
then run again from the same database and scripts at the same thread count; its progress lines
gave the same counts as the first run's through iteration 9. It ran all 31 iterations (0 to 30) in 5 h 9 min, 10 minutes of it in
pin access, at a peak of 43.1 GB. The counts below are the router's own after each iteration
(DRT-0199); the first run's record quoted the progress line at the end of each iteration instead
(86,017 at the end of iteration 0, 376 at the end of iteration 9).

=========  ==========================  ======================
iteration  pass V, violations (time)   pass S, violations
=========  ==========================  ======================
0          108,610 (34 min)            89,555
1          26,760 (39 min)             26,715
2          23,363 (32 min)             24,504
3          2,290 (18 min)              1,157
4          943 (6 min)                 229
9          376 (3 min)                 n/a
13         199                         n/a
16         173                         1 (from iteration 11)
22 to 24   128                         1
25         687                         1
29         148                         1
30         148 (21 min)                  1
=========  ==========================  ======================

From iteration 10 on each iteration took 2 to 20 minutes, with few threads busy at its end. Every
violation left after iteration 24 lies in one spot of about 33 by 25 um at the band's centre
(x 120 to 153 um, y 107 to 132 um, where the window's broadcast rows meet the engines and the
global route overflowed): 47 shorts (34 on M2, 10 on M4), 36 metal spacings (34 on M3), 22
end-of-line keep-outs and the rest cut spacings and rechecks. The nets named most are VSS (46), the
scan enable leaves ``scan_enable_leaf_net_54`` and ``scan_enable_leaf_net_151`` (18 each) and nets of
the window. The router could not clear them by rip-up and reroute alone; the ECO stage, which
destroys and reroutes the nets it touches, or more room at the band's centre before the global
route, are what is left to try.

Fill and final database
-----------------------

``make fill`` (2 min 30 s) and ``make final FINAL_SOURCE=build/flow/13_fill.odb`` (7 min) on 12
threads: the final database from the fill stage, without the ECO stage. The flow's report, with
extracted wires at both corners: setup -784.5 ps at SS (TNS -316.3 ns), hold -154.0 ps at SS and
-155.6 ps at FF (hold TNS -34.2 ns), 4,296 slew and 12 capacitance misses; 196,959 cells (LVT
79,710, RVT 88,230, SLVT 29,019, 14.7%), 53,806 um2 of design area. The worst setup path has
406.3 ps of setup skew: the filter's ``box_enable`` register at 729.4 ps of clock latency into its
own gate ``u_box_gate`` at 336.9 ps, as on pass S (-586 ps there, 413.5 ps of skew). The worst hold
endpoints are a vector store leaf's scan input at SS and the warp's ``p_bottom_2[7]`` at FF.

``runs/layout.png`` shows this database (``make layout-image``).

The first ``make gds`` stopped at once: it ran beside two other make commands, each of which rewrites
the stages' input lists, and one removed ``synth.inputs.new`` before another moved it. Run again
with only the own checks beside it, it wrote the GDS in about 3 minutes.

Own checks on the final database (``make slice-displacement clock-skew vt-mix utilization
CHECK_THREADS=2``): slice displacement passes, 0.270 um at most over the 16,413 slice registers (the
register that the tree stage handed to the legalizer); clock skew fails, 263.2 ps of ``core_clk`` skew
at SS against 100 ps (registers 495.3 to 758.5 ps after the pin; ``apb_clk`` 5.2 ps); SLVT is 14.7%
of 196,959 cells; utilization is 47.4% of the free L at detailed placement and 55.1% on the final
database. ``make scan-shift CHECK_THREADS=4`` passes: 17 chains shifted through, 15 of 2,731 bits
and one of 2,732 on ``core_clk`` and 237 bits on ``apb_clk``.

Parts of the sign-off, run by groups on the final database and GDS with ``signoff run --only``, each
with its own ``--out`` (such a run is no sign-off): equiv passes (6 of 6 items), structure passes
(7 of 7, the 20 listed constant outputs), crossings passes (5 of 5), placement passes (4 of 4), grid
passes (7 of 7), macros passes (15 of 15), antenna is N/A (the kit has no antenna rules), and size
fails on its cell count (149,090 against 76,500, listed). The routing and timing checks (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions) had not ended when the work was landed, and were
stopped with it; no figure of theirs is given here.

Not run on this pass: the ECO stage, the hand-off views, the deck checks (DRC and LVS), the
function checks on the final netlist (gatesim, power, ir, rtl) and a whole sign-off run.
