Pass T: clock gates at x5
=========================

Pass T is pass S's netlist (160,217 cells, synthesized again on a new machine with the same count)
with one change in the clock tree stage: every clock gate is swapped from ``ICGx1`` to ``ICGx5``
before the tree is built. The machine that held pass S's databases was replaced, so every stage
was run again from synthesis, 8 threads a stage; detailed placement repeated pass S's figures
exactly (-218 ps, TNS -104.4 ns).

Why the gates
-------------

Synthesis instantiates the clock gate wrapper's ``ICGx1``, and neither the tree builder nor the
repairs size a gate: the flow's repairs leave clock nets alone, and synthesis keeps every ``ICG`` out
of its own choice. On pass S's routed database the worst hold path at SS (-104 ps) was a shift between
two quarter window reference rows below the same leaf, where the capture row's x1 gate drove 18.3 fF
at 233 ps of slew and took 104 ps against 39 ps for the launch row's gate. ``ICGx5`` has the same
clock pin load (2.13 fF) and 0.06 um2 more area, so the tree stage now swaps all 498 gates and
legalizes before ``clock_tree_synthesis``, which then balances the gated subtrees with the gate's
real delay.

Figures
-------

Setup at SS in WNS ps and TNS ns with placement parasitics and the built tree (global routing
parasitics in the last rows), hold TNS over SS and FF with the flow's 10 ps margin left out:

=====================================  ========================  ========================
stage                                  pass S (x1 gates)         pass T (x5 gates)
=====================================  ========================  ========================
detailed placement                     -218 / -104.4             -218 / -104.4
clock tree, setup                      -233 / -65.3              -170 / -31.0
clock tree, hold TNS                   -185.2 ns                 -164.1 ns
tree's delay buffers                   not recorded              144
hold stage, setup                      -232 / -58.6              -160 / -27.5
hold stage, hold TNS                   -0.040 ns                 -0.086 ns
global route, setup before repair      -570 / -269.3             -627 / -211.5
global route, hold TNS                 -32.4 ns                  -60.5 ns
global route overflow                  3,694                     3,672
=====================================  ========================  ========================

The project's clock skew check on the tree stage's database (SS, placement estimates, no derates)
reads registers of ``core_clk`` from 473.9 to 619.7 ps after the pin and the SRAM clock pins up to
658.5 ps, 184.6 ps of skew against the project's 100 ps.

The global route
----------------

The gates took a third off the total negative slack at every stage up to the global route, where
the worst path became worse (-570 to -627 ps). It runs from the pixel core's ``arm_stripe_start``,
a register on the tree of the ungated registers (836 ps after the pin), over 150 ps wires and
buffers that no repair has seen yet, to the warp's ``guide_progress[1]``, behind the warp's gate
(547 ps). Of the 2,322 failing endpoints at SS, 46 are gate enables (worst -370 ps) and 2,276 other
registers (worst -627 ps).

The register latencies at global route (SS, no derates) show where the spread lies:

=======================  =========  =======  =======  =======  =======  =======
registers                count      lowest   10%      median   90%      latest
=======================  =========  =======  =======  =======  =======  =======
behind a gate            40,100     479      570      601      647      741
ungated register tree    3,593      587      594      610      710      819
SRAM clock pins          10         647      649      690      861      861
=======================  =========  =======  =======  =======  =======  =======

The two kinds are balanced at their medians. The late tail is the ungated register tree, which
spreads 3,593 registers over the whole L: two of its branch buffers (``clkbuf_3_6_1`` and
``clkbuf_5_27_0``) drive 41 to 44 fF of wire at 106 ps each at global route, against the 19 ohm/um
clock wire estimate that the tree was built with.

Detailed route
--------------

The route stage was started on pass T's global route (``11_grt_routed.odb``) in a checkout of its
own, on 6 threads beside pass U's stages. Pin access took 38 min 50 s (3 h 52 min of processor
time); the first iteration stood at 30% with 26,678 violations and 23.7 GB after 27 minutes, when
the route was stopped to leave the machine to pass U and a CI run. Pass T has no routed database,
so its routed hold, clock slew and skew were not measured.
