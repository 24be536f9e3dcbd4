Design review
=============

The plan was reviewed against the requirements before design work started,
and its later change to the settings across resets was reviewed in the same
way (R18 to R22). Each finding below was worked through a concrete case. The table gives the
failing case, its severity, the fix in the design (or the reason for none),
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rings overflow. The window lines of quarter block row Q are complete
       only at full line 32Q + 40. At a steady 11/32 share of the engines the
       quarter row ends at 32Q + 72, when the half ring (25 lines) has lost
       the reference lines of half block row 2Q + 1 and the full ring would
       need about 60 lines.
     - serious
     - Depth-first descent with pre-emption by quarter and inner work. A
       coarse block predicts the two finer block rows that straddle its
       lower edge. A ring that would overflow holds its input
       back. Budgets are 48 full lines and 25 half and quarter lines.
     - Schedule model on typical and worst-case fields (``make model``).
       Testbench runs ``workload`` and ``worstcase``.
   * - R2
     - Engine count against area. The unit table gave 55,500 cells at 15
       engines, so the sizing rule picked 12. With one broadcast, 12 engines
       need 14 + 2 + 2 rounds, 54 cycles per block against 39.
     - serious
     - ``SAD_ENGINES`` = 15, the count that the 15-candidate tiles fill (31
       cycles per block). The planned size follows the first synthesis.
     - Cell count of the first synthesis in ``runs/``.
       ``FIGURE sad_engines`` and ``FIGURE block_cycles`` from ``workload``.
   * - R3
     - The ring access table counted lines, not words. A 256-bit word holds
       25.6 pixels, so 12-pixel windows straddle two words 46% of the time.
       The worst slot needed 70.5 accesses against 64, and the pyramid read
       back the full ring.
     - serious
     - Word-level access table. Alternate lines in an image's two macros.
       Pyramid partial lines kept in the level rings. A source-word cache in
       the warp. A slot that is over stalls the stage that asked.
     - Schedule model access table, worst case included. Testbench run
       ``worstcase`` reports its rate.
   * - R4
     - Filter memory. Column sums of 72 bits per column rewritten once per
       line at two pixels per cycle need 288 bits per cycle against 128 per
       macro.
     - serious
     - No column sums are stored. The warped guide lines are stored in the
       two filter macros (even and odd lines) and the 5x5 sums are formed on
       the fly from five guide and five color lines, within one access and
       128 bits per cycle per macro.
     - Testbench run ``detail`` bit-exact to the model. Sustained rate from
       ``workload``.
   * - R5
     - Toggle crossing and a reset of one domain. After one write the APB
       toggle is 1; an APB reset alone returns it to 0 and the core takes
       the defaults. After two writes there is no edge, so the core keeps the
       user's values while the APB side reads defaults.
     - serious
     - Four-phase request and acknowledge handshakes with an idle reset
       state. The core keeps its settings banks through its own reset and
       returns them to the reset values only when both resets overlap, and
       the APB side requests status after its reset.
     - Testbench runs ``apb_reset_one``, ``apb_reset_two`` and
       ``core_reset``.
   * - R6
     - Ports take beats during reset. With a reset tree of depth 2, beats
       are accepted at three edges after ``core_rst_n`` falls and then lost,
       and ``fused_tvalid`` falls without a handshake.
     - moderate
     - Port handshakes gated by a register of the port's clock that closes
       before the logic behind the port enters reset and opens after it has
       left (R14). The first fix, a gate on the asynchronously asserted
       synchronizer output, failed as R14 shows.
     - Testbench run ``core_reset`` (assertion of no handshake during reset,
       an access in the first cycle after reset).
   * - R7
     - Clock gates hide the synchronous reset. With the output held back
       and the gates closed, a reset leaves valid bits and counters stale,
       and the next stripe sends old pixels with ``tuser`` and ``tlast``
       misplaced.
     - serious
     - Every gate's enable includes its domain's reset. A minimum reset
       length of 8 cycles.
     - Testbench run ``core_reset`` under back-pressure. Four-state reset
       simulation (``scripts/reset_xcheck.sh``).
   * - R8
     - No end of stripe. With only ``tuser`` and ``tlast``, the last 28 lines
       of a stripe wait for the next stripe, forever for a still frame.
     - serious
     - A stripe height setting, with edge lines replicated, so the tail
       leaves at once.
     - Testbench run ``still`` (one stripe, last line checked).
   * - R9
     - Settings across stripes. The pipeline spans a stripe boundary, so
       one set of settings would apply new values to the old stripe's tail.
     - moderate
     - Two core banks with a commit control. The engine drains between
       stripes, so the bank in use is fixed at the stripe start for the
       whole stripe. The drain costs about one per cent at a production
       stripe height.
     - Testbench run ``banks`` (two stripes, settings changed between them,
       each bit-exact).
   * - R10
     - No room for stream pins. The mono wall takes 168 of the band's 172 um
       on the west edge, and the arm's macros started at its foot, leaving
       4 um for 72 pins and their input registers.
     - serious
     - The arm's macro column starts at least 20 um above the band, leaving
       an opening on the west edge for the stream pins.
     - Floorplan check in CI (pin sides, no input over a macro) and the
       placed layout picture.
   * - R11
     - The outline was not at 54%. (18,194 + 8,400) / 51,600 is 51.5%.
     - moderate
     - A bounding box of about 196 x 344 um at the same band height, fixed
       at RTL freeze from the measured area.
     - Utilization over the L in the floorplan check.
   * - R12
     - The top 24 lines of a stripe never get the quarter-level search. In a
       flat scene at a uniform disparity of 40 pixels, full block row 0
       starts from the zero vector and reaches 2 pixels, and rows 1 and 2
       inherit the unpredicted half row 0 and reach 6. All three rows take
       the mono detail from the wrong place, a visible band. The model
       follows the same rule, so bit-exact runs pass.
     - serious
     - The quarter and half levels also search block row -1, built from the
       replicated line 0, as the predictors of half rows -1 and 0 and full
       row 0. A row -1 vector passes on its horizontal component alone. The
       work runs while quarter row 0 waits for its lines.
     - Model check of a uniform disparity of 40 pixels over every full block
       row (``make model``). All testbench runs bit-exact to the changed
       model, and the search unit bench checks the row -1 vectors.
   * - R13
     - Stripes paired wrongly after a core reset. The inputs handshake
       independently and ``tuser`` marks only a stripe start. A core reset
       that falls after mono's first beat of stripe 7 is taken but before
       color's leaves mono in mid-stripe, so it drops beats until the
       ``tuser`` of stripe 8, while color's stripe 7 starts a stripe. Mono
       stripe 8 is then fused with color stripe 7, and every later pair is
       one stripe apart.
     - serious
     - A stripe tag (stripe number modulo 64) in bits 15:10 of every
       ``tuser`` beat. A stripe starts only when both inputs offer ``tuser``
       beats with equal tags, and both are taken in one cycle. On unequal
       tags the input that is behind drops its first beat and the rest of
       that stripe, and ``STATUS`` bit 10 is set. An idle input keeps
       ``tready`` low and raises it from a register for one cycle once it
       has seen the beat on offer, so no path runs from an input port to
       ``tready`` (the first form had one, 257 ps short after placement).
     - Directed runs ``pair_reset``, ``tag_reset`` and ``tag_mismatch``
       (each failed on the design before the tags). Every other run pairs
       its stripes by the tags of its case.
   * - R14
     - Handshakes change between clock edges. ``mono_tready``,
       ``color_tready``, ``fused_tvalid`` and ``apb_pready`` were gated by
       the asynchronously asserted synchronizer output. A reset pin that
       falls alone in mid-traffic about 300 ps before an edge changes a
       handshake inside the setup window of the neighbouring block.
     - serious
     - Each reset pin is synchronized for its fall as well as its rise. A
       gate register in the port's clock drops the handshakes on the third
       or fourth edge after the pin falls, before the logic enters reset,
       and lets them rise from the fifth or sixth edge after the pin rises,
       once the logic has left reset. The units see the gated handshakes, so they
       take exactly the transfers of the ports.
     - Directed runs ``core_edges`` and ``apb_edges``, whose monitors fail
       on a handshake that changes more than 100 ps after an edge of its
       clock (both failed on the design before the fix). Four-state reset
       simulation (``scripts/reset_xcheck.sh``).
   * - R15
     - Agreement at the wrong block. Color block column 4 matches 64
       pixels to the right, in mono block column 12, which points back by
       -64. The confidence used the ``mc`` vector of the co-located mono
       block 4, which near a depth edge shows background at -8, so the
       correct match got low confidence and lost its detail. Block 12's
       vector is searched eight columns later, or a block row later for a
       vertical vector of +4 or more, so the select unit does not have it.
     - serious
     - Agreement taken at the mono block that holds the centre of the
       match. The vector store computes the confidences of row ``b`` once
       rows up to ``b + 1`` have their vectors, and the filter waits for
       them. The guide store holds twelve lines, so that the warp runs far
       enough ahead to cost no mono ring lines during that wait.
     - Model check of agreement at a depth edge (``make model``), failing
       on the old rule with 19 of 186 consistent blocks below 223. Search
       and pixel unit benches, which fail on a confidence read before it is
       written. Schedule model ring and rate table. Testbench runs on the
       regenerated cases.
   * - R16
     - Filter macros without the bandwidth. With column sums kept in the
       two filter macros and both output rows produced in one pass, a pass
       of 256 cycles needs about 604 accesses against 512, about 38 cycles
       per block against 32, and a buffered output row on top.
     - serious
     - The filter keeps no sums in its macros. It forms the 5x5 sums for
       one output line at a time from five guide lines, which the two
       filter macros hold, and five color lines read from the color ring,
       so each filter macro serves 15 of every 32 cycles. The output leaves
       line by line, as it is produced.
     - Access table of the schedule model (``make model``). Directed run
       ``filter_rate``, which measures cycles per fused line at the ports.
       It measures 163 against 128 because the search holds the input
       back, and 128 on the lines that leave after the input has ended.
   * - R17
     - Both banks in use at a commit. With stripes pipelined through the
       engine, the last lines of stripe N still read bank 0 about 4,100
       cycles after stripe N + 1 has started on bank 1, so a commit for
       stripe N + 2 in that time finds no free bank.
     - serious
     - The engine drains between stripes (R9). A stripe starts only after
       the previous stripe's last fused beat has left, so the bank that is
       not in use is always free, and the last commit before a stripe
       start wins.
     - Directed run ``drain_commits``: two commits while the last lines of
       a stripe leave, that stripe bit-exact to its end and the next one on
       the second commit.
   * - R18
     - Both resets cannot be told from single resets. Core pin low 0 to
       8 ns with the APB pin falling at 4 ns (both) or at 12 ns (single):
       the APB domain's own synchronizer output lands in overlapping
       windows for the two cases, and too late to stop a stripe start or a
       copy sent by the APB logic before it enters reset.
     - serious
     - A third synchronizer samples ``apb_rst_n`` on ``core_clk``. The
       core sets a settings clear while it is in reset with that output
       high, and holds it until the APB logic has left its reset, so no
       copy sent before that reset is taken. Pins low together for 4 core
       cycles are both resets, lows 4 cycles apart are single resets.
     - Directed run ``both_resets`` (core pin first with the APB pin 0 to
       16 cycles later, and the mirror order). A commit after the APB side
       has left reset during a long core reset is not tested.
   * - R19
     - Status word through a core reset. The request falls with the reset
       while the APB side may still capture the word for three of its
       cycles, longer than a minimum core reset, and a word reloaded after
       the reset can be captured half old and half new.
     - moderate
     - The word has no reset, loads only while the handshake is idle, and
       is held through a core reset and for 31 core cycles after it. The
       acknowledge synchronizer has no reset and follows the acknowledge.
     - ``make crossing-check``: 26 core resets of 8 to 20 cycles during
       status copies and 20 APB resets just after a ``COMMIT``, each
       capture checked against the word sent.
   * - R20
     - Banks kept through a core reset against the rule that control
       registers take the reset: a stripe after the reset on the older
       bank, or a copy that lands during the reset lost with its ready
       flag.
     - moderate
     - The specification lists the registers that only both resets clear
       (bank in use, captured copy, ready flag) and says that a copy
       captured during a core reset lands in the free bank.
     - Directed run ``core_reset_drain``; ``make crossing-check`` (the
       ``COMMIT`` bound across a core reset).
   * - R21
     - Wording against cases: a ``COMMIT`` held over an APB reset, status
       after a long APB reset (older than 64 cycles), an error lost with a
       core reset after an APB reset, and ``STATUS`` after both resets in
       mid-traffic (the drains set framing errors).
     - minor
     - The interface states each outcome: the held commit carries the reset
       values, the first copy after an APB reset can be as old as the reset,
       an error not yet taken by the APB side may be lost, and ``STATUS``
       reads 0 until a copy carries an error.
     - Documentation. ``both_resets`` reads ``STATUS`` without traffic.
   * - R22
     - Tags that alias. With color 32 stripes behind mono, mono counts as
       behind, drops 32 stripes and pairs stripes that lie 64 apart.
     - minor
     - None in the design, since 6-bit tags cannot tell the two. The
       interface states that the inputs meet again while mono is behind by
       1 to 32 stripes or color by 1 to 31.
     - Directed runs ``tag_catch_up`` and ``tag_half``.
