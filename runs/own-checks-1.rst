First runs of the project's own checks
======================================

These ran at commit ``bc59177``. The scan and bus plan checks read databases
from before routing, because no routed database of this design exists yet.

===================== =============================== ======= ============================
Check                 Input                           Result  Failing input (``-fail``)
===================== =============================== ======= ============================
``make xcheck``       RTL, four-state Icarus          FAIL    ``reg_ack`` without reset:
                                                              reported unknown at cycle 3
``make scan-sim``     netlist of ``place-3``          PASS    one SI tied low: chain 3
                                                              reported
``make bus-plan``     a clock-tree database of        FAIL    one station moved: 161 of
                      ``place-2``, placement RC               161 registers reported
``check-floorplan``   ``place-3``                     PASS    start utilization 62% and
                                                              M8 reported
===================== =============================== ======= ============================

X after reset
-------------

All flops start unknown, both resets are asserted and released with the
clocks running, and the run then programs every port, sends ten headers per
port of every class and outcome, and answers every redirected request. Twelve
outputs were unknown, all from the first redirected header on::

  XCHECK west_cpl1_valid unknown in 6 of 5314 sampled cycles, first at cycle 1950
  XCHECK FAIL: 20 failures, 12 outputs unknown

Every one traces to the redirect tracker's generation bit, which has no reset
so that it can toggle across core resets. It sits in tag bit 6 of a redirected
header, and in the match of every completion that looks up, and a completion
credit counter that once takes an unknown match stays unknown. With the four
generation bits forced known after reset, in a diagnostic run that is not part
of any target, the same bench passed. The fix is an RTL change, still open.

Scan shift
----------

A 128-bit pseudo-random burst was shifted through each chain with both clocks
from one source. Chains 0 to 5 measured 2,906 flops and chains 6 and 7 2,905,
equal to the lengths traced in the netlist, and 6 and 7 invert. The lockup
latch of chain 0 sits after its 85 mgmt flops. The flop models carry a 10 ps
clock-to-output delay, so the run checks connection and function, not hold.

Bus plan
--------

Station positions and slack passed for every row that has station registers.
The layer item failed on every row because the database had no routing, and
the check does not count that as a pass. The repeater spacing failed on 12
rows, by the longest distance from a driver to a load on the nets that feed
the station:

======================== ============
Segment                  Longest hop
======================== ============
east header, H6          80 to 213 um
east completion, C3      54 to 101 um
west completion, C4      132 to 147 um
======================== ============

against 50 um in the plan. The flow inserts no repeaters by distance. A
``repair_design -max_wire_length`` step after placement is the next change.
The H3 rows name no station registers of their own, so nothing is held to
them.

Follow-up
---------

The next commit clears the generation bit when both domains are in reset
together, as at power-on, and keeps the toggle for a core reset alone. This is
safe because the tracker stays disabled after a reset until stale completions
are gone ("Plan of quad_agent", section on resets). On that RTL
``make xcheck`` passed::

  XCHECK PASS: 2272 cycles from cycle 3, 40 headers and 28 completions, no unknown output

The bench now also checks that GENERATION reads 0 after the reset of both
domains that starts every run, and the bench, mutants (28 of 30, 20 of 20)
and coverage groups passed on it.
