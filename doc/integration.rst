Integration notes of quad_agent
===============================

quad_agent is the port-quad access agent of the switch, a flat ASAP7 block of
288.198 x 146.880 um with 16 SRAM macros, built for 1.06 GHz on ``core_clk``
and 250 MHz on ``mgmt_clk``. The switch carries eight of them. These notes
give what the top needs to place, feed, clock and time it.

**The block is not signed off.** The latest final database is that of run
``route-13`` (commit ``67a1a50``), signed off as ``signoff-8``: it misses
setup by 57.2 ps at SS (132 endpoints), hold by 7.0 to 8.0 ps (up to 29
endpoints) and removal by 3.8 ps at FF in shift, and the router left 4
violations. Its views, written by ``make signoff``, pass ``make
views-check``: every port group of the Liberty views agrees with the block
within 4.2 ps at SS and FF. The tables and figures below were read from the
views of run ``route-8`` as rebuilt for sign-off run ``signoff-7`` (commit
``50fff89``), where the block missed setup by 247.7 ps; they have not been
read again on ``route-13``'s views, except where a section names that run.
The run record "Route-8: the cause of the loss at global route" gives the
details of those figures.

Views
-----

``make views`` writes the views into ``build/flow/views`` from whatever final
database is there, and ``make views-check`` reads them back.

======================================== =====================================================
View                                     Content
======================================== =====================================================
``6_final.gds``                          layout of the final stage
``6_final.v``                            flat netlist, without supply ports
``6_final.spef``                         parasitics of one extraction, used at both corners
``func.sdc``, ``shift.sdc``              constraints of the functional and the shift mode
``quad_agent.lef``                       abstract
``quad_agent_slow.lib``                  SS timing view for max analysis, latest clock to output
``quad_agent_slow_min.lib``              SS timing view for min analysis, earliest clock to output
``quad_agent_fast.lib``                  FF timing view for max analysis
``quad_agent_fast_min.lib``              FF timing view for min analysis
``pin_order.csv``                        every pin with its edge, position, layer and centre
``bus_plan.csv``                         layers, stations and repeater spacing of every bus
======================================== =====================================================

Read back in OpenSTA, the netlist has 2,533 ports and 97,227 instances, and
the SPEF annotates every driver that has a load. The 1,603 drivers without
parasitics are clock-tree dummy loads and unused macro outputs, none of them
with a load. Both modes' constraints read on the netlist and SPEF without a
warning and without a query that matches nothing. The GDS is copied from the
final stage and is not read back by ``make views-check``.

Abstract and keep-outs
----------------------

The abstract is a ``CLASS BLOCK`` macro of the die's size. M1 to M7 are
obstructed over the whole outline, so the top routes nothing on those layers
over the block and reaches the signal pins from outside the edge. M8 and M9
are free over the whole block and belong to the top's grid. No via or
implant layer is obstructed, which leaves V7 open for the grid to land on the
supply straps.

The tool's own abstract also obstructed the four threshold implant layers
and started its cover 31 nm above the bottom edge. The views now carry the
cover described here, and ``make views-check`` failed on the tool's version.

Pins
----

The signal pins are 0.3 um deep at the die edge, two layers in turn along
each edge. The west and east edges are split into four bands of 36.72 um,
port 0 at the top, with each port's pins in the order of "Interface of
quad_agent", section "Per-port channels". The north pins are centred over
the register bridge, 0.55 to 0.60 um apart. No pin lies on the south edge.

====== ===== ===== ===================================================
Edge   Layer Pins  Ports
====== ===== ===== ===================================================
west   M4    592   ``west_hdrN_*`` and ``west_cplN_*``, 296 per port
west   M6    592   as above
east   M4    624   ``east_hdrN_*`` and ``east_cplN_*``, 311 per port
east   M6    620   as above
north  M5    53    register port, clocks, resets and test pins
north  M7    52    as above
====== ===== ===== ===================================================

The pin order file lists the north pins from west to east and the west and
east pins from north to south. The register port runs from ``reg_req`` at
x = 114.156 um to ``reg_rdata[31]`` at 161.388 um, and the rest of the north
edge reads as follows.

================= ===== ========= ================= ===== =========
Pin               Layer x (um)    Pin               Layer x (um)
================= ===== ========= ================= ===== =========
``mgmt_clk``      M7    161.936   ``test_mode``     M7    164.240
``mgmt_rst_n``    M5    162.540   ``scan_en``       M5    164.844
``core_clk``      M7    163.088   ``scan_in[0]``    M7    165.392
``core_rst_n``    M5    163.692   ``scan_out[7]``   M5    174.060
================= ===== ========= ================= ===== =========

Power
-----

The supply pins are the block's M7 straps, and nothing else.

========== ======= ========== ========== ============ =======================
Pin        Straps  Width      Pitch      First at     Length
========== ======= ========== ========== ============ =======================
``VDD``    27      0.544 um   10.800 um  x = 4.528 um y = 2.151 to 144.729 um
``VSS``    27      0.544 um   10.800 um  x = 3.888 um y = 2.151 to 144.729 um
========== ======= ========== ========== ============ =======================

The top's M8 straps cross the M7 straps and connect to them through V7.
``make views-check`` places the abstract under a top grid of M8 and M9 straps
0.48 um wide at a pitch of 8.64 um and lets the grid generator connect M8 to
the block's pins. Every one of the 27 straps of each net took vias, 432 per
net. The Liberty views carry ``VDD`` and ``VSS`` as supply pins, and the
netlist has no supply ports.

The IR-drop limit is 2% per rail, and it is the block's own share of the
chip's budget. The sign-off analysis holds each M7 strap at the supply along
its whole length, so everything above the straps belongs to the top's share.
That includes the drop along an M7 strap between two of the top's M8
crossings, so the top's M8 pitch counts against the top. The block used
1.42% on VDD and 1.48% on VSS in sign-off run ``signoff-8`` (the same in
``signoff-7``). This rests on
the macro power estimates below.

Clocks and insertion delay
--------------------------

``core_clk`` (943 ps) drives every datapath, table and queue, and its tree
also clocks the 16 macros. ``mgmt_clk`` (4.0 ns, asynchronous to core) drives
the front end of the register bridge only. In shift both pins take one
100 MHz tester clock.

We measured the insertion delay from each clock pin to the clock pins of its
registers, latches and macros in OpenSTA, on the netlist and SPEF of the
views, nominal and with the constraints' 5% OCV.

====== ===== ===== ============== ============== ============== ================
Corner Clock Sinks Nominal min    Nominal mean   Nominal max    With OCV min/max
====== ===== ===== ============== ============== ============== ================
SS     core  23181 290.4 ps       337.4 ps       488.8 ps       275.8 / 513.2 ps
SS     mgmt  88    339.6 ps       345.4 ps       352.7 ps       322.6 / 370.3 ps
FF     core  23181 182.1 ps       209.0 ps       327.2 ps       173.0 / 343.5 ps
FF     mgmt  88    210.0 ps       213.6 ps       218.4 ps       199.5 / 229.3 ps
====== ===== ===== ============== ============== ============== ================

The Liberty views carry the nominal minimum and maximum on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, which agree with the
measurement within 0.1 ps. For balancing, the top should treat each clock pin
as a sink that is 337.4 ps late at SS and 209.0 ps at FF, the mean of the
block's registers. The spread of 198 ps at SS between the earliest and the
latest register is the block's own skew, and the views' arcs carry it.

The timing views' arcs are measured from the clock pin and include the
insertion. Timed with propagated clocks, the top takes them as they are.
With ideal clocks OpenSTA subtracts the clock tree path of the view, so a
top timed before its tree is built sees the block as if its registers were
clocked at the pin.

Port budgets
------------

The block is timed against these budgets, from its functional
constraints. Each budget is an external delay on the block's side of the
pin, on the clock named, with a minimum of 0.

================================= ===== ================================ ======
Ports                             Clock Input and output budget          Load
================================= ===== ================================ ======
``west_*``                        core  380 ps                           2 fF
``east_*``                        core  500 ps                           4 fF
``reg_*``                         mgmt  1.8 ns                           4 fF
``scan_*`` and ``test_mode``      core  30% of the period, 282.9 ps      4 fF
``core_rst_n``                    core  943 ps from the pin              4 fF
``mgmt_rst_n``                    mgmt  943 ps from the pin              4 fF
================================= ===== ================================ ======

The reset bounds ignore clock latency and have no hold check in the
functional mode.

Every input is driven by a ``BUFx4_ASAP7_75t_L``. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on both clocks, and OCV is 5% early and late, 10%
on the SRAMs. Between the two clocks each path is bounded to one core period
without a hold check. In shift every port has 3 ns at a 10 ns period.

The budgets refer to the mean clock arrival at the block's registers, not to
the clock pin. The constraints place each port delay on the register whose
clock arrives nearest the mean, so with propagated clocks a west input may
arrive 380 ps after the mean register's clock, which is about 337 ps after
the edge at the pin at SS.

The mode constraints read the sign-off command's clock-arrival helper, so a
top without that command cannot read them. The functional mode needs
``SIGNOFF_MODE`` set to ``func``, since without it the constraints give the
flow's variant with ``scan_en`` left free. The timing views need neither.

Timing views
------------

Each corner's views were written in an OpenROAD session of their own with
only that corner's libraries, from the functional constraints without their
driving cell, so the input constraints are at an ideal input transition and
the top adds its own driver. The top reads both views of a corner.

- ``read_liberty -max quad_agent_slow.lib`` and
  ``read_liberty -min quad_agent_slow_min.lib``, likewise for ``fast``.
- No derate on the instance. The views carry the block's own OCV, so a
  global derate at the top must be set back to 1.0 on this instance.
- The top's own clock uncertainty applies, and the views carry none.

The views cover the functional mode only. Shift is timed on the netlist and
SPEF with the shift constraints.

``write_timing_model`` drops the constraints' derates, so its setup and hold
are those of a block without OCV, about 27 ps short at SS, and it gives one
clock-to-output table per arc, the latest. The views shift each arc by what
the derates change at that pin, and the second view carries the earliest
clock to output. The shift is taken at the constraints' load of the port, so
at other loads the output tables carry no OCV on the difference in load.

Model against block
-------------------

``make views-check`` times the netlist and SPEF in OpenSTA with the
functional constraints and the same corner's libraries, one corner a session,
with the port budgets set to zero at the pins and no uncertainty. It then
times one instance of each corner's views in a top of its own under the same
constraints, with propagated clocks and no derate, and compares every port's
setup and hold, or its latest and earliest clock to output, edge by edge.
The tolerance is 5 ps, about 1% of a clock to output. The table gives the
worst figure of each group on each side and the largest difference of any
port in it.

================ ========= ============================= =============================
Ports            Figure    SS block / view / worst diff  FF block / view / worst diff
================ ========= ============================= =============================
west inputs      setup     -43.9 / -43.9 / 0.0           -46.6 / -46.6 / 0.0
west inputs      hold      257.8 / 257.8 / 0.0           170.8 / 170.8 / 0.0
west outputs     latest    552.5 / 551.5 / -1.5          333.9 / 333.0 / -1.1
west outputs     earliest  387.9 / 387.8 / -0.9          236.8 / 236.7 / -0.8
east inputs      setup     -126.2 / -126.2 / 0.0         -96.7 / -96.7 / 0.0
east inputs      hold      255.9 / 255.9 / 0.0           167.7 / 167.7 / 0.0
east outputs     latest    650.7 / 650.1 / -2.2          381.2 / 380.7 / -1.8
east outputs     earliest  376.8 / 376.5 / -1.1          227.5 / 227.2 / -1.1
register inputs  setup     160.7 / 160.7 / 0.0           90.0 / 90.0 / 0.0
register inputs  hold      303.0 / 303.0 / 0.0           191.7 / 191.7 / 0.0
register outputs latest    584.9 / 583.3 / -3.2          343.2 / 341.0 / -3.9
register outputs earliest  470.2 / 469.5 / -2.6          278.5 / 277.7 / -3.3
scan outputs     latest    706.7 / 704.4 / -2.5          439.7 / 436.8 / -3.2
scan outputs     earliest  465.3 / 464.3 / -2.0          282.3 / 280.6 / -2.7
scan inputs      setup     101.9 / 101.9 / 0.0           77.3 / 77.3 / 0.0
scan inputs      hold      266.6 / 266.6 / 0.0           174.9 / 174.9 / 0.0
``core_rst_n``   setup     195.7 / 195.7 / 0.0           103.5 / 103.5 / 0.0
``mgmt_rst_n``   setup     3260.6 / 3260.6 / 0.0         3165.5 / 3165.5 / 0.0
================ ========= ============================= =============================

Figures are in ps. Setup and hold are those of an input against the capturing
clock's pin, and the clock to output is the arrival after the clock pin's
edge. Where a maximum delay bounds the pin, its setup is taken against the
next edge of the pin's own clock, 943 ps for core and 4 ns for mgmt. The
worst setup of the scan inputs is ``scan_in[7]``; ``scan_in[0]`` is
93.9 / 93.9 ps at SS and 55.8 / 55.8 ps at FF (rise).
``scan_en`` and ``test_mode`` are constant in the functional mode and have no
figure on either side. The outputs come out up to 4.4 ps early in the views,
most likely from interpolating the tables between their load points. The
check is also seen to fail on a copy of the views with one setup arc cut by
40 ps and one pin taken out of the abstract (``make views-check-fail``).

Inputs bounded without clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets, and ``scan_in[0]``, whose first flop in the functional mode is
in the mgmt domain, are bounded in the block by a maximum delay that ignores
clock latency. Liberty cannot state such a bound, and ``write_timing_model``
turns it into a setup arc against the clock pin with the insertion counted
in, which made the views of route-8 optimistic by 322 to 341 ps at SS and
197 to 211 ps at FF on these pins, and left out the falling edge of both
resets. ``write_views.tcl`` now finds every input whose setup checks are all
such bounds (it stops if one mixes them with clocked checks) and writes its
setup arc as the bound sees it: the latest arrival at the worst endpoint
after the pin, with the block's derates, plus that endpoint's setup or
recovery margin, for each edge that reaches one. These arcs are therefore
taken from the block's timing, not from ``write_timing_model``, and a top
that bounds the pins the same way gets the block's figure:

================ ================== ========================= =========================
Pin              Block's bound      SS setup rise / fall      FF setup rise / fall
================ ================== ========================= =========================
``core_rst_n``   943 ps from pin    177.3 / 195.7 ps          94.6 / 103.5 ps
``mgmt_rst_n``   943 ps from pin    186.4 / 203.6 ps          100.3 / 108.5 ps
``scan_in[0]``   one core period    93.9 / 90.4 ps            55.8 / 57.9 ps
================ ================== ========================= =========================

The ``mgmt_rst_n`` figures in the comparison above are taken against the
mgmt period, as the table's note says. The arcs carry no clock insertion,
so a top that times these pins as ordinary synchronous inputs, rather than
by a maximum delay from the pin, would be optimistic by the insertion
given under "Clock pins". ``scan_in[0]`` is live only in shift, which the
views do not cover.

Resets
------

The reset behaviour at the pins is given in "Interface of quad_agent",
section "Resets", and its reasons in "Plan of quad_agent", section "Reset of
one domain". The top must keep these rules.

- Each domain may be reset alone. Both resets are asserted asynchronously
  and released through a two-flop synchronizer in their own domain, and
  ``mgmt_rst_n`` also reaches core through a third synchronizer.
- ``core_rst_n`` must also reset the port controllers' and the crossbar's
  ends of every channel, so that no partner keeps a credit across it.
- The two ends of a channel leave reset at most 4 core cycles apart.
- Every credit source waits 8 core cycles (``CREDIT_WAIT_CYCLES``) after its
  own release before its first pulse, where cycle 0 begins at the second
  rising edge of ``core_clk`` after the release, or the third when the
  release falls close to an edge.
- The agent's west credits also wait for software to configure the port after
  every core reset, power-on included: AGENT_ID, HOST_ID, the decoders and
  their table rows, then a commit. The port controller sends nothing until
  the credits come.
- Software enables the tracker only once the longest completion lifetime has
  passed since a core reset.
- After a mgmt reset ``reg_ack`` is 0, and an access may start in the first
  mgmt cycle after ``mgmt_rst_n`` rises.

Test mode and scan
------------------

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` is the shift
enable and also the test enable of every clock gate. Both are 0 in the
functional mode and 1 in shift, where the tester drives both clock pins from
one 100 MHz source. The chains run from ``scan_in[N]`` to ``scan_out[N]``
through ``SDFH`` flops, which have only QN, so each chain inverts. We traced
them in the netlist view.

====== ================ ==============
Chain  Flops            Lockup latches
====== ================ ==============
0      2,906            1
1 to 5 2,906 each       0
6, 7   2,905 each       0
====== ================ ==============

The eight chains hold 23,246 flops. The lockup latch of chain 0 sits where
the chain passes from the mgmt tree to the core tree.

Estimates on the typical SRAM models
------------------------------------

The kit's SRAM and register-file models are typical only, and the same
models are loaded at SS and at FF, with 10% OCV both ways in the
constraints. What rests on them is an estimate.

- Every internal path through a macro, among them the H3 path from the
  target table to the rights table and the tracker read, and with them the
  block's setup and hold figures.
- The macros' clock-pin loads in the insertion delay above.
- The IR drop, which takes 3 mW for each 256x128 macro and 1.5 mW for every
  other one, 30 mW for the 16.

No port path passes through a macro. OpenSTA finds no path from an input pin
to a macro pin and none from a macro to an output pin, so the port figures of
the timing views do not rest on the SRAM models.
