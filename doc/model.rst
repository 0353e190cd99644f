Models of the ordering queue and the redirect tracker
=====================================================

The ordering queue, the west and crossbar credits and the redirect tracker
carry the agent's ordering and completion rules. We checked them with two
small Murphi models before writing their RTL. ``make model`` generates each
verifier with rumur, compiles it and runs it, and then runs each model once
more with one rule broken, which must fail with the expected message. It runs
outside CI and installs nothing (apt package ``rumur``).

The rules modelled are those of *Interface of quad_agent*, sections
*Ordering and flow control*, *Completions*, *Pipeline stages and collisions*
and *Resets*. Each model is cut to the smallest size at which requests still
collide.

Message model
-------------

``model/ordering.m`` holds one port at the level of messages. Each rule is one
transfer, and any enabled transfer may come next.

- The port controller holds one dedicated credit per class and a shared pool.
  It spends the dedicated credit first and marks the shared bit.
- The ordering queue departs the oldest eligible header under the spec's
  eligibility rules, and returns the credit to the pool it came from.
- Each class has one crossbar buffer, so its credit counter is 0 or 1.
- The tracker allocates an entry to every redirected non-posted header that
  leaves, only while it is enabled. An entry records its generation and kind,
  and a "first response seen" bit for CXL.mem opcode 1.
- The host answers every redirected request. A CXL.mem opcode 1 request gets
  two responses. A CXL.io request gets one or two completions, and the last
  one is the one whose fields meet the release rule.
- One core reset can strike at any point. It clears the queue, credits,
  tracker valid bits and the enable, toggles the generation, and leaves every
  request sent before it with one completion still to come. The credits are
  then granted again, in the agent once software has configured the port,
  and software enables the tracker.

============================ ======================================
Size                         Value
============================ ======================================
classes                      Req, P, NP
credits                      1 dedicated per class, 1 shared
ordering queue               4 entries
crossbar buffers             1 per class
tracker entries              2
host requests                1 per tag, that is per generation and entry
core resets                  1
============================ ======================================

RwD is left out, because as an older redirected header it blocks exactly what
a redirected P blocks. CXL.mem opcodes that expect one response are left out,
as are completion credits, table accesses, a second reset and software
disabling the tracker.

Pipeline model
--------------

``model/pipeline.m`` advances the whole port by one core cycle per rule. The
rule's parameters are the inputs of that cycle: a west header, the redirect
decision for the header entering H4, the crossbar credit pulses, a completion
from the host and a completion credit from the port controller. A register
access may arrive between cycles.

- H0 to H4 are registers, and the redirect decision is taken in H4. H5 writes
  the queue, and H6 departs the oldest eligible header and allocates the
  tracker entry. A header valid at the west pins in cycle 0 leaves in cycle 7.
- A departing header's credit goes into a pending count per credit bit. Each
  bit sends at most one pulse per cycle, and the sender can spend it from the
  next cycle on.
- A waiting register access holds every pulse back. The first cycle without a
  west header puts the access into H0, and the held credits then drain.
- C0 registers the completion. C1 presents the tracker row address and
  samples the entry's valid bit. C2 rewrites, releases or drops, and C3 and C4
  carry the completion to the port controller's buffer.
- A dropped completion's credit and a pass-through pulse from the port
  controller share ``east_cplN_credit``. When they meet, the drop credit waits.
- The model starts at the agent's synchronized release. The port controller and
  the crossbar leave reset 4 cycles earlier, together with it, or 4 cycles
  later, and each grants its credits 8 cycles after its own release.
- Besides its real completions, the host may send an unexpected one for an
  entry it does not hold. Such a part is never the last one.

============================ ======================================
Size                         Value
============================ ======================================
classes                      P, NP
credits                      1 dedicated per class, 1 shared
ordering queue               3 entries
crossbar buffers             1 per class
completion buffers           2, so completions can run back to back
tracker entries              1, so every allocation reuses it
completions per request      2
============================ ======================================

The two classes keep the NP rule, the redirect barrier on an older redirected
P and the tracker with split CXL.io completions. Req and RwD, CXL.mem
responses, the generation bit, a reset in mid-traffic and a disabled tracker
are left to the message model. The three credits are fewer than the 8-cycle
credit loop, so the sender runs dry even without the credit hold. A run with
the hold removed therefore passed, and the model checks the hold only for lost
credits and the bound on the wait. The liveness proof took longer than the
search, so the pipeline model has safety checks only.

What is checked
---------------

============ ==================================================================
Property     Check
============ ==================================================================
ownership    a valid entry has exactly one live request of its generation, and
             no entry is given out while its previous request still has
             completions to come
data         a matching completion is rewritten with the values saved for its
             own request (pipeline model: read from the row of the current
             allocation), and no completion of a live request is dropped
release      the entry is freed by the last completion and not before
order        no P passes an older P, no NP passes an older P, no Req or P
             passes an older redirected P. P order is a consequence of the
             rules, not one of them
credits      west dedicated and shared, crossbar and completion credits are
             conserved, no header finds the queue full, no completion goes west
             without a credit, and no credit reaches an end in reset
deadlock     rumur's deadlock search in both models. In the message model,
             from every state the queue can drain and the tracker can empty
access       a waiting table access enters H0 within 3 cycles, the number of
             west credits
============ ==================================================================

Results
-------

With rumur 2025.02.02 and 4 threads:

================= =========== ============== ======= ========
Model             States      Rules fired    Time    Result
================= =========== ============== ======= ========
message model     1,030,680   6,872,244      29 s    no error
pipeline model    7,275,573   45,341,736     144 s   no error
================= =========== ============== ======= ========

Each broken rule below must fail with its message, and ``make model`` fails if
it passes or fails for another reason.

======================================== ================================================
Broken rule                              Message
======================================== ================================================
CXL.io entry released on the first part  entry released before the last completion
NP may pass an older P                   NP passed an older P
tracker never enabled                    liveness property "queue drains" violated
no kill of a lookup behind a release     completion matched a released entry
valid bit read in C2, not sampled in C1  completion rewritten with the saved values of
                                         another request
credit wait of 3 cycles                  crossbar credit reached the agent in reset
======================================== ================================================

Findings and decisions
----------------------

Lookup in the cycle of a release
  The three ordering rules do not cover a lookup in the same cycle as a release
  of the same entry. In the counterexample a redirected NP takes the entry, its
  last completion arrives, and an unexpected completion with the same tag
  follows in the next cycle. The second one is looked up in C1 while the first
  releases the entry in C2, so it matches a free entry (and a last part would
  free an entry given out again in the next cycle). We added a fourth rule: a
  completion that looks up entry E in the same cycle as a completion releases E
  does not match. The interface gives it in its table of collisions. Bench
  case: a last completion followed back to back by a completion with the same
  tag, which must be dropped, counted and have its credit returned.

Cycle of the lookup
  We take the lookup to happen in C1, where the tracker row is addressed and
  the valid bit is sampled. The rule on an entry allocated in the same cycle as
  a lookup then covers the macro's read during write. If the valid bit is read
  in C2 instead, a lookup one cycle after an allocation matches but is
  rewritten with the row as it was before the allocation. The interface defines
  the lookup as C1, the cycle in which the row is addressed. The RTL reads the
  valid flops in C2 and ignores an allocation of the same entry made in C1,
  which gives this rule and the previous one together. Bench case: an
  unexpected completion whose lookup falls in the cycle of a redirected NP's
  allocation of that entry (dropped) and in the cycle after (rewritten with the
  new request's saved values).

Second CXL.mem response
  The "second response" release needs a bit per entry that says the first
  response has passed, and the tracker entry fields have no such bit. If it
  were kept in the tracker row, a second response right behind the first would
  read it before the first wrote it, and the entry would never be freed. We
  keep it in flops beside the valid bit, with the same timing, and the
  interface says so in section *Completions*. The pipeline model does not carry
  CXL.mem responses, so this timing is not checked. Bench case: a redirected
  opcode 1 Req answered by two back-to-back responses, after which the entry
  must be free.

Byte count of a 4 KB read
  Found while writing the release rule, not by the checker, which takes the
  CXL.io fields abstractly. ``bcount`` has 12 bits. If it follows PCIe, where 0
  means 4096, the first of two completions of a 4 KB read has bcount 0 and
  frees the entry early. The interface now states that 0 stands for 4096 and
  that bcount 0 never releases by count, and the completion path, the
  reference model and the release cases follow it. Bench case: a release case
  of a one-DW completion with bcount 0, which must not release.

Tracker disabled after reset
  A redirected non-posted header waits while the tracker is disabled, and holds
  its credit. With the tracker never enabled, the queue cannot drain. The
  interface lists the enable among the departure conditions. Bench case: a
  redirected NP sent before the enable, which leaves once it is set.

Order within a class
  A forwarded Req or NP may pass an older redirected header of its class that
  waits for a tracker entry. The rules allow this, and only P keeps its order.
  The interface says so in section *Ordering and flow control*. Bench case:
  tracker exhausted, a redirected NP followed by a forwarded NP, which leaves
  first.

Credit wait after reset
  With partners up to 4 cycles apart, no credit reaches an end in reset with
  the 8-cycle wait, and a wait of 3 cycles fails. The bench case of a header
  and a completion in the first cycle after release covers it.
