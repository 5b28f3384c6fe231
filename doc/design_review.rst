Jird-MVRE design review
=======================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the block's own hazards. Each row gives a failing case, its severity, the fix now in the specification or the reason for none, and the testbench case or run that covers it. Testbench cases are named by the test (``+test=NAME``) and the name that the testbench prints after ``CASE``. The table names the cover, and the runs in runs/ give the results. R16 to R20 come from a second reading of the plan. R21 onward were found while the specification was written against the RTL, the flow scripts and the first synthesis. R28 onward come from a review of the later pipeline changes: the registered issue, the write-back stamp, the delayed store write, line-queue forwarding, the collocated entry check, the queue depths and the gated neighbor store entries. R45 to R52 were found after release 1.0, by working list cases against H.266, reset pins falling between clock edges, the scan constraints and mode decision's request order through the design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16x16 CU has motion a at A1 and b at B1. H.266 clause 8.5.2.3 puts B1 first, so index 0 must be b. A list built from A1 first gives a, and mode decision codes the wrong index.
     - High
     - Spatial candidates are built in the order B1, A1, B0, A0, B2.
     - ``+test=directed``, case ``R1 distinct A1 and B1, index 0 must be B1``
   * - R2
     - A 128x128 CTU is split into four 64x64 CUs. For the last one, B2 must give the first CU's motion, which neither the left column nor the line-buffer frontier still holds. At the CTU top, B2 also shares a bank with B1 when the picture width is a multiple of 16.
     - High
     - A 64-entry above-left store indexed by x - y at 4x4, written from every write-back's bottom row and right column and loaded at CTU start, and a corner register for the above-left CTU.
     - ``+test=directed``, cases ``R2 quad and multi-type-tree splits with only B2 available`` and ``B2 on every diagonal of the above-left store``
   * - R3
     - A 128x64 CU at the CTU top has C0 in the left column of the next CTU and is requested a few cycles after the CTU start, before the fetch has filled that entry. It reads the previous CTU's motion, or X after reset.
     - High
     - A written bit per entry of the next buffer, a request waits for its C0 entry, the CTU-start beat waits for a full buffer, and the fetch sends the left column first.
     - ``+test=directed``, case ``R3 128x64 CU at the CTU top, C0 waits for its entry; hypotheses wait behind it``, and the four-state reset check (``scripts/check_four_state``)
   * - R4
     - Sources A = (5,0) and B = (6,0) at 1/16 sample both round to (4,0) at quarter sample. VVC prunes after rounding and takes the next source as predictor 1, so a list built once at full precision costs against (4,0) twice and can report a predictor that the decoder does not have.
     - High
     - The predictor table keeps four sources per reference, and each lane rounds and prunes them for every precision.
     - ``+test=directed``, case ``R4 spatial A and B merging at each AMVR precision``
   * - R5
     - Reading every candidate of every list needs six beats in three cycles, on a port that sends one a cycle.
     - Medium
     - A read request names the candidates it wants. The sustained workload reads two candidates of each list.
     - ``+test=directed``, case ``R5 two-candidate reads behind every merge request, back to back``, and ``merge_interval_cycles`` of ``+test=workload``
   * - R6
     - A merge request is accepted in cycle 0 and the CTU-start beat of a new row in cycle 1. The request reads its tables later and sees the swapped collocated buffers and the emptied history table.
     - High
     - Each write-back changes each table before a request behind it reads the table, and a request takes a queued line-buffer write of its above row from the queue.
     - ``+test=directed``, case ``R6 CU, CTU-start and illegal write-backs 1 to 6 cycles after a request``
   * - R7
     - ``cand_ready`` is held low while slot T is being read, and a new merge request reuses tag T. When the port frees, the read sends candidates of two different lists.
     - High
     - Each merge writes a free list buffer of the candidate store and takes over its slot at issue. A read keeps the buffer its slot pointed to when the read was queued, so a later merge of the slot changes nothing that the read sends, and merges are not held for reads.
     - ``+test=directed``, case ``R7 candidate backpressure mid-read with tag reuse``
   * - R8
     - A ring write to a core register gets no acknowledge during a core reset. The node's input fills and ``ring_in_ready`` stays low for every block behind it on the ring.
     - High
     - A core-in-reset flag synchronized into the ring domain, with which the node answers core accesses with an error response.
     - ``+test=reset``, cases ``R8 ring access in each cycle of a core reset`` and ``R8 core reset in each cycle of a ring-to-core transfer``
   * - R9
     - The current POC and a reference POC are written in separate ring transfers, and a merge request between them scales with one old and one new value.
     - Medium
     - Writes go to a pending set, which the first-CTU-of-picture beat copies into the active set, with a status bit.
     - ``+test=directed``, case ``R9 pending set written while the current picture's requests are in flight``, and ``+test=ring``, case ``ring write meeting a first-of-picture CTU start at each cycle of its transfer``, which checks the status bit against the active copy
   * - R10
     - A hypothesis whose tag never gets a predictor set waits at the intake forever, both sets stay held and the CU stream stops.
     - Medium
     - The AMVP request must precede the CU's hypotheses, and a hypothesis that matches no set gets a record with the error flag.
     - ``+test=directed``, case ``R10 hypotheses with unknown tags get error records and are counted``
   * - R11
     - At S = 190 um the free area holds about 50,000 cells at 52%, while the unit estimates add to about 73,000 at ``LANES`` = 4, before about 3,800 hold buffers on the macro inputs and the scan hold repair.
     - High
     - S is recomputed from the first synthesis with ``LANES`` set then, and the hold buffers are part of the cell budget.
     - ``make synth`` with ``scripts/cells_by_unit.tcl``, run record *First synthesis: cell count and die side* (185,647 cells at ``LANES`` = 2, S = 280.8 um), and ``scripts/check_floorplan.tcl`` on the placed design
   * - R12
     - The L fed along its boundary at 100 mW, with 15% of M6 and M7 per net, drops 18.5 mV in the SW quadrant. A 60 um bus channel or 117 mW exceeds 21 mV.
     - High
     - M6 and M7 take about 40% for both nets in the left leg. In the lower leg M6 takes about 30%, and M7 took 30% up to run 46 and takes 40% from run 47.
     - Sign-off's static drop check (ir) in each whole sign-off run: 3.03% on VDD on run 46 with 30% of M7 in the lower leg, over the limit, and 2.64% on VDD and 2.58% on VSS on run 47 with 40% (run record *Supply grid of the lower leg*)
   * - R13
     - With two predictor sets and up to 12 cycles a build, CUs of 8 hypotheses keep four lanes busy only 17% of the time.
     - Medium
     - The sustained rate is stated for CUs of at least 12 x ``LANES`` hypotheses, and a second testbench run reports the rate for short CUs.
     - ``hypothesis_rate_pct`` of ``+test=workload`` and ``short_cu_hypothesis_rate_pct`` of ``+test=short_cu``
   * - R14
     - C0 and C1 can lie in one single-ported collocated pair, and B2 shared a bank with B1, so common merge requests needed two read cycles.
     - Medium
     - C0 and C1 are read in turn and B2 comes from the above-left store. The rate record no longer waits for the list: it rises 5 cycles after the request, and the list is complete after 11.
     - ``merge_latency_cycles`` of ``+test=workload``
   * - R15
     - The 552 east-edge pins need one M4 track in 3.6 over 95 um, the 194 notch pins get 0.62 um each, and the macros fit their regions with escape channels.
     - None
     - No fault.
     - ``make check-floorplan`` (pin sides and macro placement)
   * - R16
     - A reset pin that falls just before a clock edge reaches synchronous-reset flops of one port in different cycles, so part of a port is cleared and part is not.
     - High
     - Each synchronizer output passes two more plain flops, and only the last one resets logic. The port handshakes are masked by two registers that copy the first and last stages, so they change only at a clock edge (row R50). These cycles are part of the minimum reset length.
     - ``+test=reset``, cases ``core reset at minimum length, N ps before an edge, in traffic`` (N = 20, 200, 380, 560 and 740) and ``ring reset at minimum length in traffic``; gate-level simulation of the synthesized and final netlists from four start states (whole sign-off runs 27 and 30), which failed on run 23's netlist before the mask
   * - R17
     - The CTU-start beat waits for 256 written collocated entries. In the last CTU row of a 2160-line picture and in the first intra picture there is no collocated motion for many entries, and the stream hangs.
     - High
     - The fetch unit sends all 256 entries of every CTU and marks those without motion as unused.
     - ``+test=directed``, case ``collocated CTUs with fewer than 256 real entries (2160-line bottom row, intra first picture)``
   * - R18
     - A CU's AMVP request has been accepted but its predictor set has not started, because both sets are busy. Its first hypothesis finds no set and gets an error record.
     - High
     - Hypotheses are also compared with accepted AMVP requests that have no set yet, and are held.
     - ``+test=directed``, case ``R3 128x64 CU at the CTU top, C0 waits for its entry; hypotheses wait behind it``, in which the AMVP request waits for C0 while its hypotheses arrive
   * - R19
     - A write-back accepted during an AMVP build changes the history table between two references of the same build, so its references see different states.
     - High
     - The build copies the history table once, at the stage fixed for same-cycle write-backs, and builds every reference from the copy.
     - ``+test=ahead``, cases ``AMVP request in cycle 0, row-starting CTU start in cycle 1`` and ``AMVP request just before the next picture's first CTU start``
   * - R20
     - A CU write-back does not fit one 96-bit beat, and the ordering rule did not say which of its beats counts.
     - Medium
     - A CU write-back is two beats, a header and then the motion, and takes effect when the motion beat is accepted.
     - ``+test=directed``, case ``merge request between header and motion beat, and in the motion beat's cycle``
   * - R21
     - The lower leg keeps 30% of M6 and M7 for both nets to leave the bus channels open, the share that is rejected for the left leg. At 120 mW it drops about 17 mV with rails and vias, which leaves 4 mV.
     - Medium
     - None in the plan, because the buses need the tracks. If the drop check fails there, the M5 straps of the lower leg are widened, since they cross the east-west buses instead of running along them.
     - Signoff's static drop check. Not covered yet
   * - R22
     - A hypothesis beat holds the last hypothesis of CU A, all of a short CU B and the first of CU C. C needs a third predictor set, A's set is freed only when the beat issues, and a beat issues whole, so the intake deadlocks. The same holds for any beat whose slots need three sets.
     - High
     - The interface now requires that the hypotheses of one beat belong to at most two CUs (*Jird-MVRE interface*, Hypotheses).
     - A rule on the sender, so no test drives the deadlock. The testbench keeps to the rule
   * - R23
     - Mode decision sends an AMVP request and then no hypothesis for that CU, for example after an early skip decision. No ``last`` flag ever frees the set. After two such CUs no AMVP build can start, the waiting AMVP requests fill the intake's list of four, ``cu_ready`` falls and both streams stop.
     - High
     - The interface now requires that every AMVP request is followed by at least one hypothesis of its CU, the last of them with ``last`` set (*Jird-MVRE interface*, Hypotheses).
     - A rule on the sender, so no test drives the deadlock. The testbench sends an AMVP request only for a CU with hypotheses
   * - R24
     - The grid script sets the M6 share by height, so the SW quadrant, which belongs to the left leg, gets 30% of M6 instead of 40%. The SW quadrant is fed only from the west and south edges and the notch's corner, and it already holds the highest drop of the L.
     - Medium
     - Open. Proposed: M6 straps at the left leg's pitch (1.472 um) for x < S/2 at every height, unless the drop check on the routed grid shows enough margin.
     - Signoff's static drop check. Not covered yet
   * - R25
     - The first synthesis at ``LANES`` = 4 gives 216,126 cells, over the ceiling of 100,000 cells before any hold buffer. At ``LANES`` = 2 the second gives 185,647 cells, and the third, after the merge side's second pass, 188,504, with 174,060 cells once buffers and ties are left out, over the 150,000 that sign-off's size check accepts. ``neighbor_store`` alone has 64,371 cells, because its left column and above-left stores are kept in flops.
     - High
     - ``LANES`` is set to 2. Open for the rest: the flop stores can move to memories or be narrowed, and the count by unit is with the RTL's owners.
     - ``make synth`` with ``scripts/cells_by_unit.tcl``, run record *First synthesis: cell count and die side*
   * - R26
     - The drop estimate does not depend on S at a given power, since J falls as 1/S² while the leg width grows as S. If the logic power grows with the cell count, 185,647 cells draw roughly 240 to 320 mW, and the 40% grid drops about 28 mV or more.
     - High
     - Open. The cell count must come down (R25). A power estimate from the sustained workload's activity on the synthesized netlist is to replace the plan's 100 to 120 mW.
     - Signoff's power and static drop checks. Not covered yet
   * - R27
     - The sustained workload sends one merge request for every three hypothesis beats. At ``LANES`` = 2 a beat takes two cycles, so the workload offers a merge only every six cycles, and ``merge_interval_cycles`` then measures the traffic instead of the block's one list every three cycles.
     - Medium
     - Open. Proposed: the workload sends merge requests at one every three cycles whatever ``LANES`` is, alongside hypotheses at full rate.
     - ``merge_interval_cycles`` of ``+test=workload``, once the workload is changed. Not covered yet
   * - R28
     - A picture 128 samples wide has one CTU a row. CTU (0,0) ends with a 128x64 CU b at (0,16), whose motion beat is accepted in cycle 1, and the CTU-start beat of CTU (0,1) is accepted in cycle 2 with the next collocated buffer full. b leaves the queue in cycle 2 and queues a line write of row 31, columns 0 to 31, which needs eight cycles of each bank. The CTU start leaves in cycle 3, and its above-row load reads row 31 in cycles 4 to 11 while write-backs get only the bank cycles it leaves. Diagonals 5 to 31 of the above-left store are loaded with the old contents of columns 4 to 30, which hold the previous picture's motion with the same row, or entries not written since reset. A merge request for the 4x4 CU at (8,32) then takes that motion as B2 = (7,31), where the correct list has b there and prunes it against B1.
     - High
     - The RTL already behaves so, and the finding was a gap of the specification. A CTU start leaves only when the line-buffer queue is empty, and a motion write-back sets its queue entry in the cycle in which it leaves, so the above-row load never starts while a write of the above row is queued. *Pipeline* now says so.
     - ``+test=directed``, case ``R28 CTU start right after the write-back of its above row, picture one CTU wide``. The case fails when the CTU start does not wait for the line-buffer queue (RTL copy outside the repository).
   * - R29
     - Each neighbor store entry, valid bit included, is clocked through its own gate, which opens only when a write-back writes the entry, and the valid bits have a synchronous reset. No write-back leaves during a core reset, so no gate opens and no valid bit is cleared. Picture P writes back an 8x8 CU at (0,0) with motion m, which sets left column rows 0 and 1 with column 1. The core is reset for 16 cycles. After it, the 256 collocated entries and the first-CTU-of-picture beat are sent, and then a merge request for the 8x8 CU at (2,0). Its A1 = (1,1) has not been written since the reset and must be unavailable, but row 1 still reads as valid with column 1, so m becomes candidate 0.
     - High
     - The RTL already behaves so, and the finding was a gap of the specification. Only the payload flops are behind the entry gates. The valid bits of both stores and of the corner register are on ``core_clk`` with the synchronous core reset. The specification implied otherwise and is corrected (*Neighbor stores*).
     - ``+test=reset`` (both seeds), case ``R29 merge requests next to a CU written back before a core reset``, which asks both ahead of the first CTU start and behind it. The requests ahead of the first CTU start fail when the valid bits lose their reset (RTL copy outside the repository). The interface asks for the CTU start before every request of its CTU, so those requests are outside it and only probe the reset of the valid bits.
   * - R30
     - At ``LANES`` = 2 a CU of 24 hypotheses (12 x ``LANES``) takes 6 beats of 2 cycles, so full hypothesis rate needs one AMVP request every 12 cycles, and the merge target asks for 4 merge requests in the same 12 cycles. Requests issue at most every second cycle and merges at most every third, so an AMVP request between two merges (issued in cycles 7, 9 and 11) spaces them 4 cycles apart. The 5 requests need at least 3 + 3 + 3 + 2 + 2 = 13 cycles, which gives 3.25 cycles a merge list at full hypothesis rate, or 92% hypothesis rate at one merge every three cycles.
     - Medium
     - Fixed in commits 3952eea to 661709c, but the goals are still missed by a second cause. Two things spaced the requests. The CU intake popped an issued request one cycle after its issue, so the next request reached the head a cycle later. It now offers its second entry from an offer register while the issued request waits at the head. The collocated store read C0 and C1 in the two cycles after every issue into one result that the builders read in cycle 5, so a request issued in the next cycle would have met the C1 read on the buffer port and overwritten the result. The store now holds the results of its last two reads with their lookups, and a merge request whose lookup is held reads nothing and can follow an AMVP request in the next cycle (*Jird-MVRE specification*, *Collocated results*). One held result would not do, because each AMVP request is sent one CU ahead and reads between the merge requests of the CU before. ``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 661709c gives a hypothesis rate of 99.2% and a merge interval of 3.02 cycles (95.8% and 3.13 before), with the merge latency still 6 cycles, and catches every drawn mutant (30 of 30 and 20 of 20, one of them in the new logic). The rest comes from the context snapshot at each CTU start. The requests behind it wait about 11 cycles while ``context_cost`` converts the eight contexts, and the merge issue loses 13 cycles a CTU, 65 of the 76 cycles lost in the measured window (counted in a trace of an instrumented RTL copy outside the repository). The workload has no spare merge slot to make them up. Both goals stay listed in signoff/pending.
     - ``FIGURE`` lines ``hypothesis_rate_pct`` and ``merge_interval_cycles`` of ``+test=workload``
   * - R31
     - The section *Clocking* forms each neighbor store gate enable from the write-back issue of the same cycle, while the stores are written one cycle after the write-back leaves, from a registered write command on the shared bus. Write-back W1 leaves in cycle 10 for left column row 5 and W2 in cycle 11 for row 9. Enabled as *Clocking* states, row 5 loads at the edge that ends cycle 10, when the bus still carries the command of cycle 9, and row 9 loads at the edge that ends cycle 11, when it carries W1's motion.
     - Low
     - The RTL already behaves so, and the finding was a gap of the specification. The gate enables are decoded from the registered write command (``cu_pop`` and ``ctu_pop``) and the registered load valid. The text of *Clocking* and *Neighbor stores* was out of date and is corrected.
     - ``+test=directed``, cases ``merge request between header and motion beat, and in the motion beat's cycle``, ``B2 on every diagonal of the above-left store`` and ``R33 CTU start right after a CU at local (16,16), then A1 and B2 on the left edge``
   * - R32
     - The specification does not say in which cycle a forwarded line-queue entry is read, nor that a matched entry is kept until then. Request R issues in cycle 1 and its B1 matches queue entry E, a write-back ahead of R. The bank of B1 is free in cycle 1, so E drains and is freed at that edge. Write-back W2, accepted after R, is a CU whose bottom row is R's above row to the right of B0. It leaves in cycle 2, which the plan allows, and takes the freed entry. If E is read in cycle 3, beside the bank data and its row check, R takes W2's motion as B1 and so sees a write-back accepted after it.
     - Low
     - The RTL already behaves so, and the finding was a gap of the specification. The entry number is registered at issue and the motion is read from the entry at the end of the next cycle, while a freed entry is rewritten at the end of that cycle at the earliest. *Pipeline* now says so.
     - ``+test=directed``, case ``R32 request issued while its B1 drains from the line queue, then a write-back of that row``. The case fails when the queue entry is read one cycle later, in the cycle after the later write-back takes it (RTL copy outside the repository).
   * - R33
     - The specification does not say in which cycle a CTU-start beat reads left column rows 0 to 30 for its copy into diagonals -30 to 0. The last CU of CTU (c,r), a 64x64 CU at local (16,16) with motion m, leaves in cycle 10, and its left column write lands at the edge that ends cycle 11. The CTU start of (c+1,r) leaves in cycle 11. A copy that reads the left column in the cycle the CTU start leaves takes rows 16 to 30 from before m. A request for the 4x4 CU at local (0,20) of the new CTU then gets A1 = m but B2 (local (-1,19), diagonal -20) with the older motion, and adds B2 that the correct list prunes against A1.
     - Low
     - The RTL already behaves so, and the finding was a gap of the specification. The CTU start's copy and the last CU's left column write both act through the registered write command, and the CTU start leaves two cycles after the write-back at the earliest, because it waits for the line-buffer queue, so the copy sees the write. *Pipeline* now says so.
     - ``+test=directed``, case ``R33 CTU start right after a CU at local (16,16), then A1 and B2 on the left edge``. The case fails when the copy acts in the cycle in which the CTU start leaves and the CTU start does not wait for the line-buffer queue (RTL copy outside the repository).
   * - R34
     - The specification still says that write-backs and requests leave one queue and that ``cu_intake`` is a two-beat queue. It does not give the write-back stamp (the number of requests accepted earlier) that orders write-backs against requests, nor the depths of the write-back queue (4), the CU intake (3), the candidate output (3), the merge record queue or the candidate read queue. With a three-deep intake, the nine merge requests that the interface accepts with ``rate_ready`` held low need six of them past issue, so six places between issue and the rate port and six free list buffers. Reads of superseded lists each keep a list buffer, so if ten of them can wait with ``cand_ready`` low, a merge waits for a read after all. Neither can be checked from the plan.
     - Low
     - Documentation gap, closed. *Pipeline* gives the stamp rule and a table of queue depths (write-back queue 4, CU queue 3, candidate output 3, merge record queue 4, candidate read queue 8) with the sum of nine merge requests and the bound of 8 waiting reads against the 10 spare list buffers. *Jird-MVRE interface* gives the depths seen at the ports.
     - ``+test=directed``, cases ``merge requests accepted with rate_ready held low`` and ``R7 candidate backpressure mid-read with tag reuse``
   * - R35
     - The port handshake mask is taken from ``core_reset_sync/stage[1]``, the synchronous reset of about 28,700 flops, and ``hyp_intake``, ``rate_output`` and ``ring_node`` also mask their port outputs with that reset. After placement the resizer's buffer tree puts the tap nine cells from the flop, and ``hyp_ready`` and ``rate_valid`` miss their output budgets by 70.4 and 62.4 ps (placed timing of run 30). This change was made after the RTL freeze, for that report.
     - Medium
     - Fixed. ``reset_sync`` keeps register copies of its reset stages (``hold_first`` and ``hold_last``, row R50), kept apart from the stages by a keep attribute, which drive only the port mask in both domains, and the units drive their port outputs straight from their registers. The ports behave as before (*Jird-MVRE interface*, *Resets*). Bench, coverage, the three mutant draws, synthesis, the size check and the four-state check were rerun (run record *Port reset mask off the reset tree*). Placed timing is rerun by the next placement.
     - ``+test=reset``, the check of the port handshakes at the first three edges after each reset pin falls, which also kills the seed-3 mutant that holds ``col_ready``'s mask at 0
   * - R36
     - The sustained workload gives a hypothesis rate of 99.2% and a merge interval of 3.02 cycles. At each CTU start the snapshot at the head of the CU queue holds the requests about 11 cycles while ``context_cost`` converts eight contexts one a cycle. This change was made after the RTL freeze, for those failing goals, and reviewed independently (rows R37 to R40).
     - Medium
     - ``context_cost`` converts the four contexts of each beat as the beat leaves the intake and loads the table with the second beat, and is always ready (*Jird-MVRE specification*, *Context costs*). The workload gives 99.4% and 3.01 cycles, so the goals are still missed (row R37).
     - ``FIGURE`` lines of ``+test=workload``, and ``+test=directed``, case ``snapshot right between two requests``
   * - R37
     - After the change the workload still gives 99.4% and 3.01 cycles. In that workload every lost merge cycle lies at the five CTU starts (row R52 gives another request order). The first request is offered when the CTU start leaves (``ctu_pop``) and is held, the first two AMVP requests issue two cycles apart, and one on the CTU's top row waits about 8 more cycles for the above-row load.
     - Medium
     - Open. The causes lie in ``neighbor_store`` and ``amvp_builder``, not in ``context_cost``. This was the third attempt at the throughput goals (the merge side's second pass, row R30, and this change), and both goals stay in signoff/pending with their figures and causes (run record *Context costs ahead of the requests*).
     - ``FIGURE`` lines ``hypothesis_rate_pct`` and ``merge_interval_cycles`` of ``+test=workload``
   * - R38
     - A lone second snapshot beat right behind an AMVP request changes the cost table at the edge at which ``amvp_builder`` captures it, while the specification and a comment claimed one cycle of margin.
     - Low
     - The RTL was correct. The specification's sentence and cycle table (with a column for a lone second beat) and the comment in ``amvp_builder`` are corrected, and they say that the capture must not move later.
     - ``+test=directed``, case ``snapshot right between two requests``, which fails with 128 mismatches when the capture is one cycle later (RTL copy outside the repository)
   * - R39
     - First beat, second beat, core reset, then a lone second beat: contexts 0 to 3 keep the costs from before the reset (unknown after power-up), against *Jird-MVRE interface*, *Resets*.
     - Low
     - Fixed. The held first-beat costs reset to 32, the interface states that outcome, and the reference model clears its first beat in its reset.
     - ``+test=reset`` (both seeds), case ``lone second beat after a core reset``, 36 mismatches on the RTL before the fix
   * - R40
     - A merge, a two-beat snapshot and a merge give an issue gap of 4 cycles, where the merge spacing allows 3, so the claim that no request waits for a snapshot did not hold.
     - Low
     - Fixed. A first beat right behind an issued request leaves from the intake's second entry with the request's pop, through a 2:1 select on the converter input. The table still changes no earlier than the AMVP capture, the gap is 3, and the specification is reworded.
     - ``+test=directed``, case ``snapshot right between two requests``, which checks that merge sections are at most 3 cycles apart (4 on the RTL before the fix)
   * - R41
     - In placed runs 30, 32 and 33 the single-cycle loop from the CU intake's offer register through the neighbor store's issue decision and back into the offer select crosses the die twice (-42.7, -90.9 and -371.2 ps at SS against the placed target of -47 ps).
     - High
     - Open. Two offer registers loaded from the queue's next state and selected after the registers by a kept copy of the issue register (64 flops) were proved equivalent at the unit's ports, but the placer kept the select and the mux at the intake, and run 37 was 39 ps worse, so the change is not merged. Copies of the select for groups of about eight muxes and a placement region next to the neighbor store are the next steps (run record *CU intake offer loop off the cross-die path*).
     - ``make timing`` on each placement; the SBY miter of the branch's ``cu_intake`` (kept outside the repository)
   * - R42
     - In run 36 the global route gives hold -174.1 ps at FF (TNS -95,064 ps) on the above-left store's payload flops, with 353 to 533 ps of slew at the roots of the store entries' gated subtrees. One gate per entry clocks about 94 flops spread over 117 x 149 um, because the placer keeps each bit of all entries together. This change was made after the RTL freeze, for that report and the clock tree's spread measurement.
     - High
     - Fixed in part. Each store payload now has four gates by bit slice, 384 in all, with the same enable and test enable, so the function is unchanged (*Jird-MVRE specification*, *Neighbor stores*). In run 38 a gate's flops cover 43 x 45 um, hold at global route is -29.5 ps and no clock pin is over the slew limit. Still open: the entries' enables now drive four gates apart and reach up to 607 ps of slew, and the tree step added 2,455 hold buffers (run 36: 48), for a cause not yet found. The seed-3 mutant that inverts one slice gate's clock input survives; it is argued equivalent at the ports, not proved (run record *Neighbor store gates by bit slice*).
     - ``+test`` runs of the bench (14 of 14), three mutant draws, and run 38's placement and global route
   * - R43
     - In run 44 the sign-off misses setup by 6.9 ps at SS on one endpoint, the enable of slice 1 of above-left entry 54, and 64 pins of the neighbor stores exceed the 320 ps slew limit, 29 of them slice-gate enables. Each entry's four slice gates lie 186 to 215 um apart (half-perimeter), so the enable decoded once per entry runs to all four as one long net. This change was made after the RTL freeze, for that sign-off report.
     - High
     - Fixed. Each slice decodes its gates' enables, and in the above-left store its next-payload selects, from its own copy of the write controls (``signal_copy``, buffer cells that keep synthesis from merging the decodes and that the placement flow removes). The left column store registers its read selects once per slice. The function at the stores' ports is unchanged (*Jird-MVRE specification*, *Neighbor stores*). In run 45 the driver of a slice-gate enable lies 1.5 um from its gate on average and at most 8.7 um, against 53.2 and 140.8 um in run 44 (placed databases), and sign-off meets setup at SS (+25.0 ps) with no store enable or read select over the slew limit. Two new survivors of the seed-3 draw, in the valid-bit decodes that the slices no longer share, were answered by a new bench case (run record *Slice controls in the neighbor stores*).
     - ``+test=directed``, case ``B2 of every top-row CU below an above row written in alternate columns``; three mutant draws; ``scripts/prove_store_copies`` (each store against commit 5911ece); run 45
   * - R44
     - A top-row request of a CTU is sent after the write-back of a CU of the same CTU that reaches the CTU's bottom row in the column of the request's B1 or B0. The interface allowed it, since the two CUs do not overlap, but the write-back replaces that column's above row in the line buffer, so the request loses B1 or B0 where the reference model, which keeps the whole picture, still finds them. A draft bench case with this order (a CU at (28, 30) written before the top-row requests at ``x`` = 27 and 28) failed on commit 389651a and was not kept, because the traffic is outside coding order.
     - Medium
     - The interface is corrected (*Jird-MVRE interface*, *Motion write-back*). It states this second ordering rule beside the rule for overlapping CUs and says that traffic in coding order meets both. The design is unchanged. Neither the bench nor any assertion checks that traffic obeys the rule, and the traffic of the existing tests was not checked against it.
     - No test. The draft case was run once and removed.
   * - R45
     - With temporal candidates on and td = tb, collocated entry 68 holds list 0 MV (1000, -1000). H.266, 8.5.2.12 passes the collocated MV through the compression of 8.5.2.15 (a 6-bit mantissa and a 4-bit exponent), so the decoder's temporal candidate is (1008, -992), and the block gave (1000, -1000). Every temporal merge candidate and AMVP source with a component of magnitude 32 or more could differ from the decoder's.
     - High
     - Fixed. ``collocated_store`` compresses both MVs of every entry in its intake queue, in the cycle after the entry arrives and before it is written to memory, so both builders read compressed motion. A component that rounds to 131072 is stored as 131071, which no other compressed value can be, and both scalers read it as 131072, so only the copy at equal distances clips it (*Jird-MVRE interface*, *Candidate lists*). The reference model does the same. In the AMVP builder the difference disappears when the predictors are rounded to quarter precision or coarser, so no test at the ports can see that builder's part of it, and the bench passes with it removed.
     - ``+test=directed``, cases ``temporal candidate from the stored collocated MV`` and ``collocated 131072 scaled by`` 128, -256, -128 and 255 (the last four failed on commit 559af01); the random runs print how many collocated MVs the rounding changed and how many compressed to 131072
   * - R46
     - History entries (100,0), (200,0) and (300,0), oldest first, all list 0 reference 0, and an AMVP request with no spatial source. H.266, 8.5.2.8 takes the history oldest first and each entry's target-list MV and then its other-list MV, so the predictors are (100,0) and (200,0) and a hypothesis of (300,0) costs 448 with mvp 1. The block took the newest first and one MV an entry, and gave 128 with mvp 0.
     - High
     - Fixed. ``amvp_builder`` qualifies both MVs of each of the four oldest entries one stage ahead and registers one-hot picks of the first two, which the next stage reads from the request buffer. The merge list keeps the newest first.
     - ``+test=directed``, case ``AMVP history sources oldest first``
   * - R47
     - With temporal candidates on, a merge request for a 4x8 CU got a temporal candidate at index 0. H.266, 8.5.2.11 gives no temporal candidate to a CU of 32 luma samples or fewer, in the merge list and in AMVP.
     - High
     - Fixed. ``cu_intake`` flags such a CU at issue, and ``collocated_store`` shows its result as unavailable to both builders. The held result stays for later requests with the same lookup.
     - ``+test=directed``, case ``no temporal candidate for 4x8 and 8x4 CUs``, which also checks the AMVP rate of a 4x8 CU
   * - R48
     - Candidates 0 and 1 both have hpelIfIdx 1. H.266, 8.5.2.4 gives the pairwise candidate that index when the two agree, and the block gave 0, so motion compensation would use the wrong interpolation filter for that merge index.
     - High
     - Fixed. The pairwise candidate takes the AND of the two filter index bits, and its BCW index stays 0.
     - ``+test=directed``, case ``pairwise candidate keeps a shared half-sample filter index``
   * - R49
     - The ring node waits for the core with its request high when ``core_rst_n`` falls just before a ``ring_clk`` edge. The synchronizer output, which the pin clears at once, reached the state, request and answer registers over paths of different delay, so the node could answer with stale data, keep its request high and stop the whole ring.
     - High
     - Fixed. The ring node passes the core-in-reset level through two plain ``ring_clk`` flops before any logic reads it, which the core reset's minimum of 5 ``ring_clk`` cycles covers (*Jird-MVRE specification*, *Resets*). No other synchronizer is cleared by the other domain's reset.
     - ``scripts/check_reset_crossings`` (``make check-reset-crossings`` in ``make ci``), which fails on the RTL before the fix and with its ``--self-test`` copies
   * - R50
     - ``rate_valid`` and ``rate_ready`` are high and ``core_rst_n`` falls 20 ps before a ``core_clk`` edge. The port mask included the synchronizer output, which the pin clears at once, so ``rate_valid`` fell inside the setup window of mode decision's flops. Every valid and ready of both domains behaved so.
     - Medium
     - Fixed. The mask is the OR of two registers in ``reset_sync`` (``hold_first`` and ``hold_last``), so every handshake changes only at an edge of its own clock. It rises at the first edge after the pin falls, one edge ahead of the domain's reset (*Jird-MVRE interface*, *Resets*).
     - The testbench's port edge monitor in every run, and ``+test=reset``, cases ``core reset alone at random phases, handshakes in flight`` and ``ring reset alone at random phases, handshakes in flight``
   * - R51
     - ``scan_en`` was held at 1 by case analysis in shift mode and at 0 in functional mode, so no sign-off mode timed its network to the SE pins and the clock gates' test enables.
     - Low
     - Fixed. The shift mode leaves ``scan_en`` free with the scan inputs' budget on both clocks, and holds only ``scan_mode``. *Jird-MVRE integration notes*, *Scan and test*, gives the tester rule.
     - Sign-off's slack check in shift mode, which passes on run 48 with setup and hold met at every corner (runs/list_rules.rst)
   * - R52
     - Mode decision sends a merge request for each CU shape that it evaluates. When the merge request right behind an AMVP request is of another shape, it cannot take a held collocated result and waits one more cycle, so four merges and one AMVP request take 13 cycles.
     - Medium
     - Open. The specification (*Throughput*) gives the figures of both request orders, 91.9% and 3.27 cycles for this one, and the interface (*CU requests*) states the order that the sustained figures need. Both goals stay in signoff/pending.
     - ``+test=shapes``, ``FIGURE`` lines ``shapes_hypothesis_rate_pct`` and ``shapes_merge_interval_cycles``

Of the changes, these were also worked through and found sound: a write-back and a request in the same cycle and a request between a header and its motion beat under the stamp rule, the registered issue with its two- and three-cycle spacing (every hold check sees the effect of the previous issue), a write-back one cycle before and after a request against the delayed store write and the history delay, a core reset with stamps in flight, and the one-cycle fall of ``col_ready`` around the 255th and 256th entries, with duplicates and with the next CTU's entries behind them.
