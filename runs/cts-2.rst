Second clock tree: gated branches balanced, long wires buffered
==============================================================

Run ``cts-2`` built the clock trees on the placement of ``place-4`` (commit
``9873e75``) with ``make cts``, with three changes to the stage's hook
``post_cts.tcl``:

- a chain of BUFx4 in front of the clock pin of each clock gate whose
  registers were clocked early on average, towards the median of the ungated
  registers;
- ``repair_design -max_wire_length 50`` ahead of timing repair, for the bus
  plan's repeater spacing;
- the setup check from ``scan_en`` cut from the repair on, and left cut in the
  SDC that the stage writes, so that the reports show the functional paths.

What the records of ``cts-1`` got wrong
---------------------------------------

A reading of the ``cts-1`` database in OpenSTA, with the slow corner's
Liberty and placement parasitics, showed that its -338.7 ps came from
``scan_en`` into the scan enables (SE) of the flops and clock gates: paths
that sign-off never times at the functional period (functional mode holds
``scan_en`` at 0, shift mode runs at the tester's period). With ``scan_en``
held at 0 the same database gave -46.7 ps (TNS -653 ps). The registers behind
the clock gates were not 260 ps early: the 199 ps in the ``cts-1`` record is
the clock gates' own clock pins, which sit at the top of the gated branches.
The spread of the registers' clock arrivals at the slow corner was::

  ungated registers (4,561)   412 to 459 ps, median 428 ps
  gated registers (18,604)    352 to 464 ps, median 408 ps
  clock gates' clock pins     193 to 361 ps
  SRAM clock pins             435 to 498 ps

so the gated branches were up to 76 ps early, and the worst functional path
ran from an SRAM (clocked at 435 ps) into the H4 registers of port 1 (clocked
at 320 ps on the capture side).

Result
------

The stage took 22 minutes on 8 threads. Its own report, functional setup
only:

=================== ============================ ============================
Corner              Before repair                After repair
=================== ============================ ============================
slow, setup         (scan_en not yet cut)        WNS -37.9 ps, TNS -1,736.8 ps
slow, hold          WNS -63.9 ps                 WNS -50.4 ps
fast, hold          WNS -64.1 ps                 WNS -46.2 ps
=================== ============================ ============================

- The balance put 61 buffers in front of 192 clock gates, and left the gated
  branches' means at 416 to 468 ps.
- The long-wire repair inserted 6,239 buffers on 4,259 nets (+3.2% area).
- Hold repair found 15,328 endpoints failing and inserted 18,070 buffers;
  2,274 still failed, with 124 setup endpoints. Cell area 26,506 um2, 65% of
  the core.

Two findings from reading the result:

- Setup repair swapped the top buffers of the clock gates' tree to SLVT
  (``clkbuf_0_core_clk`` and the two below it), which moved the gated
  branches up to 40 ps earlier than the balance had left them: afterwards
  their means were 374 to 450 ps. The worst path again ran from an SRAM into
  the H4 registers of port 0, clocked at 348 ps.
- Nearly all hold failures were on scan shift paths (SI pins). The chains were
  stitched by location after global placement, before any tree existed, and
  19,204 of the 23,251 shift paths joined flops on different leaves of the
  tree. Each such path carries two whole branches' skew and on-chip
  variation. Restitching each chain in order of its flops' leaves, on this
  database, left 2,820 such paths, and 1,176 failing hold endpoints with
  none of the 18,070 hold buffers in the shift paths.

Next: keep the tree's cells out of repair, reorder the chains by leaf after
the tree, and run the stage again (``cts-3``).
