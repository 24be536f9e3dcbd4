Verification
============

The top-level testbench ``tb/luma_fusion_tb.sv`` instantiates ``luma_fusion``
once as ``dut`` and reaches the design through its ports alone. It drives
both input streams and the APB port, takes the fused stream, and compares
every fused beat with the output of the reference model in ``model/``. It was
written from the specification and the interface document, not from the RTL.
Verilator builds it with ``--binary --timing``, and it runs from the
repository root, once for each ``+test=NAME`` plusarg. Every run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``.

A second testbench, ``tb/luma_fusion_cases_tb.sv``, holds directed runs for
stripe pairing, reset timing, status after an APB reset, commits during a
drain or a core reset, a stripe taller than the cases and the line rate of the
pixel path (Directed runs), and for the stripe tags at 32 apart, the end of
the tallest stripe, the settings across resets and the block rate of three
contents (Further directed runs). It is built and judged the same way, and
shares the clocks, test data, stimulus and checks below except where those
sections say otherwise. The sign-off command runs it as an extra bench, in its
coverage and mutant checks but not in its bench check, except ``tallest_end``
and ``tag_catch_up``, which take over a million and 415,000 cycles and would
be repeated on every netlist. ``make long-cases`` (``scripts/long_cases.sh``)
builds the same bench with Verilator on the RTL, with memory models that
write whole words, and runs those two.

Clocks and resets
-----------------

``core_clk`` has the period given by ``+period_ns`` (1.0 ns when it is
absent). ``apb_clk`` starts 1.37 ns later with a period of 5.002 ns, so its
phase against ``core_clk`` moves by 2 ps per cycle and passes through a whole
core period in about 2.5 us. Both reset pins are low from time 0 for 16
``apb_clk`` cycles. The APB reset is released first and the core reset on the
next falling edge of ``core_clk``. With no beat on offer, neither input may
raise ``tready`` in the 16 core cycles that follow. The scan inputs are held at 0.

Test data
---------

``model/gen_cases.py`` writes each case into ``tests/cases/NAME/``. The bench
reads the files with ``$readmemh`` and stops with a failure when a file is
missing or does not hold exactly the beats that the stripe heights in
``params.hex`` imply (32,768 beats at most per case in the top-level bench,
65,536 in the directed one).

=============== ===========================================================
file            contents
=============== ===========================================================
``params.hex``  number of stripes, then per stripe the values of
                ``STRIPE_HEIGHT``, ``SEARCH``, ``CONFIDENCE`` and ``FILTER``
``mono.hex``    mono input beats of all stripes, one 32-bit beat a line
``color.hex``   color input beats, same layout
``fused.hex``   expected fused beats, same layout
=============== ===========================================================

The runs use seven cases. Where a run depends on the settings of its case,
the bench checks them first and fails when they do not qualify.

=============== ========================= ===============================================
case            runs                      bench requirement
=============== ========================= ===============================================
``workload``    workload, tall_stripe     one stripe of 128 lines (tall_stripe)
``still``       still, apb                one stripe of 32 lines (still run)
``worstcase``   worstcase                 none
``banks``       banks, backpressure,      two stripes whose ``SEARCH``, ``CONFIDENCE``
                pair_reset, tag_reset,    and ``FILTER`` differ, the first of 32 lines
                tag_mismatch, core_edges, (directed runs)
                drain_commits, tag_half,
                status_reset, commit_held
``detail``      detail, core_reset,       every setting differs from its reset value, so
                apb_reset_one,            that a lost bank shows in the output
                apb_reset_two, apb_edges
``aligned``     filter_rate               one stripe of 128 to 256 lines; mono and color
                                          show one scene with no disparity, so that every
                                          vector is (0, 0)
``tall``        tall_stripe               one stripe of 512 lines
=============== ========================= ===============================================

The generator also checks that the first 104 fused lines of the workload
case stay the same when 32 or 64 more lines are added below it (the model
gives 118 in both cases), and fails otherwise. The tall_stripe run relies on
this.

Stimulus
--------

Each input offers the beats of a stripe in order, with ``tuser`` on beat 0
and ``tlast`` on every 128th beat. The beats are passed on exactly as the case
files hold them, stripe tag included. A beat that has been offered stays, with
its data, until it is taken. Where a run asks for gaps, a source with no
beat on offer idles for a random number of cycles (up to 6) with a given
probability, and each input draws its own gaps. ``fused_tready`` is either
held high or drawn at random each cycle, optionally with long stalls of up to
about 400 cycles.

Settings are programmed before each stripe with an APB master that uses no
wait states: the four setting registers are written and read back, ``COMMIT``
is written with 1 and then read until it returns 0, and only then is the
stripe offered. The bench allows 64 ``apb_clk`` cycles for a commit and 80
for a status copy to reflect an event, against the 64 that the interface
gives for the copy.

Checks
------

The checks below are active in every run. The reset checks start 4
``apb_clk`` cycles into the first reset, and the stream checks when it ends.

======================= ===================================================
check                   rule
======================= ===================================================
fused data              every fused beat equals the next beat of
                        ``fused.hex`` (all 32 bits), with ``tlast`` on beat
                        127 of each line and ``tuser`` on beat 0 of the
                        stripe
no stray beats          no fused beat is taken while no stripe is expected
output stability        while ``fused_tvalid`` is high and ``fused_tready``
                        low, ``fused_tvalid``, ``fused_tdata``,
                        ``fused_tlast`` and ``fused_tuser`` hold, except
                        while ``core_rst_n`` is low
core reset ports        from the fifth ``core_clk`` edge after ``core_rst_n``
                        falls, and on the first four edges after it rises,
                        ``mono_tready``, ``color_tready`` and
                        ``fused_tvalid`` are low and no handshake on any
                        stream completes
APB reset port          ``apb_pready`` is low from the fifth ``apb_clk`` edge
                        after ``apb_rst_n`` falls and on the first two edges
                        after it rises
APB timing              every access outside a reset completes without wait
                        states and without ``apb_pslverr``
watchdog                a run fails after 120,000 core cycles
                        (``workload``), 250,000 (``backpressure``), 60,000
                        (``apb``) or 100,000 (the others), and each wait for
                        a stripe has its own time-out
======================= ===================================================

Runs
----

=================== ========== =================== =============================================
run                 case       traffic             checks beyond those above
=================== ========== =================== =============================================
``workload``        workload   full input rate,    block rate, engine count and propagation
                               output always ready (see Figures)
``still``           still      full rate           ``STRIPE_HEIGHT`` written as 0, which reads
                                                   back 0 and acts as 1; the last line arrives
                                                   with no stripe after it; ``STATUS`` bit 0 is
                                                   1 during the stripe and 0 after; ``STRIPES``
                                                   is 1
``worstcase``       worstcase  full rate           reports its block rate
``banks``           banks      full rate, stripes  stripe 1 settings committed while stripe 0
                               back to back        runs, after a commit of other values; shadow
                                                   written with other values straight after the
                                                   last ``COMMIT`` write; both stripes bit-exact;
                                                   the shadow reads the last written values
``backpressure``    banks      30% input gaps,     a missing ``tlast`` on mono in stripe 0 and an
                               45% output stalls,  extra ``tuser`` on color in stripe 1 leave the
                               long stalls         output bit-exact and set ``STATUS`` bits 8 and
                                                   9, which clear on writing 1
``core_reset``      detail     gaps and stalls,    core reset in the second stripe, after 300
                               then all valid and  stalled cycles; beats taken on the first four
                               ready high          edges after the fall are checked as part of
                                                   the stripe; the beat held across the reset
                                                   (no ``tuser``) is taken within 16 cycles of
                                                   the release and sets both framing error bits;
                                                   ``STRIPES`` and ``LATENCY`` read 0, settings
                                                   are unchanged; the next stripe, with no new
                                                   commit, is bit-exact
``apb_reset_one``   detail     10% gaps and stalls one commit, APB reset in mid-stripe; a write
                                                   pending across the release completes within
                                                   16 cycles and takes effect; the other
                                                   settings read their reset values; ``STATUS``
                                                   bit 0 reads 1; the stripe and a following one
                                                   with no commit are bit-exact
``apb_reset_two``   detail     10% gaps and stalls two commits and a full stripe, then an APB
                                                   reset in the second stripe while a commit of
                                                   the same values is in flight; a read pending
                                                   across the release returns the reset value;
                                                   ``STRIPES`` reads 1 again; the second and a
                                                   third stripe are bit-exact; a later commit
                                                   completes
``apb``             none       idle                reset value of every register; write masks
                                                   with four patterns; read-only registers
                                                   ignore writes; ``apb_pslverr`` and no effect
                                                   on eight unmapped addresses, aliases of
                                                   mapped ones included; byte address bits 1:0
                                                   ignored; ``COMMIT`` reads 1 on the access
                                                   after its write, then 0; a beat without
                                                   ``tuser`` on each idle input sets its framing
                                                   bit; ``STATUS`` write 1 to clear, per bit
``detail``          detail     full rate           bit-exact on filter-heavy content
=================== ========== =================== =============================================

Every run that completes a stripe also checks the ``STRIPES`` count after
each stripe and reads ``LATENCY`` at its end. Runs with clean framing check
that ``STATUS`` bits 8 and 9 are 0 at the end.

Directed runs
-------------

The second testbench drives the same ports with a few additions. Each source
plays a list of segments, so that an input can offer a stripe that the other
input lost, a short stripe of one to three lines, or the rest of a stripe from
a given beat. Every beat with ``tuser`` carries the stripe tag that the run
gives it in bits 15:10, and the ignored bits (31:26 of every beat and 15:10 of
the others) carry random values. The clock generators note the time of each
rising edge, and a change of ``mono_tready``, ``color_tready`` or
``fused_tvalid`` more than 100 ps after the last ``core_clk`` edge, or of
``apb_pready`` after the last ``apb_clk`` edge, fails the run (the RTL is
simulated without delays). Reset pins change at a stated time before a rising
edge of their own clock. A fused beat that waits on a stalled sink when
``core_rst_n`` falls must stay on offer, with its data, on the first three
edges after the fall. The watchdog fails a run after 150,000 core cycles
(200,000 in tall_stripe, and in the runs of Further directed runs as given
there).

=================== ========== =================== =============================================
run                 case       traffic             checks beyond those above
=================== ========== =================== =============================================
``pair_reset``      banks      full rate           mono offers stripe 5 alone for 300 cycles and
                                                   through a core reset that falls 0.3 ns before
                                                   an edge; no mono beat is taken until color
                                                   offers stripe 5 after the release; stripes 5
                                                   and 6 bit-exact, stripe 6 with the set
                                                   committed during stripe 5; ``STATUS`` bits 8
                                                   to 10 stay 0
``tag_reset``       banks      full rate           mono offers stripe 63 alone, then a core
                                                   reset; after the release mono resumes at beat
                                                   300 of stripe 63 and color offers stripe 63
                                                   from its first beat, both followed by stripes
                                                   0 and 1; stripes 0 and 1 bit-exact, stripe 1
                                                   with the set committed during stripe 0;
                                                   ``STATUS`` bits 8, 9 and 10 set, then cleared
``tag_mismatch``    banks      full rate           color offers stripes 59 to 61 (one or two
                                                   lines each), which mono lost, before stripe
                                                   62; then mono offers stripe 63 (three lines),
                                                   which color lost, while color waits at stripe
                                                   0; stripes 62 and 0 bit-exact; ``STATUS`` bits
                                                   9 and 10, then bits 8 and 10
``core_edges``      banks      10% gaps, 30%       core reset 0.3 ns before an edge while stripe
                               stalls; all valid   10 leaves and its inputs still arrive, with a
                               and output stalled  fused beat waiting; release 0.3 ns before an
                               at the fall         edge; the held beats are taken within 16
                                                   cycles and set bits 8 and 9; a second reset
                                                   0.55 ns before an edge during the inputs of
                                                   stripe 11, released 0.8 ns before an edge;
                                                   stripe 12 bit-exact
``apb_edges``       detail     10% gaps and stalls three APB resets in one stripe, falling 0.3,
                                                   2.5 and 4.6 ns and rising 0.3, 1.1 and 3.9 ns
                                                   before an ``apb_clk`` edge, during
                                                   back-to-back reads of a value just written to
                                                   ``SEARCH``; reads completed before the release
                                                   return that value (the last of them on edge
                                                   3, 2 and 1 after the fall) and later ones the
                                                   reset value; the read held across the release
                                                   completes by edge 7; the stripe is bit-exact
``drain_commits``   banks      50% output stalls   after the inputs of stripe 40, from its output
                                                   line 26 of 32, a commit of a third set and
                                                   then of the next stripe's set, both before the
                                                   last fused beat; stripe 40 bit-exact to its
                                                   last beat, stripe 41 bit-exact with the second
                                                   set
``filter_rate``     aligned    full rate, output   line rate of the pixel path (see Figures)
                               always ready
``tag_half``        banks      full rate           one-line stripes that the other input lost:
                                                   mono at tag 20 against color at 52 (32 apart)
                                                   drops within 400 cycles while color is held
                                                   (bits 8 and 10), and ``STATUS`` bit 0 stays
                                                   0; color at tag 63 against mono at 30 drops
                                                   while mono is held (bits 9 and 10); mono at
                                                   tag 8 against color at 39 drops while color
                                                   is held (bits 8 and 10); the stripes with
                                                   tags 52, 30 and 39 bit-exact; ``STRIPES`` is 3
``status_reset``    banks      full rate           a stripe, then a beat without ``tuser`` on
                                                   each idle input (bits 8 and 9); in the next
                                                   stripe two APB resets, each with a read of
                                                   ``STRIPES`` or ``LATENCY`` posted while the
                                                   port is in reset, which returns 0 when
                                                   ``apb_pready`` rises; the other register read
                                                   straight after returns 0 or the core's
                                                   value; ``STATUS`` shows no error and no
                                                   commit, ``STRIPE_HEIGHT`` its reset value;
                                                   ``STRIPES`` and ``LATENCY`` return with the
                                                   next copy, ``STATUS`` bit 0 reads 1, and the
                                                   error bits read 0 80 ``apb_clk`` cycles after
                                                   the first reset and 160 after the second; the
                                                   stripe is bit-exact
``tall_stripe``     workload,  full rate           ``STRIPE_HEIGHT`` 255 (8160 lines) with the
                    tall                           128 lines of the workload case, of which the
                                                   first 104 leave, bit-exact, and no more in
                                                   the next 4,000 cycles;
                                                   ``STATUS`` bit 0 reads 1 and ``STRIPES`` 0; a
                                                   core reset abandons the stripe; the 512-line
                                                   stripe that follows is bit-exact
``commit_held``     banks      full rate           during a core reset, a set is written and
                                                   committed, then another set is written and
                                                   ``COMMIT`` written again while it reads 1;
                                                   ``COMMIT`` reads 1 after each write and
                                                   ``STATUS`` bit 1 after the second, and
                                                   ``COMMIT`` 0 within 144 ``apb_clk`` cycles of
                                                   the release; the next stripe is bit-exact
                                                   with the first set, and the shadow reads the
                                                   second
=================== ========== =================== =============================================

Rows 13 and later of the tall stripe cannot leave, because the confidences of
row 13 wait for the vectors of row 14, whose search needs line 131 (Throughput
and schedule in the specification).

Further directed runs
---------------------

These runs check the stripe tag rule at exactly 32 apart, the end of the
tallest stripe, the settings across a core reset and across both resets, and
the block rate on three contents. The tallest stripe and the rate run take
their input from a procedural scene, because their stripes are too tall to
keep as files. The bench computes every pixel with the 32-bit integer
formulas of ``model/gen_cases.py``, a hashed lattice noise in three octaves
plus a fine noise, with mono at ``(x, y)`` and color at ``(x + dx, y + dy)``.
The flat scene is 512 everywhere, and the noise scene draws every pixel of
each image from the hash alone. The generator writes only the expected
results.

=================== ============================================================
folder              contents
=================== ============================================================
``tallest``         ``scene.hex`` (seed, ``dx`` and ``dy`` of the scene),
                    ``line_sums.hex`` (an FNV-1a sum over the 128 beats of each
                    of the 8160 fused lines) and ``fused_tail.hex`` (the last 32
                    fused lines)
``banks_reset``     ``fused.hex``, the first 16 fused lines of the second stripe
                    of ``banks`` at the reset values, under which it is 256
                    lines high; the generator fails unless no line from 64 on
                    can change them
=================== ============================================================

======================== ============ =================== ============================================
run                      case         traffic             checks beyond those above
======================== ============ =================== ============================================
``tag_catch_up``         still        full rate           mono offers 34 whole stripes with tags 40
                                                          to 9 (modulo 64), color 34 with tags 8 to
                                                          41; color takes no beat until mono offers
                                                          tag 8, and both take their first beats in
                                                          one cycle; the stripes with tags 8 and 9
                                                          bit-exact; ``STATUS`` bits 8 and 10;
                                                          ``STRIPES`` is 2; watchdog 480,000 cycles
``tallest_end``          tallest      full rate           ``STRIPE_HEIGHT`` 255 (8160 lines) of a
                                                          textured scene with ``dx`` 7 and ``dy`` 1;
                                                          every fused line matches its sum, and the
                                                          last 32 lines match beat by beat;
                                                          ``STRIPES`` is 1; watchdog 1,400,000 cycles
``core_reset_drain``     banks        full rate           ten stripes of 32 lines queued on both
                                                          inputs; while every other stripe leaves,
                                                          with its inputs complete and the next first
                                                          beats on offer, a core reset of 8 to 20
                                                          cycles at five phases abandons it; each
                                                          following stripe pairs at once and is
                                                          bit-exact with the committed set; no error
                                                          bit
``both_resets``          banks,       full rate           eight times the second stripe's set is
                         banks_reset                      committed, then both resets, the core pin
                                                          first (low 20 core cycles) with the APB pin
                                                          (low 8 ``apb_clk`` cycles) 0, 4, 8, 12 and
                                                          16 core cycles later, or the APB pin first
                                                          with the core pin about 2, 16 and 31 core
                                                          cycles later; 80 ``apb_clk`` cycles on, the
                                                          four settings, ``COMMIT`` and ``STATUS``
                                                          read their reset values; the 64 lines of
                                                          the second stripe, offered without a
                                                          commit, give the 16 fused lines of
                                                          ``banks_reset``, and a core reset ends the
                                                          stripe
``content_rate``         procedural   full rate, output   ``STRIPE_HEIGHT`` 16, the other settings at
                                      always ready        reset, with a textured scene shifted by 20
                                                          pixels, flat images and uniform noise; the
                                                          output is checked for framing only; block
                                                          rates (see Figures); watchdog 300,000
                                                          cycles; scene seed 5 unless
                                                          ``+scene_seed`` gives another
======================== ============ =================== ============================================

The register crossings are tested in ``tb/units/apb_regs_tb.sv``, a bench of
``apb_regs`` alone with the reset synchronizers, reset trees and APB port
gate of the top level and two clocks that drift against each other. Besides
the register map, commits, banks and status copies, it watches both handshake
crossings. It notes the source word (``outgoing`` or ``status_word``) when
``request`` rises and checks at every ``target_capture`` that the source
still holds it. The source domain is reset at many phases of the handshake:
26 core resets of 8 to 20 cycles during status copies and 20 APB resets of 8
to 12 cycles just after a ``COMMIT``. The bench also checks that ``COMMIT``
reads 0 at most 64 ``apb_clk`` cycles after its write, or after the end of a
core reset that follows the write, and that ``STATUS`` bit 0, ``LATENCY``
and ``STRIPES`` read the last copy from before a core reset until a copy
requested after it has arrived. ``make crossing-check`` builds it with Icarus
in ``build/crossing_check/`` and fails on a compile error, on any error and
when the bench does not reach its verdict. It takes about a second.

Figures
-------

================================== ============== =====================================================
figure                             runs           meaning and bench limit
================================== ============== =====================================================
``block_cycles``                   workload       core cycles per full-level block, measured on the
                                                  output between the first beats of block rows H/32
                                                  and 3H/32 (rows 4 and 12 of the 128-line case);
                                                  fails above max(32, ceil(465 / engines))
``sad_engines``                    workload       ``CAPABILITY[7:0]``; fails unless 15
``propagation_cycles``             all with a     ``LATENCY[3:0]`` at the end of the run; fails above
                                   stripe         8, or when ``LATENCY[19:8]`` counted no propagation
``worst_block_cycles``             worstcase      block rate as for ``block_cycles``, reported only
``steady_start_ns``,               workload       times of the two beats that bound the block-rate
``steady_end_ns``                                 measurement, for a power window
``filter_line_cycles``             filter_rate    core cycles per fused line, from output line 32 to
                                                  the last line that starts before the inputs end;
                                                  fails above 129, the input's 128 with one per cent
                                                  for the ends of the window
``filter_best_line_cycles``        filter_rate    fastest 16 consecutive fused lines of the stripe,
                                                  reported only
``textured_block_cycles``,         content_rate   core cycles per full-level block between the first
``flat_block_cycles``,                            beats taken of mono lines 64 and 496 (1,728
``noise_block_cycles``                            blocks); fails above 32
``textured_stripe_block_cycles``,  content_rate   core cycles per block from the first input beat
``flat_stripe_block_cycles``,                     to the last fused beat (2,048 blocks), which
``noise_stripe_block_cycles``                     includes the fill and drain of the stripe;
                                                  fails above 32
================================== ============== =====================================================

Not covered
-----------

The bench cannot place two of the interface's meeting cases from the ports,
so it does not test them: a commit that reaches the core in the cycle of a
stripe start, and a ``STATUS`` write in the cycle of a new status copy. A
``COMMIT`` write while ``COMMIT`` reads 1 is tested only while the core is in
reset (commit_held). The top-level benches also leave out the wrap of
``STRIPES`` and the saturation of the ``LATENCY`` count, which the unit bench
of ``apb_regs`` covers, and the end of a stripe taller than 512 lines other
than the tallest. The
propagation figure is the design's own count in ``LATENCY``,
because the bench cannot see the parent and child events. Scan is not
simulated here. The scan shift check below covers the chains.

Coverage and mutants
--------------------

The sign-off command's coverage check counts every line and both arms of
every branch (``if``, ``?:`` and case items) of the RTL over the runs of
both testbenches, with the instances of a module taken together, against
the specification's 90% of each. Its mutant check runs both testbenches on
mutated RTL. While a run fails the coverage check gives no figure, so the
figures are taken from the check run without the failing runs, and from the
coverage data of all runs.

The points that no run reaches, and why:

======================= =============================================================
module                  points and reason
======================= =============================================================
``guided_filter``       output saturation to 0 and to 1023: the blend lies between
                        ``p`` and ``q``, so the output never leaves that range
``antilog_converter``   left shift: with ``Q = 8`` and ten output bits every exponent
                        of 0 or more saturates; rounding carry to 1024: needs
                        ``|cov| / var`` just below 4, which no case gives
``search_scheduler``    height 0: the APB side commits 0 as 1; second reduction of
                        ``height_3``: a value below 6 needs only one reduction
                        modulo 3
``vector_select``       second reduction of ``by_3``, as for ``height_3``
``stream_ingress``      start of the other input alone: both inputs start in the same
                        cycle
``search_geometry``     window more than 15 lines above the stripe: row -1 vectors
                        have no vertical part, so no window starts that high
``reset_sync``          scan bypass: ``scan_mode`` is 0 in every run
``search_scheduler``    first child held in the pending registers (``bypass`` low):
                        the fetch queue always had room when a parent finished, so a
                        first child that must wait is not tested; a result in the
                        cycle in which the quarter count completes, and the default
                        items of two state registers
``bilinear_warp``       lower guide row above the stripe: needs a vector at least two
                        rows above the first line, which no case has
======================= =============================================================

The mutant check has not run yet, because the sign-off command writes a
mutated netlist that Verilator does not read. It stands on the pending list.

Layout and scan checks
----------------------

The sign-off command does not shift the scan chains, count threshold
voltages, or measure the utilization of the L, the clock trees as a whole
or the slice sites, so the project checks these itself. Each check reads a
database as built, prints one line with its name, ``PASS`` or ``FAIL`` and
its figures, and exits nonzero on a failure. A check that cannot run (a
missing database or file, no chain, a line it cannot parse) fails. ``make
signoff`` runs all of them after the sign-off command, and each has its own
target, which never starts the flow. ``ROUTED_DB`` and ``PLACED_DB`` select
other databases, and the logs are written to ``build/checks/``.

====================== ===================== ================================================
target                 database              rule
====================== ===================== ================================================
``scan-shift``         routed                every chain shifts a random pattern with its
                                             traced length and inversion
``vt-mix``             routed                SLVT on at most 32% of the logic cells
``clock-skew``         routed                skew of each clock at most 10% of its period
``utilization``        placed and routed     standard cells on at most 70% of the free L
``slice-displacement`` routed                every slice register within 1 um of its site
====================== ===================== ================================================

Scan shift. ``scripts/scan_chains.tcl`` follows each ``scan_in`` port
through buffers and inverters from one ``SI`` pin to the next until it
reaches its ``scan_out`` port. A chain that forks, opens or ends on another
port fails, and so does a scan flop on no chain. Every ``SDFHx1`` stores its
scan input inverted, so a chain inverts once for each flop and each
inverter on its links. The netlist is then written from the database
without taps, fill and decaps. Verilator runs ``tb/scan_shift_tb.sv`` on it,
with cell models that Yosys builds from the kit's Liberty at SS, the clock
gate model of ``tb/ICGx1_ASAP7_75t_L.v`` and the kit's SRAM models.
``scan_enable`` and ``scan_mode`` are high and both clocks run at 100 MHz in
phase. Each chain gets its own pseudo-random pattern, and after its traced
length of shifts every bit at its ``scan_out`` must equal the bit shifted in
that many cycles earlier, inverted where the chain inverts. The longest
chain is followed by 256 more shifts. The build takes 5 to 7 minutes at
four threads, and the shift itself under a second.

Vt mix. Each standard cell with a signal pin counts towards the threshold
voltage that its master name gives (``_L``, ``_R``, ``_SL``). Taps, fill and
decaps are left out.

Clock skew. OpenSTA reads the database with the functional constraints at
SS, with the clocks propagated and without the OCV derates. A routed
database is extracted, and a placed one uses placement estimates. The
insertion delay of a sink is its rising clock arrival, taken over the
edge-triggered registers of each clock and the SRAM clock pins, and the skew
is the spread of those delays. The limit of 10% of the period keeps every
sink within 5% of the period of the middle, the window that sign-off allows
the port registers around their mean. The insertion delay has no limit and
is reported for the Liberty views.

Utilization. The free area of the L is the area of the rows, which stop at
the outline, at the notch and 2 um around the macros, less what hard
placement blockages and macros cover of them. Fill and decap cells are not
counted as standard-cell area.

Slice displacement. The slice stage writes the site of every register that
it places to ``build/flow/5_slices.sites`` (instance name and origin in
database units). The check fails when a register on the later database lies
more than 1 um from its site or is missing.
