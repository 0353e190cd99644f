Route-10: repeaters every 40 um (stopped after the tree)
========================================================

``make signoff`` from a clean clone of commit ``9c43d8f``, whose only flow
change against ``route-8`` that acts before global routing is the repeater
insertion after the tree at every 40 um in place of 50 um (commit
``0efbf32``), meant to keep the routed hops of the bus segments inside the
planned 50 um. The run went from synthesis on 8 threads. Synthesis,
floorplan and placement reproduced ``route-8``: the tree stage's report
before its repair read the same setup (-338.1 ps, TNS -108,794 ps) and hold
(-97.7 ps at SS) to the tenth of a picosecond.

=================================== ============== ==============
Tree stage                          ``route-8``    ``route-10``
=================================== ============== ==============
Long wires found by repair_design   4,535          5,938
Buffers it inserted                 6,784          10,025
Setup endpoints failing, before     1,726          1,922
the setup repair
Hold buffers                        4,902          4,886
After the repair, setup WNS, SS     -33.4 ps       -68.8 ps
After the repair, setup TNS, SS     -3,436 ps      -17,078 ps
After the repair, hold SS / FF      9.5 / -2.6 ps  9.7 / -1.9 ps
=================================== ============== ==============

The extra 3,241 buffers sit on nets of 40 to 50 um, many of them on the
header's long paths, and the setup repair, which may not remove them, ended
35 ps further off. The run was stopped in its global route and the
insertion is back at 50 um; the five hops of 50.1 to 58.9 um stay open in
the bus plan's row of ``signoff/pending``.
