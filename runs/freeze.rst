RTL freeze
==========

The RTL of ``quad_agent`` is frozen at commit ``9873e75``, the last commit
that changed ``rtl/`` or ``macros/``. The clock tree, routing and sign-off
stages of this session changed no RTL: what ``cts-1`` to ``cts-3`` found was
mended in the flow's hooks. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit and in
``runs/``.

Outline
-------

The outline is fixed by ``flow/scripts/outline.tcl`` from the synthesized
netlist, at a start utilization of 56% (the plan's rule) and a 2:1 aspect
ratio. The figures below are those of ``place-4`` (the floorplan stage's log
and its database ``2_floorplan.odb``):

================================= =========================================
Figure                            Value
================================= =========================================
standard cells, flops at the      13,256.4 um2
area of their scan twins
SRAM and register-file macros     9,403.3 um2 (16)
start utilization                 (13,256.4 + 9,403.3) / 40,469.7 = 56.0%
core                              283.878 x 142.560 um = 40,469.7 um2,
                                  from (2.160, 2.160) to (286.038, 144.720)
die                               288.198 x 146.880 um = 42,330.5 um2,
                                  a core margin of 2.16 um
================================= =========================================

The core height is a whole number of row pairs and its width a whole number
of sites, so the outline comes out a little above the area that 56% alone
would give. The utilization after placement repair was 58.2%, and 64% after
the clock tree and its repairs (``cts-3``).
