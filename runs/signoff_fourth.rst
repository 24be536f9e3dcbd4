Pass Q: whole sign-off, and a netlist that differs from the RTL
================================================================

Pass Q (RTL of commit d707c6c, quarter window banks in blocks; ``route_fourth.rst``) had a routed
database without the ECO stage. This record covers the whole sign-off run on it, the netlist
simulation failure that run found, where that failure was traced to, and the setup and clock
paths of the routed database.

What was run
------------

* ``make final gds views FINAL_SOURCE=build/flow/13_fill.odb FLOW_THREADS=8``: the final stage
  from the fill stage's database (the final stage now names its source through ``FINAL_SOURCE``,
  default the ECO stage's database), the GDS and the hand-off views, one corner a session:
  28 minutes together.
* ``signoff run signoff/luma_fusion.toml --record --out build/signoff/full -j 8`` on that final
  database and GDS: 2 h 0 min, SIGNOFF FAIL. ``runs/signoff.csv`` holds its figures.

=============  ======  ===========================================================================
check          result  figure or miss
=============  ======  ===========================================================================
lock           pass
size           pass    161,830 cells at synthesis (the check's count without buffers and ties is
                       within 153,000)
design         pass
structure      pass    the listed unused interface bits only
bench          open    ``workload`` at 34.71 cycles per block (the rate, as before)
coverage       open    stops on the failing ``workload`` run
mutants        open    the command's mutated netlist does not build (line 35365, as before)
equiv          pass    scan held off; scan outputs not compared
crossings      pass
grid           pass
placement      pass
lvs            fail    one short: VDD to ``u_search_core/_02643_`` (the route's one violation,
                       M3 at x 33.93 y 213.57 um)
gatesim        open    2 of 20 items: both netlists fail every run but ``apb``, from all starts;
                       the mono input stops after 27 beats (below)
rtl            fail    774 registers whose next state differs, 17,955 registers without a
                       partner, 40 macro inputs (``u_mono_odd`` address), loops only in the RTL
                       through the filter's ``cross_rows``
drc            pass*   no marker in the rules that are judged; the check reports the pending row
                       from the third pass (259 V1.S.3 markers) as stale, so the row is removed
electrical     open    4,012 slew misses at SS (worst 1.264 ns against 0.32 ns), 1,280 at TT;
                       7 capacitance misses (worst 57.8 fF against 46.1 fF)
slack          open    setup -523.6 ps at SS (2,424 of 90,409 endpoints, TNS -251 ns), -126.4 ps
                       at TT, met at FF; hold -152.6 ps at SS, -172.1 ps at TT, -186.4 ps at FF
                       (1,691 endpoints, TNS -55.7 ns), the same in shift mode; minimum pulse
                       width -140.6 ps at SS on 12 store entry registers
parasitics     pass
corners        pass
exceptions     pass
constrained    pass
sdc            pass
clocks         open    port registers up to 90.3 ps from their mean at SS (44 of 199 beyond 50
                       ps, worst the mono ingress's ``sample_tag[3]``); clock slew up to 581 ps
                       at TT on 1,638 register clock pins (worst a store entry register)
macros         pass
routing        fail    the same short
power, ir      open    no activity: ``workload`` fails on the final netlist
goals          open    no ``bench_block_cycles``
=============  ======  ===========================================================================

The netlist does not simulate as the RTL does
---------------------------------------------

Every gate-level run but ``apb`` times out on both the synthesized and the final netlist, from
all three random starts and from all ones: the mono input takes 27 beats and stops (the color
input goes on until its own limit). The RTL bench built by the same command passes those runs.

What was run to place the fault:

* The RTL bench binary of the sign-off run with random register starts
  (``+verilator+rand+reset+2``, seed 1): ``still``, ``core_reset``, ``backpressure`` and
  ``banks`` pass. The RTL does not depend on its registers' starting values in these runs.
* Modules of the synthesized netlist (``build/flow/1_synth.v``, hierarchy kept) swapped one at a
  time into the RTL bench, their cells read as the Liberty views' functions with Yosys
  (``read_liberty``, the clock gate from the bench's model), runs ``still`` and ``core_reset``:
  ``stream_ingress``, ``line_buffer``, ``pyramid_builder``, the search window and
  ``vector_select`` pass; ``search_core`` fails as the whole netlist does. The scheduler, the
  store and the engines are flattened into ``search_core`` there.
* ``search_core`` synthesized alone to generic gates: read with Yosys's Verilog frontend, then
  ``proc``, ``flatten`` and ``opt -fast`` only, it passes; through a whole ``synth -noabc`` it
  fails (the mono input stops after 155 beats). Read with the slang frontend, the whole
  ``synth -noabc`` passes.
* The flow's synthesis log has 2,944 warnings "found logic loop in module ... search_scheduler",
  all through the scheduler's arbitration (``rtl/search_scheduler.v``, the always block after
  the ``arb_*`` declarations): the arrays ``arb_grant``, ``arb_used_full``,
  ``arb_used_extract`` and ``arb_level_take``. The RTL has no loop there: the block writes these
  arrays, some with a computed index, and reads them again further down the same block. The
  loops are what a netlist gives that reads the block's final value at those reads, where the
  RTL reads the value at that point of the block; that reading is inferred from the loops and
  the runs above, not from the frontend's source.

Rewrites of the block tried, not kept: the arrays as packed vectors (three forms: computed bit
indices, one-hot masks, and constant indices under a compare), after which Yosys's ``proc``
stage had not finished after 5 to 10 minutes on the scheduler alone (5 s before); and the arrays
as one-dimensional arrays, which left the same 2,670 loops. None of these reached a netlist.

The slang frontend in the flow (``SYNTH_HDL_FRONTEND = slang``, ``--unroll-limit 200000``)
stopped in synthesis with an assertion (``count_id(cell->name) == 0``) after reporting
conflicting drivers on the filter's ``box``, ``column_wide``, ``cross_rows`` and the locals of
its function ``reduce_rows``. The RTL's functions are static (no ``automatic``), so slang gives
each function's locals one copy for all its calls; the sign-off command reads the RTL with slang,
which is the likely source of the ``rtl`` check's loops through ``cross_rows``. With every
function declared ``automatic`` the conflicting drivers were gone and the flow's synthesis
passed that point; its result is in the next section.

The slang frontend's netlist
----------------------------

With the functions declared ``automatic``, the flow's synthesis with the slang frontend ran to
its end in about 6 minutes: 166,204 cells at synthesis against 161,840 from the Verilog
frontend, no logic loop and no conflicting driver in its log. Both netlists were then flattened
whole with Yosys (cells read as the Liberty views' functions, the clock gate from the bench's
model) and run in the top-level bench with random register starts (``+verilator+rand+reset+2``,
seed 1); the last column is the flat netlist of the paragraph below:

==================  =========================================  ====================  ===================
run                 Verilog frontend (pass Q)                  slang, hierarchical   slang, flat (flow)
==================  =========================================  ====================  ===================
``still``           fails (watchdog)                           passes                passes
``core_reset``      fails (mono input stops after 27 beats)    passes                passes
``banks``           not run                                    passes                passes
``backpressure``    not run                                    passes                passes
``apb_reset_two``   not run                                    passes                passes
``worstcase``       not run                                    passes                passes
==================  =========================================  ====================  ===================

The first column repeats the sign-off command's gate-level result with this project's own
harness, so the harness sees the fault; the last is the netlist that the flow now synthesizes
(``flow/config.mk``). The sign-off command's own gate-level check then ran on pass S's
synthesized netlist (``signoff run --only gatesim``, 4 jobs): all ten runs from all three random
starts and from all ones pass, but ``workload``, which misses the rate as the RTL does (34.71
cycles per block), 36 of 40. The check's other half, the final netlist, would have read pass Q's
final database, the only one built; it was stopped, so no verdict of the check as a whole
exists.

The flow then took the slang frontend (``flow/config.mk``). Its hierarchical synthesis keeps a
module for every instance and kept a different set of them than before (the SRAM wrappers among
them), so the flow's stages no longer found the macros by their names (the placement stage
stopped on the arm's level macros). Synthesized flat, with the same slash separator, the names are
as before: 160,217 cells at synthesis, 150,628 in the size check's count (at most 153,000; the
hierarchical Verilog-frontend netlist of pass P counted 152,094), 43,933 registers, no logic loop,
and the slice stage placed its 16,413 registers. That flat netlist is the one the flow now
builds (the last column above).

The ``rtl`` check's differing registers (the window's broadcast rows and reference, the
scheduler's round geometry and plans, the filter's box sums) and its unmatched registers
(mostly the quarter window rows, whose generate blocks the two readers name differently) were
not traced one by one.

Consequences: every routed pass since the third (whose netlist of commit 673d1ff passed the
same gate simulation) carries this netlist, so no layout of the current RTL can be handed off
until the synthesis matches the RTL. The equivalence check passes because it compares the
synthesized and the final netlists with each other, not with the RTL.

Setup and clock paths of the routed database
--------------------------------------------

The route started from the global route before its repair and hold sessions
(``route_fourth.rst``), so the routed database has neither the global route stage's slew and
setup repair nor its hold cells: its -524 ps and 4,012 slew misses match the global route
before repair (-496 ps, 2,382), not after (-98 ps, 61).

The worst paths (the store's ``conf_column_hot`` into ``qx_a_inverted``, the scheduler's
``group_quarter`` into the window's broadcast rows) each cross one or two nets whose wire is
2 to 2.8 times what placement estimated:

==================================================  ============  ============  =========
net (driver)                                        placement fF  global route  extracted
==================================================  ============  ============  =========
store ``conf_column_hot[14]`` QN                    12.1          31.4          37.3
search core ``_41750_`` (BUFx2, 10 loads)           31.3          80.4          85.9
search core ``_44306_``                             20.0          46.3          45.7
scheduler ``group_quarter[1]`` QN                   11.0          23.0          25.4
window ``_16702_``                                  15.7          43.1          46.8
search core ``_41749_``, ``_47196_`` (short)        7.0, 9.1      7.1, 9.3      9.3, 11.8
==================================================  ============  ============  =========

Wire capacitance of each net's driver, SS, from ``estimate_parasitics -placement`` on the hold
stage's database, ``-global_routing`` on the global route's, and the fill stage's SPEF. Short
nets agree; the long ones in the search core run two to three times their placement estimate in
the global route and after extraction, which is why placed timing (-205 ps) says little about
routed timing here.

The clock tree's latency rose from the tree stage's estimate (worst register about 604 ps) to
745 ps at global route and 840 ps after extraction. Walking the tree from the latest registers
(SS, extracted): the register tree's ``clkbuf_5_11_0`` to ``clkbuf_leaf_126`` net takes 153 ps
(616 to 769 ps), and single leaf nets behind the store's entry gates spread their 16 registers
over up to 185 ps (671 to 856 ps on ``row[1].block[1].entry_clk``). The store's hold misses
(-186 ps at FF) are these late captures; the minimum pulse width and clock slew misses sit on the
same nets.

Not run
-------

No ECO stage, and no pass with a corrected netlist.
