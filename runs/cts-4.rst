Fourth clock tree: hold buffers, mgmt tree delay, resets' early check
=====================================================================

Run ``cts-4`` built the clock trees of commit ``eb376d4`` on the placement
of ``place-4`` and took them through global routing, in a work folder of
its own. Three findings of ``signoff-1`` and ``route-2`` called for the
changes in that commit:

- Hold repair could only use BUFx2, since the platform bars every ``*xp*``
  cell and with them the hold buffers HB1xp67 to HB4xp67. At about 11 ps a
  stage it put five BUFx2 in front of each west header input register. In
  the 9 x 13 um box at x 23 to 32, y 7 to 20 um, beside port 3's west pins,
  the ``cts-3`` database held 1,081 cells on 94% of the area, 215 of them
  hold buffers, and the detailed router of ``route-2`` left 1,510 of its
  1,793 violations around that box. The clock-tree stage now frees the hold
  buffers for its hold repair only.
- In shift mode the two clocks are one synchronous pair, and the register
  bridge's write data reached the core registers 267 ps before their clock
  at SS. The mgmt tree was two buffers deep against the core tree's dozen.
  A chain of BUFx12 at the mgmt root now brings the median of the mgmt
  registers to that of the ungated core registers.
- The flow's SDC cut the resets' early check in every mode, so the flow
  never saw the removal check that shift mode times at the synchronizers
  (8 to 10 ps short). It is now cut in functional mode only.

Result
------

The stage's log::

    Clock mgmt: 14 delay buffers at the root; median of its registers 432.1 ps against 427.9 ps for the ungated core registers
    [INFO RSZ-0032] Inserted 5906 hold buffers.

=============================== ==================== ====================
Figure                          ``cts-3``            ``cts-4``
=============================== ==================== ====================
Hold cells after the tree       10,632 BUFx2 and     6,442 HB4xp67
                                536 HB4xp67, 830 um2 657 um2
Port 3 box, cells (hold)        1,081 (215)          872 (22)
Port 3 box, cell area           94%                  80%
After repair, slow setup        -31.6 ps (TNS -187)  -17.0 ps (TNS -168)
After repair, hold slow, fast   8.7 ps, -2.0 ps      8.7 ps, -2.3 ps
Global route overflow           77                   69
Global route, slow setup        -201.1 ps (TNS       -181.4 ps (TNS
                                -98,828, 1,698)      -73,095, 1,517)
Global route, hold slow, fast   -109.8 ps, -94.5 ps  -74.3 ps, -79.7 ps
                                (1,050 endpoints)    (707 endpoints)
=============================== ==================== ====================

The ``cts-3`` global-route figures are those of ``route-1``. The box
figures come from an OpenROAD session on each clock-tree database that sums
the cells whose origin lies in the box, taps excluded. The two boxes of
20 x 20 um at port 3's and port 0's west corners fell from 79% and 86% to
74% and 80%.

The clean-checkout run of the same commit (``signoff-2``) built the same
tree, with 5,908 hold buffers and the same slack after repair. Its global
route differed (overflow 66, setup -243.5 ps).

At global route the worst setup path still ran through a register whose
leaf clock net, eight loads, had a slew of 182 ps at the clock pin, and
through a BUFx2 driving 12 loads at a slew of 171 ps. The core clock's
latency spread from 222 ps to 570 ps, with the gated branches of port 2's
east rewrite latest. The placement estimate of the clock wires (M5) stays
far from the routed ones: the routed clock nets of ``route-2`` that carry
no wire rule lay 45% on M2 and M3.

Rejected
--------

``cts-5`` repeated the stage with clock wires estimated at the average of
those routed layers (28 ohm/um, 0.175 fF/um) in place of M5. Setup repair
ended at -50.2 ps, and hold repair first inserted 4,708 buffers, then kept
107 and stopped (RSZ-0064) with 105 endpoints failing at FF, down to
-30.0 ps at SRAM address pins. The run was stopped before global routing.

A separate session on the ``cts-4`` global route ran ``repair_design`` and
setup repair on global-route parasitics, as the stock stage would. The
design repair took 13 minutes and cleared all 757 slew violations, but
setup went from -181.4 to -229.0 ps, and the setup repair then stopped in
the incremental global route (GRT-0228, an edge usage of 65535). The route
stage keeps skipping the repair after global routing.
