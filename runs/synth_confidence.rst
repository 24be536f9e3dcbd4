Synthesis: agreement at the displaced block
===========================================

The confidence now takes its agreement from the mono block that holds the centre of a block's ``cm``
match (specification, section Confidence). The ``mc`` vector that it needs is searched up to a block
row later, so the vector select unit no longer pairs the two directions of a block. It writes each
direction to the vector store, which keeps the ``mc`` vectors of its four full-level rows and computes
the confidences of a row once the next row is complete. The guide store grew from six to twelve lines
in the same change, which costs no cells beyond wider slot counters in the warp and filter.

Both netlists came from the same ORFS synthesis settings (``make synth``, ``FLOW_THREADS = 4``), one on
the RTL before the change and one after it::

    before:   153623 3.96E+04 cells      Elapsed time: 8:02.78
    after:    160684 4.08E+04 cells      Elapsed time: 9:26.30

=====================  ==============  ==============  ===================
unit                   cells before    cells after     area um2, after
=====================  ==============  ==============  ===================
``search_core``        65,182          73,974          11,168 (9,700)
``vector_select``      8,250           6,678           853 (1,108)
``bilinear_warp``      13,556          13,133          1,703 (1,723)
``guided_filter``      47,885          48,006          6,445 (6,445)
``pyramid_builder``    7,020           7,163           1,078 (1,060)
whole block            153,623         160,684         40,822 (39,613)
=====================  ==============  ==============  ===================

Areas in parentheses are those before the change, and the block area includes the ten macros
(18,194 um2). The search core holds 2,408 more flip-flops (15,908 to 18,316) and 129 more clock gates.
Of these, 2,176 flip-flops and 128 gates hold the ``mc`` vectors (four rows of 32 blocks, 17 bits), and
the rest form the five-stage confidence pass. Its two block multiplexers (the ``cm`` entry of the row
being rated and the ``mc`` entry at the match) take most of the remaining logic. The select unit lost
its table of eight blocks waiting for their other direction and one multiplier. The warp and pyramid
builder moved by a few hundred cells in opposite directions, although the pyramid RTL did not change,
which puts the noise of a synthesis run at that level.

The standard cells grew from 21,419 to 22,628 um2 (5.6%). The size check already failed at 153,623
cells against 153,000 and now misses by 7,684 cells. The netlist was not placed, so timing of the new
pass (a 128-way multiplexer, an 11-bit add and an 8-bit product in its longest cycles) is not measured.
