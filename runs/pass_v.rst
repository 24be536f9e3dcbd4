Pass V: the repaired RTL to global route
=========================================

Pass V is the RTL of commit c45ee85 (stripe pairing, the tallest stripe, settings across resets and
the crossings, ``runs/pairing_reset_repairs.rst``) taken from synthesis into the detailed route on a
new machine, 8 threads a stage, with the flow of commit 1ca1565. Its route was stopped before the end: a full pass
(synthesis to global route about 1 h 45 min here, detailed route about 2 h 25 min, the ECO stage
about an hour and the whole sign-off about two) does not fit in the working session that built it.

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

The route started from the global route before its repair and hold sessions, on 10 threads, as on
pass S, and was stopped to land the work, after iteration 9 of 30, 2 h 20 min in (peak 42.9 GB):
86,017 violations after iteration 0, 22,314 after 2, 2,065 after 3, 427 after 6 and 376 after 9. Pass S had 89,555 after iteration 0 and 1,157 after iteration 3, and 1 from iteration 11 on;
this route leaves more after each early iteration and levels off near 380 by iteration 7. No routed database was written.

Not run: the rest of the detailed route, the ECO stage, the final database and the whole sign-off.
