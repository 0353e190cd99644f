Design review of quad_agent
===========================

Before design work started, reviewers who had no part in the plan read it
together with the requirements and nothing else. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults that
they could show with a failing case. The plan was fixed, and a second review of
the fixed plan and the interface followed in the same way. The rows DR-1 to
DR-12 come from the first review, DR-13 is the finding that was not taken, and
R2-1 to R2-6 come from the second review.

Bench runs are named by their test, and runs records by their title.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A redirected 256 B read is answered by split completions with one tag.
       The first frees tracker entry 5, a new redirected request takes entry 5,
       and the second completion is rewritten to the new requester.
     - high
     - The tracker keeps 64 valid bits in flops. An entry is released only by
       the last completion of its request, and a completion that finds an
       invalid entry is dropped, counted and its credit returned. A 4 KB read
       answered by several completions keeps its entry, because bcount 0
       stands for 4096 and never releases by count ("Interface of quad_agent",
       section "Completions").
     - Bench run ``test=tracker``, with the release cases, one of which is a
       completion of one DW with bcount 0 that must not release.
   * - DR-2
     - A requester has tag 5 outstanding to a device while one of its
       redirected requests gets entry 5. Completions from the device and from
       the host arrive with the same requester and tag.
     - high
     - A redirected request leaves with AGENT_ID as its source, and only
       completions addressed to AGENT_ID are looked up.
     - Bench run ``test=tracker``.
   * - DR-3
     - During a core reset alone the port controller keeps its 16 credits and
       sends into a block in reset. The crossbar keeps its credit view while
       the agent's counters restart at zero, and completions in flight vanish
       with their credits.
     - high
     - The core reset also resets the partners' channel ends, and credits are
       granted only after the synchronized release. The generation bit drops
       stale completions, and completion credits pass straight through.
     - Bench run ``test=core_reset``.
   * - DR-4
     - A mgmt reset alone while a table write waits in the core half of the
       bridge. After release the core half finishes the old write and its
       acknowledge is taken for the next access, which is lost.
     - high
     - A synchronized copy of the mgmt reset in core resets the core half of
       the bridge and drops its pending access.
     - Bench run ``test=mgmt_reset``.
   * - DR-5
     - Under the sustained workload the sender never runs out of credits, so
       no empty slot reaches the lookup pipeline and a table write never
       completes.
     - medium
     - The ingress holds back west credit returns while an access waits, and
       the first empty cycle carries it. The interface states a bound of 60
       core cycles plus the crossings.
     - Bench run ``test=registers``, which checks the bound during full-rate
       traffic.
   * - DR-6
     - A decoder changes from 3 ways over rows 32 to 34 to 16 ways over rows
       32 to 47. In any order of the row writes and the commit, some request
       reads a row of the other layout and reaches the wrong device.
     - medium
     - The commit is port-wide. Software programs a spare decoder and its rows
       and swaps the two decoders in one commit.
     - Bench run ``test=swap``.
   * - DR-7
     - With the plan's own counts the west fifth of the block held about 78%
       cell density and the east region about 81%, against a 56% average.
     - high
     - The completion queues were removed. Each region's width is derived from
       its own cell area at no more than 60% local density, which gives about
       60, 150 and 80 um.
     - The density of each region in the runs records "First placement"
       (51.0%, 43.2% and 44.1%) and "Core reset out of the departure select"
       (52.0%, 39.8% and 46.1%), and the floorplan check, which fails a
       region above 60%.
   * - DR-8
     - The outline was sized from the synthesized area before the swap to scan
       flops, so placement would start near 63% and not 56%.
     - medium
     - The outline is sized from the netlist as it enters placement, with scan
       flops in and no repair buffers.
     - The utilization in the runs record "First placement" (56.0% at the
       start, 58.4% placed) and the floorplan check, which holds the start to
       56% within one point.
   * - DR-9
     - Above 8 decoders the target tables become 256x64, and four of them in a
       column are 168 um tall against a macro array of 86 um.
     - medium
     - Not built. The RTL supports 4 to 8 decoders, and elaboration stops at
       any other count, so no 256x64 target table is used.
     - ``make decoder-range``, which elaborates 3, 4, 8, 9 and 12 decoders,
       and the floorplan check script (``flow/scripts/check_floorplan.tcl``)
       at the chosen count of 4 decoders, where the target tables stand in one
       column.
   * - DR-10
     - A fallback that latched the tracker address at the east pins needed the
       trackers within 30 um of the edge, but they sit about 50 um in. The
       tracker column also cut the M2 and M4 channels of each band.
     - low
     - The fallback was dropped, because C3 to C4 fits in a cycle. The bus plan
       takes each band over the tracker column on M6.
     - The bus plan check, which runs after routing. Routing has not been
       reached yet, so this row is still open.
   * - DR-11
     - The plan asked for the target, bus and rights tables within 100 um, but
       its own array puts one rights pair about 110 to 135 um from the target
       column while the path still has slack.
     - low
     - The H3 path is held to its slack on the placed design, not to a
       distance.
     - The H3 slack in the placement runs records: -26.4 ps out of the rights
       tables in "First placement" before any repair, and 1.7 ps in "Core
       reset out of the departure select" after repair.
   * - DR-12
     - The reset synchronizers named a flop that the kit lacks, and the
       platform lists the scan flops and clock gates as don't-use cells.
     - low
     - The synchronizers use ``DFFASRHQNx1``. The flow lifts the don't-use
       entries for ``SDF*`` and ``ICG*``.
     - ``make lint``, which reads the kit's cell models, and the floorplan
       check script, which holds the scan chains.
   * - DR-13
     - Our estimate of about 62,000 cells at 8 decoders means the sizing rule
       will pick 4 decoders, which halves decode capacity while the queues
       that cause the excess stay.
     - medium
     - Not taken. The requirements accept 4 to 12 decoders and ask for the
       count nearest 50,000, so the rule stands. If the count is still off,
       the planned size is corrected and the design is neither padded nor cut.
     - The cell count and the chosen value in the runs record of the first
       synthesis.
   * - R2-1
     - A redirected request that had hit a decoder reached the host with the
       DPA in its address field.
     - high
     - The HPA travels with the header to H5, and a redirected header leaves
       with it.
     - Bench runs ``test=rights`` and ``test=decode``.
   * - R2-2
     - CXL.io completions with an error status, without data, or for part of a
       word never released their tracker entry, so entries leaked until the
       tracker was full.
     - high
     - The release rule of "Interface of quad_agent", section "Completions",
       covers every CXL.io case.
     - Bench run ``test=tracker``.
   * - R2-3
     - The agent could not tell whether a header had spent a dedicated or a
       shared credit, so it returned credits to the wrong pool.
     - high
     - Header bit 3 marks a shared credit, and the departure returns the
       credit to the pool that was spent.
     - Bench run ``test=ordering`` and ``make model``.
   * - R2-4
     - A decoder commit landed while a header was in the pipeline, so the
       header was routed and translated with a mix of old and new settings.
     - high
     - The hit decoder's settings are captured in H1 and travel with the
       header.
     - Bench run ``test=swap``.
   * - R2-5
     - When the two ends of a channel left reset some cycles apart, the first
       credits reached an end still in reset and were lost.
     - high
     - The ends leave reset at most 4 core cycles apart, and every credit
       source waits 8 cycles after its own release before its first pulse.
     - Bench run ``test=core_reset`` and ``make model``.
   * - R2-6
     - After two core resets the generation bit was back at its old value, and
       a completion from before the first reset matched a new entry.
     - high
     - The tracker comes out of reset disabled. Software sets the tracker
       enable bit only after the longest completion lifetime has passed.
     - Bench run ``test=core_reset`` and ``make model``.
