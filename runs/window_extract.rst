Search window: extraction register and area
===========================================

On the global route of commit 673d1ff, 3,999 of the 5,582 failing setup endpoints were in the search
window (``timing_grt.rst``). The worst of them starts at the quarter level buffer's read register,
crosses the die to the half or quarter choice, fans out to the two extractors of the image and runs
through six rotation stages, the merge and the reference select::

    u_pixel_core/u_level_buffer/u_quarter_mono/read_data[30]$_DFF_P_/QN           684
    u_search_core/u_window/wire4010/Y (BUFx12f_ASAP7_75t_R)                         818
    u_search_core/u_window/_41634_/Y (AO22x2_ASAP7_75t_R)                          1049
    u_search_core/u_window/full_extract[1].u_extract/_5980_/Y (AO21x1_ASAP7_75t_SL) 1587
    u_search_core/u_window/refine[1].reference[5].ref_row_q[74]$_DFF_P_/D          1716   slack -289

The full word takes the same rotation, merge and select from the line buffer's read register. The
unit synthesis of the window also showed where its cells went: 14,754 flip-flops and 14,452
inverters in its own logic, one inverter behind almost every register, because the kit's flip-flops
have only an inverted output and the mapper does not fold it into the logic after them.

Extraction register
-------------------

Each extractor now registers the word after its first rotation stage (244 bits), together with the
two edge pixels, the later rotate bits, the merge mask and the edge counts. The read word, full or
level, crosses to the window in a cycle of its own, and the rest of the rotation, the merge and the
row write follow in the next cycle. A row is written four cycles after its request instead of three.
The scheduler decodes the row writes and their selects from the stage-2 tags and moves the ring
tails with the writes. It still counts a row when its word is in the read-data register, so rounds
are decided as before, and the propagation count, which ends at the read-data register, is
unchanged.

A round's load is decided one cycle ahead from the counts and the arrivals of that cycle, so a row
that arrives just in time for its load is written in the cycle of the load. The window then takes
that row from the extractor into the broadcast row instead of from the ring slot. This can only be
the row that the load asks for: the ring room rule lets a row in only after the loads that are
certain within three cycles of its request, and with a write four cycles after the request such a
slot has been read before it is written again. The search unit bench checks that a load that takes
its row from the extractor finds no other written row in its ring. With the ring room rule loosened
by two rows, the check fails in every case (13 to 18 times per case).

Without the bypass, the load waited for the written row, and the workload run lost 0.12 cycles per
block and the worst-case run 3.95. Counting a row only when it is written lost more, and giving up
the first-row pair a cycle before its round's first load, so that the next pair is fetched a cycle
earlier, was slower still:

======================================================  ========  ==========  =========  ============
trial (bench and unit bench, cycles per block)          workload  worst case  unit tall  unit workload
======================================================  ========  ==========  =========  ============
0ffffcc                                                 34.71     34.75       34.22      35.07
rows counted when written                               35.01     42.28       35.44      35.39
rows counted with the read data, load waits (f0d22d9)   34.83     38.70       34.40      35.32
same, first-row pair given up a cycle earlier           n/a       n/a         35.49      36.68
same, ring room counting four certain loads             n/a       n/a         34.40      35.32
rows counted with the read data, bypass (77bb8eb)       34.71     34.75       34.22      35.07
======================================================  ========  ==========  =========  ============

With the bypass the search unit bench gives the cycle counts of 0ffffcc in every case (29,620 on
``aligned``, 73,485 on ``tall``, 20,968 on ``workload``, 12,064 on ``worstcase``), so the schedule is
the same cycle for cycle.

Area
----

The quarter-window rings shift from row to row, so their registers copied each other through an
inverter. The rings now alternate their polarity: even rows and the lower reference of each pair
hold inverted pixels, so every shift goes from an inverted output to a data pin, and the head row
and reference, which the wrap and the broadcast select read, are inverted ones. The refinement rows
are held inverted, which the row select in front of them and the broadcast select behind them take
without an inverter. The quarter windows also hand out the taps of both banks, and the broadcast
select picks one of four direction and bank terms, which removes the bank multiplexers (580 bits per
quarter window).

After the polarity change, the four radix-2 stages of the extractor's second cycle became two
radix-4 stages whose one-hot selects are decoded in the first cycle and registered with the word,
together with the stripe edge masks, and the quarter windows' alignment took the same form. Last,
the extraction register went behind a clock gate of its own, which opens when the extractor's word
is in the read-data register. Its enable is a new scheduler output that equals the stage-2 tag
valid, so synthesis merges the two registers.

The figures are from ``scripts/unit_size.sh search_window REF_DEPTH=8`` on each commit. The own logic
is everything but the four extractors: the quarter windows, the refinement rows, the broadcast rows
and their selects. The inverters are those of the own logic, and the extractor column gives one copy.

=======  ==========================================  ======  ==========  =========  ==========  =========
commit   change                                      cells   flip-flops  own logic  inverters   extractor
=======  ==========================================  ======  ==========  =========  ==========  =========
0ffffcc  base                                        53,491  15,218      39,483     14,452      3,502
f0d22d9  extraction register                         54,851  16,450      39,483     n/a         3,842
5719424  ring polarity, inverted refinement rows     41,454  16,450      26,398     1,380       3,764
77bb8eb  bypass                                      42,456  16,450      27,400     n/a         3,764
1d169fb  bank select in the broadcast select         41,485  16,450      26,421     2,013       3,766
a361a3a  inverted head rows                          40,699  16,450      25,635     1,204       3,766
303314d  extractor radix-4 stages                    39,403  16,530      25,635     n/a         3,442
0c09763  alignment radix-4 stages                    39,237  16,530      25,545     1,204       3,423
dbb51ce  extraction register behind a clock gate     39,249  16,530      25,545     n/a         3,426
=======  ==========================================  ======  ==========  =========  ==========  =========

``scripts/unit_size.sh search_quarter_window`` gives 13,025 cells on 0ffffcc, 8,144 on 5719424 and
8,359 on a361a3a, where its ports carry the taps of both banks and so keep 400 inverters that the
window folds into its select. Of the 1,312 new flip-flops of the extractors, 976 hold the rotated
word, 80 the edge pixels and 256 the controls of the second cycle. The scheduler
(``scripts/unit_size.sh search_scheduler WINDOW_DEPTH=8 REF_DEPTH=8 STORE_ROWS=4``) went from 14,256
cells and 1,933 flip-flops to 14,063 and 1,937 on 0c09763, and to 14,279 and 1,937 on dbb51ce. The
new output adds no flip-flop after the merge, and the 216 cells between the two were not traced.

Timing
------

The depths are ideal-clock arrivals at SS on the netlists of ``scripts/unit_timing.sh search_window
REF_DEPTH=8``, taken with OpenSTA from the read-data ports (zero input delay) and from registers to
the named registers. They leave out every wire:

=================================================  ========  ========
path (ps)                                          0ffffcc   0c09763
=================================================  ========  ========
half word to a row register                        384       n/a
quarter word through an extractor to a row         384       n/a
full word to a row register                        321       n/a
read word to the extractor's register              n/a       86 to 94
extractor's word register to a row register        n/a       370
extractor's select register to a broadcast row     n/a       412
quarter word through the wrap to quarter row 11    231       239
worst register to register                         302       412
=================================================  ========  ========

The read words now end in a register after 86 to 94 ps of logic, where before they reached the row
registers after 321 to 384 ps with the crossing in the same cycle. The second cycle is local to the
window and deeper than the worst path before (370 ps from the word register and 412 ps from the
select registers of the first radix-4 stage, each of which drives 148 multiplexer inputs), and the
bypass adds the extractor's row to the broadcast select. On a361a3a, with radix-2 stages, the same
paths took 410 and 471 ps. Placement, routing and timing with wires were not run on this RTL, so the
gain under wires is not known.

Function and what was not done
------------------------------

After every step the search unit benches and the four-state reset check passed, and the top-level
bench (``signoff run signoff/luma_fusion.toml --only lock,design,bench``) passed 13 of 14 runs, the
workload failing on rate with the figures of the table above, and from 77bb8eb on with those of
0ffffcc (34.71 cycles per block, worst case 34.75, propagation at most 8 cycles). The long cases of
the search unit bench (``tb/units/run_search.sh long``) were run on 13017b6, 0c09763 and dbb51ce and
passed with the cycle counts of 0ffffcc (73,821, 74,069 and 73,755 cycles). In f0d22d9 the unit
bench checked the load flop against the counts of the cycle before, because the load waited for the
written row there. 77bb8eb restored the original check. Coverage, mutants, equivalence and
whole-block synthesis were not run.

The wrap of the quarter windows still takes the quarter word from the level buffer's read register
through the alignment stages into row 11 in one cycle (239 ps of logic with the crossing). The wraps
rotate the searched bank in step with the loads of its round, so a register there would need the
quarter rounds to start a cycle later, which was not tried.

The slice stage places every scan flip-flop of an extractor in its bit columns. The two extractors
of a wall now fill four columns where they shared one, so each wall has three more columns (16 um
at the 5.40 um pitch). The slice and placement stages were not run on this netlist.
