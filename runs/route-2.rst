Detailed routing, final stage and the first complete sign-off run
=================================================================

Run ``route-2`` took the global route of ``route-1`` (overflow 77, from the
clock-tree database of ``cts-3``) through detailed routing and the final
stage to GDS, on the route stage of commit ``586d9f8``: the detailed router
on 10 threads, at most 15 rounds after its first, and no antenna repair after
it (ASAP7 has no antenna diode; the global-route stage stopped on the same
cause, GRT-0246, in ``route-1``). ``signoff-1`` is the complete sign-off run
of that final database.

Detailed routing
----------------

Pin access took 6 minutes; the whole step 4 h 35 min, at most 40 GB of
memory. Violations after each round, with the round's wall time, from the
router's log:

===== ========== ======= ===== ========== =======
Round Violations Minutes Round Violations Minutes
===== ========== ======= ===== ========== =======
0     85,668     24.6    8     4,794      10.8
1     30,292     24.2    9     4,362      12.9
2     27,525     18.6    10    3,404      16.9
3     10,527     14.1    11    2,697      18.1
4     7,449      8.7     12    2,638      17.4
5     5,971      8.9     13    1,971      17.1
6     5,572      7.5     14    1,886      24.5
7     5,243      7.0     15    1,793      34.3
===== ========== ======= ===== ========== =======

From round 9 on, one worker ran alone for most of each round. The 1,793
violations left (785 end-of-line keep-outs, 444 shorts, 207 metal spacings,
188 end-of-line spacings, 105 cut spacings, 25 cut shorts, 39 rechecks; 620
on M2, 466 on M3, 415 on M4) lie almost all in two spots by the west pins:
1,510 in x 20 to 40 um, y 0 to 20 um, and most of those in x 24 to 32,
y 8 to 20 um, by port 3; 100 in x 20 to 40, y 120 to 140 um, by port 0.
An OpenROAD session on the routed database counted 1,083 cells in the
9 x 13 um box at x 23 to 32, y 7 to 20 um, with 110 um2 of cell area in
117 um2: 334 BUFx2 and 222 INVx1 among them, buffers of the timing and hold
repairs, beside 181 port pins of that corner. The density that the
floorplan check holds the west region to (60%, measured 61.1%) is an
average; at the pins the repairs pack the rows to about 94%, and the router
cannot finish there. The same session counted 76 to 85% in the 20 um boxes
around each of the four ports' west corners.

Final stage
-----------

The final stage (fill, extraction, GDS merge) ran in 20 minutes. Its report
on the extracted parasitics, read at both corners:

===================== ==========================================
Corner                Final, extracted
===================== ==========================================
slow, setup           WNS -266.8 ps, TNS -173,531.8 ps
slow, hold            WNS -129.7 ps, TNS -15,880.2 ps
fast, setup           WNS 92.1 ps
fast, hold            WNS -106.6 ps, TNS -28,032.3 ps
===================== ==========================================

with 1,872 setup and 1,197 hold endpoints failing. The core clock's network
latency ran from 208 ps to 615 ps (port 1's H3 registers behind their clock
gate), and the worst setup skew was 268.5 ps, from a register at 433 ps into
the clock pin of port 1's H3 clock gate at 194 ps. Design area 25,984 um2,
64% utilization; 204,940 instances with fill and taps.

signoff-1
---------

``signoff run signoff/quad_agent.toml -j 12 --record`` on that database:
SIGNOFF FAIL, 18 checks passed, 10 failed, 6 not applicable. It wrote
``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
placement, macros, power (115.3 mW), corners, parasitics, sdc, constrained,
exceptions, goals. Not applicable: frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults, record (first record).

Failed, with the first figure of each:

- structure: the scan lockup latch ``scan_lockup_0_0`` was not listed under
  ``[[allow]]``.
- crossings: 83 crossings of the register bridge had no ``[[crossing]]``
  entry.
- grid: 8,780 supply pins on no net. The final stage's ``global_connect``
  passes over instances marked dont_touch, and the clock-tree stage keeps
  the tree's 4,390 buffers from repair that way.
- ir: could not count the current of those 4,390 cells, for the same
  reason.
- routing: 415 shorts and the router's markers, in the spots above.
- drc: 153 markers in eight spacing rules of M4 to M6 and V4 to V6, in the
  same spots.
- lvs: 122 shorts, the router's.
- slack: setup -266.8 ps at SS in func (1,872 endpoints); hold -129.7 ps at
  SS, -113.2 ps at TT and -106.6 ps at FF in func, down to -267.2 ps in
  shift (the register bridge's held write data into the core registers);
  removal -8.4 to -9.9 ps at the core reset synchronizer in shift.
- clocks: clock-pin slew up to 226.6 ps at TT against 60 ps on 309 pins;
  port skew up to 60.1 ps against 47.2 ps.
- electrical: slew up to 0.78 ns against 0.32 ns on 1,291 to 1,523 pins,
  the scan enables of the HDM decoders' shadow registers first; one pin
  0.5 fF over its capacitance limit.

Fixes after signoff-1
---------------------

Three of the failures came from the project's configuration and flow, not
from the layout, and are mended in the commit that lands this record:

- ``signoff/quad_agent.toml`` lists the lockup latches under ``[[allow]]``
  and the register bridge's crossings: the request and acknowledge levels
  as synchronizers, the held request fields and the read data as qualified
  by them.
- ``flow/scripts/pre_final_report.tcl`` frees the dont_touch cells for the
  final stage's ``global_connect`` and keeps them again, and stops the
  stage if any supply pin is left on no net.

The final stage was rerun with that hook on the same routed database
(``Supply pins connected on 4390 kept cells; 0 supply pins on no net``);
its timing report is the same to the tenth of a picosecond. A partial run,
``signoff run --only grid,ir,structure,crossings``, on that final database
passed all four: grid 7 of 7, structure 7 of 7 (one listed latch),
crossings 6 of 6, and ir with 1.42% drop on VDD and 1.48% on VSS (10.4 mV,
at most 2%), over the 27 M7 pin shapes of each supply. No complete run has
been made on it, so ``runs/signoff.csv`` holds the figures of signoff-1.

The project's own scripts
-------------------------

On the final database of signoff-1 (the same cells, places and wires as
the one after the fix; only supply pins differ):

- ``make xcheck``: PASS, 2,272 cycles, no unknown output.
- ``make scan-sim``: PASS, 8 chains (2,906 and 2,905 flops), 23,246
  flops, 3,098 shift cycles, on the final netlist.
- ``make check-floorplan CHECK_DB=.../6_final.odb``: one failure, the west
  region's cell density of 61.1% against 60%; every other item passes
  (start utilization 56.0%, SLVT 5.6% of 99,453 cells, the pins, chains and
  routing layers).
- ``make bus-plan``: 30 of 100 items fail. All station positions pass. The
  share on the planned layers is under 90% on 17 segments (49 to 89%), hops
  exceed the 50 um repeater spacing on 10 segments (50.1 to 171.4 um; the
  east header segments 82 to 171 um), and setup slack into the east header
  stations is -66.8 to -167.7 ps. Its first run on routed wires stopped on
  a Tcl error: summing each layer's length used ``dict incr``, which takes
  integers only. That is fixed, and the figures above are from the fixed
  script.

What the run points at
----------------------

- Routing: the router cannot finish where the repairs pack cells by the west
  pins. Cell density near the pins has to be held, not only each region's
  average.
- Timing: the clock nets below the gates carry no wire rule and no layer
  limit since ``route-1``; their routed branches arrive up to 185 ps after
  the ungated registers, and their clock pins see up to 227 ps of slew. No
  repair has yet run on the routed database.
- Scan enables: the shadow registers' SE pins see 0.72 ns of slew at SS.
