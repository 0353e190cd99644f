Trim-14: the supply stack trim on route-14's database
=====================================================

Run ``trim-14`` took ``route-14``'s ECO database (``5_eco.odb``, built by
``make final`` from a clean clone of ``55820bd``; ``runs/route-14.rst``),
whose flow inputs up to the ECO are unchanged since, and built on it the new
trim stage (``make trim``), the final stage, the metal spacing deck and the
whole sign-off run ``signoff-11`` (``make signoff``). Figures are at SS in
the functional mode unless a corner is named.

The two M3 gaps
---------------

``route-14``'s detailed router ended with four violations, two of them M3
gaps between a signal wire and a supply via stack at the M5 stripe pair at
x = 137.4 to 137.7 um:

======================= ===== ============================== =====================================
Violation               Layer Place (um)                     Nets
======================= ===== ============================== =====================================
Short                   M2    137.515, 128.322               net13344 into a pin of port 0's queue
Metal spacing           M4    217.996, 12.576                net20378 and port 3's tracker macro
Metal spacing           M3    137.697, 130.393               VDD and net21605 (3.0 nm)
Metal spacing           M3    137.505, 130.123               VSS and _013241_ (15.0 nm)
======================= ===== ============================== =====================================

Each stripe drops to every rail it crosses by a stack of V2, V3 and V4 vias
with a 90 x 34 nm pad on M3 and on M4 (``add_pdn_connect -layers {M2 M5}``
in ``pdn.tcl``). Read in the ECO's database, the VDD stack at (137.652,
130.410) um and the VSS stack at (137.460, 130.140) um each hold four
shapes: the three vias and an M3 pad.

The trim stage
--------------

``make trim`` (``trim_supply_stacks.py``) reads the router's last report and
the ECO's database. For each spacing violation on M3 or M4 between one
supply net and one signal net, it finds the supply's via stack whose pad
touches the violation, checks that the shapes there are one stack from M2 to
M5 (cuts V2, V3 and V4), and removes them; the signal wire keeps its place.
Every other violation is printed and left. Its log on ``route-14``:

.. code-block:: text

   trim: Short on M2 at (137.515, 128.322) um, nets net13344: not between a supply pad and a signal wire, left
   trim: Metal Spacing on M4 at (217.996, 12.576) um, nets net20378: not between a supply pad and a signal wire, left
   trim: Metal Spacing on M3 at (137.697, 130.393) um, nets VDD net21605: removed the VDD via stack at (137.652, 130.410) um, 4 shapes
   trim: Metal Spacing on M3 at (137.505, 130.123) um, nets _013241_ VSS: removed the VSS via stack at (137.460, 130.140) um, 4 shapes
   trim: 4 violations in the router's report, 8 supply shapes removed

The two rails keep their M1 rails below them along their whole length (the
V1 follow-pin vias) and the stacks at their net's other stripes, 5.4 um to
either side. The stage took 5 s, and the final stage on its result 8 min.
At commit ``4f99270``, where the trim and the route repair share one reader
of the router's report, the trim wrote the same database byte for byte.

The metal spacing deck
----------------------

``make drc-own`` on the new final GDS reported no marker on any metal
(M1.S.1 to M7.S.1: 0), in 3 min 26 s on 8 threads; on ``route-14``'s GDS it
had reported the two gaps (4 markers).

A full-design repair route, tried first
---------------------------------------

Before the trim, the four named nets were taken up in the ECO's database and
the router was run on the whole design with every other wire kept as a
regular net (10 threads, at most 15 iterations), so that it would check new
wires against all others. Both attempts stopped with DRT-1231, a pin of an
untouched net without an access point: ``u_port0.u_queue.g_entry[0].stored[1]``
SE (net scan_en_net_0_911) after 9 min 25 s at a peak of 37.2 GB, and, with
that net taken up too, ``u_port1.u_queue.g_entry[12].stored[59]`` SE after
24 min 32 s at 39.0 GB, past 90% of the router's first iteration. That
iteration worked over the whole die and had reached 1,148 violations on a
database that held four. A separate ``pin_access`` on the same database
gave every cell pin a preferred access point, so the router's own pin
access in that session differs from it; why was not read. The approach was
dropped for the trim, which routes nothing.

Sign-off
--------

``signoff-11``, the whole run (``make signoff-run`` within ``make signoff``,
14 jobs), on the trim's final database, took 34 min 15 s and ended SIGNOFF
OPEN with 23 checks passed and five open, each failing item under its
pending row:

============ ====== =========================================================
Check        Result What it found
============ ====== =========================================================
drc          PASS   its own deck's items on the whole die: no marker (4 in
                    ``signoff-10`` on ``route-14``); the flow's deck ran on 87
                    of the die's 435 windows and found nothing that it judges
routing      OPEN   2 violations, the router's M2 short (net13344) and M4
                    spacing at port 3's tracker macro (4 in ``signoff-10``)
lvs          OPEN   the one short, net13344 into a flop of port 0's queue
ir           PASS   1.42% (9.91 mV) on VDD, 1.48% (10.3 mV) on VSS, the worst
                    at the trackers, as in ``signoff-8``
grid         PASS   each supply net in one piece
slack        OPEN   setup -57.2 ps on 132 endpoints (TNS -2.332 ns), hold
                    -7.0 ps at SS and TT and -8.0 ps at FF (5 endpoints in
                    func, 29 in shift), removal -3.8 ps at FF in shift
electrical   OPEN   40 slew pins up to 0.396 ns against 0.32
clocks       OPEN   one clock pin at 61.5 ps against 60 at TT
============ ====== =========================================================

Slack, electrical, clocks and the figures it wrote to ``runs/signoff.csv``
are those of ``signoff-8`` on ``route-13``, to the last digit written. The
drc check noted that nothing fails under the three ``tool:`` rows; they
stay, since the flow's deck that drc runs is unchanged: run alone once more
on the bad layout of ``make drc-own-fail``, it again reported neither 15 nm
M3 gap, and drc still reads a fifth of the die.

The project's own checks in ``make signoff`` on the same database: xcheck
passes (2,272 cycles, no unknown output), the scan shift passes (8 chains,
23,259 flops), the floorplan check passes, the metal spacing deck passes
(no marker), and the bus plan fails the same 12 of 100 items as on
``route-13``. The rest of ``make signoff`` after the sign-off run (the own
checks and the views) took it to 53 min in all. ``make views-check`` then
read the views back and passed, every port group within 4.2 ps of the block
at SS and FF.
