Global and detailed route on the landed netlist
===============================================

The second pass routed the hold stage's database of the netlist of commit 7319bfa (217,011 cells,
46% of the core; ``tree_second.rst``).

Global route
------------

The global route stage (10 congestion iterations, ``-allow_congestion``, the tree's non-default
rules removed) took 31 minutes on 8 threads, its timing reports included, and left more overflow
than the first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1985698        754777           38.01%             5 /  0 / 318
    M3             2439320       1428182           58.55%             0 /  1 / 29
    M4             1864079        751575           40.32%             3 /  1 / 222
    M5             1994769        967902           48.52%             1 /  4 / 173
    M6             1452267        454066           31.27%             3 /  0 / 107
    M7             1531738        373819           24.40%             1 /  3 / 77
    Total         11267871       4730321           41.98%            13 /  9 / 926

Binned by 20 um, the congestion report puts 293 of its 616 overflow units between x 140 and 180 um and
y 80 and 140 um: the slice columns of engines 5 to 9 beside the window, where the window rows cross
the bit columns (the nets named there are ``group_in``, ``window_in``, ``first_in`` and the engines'
own nets), as in the first pass (``grt_congestion.rst``). The slice pitch and padding that would
relieve it were not changed in this pass.

Timed with the global routes at SS (a separate session on ``11_grt.odb``): setup -841 ps, TNS
-955 ns, 8,580 slew and 37 capacitance misses, hold TNS -65 ns. The worst paths:

* the guided filter's ``s0_color`` registers (-841 ps): launched from a color stream register behind
  its gate at 914 ps and captured at 571 ps (343 ps of skew lost), with a data path of 1,466 ps of
  which about 1,000 ps are long wires between the filter's stream registers and its first stage;
* the quarter window's reference registers (-663 ps): the scheduler's ``extract_rotate`` select
  fans out through the full extractor to 640 reference bits, with slews up to 840 ps;
* the reset pin into its synchronizer (-282 ps), which was an artefact of the constraint (the
  bound ignored the capture latency but not the port budget's reference latency) and passes with
  +344 ps once the bound keeps both latencies (commit 77ca2fb).

Most slew misses are on the window's select nets (``u_search_core/u_window``), up to 1,176 ps
against the 320 ps limit.

Detailed route
--------------

Detailed routing ran on 10 threads with at most 30 iterations. It was started with the overflow
above, against the rule of starting only with none, because this pass was meant to show every
later stage's misses; it did not reach them. The violations after each iteration:

=========  ==========  ==========  ===============
iteration  violations  time        memory peak
=========  ==========  ==========  ===============
0          104,597     39 min 56   43.6 GB
1          26,208      47 min 49   44.6 GB
2          24,980      35 min 47   44.6 GB
3          2,430       17 min 27   44.6 GB
4          797         4 min 30
5          422         2 min 48
6          273         1 min 59
7          187         2 min 17
8          170         1 min 36
9          170         2 min 54
10         94          2 min 6
11         58          5 min 23
12         51          5 min 5
=========  ==========  ==========  ===============

From iteration 11 the router ran its guide-tile iterations. After iteration 2 the kinds were
end-of-line keep-outs (11,081, most on M2 to M4), metal spacing
(4,789, of which 3,219 on M3), shorts (4,314) and end-of-line spacing (2,465). Pin access took 11
minutes before the first iteration. The run was stopped during iteration 13, 3 h 4 min after it started, with 51
violations left and iterations taking 5 minutes each, because the remaining seventeen iterations,
fill, the final database, GDS and the sign-off run would not have finished in the time available. No routed
database was written. The peak of 44.6 GB is nearly all of the machine's 47 GB.

For the next pass: the overflow region is the first cause to remove (slice pitch, padding of the
slice region in global placement), and the clock tree's balancing chains (``tree_second.rst``),
whose cause in the warp's nested clock gates was removed in the RTL (commit c75d648).
