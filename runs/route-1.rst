First routing of the full design
================================

Run ``route-1`` took the clock-tree database of ``cts-3`` through global and
detailed routing. Global routing needed three changes to the route stage
before it ended, each found in this run:

1. With the tree builder's double-spacing rule on 435 clock nets, the global
   router was left with 15 overflowing gcells after its rounds and then took
   that rule off one net at a time, ten rounds for each net: five nets in 40
   minutes, and no end in sight. The stage was stopped. The rule now stays on
   the 15 nets of the trees from the clock ports and comes off the 420 short
   nets below the clock gates.
2. With a 15% layer adjustment the global route ended at an overflow of 169
   (98 on M4, 54 on M6, at most 3 on a gcell), mostly at the west edge of the
   macro array, and the stock stage's incremental route after
   ``repair_design`` then stopped with GRT-0232, because the stock script
   passes ``-allow_congestion`` only to the first route. The adjustment is now
   10%, and the incremental route too leaves overflow to the detailed router.
3. With 10% the global route took 4.5 minutes (after 8 minutes of pin access)
   and ended at an overflow of 77 (M4 44, M6 21, M5 10, M7 2), 1,585,358 um of
   wire and 38.6% usage. Setup repair on global-route parasitics took the
   worst slack to -184.3 ps (TNS -4,668 ps, 865 endpoints), and hold repair
   then ran for the rest of 71 minutes, inserted 104 buffers, and left the
   worst hold slack at -82.7 ps on a shift path (RSZ-0064). The legalizer then
   failed to place one flop (DPL-0036) and the stage stopped after 86
   minutes.

A separate OpenROAD session global-routed the ``cts-3`` database the same
way (10%, rule off below the gates, without the pin-access step and without
repair) and read its timing on global-route parasitics. Its worst setup path
ran from an SRAM of the rights table into the H4 registers of port 2, at
-230.7 ps. Its data path held two long wires: a BUFx12f with 216 ps of wire
delay behind it and a BUFx3 whose net reached the flop with a 594 ps slew.
In that session the gated registers' clock arrivals spread from 421 to
607 ps, against 422 to 499 ps for the ungated ones (422 to 468 ps on
placement parasitics after ``cts-3``). Both point at routes that are longer,
and on more resistive layers, than the placement estimate assumed, the clock
nets below the gates included. The same session with clock nets limited to M4 to M7 by
``set_routing_layers -clock`` gave the same figures, so that setting did not
take hold there.

The route stage therefore now skips the stock repair after global routing
(``SKIP_INCREMENTAL_REPAIR``), and the routed database is judged as it is.
Without that repair the stage failed twice more, each time after the same
global route (overflow 77): the stock antenna step, which finds no antenna
diode in ASAP7 (GRT-0246), left the stage without global routes for the
parasitics that follow (EST-0005). That step is now skipped too
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty).

Global route of the stage as it now stands
------------------------------------------

The fifth attempt ran the stage as committed: 8 minutes of pin access, 6.5
minutes of global routing to the same overflow of 77, and no repair. The
stage's own report on global-route parasitics:

=================== ===================================
Corner              Global route, no repair
=================== ===================================
slow, setup         WNS -201.1 ps, TNS -98,827.6 ps
slow, hold          WNS -109.8 ps, TNS -10,416.2 ps
fast, hold          WNS -94.5 ps, TNS -21,643.2 ps
=================== ===================================

with 1,698 setup and 1,050 hold endpoints failing. The core clock's network
latency ran from 218 ps (the fast corner's earliest) to 603 ps (the slow
corner's latest, at the H3 registers of port 1 behind their clock gate), and
the worst setup skew was 278.7 ps, from a register at 452 ps into the clock
pin of the H3 clock gate at 204 ps. So the gated branches that the balance
had set at 416 to 468 ps on placement parasitics (``cts-3``) spread much
wider once their wires are routed: the clock nets below the gates carry no
wire rule and no layer limit, and the tree was sized for M5's resistance.

Detailed routing
----------------

Detailed routing of that global route ran on 14 threads. Its first round
took 20 minutes and left 85,668 violations; it held 42 GB of the machine's
47 in the second round, and was stopped there, 41 minutes in, at the end of
the session. No routed database was written. The stage now gives the
detailed router 10 threads.
