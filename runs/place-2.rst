Queue and tracker state in flops, repair after placement
========================================================

Run ``place-2`` placed the RTL of commit ``d447fa6`` without its last change
(the core reset still entered the queue's eligibility), with the ordering
flags and the tracker's next entry in flops, and with timing repair after
detailed placement. Figures from ``flow/scripts/place_report.tcl`` in
functional mode at the slow corner.

=================================== ============== ==============
Figure                              Before repair  After repair
=================================== ============== ==============
setup WNS                           -217.1 ps      -12.2 ps
setup TNS                           -134,794 ps    -240 ps
hold WNS (ideal clocks)             7.0 ps         11.1 ps
failing setup endpoints             1,769          64
utilization                         58.0%          58.2%
SLVT share of cells                 0.0%           2.2%
=================================== ============== ==============

The repair step's own summary::

  final |      14 |    2141 |       35 |      6 |    62 |    +0.1% |   -9.802 |     -345.7 |     -107.4 |     25 | u_port2.u_registers.dropped\[31\]$_SDFF_PP0_/D
  [INFO RSZ-0051] Resized 2141 instances: 313 up, 0 up match, 0 down, 1828 VT

Before repair the worst path started at the core reset synchronizer, went
through the reset's buffer tree (about 250 ps) into the eligibility of the
queue entries, and from there through the departure select into the shared
credit count. The reset had no business in that select, since every flop that
a departure moves is reset on its own. The next change takes it out and gates
only the east output register with it.

After repair the design met the trial target of -47 ps. The worst endpoints
left were the DROPPED counter's saturating increment (-12.2 ps), the east
data register and the ordering flags (about -10 ps). The H3 path (DR-11) had
297.5 ps of slack into the rights tables and -3.5 ps out of them.

Region densities (DR-7): west 52.3%, array 39.9%, east 46.0% of free area.
