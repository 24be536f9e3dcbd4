Fourth pass to global route
===========================

The fourth pass ran the RTL of commit 0ffffcc (184,391 cells at synthesis: split clock gates, gate
enables from flip-flops, the store, select and warp path changes) through the flow scripts of commit
4a86799 at 8 threads. It tested three flow changes: port registers balanced around their mean clock
arrival, the reset pins' hold kept for repair, and the repair with routed lengths in the global
route stage (commit 5e1a7c9). It was stopped in that repair and was not routed.

Port registers
--------------

Sign-off holds every register on a core_clk port path within 50 ps of their mean clock arrival
(the third pass had 109 of 540 beyond it, worst 89.5 ps at SS). The hold stage now buffers the clock
pins of the port registers that lie more than 36 ps below the latest, a stage per round, and reads
the port budgets again (``flow/scripts/port_balance.tcl``)::

    port registers of core_clk: 543, arrival 536.2 to 603.3 ps, mean 566.5, worst 36.8 from the mean
    port balance round 1: 62 groups below 567.3 ps
    port balance round 2: 7 groups below 567.3 ps
    port registers of core_clk after 69 delay buffers: arrival 567.3 to 607.4 ps, mean 590.1, worst 22.8 from the mean

These arrivals use placement estimates. The third pass's tree read 538 to 633 ps by the same
estimate and 488 to 687 ps with extracted wires, so routing can spread the window again. The
script's set of registers (540 on the third pass's database) equals the count that sign-off gave.

Global route repair
-------------------

After global routing, ``repair_design`` with global-route parasitics printed its first line and
had not finished the pass over 217,208 nets after 70 minutes, so the stage was stopped. The global
route stage now keeps only hold repair, between ``-start_incremental`` and ``-end_incremental``,
and the hold stage repairs slew and capacitance with 30% and 20% margins (commit 3ce6b5e).

Figures
-------

==================================  ===========  ===========
stage (setup at SS)                 third pass   fourth pass
==================================  ===========  ===========
detailed placement, WNS / TNS       -297 / -424  -240 / -235
clock tree after repair             -315 / -259  -176 / -96
hold stage                          -313 / -259  -175 / -101
hold delay cells                    13,398       14,967
global route, WNS / TNS             -667 / -619  -557 / -845
global route overflow               987          1,867
slew misses after global route      7,395        7,180
==================================  ===========  ===========

TNS in ns. Setup at the clock tree and hold stages improved with the RTL path changes, but the
overflow doubled. Of the 1,369 overflow units in the congestion report, 1,022 lie in x 80 to
120 um, y 40 to 100 um, where the two slice groups meet the select and the store, and the window's
nets are named 7,460 times among the congested edges against 1,163 for the engines and 959 for
clock nets. The hold figure after global routing was -216 ps on the mono ingress packer's
``word_index`` (hold TNS -16.0 ns), because the port registers' clocks moved with the routed
estimates.

Not done
--------

The overflow and setup called for RTL work before detailed routing: the window's area and
extraction stage (``window_extract.rst``), the filter's selects (``area_filter_selects.rst``) and
the register polarity (``flop_inverters.rst``) followed, and the next pass starts from them.
