Route-8: the cause of the loss at global route
==============================================

Run ``route-8`` rebuilt commit ``0d0b4c0`` from synthesis on a new machine,
since every result of ``route-7`` was lost with the old one, and then
routed it with the global-route changes of commit ``3e9b9bb``. Figures are
at SS in the functional mode unless a corner is named; hold is also given
at FF. The trials ``grt-8``, ``grt-8r`` and ``grt-8c`` ran each in a work
folder of its own on the tree database of this run.

Synthesis to the tree
---------------------

Synthesis, floorplan, placement, placement repair and the tree took 54
minutes on 8 threads. The tree's figures equal those of ``route-7`` to the
tenth of a picosecond (setup -33.4 ps, TNS -3,436.3 ps; hold 9.5 ps at SS
and -2.6 ps at FF), so the flow repeats exactly on a new machine.

Where the 270 ps went
---------------------

``grt-8`` ran the global route of ``route-7`` again in one process with the
tree's own estimate, and dumped both: every register's clock arrival and
every failing endpoint with its capture clock and data arrival.

================================== ================ ================
Figure                             Tree estimate    Global route
================================== ================ ================
Setup WNS, SS                      -33.4 ps         -303.0 ps
Setup TNS, SS                      -3,436 ps        -85,926 ps
Failing setup endpoints, SS        301              1,763
Hold WNS, SS and FF                9.5, -2.6 ps     -82.6, -106.2 ps
Register clock arrival, median     417.9 ps         430.6 ps
Register clock arrival, 5th to     83.1 ps          84.0 ps
95th percentile spread
================================== ================ ================

The clock tree is not the cause: its arrivals moved by a median of 10.6 ps
and its spread by under 1 ps. At the worst endpoint (port 0's east rewrite,
``enq_dest[2]``) the capture clock came 13.0 ps later while the data
arrived 298.7 ps later (1,296.6 against 1,595.3 ps). The loss is in the data
wires. Along that path the loads at global route are two to three times the
estimates: ``wire20795`` drove 4.9 fF estimated and 16.4 fF routed, and the
last pin's slew went from 23.8 to 98.9 ps.

The nets' guides show why. ``net20787`` joins two pins 24.8 um apart at
y = 96 um, between the bus-table column and the first rights pair. Its
global route climbed from y = 95.8 to 126.5 um into the north channel and
came back, in 56 gcells that change layer between M2 and M5 every few
microns. The macros block M1 to M4 over their whole outline, so a net that
crosses the array has M5 to M7 only, and M6, the one horizontal layer
there, also carries the supply straps and the header segments of the bus
plan. Over the whole design the global route's wire came to 1,467,182 um
against a legalized half-perimeter of 875,169 um (1.68 times). The H4
regions, which stand in the channels between macros, put more of these
crossings on the header paths, which is why ``route-7`` gained 61 ps at the
tree and lost 80 ps more than ``route-6`` at global route.

Two router settings were tried on the same tree:

=============================== ============= ============= =============
Figure                          ``grt-8``     ``grt-8r``    ``grt-8c``
=============================== ============= ============= =============
Settings                        as route-7    resistance-   as grt-8r,
                                              aware layers  10% critical
                                                            nets
Setup WNS, SS                   -303.0 ps     -221.4 ps     -221.4 ps
Setup TNS, SS                   -85,926 ps    -62,719 ps    -62,719 ps
Failing setup endpoints         1,763         1,545         1,545
Hold WNS, SS                    -82.6 ps      -33.8 ps      -33.8 ps
Hold WNS, FF                    -106.2 ps     -61.7 ps      -61.7 ps
Overflow                        11            1             1
M5 use                          19.2%         14.8%         14.8%
M6 use                          44.5%         47.6%         47.6%
M7 use                          4.0%          12.9%         12.9%
Global route wire               1,467,182 um  1,468,479 um  1,468,479 um
=============================== ============= ============= =============

Resistance-aware layer assignment puts long nets on M6 and M7 and took 82
ps off the worst path. The share of critical nets changed nothing in the
route or the figures, and was not kept.

What stays at global route
--------------------------

The worst paths of ``grt-8r`` still run from port 0's H3 registers to its
H4 registers, whose region stands in the channel of the first rights pair.
Two of the path's nets run across the macro array between its pins
(45.6 um at y = 47 um, x = 81.8 to 127.4 um, and 24.3 um at y = 49 um,
x = 57.0 to 81.2 um), and single-drive
cells (``OA211x2``, ``AND3x1``) drive 14 to 21 fF across them at 120 to
153 ps of slew. Of the 1,545 failing endpoints, 793 are in the ordering
queues, 450 in the trackers, 202 are H4 registers and 100 are elsewhere.

The worst hold path at FF (-61.7 ps) is a shift path into port 3's access
registers, ``target_staging[16]`` to ``access_space[2]``: the first net
below the access clock gate drives 65.2 fF to 14 buffers, and one branch
arrives 108.5 ps after it. Hold at FF fails on a few hundred endpoints
(TNS -1,571 ps), which a hold repair after global routing can reach; the
ECO, which only swaps thresholds, cannot.

The global route of the run
---------------------------

The chain's global route, with the resistance-aware assignment and the new
hold repair after it (``post_global_route.tcl``), repeated ``grt-8r`` to the
tenth of a picosecond and then repaired hold:

=================================== ==================== ====================
Figure                              Before the repair    After the repair and
                                                         the incremental route
=================================== ==================== ====================
Setup WNS, SS                       -221.4 ps            -221.4 ps
Setup TNS, SS                       -62,719 ps           -64,072 ps
Hold WNS, SS                        -33.8 ps             20.8 ps
Hold WNS, FF                        -61.7 ps             5.0 ps
Hold endpoints failing              254                  0
=================================== ==================== ====================

The repair inserted 282 hold buffers (0.1% of the area). Hold was met
from its 100th iteration; from the 130th to the 250th it stayed at 2.6 ps
on one macro input (port 1's tracker, ``wdata_in[15]``) and then reached
the 5 ps margin before the cap of 300. The hook, with the repair, the
legalizer and the incremental route, took 5 min 51 s without error. The global route took 4 min 47 s and ended with an overflow of 1
(on M6).

The detailed route
------------------

Detailed routing ran on 10 threads from 04:25. Its violations after each
round, and each round's time, were:

===== ============ ========== ===== ============ ==========
Round Violations   Time (min) Round Violations   Time (min)
===== ============ ========== ===== ============ ==========
0     72,950       27.6       8     1,859        9.1
1     23,756       36.1       9     1,472        10.6
2     22,100       30.0       10    1,038        13.3
3     6,245        18.7       11    751          14.1
4     4,022        9.7        12    532          12.0
5     2,989        8.1        13    467          15.4
6     2,434        7.8        14    369          13.1
7     2,120        7.2
===== ============ ========== ===== ============ ==========

The router's own memory figure reached 36.8 GB in its second round (the
process peaked at 39.9 GB, below). From round 5 on
the count fell by only 12 to 30% a round, against the 28 violations that
``route-6`` ended with, and from round 10 the rounds grew longer again. The
last round stood at 90% with 345 violations for over 15 minutes while the
machine's load was one thread: one worker held the round up on a region
that the others had finished.

The last round ended after 24 min 49 s with 345 violations, and the stage
after 4 h 24 min (15,832 s) at a peak of 39.9 GB. The routed wire came to
1,273,275 um with 1,502,295 vias.

Where the violations are
------------------------

331 of the 345 violations lie in one patch of the north channel, x = 116
to 138 um and y = 116 to 131 um, just above the first rights pair and the
mouth of its channel, where the H4 region of port 0 ends (y = 115 um). By
kind: 146 end-of-line keep-outs, 68 metal spacings, 58 shorts (31 items
name VSS), 33 end-of-line spacings and 32 cut spacings, on M3 (122), M4
(109) and M2 (71). The nets are port 0's queue and east-rewrite signals,
port 1's completion data, scan enables and a leaf of the register tree.

The cell density of the routed database there, in 5 um squares, is 70 to
101% between y = 120 and 135 um and x = 105 and 140 um, while the placement
density target is 62% and the array region as a whole stands at 39%. 808 of
the cells in the window x = 105 to 145 um, y = 100 to 135 um belong to port
0's ordering queue and 143 to its east rewrite. It is the floorplan fault
already named in ``route-6``: the east region cannot hold the ordering
queues, so port 0's queue fills the north channel beside its H4 region, and
the region check, which averages over the whole array region, does not see
it. With the macros blocking M1 to M4 on both sides, that patch is the only
way out for the channel's nets. Whether the resistance-aware assignment,
which sends long nets up to M6 and M7, added vias there was not measured;
it may be why this route converged so much more slowly than ``route-6``.

ECO and final stage
-------------------

The ECO stage extracted the routed parasitics and swapped thresholds
(``eco.tcl``); the final stage then filled the rows and wrote the GDS.

=================================== ============== ============== ==============
Figure                              Global route,  Routed, before After the ECO
                                    after the hold the ECO        (final stage)
                                    repair
=================================== ============== ============== ==============
Setup WNS, SS                       -221.4 ps      -382.7 ps      -247.7 ps
Setup TNS, SS                       -64,072 ps     -142,232 ps    -56,139 ps
Hold WNS, SS                        20.8 ps        4.9 ps         4.9 ps
Hold WNS, FF                        5.0 ps         -14.5 ps       -14.5 ps
                                                   (TNS -72.6)    (16 endpoints)
SLVT share of cells                                6.9%           13.6%
=================================== ============== ============== ==============

The swap ran eight rounds and moved 6,512 cells to SLVT, 5,628 of them in
its first two; from the second round on the worst path did not move, since
its cells were already swapped or kept. 776 endpoints still fail setup: 468
in the ordering queues, 171 H4 registers, 98 in the trackers and 39
elsewhere. The detailed route lost 161 ps against the global route on the
worst path, where ``route-6`` lost 50, which fits the detours that the
packed north channel forces; the paths were not read one by one.

The worst routed path, read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read later on the final database with its SPEF at SS (OpenROAD
``report_checks``, the final stage's SDC, propagated clocks), the worst
path runs from port 0's H3 register ``tables.h3_data[0]`` to its H4
register ``east_rewrite.enq_dest[2]``, at -247.7 ps. It does not pass the
north channel, so the sentence above guessed wrong: its cells stand between
y = 31 and 96 um, in the west region, the gaps of the macro array and the
first rights pair's channel, and it crosses the array one and a half times.

=================================== ======== ===============================
Part of the data path               Delay    Where
=================================== ======== ===============================
Clock to output of the H3 register  52 ps
Seven buffers fanning the bit out   236 ps   from x = 58, y = 80 down the
                                             gap at x = 81 to y = 31, then
                                             east to x = 104
Nine gates                          470 ps   two at x = 127, y = 46 (first
                                             rights pair's channel), three
                                             back west at x = 56, y = 47 to
                                             49 (port 2's band of the west
                                             region), the rest at x = 56 to
                                             81, y = 62 to 96
Six more buffers                    342 ps   between x = 56 and 105
Last wire into the H4 register      20 ps    H4 region at x = 127 to 131
=================================== ======== ===============================

Thirteen buffers take 578 ps, more than half of the 1,119 ps, and four
single-drive gates drive 17 to 27 fF of wire at 75 to 96 ps each (the
AND3x1 at 197 ps of slew). The clocks nearly cancel: the H3 register is
clocked at 387 ps, the H4 register at 372 ps. The cone of port 0's H4
register thus has cells placed in port 2's band of the west region and at
the bottom of the first rights pair's channel, about 60 um from its own
band; why the placer put them there was not traced.

The register clock arrivals were dumped again on the routed parasitics:

=================================== ============ ============ ============
Register clock arrival              Tree         Global route Routed
=================================== ============ ============ ============
Median                              417.9 ps     430.6 ps     395.3 ps
5th to 95th percentile spread       83.1 ps      84.0 ps      83.5 ps
Latest register                     498.4 ps     623.7 ps     557.7 ps
=================================== ============ ============ ============

The spread stands at 83 ps through every stage, against the 60 ps of the
skew budget; the estimate of the tree holds for the routed clock.

The project's checks on the final database:

- ``make check-floorplan`` passes every item for the first time on a final
  database: west region 59.7%, array 48.5%, east 54.5%, SLVT 13.7% of
  96,874 cells.
- ``make bus-plan`` fails 15 of 100 items (22 in ``route-6``): the share on
  the planned layers is 75 to 88% on six segments, hops of 50.1 to 58.9 um
  exceed the 50 um spacing on five, and setup into the four east header
  stations is -6.6 to -114.9 ps (-136.1 to -210.1 in ``route-6``).

Sign-off run signoff-6
----------------------

``make signoff-run`` on the final database of ``route-8`` (46 minutes, 14
jobs) gave SIGNOFF FAIL with 22 checks passed; lvs failed and routing,
drc, slack, clocks and electrical stay open:

- slack: setup -247.7 ps at SS in func (776 of 47,942 endpoints); hold -6.4
  ps at TT and -14.5 ps at FF in func (16 endpoints at FF) and -14.6 ps at
  FF in shift (32 endpoints), the worst a scan path from port 3's
  completion registers into its queue. Hold was -59.9 ps at FF in
  ``signoff-5``: most of the repair after global routing survives the
  detailed route.
- clocks: clock-pin slew up to 94.8 ps at TT on 16 of 23,253 pins (95 pins
  up to 180.6 ps in ``signoff-5``); port skew passes.
- electrical: slew up to 0.79 ns at SS on 86 pins and one register output
  at 55.9 fF against 46.08 fF.
- routing: 29 of 32 items fail. Besides the router's 345 violations, the
  rule check finds corner-spacing conflicts all over the die (12,391 on
  M3, 7,175 on M4, 2,761 on M5, 1,853 on M2, 124 on M6, 40 on M7).
- drc: the deck finds the same kind die-wide (24,676 of V1.M2.EN.2, 3,288 of
  M3.S.6, 622 of M2.S.6, and others); ``signoff-5`` had 4 markers.
- lvs: 36 shorts, and 21 wires, vias or pins of the database missing from
  the GDS.

The die-wide findings are new in this run and their cause was not read.
Of the 30,193 V1 markers in the deck's report, 2,302 lie on the 6,512
cells that the ECO swapped to SLVT (6% of the cells, 7.6% of the markers),
so the swap is not their main cause. What else changed against
``route-6`` is the resistance-aware global route, the hold repair with its
incremental route, and the stage's own database passing through the ECO's
process; each is a lead for the next run, none was tested.

The project's xcheck and scan simulation pass on the final netlist (2,272
cycles with no unknown output; 8 chains, 23,246 flops).

The broken wires of the ECO's database
--------------------------------------

The detailed router's own check (``drt::check_drc``) was run on the south-west
box of 60 x 40 um of each stage's database:

=============================== ============
Database                        Markers
=============================== ============
Routed (``5_route.odb``)        147
After the ECO (``5_eco.odb``)   66,866
Final (``6_final.odb``)         66,867
=============================== ============

The ECO's markers were shorts, rect-only and minimum-area shapes and
end-of-line spacings on M2 to M6, the same kinds that signoff-6 found
all over the die. The DEF of the ECO's database was 70 MB against 156 MB
for the routed one, and net ``net21962`` shows why: its wire starts on M1,
steps through ``VIA23`` twice in a row and runs its M2 and M3 segments on
the wrong layers. The ECO extracted the parasitics in its own process and
then wrote the database. Extraction reorders each net's wire in memory to
build its RC network, and the reordered wires were written out broken.
The VT swap itself changes no wire.

The ECO now extracts in a session of its own that writes only the SPEF
(``eco_extract.tcl``), and the swap session reads that SPEF (commit
``50fff89``). Rerun on the routed database of this run, it made the same
6,512 swaps to the same -247.7 ps, and its database checks at 147 markers
in the same box, as the routed one does. The stock final stage writes its
database before it extracts, so it was never affected.

The old ECO of ``route-4`` to ``route-6``, whose detailed routing ran out of
memory (``route-7``), extracted in the same process before it routed, so
its router also started from broken wires.

Sign-off run signoff-7
----------------------

``make signoff`` then rebuilt the ECO and the final stage and ran the
sign-off command, the own scripts and the views on the result. SIGNOFF
FAIL, 22 checks passed; lvs failed, and routing, drc, slack, clocks and
electrical stay open:

=========================== ============================ ============================
Check                       signoff-6                    signoff-7
=========================== ============================ ============================
routing                     29 of 32 items fail,         20 of 23 items fail,
                            die-wide corner spacing      313 violations, all in the
                                                         north channel
drc                         24,676 of V1.M2.EN.2 and     19 markers in 4 rules, all
                            others, die-wide             in the router's patch
lvs                         36 shorts, 21 wires missing  36 shorts; every wire in
                            from the GDS                 the GDS (the row's entry
                                                         now fails as stale)
slack, clocks, electrical   as below                     equal to signoff-6
=========================== ============================ ============================

The 313 routing violations lie between x = 99 and 138 um and y = 115 and
136 um, 305 of them in the patch named above. The drc check also reported
65,837 markers in 18 rules that, by its note, stock blocks break too and
that it does not judge. Most of them (LIG.S.4-5 and M1.S.2 among them) lie
at the same point inside about a quarter of the ``SDFHx1`` flops; why only
a quarter was not found. Setup (-247.7 ps),
hold (-14.5 ps at FF), the clock-pin slew (16 pins) and the electrical
misses (86 slew pins and one output) are as in signoff-6, since the wires
are the same. xcheck, scan-sim and check-floorplan pass; bus-plan fails
the same 15 items.

ECO trials with new cells (eco-10)
----------------------------------

With the database intact, an ECO that adds and resizes cells was tried
again on the routed database of this run, in a work folder of its own. The
repairs ran in a copy of ``eco.tcl``, after its swap: the platform's
wire values and a placement estimate for the nets that a repair changes,
the extracted SPEF read again for all others, then ``repair_design``,
``repair_timing`` for setup with buffer removal off, and a hold repair
with the hold buffers freed. Only new and resized cells were legalized.

=================================== ============== ==============
Figure (estimated on the changed    After the swap After the
nets, extracted on the others)                     repairs
=================================== ============== ==============
Setup WNS, SS                       -247.7 ps      -48.6 ps
Setup TNS, SS                       -56,139 ps     -1,197 ps
Failing setup endpoints             775            93
Hold WNS, FF                        -14.5 ps       5.0 ps
=================================== ============== ==============

``repair_design`` found 48 slew and 3 capacitance misses and resized 12
cells and inserted 20 buffers for them. The setup repair resized 1,215
cells (662 of them to a faster threshold), inserted 39 buffers, cloned 15
cells and swapped pins on 143, and the hold repair inserted 175 hold
buffers. Setup on the changed nets rests on placement
estimates, which draw wires straight where the routed ones detour, so the
-48.6 ps is optimistic until the nets are routed. 1,307 cells changed and
the wires of 3,342 nets were taken up, those of the cells that only
changed threshold among them; the incremental global route rerouted 965 of
them, the others keeping their guides.

The detailed router was then tried three ways on the changed nets:

- With every other wire kept as routed, the router's first round stopped
  after 8 minutes with DRT-1231 (``u_port1...g_entry[5].stored[21]``, pin
  ``SE``, has no access point), on a scan-enable net that the ECO had not
  touched. By then it held 27.5 GB at 20% of its first round, growing as in
  the full route of this run.
- With every other net made special, its wire copied into special wires and
  its guides removed, so that the router kept it as an obstacle and routed
  only the 3,342 changed nets: 17,268 violations after the first round,
  453 after the 15th, in 51 minutes at a peak of 32.4 GB on 8 threads. The
  violations lay in the north and south channels beside the queues. The
  router then crashed while writing its access points back
  (``dbITerm::setAccessPoint``), so nothing was written.
- As the second, with the held nets' pins disconnected, so that no access
  point had to be written for them: 22,315 violations after the first round
  and 2,539 after the 11th on 10 threads. The run was then killed by the
  memory guard of the trial, at 3.5 GB free, because a rule check of the
  routed database was started beside it.
- The same again on 8 threads, alone: 1,977 violations after the 15th
  round, in 70 minutes with CI running beside it, and the database was
  written.

A splice by a DEF of the routed nets and ``read_def -incremental`` read
the file and added no wire. A copy of each routed net's wire from the
router's database into the one that kept every other wire, through the
wire decoder and encoder (``eco_splice.py``), was first tested on the
routed database of this run: 3,093 old routes copied, every one equal to
its source entry by entry. On the trial it copied all 3,342 wires, and the
final stage ran on the result:

=========================== ============= ================= ==============
Figure                      ``signoff-7`` Trial, final      Change
                            database      stage
=========================== ============= ================= ==============
Setup WNS, SS               -247.7 ps     -997.8 ps         worse
Setup TNS, SS               -56,139 ps    -225,235 ps       worse
Setup WNS, FF               141.8 ps      -637.9 ps         worse
Hold WNS, FF                -14.5 ps      -0.8 ps (1)       better
Rule-check markers, SW box  147           205
North-channel box           510           2,251
South-channel box           99            640
East box                    115           188
=========================== ============= ================= ==============

The boxes are x, y = 0 to 60, 0 to 40 um; 95 to 140, 110 to 140 um; 95 to
140, 2 to 35 um; and 220 to 280, 60 to 100 um, read with the router's own
check on the routed database before the final stage (``signoff-7``'s
column on the routed database of this run). Hold met but for one endpoint,
and setup fell apart. The worst path (port 0's ``tracker_enable`` to its
queue's ``east_data[107]``) crosses ``net21085``, which the router took
658.1 um to route where the routed database had 60.6 um: 113.9 fF, 571.5 ps
of wire delay and 1.72 ns of slew at its far end. Another net on the path,
``net18331``, went from 45.7 to 235.3 um. The rerouted nets detoured round
the held wiring of the packed channels; only that path was read. The
3,342 rerouted nets also held 56 clock nets, taken up because a repair
resized a register or a gate on them. The trial is not adopted.

The trial's scripts stand as ``make eco-trial``, which the final stage
does not read: ``eco_repair.tcl`` (the repairs, on the swap's database),
``eco_hold_nets.py``, ``eco_route.tcl`` and ``eco_splice.py``. They were
run step by step in a work folder of their own; the target itself was not
run. What the next trial needs: far fewer nets taken up (only those whose
pins changed, not every net of a resized cell), the clock network and the
registers kept out of the repairs, a check of each rerouted net's length
against its routed length, and repairs that stay out of the packed
channels, where the router's violations grew fourfold. Whether the held
special wiring carries the routed wires' patch rectangles was not checked.

The north-channel patch by stage
--------------------------------

The cell density of the patch was read in 5 um squares on each stage's
database (x = 110 to 140 um):

=========================== ==================== ============================
Database                    Density, y = 120 to  Cells added in the window
                            135 um               x 105 to 145, y 100 to 135
=========================== ==================== ============================
Global placement            44 to 79%
Legalized, repaired         48 to 76%
Clock tree and its repairs  70 to 98%            152 clock buffers, 148 hold
                                                 buffers, 288 repair buffers
Global and detailed route   as after the tree
=========================== ==================== ============================

Global placement already packs port 0's queue above its 62% target in most
of these squares,
and the tree stage adds about 600 cells in the window, mostly the queue's
gated clock branches, the hold buffers of the skew and repair buffers on the
queue's paths. A partial placement blockage of 50% over the north channel
above the first rights pair (x = 105 to 152 um) made global placement
diverge (GPL-0307), as the queue regions of ``route-7`` did; it was not
kept. Each queue holds 3,222 registers (1,173 um2), and 6,750 cells
(1,552 um2) with the logic that serves only them, so a queue region in a
channel needs about 100 x 27 um at 57%, and the legalizer keeps every cell
that is not in its group out of it, the queue's own clock and hold buffers
among them. That was measured on the floorplan database and not placed.

Views with the bounded inputs' arcs
-----------------------------------

``make views`` and ``make views-check`` were run again on the final database
of ``signoff-7`` after ``write_views.tcl`` took the setup arcs of the inputs
bounded by a maximum delay without clock latency (``core_rst_n``,
``mgmt_rst_n``, ``scan_in[0]``) from the block's own timing: the arrival at
the worst endpoint after the pin, with the derates, plus that endpoint's
setup or recovery margin. Before, ``write_timing_model`` had counted the
clock insertion into them and written no arc for the resets' falling edge.

=================== ======================= =======================
Pin, setup at SS    Block / view, before    Block / view, after
=================== ======================= =======================
``core_rst_n`` rise 177.3 / -150.4 ps       177.3 / 177.3 ps
``core_rst_n`` fall 195.7 / none            195.7 / 195.7 ps
``mgmt_rst_n`` rise 3243.4 / 2921.5 ps      3243.4 / 3243.4 ps
``scan_in[0]`` rise 93.9 / -247.2 ps        93.9 / 93.9 ps
=================== ======================= =======================

(``mgmt_rst_n`` is taken against the 4 ns mgmt period, as in the
integration notes.) Every check of ``make views-check`` passes, at SS and
FF, and ``make views-check-fail`` still fails on its broken copy as it
should. Writing the views took about 4 min a corner on 4 threads.
