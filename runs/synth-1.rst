First synthesis and the decoder count
=====================================

Run ``synth-1`` synthesized the RTL of commit ``1660c73`` at ``DECODERS`` = 4,
the lowest setting, on the flow's slow corner with LVT cells (SLVT held back).
The flat netlist that the flow places counted 71,215 cells, with 16 macros and
23,090 flops. A second synthesis of the same RTL with the hierarchy kept
(``make unit-count``) counted 76,654, because no logic is shared across unit
boundaries there. Its count per unit, summed over the four ports:

=================== ========= =======
Unit                Instances Cells
=================== ========= =======
ordering queue      4         30,008
HDM decoders        16        9,328
lookup and rights   4         7,196
completion path     4         6,256
decode select       4         4,836
redirect tracker    4         4,630
divide by three     4         2,952
rewrite             4         2,623
ingress             4         2,372
age matrix          4         2,156
port registers      4         1,474
modulo three        8         976
register bridge     1         748
config network      1         545
other glue          --        554
total                         76,654
=================== ========= =======

The plan asked for the first count at 8 decoders. We synthesized 4 first, and
counted 8 afterwards (run ``decoders-8``, the RTL of commit ``d447fa6``): 80,636
cells, against 72,055 at 4 on the same RTL, so one decoder costs about 540
cells in the flat netlist (583 with the hierarchy kept). The plan's rule sets ``DECODERS`` within 4 to 12
to come nearest 50,000 cells. At 4 the count is already 21,215 cells over, so
the rule gives 4, and ``DECODERS`` stays at 4. The ordering queues alone hold
30,008 cells (16 headers of 180 bits per port in flops), which is the cause of
the overrun. Following the plan's sizing rule, the planned size is corrected to
about 71,000 cells at 4 decoders, and the design is neither padded nor cut.
The specification's cell limit of 100,000 is met.

Later synthesis runs of the timing fixes (``place-2`` and ``place-3``) counted
72,055 cells and 23,246 flops, the flops added being the queue's ordering flags
and the tracker's next-entry register.
