# luma_fusion

The luma fusion engine of a dual-camera phone ISP: it aligns a rectified mono
image to its color partner by a hierarchical block search, warps the mono
image onto the color grid and transfers its detail into the color luma with
a 5x5 guided filter weighted by the match confidence. It is one flat ASAP7
block at 1.0 GHz with ten single-port SRAM macros on an L-shaped outline.

![placed design](runs/placement.png)

The picture shows the legalized placement of run `flow_fourth` (an older
netlist): the mono ring wall on the west edge, the color ring wall under the
notch, the level and filter macros in the arm and the notch left empty.

**Status: not signed off.** The RTL is complete and its output is bit-exact
to the reference model in every run. The sustained workload misses the block
rate (35.6 cycles per block against 32), the cell count is far above the plan,
and setup misses at SS. The flow has stages through detailed routing, fill,
GDS and the hand-off views, but no run has finished detailed routing yet, so
no GDS, view or whole sign-off run exists.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| standard cells (synthesis) | about 51,000; size check at most 153,000 | 187,198 | CI pipeline on commit ce4b202 |
| cycles per full-level block | at most 32 | 35.55 | bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | bit-exact in every run; 9 of 10 bench runs and 10 of 11 directed runs pass | bench, this commit |
| setup slack at SS, placed | within about 5% of 1.0 ns | -1,592 ps before repair; -244 ps after repair and legalization (2,686 failing endpoints) | CI pipeline on commit ce4b202, taken on through detailed placement |
| utilization over the L | 54% at start | 54.3% placed | CI pipeline on commit ce4b202 |
| outline | about 196 x 344 um, NE quarter notched | 259.8 x 455.8 um (sized from the netlist) | CI pipeline on commit ce4b202 |
| scan | 16 chains on `core_clk`, one on `apb_clk` | 41,364 flops in chains of 2,570 or 2,571 and 240 | CI pipeline on commit ce4b202 |
| four-state reset check | no unknown control output | pass | CI pipeline on commit ce4b202 |
| SLVT share | at most 32% of cells | 14.4% | hold stage, netlist of commit aade1b3 |
| slice displacement | within 1 um on the routed database | 0.000 um after the clock tree; not routed | clock tree stage, netlist of commit aade1b3 |
| static IR drop, DRC, LVS | per the limits | not run | none |

## First pass after placement

The stages after detailed placement ran on the netlist of commit aade1b3
(153,623 cells, before the work on the review cases, the rate and the RTL
timing), at 8 threads. The figures are in `runs/runs.rst` and the records
named below.

| stage | result | record |
|---|---|---|
| clock tree | `core_clk` reaches its registers 347 to 853 ps after the pin; the nested clock gates spread it by 506 ps; setup -237 ps | `cts_tree.rst` |
| hold | total hold slack over SS and FF -1,429 ps after scripted delay cells; 193,909 cells | `hold_scripted.rst` |
| global route | overflow 220; setup -492 ps, TNS -1,418 ns | `grt_congestion.rst` |
| detailed route | 73,116 violations after the first iteration and 15,237 after the second; not finished | `route_first.rst` |
| own checks | scan shift passes on all 17 chains; SLVT 14.4%; slice registers on their sites (0.000 um); clock skew 216.5 ps against 100 ps (after the tree, not routed) | `signoff/pending` |

Fill, the ECO stage, the final database, GDS, the views and the whole
sign-off run follow detailed routing in `make signoff` and have not run.

## What is open

* Throughput. The workload run measures 35.6 cycles per block. The engines
  load operands in 89% of the cycles, against the 97% that 32 cycles need,
  because refinement rounds wait for their rows, above all at the half
  level. The half ring also holds the input in every quarter row
  (`runs/workload_rate.rst`, `runs/workload_rate2.rst`).
* Area. 187,198 cells against about 51,000 planned. The guided filter, the
  search window with its two quarter banks per direction, the scheduler and
  the vector store (which also keeps the `mc` vectors for the agreement at the
  displaced block) are each several times their planned size.
* Setup timing. After placement and repair the search window, the scheduler's
  row starts, the warp's shifter and the vector store read miss by up to about
  220 ps (`runs/timing_rtl.rst`).
* Mutants do not run (a fault of the sign-off command, see `signoff/pending`).
  The coverage check gives no figure while a run fails; without the two
  failing runs it measures 99.65% of lines and 98.51% of branches
  (`runs/coverage_first.rst`).
* Detailed routing, fill, GDS, the ECO stage, the hand-off views and the whole
  sign-off run have not been completed.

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
