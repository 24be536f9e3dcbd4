Synthesis mapping and the cell count
====================================

The netlist of commit 673d1ff has 180,625 cells, and the size check counts 170,580 of them without
buffers and ties, against the 153,000 that 1.5 times the specification's 102,000 allows. Synthesis
maps through OpenROAD-flow-scripts with ``flow/config.mk`` (hierarchical, ``SYNTH_MINIMUM_KEEP_SIZE
= 2000``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ``ASAP7_USE_VT = LVT RVT SLVT``,
``ABC_CLOCK_PERIOD_IN_PS = 1000``, ``CORNER = WC``). This record measures how far the mapping
settings that the flow offers move the count, the area and the logic depth. None of them takes the
block below 150,000 cells, and apart from the two that grow it, their effect on the count is within
the mapper's own scatter, so ``flow/config.mk`` is left as it is.

Method
------

Every unit figure comes from one unit synthesized alone at the current commit, with the unit's
parameters as its parent sets them, one thread a run and three runs side by side. A trial setting is
given to ``scripts/unit_size.sh`` or ``scripts/unit_timing.sh`` as ``+VARIABLE=VALUE``, which goes
to the flow's make after the project's own settings and overrides them. For example::

    UNIT_SIZE_THREADS=1 scripts/unit_timing.sh guided_filter +ABC_AREA=1
    UNIT_SIZE_THREADS=1 scripts/unit_timing.sh search_window REF_DEPTH=8 "+SYNTH_ARGS="
    UNIT_SIZE_THREADS=1 scripts/unit_timing.sh sad_engine SHARED_OPERAND=1 \
        +ADDER_MAP_FILE=$FLOW_HOME/platforms/asap7/yoSys/cells_adders_L.v

Cells are counted without buffers and ties, as the size check counts them. The area is the
standard-cell area without the macros. The depth is the worst register-to-register arrival of
``scripts/unit_timing.sh`` (OpenSTA at SS, ideal clock, no wires), so only differences between
settings count. Synthesis time is the sum of both Yosys steps.

=============  ============================================================================================
setting        flow variables given
=============  ============================================================================================
current        none
adder map      ``ADDER_MAP_FILE=$FLOW_HOME/platforms/asap7/yoSys/cells_adders_L.v`` (the platform's map
               for the first threshold voltage, ``FAx1`` and ``HAxp5``)
area script    ``ABC_AREA=1``
both           the adder map and ``ABC_AREA=1``
generic ABC    ``SYNTH_ARGS=`` (Yosys runs its own ``abc -fast`` in the fine stage before the flow maps)
Brent-Kung     ``SYNTH_ARGS=`` and ``SYNTH_OPERATIONS_ARGS=-noabc``, which drops the flow's Kogge-Stone
               carry map, so Yosys maps carries as Brent-Kung trees
Han-Carlson    ``SYNTH_OPERATIONS_ARGS=-extra-map +/choices/han-carlson.v``
Booth          ``SYNTH_ARGS=-noabc -booth``
xp cells       ``DONT_USE_CELLS=*x1p*_ASAP7* SDF* ICG* DFFHQx4*``, which frees the xp33, xp5 and xp67
               cells (among them the inverting AOI and OAI gates) for the mapper
=============  ============================================================================================

Results
-------

Cells without buffers and ties:

=============  ==========  ==========  ========  ========  ========  ========
setting        SAD engine  SAD engine  filter    select    warp      window
               (0)         (1)
=============  ==========  ==========  ========  ========  ========  ========
current        1,002       984         42,199    7,365     11,773    50,515
adder map      1,193       1,178       40,028    7,076     12,255    49,955
area script    2,060       1,846       51,846    9,955     11,842    50,080
both           1,459       1,442       42,490    8,456     12,646    51,440
generic ABC    1,019       1,052       41,699    7,563     11,930    48,558
Brent-Kung     1,042       985         42,521    7,585     11,883    49,855
Han-Carlson    1,118       969         42,503    7,512     11,906    50,147
Booth          1,002       984         42,199    7,365     11,773    50,515
xp cells       1,019       969         43,450    7,562     12,313    49,262
=============  ==========  ==========  ========  ========  ========  ========

The units are ``sad_engine`` with ``SHARED_OPERAND=0`` (twelve copies) and ``SHARED_OPERAND=1``
(three), ``guided_filter`` with its converters and guide memory wrappers, ``vector_select``,
``bilinear_warp`` and ``search_window`` with ``REF_DEPTH=8``. With every setting the units keep
their flip-flops (114, 106, 7,240, 975, 2,292 and 15,218), apart from generic ABC. Its early pass
lets Yosys find registers with equal or constant inputs, and it removes 12 in the filter (among them
``color_start_left[0]``, ``guide_start_left[2]`` and six bits of ``c_wide``) and 5 in the select.
Copies that the RTL keeps for fanout would go the same way.

Booth gives the same netlists as the current settings. The filter and the engines form their
products by hand, and in hierarchical synthesis the flow runs the coarse stage once without
``SYNTH_ARGS`` before the pass that takes them, so the converters' products are probably no longer
multipliers when the Booth pass runs. That was not traced.

Worst register-to-register arrival (ps):

=============  ==========  ==========  ========  ========  ========  ========
setting        SAD engine  SAD engine  filter    select    warp      window
               (0)         (1)
=============  ==========  ==========  ========  ========  ========  ========
current        536         539         758       890       545       302
adder map      706         702         1,040     1,165     1,168     302
area script    474         479         634       913       628       244
both           667         673         895       1,187     1,217     244
generic ABC    533         697         820       875       464       309
Brent-Kung     558         521         680       847       535       302
Han-Carlson    537         592         724       850       494       302
xp cells       574         535         759       970       498       294
=============  ==========  ==========  ========  ========  ========  ========

Cell area (um2) and synthesis time of the six runs together:

=============  ==========  ==========  ========  ========  ========  ========  ==========
setting        SAD engine  SAD engine  filter    select    warp      window    time (s)
               (0)         (1)
=============  ==========  ==========  ========  ========  ========  ========  ==========
current        155.6       142.1       6,273.0   1,011.8   1,640.4   7,677.0   436
adder map      151.8       139.7       5,399.4   924.1     1,678.8   7,629.9   396
area script    237.6       216.6       6,892.7   1,174.8   1,605.4   7,638.5   361
both           175.2       162.2       5,542.5   1,021.6   1,692.4   7,820.8   378
generic ABC    156.2       147.7       6,203.5   1,033.1   1,668.4   7,567.9   462
Brent-Kung     158.7       141.3       6,318.1   1,033.8   1,660.2   7,643.4   439
Han-Carlson    167.6       140.5       6,295.1   1,029.2   1,655.4   7,664.3   429
xp cells       130.0       120.6       5,343.7   849.7     1,411.6   6,888.6   449
=============  ==========  ==========  ========  ========  ========  ========  ==========

The filter takes 250 to 320 s of each set, the other units 13 to 51 s.

The stock adder map saves 2,171 cells in the filter but adds about 190 to every engine. It costs 160
to 620 ps of depth in five of the six units (the window's is unchanged), and 1,485 ps in the
scheduler (732 to 2,217 ps). The full and half adders that it places are fixed cells to ABC, so
carries that pass through them stay ripple chains. The filter's worst path ends in eight ``AO21x1``
in a row after a half adder::

    _64591_/CON (HAxp5_ASAP7_75t_L)                  767
    _60241_/Y (NAND2x1_ASAP7_75t_R)                  782
    _60242_/Y (AO21x1_ASAP7_75t_R)                   812
    ...
    _60253_/Y (AO21x1_ASAP7_75t_R)                  1023
    color_line_ready$_DFF_P_/D                       1040

The map also names ``HAxp5`` directly, a cell that the flow's ``DONT_USE_CELLS`` bars. The area
script maps for delay and grows the engines to twice their cells. Freeing the xp cells cuts the area
by 10 to 17%, but the count does not fall, since the mapper then takes two small cells where it took
one larger one. The carry trees and the generic ABC pass move the larger units by less than 4% and
the engines by up to 12%, in both directions.

Whole block
-----------

The estimate takes each unit's count in the netlist of 673d1ff and scales it by the ratio that the
unit alone gave between the setting and the current settings. The units ``search_scheduler``
(``WINDOW_DEPTH=8 REF_DEPTH=8 STORE_ROWS=4``) and ``vector_store`` (``ROWS=4``) stand for the logic
that is flattened into ``search_core``. They and ``pyramid_builder`` and ``stream_ingress`` were run for the settings
of the first three rows only. The top's own logic and the memory wrappers (5,208 cells) are left
unchanged.

=============  ==============  ===========  ==========================================================
setting        estimate        difference   units not measured
=============  ==============  ===========  ==========================================================
generic ABC    168,507         -2,073       none
adder map      171,544         +964         none
xp cells       172,547         +1,967       none
Brent-Kung     171,053         +473         scheduler, store, pyramid, ingress (taken as unchanged)
Han-Carlson    172,121         +1,541       as above
both           180,508         +9,928       as above
area script    197,515         +26,935      as above
=============  ==============  ===========  ==========================================================

The per-unit figures behind the first row are -500 (filter), -1,948 (window), +401 (engines), +202
(select), +156 (warp), -235 (scheduler and store), -76 (pyramid) and -73 (ingress). The best
setting, generic ABC, comes to 168,500, which is 1.2% below the current settings and 15,500 above
the 153,000 of the size check. It costs 62 ps in the filter and 158 ps in the engines with the
shared operand (539 to 697 ps, an adder tree that the early ABC pass rebuilt into a longer chain),
and gains 81 ps in the warp and 164 ps in the store. Synthesized as one unit, though,
``search_core`` grew by 3,290 cells with it (table below), where its parts alone had given -1,580,
so not even the sign of this estimate holds. A flow change would need a block under about 150,000
cells with at most about 40 ps more on the worst path of any unit, so nothing was changed.

``search_core`` synthesized alone with its window, engines, select, scheduler and store:

==============================================  ========  =========  =======
setting                                         cells     area um2   time (s)
==============================================  ========  =========  =======
current                                         100,435   15,836.2   164
``SYNTH_ARGS=`` (generic ABC)                   103,725   16,046.2   201
``SYNTH_MINIMUM_KEEP_SIZE=5000``                100,111   15,794.1   171
``SYNTH_HIERARCHICAL=0``                        99,470    15,734.7   167
==============================================  ========  =========  =======

The engines, the window, the extractors and the converters carry ``keep_hierarchy`` in the RTL, so
neither the larger keep size nor ``SYNTH_HIERARCHICAL=0`` flattens them. The latter flattens the
select into ``search_core``, and the gain stays under 1%. The worst path of ``search_core`` with the
current settings is the select's ``full_entry`` into the 128 store entries through one ``INVx1``
with no buffer (1,082 ps), because each kept module is mapped without the load at its ports. The
placed flow buffers that net, so the ``search_core`` depths were not compared.

The same module does not map to the same count in every run. ``search_extract``, with the same
parameters and RTL, came out at 3,502 and 3,014 cells in the window alone (current and generic ABC)
and at 3,043 and 3,390 in ``search_core``, and the engine with ``SHARED_OPERAND=0`` at 1,053 alone
and 1,168 in ``search_core`` with generic ABC. For a module of one to four thousand cells the spread
is 11 to 15%, and because a module is mapped once for all its copies, the two engine modules' spread
counts twelve and three times and the extractor's four times in the block. The large units have
shown a few hundred cells (1 to 3%) between runs. The adder map's saving in the filter (5%), its
cost in the engines (19%) and the area script's growth stand above that, and the other differences
do not.

Where the count is
------------------

Of the 180,625 cells of 673d1ff, 41,403 are flip-flops, 10,023 buffers and 27,357 ``INVx1``. A count
of the inverters in that netlist by what drives them and what they drive finds 12,016 between one
register's output and another register's input, 9,456 of them in the search window. The library's
flip-flop has only an inverted output, so a register that copies another costs an inverter unless it
stores the inverted value, and the mapper cannot move a register's polarity. The filter's delay
stages already alternate in polarity (record "Filter and warp area"). Doing the same in the window's
row and reference moves is an RTL change that could remove up to about 9,000 cells, but whether
every path through the rotations allows it was not examined.

Not done
--------

No whole-block synthesis, placement or routing was run with any of these settings, so the block
figures are estimates from the units, and the timing costs are ideal-clock differences without
wires. The unit counts move by a few hundred cells for equal logic written differently (record
"RTL paths from the global route of 673d1ff"), so differences under about 2% of a unit are within
that scatter. The inverter count was made with a short script on the netlist that is not kept in
the repository. ``ABC_CLOCK_PERIOD_IN_PS``, ``ABC_DRIVER_CELL`` and ``ABC_LOAD_IN_FF`` were not
tried. The flow's speed script uses no delay target, and the other two change buffering and
sizing, which the count leaves out.
