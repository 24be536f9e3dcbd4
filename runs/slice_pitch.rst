Slice pitch: global route of the placed design
==============================================

Global routing overflowed in the slice columns of engines 5 to 9 beside the window in both passes
(``grt_congestion.rst``, ``route_second.rst``), where the window rows cross the bit columns. The
slice columns stood 3.78 um apart. To judge a wider pitch at placement, the slice and placement
stages of the netlist of commit 7319bfa were run again from its scan stage with the columns 5.40 um
apart (3 threads), and each placed database was routed globally on its own (no repair, no clock
tree; the flow's layers, 0.25 adjustment and 10 congestion iterations, in a separate session):

=========================  ==============  ==============
placed database            pitch 3.78 um   pitch 5.40 um
=========================  ==============  ==============
legalized HPWL             1,968,027 um    1,867,375 um
setup at SS, before repair -1,592 ps       -1,653 ps
TNS, before repair         -6,655 ns       -5,956 ns
global route demand        4,304,407       3,880,039
global route overflow      73              0
M2 / M4 overflow           48 / 19         0 / 0
=========================  ==============  ==============

The wider pitch removes the overflow at placement and shortens the wiring by 5%, since the rows that
cross the columns no longer detour around them. The slice stage now uses 5.40 um. Its effect after
repair, the clock tree and hold (where the first passes' overflow grew to 220 and 926) has not been
run.
