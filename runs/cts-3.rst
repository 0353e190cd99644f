Third clock tree: tree kept from repair, chains reordered by leaf
==================================================================

Run ``cts-3`` built the clock trees on the placement of ``place-4`` (commit
``9873e75``) with ``make cts``, with the stage of ``cts-2`` and two changes
that its findings called for:

- after the gated branches are balanced, each scan chain is put in order of
  the leaf nets that clock its core flops (``scan_reorder.tcl``); a chain
  keeps its flops, its head and its last flop;
- the tree's buffers are marked do-not-touch before any repair, so that setup
  repair can no longer swap them to SLVT. The clock gates are not marked,
  since the repair could then not buffer their enables: the first attempt
  stopped with RSZ-3006 on a queue entry's enable.

The stage took 20.5 minutes on 8 threads; the hook 19.5 of them, of which
setup repair 11.6 and hold repair 3.1.

Result
------

- Balance: median of the ungated registers 427.9 ps; 61 buffers in front of
  192 clock gates; the gated branches' means at 416.2 to 468.3 ps.
- Scan reorder: 21,156 scan inputs moved; shift paths between two leaves fell
  from 19,204 to 2,820.
- 4,390 tree buffers kept from repair; 6,402 buffers on 4,343 long nets.
- Setup repair ended at -5.3 ps (TNS -30.3 ps, 9 endpoints).
- Hold repair found 3,994 endpoints failing (15,328 in ``cts-2``) and
  inserted 10,632 buffers (18,070 in ``cts-2``).

The stage's own report after repair, functional setup only:

=================== ================================
Corner              After repair
=================== ================================
slow, setup         WNS -31.6 ps, TNS -186.8 ps
slow, hold          WNS 8.7 ps
fast, hold          WNS -2.0 ps, TNS -2.5 ps
=================== ================================

with 36 setup and 2 hold endpoints failing, a cell area of 25,984 um2 and 64%
of the core. Setup lost 26 ps between the end of setup repair and the end of
hold repair, to the hold buffers. The routing stage repairs again after global
routing. This database went on to routing (``route-1``).

Checks on this database
-----------------------

- ``make scan-sim SCAN_DB=build/flow/results/4_cts.odb`` shifted through the
  restitched chains of this database, hold buffers included, and passed:
  8 chains, 23,246 flops (2,906 in six chains, 2,905 in two), chains 6 and 7
  inverted as traced, 3,098 shift cycles.
- ``make check-floorplan CHECK_DB=build/flow/results/4_cts.odb`` failed one
  item: the west region at 61.1% cell density against 60% (array 47.5%,
  east 53.6%). The SLVT share was 5.6% of 99,453 cells, and every other item
  passed.
