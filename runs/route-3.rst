First make signoff from a clean checkout
========================================

Run ``route-3`` is ``make signoff`` in a fresh clone of commit ``eb376d4``,
with an empty build folder and an empty HOME, so every stage from synthesis
to GDS was rebuilt from committed files. ``signoff-2`` is the sign-off run
that it ended with. The clock-tree stage is that of ``cts-4``, and it built
the same tree (5,908 hold buffers, setup -17.0 ps after repair).

Stage times
-----------

=================================== ===========
Stage                               Wall time
=================================== ===========
synthesis to placement repair       38 min
clock tree and repair               23 min
global route                        15 min
detailed route, 10 threads          2 h 11 min
final stage (fill, extraction, GDS) 9 min
=================================== ===========

Detailed routing
----------------

Pin access took 6 minutes, and the router ended its 16th round with 40
violations (1,793 in ``route-2``), at most 39.6 GB of memory. Violations
after each round, with the round's wall time:

===== ========== ======= ===== ========== =======
Round Violations Minutes Round Violations Minutes
===== ========== ======= ===== ========== =======
0     72,985     22.8    8     646        3.8
1     20,041     24.2    9     652        4.2
2     17,495     20.6    10    466        5.6
3     3,383      11.0    11    264        4.8
4     1,426      4.2     12    208        4.6
5     1,027      2.9     13    148        4.6
6     918        2.7     14    84         2.6
7     731        2.6     15    40         1.2
===== ========== ======= ===== ========== =======

The 40 left are 11 metal spacings, 9 end-of-line keep-outs, 10 rechecks,
5 shorts, 1 cut short and 4 cut and end-of-line spacings, on M2 to M4. 35
of them lie in x 20 to 40, y 0 to 20 um, by port 3's west pins, and 2 by
port 0's. The hold buffers of ``cts-4`` left that corner at 80% of cell
area in place of 94%, and the router no longer ran one worker alone for
most of a round.

Final stage
-----------

The final stage's report on the extracted parasitics, read at both
corners:

===================== ========================== ==========================
Corner                ``route-2``                ``route-3``
===================== ========================== ==========================
slow, setup           -266.8 ps (TNS -173,532)   -263.8 ps (TNS -125,378)
slow, hold            -129.7 ps                  -76.3 ps
fast, hold            -106.6 ps                  -78.3 ps
failing endpoints     1,872 setup, 1,197 hold    1,832 setup, 763 hold
===================== ========================== ==========================

The core clock's latency ran from 210 ps to 563 ps, with port 1's H3
registers behind their clock gate the latest again. Design area
25,815 um2, 64% utilization.

signoff-2
---------

``make signoff`` ran ``signoff run signoff/quad_agent.toml -j 14`` on that
database, in 38 minutes: SIGNOFF FAIL, 21 checks passed; failed drc and
record; open routing, lvs, slack, clocks and electrical; not applicable
lock (the clone has no lock beside it to compare), frozen, antenna,
rebuilt, levels and faults.

Passed: design, bench, coverage, mutants (28 of 30, 20 of 20), gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power
(114.4 mW), ir (1.42% VDD, 1.48% VSS), corners, parasitics, sdc,
constrained, exceptions, goals.

Failed or open, with the first figure of each:

- drc: no marker outside the classes that stock blocks break (57,675 of
  those, not judged, on 87 of the die's 435 windows), so the pending row
  of ``signoff-1`` matched nothing and failed the check. The row is removed.
- record: the hold slack (-78.6 ps against -267.2 ps) and the wire length
  (1.25 against 1.37 m) moved beyond 2% of the figures of ``signoff-1``.
- routing: 30 markers in 13 rules and 3 shorts, the router's, at x 24 to
  26, y 8 to 11 um save five.
- lvs: the same 3 shorts.
- slack: setup -263.8 ps at SS in func (1,832 endpoints) and -39.0 ps at
  TT (5 endpoints); hold -76.3 ps at SS, -74.6 ps at TT and -78.3 ps at FF
  in func, and down to -78.6 ps in shift, on a scan path into port 1's H3
  registers. The shift-mode hold into the core registers from the register
  bridge (-267.2 ps in ``signoff-1``) and the removal at the core reset
  synchronizer no longer fail.
- clocks: clock-pin slew up to 195.3 ps at TT against 60 on 228 pins, and
  port skew up to 67.4 ps at SS against 47.2 ps (300 of 2,438 port
  registers at SS, 1 at TT and FF), at port 2's east rewrite registers.
- electrical: slew up to 0.74 ns against 0.32 ns on 1,235 to 1,477 pins,
  the scan enables of the HDM decoders' shadow registers first; one output
  at 23.07 fF against 23.04 fF at FF.

Own checks
----------

The same ``make signoff`` then ran the project's own checks on the final
database:

======================== ====== =============================================
Check                    Result Figure
======================== ====== =============================================
``make xcheck``          PASS   2,272 cycles, no unknown output
``make scan-sim``        PASS   8 chains, 23,246 flops, 3,098 shift cycles
``make check-floorplan`` PASS   west 59.7% (61.1% in ``route-2``), array
                                47.1%, east 53.5%; SLVT 5.8% of 94,742 cells
``make bus-plan``        FAIL   25 of 100 items (30 in ``route-2``)
======================== ====== =============================================

The bus plan's misses are the east header segments (hops of 83 to 171 um,
setup into their stations down to -159.1 ps) and the layer share, under
90% on 12 segments, since the flow does not steer those nets. The
check-floorplan row leaves ``signoff/pending``. ``make signoff`` ended with
exit status 2, from sign-off and the bus plan, after 4 h 22 min.

Next
----

- Leaf nets of the gated trees span up to 124 um (the tree builder's
  H-tree stops at 15 sinks a leaf and ignores the cluster diameter there),
  so their clock pins see up to 195 ps of slew and their registers arrive
  late once routed. They call for splitting by location after the tree.
- Setup is lost after the tree (-17.0 to -263.8 ps) on long wires and
  weakly driven nets that no repair meets after global routing. An ECO on
  the routed database, scripted as a stage, is the next step.
