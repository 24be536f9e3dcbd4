Luma fusion engine interface
============================

The engine takes two AXI4-Stream inputs and gives one AXI4-Stream output on
``core_clk``, and is configured over APB on ``apb_clk``. This document gives
what is seen at the ports and registers, fully enough to verify from.

Ports
-----

===================== ====== ======== ====================================
port                  dir    clock    function
===================== ====== ======== ====================================
``core_clk``          in     n/a      core clock, 1.0 GHz
``core_rst_n``        in     async    core reset, active low
``mono_tdata[31:0]``  in     core_clk two mono pixels
``mono_tvalid``       in     core_clk
``mono_tready``       out    core_clk
``mono_tlast``        in     core_clk last beat of a line
``mono_tuser``        in     core_clk first beat of a stripe
``color_*``           both   core_clk two color pixels, as ``mono_*``
``fused_tdata[31:0]`` out    core_clk two fused pixels
``fused_tvalid``      out    core_clk
``fused_tready``      in     core_clk
``fused_tlast``       out    core_clk last beat of a line
``fused_tuser``       out    core_clk first beat of a stripe
``apb_clk``           in     n/a      configuration clock, 200 MHz
``apb_rst_n``         in     async    configuration reset, active low
``apb_psel``          in     apb_clk
``apb_penable``       in     apb_clk
``apb_pwrite``        in     apb_clk
``apb_paddr[11:0]``   in     apb_clk  byte address, bits 1:0 ignored
``apb_pwdata[31:0]``  in     apb_clk
``apb_prdata[31:0]``  out    apb_clk
``apb_pready``        out    apb_clk
``apb_pslverr``       out    apb_clk
``scan_enable``       in     n/a      scan shift enable, 0 in function
``scan_mode``         in     n/a      scan mode, 0 in function
``scan_in[16:0]``     in     n/a      chain inputs; chain 16 is on apb_clk
``scan_out[16:0]``    out    n/a      chain outputs
===================== ====== ======== ====================================

Beat packing
------------

Every stream beat carries two horizontally adjacent pixels of one line: the
left pixel (even ``x``) in bits 9:0 and the right pixel in bits 25:16. A line
is 128 beats, left to right, and a stripe is ``H`` lines, top to bottom.

The first beat of a stripe (the beat with ``tuser``) carries the stripe tag
in bits 15:10: the stripe's number modulo 64, which the source gives the same
stripe on both inputs and increments by one from stripe to stripe. Bits 15:10
of every other input beat and bits 31:26 of every input beat are ignored. The
output drives bits 15:10 and 31:26 as 0.

``tuser`` is high on the first beat of a stripe and ``tlast`` on the last
beat of each line (beat 127). The input framing is taken from the beat count
and ``STRIPE_HEIGHT``; ``tlast`` and ``tuser`` are checked against it.

Stream behaviour
----------------

Every input port goes to a register slice of two beats, so the engine sees
a beat on offer one cycle after it appears, and every ``tready`` comes from a
register. The engine is idle after reset. An idle input keeps ``tready`` low,
also while no beat is offered. It looks at the beat on offer first and then
raises ``tready`` for exactly one cycle to take or drop that beat. The input
relies on the source holding the beat until it is taken, as AXI4-Stream
requires. In the idle state an input drops any beat without ``tuser`` and
sets its framing error bit. Such a beat is dropped in the second cycle after
it is first offered, so an idle input drops at most one beat every three
cycles. For a beat first offered before the input is idle, the cycle in which
it is taken or dropped is free. An input that offers a beat with ``tuser`` is held (``tready`` low)
until the other input offers one too. The tags are compared in the cycle
after the first one in which both beats are on offer, and the outcome takes
effect in the next. When the two stripe tags are equal, both
beats are taken in the same cycle as the first beats of a stripe, and the
bank of settings in use is fixed in that cycle. When they differ, the input
that is behind drops its beat and sets the stripe tag error bit, and the
other input stays held. Mono is behind when the color tag minus the mono tag,
modulo 64, is 1 to 32, and color when it is 33 to 63.
The input that dropped its beat then drops the rest of that stripe by the
idle rule, until its next beat with ``tuser``, so the two inputs meet again
at the first stripe that both still have. This holds while mono is behind by
1 to 32 stripes or color by 1 to 31. Beyond that the tags alias, and
stripes that lie 64 apart can pair, with the stripe tag error bit set. Each input then takes the stripe's
``128 * H`` beats, the first of which carries ``tuser``. During a stripe
``tready`` is high while the slice has room for the beat of the next cycle
and the stripe has a beat left beyond those already taken, so an input takes
a beat every cycle while the engine does and never takes a beat of the next
stripe. A beat taken at the port reaches the engine one cycle later.

Because both first beats are taken in one cycle, a core reset alone leaves
both inputs inside the same stripe, and each drops the rest of it by the idle
rule. The stripe tags pair the inputs again after anything that leaves them
in different stripes, such as a stripe that one input lost upstream. A source
must therefore be able to offer the rest of one stream while the other is
held. During a stripe, a ``tuser`` on any beat but the first, or a
``tlast`` on any beat but the last of a line or its absence there, sets the
input's framing error bit; the beat is still taken as counted.

The two inputs are independent: either may stall, and each is held back
(``tready`` low) while its rings are full, once its slice holds two beats.
The engine never drops or alters an accepted beat of a stripe.

The output gives ``128 * H`` beats per stripe, row by row. ``fused_tvalid``
stays high until the beat is taken, and ``fused_tdata``, ``tlast`` and
``tuser`` do not change while it waits. After the last beat of a stripe the
engine is idle again, and only then may the next stripe start.

Registers
---------

All registers are 32 bits at word addresses on ``apb_clk``. Unused bits read
0 and ignore writes. A read or write of an address not listed completes
with ``apb_pslverr`` high and no effect. A write to a read-only register or
field completes without ``apb_pslverr`` and has no effect. Settings are
written to a shadow set and take effect only through ``COMMIT``.

======= ============= ======= ========== =============================================================================================================================================
address name          access  reset      fields
======= ============= ======= ========== =============================================================================================================================================
0x000   CAPABILITY    RO      0x0030000F [7:0] SAD engines (15), [23:16] full-level ring lines (48)
0x004   COMMIT        RW      0          [0] write 1 to copy the shadow set to the core (a write of 0 has no effect), reads 1 until the core has it
0x008   STATUS        RO, W1C 0          see below
0x00C   STRIPE_HEIGHT RW      0x8        [7:0] stripe height in units of 32 lines, 1 to 255 (0 reads back and acts as 1)
0x010   SEARCH        RW      0x10       [7:0] bias added to every candidate cost but the predictor
0x014   CONFIDENCE    RW      0x1004     [3:0] curvature shift, [15:8] agreement penalty per quarter pixel
0x018   FILTER        RW      0x1900     [23:0] eps added to the scaled window variance ``25 SII - SI^2``
0x01C   LATENCY       RO      0          [3:0] most cycles from a parent's final cost to its child's first fetch since the core reset, [19:8] propagations counted (saturates at 4095)
0x020   STRIPES       RO      0          [15:0] stripes completed since the core reset (wraps)
======= ============= ======= ========== =============================================================================================================================================

``STATUS`` fields:

===== ====== ==============================================================
bit   access meaning
===== ====== ==============================================================
0     RO     the core is in a stripe
1     RO     a commit is in flight (the value that ``COMMIT`` reads)
8     W1C    mono framing error, sticky
9     W1C    color framing error, sticky
10    W1C    stripe tag error (an input dropped a stripe start), sticky
===== ====== ==============================================================

Bit 0, ``LATENCY`` and ``STRIPES`` show the last status copy that the core
sent over the crossing. The core sends copies without pause, so a value read
is at most 64 ``apb_clk`` cycles old. While the core is in reset, and until
its first copy after it, they show the last copy from before the reset. A
framing error is carried by the next copy and sets its ``STATUS`` bit, which
then holds until it is cleared. An error noted in the last 64 ``apb_clk``
cycles before a core reset, or not yet carried by a copy that the APB side
has taken, may be lost with it.

Every access completes in its first access-phase cycle (``apb_psel`` and
``apb_penable`` high), with no wait states. ``COMMIT`` reads 1 from the access
after its write until the core has the copy, at most 64 ``apb_clk`` cycles
after the write, or after the core leaves reset where a core reset comes
between. While the APB side is in reset, ``apb_pready`` is low, and it rises
on the fifth or sixth rising edge of ``apb_clk`` after ``apb_rst_n`` rises.

Settings banks
--------------

The core holds two banks of settings (stripe height, search, confidence,
filter). A commit copies the shadow set across the crossing into the bank
that is not in use and marks it ready. At the next stripe start the ready
bank becomes the bank in use. Settings therefore change only between
stripes, and a whole stripe is processed with one set. Commits issued while
a stripe runs all land in the free bank; the last one before the next
stripe start wins.

The bank that is not in use is always free for a commit, because a stripe
starts only after the previous stripe's last fused beat has left (Stream
behaviour). No unit reads the older bank after that, so a commit made while
the last lines of a stripe are still in the search, warp, filter or egress
cannot reach the settings of that stripe.

Where requests meet
-------------------

* A write to a setting and a commit in the same APB access cannot occur (one
  address per access). A write to a setting after ``COMMIT`` was written
  changes only the shadow, and the commit in flight carries the values that
  the shadow held when ``COMMIT`` was written.
* A ``COMMIT`` write while ``COMMIT`` reads 1 is ignored, whatever its bit 0.
* A commit that arrives at the core in the same cycle as a stripe start is
  taken by the following stripe.
* A ``STATUS`` write-1-to-clear in the same cycle as a new status copy
  clears the bit, unless the new copy sets it again.
* Search, warp, filter and the input streams may address one ring macro in
  the same cycle. The search read is served, and the others wait. Order
  between them is free and has no effect on the output.

Resets
------

Every reset pin is sampled by a two-stage synchronizer in its own clock, for
its assertion as well as its release, so the port handshakes change only on a
rising edge of their own clock, also when a reset pin falls. The neighbours of
the block keep running through its resets and must never see a handshake
change between clock edges.

``core_rst_n`` alone. The streams stop within four cycles: ``mono_tready``,
``color_tready`` and ``fused_tvalid`` fall on the third or fourth rising edge
of ``core_clk`` after the pin falls (the synchronizer decides which), and the
core logic enters reset no earlier than that edge. They stay low until the
core logic has left reset, and rise no earlier than the fifth rising edge
after the pin rises. The input ``tready`` rises only once a beat is on offer
(Stream behaviour). Beats taken before the handshakes fall belong to the
stripe in progress, which is abandoned; the output beat that was offered is
withdrawn. After the reset the inputs pair their stripes again by the stripe
tags (Stream behaviour). The core keeps
its settings banks, so the next stripe uses the last set that the core
received, also when its first beats were on offer through the reset. A
commit copy that arrives during the reset lands in the free bank, and
``COMMIT`` reads 1 until the core has left reset and acknowledged it.
``STRIPES`` and ``LATENCY`` return to 0 with the first status copy after
the reset. The APB registers are unchanged.

``apb_rst_n`` alone. The APB side returns to its reset values (shadow set,
error bits) and holds no committed set. ``apb_pready`` falls on the third or
fourth rising edge of ``apb_clk`` after the pin falls, and the APB logic
enters reset no earlier than that edge. An access that completes before then
completes against the values from before the reset. An access that is in
progress when ``apb_pready`` falls, or that starts while the port is in
reset, waits and completes once ``apb_pready`` rises, against the reset
values. A
write then takes effect, and a read of a setting returns its reset value. A
``COMMIT`` write held in this way carries the reset values, not the shadow
from before the reset. A ``COMMIT`` that
completed before ``apb_pready`` fell either reaches the core whole or is
lost. The core keeps its banks and any stripe continues unharmed. ``STATUS`` bit 0, ``LATENCY`` and
``STRIPES`` read 0 until the next status copy arrives, and that first copy
can be as old as the APB reset, since the core holds its word until the
APB side answers. Reading a setting
returns its reset value although the core still uses the last committed
one, until the next ``COMMIT``, also across a core reset alone.

Both resets. The engine starts idle with the reset values committed, and no
copy that the APB logic sent before its reset is taken. ``COMMIT`` and
``STATUS`` read 0 until a later copy carries an error, such as the framing
errors that the inputs set while they drop the rest of an abandoned stripe.
A ``COMMIT`` completed after the APB side has left reset is taken as usual,
also while the core is still in reset. The two resets count as both when the pins are low
together for at least 4 ``core_clk`` cycles, in either order. When the two
lows are at least 4 ``core_clk`` cycles apart, each is a reset of its own
domain alone. Between the two, either outcome can occur.

A reset must be held for at least 8 cycles of its own clock. The APB side has
left reset in the first cycle with ``apb_pready`` high, and an access whose
setup phase is in that cycle is served normally.
