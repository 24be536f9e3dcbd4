# luma_fusion

The luma fusion engine of a dual-camera phone ISP: it aligns a rectified mono
image to its color partner by a hierarchical block search, warps the mono
image onto the color grid and transfers its detail into the color luma with
a 5x5 guided filter weighted by the match confidence. It is one flat ASAP7
block at 1.0 GHz with ten single-port SRAM macros on an L-shaped outline.

![placed design](runs/placement.png)

The picture shows the legalized placement of run `flow_fourth` (fourth
netlist): the mono ring wall on the west edge, the color ring wall under the
notch, the level and filter macros in the arm and the notch left empty.

**Status: not signed off.** The RTL is complete and its output is bit-exact
to the reference model on every bench case; one run fails, on the block rate. The flow reaches detailed placement. Area, throughput and setup timing are far from their targets
(table below). Nothing after detailed placement (clock tree, routing, GDS,
views) exists yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| standard cells (synthesis) | about 51,000, at most 153,000 | 153,623 | CI run of this commit |
| cycles per full-level block | at most 32 | 40.5 | bench `workload` |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | all runs | bit-exact in every run, 9 of 10 runs pass | bench |
| setup slack at SS, placed | within about 5% of 1.0 ns | -2,390 ps placed (no repair); -1,569 ps after repair on an older netlist | CI run of this commit, `flow_fourth` |
| utilization over the L | 54% at start | 54.3% placed | CI run of this commit |
| outline | about 196 x 344 um, NE quarter notched | 243.9 x 428.2 um (sized from the netlist) | CI run of this commit |
| slice registers moved by repair | within 1 um | 0 moved (6,617 registers) | `flow_fourth` |
| four-state reset check | no unknown control output | pass | CI run of this commit |
| static IR drop, DRC, LVS, hold | per the limits | not run | none |

The bench figures and the synthesis count come from this commit's RTL, in
the CI pipeline run on a clean clone before it landed. `ci_head` is the same
pipeline on the RTL of commit 1d41ac7, before the search area reduction
(116,600 to 59,650 cells in the search core). `flow_fourth`, the only
run through repair and detailed placement, used a netlist of the RTL between
commits 0d71611 and 83c98fb (185,022 cells); no committed state was
synthesized exactly for it. Run records are in `runs/`.

## What is open

* Area. The guided filter, search window, scheduler and vector store are
  each several times their planned size (`runs/synth_first.rst`).
* Throughput. A quarter row's work up to the end of its inner half row
  takes longer than the 16 lines that the half ring admits, so the input is
  held back in every quarter row and the rate is 35.9 cycles per block
  instead of 32 (`runs/workload_rate.rst`).
* Setup timing. The worst placed paths start in the search scheduler and
  miss by 1.6 ns at SS.
* Mutants do not run (see `signoff/pending`).
* Clock trees, routing, fill, GDS, the ECO stage and the hand-off views.

Every miss stands in `signoff/pending` with its figure.

## Use

The project needs the machine's `signoff` command (the sign-off), ORFS with
OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the four-state reset check, the flow through placement with its checks, the early sign-off run and the floorplan check |
| `make model` | the reference model's self-check, the test cases and the schedule model |
| `make bench` | the bench on the RTL through `signoff` |
| `make dplace` | the flow through detailed placement |
| `make signoff` | the flow and the whole `signoff` run |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, the reset check bench and unit benches |
| `model/` | the bit-exact reference model, the case generator and the schedule model |
| `tests/cases/` | generated test cases |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the own Tcl stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table, run records and layout pictures |
