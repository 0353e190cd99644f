Route with sized station regions and repair on the global route
================================================================

Run ``route-5`` took commit ``398cf82`` (with the tree settings of
``bccad69``) from the floorplan to a routed database in one build folder,
on the synthesis of ``route-4``. It changed four things against ``route-4``:

- The outline is fixed at the figures of RTL freeze (the same box as before).
- The outer regions are sized from the cell area that each held in
  ``route-4`` at 54% density, so the west region grew from 58.8 to 65.7 um,
  the macro array moved 6.9 um east and its gaps shrank from 6.6 to 4.2 um.
- Each station region is sized to its registers at about 50% density (4 or
  3 um wide in place of 8). The legalizer keeps other cells out of a region,
  and the old regions held their registers at 20 to 27%, so 16 um of the west
  edge stood nearly empty while the logic behind it was packed to 80 to 94%
  in 10 x 10 um bins.
- scan_en gets a planned tree after global placement, setup repair after the
  tree removes no buffer, and timing is repaired on the global route's
  parasitics before the design is routed globally again.

The ECO stage and the final stage were not run in the make chain: the run
reached the routed database 5 h 50 min into the session, and the final stage
was run by hand on it for the figures below (see Not run).

Placement
---------

Placement repair ended at -64.1 ps (1,060 endpoints) against -5.1 ps in
``place-3``. The failing endpoints are on the east side (the H6 output
registers of ports 0 and 3, tracker state, tracker write data), and the worst
paths wander the south channel from x = 48 to 225 um and back. A second
placement on the same commit with the region widths of ``route-4`` (fixed
shares of the width, gaps of 6.6 um), and the new station regions and scan
enable tree kept, ended placement repair at -8.3 ps (one endpoint). So the
moved macro array, not the station regions or the scan enable tree, cost
this placement its timing. At global placement the west region held 54.8%,
the array 38.1% and the east 44.5%.

Scan enable tree::

    Scan enable tree: 583 buffers removed, 0 other loads kept on the root net
    Scan enable tree: 23438 enables behind 1091 BUFx4
    Scan enable tree: level 1, 129 BUFx8_ASAP7_75t_L within 80 um

Clock tree (cts-8)
------------------

Two trees were built side by side on this placement: the builder with one
buffer size (BUFx12), and with ``-balance_levels`` and a list of BUFx4,
BUFx8 and BUFx12. This OpenROAD reports ``-balance_levels`` as obsolete
(CTS-0132), so the second differs only by its buffer list.

================================ ================= =================
Figure                           BUFx12            three sizes
================================ ================= =================
Ungated median, SS, estimated    463.0 ps          484.8 ps
Gated means after balancing      451.4 to 537.6 ps 472.8 to 600.2 ps
Setup before repair              -373.6 ps         -406.1 ps
Setup after setup repair         -91.2 ps          -97.0 ps
Setup and hold after hold repair -128.8 ps, 7.4   stopped
                                 and 3.1 ps
Hold buffers                     7,560             not run
================================ ================= =================

The three-size tree was later and wider and was stopped. The BUFx12 tree
went on. In ``cts-6`` the same tree on the placement of ``route-4`` had an
ungated median of 428 ps, gated means of 416.6 to 472.2 ps and -31.8 ps after
repair. Hold repair costs about 40 ps of setup here, because the hold
buffers land on paths that are also near-critical for setup. The worst
setup endpoint after repair was the enable of port 3's tracker state clock
gate, a gating check whose clock pin arrives before the registers it
gates.

Global route and its repair
---------------------------

=========================== =============== ============== =============
Figure                      First route     After repair   Routed again
=========================== =============== ============== =============
Overflow                    59              not routed     82
Setup, SS                   -322.7 ps       -128.5 ps      -333.1 ps
                            (TNS -165,669)  (TNS -37,961)  (TNS -112,314)
Hold, SS and FF             -27.7, -50.9 ps 11.5, 5.0 ps   -30.2, -41.8 ps
=========================== =============== ============== =============

The repair read the global route's parasitics from a SPEF written by
``estimate_parasitics -global_routing``, inserted 1,181 hold buffers, and
ran without GRT-0228. Routing the whole design again from scratch then gave
back almost all of the setup it gained, and half of the hold. The nets that
the repair left alone were routed differently the second time, the clock
nets among them, so repairing on one global route and routing another does
not hold. The repair must be followed by an incremental route of the changed
nets only, or done on the routed database (the ECO stage).

Detailed routing
----------------

The router converged in 1 h 43 min on 10 threads (3 h 30 min in
``route-4``), at most 39.5 GB, and ended its 16th round with 19 violations
(1,202 in ``route-4``):

===== ========== ======= ===== ========== =======
Round Violations Minutes Round Violations Minutes
===== ========== ======= ===== ========== =======
0     71,392     24.5    8     325        3.2
1     18,978     22.8    9     90         1.7
2     16,227     17.1    10    54         1.3
3     3,019      10.3    11    50         0.9
4     1,393      3.6     12    50         1.1
5     830        2.6     13    33         7.2
6     584        2.4     14    19         0.5
7     488        2.0
===== ========== ======= ===== ========== =======

The west corners no longer hold the router: from round 5 on each round took
a few minutes. Which of the two floorplan changes cleared them was not
separated.

Final figures
-------------

The final stage (fill, extraction, IR drop, GDS) on the routed database, as
the stage's own report gives it with the extracted parasitics:

=============================== ================== ==================
Figure                          ``route-4``        ``route-5``
=============================== ================== ==================
Router violations, 16 rounds    1,202              19
Detailed routing time           3 h 30 min         1 h 43 min
Setup, SS                       -230.5 ps (TNS     -386.1 ps (TNS
                                -110,341, 1,707)   -176,995, 1,731)
Hold, SS and FF                 -81.4, -92.5 ps    -36.6, -59.8 ps
Cell area, utilization          26,052 um2, 64%    26,387 um2, 65%
=============================== ================== ==================

The worst skew in the report runs from a register of port 3's ordering
queue, clocked at 611.7 ps, to port 3's tracker state gate, clocked at
304.2 ps. IR drop at the final stage was 1.37%.

Sign-off run signoff-4
----------------------

``signoff run`` on the final database (``-j 12``, 41 minutes) gave SIGNOFF
FAIL with 22 checks passed: drc and record failed, and routing, lvs, slack,
clocks and electrical are open.

============ =================================== ============================
Check        ``signoff-3`` (route-4)             ``signoff-4`` (route-5)
============ =================================== ============================
routing      1,202 violations                    19 violations, 8 shorts
lvs          73 shorts, VDD to VSS among them    5 shorts, one to VDD
drc          155 markers in 11 rules             passes; its pending row is
                                                 now stale and removed
electrical   slew over on about 1,100 pins, up   slew over on 24 pins at SS,
             to 0.55 ns                          up to 0.51 ns
slack        setup -230.5 ps, hold -92.5 ps      setup -386.1 ps, hold
                                                 -59.8 ps (FF)
ir           1.42% VDD, 1.48% VSS                1.25% VDD, 1.24% VSS
clocks       57 clock pins over 60 ps, up to     1 pin at 60.6 ps; port skew
             150.9 ps; port skew 82.3 ps         66.6 ps (1,288 of 2,441
                                                 over at SS)
============ =================================== ============================

The remaining routing violations lie at the corners of the target-table
column where the north and south channels meet it (x 78 um, y 18 and 133)
and in the 4 um gap between port 3's rights table and its tracker
(x 200 to 205 um). The ``record`` check was not renewed with ``--record``,
since this run does not come from ``make signoff``.

Not run
-------

- The ECO stage on this routed database, and with it the chain's final
  stage: ``make final`` now reads the ECO's result, and the ECO's routing
  takes about an hour on this design. The final stage above was run by hand
  from the routed database, without the ECO.
- The placement with the old region widths was taken only to placement
  repair.
