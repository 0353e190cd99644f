Threshold-swap ECO, H4 regions, and the routing fixes of route-6
================================================================

Run ``route-7`` is a ``make route`` from the floorplan on, on the synthesis
of ``route-4``. Against ``route-6`` it changes the ECO stage, the floorplan
and the detailed placement:

- The ECO stage no longer moves, adds or routes cells. It swaps LVT cells on
  failing setup paths to their SLVT twins, which have the same footprint and
  pins, so every wire stays as routed (``flow/scripts/eco.tcl``).
- The H4 registers of each port stand in a region of 4.5 x 20 um in the
  channel of its rights pair (``floorplan.tcl``, H4 registers).
- The four target tables stand two rows apart instead of abutted.
- Each clock gate keeps four sites free on either side in detailed placement
  (``pre_detail_place.tcl``).

The trials that led there are recorded first. Figures are at SS in the
functional mode unless a corner is named; hold is also given at FF.

The ECO's routing does not fit the machine
------------------------------------------

``route-6`` ended with the ECO's repairs unrouted: its detailed routing,
started in the repair's process on 10 threads, grew to 47.4 GB and was
killed. The routing was split into a process of its own and run again on the
repaired database of ``route-6`` (3,566 new or resized cells, 8,014 nets
taken up and routed again globally):

================================ ============================================
Routing run                      Result
================================ ============================================
8 threads, own process           39 GB before its first round reached 10%,
                                 growing about 4 GB a minute; stopped
4 threads, own process           20 GB four minutes into its first round,
                                 growing about 1.3 GB a minute; stopped
================================ ============================================

The full route of the same design peaks at 39.6 GB on 10 threads over all
its rounds. With the other nets' wires in place the router's memory grows
with the part of the die it has covered, whatever the thread count, and it
would pass the machine's 47 GB well before the end of its first round. The
router also warned 1,345 times in its first minutes that it could not place a
marker's cost ("marker bloat"), on nets such as the scan enable tree at the
north edge. In ``route-4`` the same routing was stopped at 32 GB in its first
round. An ECO that needs the detailed router is therefore not usable here.

The resizer's swap and the own swap
-----------------------------------

Three ways to repair setup without routing were tried on the routed database
of ``route-6`` with its extracted parasitics:

- ``repair_timing -match_cell_footprint`` with buffering, cloning and pin
  swaps off. It stopped at its first move with a segmentation fault in the
  global router's database callback (``GRouteDbCbk::instItermsDirty``), and
  again with the sequence ``vt_swap``, with or without estimated parasitics,
  and after a design repair with every net untouchable. It ran only after a
  design repair that inserted 14 buffers on 40 nets (which would need
  routing). It then reached -117.2 ps (TNS -12,003), but 725 of its 3,196
  changes altered the cell width (BUFx6f to BUFx12f and the like): ASAP7's
  cells carry no footprint the option can match, so the result cannot stand
  without routing.
- An own swap of LVT cells to their SLVT twins along the failing paths, made
  with ``swapMaster`` in the database. Loaded by the stage's own loader, or
  with each candidate's hold slack read between swaps, the timer's figures
  ran away (-976.6 ps after 65 swaps). The first read the SPEF for each corner
  as the stage does; the cause was the hold reads: without them the same 80
  swaps took setup from -273.0 to -244.9 ps. The stage now reads the hold
  slack of all of a round's candidates before its first swap.
- The stage as it stands (``eco-7v``): 12 rounds over the 1,000 worst
  endpoints, clock network (5,189 cells), clock gates, hold buffers and cells
  with under 20 ps of hold slack kept, SLVT held under 20% of the cells.

============================ ================== ==================
Figure (route-6 database)    Before             After ``eco-7v``
============================ ================== ==================
Setup, SS                    -273.0 ps          -228.0 ps
Setup TNS, SS                -200,001.9 ps      -69,664.8 ps
Hold, SS and FF              -22.7, -59.9 ps    -22.7, -59.9 ps
Cells swapped to SLVT                           7,436
SLVT share of cells          6.0%               13.6%
============================ ================== ==================

The swap takes a third of the TNS but only 45 ps of the worst slack: the
worst paths are wire, not cells. Sizing, which needs routing, took the rest of
the resizer's 156 ps. Hold cannot be repaired without new cells, so hold
must now be met before the detailed route.

Placement trials for the ordering queues
----------------------------------------

The east region cannot hold the four ordering queues (``route-6``), so
regions for the queues' registers were tried, each in a work folder of its
own from the same floorplan script:

- ``place-7a``: regions for the registers of ports 0 and 3's queues, x = 152
  to 268 um in the north and south channels (over the trackers of ports 0
  and 3); a second run added ports 1 and 2 in the east region. Global
  placement diverged in both (GPL-0307); the regions' overflow stayed at 0.64.
- ``place-7b``: as ``place-7a`` with the placer's largest step at 1.0 (1.05).
  The region's overflow was still 0.89 after 810 iterations; stopped.
- ``place-7c``: timing-driven net weights up to 4 (1.9) on 20% of the nets
  (10%). The queues were placed as in ``route-6``; stopped.
- ``place-7d``: the H4 regions, and queue regions for ports 0 and 3 at
  x = 137 to 205 um, clear of every macro, with the completion stations moved
  to x = 0.44 to make room. Global placement converged with the queues of
  ports 0 and 3 at x = 120 to 216 um, but port 1's queue spilled west to
  x = 24 to 96 um, and legalization failed on 778 cells (DPL-0036).

The 778 cells that the legalizer could not place are the queues' own logic,
which global placement put inside the regions beside the registers. Only
registers join a region's group (the flat netlist names no other cell of a
unit), and the legalizer keeps every other cell out of a region, so a queue
region needs its logic in the group as well. The H4 regions, whose logic is
small, legalized in ``place-6h`` and stay.

A repair on the global route's parasitics with an incremental route
(``grt-7i``, on the tree of ``route-6``) was also started, since hold must be
met before detailed routing. Its hold repair ran for 50 minutes and stayed at
-6.3 ps on one endpoint (``u_port2`` H4 ``enq_data[158]``) while buffers
came and went; it was stopped before the setup repair and the incremental
route.

Routing violations of route-6
-----------------------------

The 28 violations that ``route-6`` left were read by location and net:

- 14 at two stacks of clock gates: the sixteen entry gates of port 3's queue
  (x = 98 to 103 um, y = 15 to 17 um) and of port 0's (x = 100, y = 126),
  each with its gated root buffer, under an M5 supply strap at x = 99.6 um
  whose vias reach down through M3 and M4. Shorts and spacing to VDD and VSS
  and between the gated clock nets.
- 3 at the target tables, all M4 spacing between ``target_entry[0]`` of
  ports 0, 1 and 2, a pin at the foot of each table, and the obstruction of
  the table abutted below it (x = 61.0 um, y = 51.8, 73.4 and 95.0 um).
- The rest single: macro clock buffers beside the supply rails at the array's
  top edge, and one short at x = 18.6, y = 138.5 um.

The padding of the clock gates and the gap between the target tables answer
the first two groups.

The route
---------

Placement and tree ran with the three changes above.

=================================== =================== ===================
Figure                              ``route-6``         ``route-7``
=================================== =================== ===================
Setup after the tree's repair       -94.9 ps            -33.4 ps
                                    (TNS -28,638)       (TNS -3,436)
Hold after the tree's repair, SS    5.7 ps              9.5 ps
Register latency, 5th to 95th       45.9 ps             83.1 ps (397.5 to
percentile, estimated                                   480.6, median
                                                        417.9)
Setup at global route               -223.5 ps           -303.0 ps
                                    (TNS -130,538)      (TNS -85,926)
Hold at global route, SS and FF     -32.2, -65.5 ps     -82.6, -106.2 ps
=================================== =================== ===================

The H4 regions and the padding took 61 ps off setup after the tree and most
of its TNS, but the tree's spread almost doubled, and at global route the
worst setup path lost 270 ps against the tree's estimate and hold at FF
fell to -106.2 ps. The cause of that loss is not yet read.

The detailed route did not finish
---------------------------------

Detailed routing started on the global route above. Its first round had
reached 30% after 4 minutes 37 seconds with 17,362 violations and 26 GB
(faster than ``route-6``), when the machine the run was on was shut down.
Every result of the run went with it; the figures above come from its logs
as read during the run. The same commit was rebuilt from synthesis as
``route-8``.

The check of the floorplan, run on the legalized placement of ``route-7``,
passed every item (west 52.9%, array 39.1%, east 47.4%).
