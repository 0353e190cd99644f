Route-14: the metal spacing deck and a trial route repair
=========================================================

Run ``route-14`` rebuilt commit ``55820bd`` from synthesis to the final
stage by ``make final``, in a clean clone with an empty build folder, then
ran the metal spacing deck and a trial route repair of the later commits
(``git pull`` in the clone; they change no input of synthesis, floorplan,
placement, tree, route, ECO or final stage, so those stages were not run
again). The flow's inputs up to the ECO are those of ``route-13`` (commit
``67a1a50``).
Figures are at SS in the functional mode unless a corner is named.

The rebuild
-----------

Every figure that was read came out as in ``route-13``: setup -55.5 ps at
global route, hold 11.5 / 3.9 ps at SS / FF after 225 hold buffers, the
detailed router's violations after each round (67,041, 16,840, 14,554,
2,210, 843, 439 and so on to 4 after the 16th round), and the same four
violations at the same places. Detailed routing took 10,224 s (2 h 50 min)
on 10 threads at a peak of 39.2 GB, and ``make final`` 4 h 30 min
(11:53 to 16:23).

The router's four violations:

======================= ===== ============================== =====================================
Violation               Layer Place (um)                     Nets
======================= ===== ============================== =====================================
Short                   M2    137.515, 128.322               net13344 into a pin of port 0's queue
Metal spacing           M4    217.996, 12.576                net20378 and port 3's tracker macro
Metal spacing           M3    137.697, 130.393               VDD and net21605
Metal spacing           M3    137.505, 130.123               VSS and _013241_
======================= ===== ============================== =====================================

The two M3 spacings lie at the M5 supply stripes at x = 137.4 and 137.6 um,
whose via stacks put a 90 x 34 nm M3 pad on every rail: net21605, a scan
enable net of port 0's queue, runs a vertical M3 jog on the track 3 nm east
of a VDD pad, and _013241_ one 15 nm east of a VSS pad.

The metal spacing deck on that GDS
----------------------------------

``make drc-own`` on the final GDS, which reads no repair (with the same
four router violations as ``route-13``'s GDS, on which drc passed in
``signoff-8``), reported 4 markers, all ``M3.S.1``: two at (137.505, 130.123) um measuring 15.0 nm and two at
(137.697, 130.393) um measuring 3.0 nm (each pad is drawn by two vias whose
M3 differ by 3 nm, so each gap gives two edge pairs). M1 (every cell's
layout), M2 and M4 to M7 had none. The deck took 3 min 18 s on 8 threads,
and 4 min 11 s on one thread, as the sign-off command runs it.

The route repair (trial)
------------------------

``make repair`` ran on the ECO's database from 16:49 to 17:04 (14 min 46 s,
three rounds). In each round the signal nets that the last report names lose
their wires, every other net is held as special wiring, the router (10
threads, at most 15 iterations) routes the taken-up nets alone, and their
wires are copied back:

===== ======================= ================================= ============ ============
Round Nets routed again       The router's count, by iteration  Time, peak   Left
===== ======================= ================================= ============ ============
1     net13344, net20378,     103, 53, 55, 39, 33, 33, 6, 6,    5 min 53 s,  2
      net21605, _013241_      3, 3, 3, 2, 2, 2, 2               12.0 GB
2     net13292, net21605      40, 19, 24, 13, 6, 6, 2, ... 2    3 min 21 s,  2
                                                                7.6 GB
3     net21605                34, 17, 22, 10, 10, 2, ... 2      3 min 9 s,   2
                                                                11.0 GB
===== ======================= ================================= ============ ============

Round 1 repaired three of the four: the M2 short (net13344), the M4 spacing
at port 3's tracker macro (net20378) and the 15 nm M3 gap (_013241_). The
scan enable net21605 came back on the same M3 track, 3 nm east of the VDD
pad at (137.697, 130.393) um, and its new M2 wire shorted to the held
net13292 at (137.403, 130.482) um. Round 2, with both taken up, put
net21605 15 nm east of the VSS pad at (137.505, 130.123) um and shorted it to
the SE pin of a flop of port 0's queue at (137.515, 130.086) um; round 3
ended as round 1. Each time net21605 has to climb from its M4 wire at
y = 130.14 um to the one at y = 130.48 um just beside the stripe pair, where
each rail's via stack fills the M3 tracks. The repair keeps the net's route
guides from the global route, and it was not tried with new guides.

The sign-off run ``signoff-9`` judged the final stage built on the third
round's database. Its routing check, which runs the router's checker afresh
on all wires as regular ones, found more than the repair took away: 5 M3 and
2 M4 corner spacing violations, each between a rerouted net (net13292,
net21605 or net13344) and a net that was held, up to 17 um from the
repaired places, besides the 3 nm M3 gap and the M2 short that the router
had reported. The router of the repair, which saw the held nets as special
wiring, reported none of the corner spacings. So the final stage does not
read the repair; ``make repair`` stays as a trial outside ``make final``.

Two wider repairs were tried and stopped: every signal net with a wire
within 1.0 um of a violation taken up as well (306 nets) left 3,381, 2,369,
2,142 and 1,678 violations after the router's first four iterations, and
within 0.3 um (109 nets) 1,503, 997 and 995 after three; the held wiring
leaves the taken-up nets too little room in that patch.

Sign-off
--------

Two sign-off runs read ``route-14``:

- ``signoff-10``, ``--only drc,routing,lvs`` on the final database without
  the repair (the final stage's result, ``make final``), in 13 min 12 s on
  8 jobs, with the pending keys of this commit: all three open. drc's only
  failing item is its own deck's ``M3.S.1``, 4 markers at the two gaps
  (15.0 and 3.0 nm); the flow's deck ran on 87 of the die's 435 windows and
  found nothing that it judges. routing finds the router's 4 violations at
  the places above, and lvs the one short, net13344 into the flop of port
  0's queue.
- ``signoff-9``, the whole run (``make signoff-run``, 14 jobs), on the final
  stage built on the repair's third round, in 29 min 34 s: SIGNOFF FAIL with
  21 checks passed. routing failed on the corner spacings above, the 3 nm
  M3 gap and the M2 short between net13292 and net21605 (and on the M4 row,
  under which nothing failed); drc on its own deck's one gap, 3.0 nm at
  (137.697, 130.393) um (2 markers; no row yet); lvs found the same short.
  Slack, electrical and clocks read nearly as in ``signoff-8``: setup -57.2 ps on
  132 endpoints (TNS -2.324 ns), hold -7.0 ps at SS and TT and -8.0 ps at
  FF (6 endpoints in func, 30 in shift), removal -3.9 ps, 40 slew pins up
  to 0.396 ns and one clock pin at 61.5 ps. Its drc check noted that the
  flow's deck ran on 87 of the die's 435 windows, and that the three
  ``tool:`` rows covered nothing.

The figures of the other checks in ``signoff/pending`` are those of
``signoff-8`` on ``route-13``, whose router violations, stage figures and
round counts ``route-14`` repeats; ``signoff-9`` read the same slack and
slew misses on the repaired database, to within a few endpoints.
