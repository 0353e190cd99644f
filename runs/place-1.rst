First placement
===============

Run ``place-1`` took commit ``1660c73`` through synthesis, floorplan, global
and detailed placement. The flow ran no timing repair after placement. The
figures below come from ``flow/scripts/place_report.tcl`` on the placed
database, in functional mode at the slow corner with placement parasitics and
ideal clocks.

Floorplan and utilization
-------------------------

The outline script sized the core from the netlist with every flop counted as
its scan twin (DR-8)::

  Outline: cells 13070.2 um2 with scan flops, macros 9403.3 um2, core 282.58 x 142.02 um at 56.0%
  Scan swap: 23090 flops
  Scan chains: lengths 2887 2887 2886 2886 2886 2886 2886 2886, 85 mgmt flops, 1 lockup latches
  Placement checks: clean

Placement started at 56.0% and ended at 58.4% with taps and placement
buffers. The density of each region over its free area (DR-7), with the west
region ending at the target column and the east region starting at the rights
tables:

====== ======== ============
Region Width    Cell density
====== ======== ============
west   58.5 um  51.0%
array  139.6 um 43.2%
east   84.4 um  44.1%
====== ======== ============

No region is above the 60% that the plan allows, so the region widths stand.

Timing
------

::

  setup WNS -390.2 ps
  setup TNS -225011.7 ps
  hold WNS 3.6 ps
  setup failing endpoints 1586

Of the 1,586 failing endpoints, 1,400 were in the ordering queues and the
redirect trackers (east data 633, tracker valid and first-response bits 503,
tracker register file data 179, credit counters 76). The worst path ran from a
stored header's class bits through the age matrix ("older posted", "older
barrier"), the eligibility of all 16 entries, the oldest-eligible select, and
on into the 180-bit departure mux and the west credit return, about 20 levels.
The second kind started at the tracker's valid flops, went through the search
for a free entry into ``tracker_ready`` and the eligibility, and ended in the
same mux.

The H3 path (DR-11) had 303.3 ps of slack into the rights tables and
-26.4 ps out of them, into the rewrite stage's input register, on a net that a
single BUFx2 drove to 14 loads. Repair after placement was expected to take
that one.

A path from ``core_rst_n`` through the test-mode reset bypass failed by
294 ps in the flow's own mode, which left ``test_mode`` free. ``test_mode`` is
static, so the flow's constraints now hold it at 0, and the shift mode times
its value 1.

Fixes that followed
-------------------

- The queue keeps "an older posted header is queued" and "an older redirected
  barrier is queued" in a flop per entry, computed from the entries that stay.
  The departure select is one AND-OR level shallower.
- The tracker keeps the entry to allocate next and its ready flag in flops,
  prepared from the valid bits, with the allocation and release only steering
  the last mux.
- The flow repairs timing once after detailed placement.

These went into ``place-2``.
