Pass S: detailed route, final database and whole sign-off
=========================================================

Pass S is the RTL and flow of commit 096757f: the slang frontend, flat synthesis, the RTL's
functions declared ``automatic`` (``signoff_fourth.rst``). Its stages up to the global route are in
``signoff_fourth.rst`` and ``runs.rst``. This record covers its detailed route, fill, final
database, GDS and views, the whole sign-off run on that database, the project's own checks on it,
and an attempt at the ECO stage beside the sign-off run. Nothing in the flow or the RTL was changed
for it.

What was run
------------

* ``make route ROUTE_THREADS=10``: from the global route before its repair and hold sessions
  (``11_grt_routed.odb``, overflow 3,694), at most 30 iterations. 2 h 23 min for the stage, 10 min
  of it in pin access, at a peak of 43.9 GB.
* ``make fill`` and ``make final gds FINAL_SOURCE=build/flow/13_fill.odb FLOW_THREADS=8``: 3 and 9
  minutes; the GDS took 8 more.
* ``make views FINAL_SOURCE=build/flow/13_fill.odb FLOW_THREADS=3``, beside the sign-off run: the
  abstract, netlist, parasitics, Liberty at SS and FF and the SDC of both modes, one corner a
  session, in 23 minutes.
* ``signoff run signoff/luma_fusion.toml --record --out build/signoff/full -j 8`` on the final
  database and GDS: 2 h 3 min, SIGNOFF FAIL, whose one failure is LVS passing under pass Q's
  pending row (the row is removed); the rest that misses is open. ``runs/signoff.csv`` holds its
  figures.
* ``make scan-shift vt-mix utilization slice-displacement clock-skew`` on the final database.
* ``make eco ROUTE_THREADS=4`` from the fill stage's database, beside the sign-off run, with a
  guard that stopped it once the machine's memory in use passed 44 GB (below).

Detailed route
--------------

=========  =====================  ====================
iteration  pass Q                 pass S
=========  =====================  ====================
0          100,556 (27 min)       89,555 (34 min)
1          24,358 (30 min)        26,715 (41 min)
2          20,915 (24 min)        24,504 (31 min)
3          1,718 (13 min)         1,157 (14 min)
4          338 (3 min)            229 (3 min)
8          28                     36
10         7                      2
16         1                      1
last       1 (30)                 1 (30)
=========  =====================  ====================

The route ends with one violation, a metal spacing on M6 at x 128.62 to 128.68 um, y 326.53 to
326.56 um, between the window's net ``net6141`` and obstructions, 2 um east of the half color
level macro; the count stood at one from iteration 11 to the last. No short is left, so LVS passes. The wires
total 2.96 m (M2 0.42, M3 0.91, M4 0.52, M5 0.61, M6 0.25, M7 0.26) with 3,042,112 vias, against
2.79 m on pass Q. check_antennas finds nothing (the kit has no antenna rules).

The global route's overflow (3,694 against pass Q's 1,394) lies in two places. The band's centre
(x 100 to 160 um, y 40 to 140 um) holds about 1,500 of the 2,603 units that the congestion report
lists, as on pass Q. The new one is at the west edge, x 0 to 40 um, y 240 to 260 um: vertical
congestion over the bottom edge of the half mono level macro (x 1.1 to 17.8 um from y 246 um),
where the nets listed most are the vector store's clock root net ``clknet_0`` of
``u_search_core/u_store``, its first branch, the macro's read data ``rd_half_data`` and its write
data. The detailed route cleared both by iteration 4.

Final database, flow's report
-----------------------------

Extracted wires, both corners: setup -586 ps at SS (TNS -443.6 ns), hold -103.8 ps at SS and
-101.0 ps at FF (hold TNS -41.4 ns), 4,015 slew and 14 capacitance misses; 201,762 cells, 54,258
um2 of design area. The flow's worst setup path has 413.5 ps of setup skew: the filter's
``box_enable`` register at 704 ps of clock latency into its own gate ``u_box_gate`` at 307 ps.

Whole sign-off
--------------

=============  ======  ===========================================================================
check          result  figure or miss
=============  ======  ===========================================================================
lock           pass
size           pass
design         pass
structure      pass    the listed unused interface bits only
bench          open    ``workload`` at 34.71 cycles per block (the rate, as before)
coverage       open    stops on the failing ``workload`` run
mutants        open    the run without a mutant (``workload`` on the RTL as Yosys reads it) fails
                       on the rate. The mutated netlist now builds: the command's Verilator build
                       of it completed, where on every earlier RTL it stopped on a syntax error
equiv          pass    scan held off; scan outputs not compared
crossings      pass
grid           pass
placement      pass
gatesim        open    18 of 20: the synthesized and the final netlist pass every run but
                       ``workload`` from all three random starts and all ones; ``workload`` fails
                       on the rate, as on the RTL
drc            pass    3 of 3 items
power, ir      open    no figure: the activity comes from ``workload`` on the final netlist, which
                       fails on the rate
rtl            open    4,881 registers whose next state differs or cannot be compared, 590 RTL
                       registers and 294 netlist registers without a partner, 40 macro inputs
                       (below)
macros         pass
lvs            fail    nothing fails under its pending row (pass Q's short): the row is removed
electrical     open    3,998 slew misses at SS (worst 1.545 ns against 0.32 ns), 1,448 at TT,
                       958 at FF; 13 to 14 capacitance misses (worst 112.2 fF against 92.2 fF)
slack          open    setup -586.2 ps at SS (4,092 of 90,155 endpoints, TNS -443.6 ns), -253.7
                       ps at TT (143), -96.3 ps at FF (81); output setup -75.2 ps at SS
                       (``fused_tvalid`` from ``core_ports_open``); hold -103.8 ps at SS (590
                       endpoints, TNS -13.6 ns), -83.9 ps at TT (1,079), -101.0 ps at FF (1,929,
                       TNS -40.8 ns), the same in shift mode
parasitics     pass
corners        pass
exceptions     pass
constrained    pass
sdc            pass
routing        open    the route's one metal spacing on M6 (``net6141``), the only marker
goals          open    no ``bench_block_cycles``: ``workload`` fails on the rate
clocks         open    port registers up to 139.8 ps from their mean at SS (56 of 199 beyond 50
                       ps), 103.3 ps at TT, 95.7 ps at FF; clock slew up to 355 ps at TT on 1,821
                       register clock pins (worst the warp's ``g_pixels[6]``)
=============  ======  ===========================================================================

Where the worst paths come from
-------------------------------

Setup. The worst path at SS (-586 ps) runs from the warp's ``g_macro[0].extract_offset[6]`` through
a fanout tree of buffers and 10 logic cells to ``g_span[2].value[18]``. Its last cell, an OA21x2,
drives 67.4 fF over a routed wire that takes 431 ps and leaves a slew of 1.31 ns at the register.
The launch register's clock arrives 633 ps after the pin and the capture register's 508 ps after it,
through the warp's span gate. The route starts from the global route before its repair session
(``route_fourth.rst`` says why), so no repair has seen the routed wires: the ECO stage's repair on
this database took the worst slack from -586 to -532 ps and its setup pass to -379 ps (below).

Hold. The worst hold path at SS and TT (-104 ps) is a shift from ``reference[2].ref_q[76]`` to
``reference[1].ref_q[156]`` in the first quarter window's first bank, with no cell between them.
Both rows hang below the same tree leaf (``clkbuf_leaf_104``) through their own gates. The capture
row's gate, an ICGx1, drives 18.3 fF with a slew of 233 ps and takes 104 ps, against 39 ps for the
launch row's gate at 5.5 fF, and the buffers below it are slower by another 96 ps. The clock gates
keep the x1 drive that synthesis gave them; neither the tree builder nor the repairs size them.

RTL match. The check reads both sides by name. Of the RTL's registers 590 have no partner in the
final netlist: entries of the scheduler's two-dimensional register arrays (``window_tail_q``,
``ref_head_q``, ``round_plan_q``, ``tag_valid_q`` and others), the selector's ``candidate_x_b`` and
``candidate_y_b``, the ingress slices' entries, and single bits elsewhere. The flow's netlist does
name ``tag_valid_q[0][0]`` to ``tag_valid_q[3][2]``, while the check lists ``tag_valid_q[0]`` to
``tag_valid_q[3]`` among the registers it could not match, so at least part of the difference is in
how the two read the names of array entries; ``window_tail_q[1]`` has no register of that name in
the netlist at all. The 4,231 registers listed as unmatched (2,560 of them the quarter windows'
reference rows, 702 in the scheduler) and the 650 that differ (500 of them the window's group rows,
80 its group references) were not traced to those names one by one, and 110 were undecided. The
netlist passes every gate-level run that the RTL passes, from random starts.

ECO stage beside the sign-off run
---------------------------------

The stage read the fill stage's database and its extracted wires (setup -586 ps). Its
``repair_design`` took the worst slack to -532 ps (1,319 slew and 3 capacitance misses repaired: 696
buffers, 424 cells resized); its setup pass on the worst 1% of endpoints to -379 ps (TNS -115.8 ns,
2,399 endpoints; 1,295 cells resized, 98 pin swaps); its hold cells: 4,313 pins below 10 ps, 5,114
delay cells in two rounds, 68 pins held back by setup. In all 7,369 cells were new, resized or moved
and 14,216 nets went back to the router. Pin access took 30 minutes on 4 threads; in the detailed
route's first iteration the machine's memory in use reached 46.4 GB (the sign-off run held about
20 GB of it) and the guard stopped the stage. No ECO database exists, and the stage's figures after
its route were not reached.

Own checks on the final database
--------------------------------

* scan shift: pass, 17 chains (core_clk 3 x 2,730 and 13 x 2,731 flops, apb_clk 240)
* Vt mix: pass, SLVT 14.8% of 201,762 cells (LVT 41.4%, RVT 43.8%)
* utilization over the L: pass, 47.6% at detailed placement and 55.6% routed
* slice displacement: pass, 0.000 um for all 16,413 slice registers
* clock skew: fail, 256.4 ps at SS with extracted wires (registers 509.7 to 766.1 ps after the
  pin) against the project's 100 ps; apb_clk 4.6 ps

Not run
-------

The ECO stage's detailed route (stopped, above); a sign-off of a database after the ECO stage.
The routed layout picture (``runs/layout.png``) shows this final database.
