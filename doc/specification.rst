Luma fusion engine specification
================================

The luma fusion engine (``luma_fusion``) aligns a rectified mono image to its
color partner and transfers the mono detail into the color luma. Both images
arrive in stripes 256 pixels wide, two pixels per cycle each, and the fused
luma leaves at two pixels per cycle. A hierarchical block search finds one
vector per 8x8 block in each direction, a bilinear warp moves the mono image
onto the color grid, and a 5x5 guided filter weighted by the match confidence
produces the output. The block is one flat ASAP7 macro closed at 1.0 GHz.

The ports, beat packing, register map and reset behaviour are given in the
interface document (``doc/interface.rst``). This document gives the function,
bit-exact, and the structure that implements it. The reference model in
``model/`` implements the function exactly as written here, and the
testbench compares the RTL output with it beat by beat.

Notation
--------

Integer arithmetic throughout. ``a >> n`` is an arithmetic right shift (floor
division by 2^n, also for negative values). ``clamp(v, lo, hi)`` limits ``v``
to the closed range. ``sat10(v)`` is ``clamp(v, 0, 1023)``. Round half up is
written out where it is used, as ``(v + 2^(n-1)) >> n``.

Stripe geometry
---------------

A stripe is 256 pixels wide (``W = 256``) and ``H`` lines high. ``H`` is a
multiple of 32 from 32 to 8160 lines and is set by the ``STRIPE_HEIGHT``
register. Three levels are used:

========  ===========  ==========  =============  ==========
level     size         blocks      block columns  block rows
========  ===========  ==========  =============  ==========
full      256 x H      8 x 8       32             H / 8
half      128 x H/2    8 x 8       16             H / 16
quarter   64 x H/4     8 x 8       8              H / 32
========  ===========  ==========  =============  ==========

Pixel reads outside a level's image are replaced by the nearest pixel of the
stripe: the column is clamped to ``[0, W_L - 1]`` and the row to
``[0, H_L - 1]``. This rule applies to the pyramid, the search windows, the
warp and the filter alike, so the last rows of a stripe leave without waiting
for the next stripe.

Pyramid
-------

The half level of each image is built from the full level, and the quarter
level from the half level, by the same 2x2 average in two rounded steps::

    h(x, y)   = (f(2x, y) + f(2x+1, y) + 1) >> 1          horizontal pair
    L(x, y)   = (h(x, 2y) + h(x, 2y+1) + 1) >> 1          vertical pair

Every value stays 10 bits wide. The two steps let the builder keep only the
rounded horizontal average of an even row until the odd row arrives.

Block search
------------

Both directions are searched at every level for every block:

* direction ``mc`` (mono to color): the reference block is taken from the
  mono image and the candidates from the color image;
* direction ``cm`` (color to mono): the reference block is taken from the
  color image and the candidates from the mono image.

For a reference block at block column ``bx`` and block row ``by`` of a level,
with predictor ``(px, py)`` and candidate offset ``(dx, dy)``, the cost is::

    sad(dx, dy) = sum over i, j in 0..7 of
                  | ref(8bx + i, 8by + j) - cand(8bx + px + dx + i, 8by + py + dy + j) |
    cost(dx, dy) = sad(dx, dy) + (bias if (dx, dy) != (0, 0) else 0)

with both images read through the clamping rule. ``bias`` is the
``SEARCH.bias`` setting (0 to 255). A SAD fits 16 bits, a cost 17 bits.

Ranges:

========  ==================  ===============  ===========
level     predictor           dx               dy
========  ==================  ===============  ===========
quarter   (0, 0)              -16 .. 16        -2 .. 2
half      2 x quarter vector  -2 .. 2          -1 .. 1
full      2 x half vector     -2 .. 2          -1 .. 1
========  ==================  ===============  ===========

The best offset ``(dx_b, dy_b)`` is the one with the least cost. On equal
costs the offset with the smaller signed ``dx`` wins (-2 before 0), and on
equal ``dx`` the smaller signed ``dy``. The integer vector of a block is
``(px + dx_b, py + dy_b)`` in pixels of its own level.

Predictor rule. A coarse block predicts the two finer block rows that
straddle its lower edge. Half block ``(c, h)`` takes the vector of quarter
block ``(c >> 1, (h - 1) >> 1)``, and full block ``(c, b)`` the vector of
half block ``(c >> 1, (b - 1) >> 1)``, in the same direction. The predictor
is twice the parent's integer vector. Vectors therefore stay within
``|vx| <= 70`` and ``|vy| <= 11`` full-level pixels.

The rule gives the top rows a parent in block row -1, so the quarter and half
levels also search block row -1, which lies above the stripe and reads line 0
through the clamping rule. Quarter row -1 predicts half rows -1 and 0, and
half row -1 predicts full row 0. Full row -1 is not searched. A row -1 block
is searched and ranked like any other, with the ranges above, but its
reference and nearly all its candidate rows are copies of line 0, so its
costs say nothing about the vertical offset. At the half level every ``dy``
ties exactly, and the tie rule would always pick ``dy = -1``. The vector of a
row -1 block is therefore ``(px + dx_b, 0)``. It keeps the horizontal match,
takes the rectified pair's vertical offset of 0, and leaves the vertical
reach of half row 0 and full row 0 as small as that of a block without a
predictor. Row -1 vectors serve only as predictors and are not output.

Sub-pixel offset
----------------

At the full level only, a parabola through the best cost and its two
neighbours gives a quarter-pixel offset in each axis, in both directions.
The costs are those above, bias included. For the x axis, with
``c_zero = cost(dx_b, dy_b)``, ``c_minus = cost(dx_b - 1, dy_b)`` and
``c_plus = cost(dx_b + 1, dy_b)``::

    num = c_minus - c_plus                  (signed, |num| < 2^17)
    den = c_minus + c_plus - 2 * c_zero     (never negative, den < 2^18)
    fx  = 0                                    if dx_b is -2 or 2, den = 0 or num = 0
    fx  = sign(num) * min(2, antilog(log2(|num|) - log2(den) + 4096, 0))   otherwise

``fx`` is in quarter pixels, from -2 to 2. The y axis is the same with
``c_minus = cost(dx_b, dy_b - 1)`` and ``c_plus = cost(dx_b, dy_b + 1)``, and
has both neighbours only when ``dy_b = 0``, so ``fy = 0`` when ``dy_b`` is -1
or 1. The final vector in quarter pixels is::

    qx = 4 * (px + dx_b) + fx          (|qx| <= 282, 10 bits signed)
    qy = 4 * (py + dy_b) + fy          (|qy| <= 46, 7 bits signed)

``den_x`` and ``den_y`` are kept as the curvature of the block. A curvature
is set to 0 only where its axis is at the edge of the range (``dx_b`` is -2
or 2, ``dy_b`` is -1 or 1). Where ``num = 0`` the offset is 0 but ``den`` is
kept.

Log and antilog converters
--------------------------

Divisions use piecewise-linear log2 and antilog converters as described in
"Low-Power 3D Graphics Processor using Logarithmic Arithmetic", section
Number Converters: ``log2(1 + m) ~ a_i m + b_i`` and ``2^f ~ a_i f + b_i``,
with eight segments each.

``log2(x)`` for an unsigned ``x > 0`` gives a value with 12 fraction bits.
``k`` is the position of the leading one, and ``m`` the 12 bits below it
(zero-filled on the right when ``k < 12``)::

    m  = (x << (12 - k)) & 4095      if k <= 12
    m  = (x >> (k - 12)) & 4095      if k > 12   (lower bits dropped)
    i  = m >> 9,  t = m & 511
    log2(x) = 4096 * k + LB[i] + ((LA[i] * t + 512) >> 10)

``antilog(L, q)`` for a signed ``L`` with 12 fraction bits gives
``2^L * 2^q`` as an integer::

    k = L >> 12,  f = L & 4095,  j = f >> 9,  u = f & 511
    P = 4096 + AC[j] + ((AD[j] * u + 512) >> 10)          (4096 .. 8191)
    s = k + q - 12
    antilog(L, q) = P << s                        if s >= 0
    antilog(L, q) = (P + 2^(-s-1)) >> (-s)        if s < 0   (round half up)

Tables (``i`` and ``j`` from 0 to 7)::

    LB = 0, 696, 1319, 1882, 2396, 2869, 3307, 3715
    LA = 1392, 1245, 1126, 1028, 946, 876, 815, 763
    AC = 0, 371, 775, 1216, 1697, 2221, 2793, 3416
    AD = 741, 809, 882, 962, 1049, 1143, 1247, 1360

``LB[i] = round(4096 log2(1 + i/8))`` and
``LA[i] = round(8192 (log2(1 + (i+1)/8) - log2(1 + i/8)))``;
``AC[j] = round(4096 (2^(j/8) - 1))`` and
``AD[j] = round(8192 (2^((j+1)/8) - 2^(j/8)))``. The caller guards every
divisor near zero as stated at each use, and saturates every output.
Every converter input is below 2^30 (``k <= 29``). The antilog is 0
wherever ``s <= -14``, and a result above the caller's saturation limit
needs no more than that limit.

Confidence
----------

Each full-level block gets an 8-bit confidence from the curvature of its
``cm`` cost surface and the agreement of its ``cm`` vector with the ``mc``
vector found at its match. For the color block ``(bx, by)`` with ``cm``
vector ``(qx, qy)``, the centre of the match lies in the mono block
``(mx, my)``::

    mx    = clamp((32 bx + 16 + qx) >> 5, 0, 31)
    my    = clamp((32 by + 16 + qy) >> 5, 0, H/8 - 1)
    curv  = min(255, (den_x_cm(bx, by) + den_y_cm(bx, by)) >> CONFIDENCE.shift)
    dist  = |qx + qx_mc(mx, my)| + |qy + qy_mc(mx, my)|
    agree = max(0, 255 - dist * CONFIDENCE.penalty)
    conf  = (curv * agree + 128) >> 8              (0 .. 254)

The co-located mono block is not used, because near a depth edge it can show
another surface than the match (a foreground block matched 40 pixels to the
right lies over background at its own position in the mono image). Since
``|qy| <= 46``, ``my`` is ``by - 1``, ``by`` or ``by + 1``, so the
confidences of block row ``b`` are final only once the ``mc`` vectors of row
``b + 1`` are, or those of row ``b`` itself in the last row of the stripe.

Warp
----

The guide image ``I`` is the mono image sampled at the color grid. For
every pixel ``(x, y)`` of the stripe, with ``(qx, qy)`` the ``cm`` vector of
the full-level block ``(x >> 3, y >> 3)``::

    sx = 4x + qx,  sy = 4y + qy
    ix = sx >> 2,  fx = sx & 3,  iy = sy >> 2,  fy = sy & 3
    m00 = mono(ix, iy),  m10 = mono(ix + 1, iy)
    m01 = mono(ix, iy + 1),  m11 = mono(ix + 1, iy + 1)        (clamped reads)
    I(x, y) = ((4-fx)(4-fy) m00 + fx(4-fy) m10 + (4-fx) fy m01 + fx fy m11 + 8) >> 4

Guided filter
-------------

With ``p`` the color image and ``I`` the guide, both read through the
clamping rule, the sums over the 5x5 window centred on ``(x, y)`` are
``SI``, ``Sp``, ``SII`` and ``SIp``. Then::

    cov = 25 * SIp - SI * Sp                                  (signed, 31 bits)
    var = 25 * SII - SI * SI + FILTER.eps                     (unsigned, 30 bits)
    a   = 0                                                   if cov = 0 or var = 0
    a   = sign(cov) * min(1023, antilog(log2(|cov|) - log2(var), 8))   otherwise
    t   = 25 * I(x, y) - SI                                   (signed)
    n   = 256 * Sp + a * t                                    (signed)
    q   = sat10(((n + 3200) * 5243) >> 25)
    w   = conf of block (x >> 3, y >> 3)
    out(x, y) = sat10(p(x, y) + ((w * (q - p(x, y)) + 128) >> 8))

``a`` is the filter gain in units of 1/256, so ``|a| < 4``. ``q`` is the
guided estimate ``mean(p) + a (I - mean(I))``; the constant 5243 / 2^25
stands for 1/6400. The coefficients are applied at their own pixel, without
a second box average of ``a`` and ``b``: the 5x5 window alone sets the
support, which keeps the filter to one pass over the guide rows.

Throughput and schedule
-----------------------

The input rate bounds the engine at 32 cycles per full-level 8x8 block (128
cycles per line, 8 lines per block row of 32 blocks). The search work per
full-level block is::

    quarter  165 candidates x 2 directions x 8 cycles / 16 blocks =  165
    half      15 candidates x 2 directions x 8 cycles /  4 blocks =   60
    full      15 candidates x 2 directions x 8 cycles             =  240
    total                                                            465 engine-cycles

Fifteen SAD engines (``SAD_ENGINES = 15``) each sum eight absolute
differences per cycle. They form a tile of 15 candidates that works for 8
cycles on one reference block (a round): five rows by three offsets at the
quarter level (11 rounds per block and direction) and three rows by five
offsets at the refinement levels (one round). In cycle ``r`` of a round the
reference row ``r`` and the window rows ``r`` to ``r + 4`` (or ``r + 2``) are
broadcast, and each engine takes a fixed slice of them in each arrangement,
so an engine needs only a 2:1 operand select. The work takes 465 / 15 = 31
of every 32 cycles.

The scheduler descends depth first. When both directions of a quarter block
have finished, its inner half blocks (half block row ``2Q + 1``, columns
``2c`` and ``2c + 1``) start, and when a half block has finished, its inner
full blocks (full block row ``2h + 1``) start. Each stripe starts with quarter
row -1, whose inner children are half row -1. Half row -1 has no inner
children. This adds 176 quarter and 32 half rounds (1,664 cycles) per stripe,
which the engines do while the lines of quarter row 0 arrive, so the rate is
unchanged. Full row 0 waits for half row -1, so the first fused line of a
stripe leaves about 500 cycles later, less than 0.1% of the stripe time at a
height of 6144 lines. Quarter and inner work
pre-empts the remaining (outer) work, which is searched once its lines have
arrived. The first candidate fetch of an inner block follows the final cost
of its parent in the same direction within 8 cycles, SRAM read included:
engine output register, two stages of minimum tree, the vector and address
stage, the address register at the macro, the macro read and the read-data
register, with one cycle of margin.

Inner half blocks start per direction, as soon as the quarter block has
finished in that direction; the two directions of a block finish 8 cycles
apart. The latency monitor counts, for every parent block and direction,
from the cycle in which the parent's final cost is in the engine accumulator
to the cycle in which the first window word of its first inner child is in
the read-data register, both cycles included. Half row -1 has no inner
children and is not counted.

An outer half or full block row starts only when every line that it or its
inner descendants can reach has arrived. A quarter row starts on its own
lines. The last round of a quarter block waits for the half lines of its inner
half children, and the round of an inner half block waits for the full lines
of its inner full children, while the next quarter block is searched. An inner
child therefore never waits for lines once its parent has finished:

=========================  ==========================================================
block row                  lines needed
=========================  ==========================================================
quarter row ``Q``          quarter ``8Q + 10`` before the first round, half
                           ``16Q + 21`` before the last round of a block
half row ``h``             half ``8h + 13`` (outer rows) and full ``16h + 27``
                           before the round
full row ``b``             full ``8b + 19`` (outer rows)
=========================  ==========================================================

Counts are clipped to the level's height. Quarter row -1 needs 2 quarter
lines and nothing else, because it and its inner children read only quarter
lines 0 and 1 and half line 0. Half row 0 and full row 0 have predictors
without a vertical component and need 9 lines of their own level, and half
row 0 also 27 full lines. Half row 0 starts only when quarter row -1 has
finished, and full row 0 only when half row -1 has finished. The search holds
the lines from
``8r - 11`` (full), ``8r - 5`` (half) and ``8r - 2`` (quarter), where ``r``
is the lowest block row of that level with a result still missing, and
releases the whole level when it is done. While row -1 is unfinished the
hold is line 0. Predictors are kept for two block
rows per level. The vector store keeps four full-level block rows of both
directions. Full block row ``b`` starts only while ``b`` is below the
readers' lowest block row plus four, and below the larger of four and the
number of rows with all confidences written plus three, because its slot
holds the ``mc`` vectors of row ``b - 4`` until the confidences of row
``b - 3`` are written.

The scheduler registers the line counts as they arrive and tests the needs
from registers. For each need it keeps whether the count of two cycles before
covered it and whether it did within one line, and a change of the count's
low bit since then completes the test. A count grows by at most one line in
ten cycles, so a block row still starts in the first cycle in which its last
line is counted.

These waits cannot lock up. While the filter waits at line ``8b`` for the
confidences of row ``b``, it holds the color lines from ``8b - 2``, the warp
holds the mono lines from ``8b - 9`` at the lowest, and the store has room for
rows up to ``b + 2``. Row ``b + 1`` and its ancestors need the lines up to
``8b + 27``, which both rings can take, so row ``b + 1`` completes and the
confidences of row ``b`` follow.

Each direction holds its quarter window in two banks. One bank is searched
while the next quarter block is read into the other, so that a block's rounds
follow those of the previous block without a gap for the window. A bank holds
twelve rows of the ten pixels that the current three offsets need, the last
quarter word read for each row, and the eight reference rows. For each round
every row takes the three pixels of the next offsets, one row per cycle and in
step with the loads. The word is read from the quarter macro only when the
new pixels leave the word kept for the row, which happens in about every
other round, and the macro is otherwise left to the pyramid and to the
filling bank.

For the refinement levels each direction keeps the first two window rows of
its next round, and queues of eight window rows and eight reference rows. A
half round starts once four window rows and four reference rows are in,
because the half macro delivers about one row every two cycles, and a full
round once three of each are in. The engines take other rounds until then.
An inner round that may start keeps its rank above the quarter rounds only
when all its rows are in. Until then it ranks with the outer rounds, so a
quarter round, whose rows are at hand, goes first while the rows arrive.

Each full macro has an extractor that rotates a read word (or the half or
quarter word of its image) to the row's first pixel and joins the two words
of a row that straddles them. The extractor registers the word after its
first rotation stage, because the level words come from across the die, and
writes the row one cycle later, four cycles after the request. The scheduler
counts a row when its word is in the read-data register, a cycle before the
row is written. A load that takes a queue row in the cycle in which it is
written takes it from the extractor instead, so rounds load as soon as they
would if the row were written with the read data. A row asked for is written
after the loads that are certain in the three cycles after the request, so
the row written into a slot that a load reads in the same cycle is always
the one that load asks for.

The engine drains between stripes: a stripe's first beat is accepted only
after the previous stripe's last fused beat has left. At a production height
of 6144 lines the tail costs about one per cent of the stripe time, well
inside the margin of 2 Gpixel/s over the 1.5 Gpixel/s that 50 MP at 30 fps
needs. Settings therefore apply to whole stripes without a per-stage bank
tag; the bank in use is fixed at the stripe start. Because of the drain the
scheduler is idle when a stripe starts, and it takes the stripe start one
cycle after the other units, from a register of its own.

Memories
--------

All ten memories are single-port ``fakeram`` macros behind wrappers. Read
data is registered at the macro before any logic.

===================== ===== ===============================================
macro                 count contents
===================== ===== ===============================================
``fakeram7_256x256``  4     full-level rings: mono even, mono odd, color
                            even and color odd lines
``fakeram_256x128``   2     half-level rings, mono and color
``fakeram_256x64``    2     quarter-level rings, mono and color
``fakeram_256x128``   2     guide lines of the filter, even and odd lines
===================== ===== ===============================================

A line of a level is a bit string with pixel ``x`` at bits ``10x + 9 .. 10x``,
cut into ten words (256, 128 or 64 bits). Every macro, the guide lines
included, holds the complement of each word. The ingress, the pyramid and
the warp send the inverted word, and the wrapper (``INVERTED_WRITE`` set)
returns the true word from the inverting output of its read register, so
neither side needs an inverter per bit. Ring mapping:

* full level: line ``r`` is in the even or odd macro by ``r & 1``, at
  address ``10 * ((r >> 1) mod 24) + w``; each ring holds 48 lines.
* half and quarter levels: line ``r`` at address ``10 * (r mod 25) + w``;
  each ring holds 25 lines.
* guide lines: line ``r`` of ``I`` in the macro ``r & 1``, at address
  ``20 * ((r >> 1) mod 6) + w`` with twenty 128-bit words a line.

A ring that would overwrite a line that a consumer still needs holds its
input stream back (``tready`` low). It never drops or alters data.

Unit boundaries
---------------

The RTL is split into the units below. Signals between them are named from
the receiving unit's view and are registered at the sender unless noted.

==================================== ==================================================
unit                                 contents
==================================== ==================================================
``luma_fusion``                      top: ports, reset synchronizers, port gates, reset trees, units
``pixel_core``                       groups the pixel path units below, pairs and registers the stripe starts, reset leaves
``stream_ingress`` (x2)              AXI4-Stream slave, stripe start hold, line counting, word packing
``stream_slice`` (x2)                two-entry register slice at each input port, inside ``stream_ingress``
``pyramid_builder``                  half and quarter averages of both images
``line_buffer``                      full-level rings and their arbitration
``level_buffer``                     half and quarter rings and their arbitration
``bilinear_warp``                    guide image from the mono ring and the vectors
``guided_filter``                    box sums, gain, confidence blend, guide line store
``stream_egress``                    AXI4-Stream master
``search_core``                      groups the search units below
``search_window``                    window and reference registers, row broadcast
``search_quarter_window`` (x2)       quarter window banks of one direction
``sad_engine`` (x15)                 eight absolute differences, adder tree, accumulator
``search_scheduler``                 rounds, levels, directions, fetch addresses
``vector_select``                    minimum tree, parabola fit, curvature
``vector_store``                     vectors per level, agreement and confidence
``apb_regs``                         registers, settings banks, crossings, status
``log2_converter``                   piecewise-linear log2
``antilog_converter``                piecewise-linear antilog
==================================== ==================================================

Search read channels. The search side reads the eight ring macros
(four full, two half, two quarter) through one channel per macro: a
request valid and an 8-bit address from a flip-flop of the search side, and
the 256-, 128- or 64-bit read data from the read-data register of the
macro's buffer, two cycles after the request. Search requests have the
highest priority at every ring macro and are never refused. After five
search reads in a row on a half or quarter macro, the search starts no new
row and no window fill there for one cycle, so that the pyramid, which holds
one word, is served within the time of a word. First rows, which carry the
propagation, and the row updates of a running quarter round do not wait.

The filter reads one column of words ahead of its pipeline, and a cycle in
which it waits for a word is a lost output cycle. The line buffer therefore
counts, per color macro, the cycles in a row in which the filter's request
is refused. After seven of them it raises a wait flag (``filter_waiting``,
one register per macro), and while the flag is high the search starts no
new window or reference word on that macro. First rows and the second word
of a row already started are not held back.

A column of color or guide words starts once the streams have taken the
column before and, for guide words, once the warp's guide progress is past
the words that the column needs. The column logic takes its own copies of
the step and of the unpackers' switches and the OR of the next-word flags,
formed a cycle ahead. The progress is compared with the next need a cycle
ahead as well, and a guide word written in that cycle is added after the
compare. Each of these equals the signal that it replaces in every cycle.

Line counts and holds. The buffers publish, per image and level, the number
of lines of the stripe that are complete and readable. The search side
publishes, per level, the lowest line it may still read, and the warp and
filter do the same for the full level. A buffer writes line ``r`` only when
``r`` is below the lowest such line plus the ring's depth. The pyramid keeps
the low bit of each half and quarter count in a second register, which the
search tests in the cycle the count changes. The filter keeps the block row
that it publishes to the vector store in a register of its own. Both are
loaded from the same next value as the register they copy, so they are equal
to it in every cycle and can be placed at the search.

Vectors. The vector store publishes a count of full-level block rows,
counting from row 0 without gaps. The vectors of both directions are final
in every row below the count, and the confidences in every row below the
count less one, or in all rows once the count is ``H / 8``. The store
computes the confidences of row ``b`` once the vectors of rows up to
``b + 1`` are final (up to ``b`` in the last row), one block per cycle in
column order. It raises the count past ``b + 1`` when it starts on the
confidences of row ``b``, and writes block ``bx`` of the row within
``8 + 2 bx`` cycles after that. The store answers a read of one block's
``qx``, ``qy`` and ``conf`` two cycles after the request, since it registers
the decoded request first. The warp reads the
``cm`` vectors of a row below the count. The filter reads the confidences of
row ``b`` only after it has seen a count above ``b + 1``, or equal to
``H / 8``, for 8 cycles, and it reads one block every fourth cycle at most.
The warp and filter publish the lowest block row they may still read.

Settings. ``apb_regs`` presents the settings of the bank in use to the
core-side units, stable from the stripe start to its end. The vector store
registers the stripe height once more at its input, because it sits at the
other end of the die from ``apb_regs``, and acts on it only once a block row
is complete.

Input slices. Each ingress takes its stream through a register slice
(``stream_slice``) of two entries, so every input port reaches only
flip-flop inputs, without logic on the way. An entry samples
``tdata[25:0]``, ``tvalid``, ``tlast`` and ``tuser`` on its own clock gate.
Outside a stripe the empty slice samples the ports in every cycle while
``tready`` is low, and shows the beat on offer to the ingress as its head.
The ingress raises ``tready`` for one cycle to take or drop that beat, and
the sample of that cycle is discarded, because it holds the same beat.
During a stripe the entry at the write pointer samples in every cycle with
``tready`` high, and an entry written without ``tvalid`` holds no beat and
is dropped at the head. ``tready`` then stays high while one entry is sure
to be free in the next cycle even if the head waits, and while the stripe
has a beat left beyond those in the slice and the one on the way, so the
slice takes a beat every cycle while the ingress takes one and never takes a
beat of the next stripe. A beat reaches the head one cycle after it is
offered, which adds one cycle of input latency.

Stripe starts. An idle ingress keeps ``tready`` low and looks at the head,
which the source holds until it is taken. For a beat with ``tuser`` it shows
the stripe tag to ``pixel_core``, which compares the two tags in a cycle in
which both heads hold such a beat. The flag and the tag are read from a
register of ``tvalid``, ``tuser`` and the tag bits that samples the ports in
every cycle, rather than through the head's multiplexer. An idle slice that
is empty shows exactly that sample as its head, and an idle slice that is
not empty holds only entries written without ``tvalid``. Each ingress
registers the outcome, and in the next cycle raises ``tready`` for that
cycle alone to take both beats as the first beats of a stripe, or only the
beat of the input that is behind, which is then dropped. A stripe start
therefore costs two cycles. The start is decided from the registered outcome
alone, since the paired beats are at the heads and are accepted in that
cycle. ``pixel_core`` registers the start twice from the same next value,
once for the search and the settings and once for the warp and the filter,
and each ingress keeps its line count twice, for the search and for the warp
or the filter. The copies are equal in every cycle, and each is placed near
its own loads. A beat without ``tuser`` is dropped in the same way one cycle
after it is seen, and the next beat reaches the head one cycle after that,
so an idle ingress drops at most one beat every three cycles. During a
stripe the ingress decides its ready for the head one cycle ahead from the
ring space, its word register and the pyramid, so it can take a beat every
cycle. The pyramid counts its half word register as busy until the word is
written, so that no half read request of the search reaches the ready. A
beat closes a half word at most once in 12 beats, so this holds the stream
back a cycle longer only while the search keeps a half macro for most of
that time. No port output follows an input of the same cycle, because
``mono_tready``, ``color_tready`` and ``fused_tvalid`` each come from one
register of their unit and pass only the port gate.

Clocks, resets and test
-----------------------

``core_clk`` runs at 1.0 GHz and ``apb_clk`` at 200 MHz; the two are
asynchronous. Each reset pin is sampled as data by a two-stage synchronizer
(``reset_sync`` around a ``sync_cell``) in its own domain, for its fall as
well as its rise, and then drives a port gate register and a pipelined
reset tree of two stages. The second stage has one register per unit, the
scheduler has one per group of its registers, and the vector store's entry
gates have eight of their own, one per four block columns, so that each
reset starts close to its loads. The filter also takes the first stage, from
which its clock gates load enable flops and copies of its leaf of their own.
No flip-flop has an asynchronous reset. Control registers take the tree's
reset synchronously; datapath
registers have no reset. With ``scan_mode`` high the synchronizer output is
replaced by the reset pin.

The port gate (``core_ports_open``, ``apb_port_open``) is ANDed with the
handshake output of the unit behind each port (``mono_tready``,
``color_tready``, ``fused_tvalid``, ``apb_pready``), and with the handshake
inputs that the units see (``tvalid`` of the inputs, ``tready`` of the
output and ``apb_penable``). The units therefore complete exactly the
transfers of the ports, and a reset changes a port handshake only on a
rising edge of its own clock. The gate closes one edge before the tree's leaves
assert and opens on the edge on which they release. The unit handshake
registers leave reset one edge later still. Counted in rising edges of the
domain's clock after the pin changes, with the later edge where the first
synchronizer stage resolves late:

=============================== ================= =================
register                        pin falls         pin rises
=============================== ================= =================
synchronizer output             edge 2 or 3       edge 2 or 3
port gate                       closes 3 or 4     opens 4 or 5
reset tree, first stage         edge 3 or 4       edge 3 or 4
reset tree, leaves              assert 4 or 5     release 4 or 5
unit registers                  reset at 5 or 6   first update 5 or 6
port handshakes                 low from 3 or 4   may rise from 5 or 6
=============================== ================= =================

Both clocks must run while their reset is low, because the fall of a pin
acts only through its synchronizer. A reset must be held for at least 8
cycles of its own clock. The logic is in reset five or six edges after the
pin falls, so this covers the synchronizer, the port gate, the two tree
stages and the clock gates that open for the reset with margin.

Settings and status cross between the domains in ``apb_regs`` by two
four-phase handshakes (``handshake_crossing``): settings from ``apb_clk`` to
``core_clk`` and status from ``core_clk`` to ``apb_clk``. Request and
acknowledge each pass a ``sync_cell``, and the target captures the word in
the cycle after its synchronized request rises, so it can still capture up
to three of its own cycles after the request falls. Each word register has
no reset and loads only while its handshake is idle, so it is stable while
the request is high. A reset of the source drops the request at once, and
the word then stays stable for longer than the target's three cycles: the
status word does not load during a core reset or for 31 core cycles after
it, and the settings word loads only on a commit, which comes only after
the APB reset's 8 or more cycles. The acknowledge synchronizers have no
reset and follow the acknowledge itself.

A core reset alone leaves the settings banks alone: the bank in use
(``cfg_*``), the captured copy and its ready flag keep their values, and a
copy captured during the reset, while the acknowledge is held low, lands in
the free bank. A third synchronizer samples ``apb_rst_n`` on ``core_clk``
(``u_apb_pin_sync``). When its output and the core's reset leaf are high in
the same cycle, the core sets its settings clear, which loads the reset
values into the bank in use, clears the ready flag and drops any captured
copy. The clear holds until both that synchronizer and a synchronized copy
of the APB reset leaf are low, so every copy that the APB logic sent before
its reset is dropped, and a commit made after the APB side has left reset
is taken, also while the core is still in reset. Each synchronizer adds two
or three edges, so pins low together for 4 or more core cycles set the
clear, and lows 4 or more cycles apart never do.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_enable``. Every gate's enable
includes its domain's reset. The egress data gate takes it one cycle late
through its enable flip-flop, because the registers behind it have no reset
and load only while a pair is queued. Gates sit on each SAD engine, the guided
filter, the warp and the search window loads. A gate takes the ungated
clock and folds an enclosing unit's enable into its own enable, so that
no register sits behind two gates and the clock tree need not match a
doubly gated branch with delay buffers. The line packer takes a second,
ungated clock for its gates and the enable of its own clock's gate (1
where that clock is not gated).

A gate drives at most about 256 registers. A larger group on one enable is
split into several gates with that enable, each over a group of registers
that is placed together, so that each gate sits among its registers and
needs only a shallow subtree. The gate's clock pin then leads its registers
by that subtree alone, and its enable loses less of the cycle to clock skew.
The split groups are:

=============================== ============================== ==========
registers                       gates                          largest
=============================== ============================== ==========
filter pipeline                 six stage groups, four per     249
                                lane
filter unpackers                one per lane                   262
warp control                    one, and one per macro queue   147
quarter-window rows             one per row of each bank       164
quarter-window references       one per two rows of each bank  160
broadcast rows                  one per row, one for the       120
                                reference row
=============================== ============================== ==========

The block has 544 clock gates.

Gate enables leave flip-flops, with at most one gate after them (an OR with
the reset, or an AND-OR of flip-flops and the reset), except the few listed
at the end of this section. Once the clock tree is built, a gate's clock pin
leads the registers that launch its enable by 170 to 250 ps, so each logic
level in front of an enable costs setup in full, while the same logic in
front of a data pin has the whole cycle. A condition that settles late in
its cycle is therefore moved to a data pin in one of three ways. It is
computed one cycle ahead from the next values of the registers that it reads
and registered, or the gate opens on a wider condition held in a flip-flop
and the late condition selects the load at the data pins, or the load moves
one cycle later where nothing reads the registers in that cycle. Every
register then changes in exactly the cycles it would with the combinational
enable, except the vector store's outer rows and the line unpackers' word
registers, which skip a clear.

=============================== ============================== =================
gates                           enable flip-flops              formed
=============================== ============================== =================
vector store outer rows         written row, one-hot per level one cycle ahead
                                (``result_quarter_row``,       in the select;
                                ``result_half_row``); read row the read shifts
                                (``quarter_shift``,            one cycle late
                                ``half_shift``)
vector store block entries      rows and columns of the next   one cycle ahead
                                write (``cm_row_q``,
                                ``mc_row_q``, ``conf_row_q``,
                                ``write_column_q``,
                                ``conf_column_q``)
vector store confidence stage   ``stage_open``                 one cycle ahead
vector select hold registers    ``cost_full`` (scheduler)      one cycle ahead
scheduler outer jobs            ``outer_open_q`` (no outer job wider, the start
                                waits)                         selects the load
scheduler quarter blocks        ``fill_bank_q`` (the starting  wider, the start
                                bank)                          selects the load
scheduler rounds                ``begin_q``, ``round_end_q``   one cycle ahead
scheduler half children         ``result_quarter_row``         one cycle ahead
                                                               in the select
scheduler entries, children     ``result_valid``,              wider, the commit
                                ``source_valid`` (a result or  or take selects
                                a pick)                        the load
broadcast rows                  ``load_q``                     one cycle ahead
quarter-window rows, references ``level_rotate_q``,            one cycle ahead
                                ``level_ref_rotate_q``
pyramid unpackers, stage d      ``beat_valid`` and             one cycle ahead
                                ``beat_phase``; ``b_step_q``,
                                ``b_push``
filter pipeline, stripe         one flop per gate, the OR of   one cycle ahead
                                ``advance_q`` or ``running``
                                with the stripe start and the
                                reset (``window_enable``,
                                ``stripe_gate_enable``)
filter unpackers                ``take_q`` (copies             one cycle ahead
                                ``take_color``,
                                ``take_guide`` per unpacker)
filter words, confidences       ``color_land``,                one cycle ahead
                                ``guide_land``, ``conf_land``,
                                each ORed with a copy of the
                                reset leaf per gate
egress data                     ``filled_q`` (a pair queued,   wider, the output
                                or the reset a cycle before)   load selects the
                                                               data
=============================== ============================== =================

A read of a vector store outer row shifts the row one cycle after the start
that reads its head. No outer start follows another directly, and a slot is
written again only after its next block row has been searched, so no start
reads a row and no result is written into it in the cycle of its late shift.
The filter's step is decided from the next values of its front flags and of
the egress room. The egress gives its room for the next cycle twice
(``room_next``), for the cases without and with a pushed pair, and the filter
picks one with its own next ``out_valid``. The room is formed from the egress
count as it was at the start of the cycle and the pair pushed in it, as if
no beat left, so that ``fused_tready`` does not reach the filter's step. A
step is allowed while the count, the pair pushed in this cycle and the pair
pushed in the next cycle add up to at most 3. This is the limit of an exact
count that is one beat higher, so the step is the same whenever a beat leaves
and can be one pair earlier while the sink waits. A pair is pushed only when
the count is at most 3, so the four queue slots always take it. The line
unpackers' gates open on the step alone, and their
position registers take the clear on the free clock. Their word registers
skip the clear, because the first step after it reloads them and nothing
reads them before.

The enables that still have two to six levels are those of the warp's
pipeline stages, span registers and caches, of the egress queue slots, which
decode the write slot, and of the ingress gates. The ingress gates take the
slice's head, so no gate enable depends on an input port. No gate enable
depends on ``fused_tready``.

Scan replaces every flip-flop except the stages of the two reset
synchronizers. There are 16 chains on ``core_clk`` and one on ``apb_clk``;
no chain crosses a domain and none ends on a synchronizer's first stage.
Each chain takes a strip of the core by location; within it, the flip-flops
of one clock net (one clock gate's output, or the ungated register tree)
follow each other, so that a shift path rarely joins two subtrees of
different insertion delay.

Ring occupancy and macro accesses
---------------------------------

The ring depths and the macro ports were checked with a cycle-level model of
the schedule, ``model/schedule_model.py``, which ``make model`` runs on a
stripe of 1024 lines. The figures below are taken over the middle half of
that stripe. The model gives the 15 engines one round of 8 cycles at a time,
in this order of priority: inner full blocks, inner half blocks, quarter
blocks (with the two directions alternating round by round), and then outer
blocks, lowest row first. Block row -1 is included. On the stripe of 1024
lines its 208 rounds run from cycle 1,024 to 2,688, while input lines 8 to 21
arrive. Quarter row 0 starts at line 40, and full row 0 at line 21, after half
row -1. An inner block starts at the earliest one round
after the last round of its parent in the same direction, and outer half
rounds are kept at least 24 cycles apart. A block row starts once every line
that its candidates can reach has arrived, which is line ``8r + 7 + reach``
of its level with a reach of 2, 5 and 11 lines at the quarter, half and full
levels. The search holds a level's lines from ``8r - reach`` of its lowest
unfinished block row, the warp holds the mono lines from 12 above the guide
line it produces, and the filter the color lines from 2 above its output
line. The guide store holds twelve lines, so the warp runs at most nine
lines ahead of the filter, and each produces one line per 128 cycles. The
filter starts the first line of block row ``b`` only when the confidences of
the row are final. The model raises the vector count as soon as row
``b + 1`` is complete, lets the filter see it one round later, and counts a
row's confidences as written 40 cycles after the count. An input takes a
line only when every ring that the line writes has a free slot.

The lines that each ring must hold, and the rate with rings of 48 and 25
lines:

==================  =========  ==========  ==================  ====  =======  ================  ===============
pyramid partials    full mono  full color  full, search alone  half  quarter  cycles per block  input held back
==================  =========  ==========  ==================  ====  =======  ================  ===============
ring                48         47          46                  26    16       32.75             2976 cycles
readback            48         47          46                  25    16       32.00             0 cycles
ring, parents wait  48         47          46                  26    16       32.75             2976 cycles
==================  =========  ==========  ==================  ====  =======  ================  ===============

With the partial averages of an even row kept in the level ring's own slot,
a half line takes its slot from the start of its even full-level line, and
the half ring needs 26 lines. The input is then held back, and the rate falls
to 32.75 cycles per block. If the pyramid builder instead reads the even
full-level line back from its ring while the odd line arrives, the slot is
taken only by the odd line, 25 lines suffice, and the rate is the input's
32.00 cycles per block. The read-back costs ten reads of the even macro per
odd line, while ingress writes only to the odd macro. The access tables
below assume it.

The full rings have little margin. The search alone holds 46 lines. The
confidences of block row ``b`` wait for row ``b + 1``, whose last blocks are
often the inner grandchildren of a quarter row, so the filter waits at line
``8b`` and holds the color lines from ``8b - 2``, which raises the color ring
to 47. The warp holds the mono lines from 12 above its next line. With a
guide store of six lines it would wait at line ``8b + 3``, the mono ring
would need 54 lines, and the rate would fall to 35.06 cycles per block. With
twelve lines it runs on to line ``8b + 8``, and the mono ring needs 48, as it
did when the filter waited for row ``b`` alone.

The third row follows the RTL's rules. The pyramid builder keeps the partial
averages in the level ring's slot, and a parent waits for the lines of its
inner children instead of the children: the last round of a quarter block
waits for the half lines of its inner half children while the next quarter
block is searched, and an inner half round waits for the full lines of its
inner full children. These rules give the same 32.75 cycles per block as the
first row.

The RTL is slower than the model because the model gives every round its 8
cycles with its rows at hand, so the rank of a round whose rows are not all
in does not arise in the model. Between cycles 10,000 and 18,000 of the
RTL's workload run the engines load operands in 90% of the cycles.
Refinement rounds that stall on window rows take 3% of the cycles, and
queued jobs whose rows are not yet in take another 6%. Most of the latter
are outer half jobs in both directions at once, whose window and reference
rows come from the single half macro of each image at about 19 words per
round, and the inner full children of these jobs. At 90% the 465
engine-cycles of a block take 34.5 cycles. In the RTL, up to the end of a
quarter row's inner half row, the engines also do 34 rounds for each of the
eight quarter blocks, 2,176 cycles or 17 input lines, while the half ring
admits 16 lines after the row's start, so the input is held back in every
quarter row. Over the workload run the input is held for 1,353 cycles: 550
by the half ring, 468 by the pyramid's read-back words, 143 by the ingress
write register and 45 by the full ring.

The first inner child of a parent starts one round after the parent's last
round in 59% of cases and two rounds after it in 16%. Another 11% wait
longer for the engines, which are busy with other inner children, and 14%
wait for lines, because an inner half row reaches 2 lines below the window
of its quarter row and an inner full row 1 line below that of its half row.
The propagation within 8 cycles therefore holds only where the child's lines
have arrived and no other inner child is ahead of it.

Words are counted per macro and per 32-cycle slot. A round fetches its
window and reference words from its first cycle, one per cycle per macro.
Full and half rounds read their window (10 rows of 12 pixels) and their
reference (8 rows of 8 pixels) in every round. A quarter block keeps its
window words for its 11 rounds and reads only the new ones, and reads its
reference once per direction. The warp keeps the last two words read from
each mono macro, and the filter reads every word of its five color lines and
five guide lines once per output line. The typical field is the set of
vectors that the model finds on a textured pair with a smooth disparity of
up to about 20 pixels. The worst-case field alternates between neighbouring
blocks at the ends of every range, and where the range leaves a choice it
takes predictors whose windows straddle words. The column ``waiting`` gives
the most requests queued at the macro when it serves one per cycle.

Typical vector field:

===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======
macro                ingress  pyramid  window  reference  warp  filter  mean  worst  over 32  waiting
===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======
``full_mono_even``   1.2      1.2      6.9     5.0        3.3   0.0     17.7  40     6%       19
``full_mono_odd``    1.2      0.0      6.9     5.0        3.3   0.0     16.4  43     6%       12
``full_color_even``  1.2      1.2      7.1     5.0        0.0   6.2     20.9  42     18%      31
``full_color_odd``   1.2      0.0      7.1     5.0        0.0   6.2     19.6  42     14%      20
``half_mono``        0.0      1.9      4.6     3.0        0.0   0.0     9.5   56     2%       24
``half_color``       0.0      1.9      4.6     3.0        0.0   0.0     9.5   42     3%       13
``quarter_mono``     0.0      0.6      4.3     1.0        0.0   0.0     5.9   52     3%       24
``quarter_color``    0.0      0.6      4.3     1.0        0.0   0.0     5.9   48     2%       17
``guide_even``       0.0      0.0      0.0     0.0        2.5   12.5    15.0  20     0%       3
``guide_odd``        0.0      0.0      0.0     0.0        2.5   12.5    15.0  20     0%       3
===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======

Worst-case vector field:

===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======
macro                ingress  pyramid  window  reference  warp  filter  mean  worst  over 32  waiting
===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======
``full_mono_even``   1.2      1.2      7.2     5.0        8.8   0.0     23.5  46     28%      79
``full_mono_odd``    1.2      0.0      7.2     5.0        8.8   0.0     22.3  46     18%      56
``full_color_even``  1.2      1.2      7.2     5.0        0.0   6.2     20.9  45     16%      32
``full_color_odd``   1.2      0.0      7.2     5.0        0.0   6.2     19.7  42     14%      21
``half_mono``        0.0      1.9      4.4     3.0        0.0   0.0     9.2   56     3%       24
``half_color``       0.0      1.9      4.4     3.0        0.0   0.0     9.2   48     3%       20
``quarter_mono``     0.0      0.6      4.3     1.0        0.0   0.0     5.9   52     3%       24
``quarter_color``    0.0      0.6      4.3     1.0        0.0   0.0     5.9   48     2%       17
``guide_even``       0.0      0.0      0.0     0.0        2.5   12.5    15.0  20     0%       3
``guide_odd``        0.0      0.0      0.0     0.0        2.5   12.5    15.0  20     0%       3
===================  =======  =======  ======  =========  ====  ======  ====  =====  =======  =======

Words that one round fetches from its busiest macro (typical field):

=======  =====================  ====  =============
level    words per round, mean  most  rounds over 8
=======  =====================  ====  =============
quarter  6.2                    36    42%
half     18.7                   20    99%
full     7.7                    10    41%
=======  =====================  ====  =============

One access per cycle holds on average on every macro (at most 23.5 of 32 per
slot), but not in every slot. The full-level macros exceed 32 accesses in 6
to 18% of the slots with the typical field and in 14 to 28% with the
worst-case field, with at most 46. The level macros exceed it in 2 to 3% of
the slots, with at most 56. Within a round, a half round needs about 19 words
from one macro in its 8 cycles, the first round of a quarter block up to 36,
and a full round up to 10. The search fetch must therefore run up to about
28 cycles ahead of the engines, and every unit that shares a macro with the
search must absorb waits of up to 31 cycles with the typical field (color
even macro) and 79 with the worst-case field (mono even macro). Otherwise the
stage that asked stalls.
