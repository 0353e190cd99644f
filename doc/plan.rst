Plan of quad_agent
==================

The agent sits between the four x16 port controllers of one port quad and the
switch crossbar. Every request header from a port is routed by that port's HDM
decoders or bus-number table, checked against the port's peer-rights table and
sent east with a 12-bit destination PBR ID. A request that fails the check goes
to the port's host upstream port instead, marked as redirected. Completions for
redirected non-posted requests come back from the east, are looked up in the
port's redirect tracker and leave west rewritten to the original requester.
Payloads never enter the block.

The switch carries eight agents, one per quad of its 32 ports, so every square
micrometre of this block is paid for eight times and die cost sets the
utilization. The agent is one flat ASAP7 block of about 72,000 cells (50,000 were
planned, see "Size and the decoder count") and 16 SRAM macros, closed at 1.06 GHz. What is seen at the pins and in the registers is
given in "Interface of quad_agent". This page says how the block is built.

Clocks, resets and modes
------------------------

===== ============ ===================== ======= ==============================
Clock Pin          func                  shift   Drives
===== ============ ===================== ======= ==============================
core  ``core_clk`` 943 ps (1.06 GHz)     10 ns   every datapath, table and queue
mgmt  ``mgmt_clk`` 4.0 ns (250 MHz),     10 ns   front end of the register
                   asynchronous to core          bridge
===== ============ ===================== ======= ==============================

- Setup uncertainty is 30 ps and hold uncertainty 10 ps on both clocks in both
  modes. OCV is 5% early and late.
- In ``shift`` the tester drives both clock pins at 100 MHz and they are timed
  as one synchronous pair. ``test_mode`` bypasses the reset synchronizers.
- ``core_rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released
  through a two-flop synchronizer in their own domain. A third synchronizer
  brings ``mgmt_rst_n`` into core for the core half of the register bridge.
- Flops have no asynchronous reset, because no ASAP7 scan flop has one. The
  synchronizers alone use ``DFFASRHQNx1`` and stay out of the chains.
- Datapath registers have no reset. Control registers take the synchronous
  active-high ``rst`` of their domain.

Formats
-------

The request header, the completion and the east flags are laid out in
"Interface of quad_agent", sections "Header format", "Completion format" and
"Per-port channels". Table entries and their routing arithmetic are in section
"Header routing". Field positions in the RTL come from ``agent_pkg``.

Units
-----

Each port has its own slice of every unit below. The register bridge and the
configuration network are shared by the four slices.

====================== ======================================================
Unit                   Job
====================== ======================================================
ingress                West input register, issue into the lookup pipeline,
                       and the hold of west credit returns while a table
                       access waits for an empty slot.
HDM decoders           ``DECODERS`` per port, 4 to 8; elaboration stops with
                       any other count. Each holds base, size,
                       enable, ways code and granularity code as a shadow and
                       an active copy. A port-wide commit moves every shadow
                       copy to its active copy in one cycle.
decode select          Priority hit, capture of the hit decoder's settings,
                       way index, target-table row, bus-table row for
                       ID-routed TLPs and the HPA to DPA translation.
lookup                 Target, bus and rights table reads, selection of the
                       eight right bits and the rights check against the
                       request class.
rewrite                Destination PBR ID and the redirect decision, address
                       field (DPA or the original HPA) and flags.
ordering queue         Sixteen headers in age order, oldest eligible
                       departure, HOST_ID as the dest and AGENT_ID as the
                       source of a redirected header as it departs, crossbar
                       credit counters per class, the redirect barrier, the
                       initial west credits once the port is configured, and
                       west credit returns to the pool that each header
                       spent.
redirect tracker       64 valid bits and a free list in flops, saved source,
                       requester and tag in a 64x64 1R1W register file,
                       allocation and tag rewrite at departure, lookup and
                       release for returning completions.
completion path        East input register, tracker lookup, rewrite, a
                       station in the middle of the die, west output register
                       and the completion credit pass-through.
register bridge        Four-phase register port in mgmt, and a synchronized
                       request and acknowledge into core.
configuration network  Pipelined broadcast of each register access to the four
                       slices and a pipelined return of read data and done.
====================== ======================================================

Pipelines
---------

The lookup pipeline never stalls, because an SRAM read cannot be held. Every
header that enters it already owns a slot in the ordering queue, since it spent
a west credit to be sent. A header valid at the west pins in cycle 0 is valid at
the east pins in cycle 7, two cycles inside the 9-cycle bound. The two spare
cycles are kept for bus stations.

===== ====================================================== ==================
Stage Register at the end of the cycle                       Placed
===== ====================================================== ==================
H0    west input register                                    west edge
H1    range compares of every decoder, priority hit, residue west region
      of the upper address bits, hit decoder's settings,
      bus-table row
H2    way index, target-table row (latched by the macro)     west region, next
                                                             to the target
                                                             tables
H3    target or bus entry selects the rights-table row       macro array
      (latched by the macro), route result, DPA divide by 3
H4    column select of the eight right bits, rights check,   channels of the
      redirect decision, DPA add                             macro array
H5    rewrite and ordering queue write. The HPA travels to   east region
      here so that a redirected header leaves with it
H6    departure, HOST_ID and AGENT_ID into a redirected      east edge
      header, tracker allocation and tag rewrite, east
      output register
===== ====================================================== ==================

A completion valid at the east pins in cycle 0 is valid at the west pins in
cycle 5, which is exactly its bound, so this path has no spare cycle.

===== ============================================ ==================
Stage Register at the end of the cycle             Placed
===== ============================================ ==================
C0    east input register                          east edge
C1    tracker read address (latched by the macro)  tracker column
C2    tracker data, rewrite, entry release         east region
C3    bus station                                  middle of the die
C4    west output register                         west edge
===== ============================================ ==================

C3 to C4 is about 140 um, well inside a cycle on M6.

HDM decode arithmetic
---------------------

A decoder covers whole 256 MB units, so its compare reads only ``U = A[51:28]``
against base and size with a 25-bit sum. The interleave granule is
``2^s`` bytes with ``s = 8 + g``, which gives 256 B at ``g = 0`` and 16 KB at
``g = 6``.

- Power-of-two ways (1, 2, 4, 8, 16) take the way from the ``k`` address bits
  above the granule. Each target then sees every ``2^k``-th granule, so its own
  granule index is ``O[51:s+k]`` with ``O`` the offset into the range.
- Three times a power of two (3, 6, 12) adds a way group chosen by
  ``A[51:s+k] mod 3``. Because 4 is 1 modulo 3, the residue of a number is the
  sum of its two-bit digits modulo 3. A tree of three-state residue adders
  computes it in H1 for every possible shift, and the hit decoder's value is
  kept.
- The target's granule index for 3, 6 and 12 ways is ``floor(O[51:s+k] / 3)``,
  at most 44 bits. A parallel prefix of remainders from the top bit down gives
  each quotient bit, which is 1 when twice the remainder above it plus the bit
  reaches 3. It fills H3.
- The DPA offset is in 256 MB units, so the DPA add of H4 is a 24-bit add on
  bits [51:28]. The lower 28 bits pass through.

The row of the target table is ``decoder * 16 + way``, so 8 decoders fill the
128 rows. The settings of the hit decoder
are captured in H1 and travel with the header, so a commit that lands while the
header is in the pipeline does not mix two settings in one route.

Flow control
------------

West header credits are end to end and return only when their header leaves the
east pins. The west credit loop is the time from a credit pulse to the pulse
that the same credit gives next.

========== ==============================================================
Cycle      Where the credit is
========== ==============================================================
1          west credit output register, visible to the sender
2          sender turns it into a header
3          H0
4 to 8     H1 to H5
9          H6, where the header departs and releases its credit
10 and 11  return across the die, through a station at the macro array
           and the register at the entry of the west region
========== ==============================================================

A class that runs alone at one header per cycle therefore needs 11 credits in
flight. It can spend its dedicated credit and every shared credit, so 10 shared
credits would be enough. We take 12 shared, which leaves two cycles for a sender
that needs one more cycle to react and for a station that the bus plan may add
on the return. With one dedicated credit per class the total is 16. Every
header in the pipeline or the queue holds one credit, so the ordering queue has
16 entries and can never overflow. A blocked class holds at most the 12 shared
credits and its own, and every other class keeps its dedicated credit and still
moves.

Header bit 3 tells which pool a header spent, and the departure returns the
credit to that pool (bit 4 of ``west_hdrN_credit`` for shared, bit c for the
dedicated credit of class c). The departure rules are those of "Interface of
quad_agent", section "Ordering and flow control". The redirect decision is made
in H4, before a header is queued, so no later header can pass a redirected one
upstream of the queue.

The completion path holds no queue. Each completion credit from a port
controller is passed on to the crossbar, so a completion is only sent when the
port controller has room for it, and the fixed five-cycle path never waits. A
completion that the agent drops returns its own credit to the crossbar.

Register accesses under traffic
-------------------------------

Decoder and port registers are written in the cycle the access reaches the
slice. A table access needs an empty slot of the lookup pipeline, because the
tables are single-ported. While it waits, the ingress holds back every west
credit return. The sender can send at most as many headers as it has credits,
and it has at most 16, so an empty cycle reaches the west input soon after. That
cycle carries the access, and the held credits go back afterwards, one per bit
per cycle.

=============================================================== ======
Step                                                            Cycles
=============================================================== ======
access crosses the configuration network to the slice           3
slice registers the access and starts the hold                  1
headers that still arrive on credits sent before the hold       16
first empty cycle reaches H0 and the access enters H1           2
access reaches H3, where the target, bus and rights tables act  2
done and read data return over the configuration network        3
bridge registers the result                                     1
sum                                                             28
=============================================================== ======

We state 60 core cycles plus the crossings, a little over twice this sum. The
margin covers stations that the bus plan may add to the configuration network,
which spans the die, without a change to the interface.

Retargeting an address range while traffic runs is done with a spare decoder.
Software programs the spare decoder and its target rows, then swaps the two
decoders in one commit.

Reset of one domain
-------------------

The outcome of each reset at the pins and in the registers is given in
"Interface of quad_agent", section "Resets". The plan behind it is as follows.

- ``core_rst_n`` also resets the port controllers' and the crossbar's ends of
  every channel, so no partner keeps a credit across it.
- The two ends of a channel leave reset at most 4 core cycles apart. Every
  credit source waits ``CREDIT_WAIT_CYCLES`` (8) cycles after its own release
  before its first pulse. A source that leaves reset first sends its first
  credit in cycle 8 after its release, which reaches the other end no earlier
  than cycle 9, while that end released by cycle 4. The four cycles of margin
  cover a synchronizer that releases one cycle late and a register on the
  credit path.
- The agent's west credits also wait for the port to be configured: for the
  first commit after a core reset that follows writes of AGENT_ID and
  HOST_ID. Until then every decoder is disabled and the IDs are 0, so a
  header taken earlier could only leave for a destination that software has
  not set. A redirected header takes HOST_ID and AGENT_ID as it departs the
  ordering queue, so one that waits there carries the values written last.
- The tracker generation bit toggles at every core reset, so a completion for a
  request sent before the reset does not match a new entry. Two resets bring
  the bit back to its old value, so the tracker comes out of reset disabled.
  The toggle is taken from the rising edge of a registered copy of the reset,
  because the reset asserts at any point of a cycle and two flops that
  sampled it directly could disagree; the register bridge ends an access cut
  by a core reset on a registered copy for the same reason.
  Software sets CONTROL bit 0 only after the longest completion lifetime has
  passed. No entry exists before then, so no completion from before the resets
  can match. For the same reason a reset of both domains together, as at
  power-on, can clear the bit to 0, which gives it a known value in a
  four-state simulation.
- ``mgmt_rst_n`` resets the mgmt half of the bridge, and its copy in core
  resets the core half, so an access in flight is dropped on both sides
  together. An acknowledge from an old access cannot be taken for a new one.

Memories
--------

=============================== ===== ===================== ============ =================
Table                           Count Master                Size (um)    Wrapper
=============================== ===== ===================== ============ =================
peer rights 256x128             4     ``fakeram_256x128``   16.72 x 84.0 ``sram_256x128``
target 128x64                   4     ``fakeram7_128x64``   16.72 x 21.6 ``sram_128x64``
bus number 256x32               4     ``fakeram7_256x32``   8.36 x 42.0  ``sram_256x32``
redirect tracker 64x64 1R1W     4     ``fakeregfile_64x64`` 8.36 x 28.0  ``regfile_64x64``
=============================== ===== ===================== ============ =================

The 16 macros take 9,404 um2 with 128x64 target tables. Their pins are on one
edge on M4 and they block M1 to M4. The shipped models of several of these
masters are missing or wrong, so the project keeps its own behavioural model of
each. Only the tracker has a write mask, so a rights row is written whole from
three staging words and the data of the fourth.

Size and the decoder count
--------------------------

The requirements plan about 50,000 cells. Our estimate at 8 decoders per port is
about 62,000, because the four ordering queues alone hold about 11,000 flops,
and a decoder costs about 450 cells. The rule is as follows.

- The first synthesis counts the cells at 8 decoders.
- ``DECODERS`` is then set within 4 to 8 to the value whose count comes nearest
  50,000. The first estimate leads us to expect 4.
- If the count is still far from 50,000 at that value, the planned size is
  corrected. The design is neither padded nor cut.

Throughput does not depend on the decoder count. The flat netlist counted
71,215 cells at 4 decoders in the first synthesis, and 80,636 at 8 on a later
RTL, so ``DECODERS`` is 4 and the planned size is corrected to about 72,000
cells. The ordering queues hold 30,000 of them. The runs record "First
synthesis and the decoder count" gives the count of each unit.

Floorplan
---------

The outline is a 2:1 rectangle with its long side east-west, fixed at RTL
freeze. The core area is the standard-cell area of the netlist as it enters
placement (scan flops swapped in, no repair buffers yet) plus 9,404 um2 of
macros, divided by the starting utilization of 0.56. Our first estimate of about
14,100 um2 of cells gives about 42,000 um2, so about 290 x 145 um.

At RTL freeze the netlist held 13,256.4 um2 of cells with scan flops swapped
in, which with 9,403.3 um2 of macros gives a core of 40,469.7 um2. Rounded up
to whole row pairs at a 2:1 aspect, the core is 283.878 x 142.560 um and the
die, with a 2.16 um margin, 288.198 x 146.880 um (42,330.5 um2). These boxes
are now fixed in the flow's settings and no longer follow the netlist.

The block average hides crowded ends, so each region's width is derived from
the cell area of its own units at no more than 60% local density. A region of
width ``w`` holds at most ``0.60 * 145 * w`` um2 of cells. The first split is
about 60 um west, 150 um for the macro array and 80 um east.

- The west region holds the input registers, decoders, decode select and west
  output registers, in four port bands with port 0 at the top.
- The macro array is vertically centred and 86 um tall, the height of the four
  stacked target tables and of a rights table with its halo. The target
  tables stand in one column facing west. The bus tables are stacked in two
  pairs, and the rights tables stand in two back-to-back pairs whose pins face a
  shared channel of about 10 um for the column selects and the write staging.
  No macro is rotated by 90 degrees.
- The four trackers are stacked at the west side of the east region with their
  pins facing east, one in each port band.
- The east region holds the ordering queues, tracker control, completion input
  registers and east output registers, in port bands.
- The register bridge, the reset synchronizers and the root of the
  configuration network sit at the north centre.

The east region does not hold its units at this outline. At the legalized
placement of route-6 the ordering queues hold 12,888 registers (4,691 um2),
and with the tracker and completion registers the east units have 5,857 um2
of registers alone, out of 14,005 um2 of cells. With their logic they need
about 7,500 um2, or 73% of the 10,236 um2 that the east region offers beside
the trackers. The placer keeps ports 1 and 2's queues in the east and moves
those of ports 0 and 3 into the north and south channels, from x = 30 to
210 um. It also puts most H4 registers of ports 0, 2 and 3 between x = 0 and
120 um, beside the H3 registers, and not in the channels of the rights
tables.
The long header paths then cross the die up to three times in one cycle
(see the run record route-6). Either the channels take the queues of the
outer ports by plan, or the array is rearranged to widen the east region to
about 94 um.

The first way was tried with register regions for the queues of ports 0 and
3 in the north and south channels (run record route-7). The placer could not
spread 3,041 registers in a region of that size: with a region overlapping a
tracker it diverged (GPL-0307), and with one clear of the macros it placed
them, but the legalizer then failed on 778 cells, since only the registers
belong to a region's group and the queue's own logic, which the placer had
put beside them, may not stay inside it. A queue region needs its logic in the
group as well, and the flat netlist names only the registers. What stands is
a region of 4.5 x 20 um for each port's H4 registers in the channel of its
rights pair. With them the queue of port 0 lies mostly between x = 50 and
170 um (30 to 210 um in route-6) and that of port 3 reaches the east edge.
With the three changes below, setup after the tree went from -94.9 ps in
route-6 to -33.4 ps in route-7.

The routed design of route-8 then left its router's violations in one
patch of the north channel above the first rights pair, where port 0's
queue packs the cells to 80-100% after the tree. The trials against it
are recorded in place-9 and place-10: a placement blockage and two keep-outs
over the patch, the rights pairs swapped, cell padding, two global-route
layer settings, the C3 stations of ports 0 and 1 moved east, their H4
regions lower, and the array shifted south to give the north channel a sixth
more height. None lowered the patch by more than a few percent after the
tree; the placer fills the north channel to the same density whatever room
it has, since port 0's queue lies on the line from its H4 registers to its
east pins in the top band, and where a trial moved the density elsewhere it
rose in the east region instead. The wider east region is not open either:
the array's four gaps hold the repeaters of the nets that cross it, which
the bus plan needs every 50 um and which cannot stand over a macro, and its
columns leave no other room. With port 0's rights table upside down (below),
the detailed route of route-13 ended with 4 violations against route-8's
345, three of them at the east edge of that patch. The floorplan stands as
below.

- The H4 registers of ports 0 and 1 stand in the channel of the first rights
  pair, those of ports 2 and 3 in that of the second, each in its port's
  half of the array height.
- The target tables stand two rows (0.54 um) apart. Abutted, the pin at the
  foot of each table lay against the table below, and the router left a
  spacing violation at three of them (route-6).
- Each clock gate keeps four sites free on either side. The sixteen entry
  gates of a queue stacked in a few square microns, where half of the
  router's violations of route-6 lay.
- Port 0's rights table stands upside down (R180), its pins still facing
  the channel. A rights table's read data leaves on the lower 37 um of its
  84 um pin edge, which for port 0, at the top, is the height of ports 2
  and 3. Upright, the cone of port 0's H4 registers had 45% of its cells in
  the three lower bands after global placement, and the worst routed path
  of route-8 crossed the array one and a half times through port 2's band.
  Turned, the cone kept 86% of its cells in port 0's band, and setup at
  global route went from -221.4 to -40.5 ps (run record place-10). The
  table's address pins then stand at the bottom of the array, which the
  address path of H3 can afford: it had 295 ps of setup slack in route-8.

The macro array leaves about 29 um above and below it, which gives two bus
channels of about 25 um after the edge rows. They carry the header and
completion buses on M2, M4 and M6, and M6 also runs over the macros, where M1
to M4 are blocked. About 1,200 signals cross the full width. Before the grid
takes its share, one channel offers about 650 tracks on M2 (seven tracks in
each 270 nm row), 520 on M4 (48 nm pitch) and 390 on M6 (64 nm pitch). M6 over
the macros adds about 1,340, so the buses use about a quarter of the tracks.
The buses of each band cross the tracker column on M6.

West and east pins alternate between M4 and M6, grouped by port in the order of
"Interface of quad_agent", section "Per-port channels", with port 0 at the top.
The west edge holds 1,184 pins and the east edge 1,244, about 0.24 um apart on
each layer. North pins (register port, clocks, resets and scan) are on M5 and
M7. Signal routing stops at M7, and M8 and M9 belong to the top-level grid.

H3 timing budget
----------------

In H3 the target-table read feeds the rights-table address in the same cycle,
so two macro paths meet in series. The SRAM models are typical only, so we add
10% to their clock-to-output of 218 ps, which gives 240 ps. With 30 ps of setup
uncertainty and 50 ps of address setup at the rights table, 623 ps of the
943 ps period remain. We keep about 70 ps for the 5% OCV and the skew between
the two macros' clock pins, which leaves about 550 ps for the class mux between
target and bus data and for the wire to the rights table. The path is judged by
its slack on the placed design, not by a distance, and every placement run
record reports it. Figures that rest on the typical-only SRAM models are
estimates.

Clock tree and skew budget
--------------------------

Sign-off holds every register on a port path within 47.2 ps (5% of the
period) of the mean clock arrival of all registers, at every corner. The port
registers stand at the west and east edges, about 270 um apart, and the mean
is set by the bulk of the registers in between, so the tree must deliver both
edges within that window of the middle of the die. We budget it as follows:

- At the tree stage, with estimated wires, the port registers of each edge lie
  within 30 ps of the mean, and the 5th to 95th percentile of all core
  registers spans at most 60 ps.
- The remaining 17 ps are for the change from estimated to routed wires.
  The routed arrival of each unit's registers must stay within 15 ps of its
  estimate, which the upper tree nets meet only if they keep the wire rule
  of double spacing that the estimate assumes.
- A path from one edge to the other loses the whole difference of its two
  ends, so the same budget also bounds the skew on the long header paths.

In route-5 the estimated spread was 61 ps (451 to 512 ps at SS), and routed it
was 156 ps (442 to 598 ps). The west units were clocked 50 to 65 ps later
routed than estimated and the east units about 10 ps earlier, because the
upper nets to the west had no wire rule (one 175 um net took 126 ps against an
estimated 56 ps).

Bus plan
--------

The bus plan is a committed table in the flow (``flow/bus_plan.csv``). It
gives each ingress, egress and completion bus of each port its layers, the
position of every station register and the repeater spacing of every segment.
The floorplan script reads it to place the station registers, and after
routing ``make bus-plan`` holds the routed database to it, with the worst
setup and hold slack of every segment from extracted parasitics.

Stations
~~~~~~~~

The stations are the pipeline registers that the buses pass through, so their
number follows from the latency bounds and not from the wire. A header takes
7 register stages from the west pins to the east pins against the 9-cycle
bound, and a completion takes 5 against its bound of 5. Across the die the
wire itself is fast (below), so no station is added for distance and the two
spare header cycles stay unused.

========= ======= ========================== =============== ==============
Bus       Station Register                   Position (x, y  Region (um)
                                             as a share of
                                             the core)
========= ======= ========================== =============== ==============
west_hdrN h0      H0 input register          0.020, band N   4 x 30
west_hdrN h3      H3 over the macro array    0.500, band N   none
east_hdrN h6      H6 output register          0.980, band N   4 x 30
east_cplN c0      C0 input register          0.950, band N   3 x 30
east_cplN c3      C3 in the north or south   0.500, channel  12 x 8
                  channel
west_cplN c4      C4 output register         0.050, band N   3 x 30
========= ======= ========================== =============== ==============

Band N is the port's quarter of the edge, port 0 at the top. A station region
is exclusive, since the legalizer keeps other cells out of it. Each one is
sized to hold its registers at about 50% density (161 H0 registers take
59 um2, 181 H6 registers 66 um2 and 129 completion registers 47 um2). The
first regions were 8 um wide and held their registers at 20 to 27%, so a
sixth of the west region stood almost empty next to the pins while the logic
behind it was packed to over 80% (route-4).

Layers and repeaters
~~~~~~~~~~~~~~~~~~~~

Headers run east-west on M4 and M6, the horizontal layers above the macros'
M1 to M4 blockage over the channels, and M6 alone over the macro array.
Completions may also use M2 between their stations in the channels. Their
vertical runs lie on M5, the vertical layer between M4 and M6; M7, which
carries the supply pins, is not planned for any bus.

The first plan named only the horizontal layers. Every segment that ends at
an edge or changes band also runs north or south: 161 pins spread over 19 um
of the edge feed H0 registers spread over 30 um, and a completion climbs
from its port band into the north channel to its C3 station and comes down
again. Those runs can only lie on a vertical layer, so on the final database
of ``route-8`` six segments had 75 to 88% of their wire above M3 on the
planned layers (the H0 segments of ports 0, 1 and 3, 81, 86 and 75%; the C3
segment of port 1, 88%; the C4 segments of ports 1 and 2, 80 and 81%). With
M5 named, the same database has 97 to 100% of every header and completion
segment's wire on its planned layers, so at most 3% of any segment is on
M7. The H3 segments over the macro array stay planned on M6 alone, which
they met as first planned.

The repeater is a BUFx4, which at SS drives about 1.3 kOhm (from its delay slope)
with about 24 ps of intrinsic delay and 0.53 fF of input. With the kit's wire
values the Elmore delay of one hop of length L is

  t(L) = 24 ps + 1.3 kOhm * (c * L + 0.53 fF) + r * c * L^2 / 2

===== ============ ============ =================== =================
Layer r (Ohm/um)   c (fF/um)    Delay-optimal        At 50 um: delay
                                spacing              per mm, end slew
===== ============ ============ =================== =================
M4    20.3         0.189        about 110 um         0.84 ns/mm, 39 ps
M6    11.9         0.176        about 150 um         0.78 ns/mm, 32 ps
===== ============ ============ =================== =================

We plan one repeater every 50 um, about half the delay-optimal spacing. That
costs about a quarter more delay per mm than the optimum, which is small
against the cycle (a full crossing of 288 um is about 250 ps), and keeps each
hop's slew under 40 ps, so that a routed detour of twice the length still
stays near 100 ps. The flow inserts the repeaters after the clock tree by
wire length, and no later repair removes a buffer. Inserted at 50 um in
``route-8``, five segments came out of the later repairs and legalizations
with hops of 50.1 to 58.9 um between a driver and its farthest load.
Inserting every 40 um instead (``route-10``) took 48% more buffers on the
same placement and left setup after the tree at -68.8 ps in place of
-33.4 ps, so the insertion stays at 50 um and those hops stay open. On the
final database of ``route-13`` nine segments have hops of 50.0 to 57.6 um,
and two, the H0 segment of port 0 and the H6 segment of port 2, have 87% of
their wire on their planned layers.

Power grid and IR drop
----------------------

- M1 and M2 carry the follow-pins, M5 and M6 the straps, and the M7 straps are
  the block's supply pins. The top's M8 straps land on the M7 straps.
- IR drop is computed with sources at those crossings, at the pitch that the
  integration notes give. Each macro's M4 pins are strapped on M5.
- Each M5 strap drops to every rail it crosses by a stack of V2 to V4 vias
  with pads on M3 and M4. Where the detailed router leaves a signal wire
  closer than the spacing rule to such a pad, the trim stage removes that
  stack after routing; the rail keeps its M1 follow-pin below it and its
  net's other straps, 5.4 um to either side. On ``trim-14`` it removed two
  of them, and the drop stayed as before.
- The limit is 2% per rail. In the switch the top's own drop adds to ours, so
  this 2% is the block's share of the chip's budget.
- Macro power is estimated at 3 mW per 256x128 and 1.5 mW for every other
  macro, 30 mW for the 16 macros. Cell power comes from the activity of the
  sustained workload run.

Clock tree, scan and clock gating
---------------------------------

- ``core_clk`` enters at the north centre and is built as one tree. The SRAM
  clock pins are taken off the tree before CTS and hung on the register tree
  after it, so that macros and their registers are balanced. ``mgmt_clk``
  drives only the bridge front end near the north edge.
- Below the clock gates the tree builder ignores the cluster diameter and
  leaves leaf nets up to 124 um across. Each wide leaf net is split by
  location after the tree is built, each group driven by a copy of the leaf
  buffer, so the registers keep their number of stages.
- The tree builder balances the branches behind clock gates against the
  ungated registers only coarsely, so each clock gate whose registers are
  early on average gets a chain of buffers in front of its clock pin, towards
  the median of the ungated registers. The tree's buffers are then kept out
  of timing repair, so that no repair step changes their delay.
- Every register group with an enable sits behind the clock gate wrapper, an
  ``ICGx1`` with ``scan_en`` on its test enable.
- Scan has eight chains balanced to within one flop and stitched after
  placement. An odb script swaps flops to ``SDFH``, because ``scan_replace``
  fails on ASAP7. ``SDFH`` has only QN, so the chains invert. Once the tree
  is built, each chain keeps its flops and is put in order of the tree leaves
  that clock them, so that most shift paths launch and capture on one leaf.
- A lockup latch sits wherever a chain passes from the core tree to the mgmt
  tree or back.
- The platform lists ``SDF*`` and ``ICG*`` as don't-use cells, so the flow
  lifts those two entries.

Threshold voltages
------------------

LVT is the default for flops, clock buffers and logic. SLVT cells are allowed on
critical paths only, up to 25% of the cell count, and a project script checks
the share on every placed and routed database.

Verification and sign-off
-------------------------

- ``make model`` runs the Murphi models of the ordering queue, the credit
  pools and the tracker, one of the messages and one of the pipeline cycle by
  cycle. What they find goes into "Interface of quad_agent", and each
  counterexample becomes a bench test.
- A reference model written from "Interface of quad_agent" gives the expected
  outputs. The self-checking testbench compares the pins against it and was
  written by someone other than the RTL's author.
- Bench runs are selected by test name.

================ ============================================================
Test             Covers
================ ============================================================
``workload``     sustained traffic on every port, header and completion
                 rate, activity for power
``latency``      uncontended header and completion latency at the pins
``decode``       every ways code and granularity, range boundaries, DPA and
                 ID routing
``rights``       rights check, redirect and miss, a redirected header with
                 its HPA
``tracker``      split completions, CXL.io and CXL.mem releases, drops,
                 colliding tags and tracker exhaustion
``ordering``     the redirect barrier, NP behind P, credit pools and
                 backpressure, and a full queue that drains in age order
``registers``    every register and table, table accesses under full
                 traffic against the 60-cycle bound, and reads that leave
                 every configured register and row unchanged
``swap``         a decoder swap under traffic without a misrouted header,
                 and reads of the new settings before the commit
``core_reset``   core reset alone in mid-traffic, three resets, a crossbar
                 credit in the last reset cycle (ignored) and in the first
                 cycle after release (taken), and a header and a completion
                 in the first cycle the credits allow
``mgmt_reset``   mgmt reset alone during a table write, and an access in the
                 first cycle after release
================ ============================================================

The testbench prints ``FIGURE header_rate`` and ``FIGURE completion_rate`` (per
port per cycle, slowest port) and ``FIGURE header_latency`` and
``FIGURE completion_latency`` (cycles, worst uncontended case).

Sign-off is ``signoff run signoff/quad_agent.toml`` with the limits of the
specification. The project's own scripts cover a scan shift simulation through
every chain, a four-state simulation with no unknown control output after
reset, the floorplan and scan targets of the placed design
(``flow/scripts/check_floorplan``), the SLVT share and the bus plan against the
routed database.
