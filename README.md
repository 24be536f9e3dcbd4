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
rate (34.7 cycles per block against 32), the cell count is far above the plan,
and setup misses at SS. The flow has stages through detailed routing, fill,
GDS and the hand-off views. The second pass through them (netlist of commit
7319bfa) reached detailed routing and was stopped there at 51 violations, so
no routed database, GDS, view or whole sign-off run exists yet.

## Targets and results

The RTL of this commit differs from the netlist that was placed and routed
(commit 7319bfa) by the filter and warp area changes, the filter wait flag in
the search, single-level clock gates and the 5.40 um slice pitch; the CI pipeline
synthesizes and places this commit's RTL.

| target | limit | measured | run |
|---|---|---|---|
| standard cells (synthesis) | about 51,000; size check at most 153,000 | 180,625 (187,198 at commit 7319bfa) | CI pipeline on a clean clone of commit 673d1ff |
| cycles per full-level block | at most 32 | 34.71 | bench `workload`, this commit |
| vector propagation | at most 8 cycles | 8 | bench, every run |
| SAD engines | 15 | 15 | bench `workload` |
| bit-exact output | every run | bit-exact in every run; every top bench run but `workload` and 10 of 11 directed runs pass | bench, this commit |
| coverage | 90% of lines and branches | 99.65% of lines and 98.51% of branches, from the coverage data of all runs; the check gives no figure while a run fails | commit 7550078 (`runs/coverage_first.rst`) |
| setup slack at SS, placed | within about 5% of 1.0 ns | -1,592 ps before repair; -243 ps (TNS -286 ns) after repair and legalization | flow on commit 7319bfa |
| setup slack at SS, global route | 0 | -841 ps (TNS -955 ns) | flow on commit 7319bfa (`runs/route_second.rst`) |
| utilization over the L | 54% at start | 54.3% placed (cells and macros over the L); 47.6% of the L outside the macros at detailed placement (own check) | CI pipeline on a clean clone of commit 8edf062; flow on commit 7319bfa |
| outline | about 196 x 344 um, NE quarter notched | 259.8 x 455.8 um (sized from the netlist) | flow on commit 7319bfa |
| scan | 16 chains on `core_clk`, one on `apb_clk` | 41,364 flops in chains of 2,570 or 2,571 and 240, ordered by clock net; the shift simulation passes | flow on commit 7319bfa, placed |
| four-state reset check | no unknown control output | pass | this commit |
| SLVT share | at most 32% of cells | 17.6% | hold stage, netlist of commit 7319bfa |
| clock skew | project's limit 100 ps | 217.4 ps (insertion 544 to 762 ps at the registers) | hold stage, netlist of commit 7319bfa |
| slice displacement | within 1 um on the routed database | 0.000 um after the hold stage; not routed | hold stage, netlist of commit 7319bfa |
| global route overflow | 0 | 926, half of it in the slice columns of engines 5 to 9 | flow on commit 7319bfa |
| detailed route | no violation | 51 after iteration 12; stopped | flow on commit 7319bfa |
| static IR drop, DRC, LVS | per the limits | not run | none |

## Second pass after placement

The stages after detailed placement ran on the netlist of commit 7319bfa at
8 threads (detailed routing at 10). The figures are in `runs/runs.rst` and
the records named below; the first pass, on an older netlist, is in
`cts_tree.rst`, `hold_scripted.rst`, `grt_congestion.rst` and
`route_first.rst`.

| stage | result | record |
|---|---|---|
| placement | scan chains ordered by clock net: 1,370 links between clock nets instead of 25,537 | `tree_second.rst` |
| clock tree | `core_clk` reaches its registers 333 to 819 ps after the pin; 167 delay buffers match every register to the warp's doubly gated registers; setup -364 ps after repair | `tree_second.rst` |
| hold | 14,853 delay cells (29,574 in the first pass); hold TNS -2.1 ns left, on SRAM inputs whose setup leaves no room | `tree_second.rst` |
| global route | overflow 926; setup -841 ps, TNS -955 ns; 8,580 slew misses | `route_second.rst` |
| detailed route | 104,597 violations after iteration 0, 2,430 after iteration 3, 51 after iteration 12; stopped with iterations taking 5 minutes | `route_second.rst` |

Fill, the ECO stage, the final database, GDS, the views and the whole
sign-off run follow detailed routing in `make signoff` and have not run at
full size.

## What is open

* Throughput. The workload run measures 34.7 cycles per block. The engines
  load operands in 90% of the cycles, against the 97% that 32 cycles need,
  because refinement rounds wait for their rows, above all at the half
  level. The half ring also holds the input in every quarter row
  (`runs/workload_rate.rst`, `runs/workload_rate2.rst`,
  `runs/workload_rate3.rst`).
* Area. 180,625 cells against about 51,000 planned (187,198 before the
  filter and warp area work, `runs/area_filter.rst`). The guided filter
  (38,538), the search window (39,265), the scheduler and the vector store
  are each several times their planned size.
* Clock tree. The warp's nested clock gates set the deepest branch, and the
  tree builder matched every other register to it with 167 delay buffers.
  No register sits behind two gates any more, and no gate drives more than
  about 256 registers. A trial tree on this RTL's detailed placement gives
  268 to 591 ps and 132 delay buffers, but the gate clock pins still lead
  the registers that launch their enables by 170 to 250 ps, and the vector
  store's row gates now have the worst enable paths, at -439 ps
  (`runs/tree_second.rst`, `runs/clock_gates.rst`).
* Setup timing. After placement and repair the search window, the scheduler's
  row starts, the warp's shifter and the vector store read miss by up to about
  240 ps (`runs/timing_rtl.rst`); at global route the guided filter's first
  stage and the quarter window's reference registers miss by up to 841 ps.
* Routing. Global routing overflowed in the slice columns beside the window
  and detailed routing did not finish (`runs/route_second.rst`). The slice
  columns are now 5.40 um apart, which removes the overflow of the placed
  design (`runs/slice_pitch.rst`); the stages after placement have not run
  with it.
* Mutants do not run (a fault of the sign-off command, see `signoff/pending`).
  The coverage check gives no figure while a run fails.
* Fill, GDS, the ECO stage, the hand-off views and the whole sign-off run
  have not been completed at full size.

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
