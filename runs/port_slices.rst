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
(``tdata[25:0]``, ``tvalid``, ``tlast``, ``tuser``), each on its own clock gate, and every input
port drives only their D pins. The ingress's handshake, packer and stripe start logic work on the
slice's head.

During a stripe the entry at the write pointer samples the ports in every cycle with ``tready``
high, and an entry written without ``tvalid`` is dropped when it reaches the head. ``tready`` is a
register. It stays high while one entry is sure to be free in the next cycle even if the head
waits, and while the stripe has a beat left beyond those in the slice and the one on the way, so
the slice takes a beat every cycle while the ingress does and stops at the stripe's last beat.

Outside a stripe the empty slice samples the ports in every cycle with ``tready`` low, and shows
the beat on offer as its head. The ingress decides as before and raises ``tready`` for one cycle
to take or drop that beat, and the sample of that cycle is discarded. ``tready`` therefore keeps
the rules of before: it stays low with no beat on offer, a held stripe start is not taken, and a
core reset alone loses no beat that waits for its partner. What changed is one cycle of input
latency, a stripe start that costs two cycles instead of one, and an idle input that drops at most
one beat every three cycles instead of two. The interface document and the specification say so.
The gate enables of the entries are decided one cycle ahead (``open``). A local assertion that
compared ``open`` with the enable formed in the same cycle found no difference in any directed
run after reset. It is not part of the repository.

A first form took beats whenever the slice had room, also while the ingress was idle. It met the
port target in the same way, but the port behaviour changed: ``tready`` rose after reset with no
beat on offer (the top-level bench failed every run on ``an input is ready after reset with no
beat on offer``), a held input took its stripe start and one more beat, and a core reset alone
lost that stripe start. ``pair_reset`` failed on the last point (``mono took 2 beats of a stripe
while color offered no stripe start``, then 199 beats dropped after the reset and a fused
mismatch). That form was replaced by the one above, and the benches are again those of before the
slices.

Results
-------

Unit figures come from ``scripts/unit_timing.sh stream_ingress`` (SS, ideal clock, no wires, zero
delay at the unit's ports), the port figures from OpenSTA on the same netlist
(``find_timing_paths -from`` each stream port), and the entry and gate figures from
``UNIT_TIMING_TO="*entry*/D"`` and ``UNIT_TIMING_TO="*u_slot_gate/u_icg/ENA u_beat_gate/u_icg/ENA"``.

=========================================================  ==============  ==============
``stream_ingress``                                         before          after
=========================================================  ==============  ==============
cells, flip-flops (``scripts/unit_size.sh``)               2,123  674      2,317  740
``tvalid`` to a register                                   334 ps, ready   0 ps, entry D
``tuser`` to a register                                    255 ps, ready   0 ps, entry D
``tdata`` to a register                                    150 ps, packer  0 ps, entry D
``tlast`` to a register                                    99 ps           0 ps, entry D
input port to output (``start``)                           104 ps          no path
worst register to register (ingress ``ready``)             435 ps          464 ps
beat gate enable (``u_beat_gate``)                         178 ps          224 ps
entry gate enables (``u_slot_gate``)                       none            134 ps
=========================================================  ==============  ==============

Every stream port drives two D pins, one per entry. The worst input-to-register path of the unit
(379 ps, before 376 ps) starts at ``hold_quarter`` or ``hold_half``, which come from registers in
``pixel_core``. The ingress's ready and beat gate now read the head through the entry select,
which adds about 30 and 46 ps on those internal paths. The first form gave 2,276 cells and 737
flip-flops.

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
of 14 items, the ``workload`` run failing on rate as before. The back-pressure run and each reset
alone passed. The directed bench was run through the coverage item (``--only
lock,design,bench,coverage``). Every directed run passed except ``filter_rate``, which fails at
139.66 cycles per line as before. The pixel_core unit bench (Verilator on
``tb/units/pixel_core_tb.f``) passed all seven cases, with the cycles per line within 0.3% of
before. The four-state reset check (``scripts/reset_xcheck.sh``) passed.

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
is not measured. The scan shift simulation needs the whole-block scan netlist and was not run. The
search unit benches were not run, because the search core did not change.
