Jird-MVRE specification
=======================

Jird-MVRE builds the VVC merge and AMVP candidate lists for inter mode decision and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. Motion compensation reads the merge candidates from the block's candidate store. The encoder SoC holds two instances, one per encoder core.

The block is one flat partition, ``jird_mvre``, on ASAP7 with the metal stack cut to M7. It is closed at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C), and hold is also met at the fast corner. The requirement planned about 50,000 standard cells and 16 SRAM macros, placed flat. The 50,000 was an estimate: at ``LANES`` = 2 the frozen RTL counts about 150,000 cells without buffers and ties, and the sign-off size setting is 300,000, twice that. Ports, beat formats, registers, list rules, costs, ordering and resets are given in *Jird-MVRE interface*, and you need that document beside this one. The views and the boundary conditions you need for chip integration are in *Jird-MVRE integration notes*.

Units and data flow
-------------------

Mode decision sends four streams (CU requests, hypotheses, motion write-back and collocated fetch) and receives two (rate records and candidates). The units below are connected in the order in which a request moves through them.

CU requests enter at the east edge into ``cu_intake``, which dispatches each beat by kind. Context snapshots go to ``context_cost``, which converts the four contexts of each beat as the beat leaves the intake and loads the bin cost table with the second beat. A merge request right behind a snapshot is issued as soon as the merge spacing allows (see `Context costs`_). Merge and AMVP requests go to ``neighbor_store``, which issues them in order with the write-backs and fetches their spatial and collocated neighbors. ``merge_builder`` builds the merge list from the neighbors, the collocated motion and its own history table and writes it into ``candidate_store``. ``merge_cost`` forms the merge index costs, and ``rate_output`` packs them into a rate record. ``amvp_builder`` builds the four AMVP sources of each reference, one reference a cycle, into one of the two predictor sets of ``predictor_table``. A candidate read request goes to ``candidate_store`` and its beats leave through ``candidate_output``.

Hypotheses enter at the notch. ``hyp_intake`` holds each beat until the predictor set of its tag is complete and then hands one hypothesis a cycle to each cost lane. A lane rounds the MV and the sources to each precision, forms the MVD against both predictors and picks the lowest rate. ``rate_output`` gathers the lane results into the hypothesis section of a rate record, so both streams share the 256-bit port.

Write-back beats update the neighbor store and the history table at the stage where a request of the same cycle reads them. The collocated stream fills the buffer of the next CTU. Configuration arrives over the register ring, which ``ring_node`` serves on ``ring_clk`` and hands to ``config_regs`` on ``core_clk`` through a four-phase handshake.

The table gives the planned size of each unit at ``LANES`` = 4. These are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Estimate (cells)
   * - ``hyp_intake``
     - Skid buffer at the notch, one hypothesis a lane a cycle
     - 2,000
   * - ``cost_lane`` x ``LANES``
     - AMVR rounding, predictor pruning per precision, MVD, bin costs, min tree over 2 predictors x 4 precisions
     - 9,000 each
   * - ``predictor_table``
     - Two predictor sets (current and next CU), each bound to a cost set, four sources for each of up to 4 references a list
     - 3,000
   * - ``neighbor_store``
     - Line buffer control, left column store (32 x 96 bits), above-left store (64 x 96 bits), corner register, write-back port
     - 11,000
   * - ``collocated_store``
     - Current and next CTU buffers with a written bit per entry of the next one, a three-entry intake queue that compresses the MVs of each entry in the cycle after it arrives, and the results of the last two reads
     - 1,000
   * - ``merge_builder``
     - Spatial, temporal, history, pairwise average and zero candidates, five-entry history table in flops
     - 8,000
   * - ``amvp_builder``
     - AMVP sources of every reference of a CU, one reference a cycle
     - 4,000
   * - ``merge_cost``
     - Merge flag and truncated unary merge index cost
     - 1,000
   * - ``context_cost``
     - Context snapshot to bin costs, four contexts a beat
     - 2,000
   * - ``candidate_store``
     - 32 slots of 8 candidates, two candidate writes a cycle, a read-pending bit per slot
     - 1,000
   * - ``rate_output``, ``candidate_output``
     - Output FIFOs, credit return, record packing
     - 2,000
   * - ``ring_node``, ``config_regs``
     - Ring protocol node, crossing, pending and active register sets
     - 2,000
   * - ``cu_intake``
     - Three-beat CU queue with an offer register for the next request, dispatch by kind, list of AMVP requests waiting for a set
     - Not estimated

The estimates add up to about 73,000 cells at ``LANES`` = 4 and 55,000 at ``LANES`` = 2, before hold buffers. The first synthesis at ``LANES`` = 4 gave 216,126 cells, so ``LANES`` is now 2. The second synthesis gives 185,647 cells and 27,569 flops, which is still over the sign-off ceiling of 100,000 cells. ``neighbor_store`` alone has 67,962 cells and 11,662 flops, because its left column, above-left and frontier stores are kept in flops. With the neighbor stores rebuilt (see `Neighbor stores`_), the fourth synthesis gives 158,966 cells, 34,038 of them in ``neighbor_store``. The counts by unit are in the run record *First synthesis: cell count and die side* in runs/. The die side follows from the count (see `Die side`_).

Clock gates, synchronizers and SRAMs are instantiated only inside the wrappers ``clock_gate``, ``sync_cell``, ``sram_256x96`` and ``sram_128x128``. Each reset is timed by ``reset_sync`` (see `Resets`_).

Pipeline
--------

Merge path
~~~~~~~~~~

A merge request must give its rate record at most 14 cycles after it is accepted, without contention. The rate record does not wait for the list. Every list is filled to the maximum size with zero candidates, so the merge index costs depend only on that size and on the context snapshot, and ``merge_cost`` forms them as soon as the request is issued. ``rate_valid`` rises 6 cycles after the request is accepted, so the record can be taken at the sixth ``core_clk`` edge after the edge that accepts the request. The list itself is complete in the candidate store 12 cycles after the request is accepted, and a read of that slot waits for it.

The table gives the stages read from the pipeline registers of ``cu_intake``, ``neighbor_store``, ``collocated_store``, ``merge_builder``, ``merge_cost`` and ``rate_output``, counted from the cycle in which the CU beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - List
     - Rate record
   * - 0
     - The CU beat is accepted into the intake queue, which forms its right and bottom edges and its C0 and C1 positions as it is accepted. It takes its place in the order of write-backs and requests.
     - 
   * - 1
     - The request is issued in the cycle it reaches the head of the queue, or in the cycle after the request ahead of it is issued, once nothing holds it (see below). The positions of A0, A1, B0, B1, B2, C0 and C1 are registered, and so is the issue itself (``request_issued``).
     - 
   * - 2
     - The line-buffer banks of B0 and B1 are read, and so is the collocated entry of C0 unless the request takes a held result. A0 and A1 are looked up in the left column store and B2 in the above-left store. The intake pops the request, and the candidate store moves the slot to the merge's list buffer.
     - ``merge_cost`` queues the list size and the bin costs.
   * - 3
     - The line-buffer data is checked against the row it must come from. The C1 entry is read and the C0 data is captured into the request's result entry.
     - The merge section is formed and registered.
   * - 4
     - Spatial pruning in the order B1, A1, B0, A0, B2. The C1 data replaces the result when C0 is not available.
     - The merge section enters the queue of ``rate_output``.
   * - 5
     - The collocated motion is taken from the request's result entry, and its scale factors are looked up.
     - The record is packed into the output register.
   * - 6
     - The scaling products are formed in two halves.
     - ``rate_valid`` is high.
   * - 7
     - The temporal MV is rounded and clipped, the history table is read, and the positions of every candidate are laid out.
     - 
   * - 8 to 10
     - The three pairs are picked, one pair a cycle, and registered at the merge builder's output. The pairwise sums are registered in cycle 8.
     - 
   * - 9 to 11
     - The pairs are written straight into the merge's own list buffer of the candidate store. A queued read of the slot may load its mask in cycle 10 and fetch candidate 0 in cycle 11. A read is held for one cycle after it leaves the intake and then queued.
     - 

The issue decision drives only the neighbor store's own registers and the intake's issue and offer registers. ``merge_cost``, ``candidate_store``, ``amvp_builder`` and the intake act on the intake's issue register one cycle later, while the request is still at the head of the intake, and their grants count on the spacing below to cover the request in flight. In that cycle the intake offers its second entry for issue. A read beat right behind the request leaves in that same cycle, and a read of the slot that the merge is taking gets the merge's new list buffer.

Merge requests are issued at most every third cycle, which matches the merge rate. A merge request can be issued in the cycle after an AMVP request when it takes a held collocated result (see `Collocated results`_). Any other request waits for one cycle after an issue. The AMVP grant and the collocated reads rely on that gap. A request is also held while:

- the above row of a new CTU is still being loaded and the request lies on the CTU's top row
- its C0 lies in the next CTU and that entry is not yet written
- a CTU start took effect in the previous cycle, while the registered end-of-row flag follows the new CTU
- the merge record queue is full, or the candidate store cannot take another build
- both AMVP request buffers are in use (AMVP requests only)
- fewer than 24 cycles have passed since the first CTU start of a picture, while the 16 temporal scale factors are computed again (merge requests only)

Write-backs and requests wait in two queues, the write-back queue in ``neighbor_store`` and the CU queue of ``cu_intake``, and leave them in the order in which they were accepted. Every write-back beat is stamped with the number of merge and AMVP requests accepted before it, and requests are numbered from 0 after a core reset. A write-back stamped s leaves once s requests have been issued, and request number s is not issued while the head of the write-back queue carries stamp s. A write-back accepted in the same cycle as a request therefore leaves ahead of it, and one accepted later leaves after it. A CU write-back leaves with its motion beat, and its header leaves as soon as it reaches the head. At most four requests are accepted and not yet issued, so four-bit request counts compare without ambiguity.

A write-back updates the line-buffer queue and the sequencer state in the cycle in which it leaves the queue, and the left column and above-left stores one cycle later, from a registered write command. A request that must see the write-back is issued one cycle after it leaves at the earliest and reads those stores one cycle after its issue, so it still sees the update. A motion write-back does not leave in a cycle in which above-row load data will land in the next cycle, because both share the above-left store's write bus. A write-back's history update is delayed by the same number of cycles as a request's history read (cycle 7), so every request sees exactly the write-backs ahead of it. The update compares the new motion with all five entries, drops a match or the oldest entry, and shifts, in one cycle. It cannot be pipelined because the next update depends on it. An AMVP request copies the history table at the same stage, once, and builds all its references from the copy.

A CTU start leaves the write-back queue only when the line-buffer queue is empty and no above-row load is running. A motion write-back sets its line-buffer queue entry in the cycle in which it leaves, so a CTU start right behind it waits until the last group of that write has reached the banks. The above-row load of the new CTU therefore never reads a column whose write is still queued. The wait covers every queued line write, not only those of the above row, so a CTU start right behind a wide CU waits for up to eight bank cycles of its write. The first CTU start of a picture also waits 10 cycles after the last issue.

The CTU start acts on the stores through the same registered write command as a write-back, one cycle after it leaves. Its copy of the corner register and of left column rows 0 to 30 into diagonals 0 to -30 reads the stores in that cycle. A write-back writes the stores at the end of the cycle after it leaves, and the CTU start behind it leaves two cycles after it at the earliest, because it waits for the write-back's line-buffer write. The copy therefore always holds the last CU of the previous CTU.

A request whose B1 or B0 matches a queued line-buffer write registers the entry number at issue, and the motion is read from that entry at the end of the next cycle, together with the bank read. The entry can be freed in the issue cycle, because that cycle may still carry the entry's last bank write. The free entry is written only at the end of a cycle, so a write-back that leaves in the cycle after the issue cannot change what the request takes, and by the stamp rule a write-back accepted after the request leaves no earlier than that.

The queues between the ports and the pipeline have these depths.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Queue
     - Depth
     - Ready or grant
   * - Write-back queue (``neighbor_store``)
     - 4 beats
     - ``wb_ready`` is registered from the count without the pop, so it rises two cycles after a full queue frees an entry.
   * - CU queue (``cu_intake``)
     - 3 beats
     - ``cu_ready`` also falls while 4 accepted AMVP requests have no predictor set yet.
   * - Line-buffer queue (``neighbor_store``)
     - 2 writes
     - A motion write-back waits while both entries are in use.
   * - Merge record queue (``merge_cost``)
     - 4 entries
     - A merge is granted while at most 2 records wait after the pop, because a record is pushed one cycle after its issue.
   * - Merge sections (``rate_output``)
     - 2, and the output register
     - Filled from the merge record queue while ``rate_ready`` is low.
   * - Candidate read queue (``candidate_store``)
     - 8 reads
     - The held read counts as queued.
   * - Candidate output (``candidate_output``)
     - 3 beats
     - 
   * - Merge builds in flight (``candidate_store``)
     - 4
     - A merge is granted only with a free list buffer and fewer than 4 builds in flight.

With ``rate_ready`` held low, merge requests fill the CU queue (3), the merge record queue (3) and the two merge sections with the output register (3). That gives the nine merge requests that *Jird-MVRE interface*, section *Rate records*, promises before ``cu_ready`` stays low. A read of a superseded list keeps its list buffer while it waits. At most 8 reads wait, so at most 8 list buffers are held beyond the 32 that the slots point to, and 2 of the 42 stay free for the next merge. A merge therefore never waits for a read.

Collocated results
~~~~~~~~~~~~~~~~~~

The collocated store keeps the results of its last two reads, each with the lookup that produced it. A lookup is the pair of C0 and C1 indices, the buffer of each and whether each is read at all, so two requests with equal lookups read the same entries. A request whose lookup equals a held one reads nothing and takes that result in cycle 5. Any other request reads C0 and C1 in turn, and its result replaces the older of the two. The result holds the C0 motion, or the C1 motion when C0 is not available, in the 78 bits that the builders read. A request of a CU of 32 luma samples or fewer sees the result as unavailable, so neither builder forms a temporal candidate for it, and the result is still held for later requests with the same lookup.

In the sustained workload each CU's AMVP request is sent one CU ahead, between the merge requests of the CU before. The AMVP request reads, and every merge request of the CU finds its result still held, because only the AMVP request of the next CU has read since. That merge request can therefore follow the AMVP request in the next cycle, and the AMVP request costs the merges no cycle.

These rules keep a result in place until its requests have taken it:

- A request that reads is never issued in the cycle after another issue, so the C1 read of one request never meets the C0 read of the next, and a result entry is refilled at the end of cycle 5 of an earlier request at the earliest, after that request has taken its result.
- The entry that a read refills is released at its issue, and its lookup is held from the next cycle. No request can take the entry in between.
- A CTU start swaps the buffers and drops every held lookup, also that of a read issued in the cycle before it.

Context costs
~~~~~~~~~~~~~

``context_cost`` is always ready, so a snapshot beat leaves the head of the CU queue in the cycle in which it gets there. The four contexts of the beat are converted in that cycle, by eight lookups of the bin cost table (one for each bin value of each context). A first beat right behind a request does not wait for the head. It leaves from the second entry together with the request, in the cycle after the issue, in the same way as a read. The costs of the first beat are held until the next first beat, and the second beat loads the table with them and its own costs at the end of its cycle. A core reset sets the held costs and the table to 32.

Each request takes its costs from the table after its issue. ``merge_cost`` takes them at the end of the cycle after the issue, and ``amvp_builder`` at the end of the cycle after that, for the hypotheses of the CU. A request stays at the head of the queue until the end of the cycle after its issue, so the second beat of a snapshot right behind it reaches the head two cycles after the issue at the earliest, whether it is sent alone or after a first beat. The table can therefore change at the very edge at which ``amvp_builder`` takes it for the request ahead, and the capture still gets the old table. The capture must not move later. The request behind the snapshot is offered in the cycle after the second beat leaves, so even at its earliest issue it sees the new table. Every request is thus served with the snapshot completed most recently before it on the CU stream.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Request R issued in cycle 0, a snapshot of two beats right behind it, request S behind the snapshot
     - The same with the second beat sent alone
   * - 1
     - R is at the head, and ``merge_cost`` takes the table for R. The first beat leaves from behind R, and its costs are held.
     - R is at the head, and ``merge_cost`` takes the table for R.
   * - 2
     - The second beat reaches the head. At the end of the cycle ``amvp_builder`` takes the old table for R, and the second beat loads the new one.
     - The same
   * - 3
     - S is offered and can be issued.
     - The same
   * - 4 and 5
     - ``merge_cost`` and ``amvp_builder`` take the new table for S.
     - The same

A request behind a snapshot is thus issued three cycles after the request ahead at the earliest. Between two merge requests this is the merge spacing, so the snapshot costs them no cycle. Between other requests it can cost one or two cycles (see `Merge path`_ for the spacing of issues).

Cost lane
~~~~~~~~~

A cost lane takes one hypothesis a cycle and gives its result slot 7 cycles later. ``hyp_intake`` holds two beats, looks up the predictor set of every slot in the cycle after a beat is accepted and loads the lane issue registers. With ``LANES`` = 4 the four slots of a beat go to the four lanes together, and with fewer lanes a beat takes two rounds. ``rate_output`` gathers the slots of one beat and packs them into the next record, so ``rate_valid`` rises 11 cycles after a beat is accepted with ``LANES`` = 4, and 12 cycles with ``LANES`` = 2, when its predictor set is complete. The stages below are the pipeline registers of ``cost_lane``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Select the predictor sources of the hypothesis's set and reference, and its cost set
   * - 2
     - Round the MV and the four sources to each of the four precisions, drop B when it equals A, and pick the two predictors of each precision
   * - 3
     - MVD magnitude of both components against both predictors
   * - 4
     - Component costs (greater-0, greater-1, sign and exp-Golomb bins), predictor flag and AMVR bins, and whether the precision is allowed
   * - 5
     - Total rate for each predictor and precision
   * - 6
     - Better predictor of each precision, predictor 0 on a tie
   * - 7
     - Best precision, the finer one on a tie, packed into the result slot

The lane clock is gated off while ``rate_output`` holds the lanes, which freezes every stage in place.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - Requirement
     - Testbench figure
   * - Hypotheses
     - One per lane per cycle, sustained, with merge requests at full rate, for CUs of at least 12 x ``LANES`` hypotheses
     - ``hypothesis_rate_pct`` at least 100
   * - Merge lists
     - One every three cycles, sustained
     - ``merge_interval_cycles`` at most 3.0
   * - Merge path
     - Request to rate record, without contention
     - ``merge_latency_cycles`` at most 14

``hypothesis_rate_pct`` is the number of hypotheses accepted divided by ``LANES`` times the cycles of the sustained window. The sustained workload reads two candidates of every merge list.

An AMVP build issues one reference a cycle, so the 8 references of a CU (4 in each list) take 8 cycles, and the set is complete about 20 cycles after the AMVP request is accepted. There are two predictor sets and two request buffers, so the build of the next CU runs while the current CU's hypotheses are costed. A CU of 12 x ``LANES`` hypotheses keeps the lanes busy for 12 cycles, which hides the 8 cycles of the build. To keep the lanes busy, send the AMVP request of the next CU well ahead of its first hypothesis, for example as soon as the current CU's hypotheses start. Shorter CUs lower the hypothesis rate, and the testbench reports that rate in a second run.

The figures depend on the request that follows each AMVP request on the CU stream. A merge request can be issued in the cycle after an AMVP request only when it takes a held collocated result, and otherwise it waits one more cycle (see `Merge path`_). The table gives the testbench figures of three request orders at ``LANES`` = 2. The sustained window of the shape traffic covers the CTUs between the first and the last of each picture. In every order merge requests are sent at full rate, two candidates are read from every list, no output is stalled and every collocated entry is written ahead. The figures are those of the bench runs of run 55's sign-off, recorded in runs/signoff.csv (runs 48, 49 and 51 gave the same), where the workload's hypothesis rate and merge interval miss the requirement and stand open.

.. list-table::
   :header-rows: 1
   :widths: 16 38 22 12 12

   * - Run
     - Traffic
     - Merge request right behind each AMVP request
     - Hypothesis rate
     - Merge interval (cycles)
   * - ``+test=workload``
     - Sustained workload. CUs of 48 or 60 hypotheses, each with 8 to 10 identical merge requests (the same ``x``, ``y``, ``w`` and ``h``), with the AMVP request of each CU sent one CU ahead, between the merge requests of the CU before.
     - A merge request of the CU whose AMVP request came before, whose result is still held
     - 99.4%
     - 3.01
   * - ``+test=shapes``, first picture
     - Shape traffic. A picture of one CTU row, each CTU coded as sixteen 32 x 32 CUs in z-order. Each CU has AMVP requests for itself and for its two 32 x 16 halves, with 12 x ``LANES`` hypotheses each, and twelve merge requests: one for each 16 x 32 and 16 x 16 shape and two for each AMVP shape. Each AMVP request is sent right after a merge request of its own shape, and the requests of each CTU follow its CTU-start beat and snapshot.
     - A merge request of another CU shape
     - 91.9%
     - 3.27
   * - ``+test=shapes``, second picture
     - The same traffic, with the second merge request of each AMVP shape sent right behind its AMVP request.
     - A merge request identical to the one before the AMVP request
     - 99.5%
     - 3.02

In the shape traffic the AMVP request takes the collocated result of the merge request just ahead of it, and the merge request of another shape behind it must read. Every AMVP request therefore costs the merge issue one cycle, so four merge requests and one AMVP request take 13 cycles in place of 12. The AMVP requests then come no faster than the merges, and the 12 cycles of hypotheses of each AMVP request take 13, because the hypotheses wait for their predictor sets. The figures of the sustained workload therefore hold only where the merge request right behind each AMVP request takes a held collocated result, as in the sustained workload and in the second picture. *Jird-MVRE interface*, section *CU requests*, states this order. The testbench prints the figures of the shape traffic as ``shapes_hypothesis_rate_pct``, ``shapes_merge_interval_cycles``, ``shapes_repeat_hypothesis_rate_pct`` and ``shapes_repeat_merge_interval_cycles``. The testbench cannot set ``LANES``, so a build of it at ``LANES`` = 4 was made outside the sign-off runs. It gives 91.9% and 3.26 cycles for the first picture and 99.5% and 3.02 cycles for the second.

In the sustained workload a CTU start still costs the merge issue a few cycles, and the workload has no spare merge slot to make them up. The requests of a new CTU follow its CTU-start beat, which follows the motion beat of the last CU of the CTU before. The first request is held for one cycle after the CTU start leaves the write-back queue (see `Merge path`_). The AMVP requests of the first two CUs are issued two cycles apart, and one on the CTU's top row, away from its left edge, waits for the above-row load. The workload sends the first CU's AMVP request after the CTU start and not a CU ahead, so its hypotheses wait for its build once the merge issue has lost its lead over the hypotheses. The run record *Context costs ahead of the requests* in runs/ gives the cycles that each CTU start cost.

A merge list of up to six candidates takes three cycles of the candidate store's write port, which writes two candidates a cycle. Each merge takes a free list buffer of the candidate store when it is issued (42 buffers of three pairs for 32 slots), and the slot then points to it. A read keeps the buffer that its slot pointed to when the read was queued, so a later merge of the same slot never waits for the read and never changes what it sends. A read may start while its list is still being written and takes each candidate once its pair is written.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 35 35 10 20

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Line buffer, 4 banks of 256 x 96, interleaved by 4x4 column
     - ``fakeram_256x64`` and ``fakeram7_256x32``
     - 4 + 4
     - 16.72 x 42 and 8.36 x 42
   * - Collocated buffers, current and next CTU, 256 x 96 each
     - ``fakeram_256x64`` and ``fakeram7_256x32``
     - 2 + 2
     - as above
   * - Candidate store, 256 x 128 in two 128-deep halves
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - 8.36 x 33.6

The 16 macros cover 7,444 um2. Each has its pins on one edge on M4 and obstructions up to M4, so M5 to M7 pass over them.

The line buffer is single ported. A merge request reads two banks in one of its three cycles (B0 and B1 lie in adjacent 4x4 columns and so in different banks), and B2 comes from the above-left store. Requests have the banks first. At a CTU start the above row of the new CTU is read into the above-left store, and write-backs use the bank cycles that are left. A request does not wait for a line-buffer write of its above row that is still queued. The match is found at issue, and B1 or B0 is then taken from the queue entry instead of the bank, the newer entry if both match. C0 and C1 can lie in the same collocated macro pair, so they are read in two consecutive cycles, unless the request takes a held result. Candidates of one list alternate between the two halves of the candidate store.

The macros have a typical Liberty view only (218 ps clock to output, 50 ps setup and hold at every corner). Their cells carry a 10% derate each way in both modes, and every timing, power and drop figure that rests on them is an estimate.

Neighbor stores
~~~~~~~~~~~~~~~

The left column store (``left_column_store``) and the above-left store with the corner register (``above_left_store``) are kept in flops inside ``neighbor_store``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Store
     - Entries
     - Contents of an entry
     - Written by
   * - Left column, one entry a row
     - 32
     - Valid, 10-bit column, 86-bit motion
     - A write-back whose right column covers the row
   * - Above-left, diagonals 1 to 31
     - 31
     - Valid, code flag, 6-bit code, 86-bit motion
     - The above-row load at a CTU start, or a write-back that crosses the diagonal
   * - Above-left, diagonals 0 and -31 to -1
     - 32
     - As above
     - The copy of the corner register and of left column rows 0 to 30 at a CTU start, or a write-back that crosses the diagonal
   * - Corner register
     - 1
     - Valid, column, row, 86-bit motion
     - The last group of the above-row load

The payload flops of every entry, and those of the corner register, are clocked through clock gates of their own, so they load a shared write bus without an enable mux. Each payload is cut into four slices of contiguous bits, and every slice has its own gate (``g_slice[n].gate``, ``g_corner_slice[n].gate`` for the corner register) with the entry's enable and ``scan_en``, so the stores hold 384 gates.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Payload
     - Payloads
     - Bits
     - Bits per slice, from bit 0
   * - Above-left entry
     - 63
     - 93 (code flag, code, motion)
     - 23, 23, 23, 24
   * - Left column row
     - 32
     - 96 (column, motion)
     - 24, 24, 24, 24
   * - Corner register
     - 1
     - 106 (column, row, motion)
     - 26, 27, 26, 27

The read AND-OR and the write bus run per bit across all entries, so the placer keeps each bit of all entries together, and the flops of one entry cover nearly the whole store. With one gate per entry the 96 gated branches overlapped over the same area and arrived late, and on global-route parasitics their subtree roots had 400 to 530 ps of slew and the payload flops of the above-left store missed hold by up to 174.1 ps at FF (run 36). A slice holds neighboring bits, which the placer puts near each other, so each gate drives a smaller and nearer group of flops (see `Clocking`_). The slices change neither the function nor the timing of a write, because every slice of a payload has the same enable and loads in the same cycle. The five lowest column bits of the corner register are constant and are removed by synthesis, so its last slice has 22 flops. The gate enables are decoded from the registered write command (``cu_pop`` and ``ctu_pop``) and from the registered load data valid, never from the issue decision of the same cycle. The valid bits are not gated. They are on ``core_clk`` with the synchronous core reset, so a core reset clears every entry, and the first CTU start of a CTU row clears the left column store and the copied diagonals as well. Diagonal -32 is never covered by a write-back and never read, so it has no entry.

The four slices of an entry lie apart, 186 to 215 um (half-perimeter) for the above-left entries in run 44, so an enable decoded once per entry runs as one long net to four gates, and in run 44 it missed setup by 6.9 ps and the slew limit by up to 333 ps at SS. Each slice therefore decodes the enables of its gates, and in the above-left store also the selects of its next payload, from its own copy of the write controls (``g_control``, built from ``signal_copy``). The left column store also registers its read selects once per slice, from a copy of the read row, and reads the valid bits with the first slice's selects. Synthesis would merge logic decoded from one bus, so the copies are buffer cells that keep the decodes apart, and the placement flow removes the buffers afterwards. Every slice decodes the same registered controls in the same cycle, so the function is unchanged. The valid bit of an entry keeps a decode of its own.

A write-back position on its bottom row is coded by its row plus one, and a position on its right column by its column plus one (code flag set). Both values are the same for the whole write-back. A read converts a column code into the row code by subtracting the entry's own diagonal, so ``neighbor_store`` sees the row code in both cases.

Each store registers its read address as one-hot selects in the cycle in which a request is issued, and reads by AND-OR in the next cycle, as a RAM with a registered address would. The selects load in every cycle, and the read data is used only in the cycle after an issue. The library's flops have only an inverted output. The above-left store therefore holds its payload inverted, and the left column store reads and passes out its rows inverted, so no bit needs an inverter of its own.

Floorplan
---------

The outline is an L: a square of side S with its northeast quarter cut out, where the chip places the motion-estimation search-window array. It is given to the floorplan as a six-vertex polygon. If a stage or a sign-off check cannot take a polygon, the fallback is the bounding box with hard placement and routing blockages over the notch, and the LEF abstract then gives the L itself as OVERLAP shapes, so that the notch stays free for the chip. The core sits 1.08 um (four rows) inside the die edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - NW quadrant
     - Line buffer, two columns of two banks along the west and north edges, with the macro pins turned toward the merge builder
   * - SW quadrant
     - Merge and AMVP builders, neighbor store, history table and context converter. Collocated buffers along the south edge. Ring node, configuration and test logic at the west edge
   * - Inner corner (around x = y = S/2)
     - ``hyp_intake`` and the cost lanes, fed from pins on both notch edges within about 60 um of the corner, with ``predictor_table`` beside them
   * - SE quadrant
     - The rest of the lanes, the rate and candidate output FIFOs at the east edge, and the candidate store at the southeast corner along the south edge

Macros are placed by the floorplan script, found by their wrapper names, and locked. Each 256 x 96 bank is a ``fakeram_256x64`` (mirrored, pins east) and a ``fakeram7_256x32`` (pins west) facing each other across a pin channel. The collocated banks have 10 um channels and are 35.08 um wide in all. The line buffer stacks two banks in each column, so each of its channels carries 428 signal nets out of its south end, and a 10 um channel, with about 370 vertical tracks on M3, M5 and M7 at the stock share and beside the grid, made global routing detour write-data nets over the macros (run 32). Its channels are 16 um, about 590 tracks, and its banks 41.08 um wide. Every pin channel carries a soft placement blockage, so that the placer leaves it to the pins' wires and only buffers are legalized into it. Over a macro only M6 runs horizontally, and the grid takes about 40% of it in the left leg, so logic packed into the channels and against the macros' east side overflowed global routing there (run 22). The global placer counts the macros' row cuts, the channels and its pin-density allowance as taken, so it sees about 58% of its free area in cells and raises any lower density target to that, and the placement is nearly even at that density. The neighbor stores are flop arrays read through wide multiplexers and need more wire than the rest. At an even density, their cells south and east of the line buffer rose to 65 to 75% of the area after the tree and its hold buffers, and detailed routing did not converge there (runs 27 and 30). The global placer therefore sees a partial blockage of 75% over the whole free part of the northwest quadrant, from the notch to the west edge and from the north edge down to 35 um below the quadrant, which holds the stores at about three quarters of the density elsewhere (about 48% against 65%). It is removed once global placement ends, because the legalizer would treat it as hard. Narrower bands that ended inside the store area only moved the pile-up to their edge (run 30).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Memory
     - Placement
   * - Line buffer
     - Two columns of two banks in the northwest corner, against the west and north core edges, 1 um apart. The pin channels open to the south, toward the merge builder
   * - Collocated buffers
     - One row of two banks on the south core edge, starting 0.125 S from the west edge
   * - Candidate store
     - Two pairs of ``fakeregfile_128x64`` on the south core edge, the two halves of each pair facing each other across a 14 um channel, ending 0.075 S short of the east edge to keep the east-edge pins clear

Placement rows are cut 2 um around every macro.

Pins
~~~~

Pins on the south, north and notch south edges are on M5, and pins on the east, west and notch west edges are on M4, each 0.024 um wide and 0.192 um deep, on the routing track. The pin-order file of the flow gives every group as a stretch of one edge in fractions of S, so the order holds when S changes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Ports
     - Pins
     - Edge
     - Stretch (fraction of S)
   * - ``cand_*``
     - 130
     - East
     - 0.020 to 0.125
   * - ``wb_*``
     - 98
     - East
     - 0.135 to 0.215
   * - ``cu_*``
     - 66
     - East
     - 0.225 to 0.280
   * - ``rate_*``
     - 258
     - East
     - 0.290 to 0.495
   * - ``hyp_valid``, ``hyp_ready``, ``hyp_data[95:0]``
     - 98
     - Notch south
     - 0.503 to 0.700
   * - ``hyp_data[191:96]``
     - 96
     - Notch west
     - 0.503 to 0.700
   * - ``core_clk``
     - 1
     - South
     - 0.500
   * - ``col_*``
     - 130
     - South
     - 0.505 to 0.600
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_mode``
     - 4
     - West
     - 0.050 to 0.070
   * - ``scan_in``, ``scan_out``
     - 32
     - West
     - 0.080 to 0.180
   * - ``ring_clk``
     - 1
     - West
     - 0.200
   * - ``ring_in_*``, ``ring_out_*``
     - 36
     - West
     - 0.220 to 0.400

The east-edge order, from south to north, is mode decision's: candidates beside the candidate store, then write-back, CU requests, and the rate records beside the cost lanes at the inner corner. Each interface lists valid, ready and then its data from bit 0. At S = 280.8 um the 552 east-edge pins took one M4 track in 5.0 over 133 um (about one in 4.8 at S = 270.54 um), and the 194 hypothesis pins lie within 56 um of the inner corner, about 0.57 um apart on each notch edge. The collocated fetch pins lie between the collocated buffers and the candidate store.

Die side
~~~~~~~~

S follows from 52% utilization at RTL freeze. Utilization is the standard-cell area after scan replacement and placement, before the clock tree, over the area that the macros, their keep-out and the notch leave free in the core. The core is the L inset by m = 1.08 um, so its area is (S - 2m)² - S²/4. Setting that to the area A that the design needs gives:

.. math::

   A = A_\mathrm{macro} + A_\mathrm{keepout} + A_\mathrm{tap} + \frac{A_\mathrm{cell}}{0.52}

   S = \frac{2}{3} \left( 4m + \sqrt{4m^2 + 3A} \right)

A_cell is the standard-cell area after scan replacement. A_macro is 7,444 um2. A_keepout is the part of the 2 um row cut around each macro that lies in the core and outside other macros, about 2,310 um2 for the placement above. A_tap is the area of the tap and end cells, about 240 um2.

The first estimate, from the unit estimates at ``LANES`` = 4, was S = 200 um (200.07 um, 741 rows of 0.27 um). That core holds 10,090 um2 of cells at 52%. The second synthesis, at ``LANES`` = 2, gives 22,741 um2 of cells, and scan replacement adds 2,009 um2. The side is sized for 0.8% more, which placement added at ``LANES`` = 4, so A_cell is about 24,940 um2 and A about 57,950 um2. That gives S = 280.85 um, and the flow uses 280.8 um, which puts whole rows both below the inner corner (516) and in the core (1,032). These figures are from the run record *First synthesis: cell count and die side* in runs/. The placed utilization is reported by the floorplan check.

The RTL changes for timing and the rebuilt neighbor stores brought the placed cell area down to 22,759 um2 (run 11 in runs/, S = 280.8 um, 47.5% over the free rows). With the same A_macro, A_keepout and A_tap, A is about 53,760 um2, which gives S = 270.6 um. The flow now uses S = 270.54 um, 1,002 rows of 0.27 um, which again puts whole rows below the inner corner (497) and in the core (994). The placement at this side is run 15 in runs/.

At RTL freeze the frozen RTL places in 23,084 um2 of cells (run 27), which gives S = 272.3 um at 52%. The die area goal is the bounding box of that side, at most 74,200 um2. The flow uses S = 272.16 um, 1,008 rows of 0.27 um, the largest side of whole rows within that goal (74,071 um2). It puts whole rows below the inner corner (500) and in the core (1,000), and the outline is kept from then on.

Cell budget and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at every corner, and a register's clock to output at FF is far shorter. The 16 macros have 1,272 data, address and control inputs, and each needs about three buffers, about 3,800 in all. The candidate-store wrapper ties the 256 write-mask inputs high, so those need none, which brings the figure to about 3,050. Scan hold repair adds cells on short flop-to-flop shift paths, which the first placed design counts. Hold is repaired with the kit's delay cells first, since one delay cell replaces about three buffers on such a path, and then with buffers where setup leaves no room for a delay cell. Both counts belong in the cell budget on top of the synthesized count. The first sign-off ceiling was 100,000 cells, twice the planned 50,000, and the first synthesis was already over it before any hold buffer was added. The ceiling now follows the measured size, about 150,000 cells without buffers and ties at ``LANES`` = 2, and is set at twice that, 300,000. A change is judged on timing, power and function, never on a few hundred cells.

Clocking
--------

``core_clk`` drives the 16 macros and every flop outside the ring node, 28,473 flops after scan replacement: 12,750 on the free clock and 15,723 behind clock gates. Its tree starts at the pin in the middle of the south edge, where a BUFx16f takes the port, and is routed on M4 to M7. ``ring_clk`` has its own small tree from the west edge, which serves the ring node and the ring side of the crossing.

The tree builder builds the whole tree and balances the gated branches itself. It first builds a subtree below each clock gate. It then treats each gate as a sink whose insertion delay is that of its subtree, builds one tree for the 389 gates and another for the free registers (``core_clk_regs``), and puts delay buffers at the root of the faster one until both arrive together. The settings are in ``flow/cts.mk`` and ``flow/cts_pre.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Buffers
     - BUFx4, BUFx8, BUFx12 and BUFx16f (LVT), with BUFx16f at the root and the leaves
   * - Slew of the builder's segments
     - 60 ps, the SDC's clock-path limit, at SS
   * - Sinks of one leaf buffer
     - at most 6, as a design fanout limit during CTS only
   * - Diameter of a sink cluster
     - 40 um
   * - Clock gate cell
     - ICGx5, given to every gate before CTS
   * - Clock wire estimate
     - M5 (19 ohm/um), in place of the platform's 51 ohm/um

The fanout limit matters most below the gates. Without it the builder draws the H-tree of a gate down to regions of up to 15 sinks and joins each region's sinks to one buffer without a wire model. With one gate per neighbor store entry, each entry's flops were spread over the whole store (on run 30's placement, 119 um by 150 um on average, with the gate 95 um from the centroid of its own flops), so those regions were about 45 um wide and their leaves missed the slew limit by far. Synthesis maps every gate to ICGx1, which drove the wire to its subtree's root with slews over the limit, so the gates are given ICGx5, which is a little larger.

Each store gate now clocks one slice of a payload (see `Neighbor stores`_), and the placer keeps the flops of a slice far closer together than those of a whole entry. The table compares the means over the store gates of run 36 (one gate per payload) and run 38 (four), measured on the placed database, with a flop's distance taken along x plus y.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean over the store gates
     - Run 36, 96 gates
     - Run 38, 384 gates
   * - Flops of one gate
     - 94
     - 23
   * - Bounding box of a gate's flops
     - 117 x 149 um
     - 43 x 45 um
   * - Distance of a flop from its gate's centroid
     - 68 um
     - 26 um
   * - Distance of the gate from that centroid
     - 114 um
     - 40 um

The placer still puts a gate about 40 um from its flops, nearer the logic of its enable, so the root of each gated subtree has a wire of that length before its first buffer. On global-route parasitics no root of a store subtree is left over the stage's slew limit, and hold at FF misses by 29.5 ps instead of 174.1 ps (run 38). Each entry's enable then drove four gates, and those nets were the worst slews of that stage. Each slice now decodes its own enable (see `Neighbor stores`_), and in run 45 the driver of a slice-gate enable lies at most 8.7 um from its gate on the placed database.

The memories' clock pins are taken off before CTS, because the builder would put them on the gates' tree, far ahead of the registers that feed them. After CTS each pin gets a buffer of the nearest free leaf's size, placed at the pin and driven from the net two levels above that leaf, so that the wire to the pin takes the place of the leaf buffer. The line-buffer pins lie up to 96 um from the nearest free leaf, because gated store flops fill the area around them.

A gate is clocked ahead of the registers that compute its enable, by the delay of its own subtree, so its enable path has that much less than a period. After CTS the enables of the store gates are among the first paths that timing repair works on.

Clock gates (``ICGx1`` from synthesis, ``ICGx5`` from the tree stage on, behind ``clock_gate``) gate each cost lane, the merge and AMVP builders, the context converter, and each quarter of the payload of every neighbor store entry and of the corner register (384 gates, see `Neighbor stores`_). Their test enable is ``scan_en``, so every gate is open during shift. The enable of a neighbor store gate is decoded from the registered write command, so the path from the issue decision to the gates starts at a flop and needs no budget of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Corner
   * - ``core_clk`` skew
     - 40 ps
     - SS
   * - ``core_clk`` insertion delay
     - 300 ps
     - SS
   * - Slew at every clock pin
     - 60 ps
     - TT

The builder sizes its segments for the slew limit at SS, so that the limit holds at TT with margin. The two clocks are asynchronous. The only paths between them are the four-phase request and acknowledge, which pass two-stage synchronizers, and the data they qualify, which is held until the synchronized request is seen. Those paths are bounded to one core period.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each is released through a ``sync_cell`` in its own domain, whose two flops are the only ones in the block with an asynchronous clear. The synchronizer output passes two more plain flops, and only the output of the last one resets logic. The domain's reset therefore rises at the second clock edge after the pin falls and falls at the fourth edge after the pin rises. The logic uses synchronous resets because no ASAP7 scan flop has an asynchronous reset. The extra stages keep a reset pin that falls just before a clock edge from clearing part of a port, because no flop of the logic sees the reset until it is a clean, registered level.

Every valid and ready of the domain at the ports is masked by two registers in ``reset_sync``. ``hold_first`` loads the inverted synchronizer output and ``hold_last`` loads the first plain stage. The mask rises at the first edge after the pin falls, one edge ahead of the domain's reset, and falls with the domain's reset at the release. Because it is taken from registers alone, each handshake changes only at an edge of its own clock, also when the pin falls between edges. A mask that the pin cleared at once could change a handshake inside the setup window of the neighbor's flops. Both registers start at any value at power-up, and the handshakes are unknown until the first edge with the pin low. They drive nothing but the mask, which therefore does not pass through the buffer tree that carries the reset to the whole domain. Every register of ``reset_sync`` carries the ``keep`` attribute, because synthesis merges equal registers. The units leave their own port outputs unmasked, so this is the only reset term on a port's path.

The ring node takes the core reset through a ``sync_cell`` of its own, cleared by ``core_rst_n``, and two more plain ``ring_clk`` flops. The node therefore sees a core reset two ``ring_clk`` edges after its synchronizer does, and its state, request and answer registers all see it change at the same edge. The core reset's minimum of 5 ``ring_clk`` cycles covers that delay. A ring access that meets a core reset completes with an error response and changes nothing.

The configuration sets in ``config_regs`` (pending and active, about 700 flops spread toward the units that read them) take the core reset through one more register of their own, so they enter and leave reset one cycle after the rest of the core domain. Neither set can change in that cycle, because a ring write first passes the request synchronizer and a picture start needs a write-back take, so the ports see no difference.

The minimum low time of each reset, what it clears and the first edge at which each port can take a beat are given in *Jird-MVRE interface*, section *Resets*. Those lengths include the synchronizer, the two extra stages and the crossing that each reset must clear.

Scan
----

Scan flops replace every flop except the synchronizers. Every ``DFFHQN`` becomes its ``SDFH`` twin, and the synchronizer flops, which have an asynchronous clear that no ASAP7 scan flop has, stay as they are and off the chains. The replacement and the stitching are the project's own scripts, because the flow's scan replacement does not work on ASAP7. There are 16 chains:

- 15 chains on ``core_clk`` (``scan_in[14:0]`` to ``scan_out[14:0]``)
- one chain on ``ring_clk`` (``scan_in[15]`` to ``scan_out[15]``)

After placement the flops of each clock are ordered in a serpentine over the rows and cut into chains whose lengths differ by at most one flop. After the clock tree the chains are stitched again, with the flops that share a leaf clock net kept together, so that a shift path rarely crosses between leaves. The second stitch moves only scan inputs and the scan output ports, never a load of a functional net, and every scan port that would meet a flop directly then gets a ``BUFx2``. No chain ends on the first stage of a synchronizer, since no synchronizer flop is on a chain. Each ``SDFH`` stage has only an inverted output, so a chain of L flops returns its input inverted when L is odd. In shift mode (``scan_en`` = 1 and ``scan_mode`` = 1) both clocks run at 10 ns, every clock gate is open, and the project's shift simulation flushes a pattern through every chain.

Power grid
----------

Power enters on M7 at the boundary from the chip's M7 ring. The supply pins are the ends of every M7 strap at the south edge, at the notch's south edge and at the north edge, and an M7 edge strap pair along the west edge, the east edge and the notch's west edge, which is tied to every M6 strap it crosses. No interior strap is a pin.

The vertical M7 straps take about 40% for both nets in both legs. The horizontal M6 straps take about 40% north of y = S/2 (the upper part of the left leg) and about 30% south of it, where they cross the lower leg's bus channels. Up to run 46 the M7 straps east of x = S/2 (the lower leg) took 30% too, to leave the buses room. On run 46 signal routing used 6.8% of M7 at global route, while the static drop peaked at 3.03% halfway between the south edge and the notch's south edge, where the lower leg's M7 straps are fed, so from run 47 the lower leg takes 40% of M7 as well.

.. list-table::
   :header-rows: 1
   :widths: 12 13 45 30

   * - Layer
     - Direction
     - Straps
     - Share for both nets
   * - M7
     - Vertical
     - 0.544 um, a pair every 2.752 um. Edge pairs of 0.544 um with 0.256 um between them
     - 40%
   * - M6
     - Horizontal
     - 0.288 um, a pair every 1.472 um for y > S/2 and every 1.92 um for y < S/2
     - 39% and 30%
   * - M5
     - Vertical
     - 0.12 um, a pair every 5.4 um
     - 4.4%
   * - M1, M2
     - Horizontal
     - 0.018 um rails on every row boundary
     - 

The memories have their supply pins as M4 bars across the whole macro, and the core grid's M5 pitch can miss an 8.36 um macro, so each macro gets its own M5 straps every 2.16 um, tied to M4 below and M6 above. The M6 to M7 cuts are set 78 nm apart, because the grid generator would put them 34 nm apart and the rule deck asks for 45 nm.

Static drop
~~~~~~~~~~~

The limit is 3% of 0.70 V, 21 mV per rail. A leg of width w fed along both long edges, with current density J drawn evenly, drops most along its middle:

.. math::

   \Delta V = \frac{J \, R_\mathrm{eff} \, w^2}{8}

R_eff is the sheet resistance of the layer that carries the current across the leg divided by the share of that layer that one net takes. In the left leg the current crosses on M6 toward the west edge and the notch's west edge. In the lower leg it crosses on M7 toward the south edge and the notch's south edge. The sheet resistance is the platform's resistance per um of a minimum-width wire times that width.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Minimum width (um)
     - Sheet resistance (ohm/sq)
   * - M5
     - 19.30
     - 0.024
     - 0.46
   * - M6
     - 11.86
     - 0.032
     - 0.38
   * - M7
     - 12.53
     - 0.032
     - 0.40

J is taken at the top of the 100 to 120 mW power estimate, spread over the core, because the M6 and M7 straps carry the macros' current as well. At S = 200 um that is 120 mW at 0.70 V, 171 mA, over 29,160 um2, or 5.9 uA/um2. Each leg is then 95 um wide between its feeding edge straps, so w²/8 is 1,128 um2. J falls as 1/S² while w² grows as S², so the drops below hold for any S at the same power.

.. list-table::
   :header-rows: 1

   * - Grid
     - Carrier
     - Share per net
     - R_eff (ohm/sq)
     - Drop (mV)
   * - 30% for both nets
     - M6
     - 15%
     - 2.53
     - 16.8
   * - 40% for both nets
     - M6
     - 20%
     - 1.90
     - 12.6
   * - 30% for both nets, with the M5 straps
     - M7 and M5
     - 15% and 2.2%
     - 2.39
     - 15.8
   * - 40% for both nets, with the M5 straps
     - M7 and M5
     - 20% and 2.2%
     - 1.84
     - 12.2

The rails and vias add about 1 mV. Each rail serves a band 0.54 um wide and carries 3.2 uA per um of its length. The M1 and M2 rails of one net together have 28 ohm/um, so they drop 0.3 mV between M5 straps 5.4 um apart. The via stack from M2 to M5 at each strap crossing adds about 0.8 mV.

A grid of 30% for both nets drops about 18 mV in all, which leaves 3 mV for an estimate that rests on 3 mW a macro and an even current density. That is too little where the current crosses a leg on one layer, so the left leg takes 40% and drops about 14 mV in all, with 7 mV to spare. With 30% of M7 the lower leg, whose M5 straps run in the same direction as M7 and carry part of the current, drops about 17 mV in all, with 4 mV to spare; with 40%, as from run 47, about 13 mV. The power estimate rests on the plan's 50,000 cells. If the logic power grows with the cell count, the second synthesis's 185,647 cells raise the total to roughly 240 to 320 mW, and every drop above grows by the same factor of 2 to 2.6, because a larger die does not lower it. The grid shares then do not meet 21 mV, so the cell count must come down before the grid is closed. The SW quadrant is fed only from the west and south edges and from the notch's corner, and a sheet model of the whole L puts the highest drop there, so look there first in the drop report. The SRAM power in every figure is the specification's 3 mW a macro. These are estimates. The judge is signoff's static drop check on the routed grid, with the supply pins at the boundary only.

That check read 2.95% on VDD on run 44 and 3.03% on runs 45 and 46, with 30% of M7 in the lower leg and 192 mW with the workload's activity, well above the estimate's 100 to 120 mW. The peak lay in the middle of the lower leg, about 65 um from both of its feeding edges, not in the SW quadrant. With 40% of M7 in the lower leg, run 47 read 2.64% on VDD and 2.58% on VSS at 192.5 mW, with the peak still in the lower leg.

Threshold voltages
------------------

Logic is mapped to LVT and RVT cells, which have no limit. SLVT cells are used only by timing repair, and the project's own script holds them to at most 25% of cells.
