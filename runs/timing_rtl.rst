RTL timing after placement and repair
=====================================

The netlist of commit aade1b3 (153,623 cells) missed setup at SS by 218 ps after placement, a
bounded ``repair_timing`` (a tenth of the failing endpoints, five passes) and legalization, with
5,167 failing endpoints. The slack histogram was narrow (most endpoints within 150 ps), so the
causes were read from the worst path into each unit rather than from the worst path alone::

    u_search_core/u_window/quarter_mode_q$_DFF_P_/QN      64
    u_search_core/_056181_/Y (BUFx2_ASAP7_75t_SL)       119    fanout 10
    ... seven more BUFx2 ...                            552
    u_search_core/_065735_/Y (MAJx2_ASAP7_75t_R)        688    ripple subtract
    u_search_core/engine[11].u_engine/absdiff_q[36]/D  1042    slack -100

The window's two mode registers drove about 1,900 operand selects through chains of seven to ten
buffers, and flattened into the search core the engines' subtracts and adders were mapped as
ripple chains, since the mapper relaxes every path of a module towards its longest one. The fixes
kept every unit boundary cycle for cycle:

* engines: four copies of each mode register per engine, kept so that synthesis does not merge
  them, the engine mapped as its own module, the running sum joined to the carry-save tree in its
  last level, and the cost stored inverted for the long wires to the select;
* log2 and antilog converters: the segment base folded into the multiplier sum, so one carry
  chain follows the multiplier;
* warp: a threshold register replaces an 18-bit add in the guide request loop, and extraction
  offsets travel with the read requests;
* scheduler: the window's extractor, level and destination selects and the group selects are
  decoded a cycle earlier and leave flops;
* select, filter and reset tree: see ``repair_rtl_paths.rst``.

Each row below is ``7_repair.odb`` of a build of that netlist, read with the same script
(placement parasitics, ideal clocks, 30 ps uncertainty, 5% derates). Placement varies by about
60 ps on the window paths from run to run, so the rows compare causes, not small differences.

=========================================  ==========  ==========  ========  ======  ======
netlist                                    WNS (ps)    TNS (ns)    failing   window  engines
=========================================  ==========  ==========  ========  ======  ======
aade1b3                                    -221        -366        5,197     2,668   1,187
engines, converters and warp               -210        -298        3,995     2,878   8
merged design before the scheduler work    -258        -695        6,819     3,845   1,617
scheduler selects from flops (fb9efc8)     -216        -162        3,300     1,923   8
all merged (ce4b202), ``8_dplace.odb``     -244        -152        2,686     1,248   about 50
=========================================  ==========  ==========  ========  ======  ======

The third row is the legalized database of commit 542722d, which holds the search rate and
confidence work (178,815 cells) but none of the timing work. What still fails is mostly the
window's own logic behind its registered selects (level select, extractor rotate, quarter
reference, -181 ps), the readiness compares from the buffers' line counts into the scheduler's
row starts (-164 to -196 ps), the warp's shifter (-100 to -163 ps), the vector store read from
the filter (-194 ps) and the select's winner into the scheduler's entry (-218 ps, a path that the
scheduler only uses when the select is idle, for which no exception was written). The last row is
the netlist of the CI pipeline on commit ce4b202 (187,198 cells), taken on through repair and
detailed placement in the same clone; its failing endpoints are the window (1,248), the scheduler
(570), the warp (328), the pyramid (153), the filter (122) and the store (72).
