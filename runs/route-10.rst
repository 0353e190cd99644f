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

Route-11: the same clone at commit 28baa85 (stopped in detailed routing)
-----------------------------------------------------------------------

The clone was then pulled to commit ``28baa85``, which puts the insertion
back at 50 um, and ``make signoff`` was started again in it. The content
stamps of synthesis, floorplan and placement were unchanged, so it went on
from the tree, and its figures are those of ``route-8``'s flow with the
slew and capacitance repair after global routing (commit ``9fa19ea``), which
had not run on this design's own global route before.

=================================== ============== ==============
Figure                              ``route-8``    ``route-11``
=================================== ============== ==============
After the tree, setup WNS / TNS     -33.4 ps /     -33.4 ps /
                                    -3,436 ps      -3,436 ps
Global route, setup WNS             -221.4 ps      -221.4 ps
Slew misses repaired after global   not run        8 nets, 15
routing                                            buffers, 1 resize
Hold buffers after global routing   282            282
Hold WNS SS / FF after that repair  20.8 / 5.0 ps  20.8 / 2.4 ps
Setup WNS / TNS after that repair   -221.4 ps /    -221.4 ps /
                                    -64,072 ps     -64,016 ps
Router violations, rounds 0 and 1   72,950, 23,756 73,321, 23,819
=================================== ============== ==============

The tree reproduced ``route-8`` to the tenth of a picosecond. The slew
repair found 8 pins over the limit on the global route and left setup where
it was. The detailed route ran as ``route-8``'s did, and it was stopped in
its third round once the upside-down rights table of port 0 (``place-10e``)
had shown its global route, since a route of the old floorplan could no
longer decide anything.
