RTL match: register arrays mapped to registers before synthesis
===============================================================

The sign-off command's RTL match (the ``rtl`` check) failed on pass S with 4,881 registers whose
next state differed or could not be compared. The check was run on its own, with
``signoff run --only rtl``, on two netlists of the same RTL (commit b7ef01d): the flow's synthesized
netlist as it stood, and the netlist synthesized with the change below. Each netlist was read into an
unplaced database, and the configuration was a copy of ``signoff/luma_fusion.toml`` with
``files.odb`` and ``files.synth`` naming those files. The second netlist was also taken through the
floorplan, supply grid and scan stages, and checked again on the scan database.

Cause
-----

The slang frontend reads every unpacked register array (``reg [7:0] window_tail_q [0:1]``) as a Yosys
memory; the flow's synthesized design held 103 of them. Where both entries of a two-entry array are
read and written together, the memory passes of synthesis widen it into one word of twice the width,
and the memory mapper then names that word after entry 0. The flow names each flip-flop after its
word and bit, so ``window_tail_q[0][15]`` held the RTL's ``window_tail_q[1][7]``; the reset values
show it, since only bits 0 and 8 of the word reset to 1, the low bit of each entry. The check reads
the RTL one register per entry, so names such as ``tag_valid_q[0][0]`` stood on both sides with
different meanings, and 598 RTL and 294 netlist registers had no partner.

The rest followed from those registers. The quarter windows' 2,560 reference row bits could not be
compared because their gate enable comes from ``level_ref_rotate``, which had no RTL partner; the
window's 500 group row bits differed because their selects come from unpaired scheduler registers
(``select_copy[].window_take_q``), and the 40 address and enable inputs of the four full-resolution
line buffer macros came from ``rd_full_addr``. Yosys proved the Verilog and the slang reading of
``search_window`` and ``search_quarter_window`` equivalent, and the flattening separator played no
part.

Change
------

``flow/scripts/synth_memories.tcl`` runs ``memory_collect`` and ``memory_map`` through the flow's
canonicalization hook (``SYNTH_CANONICALIZE_TCL``), before any memory pass can widen an array, so
every entry becomes a register of its own name. The RTL is unchanged.

=====================================  =========================  =========================  =========================
figure                                 synthesized, before        synthesized, after         scan database, after
=====================================  =========================  =========================  =========================
check result                           fail (4 of 6 items)        pass (7 of 7)              pass (7 of 7)
registers' next states                 4,946 of 43,951 differ     44,453 of 44,479 proved    44,451 of 44,477 proved
                                       or not compared
macro inputs                           40 of 1,774 differ         1,774 proved               1,774 proved
registers without partner (RTL/net)    598 / 294                  25 / 0 (notes)             25 / 0 (notes)
random runs                            n/a                        64 x 20,000 cycles, 0      64 x 20,000 cycles, 0
check time                             2,944 s                    1,606 s                    1,927 s
cells after synthesis                  160,217                    159,686                    n/a
=====================================  =========================  =========================  =========================

Of the 4,946 before, 4,292 were listed as unmatched and 654 as differing, with 106 undecided. After
the change 26 compare points (the lowest bits of the ingress and pyramid ``write_base``, ``base_q``,
``wrap_base_q`` and the geometry registers) rest on the random runs, which the check notes as not a
full proof. The 25 RTL registers without partner are the ingress slices' ``entry[10]`` to
``entry[15]``, which carry the ignored stream bits 31:26 and are removed by synthesis, and the search
core's ``full_direction``; they fail nothing.

Pass U's detailed placement
---------------------------

Pass U (``runs.rst``), the first pass built from the change, was checked again at detailed placement
(``8_dplace.odb``, after scan insertion, the slice stage, placement and its repair): the check passes
7 of 7 items in 1,879 s, with 44,454 of 44,480 registers' next states and all 1,774 macro inputs
proved, the same 26 compare points on 64 random runs of 20,000 cycles, and no difference.

The sign-off command's gate-level runs (``signoff run --only gatesim``, with the synthesized netlist
and the detailed placement's netlist standing in for the final one) passed 18 of 20 items in 896 s:
both netlists pass every run but ``workload`` from all three random starts and from all ones, and
``workload`` fails on the rate (34.71 cycles per block), as on the RTL and on pass S.

Pass U's global route, before its repair and hold sessions, read 4,466 overflow against pass T's
3,672, setup -678 ps (TNS -197.9 ns) and hold TNS -35.5 ns; where the added overflow lies was not
read.

Not run
-------

The check was not run on a routed database with the change, nor was the whole sign-off;
the bench and the ``equiv`` check were not run on the new netlist, nor the gate-level runs on a
routed netlist of it.
