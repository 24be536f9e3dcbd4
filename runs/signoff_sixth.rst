Pass V: whole sign-off run and the ECO stage
============================================

Pass V is the RTL of commit c45ee85 built from synthesis with the flow of commit 1ca1565
(``pass_v.rst``). Its final database is the fill stage's, without the ECO stage, with 148 route
violations left at the band's centre. This record covers the whole sign-off run on that database
and GDS, its hand-off views, two attempts at the ECO stage, and one change to the shift-mode
constraints that the run called for. The RTL and the stages up to the final database were not
changed.

What was run
------------

* ``make eco FINAL_SOURCE=build/flow/13_fill.odb ROUTE_THREADS=10``, alone, with the stage in one
  session as it then was: killed by the kernel in the detailed route's first iteration, at a peak of
  49.0 GB (44 minutes).
* ``signoff run signoff/luma_fusion.toml --record --out build/signoff/full -j 11`` on the final
  database and GDS: 1 h 47 min at a peak of 21.0 GB, SIGNOFF FAIL. ``runs/signoff.csv`` holds its
  figures.
* ``make views FINAL_SOURCE=build/flow/13_fill.odb FLOW_THREADS=3`` beside it: abstract, netlist,
  parasitics, Liberty at SS and FF and the SDC of both modes, one corner a session, in 16 minutes.
* ``make eco-repair FINAL_SOURCE=build/flow/13_fill.odb FLOW_THREADS=4`` beside it, with the stage
  split in two sessions (below): 22 min 41 s at a peak of 9.7 GB.
* ``make eco FINAL_SOURCE=build/flow/13_fill.odb ROUTE_THREADS=8``, alone, for the ECO's route
  session: stopped in its first iteration at 42.2 GB, with 4.5 GB of the machine's memory left.
* ``signoff run signoff/luma_fusion.toml --only sdc,constrained,exceptions,slack --out
  build/signoff/shift_sdc -j 12`` with the shift constraints changed (such a run is no sign-off).
* ``openroad -threads 4 flow/scripts/eco_route.tcl`` beside it, with a guard that stopped it when
  the machine had less than 5 GB left.

The own checks of ``pass_v.rst`` (scan shift, slice displacement, clock skew, SLVT share,
utilization) were run on this same final database and were not run again.

Whole run
---------

========================= ================================== ===================================
check                     pass V                             pass S (``signoff_fifth.rst``)
========================= ================================== ===================================
lock, design, structure,  pass                               pass
equiv, crossings,
placement, macros, grid,
corners, parasitics, sdc,
constrained, exceptions
rtl                       pass (7 of 7 items), failed only   open
                          because the pending row was no
                          longer needed; the row is removed
gatesim                   both netlists pass every run but   the same
                          ``workload`` (the rate)
routing                   145 violations                     1 violation
drc                       fail: 23 markers in 5 rules        pass
lvs                       fail: 17 shorts                    pass
setup, func               -784.4 ps SS (2,661 endpoints),    -586.2 ps SS, -253.7 ps TT,
                          -351.9 ps TT, -165.3 ps FF         -96.3 ps FF
hold, func                -154.0 ps SS, -149.7 ps TT,        -103.8 ps SS, -83.9 ps TT,
                          -155.6 ps FF (1,514 endpoints)     -101.0 ps FF
setup, shift              -1,314.6 ps SS on 2 endpoints      as in func
                          (below)
minimum pulse width       -88.7 ps SS on 12 clock pins       none
port registers            166.8 ps SS, 148.2 TT, 139.2 FF    139.8 ps SS
clock slew                543.9 ps TT, 1,872 pins over 60    355 ps TT, 1,821 pins
slew misses               4,263 SS, 1,540 TT, 1,109 FF       3,998 SS, 1,448 TT, 958 FF
capacitance misses        11 SS, 12 TT and FF                13 to 14
power, ir, goals          no figure: ``workload`` fails on   the same
                          the rate
bench, coverage, mutants  open on the rate                   the same
size                      149,090 cells against 76,500       n/a
========================= ================================== ===================================

The routing check's 145 violations are the route's own, all in one spot at the band's centre (x 120
to 153 um, y 111 to 127 um): 27 shorts (9 on M2, 3 on M3, 15 on M4), 40 metal spacings, 61
end-of-line keep-outs, 15 cut spacings on V2 and V3, and 2 end-of-line spacings. Most are between
the supply stripes and the window's nets at x 152.6 to 152.9 um. The DRC deck's 23 markers (M4 bends,
M4 spacing, V2 and V3 spacing) and LVS's 17 shorts are the same spot; one short joins VDD, VSS,
``net1144`` and the window's ``_00039_``, the others join group rows of the search core to nets of the
window.

The worst setup path runs from the warp's ``extract_offset[7]`` into its span values, as on pass S.
It crosses a routed net whose OA21x2 driver carries 67.5 fF, 464 ps of wire delay and 1.42 ns of
slew at the endpoint. The worst hold endpoints are a vector store leaf's scan input at SS and TT
and the warp's ``p_bottom_2[7]`` at FF. The pulse width misses and the worst clock slew are on the
warp's ``p_fx`` registers.

Shift-mode reset paths
----------------------

In shift mode the worst setup was -1,314.6 ps at SS, on two endpoints::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: u_apb_regs/settings_clear$_SDFFE_PP1P_
                              2.0000    2.1086 ^ input external delay
                                        0.9658   data required time
                                       -2.2804   data arrival time
                                       -1.3146   slack (VIOLATED)

The other endpoint is the first stage of ``u_apb_pin_sync``. The core samples the APB reset pin to
tell both resets from a core reset alone, and in scan mode its synchronizer is bypassed, so the pin
reaches the settings clear through logic. The shift constraints time every APB port against
``apb_clk`` with the tester's 2 ns budget, so both paths were timed as a crossing into ``core_clk``
with its 1 ns bound. In shift every register takes its scan input, and the tester holds both reset
pins high, so the shift constraints now set both pins to 1 by case analysis.

The ``--only`` run with the changed constraints, on the same database, reads no apb_rst_n path in
shift mode. Shift-mode setup passes at every corner, worst +752.5 ps at SS, +828.4 ps at TT and
+871.1 ps at FF, on the bounded reset and crossing paths (``regs_apb_rst`` into the APB reset
synchronizer at SS); ``core_clk`` and ``apb_clk`` paths keep about 7.5 ns of their 10 ns shift
period. The slack check then passes 24 of its 36 items against 21 in the whole run; the func-mode
figures and the hold figures of both modes are unchanged. The sdc (23 of 23 items), constrained (19
of 19) and exceptions (3 of 3) checks pass with the changed constraints. The run took 1 h 18 min.

ECO stage
---------

The first run, with the stage in one session, repaired and legalized the design and sent its
changed nets to the router, which the kernel killed at 49.0 GB, about 10% into the first iteration.
The session then held the timing data and the extracted parasitics of both corners, about 9 GB.
The stage now runs in two sessions: ``eco.tcl`` repairs, legalizes, removes the wires of the changed
nets, routes them globally and writes ``14_eco_grt.odb``; ``eco_route.tcl`` reads that database
without timing data and runs the detailed route, so the route can also be restarted alone.

The repair session read the extracted wires of the fill stage (setup -784.5 ps in the flow's
report):

======================================== =================================================
step                                     result
======================================== =================================================
repair_design                            1,327 slew and 1 capacitance misses; 842 buffers,
                                         396 cells resized
setup pass, worst 1% of endpoints        -481.8 to -260.6 ps as the resizer reads it; 903
                                         cells resized (902 to a faster threshold), 8 pin
                                         swaps
hold cells, 10 ps margin                 3,840 pins below it; 4,295 delay cells in two
                                         rounds, 37 pins held back by setup
legalization                             63 slice registers sized over a fixed cell handed
                                         to the legalizer and made FIRM again; the
                                         placement check passes
changes                                  6,426 new, resized or moved cells; 12,482 nets
                                         to route again
======================================== =================================================

The resizer's figures are optimistic. After ``repair_design`` it reports that it has no estimated
parasitics and uses wire load models (EST-0027), so every net it rebuffered counts without wire;
it starts its setup pass at -481.8 ps where the flow's report reads -784.5 ps.

The route session took 11 min 28 s of pin access and started its first iteration at 8.7 GB. The
router's own figures::

    Completing 10% with 0 violations.      elapsed time = 00:03:34, memory = 30832.85 (MB).
    Completing 20% with 21884 violations.  elapsed time = 00:06:50, memory = 39211.32 (MB).
    Completing 30% with 32843 violations.  elapsed time = 00:08:46, memory = 39856.66 (MB).

The session's resident size had reached 42.2 GB at that point. Pass V's full route counted 16,825
and 26,465 at the same points of its first iteration, at 24 GB, and went on to 42.9 GB. The router
works through the whole die in its first iteration with the routed wires of the untouched nets
loaded as well, so the ECO's route needs more than a full route, and more than this machine's 47 GB.
The stage was stopped there. A second run of the route session on 4 threads, beside the ``--only``
run below, took 29 minutes of pin access and stood at 29.9 GB at 10% of its first iteration (30.8 GB
on 8 threads); it was stopped at 36.7 GB with 4.5 GB of the machine's memory left. The router's
memory does not follow its thread count. The ECO stages of passes Q and S also stopped on memory in the first
iteration of their detailed route (``route_fourth.rst``, ``signoff_fifth.rst``). No ECO database
exists for pass V. Whether the installed router can be held to the changed nets, leaving the routed
nets alone in its first iterations, was not looked into. That, a smaller change set (repairs by
sizing, hold cells away from the full centre), or a machine with more memory is what remains to
try. The final stage now takes the fill stage's database unless ``FINAL_SOURCE`` names the ECO
stage's.

Not run
-------

The ECO stage's detailed route (stopped, above), and so the final database, GDS and sign-off after
it. No check was run on the GDS other than the sign-off's DRC and LVS. The sign-off's DRC deck ran on
240 of the die's 1,196 windows.
