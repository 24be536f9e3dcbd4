Global route: the clock rule loop and the overflow left
=======================================================

The first global route ran on the hold stage's database (193,909 cells, 47% of the core) with the
stock congestion loop (``-congestion_iterations 50``) and the tree's non-default rules in place. It
never finished its loop::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 12/50

A diagnostic copy with 5 iterations showed why: each time the iterations end with overflow, the
router drops the non-default rule from one congested clock net and starts them all again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_search_core\/u_store\/row\[0\].block\[7\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/5

716 nets of the tree carry the rule (double spacing on the root nets), so the first run was stopped
after 40 minutes. The stage now takes the rule off every net before routing, and routes with 10
iterations and ``-allow_congestion``, so that the overflow left is reported and judged instead of
stopping the flow.

The diagnostic route without the rules took 13 min 7 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1709558        593465           34.71%             2 /  0 / 91
    M3             2075325       1077891           51.94%             0 /  0 /  0
    M4             1586161        511471           32.25%             2 /  0 / 56
    M5             1726051        661312           38.31%             0 /  1 / 13
    M6             1276616        281713           22.07%             2 /  0 / 33
    M7             1346590        226889           16.85%             0 /  2 / 20
    Total          9720301       3352741           34.49%             6 /  3 / 213

The overflow is small and local: at most two tracks over on any edge, almost all of it horizontal,
in 158 gcells. Binned by 10 um, the largest sums lie in the search core's slice region of the band
(x 130 to 180 um and 40 to 50 um, y 90 to 130 um), where the window rows run across the bit
columns to the engines; the nets named in those gcells are window and reference rows
(``group_in``, ``level_rows``, ``refine[0].window_in``), the scan enable tree and hold delay nets.
A cell-area count in 10 um bins found the densest bins (97 to 100%) beside the walls and in the
vector store (``u_search_core/u_store``), where hold delay cells and the store's 128 gated clocks
were added after placement.

The stage itself, with the tree's 3,909 clock nets on M4 to M7, took 13 min 46 s to route and
left nearly the same overflow::

    Total          9720301       3353672           34.50%             6 /  5 / 220

Timed with the global routes (setup at SS), the stage gave -492 ps and -1,418 ns of setup slack,
against -237 ps and -675 ns with placement estimates after the hold stage, 4,555 slew and 20
capacitance misses, and -7.1 ns of hold TNS (worst -97 ps at FF), all for the next stages to judge
with extracted parasitics.

The overflow was judged small enough for the detailed router to absorb, so this pass goes on to
detailed routing with it. The cause lies in the placement: the slice columns are 3.78 um apart and
leave little room for the rows that cross them, and the hold cells land in the densest bins. The
fix, more pitch between slice columns (``column_pitch`` in the slice stage) and cell padding in
the slice region during global placement, was not run in this pass.
