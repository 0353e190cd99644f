Interface of quad_agent
=======================

The agent takes request headers from four port controllers on the west edge,
routes each one by its port's HDM decoders or bus-number table, checks it
against the port's peer-rights table and sends it east toward the crossbar with
a 12-bit destination PBR ID. Completions for redirected requests come back from
the east and are rewritten to the original requester. This page gives what is
seen at the pins and in the registers. Field positions are those of
``rtl/agent_pkg.sv``.

Clocks and resets
-----------------

================ ======================= ==========================================
Port             Clock                   Notes
================ ======================= ==========================================
``core_clk``     core, 943 ps            every datapath, table and queue
``mgmt_clk``     mgmt, 4.0 ns            register port only, asynchronous to core
``core_rst_n``   asynchronous assertion  released through a core synchronizer
``mgmt_rst_n``   asynchronous assertion  released through a mgmt synchronizer
================ ======================= ==========================================

In scan shift both clocks are driven at 100 MHz, ``test_mode`` is 1 and the
reset synchronizers are bypassed.

Per-port channels
-----------------

N is the port number, 0 to 3. Every signal below is sampled or driven on the
rising edge of ``core_clk``.

======================== ===== ====== =================================================
Port                     Dir   Width  Meaning
======================== ===== ====== =================================================
``west_hdrN_valid``      in    1      header transfer
``west_hdrN_data``       in    160    request header
``west_hdrN_credit``     out   5      credit pulses: bit c returns the dedicated credit of
                                      class c, bit 4 returns one shared credit
``west_cplN_valid``      out   1      completion transfer
``west_cplN_data``       out   128    completion
``west_cplN_credit``     in    1      one completion credit from the port controller
``east_hdrN_valid``      out   1      header transfer
``east_hdrN_data``       out   160    header, rewritten as below
``east_hdrN_dest``       out   12     destination PBR ID
``east_hdrN_flags``      out   4      [0] redirected, [1] translated, [2] decode miss,
                                      [3] ID-routed
``east_hdrN_credit``     in    4      one crossbar credit pulse for class c on bit c
``east_cplN_valid``      in    1      completion transfer
``east_cplN_data``       in    128    completion
``east_cplN_credit``     out   1      one completion credit pulse to the crossbar
======================== ===== ====== =================================================

Header format
~~~~~~~~~~~~~

============ ========= ==========================================================
Bits         Field     Meaning
============ ========= ==========================================================
[1:0]        class     0 CXL.mem Req, 1 CXL.mem RwD, 2 CXL.io posted (P),
                       3 CXL.io non-posted (NP)
[2]          idroute   CXL.io request routed by ID. Ignored (taken as 0) for
                       CXL.mem classes
[3]          shared    the sender spent a shared credit for this header
[7:4]        opcode    CXL.mem opcode. Opcode 1 expects two responses, every
                       other opcode one. Not read for CXL.io
[59:8]       address   52-bit host physical address. An ID-routed TLP carries
                       its target bus number in address bits [23:16], which
                       are header bits [31:24]
[71:60]      source    source PBR ID
[87:72]      requester requester ID
[103:88]     tag       tag
[113:104]    length    length in DW
[121:114]    byte      last and first byte enables
             enables
[137:122]    handle    payload handle
[159:138]    attr      attributes, passed through unchanged
============ ========= ==========================================================

Completion format
~~~~~~~~~~~~~~~~~

============ ========= ==========================================================
Bits         Field     Meaning
============ ========= ==========================================================
[11:0]       dest      destination PBR ID
[27:12]      requester requester ID
[43:28]      tag       tag
[44]         io        CXL.io completion, else CXL.mem response
[47:45]      status    CXL.io completion status, 0 is successful
[59:48]      bcount    CXL.io byte count remaining, 1 to 4095, with 0
                       standing for 4096
[69:60]      length    CXL.io data length in DW, 0 for a completion without data
[76:70]      laddr     CXL.io lower address
[92:77]      handle    payload handle
[127:93]     attr      attributes, passed through unchanged
============ ========= ==========================================================

Header routing
--------------

Each port has ``DECODERS`` HDM decoders (4 in this build), numbered from 0.
A decoder holds a base and a size in 256 MB units, an enable, an interleave
ways code and a granularity code ``g`` (interleave granularity 256 B shifted
left by ``g``, so 0 to 6 give 256 B to 16 KB). Write ``g`` at most 6.

For an address-routed header (any CXL.mem header, and a CXL.io header with
idroute 0), with ``A`` the 52-bit address and ``U = A[51:28]``:

- A decoder hits when it is enabled and ``base <= U < base + size``
  (unsigned, 25-bit sum). Of several hits, the lowest-numbered decoder wins.
- Ways codes: 0, 1, 2, 3, 4 are 1, 2, 4, 8, 16 ways (``k`` = 0 to 4, 3 times
  absent); 8, 9, 10 are 3, 6 and 12 ways (``k`` = 0, 1, 2, times 3). Any other
  code is taken as 1 way.
- Way index, with ``s = 8 + g``. For 2^k ways, ``way = A[s+k-1:s]``. For
  3 x 2^k ways, ``way = (A[51:s+k] mod 3) * 2^k + A[s+k-1:s]``.
- Target-table row: ``decoder * 16 + way`` (7 bits).
- DPA, for CXL.mem only, with ``O = A - base * 2^28`` (52 bits):
  ``Q = O[51:s+k]``, divided by 3 (floor) for 3 x 2^k ways;
  ``DPA = ((Q << s) | O[s-1:0]) + offset * 2^28``, modulo 2^52, where
  ``offset`` is the target entry's DPA offset.
- The settings of the hit decoder are captured with the header when it is
  decoded. A commit that lands while the header is in the pipeline does not
  change its route or its DPA.

An ID-routed CXL.io header reads the bus-table row given by its bus number
``A[23:16]``.

Target-table entry (64 bits): [11:0] PBR ID, [35:12] DPA offset in 256 MB
units, [36] valid. Bus-table entry (32 bits): [11:0] PBR ID, [12] valid.

A header misses when no decoder hits, when the selected target entry has valid
0, or, ID-routed, when the bus entry has valid 0. The target PBR ID ``T`` is
the entry's PBR ID.

Peer rights
~~~~~~~~~~~

The rights table has 256 rows of 128 bits. The eight right bits of PBR ID
``T`` are bits ``[8*T[3:0]+7 : 8*T[3:0]]`` of row ``T[11:4]``. A header of
class ``c`` needs right bit ``idroute * 4 + c`` to be 1. A miss needs no
rights check.

Rewrite
~~~~~~~

================ ============================= ==================================
Outcome          When                          East header
================ ============================= ==================================
forwarded        hit and right bit 1           dest ``T``. CXL.mem: address field
                                               holds the DPA, flag translated.
                                               Otherwise the header is unchanged
redirected       right bit 0, or a miss        dest HOST_ID, source field
                                               AGENT_ID, address field the
                                               original HPA, flag redirected
                                               (and decode miss on a miss)
================ ============================= ==================================

A redirected header takes HOST_ID into its dest and AGENT_ID into its source
field in the cycle in which it departs the ordering queue (H6 without
contention), so it carries the values written last before it departs.
A redirected non-posted header (class Req, RwD or NP) also takes a tracker
entry E when it leaves, and its tag field becomes
``{9'b0, generation, E[5:0]}``. A redirected posted header keeps its tag and
takes no entry. Flag ID-routed is the header's idroute bit for CXL.io, else 0.

Ordering and flow control
-------------------------

West header credits are end to end. There are 16: one dedicated credit per
class and 12 shared. The sender spends the dedicated credit of a class when it
holds it, and otherwise a shared one, and marks the header's shared bit
accordingly. The credit goes back on ``west_hdrN_credit`` when the header
leaves the east pins: bit c for a dedicated credit of class c, bit 4 for a
shared one. A header sent without a credit is a protocol error and its outcome
is undefined.

Headers wait in a 16-entry ordering queue per port. A queued header may leave
when all of these hold:

- its class has a crossbar credit (one per ``east_hdrN_credit`` pulse, counted
  from 0 after a core reset). A pulse in cycle x lets a header depart in cycle
  x + 2, so that it is valid at the east pins in cycle x + 3. The crossbar
  gives at most 31 pulses of a class beyond the headers of that class that it
  has received;
- it is no NP with an older P queued on the same port;
- it is no Req or P with an older redirected RwD or redirected P queued;
- if it is a redirected non-posted header, a tracker entry is free and the
  tracker is enabled (CONTROL bit 0).

Of those that may leave, the oldest leaves, at most one per cycle. Without
contention a header valid at the west pins in cycle 0 is valid at the east pins
in cycle 7, a header latency of 7 cycles (section "Latency at the pins").

P headers leave in the order they arrived. A Req, RwD or NP can pass an older
redirected header of its own class that waits for a tracker entry or for the
enable.

Completions
-----------

A completion whose dest is the port's AGENT_ID and whose tag has bits [15:7]
zero is looked up in the tracker at entry ``tag[5:0]``. Every other completion
passes unchanged. The entry matches when it is valid and was allocated under
generation ``tag[6]``. A matching completion leaves west with dest, requester
and tag set to the values saved at allocation. A completion that looks up and
does not match is dropped, counted in DROPPED, and its credit is returned on
``east_cplN_credit``.

A matching completion releases the entry under the rule of the request's
class, which is saved at allocation. The completion's io bit is not read for
this.

- CXL.io (NP): a completion with length 0, or with status other than 0, or
  with bcount other than 0 and ``bcount <= 4 * length - laddr[1:0]``
  (unsigned).
- CXL.mem (Req or RwD) with opcode 1: the second matching response.
- CXL.mem with any other opcode: the first matching response.

For opcode 1 the agent keeps a first-response bit per entry in flops beside
the valid bit, not in the tracker register file. The bit is cleared when the
entry is allocated and set by the first response, and it is read with the
valid bit, so a second response directly behind the first releases the entry.

A bcount of 0 stands for 4096 bytes, which no single completion carries, so it
never releases by count. A redirected read of 4 KB that is answered by several
completions keeps its entry until the completion that carries the last bytes.

A completion valid at the east pins in cycle 0 is valid at the west pins in
cycle 5, a completion latency of 5 cycles (section "Latency at the pins"). Each
pulse on ``west_cplN_credit`` is passed on to
``east_cplN_credit``. A pulse that meets a drop credit in the same cycle waits
and goes out in a later cycle, so none is lost.

Register port
-------------

=============== ===== ====== ===========================================
Port            Dir   Width  Meaning
=============== ===== ====== ===========================================
``reg_req``     in    1      request, held until ``reg_ack`` rises
``reg_write``   in    1      1 for a write, held with ``reg_req``
``reg_addr``    in    16     ``{port[1:0], space[2:0], index[10:0]}``
``reg_wdata``   in    32     write data, held with ``reg_req``
``reg_ack``     out   1      acknowledge, held until ``reg_req`` falls
``reg_rdata``   out   32     read data, valid while ``reg_ack`` is 1
=============== ===== ====== ===========================================

The handshake is four-phase. The master raises ``reg_req`` with the other
inputs stable, the agent raises ``reg_ack``, the master lowers ``reg_req`` and
the agent lowers ``reg_ack``. The master starts the next access only after
``reg_ack`` is low. Every address is acknowledged. An unmapped read returns 0
and an unmapped write does nothing. Bits above a port or decoder register's
field read 0 and ignore writes. An index with a bit set above those that its
space lists is unmapped.

Register spaces
~~~~~~~~~~~~~~~

======= ========= ================================================================
Space   Name      Index
======= ========= ================================================================
0       port      0 AGENT_ID [11:0]; 1 HOST_ID [11:0]; 2 CONTROL; 3 DROPPED
                  [31:0], read only, saturating; 4 GENERATION [0], read only
1       decoder   ``{decoder[3:0], field[2:0]}``: field 0 base [23:0], field 1
                  size [23:0], field 2 control {granularity [7:5], ways [4:1],
                  enable [0]}. Reads return the shadow copy
2       target    ``{word, row[6:0]}``: word 0 is bits [31:0] of the entry and
                  word 1 bits [63:32]
3       bus       ``row[7:0]``
4       rights    ``{row[7:0], word[1:0]}``: word w is bits [32w+31:32w]
======= ========= ================================================================

CONTROL bit 0 enables tracker allocation. Writing 1 to CONTROL bit 1 commits
every decoder's shadow copy to its active copy in the same cycle. It reads as
0. A decoder routes only by its active copy.

DROPPED counts the port's dropped completions. It stops at 2^32 - 1 and is
cleared only by a core reset.

The tables are single-ported SRAMs without a write mask. A write to target word
0, or to rights words 0 to 2, only loads a staging register of the port. A
write to target word 1 writes the whole row from the staging word and the data,
and a write to rights word 3 writes the whole row from staging words 0 to 2 and
the data. A bus-table write writes its row. A table read reads the row.
The target staging word and the three rights staging words are separate
registers, and their contents after a core reset are undefined.

A table access rides an empty slot of the port's lookup pipeline. While it
waits, the port holds back the west credit returns. The sender then runs out
of credits, the first cycle without a west header carries the access, and the
held credits go back afterwards, one per bit per cycle. Every register access
is acknowledged within 63 core cycles plus four mgmt cycles of ``reg_req``
rising (60 core cycles in the core half, three to cross into it and four mgmt
cycles back), under any traffic.

Latency at the pins
-------------------

A latency is a count of rising edges of ``core_clk``. Edge 0 is the edge at
which the agent samples the transfer at its input pin, the edge that ends
cycle 0. Edge n ends cycle n. The count runs from edge 0, which is not counted,
to the edge at which the receiver samples the transfer at the output pin,
which is counted.

========== ============================ ============================ ====== =====
Latency    Taken at                     Leaves at                    Cycles Bound
========== ============================ ============================ ====== =====
header     ``west_hdrN_valid``, edge 0  ``east_hdrN_valid``, edge 7  7      9
completion ``east_cplN_valid``, edge 0  ``west_cplN_valid``, edge 5  5      5
========== ============================ ============================ ====== =====

The header figure holds without contention. A header that waits in the
ordering queue for a credit, a tracker entry or an older header leaves later.
Completions never wait, so 5 cycles hold under any traffic.

Bench run ``latency`` sends each class of header alone on every port, forwarded
and redirected, with the responses to the redirected ones. It checks the edge
at which each transfer is taken against the input pins, requires 7 cycles for
every header and 5 for every completion, prints ``FIGURE header_latency`` and
``FIGURE completion_latency`` and fails when either figure exceeds its bound.
The plusargs ``+header_latency_bound`` and ``+completion_latency_bound`` lower
a bound, and with 6 or 4 the run fails.

Pipeline stages and collisions
------------------------------

Stage Hn of a header is cycle n, counted from 0 in the cycle the header is
valid at the west pins. Stage Cn of a completion is counted likewise from the
east pins. A table is read in the stage in which its row address is presented
and latched by the macro. A header departs in H6, the cycle before it is valid
at the east pins, which is cycle 6 only without contention.

===== ===========================================================================
Stage Access
===== ===========================================================================
H2    target table read by an address-routed header with a decoder hit, bus
      table read by an ID-routed header, and a target or bus register access
      in its slot
H3    rights table read by a header with a decoder hit or an ID route, and a
      rights register access in its slot
H6    tracker entry written for a redirected non-posted header that departs
C1    tracker entry read by a completion that looks up (the lookup)
C2    match, rewrite, release or drop, and the first-response bit set
===== ===========================================================================

When two of these meet on one tracker entry E or one table row, the outcome is
as follows.

=================================================== ==============================================
Collision                                           Outcome
=================================================== ==============================================
lookup of E in the cycle E is released, that is     no match. The completion is dropped, counted
directly behind the completion that releases E      and its credit returned
lookup of E in the cycle E is allocated             no match, because the register file returns
                                                    the old row
lookup of E in the cycle after E is allocated       match with the new request, rewritten with its
                                                    saved values
departure that needs an entry in the cycle E is     E is still taken in that cycle. It can be
released                                            allocated from the next cycle on
register write of a table row and a header that     cannot meet. The write takes the slot of one
reads the row                                       header, in the stage where headers read that
                                                    table. Headers ahead of the slot read the old
                                                    row and headers behind it the new row
=================================================== ==============================================

Resets
------

``core_rst_n`` resets the core half of the agent and the partners' channel
ends. The agent takes the reset at the first rising edge of ``core_clk`` after
``core_rst_n`` falls, or at the second when the fall comes close to an edge;
this is edge R. From edge R until the agent's synchronized release, the agent
ignores ``west_hdrN_valid``, ``east_cplN_valid`` and the credit inputs, and
drives every valid and credit output low. After a core reset:

- queues, tracker valid and first-response bits, crossbar credit counters,
  DROPPED, port registers and decoder enables, in both the shadow and the
  active copy, are cleared, the tracker is disabled and the port is not
  configured;
- the tracker generation bit toggles once, at the rising edge after edge R,
  so a completion for a request sent
  before the reset does not match. Resets of both domains that overlap, as at
  power-on, clear it to 0 instead. Two resets that miss each other by less
  than three core cycles may do either;
- table contents and decoder bases, sizes and codes are kept, and are valid
  only if software rewrites them.

Either reset may be as short as one cycle of its own clock.

Cycle 0 is the first core cycle after the synchronized release. It begins at
the second rising edge of ``core_clk`` after ``core_rst_n`` rises, or at the
third when the rise falls close to an edge.

A port hands out no west credit until it is configured, at power-on and after
every core reset alike. It is configured by the first commit (a write of 1 to
CONTROL bit 1) that follows writes of both AGENT_ID and HOST_ID since the
reset, so software writes the IDs, the decoders and their table rows first and
commits last. Cycle k is the cycle in which that commit reaches the port; a
mgmt reset does not change whether a port is configured.

=================== ==========================================================
Cycle               Agent
=================== ==========================================================
0                   samples every channel input, so a header, a completion or
                    a credit pulse in this cycle is taken. Every valid and
                    credit output is still low
c = max(8, k + 4)   one pulse on each of bits 0 to 3 of ``west_hdrN_credit``
                    (8 is ``CREDIT_WAIT_CYCLES``)
c + 1 to c + 12     one pulse per cycle on bit 4, the 12 shared credits
=================== ==========================================================

A waiting table access holds these pulses back like any other credit return.

A register access cut by a core reset is acknowledged, and a read returns 0. A
cut write may or may not have taken effect. An access is cut when the core
half of the bridge does not hold its result by edge R; a read whose result it
holds by then returns that result. An access that reaches the core half of
the bridge at edge R is cut; one that reaches it later while the core is in
reset waits and is carried out from cycle 0 on.

The ends of each channel leave reset at most 4 core cycles apart, and every
credit source waits 8 cycles after its own release before its first credit
pulse, so no credit reaches an end that is still in reset. Software enables
the tracker only once the longest completion lifetime has passed since the
reset, because a second reset brings the generation bit back to its old value.

``mgmt_rst_n`` resets the register port front end. Its synchronized copy in
core resets the core half of the register bridge and drops an access in flight
there. An access that has already left the bridge is still carried out, a
table access in its port's next empty slot with the west credits held until
then, so a write cut by a mgmt reset may or may not take effect. After the
release ``reg_ack`` is 0, and an access can start in the first mgmt cycle
after ``mgmt_rst_n`` rises. Table contents, port registers and decoders are
not affected by a mgmt reset.

Every bench run starts with both resets together, as at power-on. The reset
cases are covered as follows.

============================ ============== =====================================
Reset case                   Bench run      What the run does
============================ ============== =====================================
both at power-on             every run      no west credit before the commit that
                                            configures the port, and every credit
                                            by that commit's acknowledge
core alone                   ``core_reset`` nine core resets with ``mgmt_rst_n``
                                            high. A register read is cut by the
                                            first and by each of six that fall at
                                            0.02 to 0.98 of a cycle and 3 ps
                                            before an edge, and the generation is
                                            read after each. A commit after one
                                            ID alone configures no port
core in mid-traffic          ``core_reset`` headers, completions and credits on
                                            every port, through the synchronizer
                                            and with it bypassed, and the state
                                            after reset checked. A header sent
                                            in reset leaves forwarded once the
                                            port is configured, and a redirected
                                            NP that waits for the tracker leaves
                                            with the HOST_ID written meanwhile
core, first cycle after      ``core_reset`` a crossbar credit in cycle 0 is taken
                                            and one in the cycle before ignored;
                                            with the synchronizers bypassed, one
                                            two cycles sooner is taken. A
                                            register write that waits over the
                                            reset lands from cycle 0 on
mgmt alone                   ``mgmt_reset`` two mgmt resets with ``core_rst_n`` high
mgmt in mid-traffic          ``mgmt_reset`` a table write and a rights read cut
                                            under header traffic on every port
mgmt, first cycle after      ``mgmt_reset`` a read raised in the first mgmt cycle
                                            after the release, with ``reg_ack``
                                            low there
============================ ============== =====================================

In ``make bench``, which runs Verilator on the kit's cell models, both runs
fail. Verilator lets the second flop of each reset synchronizer take the first
one's new value on the same edge, so the release comes a cycle early. Both runs
pass in ``make bench-icarus``, the same bench in Icarus Verilog on the same
models.

Test pins
---------

=================== ===== =============================================
Port                Dir   Meaning
=================== ===== =============================================
``scan_en``         in    shift enable, also the clock gates' test enable
``test_mode``       in    bypasses the reset synchronizers
``scan_in[7:0]``    in    chain inputs
``scan_out[7:0]``   out   chain outputs, 0 in the RTL, rewired by scan
=================== ===== =============================================

In the functional mode ``scan_en`` and ``test_mode`` are 0.
