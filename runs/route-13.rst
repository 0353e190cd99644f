Route-13: the repaired reset and configuration RTL, from a clean checkout
=========================================================================

Run ``route-13`` rebuilt commit ``67a1a50`` from synthesis to the final
stage, in a clean clone with an empty build folder, by ``make final``. The
commit holds the RTL that hands out west credits only to a configured port,
puts HOST_ID into a redirected header as it departs, takes the core reset's
one-time events from registered copies and stops elaboration outside 4 to 8
decoders. Its floorplan is that of trial ``place-10e`` (port 0's rights table
upside down, commit ``761042b``), which had not been routed to the end. The
commits after ``67a1a50`` change only the bench, checks and documents; the
content stamps of synthesis, floorplan, placement, tree and route are those
of this run. Figures are at SS in the functional mode unless a corner is
named; they are the flow's stage reports.

Synthesis to global route
-------------------------

Synthesis gave 72,705 cells (72,586 on the RTL before the repair), and the
flow reached the detailed route in 1 h 22 min on 8 threads, with a clean-clone
CI check running beside its global route.

=================================== ============== ==============
Figure                              ``place-10e``  ``route-13``
=================================== ============== ==============
Placement repair, setup start       -228.2 ps      -16.9 ps
After the tree, setup WNS           -15.6 ps       -57.2 ps
After the tree, setup TNS           -654 ps        -2,168 ps
Failing setup endpoints, tree       104            168
After the tree, hold SS / FF        10.0 / -1.3 ps -1.8 / -8.8 ps
Global route overflow               0              0
Setup WNS at global route           -40.5 ps       -55.5 ps
Setup TNS at global route           -4,902 ps      -4,937 ps
Failing setup endpoints             435            432
Hold WNS SS / FF before repair      -9.1 / -18.2   -5.8 / -14.8 ps
Hold WNS SS / FF after repair       15.2 / 5.0 ps  11.5 / 3.9 ps
Hold buffers of that repair         213            225
=================================== ============== ==============

The repair after the global route also repaired 17 slew and capacitance
misses with 30 buffers, before the hold repair. The placement repair now
starts from -16.9 ps. The worst routed path of ``route-8`` ended at port 0's
H4 dest (``h3_data[0]`` to ``enq_dest[2]``), which no longer waits for the
redirect decision; the placed paths of either run were not read. The tree and the global
route end 15 to 40 ps worse than in ``place-10e``; the worst endpoint after
the tree is port 2's H4 register ``enq_data[26]``. What moved those paths
was not read.

The detailed route
------------------

Detailed routing ran on 10 threads from 13:52. Its violations after each
round, and each round's time, were (``route-8``'s in brackets):

===== ==================== ========== ===== ================ ==========
Round Violations           Time (min) Round Violations       Time (min)
===== ==================== ========== ===== ================ ==========
0     67,041 (72,950)      29.0       8     160 (1,859)      4.1
1     16,840 (23,756)      37.4       9     128 (1,472)      3.7
2     14,554 (22,100)      31.8       10    27 (1,038)       3.8
3     2,210 (6,245)        18.5       11    21 (751)         2.7
4     843 (4,022)          5.6        12    19 (532)         2.5
5     439 (2,989)          3.4        13    19 (467)         2.4
6     315 (2,434)          3.5        14    10 (369)         8.2
7     224 (2,120)          3.3        15    4 (345)          1.3
===== ==================== ========== ===== ================ ==========

The stage took 2 h 48 min (10,107 s, against 4 h 24 min for ``route-8``) at a
peak of 39.5 GB, and ended with 4 violations by the router's count. From
round 3 on each round removed 20 to 80% of what was left, where ``route-8``'s
rounds from the fifth on removed 12 to 30%. Nearly all of ``route-8``'s last
violations lay in the patch of the north channel that port 0's ordering
queue packed; trial ``place-10e``, the same floorplan, had lowered that
patch's cell area after the tree by 12%. Whether the patch is what changed
the convergence was not measured on this run.

The routed wire came to 1,236,235 um with 1,439,469 vias (1,273,275 um and
1,502,295 vias in ``route-8``).

The ECO and the final stage
---------------------------

The ECO stage extracted the routed parasitics in a session of its own and
swapped LVT cells on failing setup paths to their SLVT twins:

================================== ============== ==============
Figure                             ``route-8``    ``route-13``
================================== ============== ==============
Setup WNS, routed, before the ECO  -382.7 ps      -127.8 ps
Setup TNS, routed, before the ECO  -142,232 ps    -32,002 ps
Failing setup endpoints, before    not recorded   954
Cells swapped to SLVT              6,512          5,159
Setup WNS after the swap           -247.7 ps      -57.2 ps
Setup TNS after the swap           -56,139 ps     -2,332 ps
Failing setup endpoints, after     776            132
Hold WNS SS / FF after the swap    not recorded   -7.0 / -8.0 ps
================================== ============== ==============

The ECO's rounds took setup to -57.4 ps in the first and -57.2 ps after
eight, with 132 endpoints left. The swap keeps the clock network's cells and
any cell within 20 ps of a hold miss; which of these held the worst path was
not read. The final
stage (fill, GDS) then ran without error. ``make final`` took 4 h 22 min
from the empty build folder (12:30 to 16:52).

Sign-off
--------

``make signoff`` ran in the same clone after ``git pull`` to commit
``e044650``; the commits after ``67a1a50`` touch only the bench, checks and
documents, so every stage's content stamp held and nothing was rebuilt. Its
sign-off run, ``signoff-8`` (45 minutes, 14 jobs), gave SIGNOFF FAIL with 21
checks passed:

- drc failed only because its pending row covered nothing: the deck found no
  marker in any rule that it judges (19 markers in 4 rules in
  ``signoff-7``). The row is removed.
- routing: 3 of 7 items fail on the router's 4 violations, two M3 spacings
  between a supply stripe and a signal wire and one M2 short at x = 137.5 to
  137.7 um, y = 128.3 to 130.4 um, the east edge of the north-channel patch,
  and one M4 spacing at port 3's tracker macro (313 in ``signoff-7``).
- lvs: 1 short, the M2 short of the routing check (36 in ``signoff-7``).
- slack: setup -57.2 ps at SS in func on 132 of 47,969 endpoints (TNS
  -2.332 ns; -247.7 ps on 776 in ``signoff-7``); setup is met at TT
  (138.3 ps) and FF. The worst path ends at the enable of a clock gate of
  port 1's DROPPED count: the all-ones detect of the 32-bit count came out of
  synthesis as a chain of 17 OR gates (0.62 ns), followed by 4 wire buffers.
  Hold misses by -7.0 ps at SS and TT and -8.0 ps at FF in both modes, on 1
  to 29 endpoints, the worst the scan path from port 3's ``agent_id[6]`` into
  a queue entry's scan input (-14.5 ps at FF in ``signoff-7``), and removal
  by -3.8 ps at FF in shift on ``mgmt_rst_n`` at the mgmt synchronizer.
- electrical: 40 pins over the 0.32 ns slew limit at SS, the worst 0.396 ns
  (86 pins up to 0.79 ns in ``signoff-7``); no capacitance miss.
- clocks: one clock pin, the mgmt reset synchronizer's first flop, at
  61.5 ps against 60 at TT (16 pins up to 94.8 ps in ``signoff-7``); port
  skew 29.4 ps passes.

IR drop is 1.48% (10.3 mV), power 114.1 mW on the workload, 72,689 cells
after synthesis and 98,479 placed. Each failing item has its own row in
``signoff/pending`` with its figure.

The project's own checks in ``make signoff``, on the final database: xcheck
passes (2,272 cycles with no unknown output), the scan shift passes on 8
chains of 23,259 flops, the floorplan check is clean (SLVT 10.8% of 98,142
cells; west 58.7%, array 50.0%, east 54.7% cell density), and the bus plan
check fails 12 of 100 items (9 on ``route-8``): hops of 50.0 to 57.6 um on
nine segments, 87% of the wire on the planned layers on two, and -7.6 ps of
setup into port 0's east header station. ``make views`` wrote the views, and
``make views-check``, run after it, passes with every port group within
4.2 ps of the block. ``make signoff`` took 66 min after ``make final`` and
ended with the sign-off run's and the bus plan's failures.
