Sixth clock tree: splitting the wide nets of the gated trees
==============================================================

The clocks check of ``signoff-2`` found 228 clock pins below the clock
gates at up to 195 ps of slew at TT, against 60, and the gated branches
arrived up to 563 ps against about 430 for the ungated registers. A session
on the tree that the builder alone made on the placement of commit
``b15b85d``, before any hook of the stage changed it, counted the nets that
drive register clock pins (slew estimated with clock wires at 40 ohm/um):

=================== ====== =========== ========== ================
Leaf nets           Count  Half         Loads      Slew at SS,
                           perimeter,   (median,   estimated
                           median, max  max)       (median, max)
=================== ====== =========== ========== ================
below a clock gate  1,741  23.7, 123.8  10, 25     23.1, 112.9 ps
ungated             403    10.1, 60.3   12, 18     20.5, 34.1 ps
=================== ====== =========== ========== ================

Every gated leaf net is driven by a BUFx12 of the tree builder, so the
builder does buffer below the gates, but it ignores the cluster diameter
there. 474 gated leaf nets are wider than 30 um and 90 have more than 16
loads.

Three ways of splitting them
----------------------------

Each was built on the same placement, with the rest of the clock-tree stage
unchanged, and judged at the stage's end or at global route.

- ``cts-6a``: every leaf net below a gate split into groups of at most 8
  registers within 20 um, each group behind a new BUFx4 at its centre, and a
  gate with more than one such buffer upsized to ICGx4. It split 1,455 nets
  into 3,563 groups and upsized 172 gates. The added stage made the gated
  branches late: their means ran from 416.5 to 493.7 ps against a median of
  428.0 ps for the ungated registers, and the balancing step can only delay
  a branch. Stopped during setup repair.
- ``cts-6``: leaf nets below a gate that are wider than 30 um or have more
  than 16 loads are split into groups of at most 12 registers within 24 um.
  The leaf buffer keeps the first group, moved to its centre, and a copy of
  it on the same input drives each other group, so no stage is added. It
  split 460 nets with 770 copies. This is the tree of ``route-4``.
- ``cts-7``: as ``cts-6``, but on every net of the gated trees, top down,
  with more than 16 loads or more than 4 loads over 30 um. Global route
  of ``cts-6`` had shown a net inside one gate's tree that drove 19 leaf
  buffers with 61 fF, whose farthest leaf came 80 ps later than estimated.
  It split 571 nets with 1,023 copies. Rejected, see below.

Results
-------

================================= ================== ==================
Figure                            ``cts-6``          ``cts-7``
================================= ================== ==================
Gated means after balancing       416.6 to 472.2 ps  417.8 to 533.2 ps
Setup after repair, SS            -31.8 ps (TNS      -52.1 ps (TNS
                                  -317, 62)          -741, 89)
Hold after repair, SS and FF      7.0 ps, -2.3 ps    -9.3 ps, -31.2 ps
                                                     (105 endpoints)
Hold buffers                      6,395              2
Global route overflow             0                  not run
Global route setup, SS            -178.2 ps (TNS     not run
                                  -62,352, 1,507)
Global route hold, SS and FF      -86.5 ps,          not run
                                  -103.9 ps (1,336)
================================= ================== ==================

``cts-4`` had -17.0 ps after repair, and its clean-checkout twin in
``route-3`` reached -243.5 ps setup and an overflow of 66 at global route.

In ``cts-7`` hold repair stopped on a tracker macro's write data pin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.

This is the stop that ended ``cts-5``. Moving each split net's driver to
its group's centre also lengthened the nets above it, so one gated branch
ended 105 ps after the ungated median. The copies stay on the leaf nets.

Where global route of ``cts-6`` still loses
-------------------------------------------

The worst setup path at global route launches from port 1's H3 registers at
603 ps and is captured by the east rewrite at about 436 ps. Along its clock
path, the net of ``clkbuf_1_0_0_u_port1.u_lookup.tables.h3_clk`` (19 leaf
buffers, 61 fF) takes 169 ps to its farthest leaf and that leaf's stage,
against 89 ps estimated with the M5 wire values. The gated trees' inner nets
are the next cause, together with the clock wires' estimate.

The routed scan enables also showed the cause of the electrical miss: a
BUFx24 drives 134 scan-enable pins of port 0's decoders, and is itself fed
by a BUFx2 with 14 loads. At global route those pins see 571 ps of slew.
