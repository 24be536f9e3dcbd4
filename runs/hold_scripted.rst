Hold: delay cells counted from each pin's slack
===============================================

After the clock tree, 18,923 endpoints missed hold by up to 198 ps at SS, most of them scan inputs
and SRAM inputs between subtrees whose latencies differ by up to 500 ps (see ``cts_latency.rst``).
On a trial tree the endpoints were sorted by kind::

    SI: 7548 endpoints, tns -191103.9
    macro: 1638 endpoints, tns -124430.0
    D: 829 endpoints, tns -12052.2

``repair_timing -hold -hold_margin 10`` worked through them at about one endpoint a second. Stack
samples showed why: around every buffer it adds it calls ``Sta::worstSlack`` for setup over the
whole design, so 19,000 endpoints would take about five hours. The first clock tree run was stopped
in it after ten minutes without a progress line, and with setup cut by exceptions the trial still
did 160 endpoints in three minutes.

The hold stage now counts the cells itself (``flow/scripts/hold_fix.tcl``): for each endpoint pin
below 10 ps at SS or FF it inserts as many ``HB4xp67`` delay cells before the pin as the larger of
the two deficits needs (50 ps a cell at SS, 28 ps at FF), but no more than the pin's setup slack
at SS leaves room for (65 ps a cell, 20 ps kept), then times again, for up to three rounds. The
HB cells are taken out of the platform's ``*xp*`` dont-use list for this alone.

On the trial tree::

    hold round 1: 17877 pins below 10 ps, 17736 given delay cells, 144 held back by setup, 26581 cells in all
    hold round 2: 150 pins below 10 ps, 9 given delay cells, 141 held back by setup, 26590 cells in all
    hold round 3: 141 pins below 10 ps, 0 given delay cells, 141 held back by setup, 26590 cells in all

==================================  ==================  =================
trial tree                          before              after
==================================  ==================  =================
total negative hold slack           -292 ns             -0.77 ns
worst hold slack (SS / FF)          -184 / -157 ps      -44 / -60 ps
total negative setup slack          -4,524 ns           -4,532 ns
cell area                           44,220 um2          46,934 um2
stage time                          over 5 h estimated  6 min 43 s
==================================  ==================  =================

The pins left over are those whose setup slack has no room, mostly SRAM inputs (``ce_in``,
``wd_in``) whose clock comes late from the register tree. They stand as hold misses. The cells go
on a net of the pin alone, so a driver's other loads keep their timing; the setup cost beyond the
counted room is not checked per path, and the next stage times setup again.
