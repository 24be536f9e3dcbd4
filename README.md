# luma_fusion

The luma fusion engine of a dual-camera phone ISP: it aligns a rectified mono
image to its color partner by a hierarchical block search, warps the mono
image onto the color grid and transfers its detail into the color luma with
a 5x5 guided filter weighted by the match confidence. It is one flat ASAP7
block at 1.0 GHz with ten single-port SRAM macros on an L-shaped outline.

![routed design](runs/layout.png)

The picture shows the routed database of the third pass (netlist of commit
673d1ff) without the supply mesh: the mono ring wall on the west edge, the
color ring wall under the notch, the level and filter macros in the arm and
the notch left empty.

**Status: not signed off.** The RTL is complete and its output is bit-exact
to the reference model in every run. The sustained workload misses the block
rate (34.7 cycles per block against 32) after four attempts, and setup misses
at SS. The cell count now passes the size check (151,508 against 153,000).
The routed database of record is still the third pass (netlist of commit
673d1ff), which ran through detailed routing, fill, GDS, the hand-off views
and the first whole sign-off run; its misses stand in `signoff/pending`.
Since then the RTL lost about 23,000 cells and gained input register slices,
and the flow gained port-register balancing, slew margins and an egress
placed at its pins. These went through global routing in trial passes only
(`runs/grt_fourth.rst`, `runs/grt_fifth.rst`); no pass after the third was
routed.

## Targets and results

The placed-and-routed figures marked "third pass" come from the netlist of
commit 673d1ff with the flow scripts of commit 5bdecb3 (`runs/route_third.rst`).
The figures marked "fifth pass" come from this commit's RTL and scripts
(commit 70aab83 for the RTL, `runs/grt_fifth.rst`); the CI pipeline
synthesizes and places this commit.

| target | limit | measured | run |
|---|---|---|---|
| standard cells, size check | at most 153,000 without buffers and ties (1.5 times the planned 102,000) | 151,508 (161,277 at synthesis): pass | `signoff run --only size`, fifth pass |
| cycles per full-level block | at most 32 | 34.71 after four attempts | bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | bit-exact in every run; every top bench run but `workload` and 10 of 11 directed runs pass | bench, this commit |
| bench simulation time | 40 s for all runs | 29.9 s of simulation as the sign-off command reports it | CI pipeline on a clean clone of commit f3dcf96 |
| coverage | 90% of lines and branches | 99.65% of lines and 98.51% of branches, from the coverage data of all runs; the check gives no figure while a run fails | commit 7550078 (`runs/coverage_first.rst`) |
| setup slack at SS, placed | within about 5% of 1.0 ns | -222 ps (TNS -109 ns) after repair and legalization | flow, fifth pass |
| setup slack at SS, global route | 0 | -845 ps (TNS -660 ns), 4,618 slew misses | flow, fifth pass |
| global route overflow | 0 | 12,431, at the bottom of the arm and at the centre | flow, fifth pass |
| detailed route | no violation | none after iteration 29 (3 h 22 min on 10 threads) | flow, third pass |
| setup and hold at the final database, flow's report | 0 | setup -800 ps (TNS -701 ns) at SS, hold TNS -4.3 ns, 8,674 slew misses, without the ECO stage | flow, third pass |
| utilization over the L | 54% at start | 47.0% of the free L at detailed placement and 52.2% routed | own check, third pass |
| outline | about 196 x 344 um, NE quarter notched | 257.1 x 451.4 um (sized from the netlist) | flow, fifth pass |
| scan | 16 chains on `core_clk`, one on `apb_clk` | the shift simulation passes through all 17 chains of the routed database | own scan-shift check, third pass |
| four-state reset check | no unknown control output | pass | this commit |
| SLVT share | at most 32% of cells | 17.8% (routed database) | own check, third pass |
| clock skew | project's limit 100 ps | 198.9 ps, registers 488 to 687 ps after the pin with extracted wires: fails | own check, third pass |
| port registers around their mean arrival | 50 ps (the sign-off's window) | 22.5 ps (206 registers) by placement estimates after balancing; 89.5 ps at SS with extracted wires on the third pass, before balancing | flow, fifth pass; sign-off, third pass |
| slice displacement | within 1 um on the routed database | 0.000 um for all 7,214 slice registers | own check, third pass |
| setup slack, sign-off | 0 in every mode and corner | -800 ps at SS (5,887 endpoints, TNS -706 ns), -407 ps at TT, -189 ps at FF | whole sign-off run, third pass |
| hold slack, sign-off | 0 in every mode and corner | -39 ps at SS, -55 ps at TT, -63 ps at FF (scan inputs in the store); -55 ps in shift at SS from `core_rst_n` | whole sign-off run, third pass |
| slew and capacitance | Liberty's and the SDC's limits | 8,664 slew and 16 capacitance misses at SS | whole sign-off run, third pass |
| DRC | no class of error beyond a stock block's | 259 markers of V1.S.3 (via corner spacing) in the 240 windows the deck ran on | whole sign-off run, third pass |
| LVS, equivalence, RTL match, structure, crossings, placement, routing, grid, macros, antenna, corners, parasitics, SDC, exceptions | pass | pass; structure and crossings after configuration fixes, each run again alone on the same database | whole sign-off run, third pass |
| netlist simulation | every bench run | every run but `workload` (the rate) on the synthesized and the final netlist, from three random starts and all ones | whole sign-off run, third pass |
| power and IR drop | per the limits | no figure: the activity comes from the `workload` run on the final netlist, which fails on the rate | whole sign-off run, third pass |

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

* Throughput. The workload run measures 34.7 cycles per block against 32.
  Four attempts took it from 36.25 to 34.71; the fourth, a second first-row
  pair per direction, gave 34.79 and was not kept. The half ring holds the
  input until the inner half row of the quarter row before has all its
  results, which takes at least 2,112 cycles of rounds against the 2,048 that
  the ring admits, and the ring fills its macro (`runs/workload_rate4.rst`).
  The target stays listed with its best figure. Coverage, mutants, netlist
  simulation of `workload`, power and IR drop wait on it.
* Routing. Global routing overflows where the two slice groups meet the
  select and the store (x 80 to 140 um, y 40 to 120 um), mostly on the
  window's nets: 987 on the third pass and 1,867 on the fourth. On the
  fifth pass the bottom of the arm, where the vector store's entries sit
  beside the warp, overflowed as well, and the total rose to 12,431; the
  cause was not traced (`runs/grt_fifth.rst`). The store's placement, the
  window's broadcast rows and the centre's floorplan need rework before
  detailed routing.
* Setup timing after global routing: -845 ps (TNS -660 ns) on the fifth
  pass. Clock nets detour through the congested regions, and the registers'
  arrivals then spread (hold on scan inputs fell to about -230 ps on a trial
  pass).
* Repair after global routing has no working form yet: `repair_design` with
  routed parasitics was too slow, and buffer insertion inside an incremental
  route crashed the legalizer (`runs/grt_fourth.rst`, `runs/grt_fifth.rst`).
* Clock tree skew (198.9 ps on the third pass against 100 ps) and clock slew
  on the store's entry registers (265 ps at TT), where the leaf nets were
  routed with detours on M2 and M3.
* DRC: the M2 end-caps for V1.S.3 have not been through routing and the deck.
* Mutants do not run (a fault of the sign-off command, see `signoff/pending`).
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
| `make gds`, `make views` | the flow to the final database and GDS, and the hand-off views (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode) |
| `make signoff` | the flow to GDS with the views, the whole `signoff` run and the project's own checks |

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
