Place-9: trials against the north-channel patch
==============================================

The router's violations of ``route-8`` lie in one patch of the north
channel, above the mouth of the first rights pair's channel, where port 0's
ordering queue packs the cells to 70-98% after the clock tree (route-8,
"The north-channel patch by stage"). These trials changed the floorplan in
work folders of their own, each from the synthesis of ``route-8``
(commit ``0d0b4c0``'s netlist, unchanged since), and were judged after the
clock tree and, for the last, after global routing. Figures are at SS in the
functional mode unless a corner is named. Densities are cell area over the
free area of 10 x 10 um squares of the die, macros and their 1 um border
taken out, read on each stage's database; the squares are named by their
lower left corner.

What route-8 left after the tree
--------------------------------

In port 0's band of the north channel (y = 117 to 145 um, x = 60 to
160 um) the tree's database of ``route-8`` holds 1,963 um2 of cells, 70% of
the box: 933 um2 of them are port 0's queue registers, most of the 389 um2
without a unit name are the queue's logic, and the rest are repair, clock
and hold buffers, completion and lookup registers. Port 0's queue
registers lie between x = 79 and 194 um (10th to 90th percentile), median
117 um, next to its H4 region at x = 129 um, while the channel east of
x = 160 um, above the second rights pair, stays at 19 to 44% after global
placement. Port 3's queue, whose H4 region stands in the second pair's
channel at x = 179 um, spreads from x = 89 to 276 um along the south
channel, where the router had no trouble.

Placement blockages (place-9a, place-9b)
----------------------------------------

A hard placement blockage over the mouth (x = 112 to 146 um, y = 115.3 to
128 um, and a larger one of x = 105 to 152 um, y = 115.3 to 131 um), with
the completion stations C3 of ports 0 and 1 moved from x = 0.50 to 0.57 of
the core to clear it, was set in the floorplan. Global placement failed in
both: the larger one stopped with GPL-0305 (an invalid step length) at
iteration 1,250, and the smaller one had its overflow rise from 0.24 to
0.40 while the wire length grew 25-fold, and was stopped at iteration 4,990.
The same blockage set just before detailed placement legalized, but the
placement check then failed on the tap and end cells under it (DPL-0004).

Keep-outs of fixed decaps (cts-11a, cts-11b)
--------------------------------------------

The same two boxes were then filled with fixed decap cells before global
placement (1,277 and 2,208 cells), which the placer and the legalizer treat
as any fixed cell. Both placed, legalized and built the tree:

=============================== ============== ============== ==============
Figure                          ``route-8``    ``cts-11a``    ``cts-11b``
                                               34 x 12.7 um   47 x 15.7 um
=============================== ============== ============== ==============
Placement repair, setup start   -187.7 ps      -236.5 ps      -261.4 ps
Placement repair, setup end     0.0 ps         -48.0 ps       -12.5 ps
After the tree, setup WNS       -33.4 ps       -38.9 ps       -73.1 ps
After the tree, setup TNS       -3,436 ps      -4,989 ps      -12,169 ps
After the tree, hold SS / FF    9.5 / -2.6 ps  7.9 / -5.6 ps  -15.5 / -14.9 ps
Densest square of the channel,  92%            94%            96%
after the tree
=============================== ============== ============== ==============

The mouth stays clear, but the queue packs the squares around the
keep-out instead: in ``cts-11b`` the row y = 130 um stands at 85 to 93%
from x = 70 to 160 um, and x = 90 um, y = 120 um at 96%. The channel
simply holds more cells than it can take at the target density; the keep-out
moves them and times worse. Neither was taken further.

The outer ports' rights tables in the second pair (cts-11c)
-----------------------------------------------------------

The rights tables stand in two back-to-back pairs, ports 0 and 1 in the
first and 2 and 3 in the second, and each port's H4 registers in its
pair's channel. Here the first pair holds ports 1 and 2 and the second
ports 0 and 3, so that both outer ports, whose queues the placer puts in the
north and south channels, have their H4 registers in the second pair's
channel at x = 179 um, as port 3 had before. The C3 stations stay where the
bus plan has them. The only change is two lines of ``floorplan.tcl``.

Port 0's queue registers now lie between x = 104 and 277 um, median
215 um, as port 3's did. After legalization, before the placement repair,
the channel's squares between x = 60 and 160 um stand at 36 to 63%, where
route-8's global placement had 37 to 73%.

=============================== ============== ==============
Figure                          ``route-8``    ``cts-11c``
=============================== ============== ==============
Placement repair, setup start   -187.7 ps      -299.9 ps
Placement repair, setup end     0.0 ps         -0.1 ps
After the tree, setup WNS       -33.4 ps       -48.7 ps
After the tree, setup TNS       -3,436 ps      -4,654 ps
After the tree, hold SS / FF    9.5 / -2.6 ps  8.5 / 2.6 ps
Channel squares x = 60 to 160,  54 to 92%      52 to 82%
y = 120 to 140 um, after tree
Former patch, x = 110 to 140    83 to 92%      57 to 76%
um, y = 120 to 140 um
Densest square of the die       92%            92% (x = 250,
                                               y = 130 um)
=============================== ============== ==============

The density has moved to the north band of the east region, where port 0's
queue now meets its tracker and completion logic: 79 to 92% at y = 130 um
between x = 220 and 270 um, and 84 to 87% at y = 100 um. That region has no
macro beside it, so its nets are not held to M5 and above as in the
channel.

Global route of cts-11c (grt-11c)
---------------------------------

=================================== ==================== ====================
Figure                              ``route-8``          ``grt-11c``
=================================== ==================== ====================
Overflow                            1 (M6)               35 in two gcells
                                                         (33 on M5)
Global route wire                   1,468,479 um         1,567,090 um
Setup WNS, SS, before hold repair   -221.4 ps            -251.6 ps
Setup TNS, SS                       -62,719 ps           -86,778 ps
Failing setup endpoints             1,545                1,745
Hold WNS, SS / FF, before repair    -33.8 / -61.7 ps     -11.2 / -40.4 ps
Hold WNS, SS / FF, after repair     20.8 / 5.0 ps        14.5 / 0.2 ps
=================================== ==================== ====================

The two overflowing gcells are at x = 121, y = 126 um (the former patch)
and x = 100, y = 53 um (between the bus tables and the first rights pair).
The worst path is still port 0's H3 registers to its H4 registers,
``h3_data[2]`` to ``enq_dest[9]``: it now runs 50 um further east, and its
1,081 ps of data path pass 24 stages, fourteen of them wire and repair
buffers, against a capture clock 65 ps earlier than the launch. The
failing endpoints are spread over every port's queue outputs
(``east_data``, 563), trackers (494) and H4 registers (217): setup at this
clock is short by about 250 ps on the header's long paths whatever the
floorplan of the channels.

Detailed route of cts-11c (route-9t, stopped)
---------------------------------------------

The router then ran on ``grt-11c`` on 10 threads, as in ``route-8``, from
19:41. Its violations after each round, against ``route-8``'s:

===== ================= ================= ===================
Round ``route-9t``      ``route-8``       Round time, 9t
===== ================= ================= ===================
0     85,951            72,950            27.0 min
1     32,538            23,756            35.2 min
2     31,563            22,100            29.0 min
3     11,880            6,245             23.1 min
4     8,554             4,022             14.3 min
===== ================= ================= ===================

Every round left 18 to 113% more violations than ``route-8``, at the same
pace and memory (40.8 GB at the peak against 39.9 GB), and the gap widened
from the third round on. The run was stopped after its fifth round, before
the router wrote its first violation report, so where the violations lay
was not read. The likely places are the east region's north band, which the
tree had left at 79 to 92%, and the longer wires (6.7% more at global
route); neither was measured. The change is not adopted: the floorplan
keeps ports 0 and 1 in the first rights pair.

What the trials show
--------------------

The north channel is not short of routing because of one cluster that a
keep-out or a move can clear: taking port 0's queue out of the first pair's
mouth moves the same cell area into the next densest place, and the router
did worse there. The final database of route-8 holds about 16,700 um2 of cells in
31,070 um2 beside the macros (54%), and the units of the east half, the
ordering queues first, need more than the east region and the channels
give them at the density the router can take beside macros that block M1 to
M4. The outline is a locked goal (42,331 um2), so what is left is the
array's arrangement: a narrower array that widens the east region, which
``doc/plan.rst`` already names, and which needs a placement and a full
route to judge.
