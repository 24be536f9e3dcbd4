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
rate (34.7 cycles per block against 32), the cell count is far above the
plan, and setup misses at SS. The third pass of the flow (netlist of commit
673d1ff) ran from placement through detailed routing; detailed routing ended
with no violation, and fill, the final database, GDS, the hand-off views and
the first whole sign-off run followed. The final database misses setup by
800 ps at SS and the project's clock skew limit, and the sign-off run lists
the misses in `signoff/pending`.

## Targets and results

The placed-and-routed figures come from the netlist of commit 673d1ff with
the flow scripts of commit 5bdecb3 (`runs/route_third.rst`). The RTL of this
commit differs from that netlist by the scheduler's round ranking, the split
clock gates, the gate enables from flip-flops and the store, select and warp
path changes (`runs/workload_rate3.rst`, `runs/clock_gates.rst`,
`runs/gate_enables.rst`, `runs/timing_grt.rst`); the CI pipeline synthesizes
and places this commit's RTL.

| target | limit | measured | run |
|---|---|---|---|
| standard cells (synthesis) | about 51,000; size check at most 153,000 | 184,391 (180,625 at commit 673d1ff) | CI pipeline on a clean clone of this commit |
| cycles per full-level block | at most 32 | 34.71 | bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | bit-exact in every run; every top bench run but `workload` and 10 of 11 directed runs pass | bench, this commit |
| bench simulation time | 40 s for all runs | 17.8 s of simulation as the sign-off command reports it (the bench check takes about 100 s with its builds) | bench, this commit |
| coverage | 90% of lines and branches | 99.65% of lines and 98.51% of branches, from the coverage data of all runs; the check gives no figure while a run fails | commit 7550078 (`runs/coverage_first.rst`) |
| setup slack at SS, placed | within about 5% of 1.0 ns | -297 ps (TNS -424 ns) after repair and legalization | flow, netlist of commit 673d1ff |
| setup slack at SS, global route | 0 | -667 ps (TNS -619 ns), 7,395 slew misses | flow, netlist of commit 673d1ff |
| detailed route | no violation | none after iteration 29 (3 h 22 min on 10 threads) | flow, netlist of commit 673d1ff |
| setup and hold at the final database, flow's report | 0 | setup -800 ps (TNS -701 ns) at SS, hold TNS -4.3 ns, 8,674 slew misses, without the ECO stage | flow, netlist of commit 673d1ff |
| utilization over the L | 54% at start | 54.3% placed (cells and macros over the L, CI pipeline on this commit); 47.0% of the free L at detailed placement and 52.2% routed (third pass) | own check |
| outline | about 196 x 344 um, NE quarter notched | 259.8 x 455.8 um (sized from the netlist) | flow |
| scan | 16 chains on `core_clk`, one on `apb_clk` | chains of 2,591 or 2,592 flops and 240 on the CI placement of this commit, ordered by clock net; the shift simulation passes through all 17 chains of the routed database (third pass) | floorplan check and own scan-shift check |
| four-state reset check | no unknown control output | pass | this commit |
| SLVT share | at most 32% of cells | 17.8% (routed database, third pass) | own check |
| clock skew | project's limit 100 ps | 198.9 ps, registers 488 to 687 ps after the pin with extracted wires (routed database, third pass): fails | own check |
| slice displacement | within 1 um on the routed database | 0.000 um for all 7,214 slice registers (routed database, third pass) | own check |
| global route overflow | 0 | 987 (336 of the report's 584 units where the window, select and store meet) | flow, netlist of commit 673d1ff |
| setup slack, sign-off | 0 in every mode and corner | -800 ps at SS (5,887 endpoints, TNS -706 ns), -407 ps at TT, -189 ps at FF | whole sign-off run, third pass |
| hold slack, sign-off | 0 in every mode and corner | -39 ps at SS, -55 ps at TT, -63 ps at FF (scan inputs in the store); -55 ps in shift at SS from `core_rst_n` | whole sign-off run, third pass |
| slew and capacitance | Liberty's and the SDC's limits | 8,664 slew and 16 capacitance misses at SS | whole sign-off run, third pass |
| DRC | no class of error beyond a stock block's | 259 markers of V1.S.3 (via corner spacing) in the 240 windows the deck ran on | whole sign-off run, third pass |
| LVS, equivalence, RTL match, structure, crossings, placement, routing, grid, macros, antenna, corners, parasitics, SDC, exceptions | pass | pass; structure and crossings after this commit's configuration fixes, each run again alone on the same database | whole sign-off run, third pass |
| netlist simulation | every bench run | every run but `workload` (the rate) on the synthesized and the final netlist, from three random starts and all ones | whole sign-off run, third pass |
| power and IR drop | per the limits | no figure: the activity comes from the `workload` run on the final netlist, which fails on the rate | whole sign-off run, third pass |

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
its incremental global route after about 1 h 40 min; the repair it attempted
now runs in the global route stage, before detailed routing.

## What is open

* Throughput. The workload run measures 34.7 cycles per block against 32.
  Three attempts, each from traces, took it from 36.25 to 34.71; the engines
  now load operands in 90% of the cycles against the 97% that 32 need. The
  outer half phase is limited by the search queue: a direction's next outer
  half job fetches its rows only after the round ahead of it starts. The
  next step is an architecture change (a second first-row pair and queue
  entry per direction, or one fetch for two neighbouring half blocks)
  (`runs/workload_rate.rst`, `runs/workload_rate2.rst`,
  `runs/workload_rate3.rst`).
* Area. 184,391 cells against about 51,000 planned and the size check's
  153,000. The guided filter, the search window, the scheduler and the
  vector store are each several times their planned size
  (`runs/area_filter.rst`).
* Clock tree. On the routed netlist the tree reaches the registers 307 to
  688 ps after the pin; the large gates' clock pins led the registers that
  launch their enables by up to 342 ps. This commit splits every gate above
  about 256 registers and takes every gate enable but the warp's, the
  ingress's and the egress's from flip-flops; a trial tree on the split RTL's
  placement gave 268 to 591 ps. Neither change has been through the clock
  tree stage yet (`runs/clock_gates.rst`, `runs/gate_enables.rst`).
* Setup timing. At global route 5,582 endpoints missed, 3,999 of them in the
  search window on the level word to extractor to row paths, whose logic
  alone takes about 309 ps; fixing them needs an extraction cycle that moves
  the scheduler's row timing. The global route stage had no repair, so 7,395
  slews were left to detailed routing; it now repairs with the routed lengths
  (`runs/route_third.rst`, `runs/timing_grt.rst`).
* Routing. Global routing left 987 overflow where the window, select and
  store meet; the placed design had none there, so the tree, repair and hold
  cells fill it (`runs/route_third.rst`).
* Mutants do not run (a fault of the sign-off command, see `signoff/pending`).
  The coverage check gives no figure while a run fails.
* Sign-off of the routed database: setup misses by 800 ps at SS and hold by
  63 ps at FF, 8,664 pins miss the slew limit, port registers lie up to
  89.5 ps from their mean arrival, the tree skew is 198.9 ps against 100 ps,
  and DRC finds V1.S.3 via spacing markers. Power and IR drop give no figure
  while the workload run fails on the rate (`signoff/pending`).
* Global routing overflow is still started into detailed routing; the next
  pass should start from this commit's RTL and scripts and judge it at global
  route.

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
