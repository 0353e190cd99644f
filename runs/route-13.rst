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
