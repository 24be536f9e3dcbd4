Bench: the sustained-workload rate
==================================

The workload run of the top-level bench failed on its rate::

    NOTE 26614.511 ns: block rows 4 to 12: 10374 cycles for 256 blocks; inputs held mono 3805 color 3805 cycles
    FIGURE block_cycles 40.52
    ERROR 26629.517 ns: block rate 40.52 cycles exceeds the expected 32

The search unit bench on a stripe of 512 lines (``run_search.sh long``) measured 39.53 cycles per
block. Its traces showed a quarter row every 5,042 cycles instead of 4,096. A quarter row started
only when the lines of its grandchildren had arrived (full line ``32Q + 43``, three lines after its
own), and its eight blocks then took 2,511 cycles, because each block filled its one window per
direction for 79 cycles before its rounds. Until the row's inner half row had finished, the half
ring let the input run 13 lines past the row's start, so the input was held for about 900 cycles in
every quarter row.

With the window fill hidden, the top-level bench still held the input, now mostly through the
pyramid builder (3,339 of 3,695 held cycles on the mono stream). The quarter window read one quarter
word per row and round, 132 words per block and direction besides the fill, and kept each quarter
macro busy for about 77% of the cycles. The pyramid holds one word and stalled the stream whenever
a write or read-back waited for more than a word time.

=============================================  ============  ========  ==========
change                                         unit bench    workload  worst case
=============================================  ============  ========  ==========
none (cycles per block)                        39.53         40.52     56.26
quarter row starts on its own lines            37.68         38.79     54.58
two quarter banks, 8-row queues                35.84         38.50     50.46
kept word per quarter row                      35.85         36.98     49.62
level macro left free after five reads         36.20         36.66     49.19
half round starts with four rows               35.63         36.32     48.29
inner half round waits for full lines          35.17         36.03     47.43
reuse and reference guard from registers       35.19         35.91     47.35
=============================================  ============  ========  ==========

The propagation figure stayed at 8 cycles in every step, and every bench run but the workload
passed. The changes are described in the specification (Throughput and schedule, Unit boundaries).
They add about 6,900 flip-flops to ``search_core``. Synthesis in OpenROAD-flow-scripts with the
flow's settings gave:

=====================================  ===========  ==========
netlist                                before       after
=====================================  ===========  ==========
``search_core`` cells                  65,272       82,735
``search_core`` area (um2)             9,704        12,428
``search_core`` flip-flops             15,915       22,818
``luma_fusion`` cells                  154,324      171,460
=====================================  ===========  ==========

The rate is still missed. Up to the end of a quarter row's inner half row the engines do 34 rounds
per quarter block, 2,176 cycles for the row, while the half ring, with the pyramid's partial sums in
its slots, admits 16 lines (2,048 cycles) after the row's start. The engines also lose about 12%
of their cycles to rounds waiting for window rows and to jobs whose rows are not yet in, most of
them outer half jobs, which the single half macro of each image feeds at about one row every two
cycles. A trial that parked a quarter block whose last round waited for lines, and searched the
next block in the other bank, gave wrong vectors, because the vector select keeps one running
minimum per direction; it was replaced by the wait at the inner half round.
