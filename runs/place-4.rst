Placement of the generation fix
===============================

Run ``place-4`` took commit ``9873e75`` through ``make place``, in the working
tree and again in CI on a clean clone, with the same figures both times. It
synthesized to 72,586 cells. The RTL differs from ``place-3`` by the clear of
the tracker generation, and the stitch names lockup latches apart from their
nets.

=================================== ============== ==============
Figure                              ``place-3``    ``place-4``
=================================== ============== ==============
setup WNS                           -5.1 ps        -5.1 ps
setup TNS                           -47.4 ps       -34.6 ps
hold WNS (ideal clocks)             8.5 ps         13.9 ps
failing setup endpoints             24             20
core                                283.88 x       283.88 x
                                    142.02 um      142.56 um
start / placed utilization          56.0 / 58.1%   56.0 / 58.2%
SLVT share                          0.5%           0.5%
H3 slack out of the rights tables   1.7 ps         0.05 ps
=================================== ============== ==============

Region densities (DR-7) were 53.4% west, 38.5% array and 46.8% east. Every item
of the floorplan check and of the early sign-off run passed. CI took 40.5
minutes on a clean clone, of which the flow took about 30.
