Fifth pass to global route, and its trials
==========================================

Three passes ran the RTL of this session through global routing, side by side at 4 to 6 threads,
each in a folder of its own. None was routed in detail.

==========  ==========================================================  ==============================
pass        RTL and flow                                                 purpose
==========  ==========================================================  ==============================
A           commit 1594d68: window, filter and path changes; M2 rails     the window's area at global
            in the grid; global route stage with hold repair inside an    route, and the M2 rails
            incremental route; hold stage without slew margins
B           commit 6414fde: A and the register polarity work; slew       the slew margins
            margins in the hold stage; M2 rails
C           commit 70aab83 with the global route stage of f3dcf96: B,    this commit's design
            the input slices, the egress at its pins, M2 end-caps in
            place of the rails, no repair after global routing
==========  ==========================================================  ==============================

Cells and the size check
------------------------

Synthesis gave 166,624 cells for A, 161,688 for B and 161,277 for C, against 184,391 for the
fourth pass. ``signoff run signoff/luma_fusion.toml --only size`` on C's synthesized netlist::

    PASS  size         2 of 2 items passed, 45 s
    cells pass 1.5151e+05 cells (at most 1.53e+05), buffers and ties aside; 102000 planned

M2 rails
--------

The grid of the fourth pass took the M1 rails to the M5 straps through stacked vias. Their V1
cuts end 2 nm inside the via's M2 pad, and the deck's V1.S.3 wants a 5 nm M2 end-cap on at least
one of two V1 cuts closer than 30 nm corner to corner: every marker of the third pass lay on an
M5 strap column. Pass A added M2 rails over the M1 rails, as the platform's own grid has. The
router's M2 capacity fell by 17% and the overflow rose::

    fourth pass   M2  1982447  770184  38.85%  5 / 0 /  965   Total ... 11 / 10 / 1867
    pass A        M2  1639445  663427  40.47%  7 / 1 / 1595   Total ... 16 / 15 / 3206

The rails were removed. The grid now adds an M2 patch over each of the 44,543 rail vias with V1
cuts, 9 nm beyond the outer cuts, on the supply net (``flow/scripts/pdn.tcl``). On pass C the
router's M2 resource was 1,925,300 against 1,982,447 without the patches, 2.9% less where the rails
took 17%. The patches have not been through detailed routing and the deck.

Repair after global routing
---------------------------

Pass A ran the hold repair of ``hold_fix.tcl`` between ``global_route -start_incremental`` and
``-end_incremental``. The first ``insert_buffer`` stopped the tool::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

A trial with ``detailed_placement`` ahead of ``-start_incremental`` had spent 45 minutes timing
the hold endpoints with routed parasitics without inserting a cell when it was stopped. The
global route stage now only routes, reports and saves, and the ECO stage is left with setup and
hold after routing.

Hold after global routing was far from the hold stage's: pass A read -230 ps on scan inputs of
the filter (hold TNS -21 ns, against -0.47 ns at the hold stage), because the clock nets' routed
estimates moved the registers' arrivals.

Figures
-------

========================================  ==============  ==============  ==============
stage (setup at SS, WNS ps / TNS ns)      A               B               C
========================================  ==============  ==============  ==============
detailed placement                        -349 / -73      -326 / -99      -222 / -109
clock tree after repair                   -434 / -88      -331 / -92      -271 / -86
hold stage                                -394 / -92      -295 / -84      -268 / -73
port registers, worst from the mean       21.9 ps         18.1 ps         22.5 ps
slew misses at the hold stage             11              3               6
global route overflow                     3,206           15,511          12,431
global route setup                        -829 / -678     -742 / -620     -845 / -660
slew misses after global routing          9,183           3,960           G6
========================================  ==============  ==============  ==============

The slew margins took the slew misses after global routing from 9,183 to 3,960 and 4,618. Pass
B's overflow came at the bottom of the arm (y 240 to 260 um, x 0 to 130 um, 10,000 of its 14,623
report units), where every signal between the arm's units and the search band crosses; pass A had
430 units there. Pass C kept it (4,985 of 11,439 units in y 240 to 260 um, x 0 to 60 um). Its
congested edges there name the search core's flattened nets 33,570 times, and the clock nets and
gate enables of the vector store's block entries about 7,900 times. The store's named cells lie at
the bottom of the arm beside the warp that reads them on both passes (median x 47.6, y 233.8 um on
A and x 53.6, y 244.9 um on C, detailed placement), so the store was there before the overflow
came. The region held about the same cells on both passes after the hold stage (3,141 cells and
2,070 um2 on A, 3,277 and 2,065 um2 on C, 1,511 and 1,527 of them the search core's flattened
logic), so the added demand comes from nets that cross it. The search-core nets named most often
there belong to the store's read selection: the one-hot entry select registers (``entry_hot``) and
the select nets behind them, each with 9 to 11 pins spread from y 188 to 274 um at x 16 to 50 um
on C, so the store's read multiplexer spans the bottom of the arm. A run from C's clock tree database
with the hold stage's slew margins left out (pass D) gave 9,985 overflow, 3,977 of 9,249 report
units in the same region, -1,228 ps (TNS -1,214 ns) and 10,084 slew misses. The margins add about
a fifth of the overflow and take setup from -1,228 to -845 ps, but the region's overflow comes
with the RTL of pass B (the register polarity work of ``flop_inverters.rst``); how was not traced. The store's
placement (a region beside the select, or padding) is the next step, ahead of detailed routing.

At C's detailed placement the stream and fused ports no longer appear among the failing paths
(fused_tready had missed by 349 ps on A). The worst paths were the scheduler's quarter row into
``rd_quarter_addr`` (-222 ps), the store's sums (-216 ps), the select's curvature (-202 ps), the
egress's ``stripe_start`` into the filter's ``advance_q`` (-178 ps, now across the die) and the
color input slice's ``read_slot`` into the pyramid and the ingress (-150 to -158 ps).

Not run
-------

No pass was routed in detail, so the M2 end-caps, the port balance after routing and the slew
margins have not been seen by the sign-off command.
