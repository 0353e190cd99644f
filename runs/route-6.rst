Route with the ECO in the chain, and where setup is lost
========================================================

Run ``route-6`` is the first ``make signoff`` whose chain runs the ECO stage
on the routed database before the final stage. Against ``route-5`` it changes
three things:

- The outer regions are back at their shares of the width (0.207 and 0.276),
  with four gaps in the macro array and the trackers 2 um east of it. The
  narrow station regions and the scan enable tree of ``route-5`` stay. With
  these widths ``place-5b`` ended placement repair at -8.3 ps, against
  -64.1 ps with the widths sized from measured area.
- Every net of the trees from the clock ports that drives no register keeps
  the root's wire rule of double spacing (298 nets; the builder had given it
  to the two root nets only).
- Global routing runs no repair and routes once. Timing and hold are
  repaired by the ECO stage on the extracted parasitics.

The floorplan that these widths give is byte for byte the one of
``place-5b``, whose legalized and repaired placement was taken over as this
run's placement, so the chain started at the clock tree. Synthesis is that
of ``route-4``.

Reading of route-5
------------------

Before this run the route-5 databases were read again: the worst paths at the
tree stage and at the final stage with their cell positions, every register's
clock arrival at both stages, and the placement of each unit's registers.

The worst path (-386.1 ps at SS) runs from port 2's H3 registers to its H4
register, and crosses the die three times in one cycle. The H3 register
stands at x = 62 um. Its data goes east to the rights check at x = 218 um
(``redirect``), the redirect goes back west to the address mux at x = 36 um,
which the placer put beside the H3 registers that feed 52 of its inputs, and
the address goes east again to the H4 register at x = 206 um. Of the path's
1,173 ps of data delay, about 550 ps are repeaters and wire. The paths into
the queues' east output registers and into the trackers look the same: port
3's queue entries stand under the macro array at x = 130 to 160 um, the
departure mux of its payload at x = 70 to 78 um, and its east output register
at x = 280 um.

Where each unit's registers were placed (``place-5b``, the placement of this
run; columns are 30 um wide from the west edge):

================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Registers          0    30   60   90   120  150  180  210  240  270
================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
port 0 queue       0    100  837  898  330  436  430  10   0    181
port 1 queue       1    12   0    0    0    4    261  1038 1347 559
port 2 queue       0    14   3    0    0    0    8    894  1512 791
port 3 queue       0    323  1228 969  325  100  61   17   7    192
port 0 H4          43   35   77   17   4    2    0    0    0    0
port 2 H4          3    107  7    7    0    0    11   43   0    0
port 3 H4          0    146  18   4    8    2    0    0    0    0
================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The east units do not fit the east region. Their registers alone take
5,857 um2 (the queues 4,691 um2), and with their logic about 7,500 um2, or
73% of the east region beside the trackers. The placer keeps the queues of
ports 1 and 2 in the east and spreads those of ports 0 and 3 over the north
and south channels. ``doc/plan.rst`` ("Floorplan") records the two ways out.

The clock arrivals of the 23,253 registers present at both stages moved by
-27 to +144 ps from the tree stage to the final stage (median +24 ps), by
unit:

======================================= =================================
Units                                   Routed minus estimated, mean
======================================= =================================
lookup units of the four ports (west)   +50.3 to +63.5 ps
port registers of ports 1 to 3 (west)   +55.9 to +65.3 ps
queue of port 3 (south channel)         +70.9 ps
queue of port 0 (north channel)         +27.8 ps
queues of ports 1 and 2 (east)          -4.2 and -10.7 ps
completion paths and trackers (east)    -13.9 to +19.0 ps
======================================= =================================

The 5th to 95th percentile of the arrivals spread over 61 ps estimated and
156 ps routed. The upper nets of the register tree towards the west had no
wire rule: ``clknet_1_0_0_core_clk`` (three loads, 175 um on M4 to M7) took
126 ps routed against 56 ps estimated. This is the cause of the port skew
misses, since the west port registers were clocked about 60 ps after the
mean, and it costs the H3 to H4 path above 65 ps of its loss.

Clock tree
----------

The tree is built as in ``route-5``, on the placement above. Its gated
branches came out closer to the ungated registers, and the wider spread of
``route-5`` was not seen:

=================================== =================== ===================
Figure, SS, estimated wires         ``route-5``         ``route-6``
=================================== =================== ===================
Ungated median                      463.0 ps            449.6 ps
Gated means after balancing         451.4 to 537.6 ps   438.3 to 493.9 ps
5th to 95th percentile, all core    60.5 ps             45.9 ps
registers
Setup before repair                 -373.6 ps           -350.2 ps
Setup and hold after repair         -128.8 ps, 7.4 ps   -94.9 ps, 5.7 ps
=================================== =================== ===================

Global route
------------

With the wire rule on the 298 upper nets of the trees (281 of them new) the
global router ended with no overflow after its extra rounds (59 in
``route-5``), in 14 min 43 s. Setup at SS read -223.5 ps on the global
route's parasitics (-322.7 ps in ``route-5``), and hold -32.2 ps at SS and
-65.5 ps at FF, which the ECO stage repairs.

Clock arrivals, estimated against routed
----------------------------------------

The same register arrivals as read on ``route-5`` above, at the tree stage
and on the final database's extracted parasitics:

===================================== ================== ==================
Figure, SS                            ``route-5``        ``route-6``
===================================== ================== ==================
5th to 95th percentile, estimated     60.5 ps            45.9 ps
5th to 95th percentile, routed        156.1 ps           76.4 ps
Routed minus estimated, unit means    -13.9 to +70.9 ps  -27.0 to +3.2 ps
Routed minus estimated, one register  -27.4 to +144.0 ps -33.0 to +71.9 ps
===================================== ================== ==================

With the wire rule on the upper nets, the west units no longer come late.
Every unit now comes 0 to 27 ps earlier routed than estimated, the east ones
the most, so the estimate is still about 20 ps pessimistic for the east half.
The routed spread is still over the 60 ps that the budget in ``doc/plan.rst``
allows.

Placement trials
----------------

Two placements were taken beside the chain, to judge the floorplan reading
above. Both start from the same floorplan and synthesis.

- ``place-6d``: a placement density of 0.70 in place of 0.62. Placement
  repair ended at +0.1 ps against -8.3 ps, but the units stood where they
  stood before (ports 0 and 3's queues in the channels, the H4 registers in
  the west). It was not taken further.
- ``place-6h``: a station region for the H4 registers of each port in the
  channel of its rights-table pair (4.5 x 20 um, at x = 129.4 um for ports
  0 and 1 and 179.4 um for ports 2 and 3). The H4 registers then stood in
  those channels, and port 3's queue spread further. Placement repair ended
  at +0.1 ps, and after the tree and its repair setup was -76.0 ps (TNS
  -17.4k) against -94.9 ps (TNS -28.6k) on this run's placement. At global
  route, also with no overflow, setup read -214.0 ps (TNS -102.1k) against
  -223.5 ps (TNS -130.5k), and hold -81.7 ps at SS and -96.2 ps at FF. The
  H4 regions alone gain little, since the queues of the outer ports still
  stand in the channels. They were not taken further.

Detailed routing
----------------

The router ended its 16th round with 28 violations (19 in ``route-5``) after
3 h 10 min on 10 threads, at most 39.6 GB. Every round up to the fourth took
about half as long again as in ``route-5``. The clock wire rule on the upper
tree nets is the likely cause, and the two experiments beside it took about
five threads over the first three rounds; the two were not separated.

===== ========== ======= ===== ========== =======
Round Violations Minutes Round Violations Minutes
===== ========== ======= ===== ========== =======
0     74,005     35.5    8     564        7.4
1     19,813     36.5    9     359        6.5
2     17,129     34.0    10    204        6.3
3     3,527      22.5    11    69         5.4
4     1,576      9.1     12    59         3.0
5     1,112      5.8     13    32         2.2
6     950        5.6     14    32         2.4
7     803        5.5     15    28         2.5
===== ========== ======= ===== ========== =======

On the extracted parasitics of the routed database, as the ECO stage read
them before its repairs, setup was -273.0 ps at SS (TNS -200.0k, 2,022
endpoints; ``route-5`` at its final stage without the ECO: -386.1 ps), and
hold -22.7 ps at SS and -59.9 ps at FF (407 endpoints).

ECO stage
---------

The ECO stage ran in the chain for the first time. Its repairs on the
extracted parasitics worked as on ``route-4``:

============================ ======================= =======================
Figure                       Routed database         After the ECO's repairs
============================ ======================= =======================
Setup, SS                    -273.0 ps (TNS -200.0k, -125.1 ps (TNS -19.9k,
                             2,022 endpoints)        674 endpoints)
Hold, SS and FF              -22.7 and -59.9 ps      13.1 and 5.0 ps
============================ ======================= =======================

It changed 3,566 cells and took up the wires of 8,014 nets. The global route
of those nets ended with an overflow of 26. The detailed router's first round
then grew to 47.4 GB in under ten minutes, and the kernel killed the process
(out of memory, exit 137), so the chain stopped before the final stage. The
full detailed route had peaked at 39.6 GB on the same 10 threads. The ECO's
process also still holds the timing graph, the extracted parasitics of both
corners and the repair's own data, which the routing stage's process does
not. A clean-clone CI run was started beside it at the same time, but it was
in synthesis and placement then and held about 1 GB. The fix is to write the
repaired database and route it in a process of its own, like the flow's own
routing stage. It was not made in this session.

Final stage without the ECO
---------------------------

Since the ECO did not finish, the final stage (fill, extraction, IR drop,
GDS) was run by hand on the routed database, as in ``route-5``, and the
sign-off run ``signoff-5`` judged that. Its own report on the extracted
parasitics read setup -273.0 ps at SS (TNS -200.0k), hold -22.7 ps at SS and
-59.9 ps at FF, and a worst IR drop of 8.9 and 9.2 mV on the two rails
(1.3% of 0.7 V).

The project's own checks on this final database:

- ``make check-floorplan`` fails on the west region at 61.8% cell density
  against 60% (63.9% in ``route-5``). The array region is at 48.8%, the east
  region at 53.1%, and SLVT cells are 6.0% of 97,668.
- ``make bus-plan`` fails 22 of 100 items (24 in ``route-4``). The longest
  unbuffered hop is now 58.0 um (218.5 um in ``route-4``), on 8 segments
  above the 50 um spacing, so the setup repair no longer takes out the bus
  repeaters. Ten segments have under 90% of their upper-layer length on the
  planned layers (60 to 89%), and setup into the four east header stations is
  -136.1 to -210.1 ps, the paths of the east units described above. Every
  station position passes.

Sign-off run signoff-5
----------------------

``signoff run`` on the final database without the ECO (``-j 14``, 36 min,
not recorded) gave SIGNOFF FAIL with 22 checks passed: drc and record
failed, and routing, lvs, slack, clocks and electrical are open.

============ =================================== ==================================
Check        ``signoff-4`` (route-5)             ``signoff-5`` (route-6)
============ =================================== ==================================
routing      19 violations, 8 shorts             28 violations, 7 shorts
lvs          5 shorts                            6 shorts
drc          passes                              4 markers of M4.AUX.3 at the
                                                 bus-table column's north corner
slack        setup -386.1 ps (SS) and -121.1 ps  setup -273.0 ps (SS), TT passes;
             (TT), hold -59.8 ps (FF)            hold -59.9 ps (FF)
clocks       slew: 1 pin at 60.6 ps; port skew   slew: 95 pins up to 180.6 ps at
             66.6 ps against 47.2                TT; port skew passes
electrical   slew over on 24 pins at SS          slew over on 94 pins at SS, one
                                                 output at 30.1 fF
ir           1.25% VDD                           passes
============ =================================== ==================================

Port skew passes at every corner for the first time, which is what the wire
rule on the upper tree nets was for. The clock-pin slew misses are new and
were not read in this session; the worst is a register under port 2's H4
clock gate. The electrical misses are what the ECO's ``repair_design``
fixes, and its result was not routed. ``record`` fails because this run's
setup, hold and wire length differ from ``runs/signoff.csv`` by more than 2%;
the run was made by hand, not by ``make signoff``, so it was not recorded.

Not run
-------

- The ECO's detailed routing, and with it ``make final`` and the rest of
  ``make signoff`` in the chain (see above).
- ``make views``, ``make xcheck`` and ``make scan-sim`` on this final
  database. The views of ``route-5`` stand.
- The routed figures of the two placement trials beyond global route.
