Place-10: more trials against the north-channel patch
===================================================

The router's violations of ``route-8`` lie in one patch of the north
channel, x = 116 to 138 um and y = 116 to 131 um, where port 0's ordering
queue packs the cells (``route-8``, ``place-9``). These trials each changed
one thing in a work folder of their own, from the synthesis and, where the
floorplan was kept, the floorplan of ``route-8``, which are unchanged at
commit ``4e7df1f`` (the content stamps of synthesis, floorplan and placement
match). Each was judged at placement or after the tree before anything
longer was spent on it. Figures are at SS in the functional mode.

Two measures are used besides the stage reports. The *patch box* is the
cell area with its centre in x = 100 to 140 um, y = 117 to 135 um, and the
*channel* the same for x = 60 to 210 um, y = 117 to 145 um; both are read on
each stage's database. Squares are 5 x 5 um of the die, with the macros and
their 1 um border taken out of the free area.

Where the patch's cells come from
---------------------------------

On ``route-8``'s own databases the patch box holds:

================ ========= ========================================================
Stage            Area      Largest parts
================ ========= ========================================================
Legalized        478 um2   port 0 queue registers 319, logic without a unit name
                           103, placement repair buffers 30
After repair     479 um2   the same
After the tree   582 um2   as above, plus clock buffers 39, wire repeaters 31,
                           hold buffers 11, clock-gate loads 8
Global route,    583 um2   unchanged
routed
================ ========= ========================================================

The box is at about 66% after legalization and gains 104 um2 (22%) from the
tree stage: the clock buffers of the queue's registers, the bus repeaters
that ``repair_design`` inserts by wire length, and hold buffers. Port 0's
queue registers sit bit by bit, each bit's sixteen entries together, between
the H4 registers in the first rights pair's channel (x = 129 um) and the
queue's output registers beside port 0's east pins, which stand at y = 126
to 146 um, the height of the north channel. The channel is on the straight
line between the two.

Cell padding (place-10a)
------------------------

One site of padding on each side of every cell in global and detailed
placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1), the usual remedy for pin access
in a dense area.

- Detailed placement first failed its own check (DPL-0033): the improvement
  pass after legalization (``improve_placement``, which the flow runs unless
  ``ENABLE_DPO`` = 0) ignores the padding, and the check found 111 padding
  violations. With that pass off it legalized clean.
- After legalization the patch box held 492 um2 against 478, the channel
  2,146 against 2,122 um2, and the densest squares were 87.5% (x = 130,
  y = 120 um) and 86.0% against 82.1%. The padding raises every cell's
  footprint alike, so the placer spreads the die as before.
- The placement repair started from -250.1 ps (TNS -161,775 ps, 1,831
  endpoints) against -187.7 ps, and the run was stopped there.

Not adopted.

Layer adjustments at global route (grt-12a, grt-12b)
----------------------------------------------------

On ``route-8``'s tree database, the global route with M2 to M7 reduced by
0.5, 0.4, 0.2, 0.1, 0.1, 0.1 (``grt-12a``) and by 0.6, 0.5, 0.3, 0.15, 0.15,
0.15 (``grt-12b``) in place of 0.10 on every layer, so that the router
leaves the lower layers room and the detailed route goes faster, as such
settings did on other kits. ``route-8``'s global route needed 449,650
gcell tracks on M2 and 524,517 on M3; ``grt-12a`` left 515,932 and 864,622.
Both ended their ten congestion rounds with overflow and then took the
wire rule off one clock net at a time (GRT-0273 on ``clknet_0_core_clk``,
then a leaf net), each followed by ten more rounds. Both were stopped in the
third such cycle, after about 25 minutes. The lower layers have no room to
spare on this design. Not adopted.

C3 stations of ports 0 and 1 moved east (place-10b)
---------------------------------------------------

The C3 station regions of ports 0 and 1 (12 x 8 um, exclusive) stood at
x = 138 to 150 um, next to the patch, and the router's violations there
include port 1's completion data. The bus plan moved both to x = 0.62 of the
core (172 to 184 um), over the second rights pair.

=============================== ============== ==============
Figure                          ``route-8``    ``place-10b``
=============================== ============== ==============
Patch box, legalized            478 um2        487 um2
Channel, legalized              2,122 um2      2,169 um2
Placement repair, setup start   -187.7 ps      -256.5 ps
Placement repair, setup end     0.0 ps         -41.1 ps
After the tree, setup WNS       -33.4 ps       -77.5 ps
After the tree, setup TNS       -3,436 ps      -8,202 ps
After the tree, hold SS / FF    9.5 / -2.6 ps  5.5 / -0.4 ps
Patch box after the tree        582 um2        582 um2
Squares over 80 / 90%, tree     105 / 19       116 / 19
=============================== ============== ==============

The queue filled the room the stations left. Not adopted.

H4 regions of ports 0 and 1 lower in their channel (place-10c)
--------------------------------------------------------------

Port 1's H4 region stands at mid-height of the first pair's channel
(y = 83 um) and its queue lies in the east region, while port 0's, at
y = 105 um next to the channel's north mouth, has its queue in the north
channel. The regions were moved to 0.620 and 0.480 of the core height
(y = 91 and 71 um). After global placement port 0's queue registers still
lay in the north channel, x = 70 to 193 um (median 105), and port 1's in the
east: the patch box held 454 against 473 um2 at the same stage, the channel
1,888 against 2,112 um2. The queue follows its east pins, not the H4
registers, so the run was stopped after global placement. Not adopted.

The macro array shifted south (place-10d)
-----------------------------------------

The array is vertically centred, which leaves the north and south channels
about 27 um of rows each, and after the tree the north one is the densest
part of the die while the south one, which holds port 3's queue spread over
its whole length, is not. The array, its H4 regions and the four C3
stations moved 16 rows (4.32 um) south, so that the north channel gains a
sixth of its height and the south one loses as much (station rows at 0.900,
0.820, 0.125 and 0.055 of the core height in place of 0.930, 0.850, 0.150
and 0.070). Built at commit ``0efbf32`` (bus plan with M5, repeaters every
40 um). The patch box below is taken 4 um lower, x = 100 to 140 um,
y = 113 to 131 um, and the channel as x = 60 to 210 um, y = 113 to 145 um.

=============================== ============== ==============
Figure                          ``route-8``    ``place-10d``
=============================== ============== ==============
Patch box, legalized            478 um2        452 um2
Channel, legalized              2,122 um2      2,535 um2
Squares over 80%, legalized     5              0
Placement repair, setup start   -187.7 ps      -220.0 ps
Placement repair, setup end     0.0 ps         -5.5 ps
After the tree, setup WNS       -33.4 ps       -69.3 ps
After the tree, setup TNS       -3,436 ps      -17,809 ps
Failing setup endpoints, tree   301            733
After the tree, hold SS / FF    9.5 / -2.6 ps  13.4 / 3.0 ps
Patch box after the tree        582 um2        558 um2
Channel after the tree          2,503 um2      3,014 um2
Squares over 80 / 90%, tree     105 / 19       126 / 29
Densest square after the tree   101.1%         100.0% (x = 120,
                                               y = 115 um)
=============================== ============== ==============

The taller channel drew a fifth more cells, and its rows y = 120 to 135 um
stand at 74 to 87% between x = 70 and 130 um after the tree, as before; the
east region gained new squares over 95% (x = 220 to 240 um). Setup after
the tree is twice as far off. Not adopted, and not routed.

Port 0's rights table upside down (place-10e)
---------------------------------------------

Read on ``route-8``'s final database, the worst path's cone has cells at
the bottom of the first rights pair's channel and in port 2's band of the
west region (``route-8``, "The worst routed path, read"). The rights
table's read data pins, ``rd_out``, stand on the lower 37 um of its 84 um
pin edge (its LEF), so port 0's read data, at the top of the die, leaves at
the height of ports 2 and 3; its address pins stand at the top. In this
trial port 0's table was turned upside down (R180 in place of MY), its pins
still facing the channel, so that the read data leaves at y = 79 to 115 um,
beside port 0's band and its H4 region, and the address enters at the
bottom. Nothing else changed (``floorplan.tcl``, one line), built at commit
``28baa85``.

The fan-in cone of each port's H4 registers, traced from their data pins
through logic up to registers and macros, by the band of the core its cells
stand in after global placement:

====== ================================ ================================
Port   ``route-8``: cells, share in     ``place-10e``: cells, share in
       the port's own band              the port's own band
====== ================================ ================================
0      694, 55% (112 in port 3's band)  716, 86% (none in port 3's band)
1      739, 63%                         692, 63%
2      803, 85%                         795, 89%
3      794, 85%                         779, 91%
====== ================================ ================================

=================================== ============== ==============
Figure                              ``route-8``    ``place-10e``
=================================== ============== ==============
Placement repair, setup start       -187.7 ps      -228.2 ps
After the tree, setup WNS           -33.4 ps       -15.6 ps
After the tree, setup TNS           -3,436 ps      -654 ps
Failing setup endpoints, tree       301            104
After the tree, hold SS / FF        9.5 / -2.6 ps  10.0 / -1.3 ps
Patch box after the tree            582 um2        512 um2
Global route overflow               1              0
Global route demand, all layers     2,177,285      2,064,215
Setup WNS at global route           -221.4 ps      -40.5 ps
Setup TNS at global route           -62,719 ps     -4,902 ps
Failing setup endpoints             1,545          435
Hold WNS SS / FF before repair      -33.8 / -61.7  -9.1 / -18.2 ps
Hold WNS SS / FF after repair       20.8 / 5.0 ps  15.2 / 5.0 ps
Hold buffers of that repair         282            213
=================================== ============== ==============

The worst setup slack into each port's H4 registers at global route, after
the hold repair, went from -221.4, -89.1, -159.2 and -126.4 ps (ports 0 to
3) to -30.7, -14.3, -4.4 and -0.3 ps, and from port 0's rights read data
from -188.2 to -30.7 ps. Ports 2 and 3 gained as much as port 0: port 0's
stray cells had stood in their bands and their channel. The address pins of
port 0's table now stand at the bottom; the worst setup slack into them at
global route went from 336.0 to 299.8 ps. The change is adopted (commit
``761042b``).

Its detailed route ran on 10 threads from 03:07, as ``route-8``'s did, with
a CI run beside it for its first half hour. Its first round ended with
64,792 violations in 25.1 min, against 72,950 in 27.6 min for ``route-8``
and 73,321 for ``route-11`` (11% fewer), at 34.3 GB. Its second round
ended with 17,206 in 29.9 min, against 23,756 in 36.1 min for ``route-8``
and 23,819 for ``route-11`` (28% fewer), at 36.2 GB. The run was then
stopped, in its third round, before the end of the session, so its final
violations and routed timing are not known, nor where its violations lay;
the next full route decides them.

What the trials show
--------------------

Leaving aside ``place-10e``, which was aimed at the timing and lowered the
patch box after the tree by 12%, these and the trials of ``place-9`` tried
a blockage, two keep-outs, a swap of rights pairs, cell padding, two global
route settings, moved C3 stations, lower H4 regions and a taller channel
against one patch.
None lowered the patch after the tree by more than a few percent, and each
that moved the density moved it to another square of the same height or
into the east region, where ``route-9t`` routed worse than ``route-8``. The
placer fills whatever room the north channel has to the same density,
because port 0's queue lies on the straight line from its H4 registers to
its east pins, which the floorplan check holds in the top band of the east
edge. A narrower macro array, the one change the floorplan notes still
named, is not open either: the four gaps beside its columns hold 584 um2 of
cells after the tree in ``route-8``, at least 171 um2 of them repeaters
inserted by wire length on the nets that cross the array, which the bus plan
needs every 50 um and which cannot stand over a macro; gaps of 4 um, the
least the script allows, leave no row between the 2 um halos.
