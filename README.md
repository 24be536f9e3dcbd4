# luma_fusion

The luma fusion engine of a dual-camera phone ISP: it aligns a rectified mono
image to its color partner by a hierarchical block search, warps the mono
image onto the color grid and transfers its detail into the color luma with
a 5x5 guided filter weighted by the match confidence. It is one flat ASAP7
block at 1.0 GHz with ten single-port SRAM macros on an L-shaped outline.

![routed design](runs/layout.png)

The picture shows pass S's final database (this commit's RTL with the flow
of commit b7ef01d, the fill stage's database without the ECO stage), drawn by
`flow/scripts/layout_image.tcl` without the supply mesh, the notch left empty.

**Status: not signed off.** This commit's flow adds two changes to pass S's
(`runs/clock_gate_drive.rst`, `runs/rtl_match.rst`): the clock gates are
sized to x5 before the tree (pass T), and every register array is mapped to
a register per entry before synthesis, after which the sign-off command's
RTL match passes on the synthesized netlist and on pass U's detailed
placement. Pass U, this commit's RTL and flow, reaches the global route
(overflow 4,466, setup -678 ps before repair); it was not routed, and neither pass was signed off. The
account of pass S below stands. The RTL is complete and its output is bit-exact
to the reference model in every RTL run. The flow synthesizes with the slang
frontend, flat, since Yosys's Verilog frontend gave the scheduler's
arbitration logic loops and the netlists of every layout from the third pass
to pass Q failed gate-level simulation (`runs/signoff_fourth.rst`). Pass S,
this commit's RTL and flow, is routed to one spacing violation and signed off
whole without the ECO stage (`runs/signoff_fifth.rst`): SIGNOFF FAIL. Its
synthesized and final netlists pass every gate-level run but `workload` from
every start; LVS, DRC, equivalence, crossings and the structural checks pass;
setup is -586 ps at SS, hold -104 ps at SS and -101 ps at FF, with 3,998 slew
misses, since the route starts from the global route before its repair and
the ECO stage, which would repair the routed wires, stopped on memory beside
the sign-off run; the RTL match stays open by name (590 RTL registers without
a partner). The run ended SIGNOFF FAIL only because LVS passed under a pending
row left from pass Q; that row is removed. The sustained workload misses the block rate (34.7 cycles per block
against 32) after four attempts, so coverage, mutants, power and IR drop give
no figure. `signoff/pending` describes pass S's run.

## Targets and results

The placed-and-routed figures marked "third pass" come from the netlist of
commit 673d1ff with the flow scripts of commit 5bdecb3 (`runs/route_third.rst`).
The figures marked "pass F" come from the netlist of commit 50c3463 with the
flow scripts of that commit (`runs/grt_seventh.rst`). Those marked "pass J"
come from the netlist of commit ed815d5, placed with its flow and taken
through the tree, hold and global routing with the flow of commit cf0a559;
those marked "pass L" from the same RTL synthesized at commit b138b29 with
that commit's flow and the placement blockages of commit 6c2a6de, which this
commit's placement stage equals (`runs/grt_eighth.rst`). Those marked "pass
P" come from the RTL of commit d707c6c (this commit's RTL differs from it only in declaring its functions `automatic`), with
the flow of commit 2f5740e; this commit's hold script differs from it in its
setup allowance, and only the global route's hold session was run with it
(`runs/grt_ninth.rst`). Those marked "pass Q" come from the same netlist
placed and routed with the stage scripts of this commit (synthesis aside:
Yosys's Verilog frontend, hierarchical), built again on a new machine with
the same figures up to global routing (`runs/route_fourth.rst`);
the figures of its global route's repair and hold sessions come from the
tenth pass, whose hold session released the slice registers to the
legalizer with a first version of the overlap script (`runs/grt_tenth.rst`). Those
marked "pass S" come from this commit's RTL and the flow of commit b7ef01d:
the slang frontend and flat synthesis, routed and signed off whole without
the ECO stage (`runs/signoff_fourth.rst`, `runs/signoff_fifth.rst`). Those
marked "pass T" come from the same netlist with the clock gates at x5
(commit 7dcb963, `runs/clock_gate_drive.rst`), and those marked "pass U"
from this commit's RTL and flow (`runs/rtl_match.rst`). The CI pipeline
synthesizes and places this commit.

| target | limit | measured | run |
|---|---|---|---|
| standard cells, size check | at most 153,000 without buffers and ties (1.5 times the planned 102,000) | pass S: 150,628 (160,217 at synthesis): pass. Pass P (Verilog frontend, hierarchical): 152,094 | `signoff run --only size` on the synthesis of passes S and P |
| cycles per full-level block | at most 32 | 34.71 after four attempts | bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | bit-exact in every run; every top bench run but `workload` and 10 of 11 directed runs pass | bench, this commit |
| bench simulation time | 40 s for all runs | 15.8 s of simulation as the sign-off command reports it | CI pipeline on a clean clone of commit 50c3463 |
| coverage | 90% of lines and branches | 99.65% of lines and 98.51% of branches, from the coverage data of all runs; the check gives no figure while a run fails | commit 7550078 (`runs/coverage_first.rst`) |
| setup slack at SS, placed | within about 5% of 1.0 ns | -190 ps (TNS -100 ns) on pass U, this commit; -218 ps (TNS -104 ns) on pass S and pass T; -205 ps (TNS -51 ns) on pass Q and -279 ps (TNS -50 ns) on pass P, the RTL of commit d707c6c; -204 ps (TNS -51 ns) on pass L and -212 ps (TNS -31 ns) on pass J; -213 ps (TNS -102 ns) on pass F | flow, passes F, J, L, P, Q, S and U |
| setup slack at SS, global route | 0 | pass Q: -496 ps (TNS -138.9 ns) and 2,382 slew misses before repair; -98 ps (TNS -8.3 ns) and 61 slew misses after the stage's repair; -97 ps (TNS -9.3 ns), hold -93 ps at FF (TNS -2.76 ns) and 63 slew misses after its hold cells. Pass P: -317 ps (TNS -77.5 ns), 3,146 slew misses, before repair; -194 ps (TNS -11.7 ns) and 37 slew misses after the stage's slew and setup repair; -312 ps (TNS -13.8 ns), hold -30 ps at FF (TNS -0.48 ns) and 27 slew misses after its hold cells; with this commit's hold script (140 ps of setup room a cell) the hold session gives -213 ps (TNS -12.3 ns) and hold -54 ps at FF (TNS -1.05 ns). Pass L: -176 ps (TNS -17.5 ns) and hold TNS -0.17 ns after its hold cells | flow, passes L, P and Q |
| global route overflow | 0 | 3,694 on pass S (M2 1,300; about 1,500 of the congestion report's 2,603 units at the band's centre and 740 over the bottom edge of the half mono level macro, where the store's clock root net crosses); 1,394 on pass Q (357 on its placed database before the tree), 1,774 on pass P and 1,328 on pass L, most of it at the band's centre on M2 (4,152 on pass J without the placement blockages) | flow, passes J, L, P, Q and S (`runs/signoff_fifth.rst`) |
| detailed route | no violation | pass S: one metal spacing on M6 (the window's `net6141` against obstructions beside the half color level macro) after iteration 30, 2 h 23 min on 10 threads, from the global route before the repair and hold sessions. Pass Q: one short to VDD after iteration 30 (2 h); from the global route after the sessions it stopped after iteration 0 at 224,897. Third pass: none after iteration 29 | flow, passes S and Q (`runs/signoff_fifth.rst`, `runs/route_fourth.rst`, `runs/grt_tenth.rst`) and third pass |
| setup and hold at the final database, flow's report | 0 | pass S without the ECO stage: setup -586 ps (TNS -443.6 ns) at SS, hold -104 ps at SS and -101 ps at FF (TNS -41.4 ns), 4,015 slew and 14 capacitance misses; its ECO stage's repair read -379 ps before its route, which stopped on memory beside the sign-off run. Pass Q without the ECO stage: setup -524 ps (TNS -251 ns), hold -186 ps at FF. Third pass: setup -800 ps (TNS -701 ns), hold TNS -4.3 ns | flow, passes S and Q and third pass |
| utilization over the L | 54% at start | 47.6% of the free L at detailed placement and 55.6% routed on pass S (47.4% and 54.9% on pass Q) | own check, pass S |
| outline | about 196 x 344 um, NE quarter notched | 257.4 x 451.4 um on pass S, sized from the netlist (257.9 x 452.5 um on pass F) | flow, passes F and S |
| scan | 16 chains on `core_clk`, one on `apb_clk` | the shift simulation passes through all 17 chains of pass S's routed database (core_clk chains of 2,730 and 2,731 flops, apb_clk 240) | own scan-shift check, pass S |
| four-state reset check | no unknown control output | pass | this commit |
| SLVT share | at most 32% of cells | 14.8% of pass S's routed database (16.1% on pass Q) | own check, pass S |
| clock skew | project's limit 100 ps | pass T's tree stage: 184.6 ps by placement estimates (registers 473.9 to 619.7 ps, SRAM clock pins to 658.5 ps). 256.4 ps on pass S's routed database, registers 509.7 to 766.1 ps after the pin with extracted wires: fails (316.3 ps on pass Q, 198.9 ps on the third pass) | own check, passes S and T |
| port registers around their mean arrival | 50 ps (the sign-off's window) | pass S: 139.8 ps at SS (56 of 199 registers beyond 50 ps), 103.3 ps at TT, 95.7 ps at FF; 35.7 ps by placement estimates after balancing on pass F | whole sign-off run, pass S; flow, pass F |
| slice displacement | within 1 um on the routed database | 0.000 um for all 16,413 slice registers of pass S's routed database | own check, pass S |
| setup slack, sign-off | 0 in every mode and corner | pass S: -586.2 ps at SS (4,092 endpoints, TNS -443.6 ns), -253.7 ps at TT, -96.3 ps at FF; output setup -75.2 ps at SS. Pass Q: -523.6 ps at SS, -126.4 ps at TT, met at FF. Third pass: -800 ps at SS | whole sign-off runs, passes S (`runs/signoff_fifth.rst`) and Q and third pass |
| hold slack, sign-off | 0 in every mode and corner | pass S: -103.8 ps at SS (590 endpoints), -83.9 ps at TT, -101.0 ps at FF (1,929 endpoints, TNS -40.8 ns), the same in shift mode; worst a quarter window row shift behind an x1 clock gate on a long routed net. Pass Q: -186.4 ps at FF. Third pass: -63 ps at FF | whole sign-off runs, passes S and Q and third pass |
| slew and capacitance | Liberty's and the SDC's limits | pass S: 3,998 slew misses at SS (worst 1.545 ns), 13 capacitance misses; clock slew up to 355 ps at TT on 1,821 register clock pins. Pass Q: 4,012 and 7, clock slew 581 ps. Third pass: 8,664 and 16 | whole sign-off runs, passes S and Q and third pass |
| DRC | no class of error beyond a stock block's | pass S: no judged marker in the 240 of 1,196 windows the deck ran on. Pass Q: the same. Third pass: 259 markers of V1.S.3 | whole sign-off runs, passes S and Q and third pass |
| LVS, equivalence, RTL match, structure, crossings, placement, routing, grid, macros, antenna, corners, parasitics, SDC, exceptions | pass | pass U: the RTL match run alone passes 7 of 7 on the synthesized netlist and the detailed placement (`runs/rtl_match.rst`); no routed database of it. Pass S: LVS passes; RTL match open (590 RTL registers without a partner by name, 4,881 registers whose next state differs or cannot be compared); routing open on the route's one metal spacing; the rest pass. Pass Q: RTL match, LVS and routing failed (the netlist fault and one short). Third pass: all pass | whole sign-off runs, passes S and Q and third pass |
| netlist simulation | every bench run | pass S: the synthesized and the final netlist pass every run but `workload` (the rate) from all three random starts and all ones. Pass Q: both netlists fail every run but `apb` (synthesis of the scheduler's arbitration, `runs/signoff_fourth.rst`). Third pass: every run but `workload` | whole sign-off runs, passes S and Q and third pass |
| power and IR drop | per the limits | no figure: the activity comes from the `workload` run on the final netlist, which fails on the rate | whole sign-off runs, passes S and Q and third pass |

## Since the third pass

| change | effect | record |
|---|---|---|
| search window: extraction register after the first rotation stage, rows and rings stored inverted, radix-4 shifters | 53,491 to 39,249 cells; every read word ends in a register after about 90 ps of logic; schedule unchanged cycle for cycle | `runs/window_extract.rst` |
| guided filter and line unpacker: wide selects in both polarities, one-hot picks | 44,701 to 41,868 cells, worst ideal path 758 to 733 ps | `runs/area_filter_selects.rst` |
| register polarity in the rings, packers, store, select and scheduler | about 4,350 cells | `runs/flop_inverters.rst` |
| select child address, warp issue bound, egress room from flip-flops | select 890 to 638 ps ideal; no gate enable depends on `fused_tready` | `runs/timing_paths.rst` |
| register slices at the stream inputs | every stream input port goes straight to flip-flops | `runs/port_slices.rst` |
| fourth rate attempt (second first-row pair per direction) | 34.79 cycles per block, not kept; the half ring sets the rate | `runs/workload_rate4.rst` |
| synthesis settings against the cell count | none brings the block near 150,000; none kept | `runs/synth_mapping.rst` |
| port registers balanced around their mean clock arrival before hold repair | worst 22 to 23 ps from the mean by placement estimates | `runs/grt_fourth.rst` |
| flow keeps the reset pins' hold check, which shift mode times | repaired with the rest | `runs/grt_fourth.rst` |
| slew and capacitance repaired with 30% and 20% margins in the hold stage; no repair after global routing | see the fifth pass | `runs/grt_fifth.rst` |
| the egress moved to the fused pins after global placement | its cells within 20 um of the pins | `runs/grt_fifth.rst` |
| M2 end-caps on the rail vias (V1.S.3); M2 rails tried and removed | the rails doubled the overflow; the caps cost no tracks | `runs/grt_fifth.rst` |
| placer's routability target 1.25, below the RUDY level of the store and the window | global route overflow 12,431 to 4,744 on the fifth pass's netlist | `runs/grt_sixth.rst` |
| scheduler: registered quarter starts, pointer readiness a cycle ahead, line counts with their low bits, wrap geometry planned ahead | worst scheduler path 714 to 680 ps per unit, schedule unchanged cycle for cycle | `runs/timing_scheduler.rst` |
| store one-hot match, select curvature over two cycles, stripe start and line count copies, ingress start from its flop | placed groups of the sixth pass, per unit | `runs/timing_placed_paths.rst` |
| search reset leaves per unit and scheduler group, each engine's own first-step flag | pass F at detailed placement -213 ps (TNS -102 ns) | `runs/grt_seventh.rst` |
| quarter references into the standing fill bank, store step last in the room tests, outer job loads, bank copies | quarter lines, half lines and the stripe height leave the scheduler's and the store's worst groups | `runs/timing_search_paths.rst` |
| level count low-bit copies, filter step copies, guide compare a cycle ahead, ingress pairing from port samples, store height register | pixel groups of pass F, per unit; pass G at detailed placement -233 ps (TNS -36 ns) | `runs/timing_pixel_paths.rst` |
| repair with global-route parasitics (slew, setup on a tenth of the failing endpoints, hold cells), routed again incrementally | on pass F's database: slew misses 3,899 to 34, setup TNS -270 to -24 ns, hold TNS -55 to -1.9 ns | `runs/grt_seventh.rst` |
| broadcast rows and guide lines stored inverted | 153,072 to 152,161 cells at the size check | `runs/area_margin.rst` |
| queue head copy for the round decision, registered room tests, window row selects from the scheduler, converter input register, one-hot confidence column | per unit; with the row below, pass J at detailed placement -212 ps (TNS -31 ns) | `runs/timing_search_paths2.rst` |
| filter column end with the macro grant last, egress last-beat flag and registered next line, egress gate enable from one flop | per unit | `runs/timing_pixel_paths2.rst` |
| each reset pin's bound ends at its own clock's registers | the flow's worst figure from the tree on (-229 to -462 ps) was this bound ending at the synchronizer's scan-mode bypass gate; no such endpoint now | `runs/grt_eighth.rst` |
| global routing, its repair and its hold cells in three sessions | in one session the repair re-ran FastRoute for every buffer and had not finished in 75 minutes on pass J; split, pass L's repair and hold cells ran in about 25 minutes (hold TNS -0.17 ns) | `runs/grt_eighth.rst` |
| partial placement blockages at the foot of the arm (50%) and the band's centre (55%) | global route overflow 4,152 (pass J) to 1,328 (pass L) | `runs/grt_eighth.rst` |
| the legalizer's reach covers the notch | repair buffers that landed in the notch (pass N) are legalized | `runs/grt_eighth.rst` |
| placement picture drawn by the flow's own script | `runs/placement.png` | `flow/scripts/placement_image.tcl` |
| result kinds one-hot from the select, arbitration formed for both bypass cases, store agreement stages and reset leaves, half level's last line in two stages, row select copies, wrap plans two cycles ahead | result to the scheduler 582 to 513 ps per unit; at pass P's detailed placement these groups leave the 400 worst endpoints | `runs/timing_search_paths3.rst` |
| the filter's gate enables from flip-flops of their own | reset leaf and stripe start no longer reach a gate enable; the enable flops' inputs (17 to 18 cells across the filter) are now among the worst placed paths | `runs/timing_filter_paths.rst` |
| lower layers' global-route capacity held back (M2 0.55 to M6 and M7 0.15) | a third of the M2 demand moved up, overflow 1,328 to 3,598 in the same two places; not kept | `runs/grt_ninth.rst` |
| hold cells count 140 ps a cell against setup room, not 65 | pass P's global route hold session -312 to -213 ps setup, hold TNS -0.48 to -1.05 ns | `runs/grt_ninth.rst` |
| quarter window banks placed as blocks below the color slices, one column per row | the arm's foot nearly clear; on pass P's netlist global route overflow 1,774 to 1,394 and setup after the stage's repair and hold cells -213 to -97 ps (pass Q); the rings still take a hold cell per flop | `runs/grt_tenth.rst` |
| hold cells on a shared pin's short branch | pass P's global route hold session: pins held back by setup 154 and 109 to 24 and 2, hold TNS -1.05 to -0.47 ns | `runs/grt_tenth.rst` |
| slice registers that a repair sized over a tap cell go back to the legalizer in the global route's sessions | the hold session's placement check passes again | `runs/grt_tenth.rst` |
| centre blockage widened to the new hot spot at 45%, with the quarter blocks | global placement diverged (pass R); not kept | `runs/grt_tenth.rst` |
| the detailed route starts from the global route before its repair and hold sessions | pass Q routed to one violation in 2 h; from the database after the sessions the first iteration left 224,897 violations against 100,556 | `runs/route_fourth.rst` |
| ECO stage: the global route stage's congestion settings, and the nets of the route's violations and of pins without access routed again, the latter in a new session | incremental global route under a minute on pass Q; the detailed route still stops (DRT-1231, memory) | `runs/route_fourth.rst` |
| synthesis with the slang frontend, flat, and the RTL's functions declared `automatic` | the synthesized netlist passes the sign-off command's gate-level runs but `workload` (the rate), from every start, where pass Q's failed all but `apb`; 150,628 cells in the size check against 152,094; pass S placed at -218 ps | `runs/signoff_fourth.rst` |
| the final stage names its source (`FINAL_SOURCE`, default the ECO stage's database) | `make final gds views FINAL_SOURCE=build/flow/13_fill.odb` builds a pass without the ECO stage to its views | `runs/signoff_fourth.rst` |
| clock gates swapped from x1 to x5 before the tree | pass T: tree stage -233 to -170 ps (TNS -65.3 to -31.0 ns), hold stage -232 to -160 ps; at global route before repair -570 to -627 ps, TNS -269 to -212 ns | `runs/clock_gate_drive.rst` |
| register arrays mapped to a register per entry before synthesis | RTL match from 4,946 registers differing or not compared to a pass on the synthesized netlist, its scan database and pass U's detailed placement; 160,217 to 159,686 cells | `runs/rtl_match.rst` |

## Passes T and U, placement to global route

Both were built from synthesis on a new machine, 8 threads a stage; pass T
is pass S's netlist with x5 clock gates, pass U this commit's RTL and flow
(`runs/runs.rst`, `runs/clock_gate_drive.rst`, `runs/rtl_match.rst`).

| stage | pass T | pass U |
|---|---|---|
| synthesis | 160,217 cells | 159,686 cells; RTL match passes (run alone); gate-level runs pass but `workload` (the rate), with the detailed placement's netlist as the final one |
| detailed placement | setup -218 ps, TNS -104.4 ns; 49,061 um2 | setup -190 ps, TNS -100.4 ns; 48,936 um2; RTL match passes (run alone) |
| clock tree | 498 gates at x5, 144 delay buffers; setup -170 ps, TNS -31.0 ns; hold TNS -164.1 ns | 527 gates at x5, 129 delay buffers; setup -160 ps, TNS -50.1 ns; hold TNS -143.6 ns |
| hold | setup -160 ps, TNS -27.5 ns; hold TNS -0.09 ns; 54,098 um2 | setup -160 ps, TNS -48.1 ns; hold TNS -0.08 ns; 53,890 um2 |
| global route, before its repair and hold sessions | overflow 3,672; setup -627 ps, TNS -211.5 ns; hold TNS -60.5 ns | overflow 4,466; setup -678 ps, TNS -197.9 ns; hold TNS -35.5 ns; 3,094 slew misses |
| detailed route | stopped in iteration 0 beside pass U (26,678 violations at 30%) | not started |

## Pass S, placement to sign-off

This commit's RTL with the flow of commit b7ef01d (slang frontend, flat
synthesis), 8 threads a stage and 10 for detailed routing (`runs/runs.rst`, `runs/signoff_fourth.rst`,
`runs/signoff_fifth.rst`).

| stage | result |
|---|---|
| synthesis | 160,217 cells; 150,628 in the size check; gate-level runs pass but `workload` (the rate) |
| detailed placement | setup -218 ps, TNS -104.4 ns; 49,061 um2 |
| clock tree | setup -233 ps, TNS -65.3 ns; hold TNS -185.2 ns before the hold stage |
| hold | setup -232 ps, TNS -58.6 ns; 19,762 delay cells; hold TNS -0.04 ns; 54,258 um2 |
| global route, before its repair and hold sessions | overflow 3,694 (M2 1,300) against 1,394 on pass Q; setup -570 ps, TNS -269.3 ns; hold TNS -32.4 ns; 2,337 slew misses; 3.43 m of wire |
| detailed route, from the global route before its sessions | one metal spacing on M6 after iteration 30 (89,555 after iteration 0, 1,157 after 3, 1 from 11 on); 2 h 23 min, 43.9 GB at peak; 2.96 m of wire |
| fill and final database, without the ECO stage | setup -586 ps, TNS -443.6 ns; hold -104 ps at SS, -101 ps at FF, TNS -41.4 ns; 4,015 slew misses (flow's own report, extracted); 3 and 9 minutes, the GDS 8 more |
| ECO stage, beside the sign-off run on 4 threads | repair -586 to -532 ps, setup pass to -379 ps, 5,114 hold cells; 7,369 cells and 14,216 nets to route again; stopped by a memory guard at 46.4 GB in the detailed route's first iteration; no ECO database |
| views | abstract, netlist, parasitics, Liberty at SS and FF, SDC of both modes, 23 minutes beside the sign-off run |
| whole sign-off | 2 h 3 min, SIGNOFF FAIL (LVS failed only on its stale pending row, which is removed); LVS, DRC, equivalence, crossings, macros and the structural checks pass; netlist simulation passes but `workload`; slack, electrical, clocks, RTL match, power and IR drop open (`runs/signoff_fifth.rst`) |

## Pass Q, placement to sign-off

The RTL of commit d707c6c with this commit's flow, 8 threads a stage and 10
for detailed routing (`runs/grt_tenth.rst`, `runs/route_fourth.rst`).

| stage | result |
|---|---|
| detailed placement | setup -205 ps, TNS -51.2 ns; 49,178 um2 |
| clock tree | setup -111 ps, TNS -21.8 ns; hold TNS -151.0 ns before the hold stage |
| hold | setup -102 ps, TNS -16.5 ns; 18,069 delay cells; 54,077 um2 |
| global route | overflow 1,394; setup -496 ps, TNS -138.9 ns; hold TNS -58.8 ns; 2,382 slew misses |
| detailed route | one short to VDD after iteration 30, 2 h 0 min; 2.79 m of wire |
| fill and final database, without the ECO stage | setup -524 ps, TNS -251 ns; hold -186 ps at FF, TNS -60.1 ns; 4,015 slew misses (flow's own report, extracted) |
| ECO stage | 7,054 new, resized or moved cells (5,228 hold cells) and 12,906 nets to route again; the first run stopped in the detailed route with DRT-1231; the second and third ran out of memory in the route's first iteration (26,408 violations at 30%, 46.7 GB); no ECO database |
| final database, GDS and views from the fill stage | 28 min together |
| whole sign-off | 2 h 0 min; SIGNOFF FAIL: RTL match, routing and LVS fail (the netlist fault and the one short); netlist simulation, slack, electrical, clocks, power and IR drop open (`runs/signoff_fourth.rst`) |

## Third pass, placement to sign-off

The stages after placement ran on the netlist of commit 673d1ff at 8
threads (detailed routing at 10), with the flow scripts of commit 5bdecb3.
Each stage's figures are in `runs/runs.rst` and `runs/route_third.rst`.

| stage | result |
|---|---|
| detailed placement | setup -297 ps, TNS -424 ns; 48,962 um2 of cells |
| clock tree | registers 307 to 688 ps after the pin; 125 delay buffers; setup -315 ps |
| hold | 13,398 delay cells, 207,448 cells; hold TNS -0.47 ns left where setup leaves no room |
| global route | overflow 987; setup -667 ps, TNS -619 ns; 7,395 slew misses |
| detailed route | no violation after iteration 29, 3 h 22 min; 2.47 m of wire |
| fill and final database | setup -800 ps, TNS -701 ns; hold TNS -4.3 ns; 8,674 slew misses (flow's own report, extracted) |
| GDS and views | GDS, abstract LEF cut to the L, Liberty at SS and FF (one corner a session), netlist, SPEF, SDC of both modes |
| sign-off | 2 h 8 min; LVS, equivalence, RTL match, crossings, placement, routing, grid, macros, antenna, corners and parasitics pass; setup -800 ps and hold -63 ps at the worst corners, 8,664 slew misses, 259 V1.S.3 DRC markers; power and IR drop give no figure while the workload run fails on the rate; the rest in `signoff/pending` |

The whole run ended with SIGNOFF FAIL, as the pending list still described
the second pass; the list now describes this run, and `runs/signoff.csv`
holds the figures that it recorded. The final database was written from the
fill stage. The ECO stage (repair, setup on the worst 1% of endpoints, hold, and an
incremental route of the changed nets) was started on the fill stage's
database after it, changed 7,970 cells and 16,952 nets, and was stopped in
its incremental global route after about 1 h 40 min.

## What is open

* RTL match. On pass S's routed database the sign-off command's RTL match
  left 590 RTL and 294 netlist registers without a partner and 4,881
  registers differing or not comparable (`runs/signoff_fifth.rst`). The
  cause was synthesis: its memory passes widened two-entry register arrays
  into one word named after entry 0, so the flip-flops carried the wrong
  entry's names. This commit maps every array to a register per entry before
  synthesis, and the check run alone passes 7 of 7 on pass U's synthesized
  netlist and detailed placement (`runs/rtl_match.rst`). No routed database
  of the new netlist exists, so the pending row stays, and the bench, the
  gate-level runs and the equivalence check have not run on that netlist
  in a whole sign-off.
* Throughput. The workload run measures 34.7 cycles per block against 32.
  Four attempts took it from 36.25 to 34.71; the fourth, a second first-row
  pair per direction, gave 34.79 and was not kept. The half ring holds the
  input until the inner half row of the quarter row before has all its
  results, which takes at least 2,112 cycles of rounds against the 2,048 that
  the ring admits, and the ring fills its macro (`runs/workload_rate4.rst`).
  The target stays listed with its best figure. Coverage, mutants, netlist
  simulation of `workload`, power and IR drop wait on it.
* Routing. Pass S routes to one metal spacing violation on M6 beside the
  half color level macro (the window's `net6141`) from 3,694 overflow at
  global routing, in 2 h 23 min; the routing check stays open on it
  (`runs/signoff_fifth.rst`). Pass Q routed: from 1,394 overflow at global routing (about 900
  of the congestion report's 1,092 units at the band's centre, x 100 to
  160 um, y 55 to 140 um, where the broadcast selects meet the engines) the
  detailed route ended after 2 h with one short to VDD at the west end of
  the band (`runs/route_fourth.rst`). The west end (x 0 to 60 um, y 180 to
  240 um) held most of the late iterations' violations: the vector store,
  the search core's own logic and the warp sit there at the placer's
  ordinary density but with about 13 pins per square micron, beside the 72
  stream pins, which the pin placer packs into two groups of 3.5 and 4.6 um.
  The route starts from the global route before its repair and hold
  sessions, so the routed database lacks their repair, which the ECO stage
  must make up. The broadcast's structure at the centre (the selects spread
  towards their sources, or copies of the broadcast registers beside groups
  of engines) is not changed; the size margin of 906 cells cannot take the
  copies as it stands.
* ECO. The ECO stage has never completed. On pass S, beside the sign-off
  run on 4 threads, its repair took the worst setup from -586 to -532 ps and
  its setup pass to -379 ps, and it added 5,114 hold cells; 7,369 cells and
  14,216 nets went back to the router, and a guard stopped it when the
  machine's memory in use reached 46.4 GB in the route's first iteration
  (the sign-off run held about 20 GB). On pass Q, alone on 10 threads, it
  stopped on pins without access points (DRT-1231) and then on memory
  (`runs/route_fourth.rst`). Setup (-586 ps), hold (-104 ps) and 3,998 slew
  misses on pass S's routed database wait on it, and it must run with the
  machine to itself.
* Clock gates. Up to pass S the clock gates kept the x1 drive that
  synthesis gives them, and on pass S's routed database the worst hold path
  (-104 ps at SS) was a quarter window row shift whose capture row's gate
  drove 18.3 fF at 233 ps of slew (`runs/signoff_fifth.rst`); clock slew
  reached 355 ps at TT on 1,821 register clock pins. The tree stage now
  swaps every gate to x5 before the tree is built (`runs/clock_gate_drive.rst`):
  the tree and hold stages gained 60 to 70 ps and half their setup TNS, but
  pass T's global route read -627 ps against pass S's -570 ps before repair,
  and its route was stopped in the first iteration, so the gates' effect on
  routed hold, clock slew and skew is not measured.
* Ungated register tree. At pass T's global route the 3,593 registers
  outside any gate sit 587 to 819 ps after the pin against 479 to 741 ps for
  the 40,100 behind gates; both medians are near 600 ps, and the late tail is
  the ungated tree, which spans the whole L with branch buffers driving 41
  to 44 fF at 106 ps each. The worst path at that stage runs from such a
  register (`arm_stripe_start`, 836 ps) into a gated warp register (547 ps)
  (`runs/clock_gate_drive.rst`).
* Routed timing against placed timing. On pass Q the long nets of the search
  core carry two to three times their placement estimate of wire in the
  global route and after extraction (the worst setup paths each cross one or
  two of them), and the clock tree's latency rose from about 604 ps at the
  tree stage to 840 ps extracted, with single tree nets of 150 ps and store
  leaf nets that spread their registers over 185 ps (`runs/signoff_fourth.rst`).
  Placed slack (-205 ps) therefore says little about routed slack (-524 ps
  before any repair); on pass S it was -218 ps placed and -586 ps routed.
* Hold cells against setup. A pin whose setup slack has no room for its
  hold cells now gets them on its short path's own branch; on pass Q the
  global route's hold session still held back 202 and 41 pins, and its hold
  TNS is -2.76 ns (worst -93 ps at FF, a scheduler register). The sign-off
  hold target is not met by the flow's figures.
* Hold cells. The hold stage's database holds 14,419 delay cells on pass J,
  13,600 on pass L, 15,297 on pass P and 18,069 on pass Q, about 6,500 of
  them on the quarter windows' row-to-row shifts. In pass Q's blocks each
  row's tree below its gate is two buffers deep, but the rows' gates part at
  the tree's leaves or above and the shift has only the flip-flop's 30 ps
  clock-to-output, so a row-to-row path misses by about 1 ps before the
  flow's 10 ps margin; the cells now sit between the block's columns. The
  global route's hold session added 5,394 more on pass Q (2,593 on pass P);
  where they went was not read.
* Setup timing. On pass P the vector propagation path into the scheduler
  has left the worst groups. The worst placed paths are now the filter's
  new enable flops, which take the step logic across the filter (17 to 18
  cells and up to 307 ps of wire), and the filter's column registers into
  its box sums (28 cells, -196 to -213 ps from the tree on). A shared
  three-column box sum brought the filter's worst path from 713 to 668 ps
  per unit but cost 475 cells, more than the size margin allowed at the time
  (`runs/timing_filter_paths.rst`). The placed target (about 5% of the
  period) is not met (pass Q -205 ps and pass P -279 ps at detailed
  placement; on pass Q the worst group at the hold stage is the select's
  `best_q` into its running minimum, -102 ps). The select's
  picked fields into the scheduler's queue entries (-191 ps at pass P's
  detailed placement) run through a select branch that the schedule never
  takes in the cycle of the pick, which the search unit bench checks; no
  timing exception has been written for it.
* Clock latencies move between the tree and global routing: on pass F the
  window's extraction register was clocked 478 ps after its own gate at
  global routing, against at most 724 ps of register latency after the tree.
  The placed worst paths vary by up to about 100 ps between passes of equal
  RTL (pass J -212 ps, K -241 ps, L -204 ps at detailed placement).
* Repeatability. With the slang frontend the checkout's path appears only in
  the synthesized netlist's `src` attributes, no longer in names (the
  Verilog frontend wrote it into function result wires); the stages after
  synthesis were not compared across checkout paths.
* Size. The size check passes with 2,372 cells to spare on pass S
  (150,628 of 153,000; 152,094 on pass P); an RTL change moves the mapping of
  untouched modules by up to about 900 cells (`runs/area_margin.rst`,
  `runs/timing_filter_paths.rst`).
* Clock tree skew: 256.4 ps on pass S's routed database against the
  project's 100 ps, registers 509.7 to 766.1 ps after the pin with extracted
  wires, the latest the first quarter window's reference rows (316.3 ps on
  pass Q, 198.9 ps on the third pass).
* DRC: pass S's GDS has no judged marker in the 240 of 1,196 windows the
  deck ran on, as pass Q's; the other windows were not run.
* Mutants give no figure: the sign-off command's run of `workload` without a
  mutant fails on the rate. Its mutated netlist now builds, where on every
  earlier RTL it stopped on a syntax error (`signoff/pending`).
* RTL freeze is not declared.

Every miss stands in `signoff/pending` with its figure.

## Use

The project needs the machine's `signoff` command (the sign-off), ORFS with
OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, directed bench (through coverage) and mutants through `signoff`, the four-state reset check, the flow through placement with its checks, the early sign-off run and the floorplan check |
| `make model` | the reference model's self-check, the test cases and the schedule model |
| `make bench` | the bench on the RTL through `signoff` |
| `make dplace` | the flow through detailed placement |
| `make grt-repair` | the global route's repair and hold sessions, for the timing at global route; the route stage does not read them |
| `make gds`, `make views` | the flow to the final database and GDS, and the hand-off views (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode) |
| `make signoff` | the flow to GDS with the views, the whole `signoff` run and the project's own checks |
| `make placement-image` | the placement picture in `runs/` from the hold stage's database |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, the directed bench, the reset and scan benches and unit benches |
| `model/` | the bit-exact reference model, the case generator and the schedule model |
| `tests/cases/` | generated test cases |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table, run records and layout pictures |
