First clock tree
================

Run ``cts-1`` built the clock trees on the placement of ``place-4`` (commit
``9873e75``) with ``make cts``, the clock-tree stage as it stood at commit
``e36f724`` plus the fix for the tree builder's dummy loads that lands with
this record. The stage took 11 minutes. The SRAM clock pins were taken off the tree before the
build and hung on a buffer beside the nearest leaf of the register tree after
it. The port budgets were read again against the built tree, and setup and
hold were then repaired. It failed: the stage's own report in functional mode
gave

=================== ============================ ============================
Corner              Before repair                After repair
=================== ============================ ============================
slow, setup         WNS -320.9 ps, TNS -82.9 ns  WNS -338.7 ps, TNS -30.8 ns
slow, hold          WNS -75.9 ps                 WNS -68.0 ps
fast, hold          WNS -59.3 ps                 WNS -47.5 ps
=================== ============================ ============================

with 14,301 hold buffers inserted and 649 setup and 2,501 hold endpoints still
failing. The tree itself is the cause::

  Clock core
   458.31 source latency u_port2.u_lookup.tables.h3_valid$_SDFF_PP0_/CLK ^
  -199.33 target latency u_port2.u_lookup.east_rewrite.h4_gate.gate_cell/CLK ^
  --------------
   288.98 setup skew

Registers on ungated branches were clocked up to 460 ps after the source,
while the clock gates' inputs, and so the registers behind them, were clocked
about 200 ps after it. The SRAMs were at 465 to 498 ps. The builder balanced
the gated branches against the ungated ones only coarsely, and the 260 ps
between them went straight into setup on paths into gated registers and into
hold on paths out of them. The same pattern showed in trial runs of the stage
on an earlier placement.

Next steps: balance the gated branches with the tree builder's level
balancing, or give the clock gates their own insertion so that they sit at the
depth of the registers they feed; build the core tree with fewer levels
(registers at 460 ps is about twice the insertion that 52,000 cells reached
elsewhere on this kit); and judge the result at this stage before routing.
Routing has not been run on this design.
