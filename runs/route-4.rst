Route with the gated leaf nets split
====================================

Run ``route-4`` took commit ``70db624`` through the flow to GDS, from
synthesis on, in one build folder, and ``signoff-3`` is the sign-off run on
its final database. Its clock tree is that of ``cts-6``: the wide leaf nets
of the gated trees are split, each group driven by a copy of the leaf
buffer, and ``repair_design`` works to a 20% slew and capacitance margin.

Stage times
-----------

=================================== ===========
Stage                               Wall time
=================================== ===========
synthesis to placement repair       26 min
clock tree and repair               16 min
global route                        10 min
detailed route, 10 threads          3 h 30 min
final stage (fill, extraction, GDS) 6 min
=================================== ===========

Global route
------------

Global routing ended with no overflow (66 in ``route-3``)::

    Total          6076472       2117236           34.84%             0 /  0 /  0

with setup -178.2 ps at SS (TNS -62,352, 1,507 endpoints) and hold -86.5 ps
at SS and -103.9 ps at FF (1,336 endpoints). ``route-3`` had -243.5 ps of
setup there.

Detailed routing
----------------

The router converged far more slowly than in ``route-3`` and ended its 16th
round with 1,202 violations (40 in ``route-3``), at most 39.3 GB of memory:

===== ========== ======= ===== ========== =======
Round Violations Minutes Round Violations Minutes
===== ========== ======= ===== ========== =======
0     76,533     22.1    8     2,773      7.3
1     22,693     23.0    9     2,469      10.5
2     19,946     20.2    10    2,005      12.4
3     5,822      14.1    11    1,704      12.5
4     4,000      7.3     12    1,422      10.3
5     3,483      5.3     13    1,335      13.0
6     3,093      6.7     14    1,203      14.6
7     2,955      6.6     15    1,202      24.7
===== ========== ======= ===== ========== =======

953 of the 1,202 lie in x 20 to 40, y 0 to 20 um, by port 3's west pins,
and 244 in x 20 to 40, y 120 to 140 um, by port 0's, with 345 shorts in
all. From round 8 on, each round kept fewer than two of the ten threads busy, one worker
alone on those corners. The clock-tree database holds 2,091 cells on 76% of
the area of the first box, 94 of them hold buffers and 83 clock buffers, and
2,128 cells on 81% of the second (74% and 80% in ``cts-4``). The clock
copies and the larger hold repair (6,395 buffers against 5,908) added to
corners that were already the densest of the die.

Final stage
-----------

===================== ========================== ==========================
Corner                ``route-3``                ``route-4``
===================== ========================== ==========================
slow, setup           -263.8 ps (TNS -125,378)   -230.5 ps (TNS -110,341)
slow, hold            -76.3 ps                   -81.4 ps
fast, hold            -78.3 ps                   -92.5 ps
failing endpoints     1,832 setup, 763 hold      1,707 setup, 1,107 hold
===================== ========================== ==========================

The core clock's latency ran from 207 ps to 595 ps, latest at port 1's
decode select registers behind their gate. Design area 26,052 um2, 64%
utilization.

signoff-3
---------

``signoff run signoff/quad_agent.toml -j 14`` on that database took 32
minutes: SIGNOFF FAIL, 22 checks passed; failed drc and record; open
routing, lvs, slack, clocks and electrical.

- slack: setup -230.5 ps at SS in func (1,707 endpoints) and -26.8 ps at
  TT; hold -81.4 ps at SS, -89.8 ps at TT and -92.5 ps at FF in func, down
  to -92.6 ps in shift.
- clocks: 57 clock pins over the 60 ps slew limit at TT (228 in
  ``signoff-2``), the worst at 150.9 ps (195.3). Port skew rose to 82.3 ps
  against 47.2 ps, 530 of 2,438 port registers over at SS, at port 2's east
  rewrite.
- electrical: slew up to 0.55 ns against 0.32 ns (0.74 ns in
  ``signoff-2``) on 1,091 to 1,235 pins.
- routing, lvs and drc: the router's violations in the two west corners,
  73 shorts in the GDS, VDD to VSS among them, and 155 DRC markers outside
  the classes that stock blocks break.
- record: setup moved by more than 2% from ``signoff-2``; a ``--record``
  run of slack renewed ``runs/signoff.csv``.

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` ran on the routed database of ``route-4``, in a
work folder of its own, up to and including global routing of the changed
nets. It reads the parasitics that OpenRCX extracts from the routed wires,
and the nets that the repairs change are estimated from placement:

=============================== ========================= ===================
Figure                          before the ECO            after its repairs
=============================== ========================= ===================
setup, SS                       -230.5 ps (TNS -110,341,  -65.0 ps (TNS
                                1,707 endpoints)          -1,285, 141)
hold, SS and FF                 -81.4 ps, -92.5 ps        16.5 ps, 5.0 ps
                                (1,107 endpoints)
design area                     26,052 um2                26,295 um2
=============================== ========================= ===================

The repair inserted 62 buffers for slew, 133 for setup and 1,958 hold
buffers, resized 2,878 cells and cloned 24. 4,671 cells were new or resized
and 10,265 nets were taken up and routed again globally. The before column
equals the final stage's report on the same database, so the extraction in
the ECO agrees with the flow's.

Its detailed routing was started and stopped in its first round, after 8
minutes at 32 GB, to leave memory for the own checks, so the ECO's routed
result and its sign-off figures are not known. The incremental global
route that the stock flow uses after repair stopped with GRT-0228 (an edge
usage of 65535) during setup repair on the ``route-4`` global route, as in
``cts-4``, so the ECO routes the changed nets with a fresh global route
instead. The stage is ``make eco``; the final stage does not read it yet.

Own checks
----------

The same command line then ran the project's own checks on the final
database:

======================== ====== =============================================
Check                    Result Figure
======================== ====== =============================================
``make xcheck``          PASS   2,272 cycles, no unknown output
``make scan-sim``        PASS   8 chains, 23,246 flops, 3,098 shift cycles
``make check-floorplan`` FAIL   west 60.3% (59.7% in ``route-3``), array
                                48.1%, east 54.3%; SLVT 5.7% of 96,095 cells
``make bus-plan``        FAIL   24 of 100 items (25 in ``route-3``)
======================== ====== =============================================

The east header segments keep hops of 83 to 219 um and their stations miss
setup by up to 138.8 ps. Eleven segments have under 90% of their length on
the planned layers. The check-floorplan row is back in ``signoff/pending``.

``make views`` wrote the hand-off views from this database in 3 minutes.
The fast view's clock-to-output of ``east_hdr0_valid`` reads 286 ps and the
slow view's 484 ps, so the fast view has the fast corner's delays.

Next
----

- Lower the placement density in the two west corners, or give them soft
  blockages, so that the router converges there again.
- Route the ECO's changes and let the final stage read the ECO's database.
- Split the inner nets of the gated trees without moving their drivers,
  and estimate clock wires closer to the routed layers.
- Keep the repeaters of the bus segments through setup repair.
