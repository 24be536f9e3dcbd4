Register slices at the stream inputs
====================================

At detailed placement with ideal clocks (SS, 5% derates, 30 ps uncertainty) the block failed on
the stream input ports. The specification's budget gives the west-edge inputs 400 ps of input
delay, which leaves about 540 ps for wire and logic to the first register. The worst paths were::

    mono_tvalid  -> u_pixel_core/u_mono_ingress/u_packer/head_code[2] D           -185 ps
    color_tvalid -> u_pixel_core/u_color_ingress/u_packer/load D                  -155 ps
    color_tvalid -> u_pixel_core/u_pyramid/g_image[1].u_half_unpacker/head_hot   -155 ps

The mono and color pins are on the west edge, while the color ring macros and most of the color
ingress sit on the east wall about 200 um away, and the mono ingress spreads 250 um along the west
wall. ``tvalid`` and ``tdata`` went through the ingress's handshake logic (``seen``, ``accept``,
``take``), the packer and the stripe start offered to ``pixel_core``, and through it into the
pyramid.

Change
------

A register slice (``stream_slice``) now sits inside each ingress. It has two entries of 29 bits
(``tdata[25:0]``, ``tvalid``, ``tlast``, ``tuser``), each on its own clock gate. The entry at the
write pointer samples the ports in every cycle in which ``tready`` is high, so every input port
drives only flip-flop D pins. An entry that was written without ``tvalid`` is dropped when it
reaches the head. ``tready`` is a register. It stays high while the entries in use, plus the
write of this cycle, less the head leaving in this cycle, come to at most one, so one entry is free
for the next cycle even if the head waits. The slice takes a beat every cycle while the ingress
takes one, and the ingress's handshake, packer and stripe start logic work on the head. The gate
enables decode the write pointer and ``tready`` alone, and no input port reaches an enable.

The port behaviour changed, and the interface document was changed first, the benches after it:

* ``tready`` is high whenever the slice has room, also while the engine is idle and no beat is
  offered. It rises on the fifth or sixth edge after ``core_rst_n`` rises. The start-up check of
  both benches, which required ``tready`` to stay low with no beat on offer, now requires it high
  from the seventh to the sixteenth cycle after the release. With the old check the top-level
  bench failed every run (``an input is ready after reset with no beat on offer``).
* A held input takes its stripe start and at most one more beat into its slice before ``tready``
  falls. ``tag_half`` now expects one or two beats taken by the held input instead of none.
* A core reset alone empties the slices, so a stripe start that waits there for the other input
  is lost. ``pair_reset`` failed on this (``mono took 2 beats of a stripe while color offered no
  stripe start``, then 199 beats dropped after the reset and a fused mismatch on stripe 0). It now
  expects mono to drop the rest of stripe 5, color to drop its stripe 5 for the tag, stripe 6 to
  be bit-exact with the set committed after the reset, ``STRIPES`` 1 and ``STATUS`` bits 8 to 10.
  Before this change the held stripe start survived the reset and both stripes were output.

A beat taken at the port reaches the ingress one cycle later. The rate and the propagation figure
are unchanged.

Results
-------

Unit figures come from ``scripts/unit_timing.sh stream_ingress`` (SS, ideal clock, no wires, zero
delay at the unit's ports), the port figures from OpenSTA on the same netlist
(``find_timing_paths -from`` each stream port), and the entry figure from
``UNIT_TIMING_TO="*entry*/D"``.

=========================================================  ==============  ==============
``stream_ingress``                                         before          after
=========================================================  ==============  ==============
cells, flip-flops (``scripts/unit_size.sh``)               2,123  674      2,276  737
``tvalid`` to a register                                   334 ps, ready   0 ps, entry D
``tuser`` to a register                                    255 ps, ready   0 ps, entry D
``tdata`` to a register                                    150 ps, packer  0 ps, entry D
``tlast`` to a register                                    99 ps           0 ps, entry D
input port to output (``start``)                           104 ps          no path
worst register to register                                 435 ps          394 ps
worst gate enable (``u_beat_gate``)                        178 ps          199 ps
=========================================================  ==============  ==============

Every stream port drives two D pins, one per entry. The worst input-to-register path of the unit
(320 ps, before 376 ps) starts at ``hold_half``, which comes from registers in ``pixel_core``.

The bench figures before the change are those of the parent commit, from the same commands, except
``filter_rate``, which is taken from the previous records:

================================================================  ==========  ==========
run                                                               before      after
================================================================  ==========  ==========
top-level ``workload``, cycles per block                          34.71       34.71
top-level ``worstcase``, cycles per block                         34.75       34.75
top-level propagation, cycles                                     8           8
directed ``filter_rate``, cycles per line                         139.66      139.66
pixel_core ``workload``, cycles per line                          167.48      167.70
pixel_core ``aligned``, cycles per line                           155.90      156.18
pixel_core ``tall``, cycles per line                              140.52      140.86
================================================================  ==========  ==========

The top-level bench (``signoff run signoff/luma_fusion.toml --only lock,design,bench``) passed 13
of 14 items, the ``workload`` run failing on rate as before. The directed bench was run through
the coverage item (``--only lock,design,bench,coverage``) and built alone with the same Verilator
command to run each test. Every directed run passed except ``filter_rate``, which fails at 139.66
cycles per line as before. The pixel_core unit bench (Verilator on ``tb/units/pixel_core_tb.f``)
passed all seven cases, with the cycles per line within 0.3% of before. The four-state reset
check (``scripts/reset_xcheck.sh``) passed.

Egress
------

``fused_tready`` has 500 ps of input delay on the south edge. It was measured and left as it is.
From the same kind of unit run of ``stream_egress`` (563 cells, 146 flip-flops), the port reaches
55 flip-flops through the load of the output register:

=================================  ================  ===========
endpoint                           arrival (ps)      cells
=================================  ================  ===========
``line`` (13)                      184               6
``tail``                           156               6
``filled_q`` (data gate)           141               6
``room_q`` (3)                     137               6
``tuser``, ``tlast``               130, 128          6, 5
``count`` (3)                      127               5
``beat`` (7), ``tdata`` (20)       122               5
``read_slot`` (2)                  99                5
``busy``, ``done``                 91, 57            4, 3
``tvalid``                         33                2
=================================  ================  ===========

Only ``tvalid`` and ``done`` are within two gates. A form that held the count, the room and the
data gate's flag twice (as they are without and with a load in the cycle before) and picked them
with a registered load kept ``fused_tready`` off those registers, but synthesis still put four to
six cells in front of the output registers (worst 174 ps to ``beat``), and ``room_next`` went
from 99 to 196 ps, which lies on the filter's step. It was not kept.

Not done
--------

The whole-block placement was not rerun, so the port slack at detailed placement after this change
is not measured. Keeping a held stripe start through a core reset would need the slice to look at
the port without taking the beat while the ingress is idle, and to stop at the last beat of a
stripe, which was not tried. The scan shift simulation needs the whole-block scan netlist and was
not run. The search unit benches were not run, because the search core did not change.
