# luma_fusion

The luma fusion engine of a dual-camera phone ISP: it aligns a rectified mono
image to its color partner by a hierarchical block search, warps the mono
image onto the color grid and transfers its detail into the color luma with
a 5x5 guided filter weighted by the match confidence. It is one flat ASAP7
block at 1.0 GHz with ten single-port SRAM macros on an L-shaped outline.

![routed design](runs/layout.png)

The picture shows pass V's final database (the RTL and flow of this
commit, the fill stage's database without the ECO stage, 148 route
violations left), drawn by `flow/scripts/layout_image.tcl` without the
supply mesh, the notch left empty.

## Status

**Not signed off.** This commit's RTL mends the stripe pairing at a tag lag
of exactly 32, the end of a 255-unit stripe, the settings across a core
reset and across both resets, and the stability of the crossing words
across a reset of their source. Its detailed placement, tree, hold and ECO
stages hand slice registers that a repair sized over a fixed cell to the
legalizer, as the global route's sessions did. Each RTL repair has a run of the project's
benches that fails on the RTL before it and passes after it
(`runs/pairing_reset_repairs.rst`). Every RTL run that compares the output
is bit-exact to the reference model.

Pass V, this commit's RTL and flow, reaches the global route (overflow
3,318, setup -667 ps before the stage's repair). Its detailed route, run in
full from that database, ended after its last iteration (30) with 148 violations, all of them in
one spot of about 33 by 25 um at the band's centre. Its fill stage's
database, taken as final without the ECO stage, reads setup -784.5 ps and
hold -155.6 ps in the flow's report (`runs/pass_v.rst`). The RTL match
passes on its detailed placement, and its synthesized and placed netlists
pass every gate-level run but `workload`. It has not been taken through the
ECO stage or signed off whole: the route alone took 5 h 9 min of one
working session. The last
whole sign-off run is pass S (RTL of commit 096757f,
`runs/signoff_fifth.rst`): SIGNOFF FAIL. The rows of `signoff/pending` for
gatesim, routing, power, ir, slack, clocks, electrical, goals and
clock-skew describe that run; the rows for bench, coverage, mutants and
size describe this commit, and the rtl row both.

Closed on this commit: the design, bench (but the rate), four-state reset,
crossing and long directed checks, which CI runs. Open: the block rate
(about 38.5 cycles per block at worst against 32), the size (149,090 cells in the
size check against 76,500), and every layout and sign-off target below that
pass S missed; pass V's routed database has to be taken through the ECO
stage and signed off.

## Targets and results

"This commit" means the RTL and flow of this commit. Pass V is this
commit's RTL and flow built from synthesis; pass S is the RTL of commit
096757f with the flow of commit b7ef01d, routed and signed off whole
without the ECO stage (`runs/signoff_fifth.rst`). Older passes are in
`runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| standard cells as placed | about 51,000 (the size check allows 76,500 synthesized cells without buffers and ties) | missed: 149,090 in the size check, 158,530 at synthesis, 196,959 placed after the hold stage; the outline grew from the planned 196 x 344 um to 257.4 x 451.4 um | `signoff run --only size` and the flow, pass V |
| cycles per full-level block | at most 32 | missed: about 38.5 at worst, on uniform noise (37.65 to 38.50 on 32 noise image pairs, 512-line stripe, between the first beats of mono lines 64 and 496; 39.90 to 40.67 over whole stripes with fill and drain); 35.04 to 35.62 on textured scenes shifted by 20 pixels and 34.98 on flat images (37.65 to 38.19 over whole stripes); `workload` reads 34.71 on its 128-line case (block rows 4 to 12); four attempts (`runs/workload_rate4.rst`) | directed `content_rate` (`runs/content_rate_spread.rst`) and bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run, this commit |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | every run of both benches is bit-exact; all pass but `workload`, `content_rate` and `filter_rate` (the rate) | bench, directed bench and long cases, this commit |
| bench simulation time | 40 s for all runs | missed: the directed bench alone takes about 64 s of Verilator time; `tallest_end` (100 s) and `tag_catch_up` (24 s) run outside the sign-off bench | `runs/pairing_reset_repairs.rst` |
| coverage | 90% of lines and branches | no figure while a run fails; 99.65% of lines and 98.51% of branches from all runs' data on commit 7550078 | `runs/coverage_first.rst` |
| netlist simulation | every bench run | pass V's synthesized netlist and its detailed placement's netlist pass every run but `workload` (the rate) from three random starts and all ones; the directed bench is not run on netlists. Pass S: the same on the synthesized and the final netlist | `signoff run --only gatesim`, pass V (`runs/pass_v.rst`); whole sign-off, pass S |
| setup slack at SS, placed | within about 5% of 1.0 ns | missed: -281 ps (TNS -138.7 ns) on pass V; -218 ps (TNS -104 ns) on pass S | flow |
| setup slack at SS, global route | 0 | missed: -667 ps (TNS -251.4 ns) on pass V before the stage's repair; pass S -570 ps (TNS -269.3 ns) | flow |
| global route overflow | 0 | missed: 3,318 on pass V; 3,694 on pass S | flow |
| detailed route | no violation | missed. Pass V: 148 violations after iteration 30 (27 shorts, 40 metal spacings, 61 end-of-line keep-outs and 20 cut spacings and rechecks; 5 h 9 min on 10 threads), all in one spot at the band's centre (x 120 to 153 um, y 107 to 132 um). Pass S: one metal spacing on M6 after iteration 30 (2 h 23 min on 10 threads). Both from the global route before its repair and hold sessions | flow |
| setup and hold at the final database, flow's report | 0 | missed. Pass V without the ECO stage: setup -784.5 ps (TNS -316.3 ns) at SS, hold -154.0 ps at SS and -155.6 ps at FF, 4,296 slew misses. Pass S without the ECO stage: setup -586 ps (TNS -443.6 ns) at SS, hold -104 ps at SS and -101 ps at FF | flow, passes V and S |
| utilization over the L | 54% at start | 47.4% of the free L at detailed placement and 55.1% routed on pass V (47.6% and 55.6% on pass S) | own check, pass V |
| outline | about 196 x 344 um, NE quarter notched | 257.4 x 451.4 um, sized from the netlist | flow, passes S and V |
| scan | 16 chains on `core_clk`, one on `apb_clk` | the shift simulation passes through all 17 chains of pass V's final database (15 of 2,731 bits and one of 2,732 on `core_clk`, 237 on `apb_clk`), as on pass S | own scan-shift check, pass V |
| four-state reset check | no unknown control output | pass | this commit |
| register crossings | the captured word is the one sent, also across a reset of its source | pass: 23,441 checks | `make crossing-check`, this commit |
| SLVT share | at most 32% of cells | 14.7% of pass V's final database (14.8% on pass S) | own check, pass V |
| clock skew | project's limit 100 ps | missed: 263.2 ps on pass V's final database (registers 495.3 to 758.5 ps after the pin, extracted, at SS); 256.4 ps on pass S | own check, pass V |
| port registers around their mean arrival | 50 ps (the sign-off's window) | missed: 139.8 ps at SS on pass S (56 of 199 registers beyond 50 ps) | whole sign-off, pass S |
| slice displacement | within 1 um on the routed database | 0.270 um at most (the register that the tree stage handed to the legalizer) for all 16,413 slice registers of pass V's final database; 0.000 um on pass S | own check, pass V |
| setup slack, sign-off | 0 in every mode and corner | missed: -586.2 ps at SS, -253.7 ps at TT, -96.3 ps at FF on pass S | whole sign-off, pass S |
| hold slack, sign-off | 0 in every mode and corner | missed: -103.8 ps at SS, -101.0 ps at FF on pass S | whole sign-off, pass S |
| slew and capacitance | Liberty's and the SDC's limits | missed: 3,998 slew and 13 capacitance misses at SS on pass S | whole sign-off, pass S |
| DRC | no class of error beyond a stock block's | pass S: no judged marker in the 240 of 1,196 windows the deck ran on | whole sign-off, pass S |
| LVS, equivalence, structure, crossings, placement, grid, macros, antenna, corners, parasitics, SDC, exceptions | pass | pass S: pass (whole sign-off). Pass V, by `signoff run --only` groups on its final database (no sign-off): equivalence, structure, crossings, placement, grid and macros pass, antenna N/A; routing and timing not finished, DRC and LVS not run | whole sign-off, pass S; groups, pass V (`runs/pass_v.rst`) |
| RTL match | pass | pass V: 7 of 7 on the detailed placement (run alone), with the gain converters' merged sign-extension registers listed as moved. Pass S: open (register arrays merged by synthesis, since mapped per entry) | `signoff run --only rtl`, pass V (`runs/pass_v.rst`); `runs/rtl_match.rst` |
| routing check | pass | pass S: open on its one metal spacing | whole sign-off, pass S |
| power and IR drop | per the limits | no figure: the activity comes from `workload` on the final netlist, which fails on the rate | whole sign-off, pass S |

## Pass V

Pass V is this commit's RTL with the flow of this commit, built from
synthesis on 8 threads a stage (`runs/pass_v.rst`, `runs/runs.rst`).

| stage | result |
|---|---|
| synthesis | 158,530 cells; 149,090 in the size check; gate-level runs pass but `workload` (the rate) |
| detailed placement | setup -281 ps, TNS -138.7 ns; 48,833 um2; RTL match passes (run alone, 7 of 7); both netlists pass every gate-level run but `workload` |
| clock tree | 544 gates at x5; setup -230 ps, TNS -76.3 ns; hold TNS -154.2 ns |
| hold | 17,209 delay cells; setup -230 ps, TNS -73.8 ns; hold TNS -0.07 ns; 53,806 um2, 196,959 cells |
| global route, before its repair and hold sessions | overflow 3,318 (M2 1,638, M4 784), most of it at the band's centre; setup -667 ps, TNS -251.4 ns; hold TNS -28.3 ns; 2,665 slew misses; 3.29 m of wire |
| detailed route, from the global route before its sessions | 148 violations after iteration 30 of 30, all in one spot at the band's centre; 5 h 9 min on 10 threads, 43.1 GB at peak; 2.84 m of wire, 2,958,756 vias; check_antennas finds nothing |
| fill and final database, without the ECO stage | setup -784.5 ps (TNS -316.3 ns) at SS; hold -154.0 ps at SS, -155.6 ps at FF (hold TNS -34.2 ns); 4,296 slew and 12 capacitance misses; 14.7% SLVT; the worst setup path crosses 406.3 ps of clock skew (the filter's `box_enable` into its own clock gate) |

## What is open

* Sign-off of this RTL. Pass V's detailed route ends with 148 violations in one spot at the band's centre; it has to be
  taken through the ECO stage, whose rerouting of the touched nets is the
  next step for that spot, and signed off whole. A full pass from synthesis
  takes longer than one working session on this machine (about 1 h 45 min
  to the global route, 5 h 9 min of detailed route on pass V, an hour of
  ECO and two of sign-off).
* Throughput. The block rate misses 32 cycles per block on every content
  measured, about 38.5 at worst on uniform noise. The half ring holds the input
  until the inner half row of the quarter row before has all its results,
  which takes at least 2,112 cycles of rounds against the 2,048 that the ring
  admits (`runs/workload_rate4.rst`). Coverage, mutants, power and IR drop
  give no figure while it fails.
* Size. The design is about three times the requirement's 51,000 standard
  cells, and the outline grew with it. No logic is removed for it.
* Routed timing and the ECO stage. On pass S the route started from the
  global route before its repair and hold sessions, and the ECO stage, which
  must repair the routed wires, never completed: setup -586 ps, hold
  -104 ps and 3,998 slew misses stand on its routed database
  (`runs/signoff_fifth.rst`).
* Clock tree. Skew of 263.2 ps on pass V's final database (256.4 ps on
  pass S); the registers
  outside any clock gate sit on one tree across the whole L and make the
  late tail of the latency (`runs/clock_gate_drive.rst`). Port registers
  spread 139.8 ps around their mean arrival against 50 ps.
* Global route overflow (3,694 on pass S, 3,318 on pass V), most
  of it at the band's centre where the broadcast selects meet the engines.
* The benches take longer than the 40 seconds that the sign-off command
  asks of all runs together.
* RTL freeze is not declared.

Every miss stands in `signoff/pending` with its figure.

## Use

The project needs the machine's `signoff` command (the sign-off), ORFS with
OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, directed bench (through coverage) and mutants through `signoff`, the four-state reset check, the crossing unit bench, the long directed runs, the flow through placement with its checks, the early sign-off run and the floorplan check |
| `make model` | the reference model's self-check, the test cases and the schedule model |
| `make bench` | the bench on the RTL through `signoff` |
| `make crossing-check`, `make long-cases` | the unit bench of the register crossings, and the directed runs too long for the sign-off bench |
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
