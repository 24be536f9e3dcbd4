Stripe pairing, the tallest stripe, settings across resets and the crossings
============================================================================

Five faults of the RTL and one of the ECO stage were mended together, each with a run of the project's
benches that fails on the RTL before the change (commit 77b7a44) and passes after it (commit c45ee85
and later). The runs were made with Verilator on the RTL, through ``signoff run --only
lock,design,bench,coverage`` and through the project's own ``make long-cases`` and ``make
crossing-check``. No gate-level run, mutant run or layout of the new RTL had been judged when this
record was written; pass V (``runs/runs.rst``) is the first layout of it.

Causes and changes
------------------

Stripe tags exactly 32 apart. ``pixel_core`` set ``mono_skip`` for tag lags of 1 to 32 and
``color_skip`` for 32 to 63, so at 32 both inputs dropped their start and then the rest of the stripe.
Inputs whose tags stay 32 apart, as after one input lost a frame of 32 stripes, never met again. Now
color drops only at 33 to 63, and the interface says that mono is behind at exactly 32.

STRIPE_HEIGHT 255. The scheduler's quarter row pointer is 8 bits with all ones for row -1. With 255
quarter rows the pointer steps from 254 to all ones at the end of the stripe, so a second search of
row -1 started and its results overwrote vectors of the last block rows before they were filtered.
Row -1 now has a flag of its own, cleared when its last block starts. Every other register that codes
row -1 or an end of stripe was traced to its largest legal count at 255 units, and none reaches its
code. The scheduler's worst unit path went from 681 to 665 ps (ideal clock, SS).

Settings across a core reset. A core reset cleared the settings banks and loaded the reset values,
and the core asked the APB side to send the committed set again. A stripe whose first beats were held
through the reset started two cycles after the ports opened, before the copy arrived, with the reset
height. The core now keeps both banks through its own reset, and the resend logic is gone.

Both resets. The APB logic enters reset three or four of its edges after its pin, so it could answer
the core's request with the old set while its pin was already low, and the core took it as it left
reset. Now the core clears its banks to the reset values when it is in reset while the APB pin,
synchronized to ``core_clk``, is low, and keeps them clear until the APB logic has left its reset, so
a copy sent before that reset is not taken. The interface gives the overlap that counts: the pins low
together for at least 4 ``core_clk`` cycles are both resets, lows at least 4 cycles apart are single
resets.

Status crossing across a core reset. A core reset dropped the status request at once, and the core
then reloaded ``status_word`` in every cycle while the APB side could still capture it. The word is
now held through a core reset and for 31 core cycles after it. The settings word loads only on a
commit after an APB reset, which lasts at least 8 ``apb_clk`` cycles, longer than the three core
cycles in which the core can still capture it. The sign-off configuration's reason for the qualified
crossing says so.

ECO stage. ``flow/scripts/eco.tcl`` now hands slice registers that a repair sized over a fixed or held
cell to the legalizer, makes them FIRM again after it and checks placement before the incremental
route, as the global route's sessions do. It has not run on a routed database yet.

Runs
----

================= ======================= =============================================================== ==========
run               bench                   before (commit 77b7a44)                                         after
================= ======================= =============================================================== ==========
tag_catch_up      long cases              ERROR 298.000 ns: color took its first beat (tag 8) in cycle    pass
                                          297 while mono offered its stripe with tag 40
tag_half          directed                tags 20 and 52: color took 132 beats instead of holding its     pass
                                          stripe start
tallest_end       long cases              ERROR 1149463.500 ns: fused mismatch, case tallest stripe of    pass
                                          8160 lines line 8159 beat 1: got 01310168, expected 01310167
core_reset_drain  directed                case banks stripe 0 line 0 beat 8: got 027e0262, expected       pass
                                          0289026f
both_resets       directed                stripe 1 at the reset values line 0 beat 8: got 02d202c7,       pass
                                          expected 02d302c8
crossing-check    unit bench, Icarus      28 errors, such as: status word captured as 0x000000001, sent   0 errors in
                                          as 0x00007ffb8                                                  23,441
                                                                                                          checks
content_rate      directed                35.19, 34.98 and 38.11 cycles per block                         the same
================= ======================= =============================================================== ==========

``content_rate`` measures the block rate on a 512-line stripe between the first beats of mono lines
64 and 496, for a textured scene shifted by 20 pixels, flat images and uniform noise. It fails by
design until the rate is met, and its worst figure (38.11, uniform noise) is now the one listed in
``signoff/pending``. Over whole stripes, with their fill and drain, it reads 37.83, 37.65 and 40.30.

Every run of the main bench gave the same log before and after the changes, apart from wall time,
and ``workload`` still reads 34.71 cycles per block. The four-state reset check passes. The unit
bench of ``apb_regs`` failed 28 of its checks before this work (an unconnected port, a missing port
gate and a ready check that ignored the synchronizer); it was brought up to the interface with the
new checks.

Not run
-------

The new runs were not simulated on a netlist. ``tallest_end`` and ``tag_catch_up`` are left out of
the sign-off bench because it repeats every run on two netlists from four starts; they run only on
the RTL. The directed bench's runs took about 32 seconds of Verilator time before the new runs and
about 64 after (``core_reset_drain`` 7.7, ``both_resets`` 6.9 and ``content_rate`` 17.5 seconds), so
the benches exceed the 40 seconds that the sign-off command asks of all runs together, as they did
before.
