Jird-MVRE interface
===================

Jird-MVRE serves inter mode decision of the encoder core. Mode decision sends motion hypotheses, CU requests, the motion that it decides and the collocated motion that its fetch unit reads. The block returns rate records and merge candidates. This document gives every port, beat format, register and ordering rule that you need to drive the block or to check it. Numbers are decimal unless written with ``0x``, bit ranges are ``[msb:lsb]``, and reserved fields must be sent as zero and are returned as zero.

Ports
-----

Every interface is valid/ready. A beat moves when valid and ready are both high at a rising edge of its clock. Once valid is high it stays high, with the same data, until the beat moves. Ready may rise and fall freely.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     - 
     - Core clock, 943 ps
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - 
     - Register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low
   * - ``hyp_valid``, ``hyp_ready``, ``hyp_data``
     - 1, 1, 192
     - in, out, in
     - core
     - Hypotheses, four 48-bit slots a beat
   * - ``cu_valid``, ``cu_ready``, ``cu_data``
     - 1, 1, 64
     - in, out, in
     - core
     - CU requests and context snapshots
   * - ``rate_valid``, ``rate_ready``, ``rate_data``
     - 1, 1, 256
     - out, in, out
     - core
     - Rate records
   * - ``cand_valid``, ``cand_ready``, ``cand_data``
     - 1, 1, 128
     - out, in, out
     - core
     - Merge candidates
   * - ``wb_valid``, ``wb_ready``, ``wb_data``
     - 1, 1, 96
     - in, out, in
     - core
     - Motion write-back
   * - ``col_valid``, ``col_ready``, ``col_data``
     - 1, 1, 128
     - in, out, in
     - core
     - Collocated motion fetch
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - 1, 1, 16
     - in, out, in
     - ring
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - 1, 1, 16
     - out, in, out
     - ring
     - Register ring output
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - 
     - Scan shift enable and scan mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - 
     - Scan chains, 15 on ``core_clk`` (bits 0 to 14) and one on ``ring_clk`` (bit 15)

Motion info
-----------

Motion info is the 96-bit form in which motion enters and leaves the block. Bits [85:0] carry the motion. The neighbor store uses bits [95:86] internally, so mode decision sends them as zero and the candidates return them as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - ``mv0_x``
     - List 0 horizontal MV, signed, 1/16 sample
   * - [35:18]
     - ``mv0_y``
     - List 0 vertical MV, signed, 1/16 sample
   * - [53:36]
     - ``mv1_x``
     - List 1 horizontal MV
   * - [71:54]
     - ``mv1_y``
     - List 1 vertical MV
   * - [75:72]
     - ``ref0``
     - List 0 reference index, 0 to 3
   * - [79:76]
     - ``ref1``
     - List 1 reference index, 0 to 3
   * - [80]
     - ``use0``
     - List 0 is used
   * - [81]
     - ``use1``
     - List 1 is used
   * - [84:82]
     - ``bcw``
     - Bi-prediction weight index, carried but not interpreted
   * - [85]
     - ``hpel``
     - Half-sample interpolation filter index, carried but not interpreted
   * - [95:86]
     - reserved
     - 

Motion with ``use0`` and ``use1`` both low is intra or absent and is never available as a candidate. A list that is not used has its MV and reference index sent as zero. Two motions are equal when bits [81:0] are equal. This equality is used by every pruning step and by the history table.

Hypotheses
----------

A hypothesis beat carries four slots. Slot ``n`` is ``hyp_data[48*n+47:48*n]`` and goes to cost lane ``n mod LANES``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - ``mv_x``
     - Horizontal MV, signed, 1/16 sample
   * - [35:18]
     - ``mv_y``
     - Vertical MV, signed, 1/16 sample
   * - [37:36]
     - ``ref``
     - Reference index in the list, 0 to 3
   * - [38]
     - ``list``
     - 0 for list 0, 1 for list 1
   * - [43:39]
     - ``tag``
     - CU tag
   * - [44]
     - ``last``
     - Last hypothesis of the CU
   * - [46:45]
     - reserved
     - 
   * - [47]
     - ``valid``
     - The slot holds a hypothesis

Each valid slot is costed against the predictor set of its tag and gives one result in a rate record. A beat with no valid slot is accepted and gives no record. The AMVP request of a CU must be accepted before its first hypothesis is sent. A new AMVP request may reuse a tag before the last hypothesis of the tag's previous CU has been sent, and the hypotheses of that tag then take the sets in the order of their AMVP requests. A hypothesis whose tag matches a predictor set that is complete is costed at once. One whose tag matches a set that is being built, or an AMVP request that has been accepted but not yet started, waits with its beat until the set is complete. One whose tag matches neither is not held: it gets a result with the error flag set, and the error count in the status register is raised. The ``last`` flag releases the predictor set after the hypothesis has been costed. A hypothesis of that tag in a later beat, with no new AMVP request of the tag, gets an error result. A beat is accepted whole, so a beat that has to wait for one slot holds back all four.

The block holds two predictor sets, so mode decision must keep to three rules, or both streams can stop. Hypotheses of CUs are sent in the order of their AMVP requests. A beat carries hypotheses of at most two CUs. Every AMVP request is followed by at least one hypothesis of its CU, the last of them with ``last`` set.

The rate of a hypothesis is the cost in 1/32 bit of ``general_merge_flag`` = 0, ``mvp_lX_flag``, the AMVR bins and the MVD of both components, for the predictor and precision that give the lowest rate. Reference index and prediction direction are not costed. A tie goes to the finer precision, then to predictor 0.

CU requests
-----------

Bits [63:60] of a CU beat give its kind. Positions and sizes are in units of 4 luma samples, so ``x`` runs from 0 to 959 and ``y`` from 0 to 539 in a 3840 x 2160 picture. A CU lies inside one 128 x 128 CTU, and any ``w`` and ``h`` that keep it inside its CTU are accepted.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beat
     - Fields
   * - 0
     - Context snapshot, first beat
     - [14:0] context 0, [29:15] context 1, [44:30] context 2, [59:45] context 3
   * - 1
     - Context snapshot, second beat
     - [14:0] context 4, [29:15] context 5, [44:30] context 6, [59:45] context 7
   * - 2
     - Merge request
     - [4:0] ``tag``, [14:5] ``x``, [24:15] ``y``, [29:25] ``w`` - 1, [34:30] ``h`` - 1
   * - 3
     - AMVP request
     - the same fields as a merge request
   * - 4
     - Candidate read request
     - [4:0] ``slot``, [12:5] ``mask``
   * - 5 to 15
     - Illegal
     - Dropped and counted in the status register

A context snapshot holds the CABAC state of eight contexts at the start of a CTU, each as a 15-bit probability that the bin is 1, in units of 2^-15. The first and second beat are sent together, first beat first, before the CU requests that they apply to. A second beat sent alone completes a snapshot with contexts 0 to 3 of the first beat sent most recently before it, so you can leave out the first beat when those four contexts have not changed. A core reset forgets the last first beat, so a second beat sent alone after a core reset, before any first beat, gives both bins of contexts 0 to 3 a cost of 32.

.. list-table::
   :header-rows: 1

   * - Context
     - Syntax element
   * - 0
     - ``general_merge_flag``
   * - 1
     - ``merge_idx``, first bin
   * - 2
     - ``abs_mvd_greater0_flag``
   * - 3
     - ``abs_mvd_greater1_flag``
   * - 4
     - ``mvp_l0_flag`` and ``mvp_l1_flag``
   * - 5
     - ``amvr_flag``
   * - 6
     - ``amvr_precision_idx``, first bin
   * - 7
     - ``amvr_precision_idx``, second bin

Every request is served with the snapshot completed most recently before it on the CU stream, and with the active configuration left by the write-backs accepted before it. A hypothesis is costed with the costs and the AMVR enable that its AMVP request was served with. Until the first snapshot after a core reset every bin costs 32 (one bit). A context bin of value ``b`` with probability ``p`` of a 1 costs ``T[min(q >> 9, 63)]``, where ``q`` is ``p`` for ``b`` = 1 and ``32768 - p`` for ``b`` = 0, and ``T[i] = round(-32 log2((i + 0.5) / 64))``. A bypass bin costs 32.

A merge request builds the regular merge list of the CU, writes it to candidate-store slot ``tag`` and returns the cost of each merge index in a rate record. An AMVP request builds the predictor sources for all four references of both lists, one reference a cycle, with the POCs of the active set. The hypotheses of the CU with that tag are costed against them. The reference counts of ``CONTROL`` bound only the temporal and zero merge candidates. A read request sends, in index order, one candidate beat for each bit set in ``mask`` whose index is below the size of the list in ``slot``. A slot that has held no list since core reset has size 0. Reads are answered in the order in which they are accepted, and the beats of two reads never interleave.

The CU queue holds three beats. ``cu_ready`` also falls while four accepted AMVP requests are waiting for a predictor set. Up to eight read requests can wait inside the block for their lists or for ``cand_ready``, and three candidate beats wait at the port.

The sustained workload's figures of *Jird-MVRE specification*, section *Throughput* (99.4% and 3.01 cycles), assume that the merge request right behind each AMVP request on the CU stream has the C0 and C1 of one of the last two requests that read the collocated buffers (see `Collocated fetch`_), as a second merge request of the AMVP request's own CU has. With a merge request of another CU shape there, the figures are those of the shape traffic's first picture (91.9% and 3.27 cycles).

Rate records
------------

A rate record has a merge section and a hypothesis section, each with its own valid bit, so that both streams share the port. Merge sections come out in the order of their merge requests and hypothesis sections in the order of their hypothesis beats. One record may carry the results of one merge request and of one hypothesis beat that are unrelated to each other.

Merge sections wait inside the block while ``rate_ready`` is low. Starting with no request inside the block and no rate record waiting, the block accepts exactly ten merge requests with ``rate_ready`` held low, and it accepts the eleventh only after ``rate_ready`` rises. This holds when nothing else holds the requests (a CTU start or a collocated entry that they wait for). Mode decision can rely on this to send the merge requests of several CUs while it holds rate records back.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [32*n+15:32*n]
     - ``rate``
     - Rate of slot ``n`` (``n`` = 0 to 3), 1/32 bit, saturating at 65535
   * - [32*n+16]
     - ``mvp``
     - Chosen predictor, 0 or 1
   * - [32*n+18:32*n+17]
     - ``precision``
     - Chosen precision: 0 quarter, 1 half, 2 integer, 3 four-sample
   * - [32*n+23:32*n+19]
     - ``tag``
     - CU tag of the hypothesis
   * - [32*n+24]
     - ``last``
     - Copy of the hypothesis's ``last``
   * - [32*n+29:32*n+25]
     - reserved
     - 
   * - [32*n+30]
     - ``error``
     - The tag matched no predictor set; rate, predictor and precision are 0
   * - [32*n+31]
     - ``valid``
     - Slot ``n`` of the hypothesis beat was valid
   * - [16*i+143:16*i+128]
     - ``merge_cost``
     - Cost of merge index ``i`` (``i`` = 0 to 5), 1/32 bit; 0 beyond the list size
   * - [246:224]
     - reserved
     - 
   * - [249:247]
     - ``merge_size``
     - Size of the merge list
   * - [254:250]
     - ``merge_tag``
     - CU tag of the merge request
   * - [255]
     - ``merge_valid``
     - The record carries a merge section

The cost of merge index ``i`` in a list of ``N`` candidates is the cost of ``general_merge_flag`` = 1 plus the truncated unary code of ``i`` with ``cMax`` = ``N`` - 1, whose first bin uses context 1 and whose other bins are bypass. With ``N`` = 1 no index bin is sent.

Candidates
----------

A candidate beat carries one merge candidate.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - ``motion``
     - Motion info, reserved bits zero
   * - [98:96]
     - ``index``
     - Merge index
   * - [103:99]
     - ``slot``
     - Slot of the read request
   * - [106:104]
     - ``kind``
     - 0 spatial, 1 temporal, 2 history, 3 pairwise average, 4 zero
   * - [107]
     - ``last``
     - Last beat of the read request
   * - [127:108]
     - reserved
     - 

Motion write-back
-----------------

The write-back stream carries every change of motion state. Bits [95:92] of a header beat give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beat
     - Fields
   * - 1
     - CTU start
     - [4:0] CTU column, [9:5] CTU row, [10] first CTU of a row, [11] first CTU of the picture
   * - 2
     - CU header
     - [9:0] ``x``, [19:10] ``y``, [24:20] ``w`` - 1, [29:25] ``h`` - 1
   * - other
     - Illegal
     - Dropped and counted in the status register

A CU header is always followed by one motion beat, which is the whole 96-bit motion info of the CU. The write-back of a CU takes effect when its motion beat is accepted. A CU header alone changes nothing, and the motion beat is never read as a header.

The write-backs of the CUs of a CTU are sent in coding order. Every request of a CU is sent before the write-back of that CU and of any CU that overlaps it, because the neighbor stores keep only the latest motion of each row and column. For the same reason, a request of a CU on the top row of a CTU is sent before the write-back of any CU of that CTU that reaches the CTU's bottom row in the column of its B1 or B0 neighbor (``x`` + ``w`` - 1 or ``x`` + ``w``), because that write-back replaces the above row of the column in the line buffer. Traffic in coding order, with the requests of each CU sent before its write-back, meets these rules.

The CTU-start beat of a CTU is sent before the write-backs and the requests of its CUs. It swaps the collocated buffers, loads the above-left store for the new CTU and, at the first CTU of a row, empties the history table. At the first CTU of a picture it also copies the pending configuration into the active set. It takes effect only once the next collocated buffer holds all 256 entries. Until then the block holds it, and the write-back beats behind it and every request accepted after it wait inside the block, so ``wb_ready`` never depends on the beat presented. A CTU-start beat can therefore be accepted before the collocated entries of its CTU have all arrived.

The block holds up to four write-back beats. ``wb_ready`` is registered from the number of beats held and the beat accepted, without the beat leaving. It is low in the cycle after the fourth beat is accepted and rises two cycles after a beat leaves a full queue, so a held CTU start and the three beats behind it stop the stream. A header and an illegal beat leave as soon as they reach the head of the queue. A motion beat or a CTU start leaves once every request accepted before it has been issued.

The history table keeps the motion of the last five distinct inter CUs of the CTU row. A write-back of inter motion removes an equal entry if there is one, else the oldest entry when the table is full, and then appends the new motion as the most recent. A write-back of intra motion changes only the neighbor stores.

Collocated fetch
----------------

Each collocated beat writes one entry of the buffer for the next CTU, the CTU that follows the current one in raster order. An entry is the motion of one 8 x 8 block of the collocated picture, stored as it was coded there.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - ``motion``
     - Motion info of the collocated block; both lists unused for intra or absent motion
   * - [103:96]
     - ``index``
     - 16 x column + row of the 8 x 8 block in the CTU
   * - [127:104]
     - reserved
     - 

The fetch unit sends all 256 entries of every CTU in any order, except that the sixteen entries of the left column (indices 0 to 15) come before any other index. It marks as unused the entries that lie outside the picture or that have no collocated picture to come from. The first entries after a core reset fill the buffer for the first CTU. Once all 256 entries of the next buffer are written, ``col_ready`` stays low until the CTU-start beat swaps the buffers. While 255 distinct entries have been taken, ``col_ready`` also falls for one cycle after each further beat, until the block has checked whether that beat was a new entry. Any entry may be sent again later, and an entry written twice keeps the later value. A request whose C0 and C1 are those of one of the last two requests that read the buffers since the last CTU start takes that read's data instead of reading again, so it can see the earlier value of a next-buffer entry that was written again in between. Send a changed entry before the first request that reads it.

Register ring
-------------

The register ring carries packets of three 16-bit flits: a header, the low half of the data and the high half. The header holds the kind in [15:14], an error flag in [13], the node number in [12:8] and the register address in [7:0]. The data flits of a read request are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
   * - 0
     - Read request
   * - 1
     - Write request
   * - 2
     - Read response
   * - 3
     - Write response

The node number of the block is the parameter ``NODE`` (default 0). A request with that number is taken off the ring and answered by a response of the matching kind with the same number and address, sent on ``ring_out`` after any packet already passing through. Every other packet passes from ``ring_in`` to ``ring_out`` unchanged, and the flits of one packet are never interleaved with those of another. A read response carries the register value. A write response carries zero data. The error flag of a response is set, and read data is zero, for an unknown address, a write to a read-only register, and any access while the core domain is in reset.

All registers are 32 bits wide and live in the core domain. Writes go into the pending set. The first-CTU-of-picture beat copies the whole pending set into the active set, which the builders use.

Unless a reset meets it, every request taken off the ring is performed exactly once in the core domain, in one core cycle between the arrival of its last flit and the start of its response. A first-CTU-of-picture copy in any later cycle therefore takes the written value and leaves ``STATUS`` bit 0 set, so software can read the active set and ``STATUS`` to learn whether the copy saw its write.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - ``IDENT``
     - read
     - 0x4A4D5652
   * - 0x01
     - ``CONTROL``
     - read and write
     - [0] AMVR enable, [3:1] maximum merge candidates (1 to 6), [4] temporal candidates enable, [5] ``collocated_from_l0``, [8:6] list 0 references (1 to 4), [11:9] list 1 references (0 to 4, 0 for a P picture)
   * - 0x02
     - ``PICTURE_SIZE``
     - read and write
     - [12:0] width, [28:16] height, in luma samples, multiples of 8
   * - 0x03
     - ``POC``
     - read and write
     - [15:0] POC of the current picture, signed
   * - 0x04 to 0x07
     - ``REF0_POC``
     - read and write
     - [15:0] POC of list 0 reference 0 to 3
   * - 0x08 to 0x0B
     - ``REF1_POC``
     - read and write
     - [15:0] POC of list 1 reference 0 to 3
   * - 0x0C
     - ``COL_POC``
     - read and write
     - [15:0] POC of the collocated picture
   * - 0x0D to 0x10
     - ``COL_REF0_POC``
     - read and write
     - [15:0] POC of list 0 reference 0 to 3 of the collocated picture
   * - 0x11 to 0x14
     - ``COL_REF1_POC``
     - read and write
     - [15:0] POC of list 1 reference 0 to 3 of the collocated picture
   * - 0x20
     - ``STATUS``
     - read
     - [0] the pending set was copied and has not been written since, [15:8] hypotheses with an unknown tag, [23:16] illegal CU and write-back beats, both counts saturating at 255
   * - 0x41 to 0x54
     - active set
     - read
     - the active copy of registers 0x01 to 0x14

Reset values are zero, except ``CONTROL``, which resets to 0x05A (AMVR off, five merge candidates, temporal candidates on, one list 0 reference and none in list 1), and ``PICTURE_SIZE``, which resets to 0x08700F00 (3840 x 2160). The active set takes the same values at reset.

Candidate lists
---------------

The lists follow H.266, clause 8.5.2, with the limits of this block: every reference is a short-term picture, one slice covers the picture, the merge estimation region is 4 x 4 and only the regular merge mode is built. The testbench checks every list and every AMVP source set against a reference model of the rules below, and all 11 bench runs pass in run 55's sign-off, on the RTL and on the synthesized and final netlists of that layout. That bench holds the four directed cases of collocated components that compress to 131072.

The neighbors of a CU at (``x``, ``y``) of size ``w`` x ``h``, in 4-sample units, are A1 (``x``-1, ``y``+``h``-1), B1 (``x``+``w``-1, ``y``-1), B0 (``x``+``w``, ``y``-1), A0 (``x``-1, ``y``+``h``) and B2 (``x``-1, ``y``-1). A neighbor is available when it lies in the picture, has been written back in the current picture and its motion uses a list. A0 is unavailable when it lies in the next CTU row.

The merge list is built in this order until it holds the maximum number of candidates:

#. B1, A1 (unless equal to B1), B0 (unless equal to B1), A0 (unless equal to A1), and B2 (unless equal to A1 or B1, and only while the list holds fewer than four).
#. The temporal candidate, when temporal candidates are enabled.
#. History entries from the most recent, while the list holds fewer than the maximum minus one. The two most recent are skipped when they equal A1 or B1.
#. The pairwise average of candidates 0 and 1, when the list holds at least two. For each list used by both, the MV is ``(s + 1 - (s >= 0)) >> 1`` of the sum ``s`` of their MVs, and the reference index is candidate 0's. A list used by one of them takes that one's MV and reference. The weight index is zero, and the filter index is that of candidates 0 and 1 when the two agree, else zero.
#. Zero candidates with reference index 0, 1, and so on, up to the number of references (the smaller of the two list counts in a B picture), then 0 again. A B picture's zero candidates use both lists.

Spatial and history candidates keep their weight and filter index. Temporal candidates have them zero.

A CU of 32 luma samples or fewer (``w`` x ``h`` at most 2 in 4-sample units, such as 4 x 8 and 8 x 4) has no temporal candidate, in the merge list or in AMVP. For a larger CU the temporal candidate is taken from the collocated block at C0, the 8 x 8 block that covers (``x``+``w``, ``y``+``h``), when that position lies in the picture and in the same CTU row, and its motion uses a list. Otherwise it is taken from C1, the block that covers the center (``x``+``w``/2, ``y``+``h``/2). A block is read from the buffer of its own CTU, current or next, and a block in neither is unavailable. For each list X of the current picture (list 1 only in a B picture), the target is reference 0 of list X. The collocated MV is taken from its list 0 if only that is used, from list 1 if only that is used, and otherwise from list X when no reference of the current picture within the list counts of ``CONTROL`` follows the current picture in output order, else from list ``collocated_from_l0``. Every collocated MV is compressed as in H.266, 8.5.2.15, to a 6-bit mantissa and a 4-bit exponent per component, before it is used. The block compresses both MVs of an entry as it takes the entry in, so the fetch unit sends them as they were coded. The compression rounds a component of 130048 to 131071 up to 131072. With ``td`` and ``tb`` the POC distances of the collocated and the current prediction, both clipped to -128 to 127, the compressed MV is copied with ``Clip3(-131072, 131071, mv)`` when ``td`` equals ``tb``, and otherwise scaled as it is, from 131072 where it rounded there, by ``tx = (16384 + (|td| >> 1)) / td``, ``f = Clip3(-4096, 4095, (tb * tx + 32) >> 6)`` and ``mv = Clip3(-131072, 131071, Sign(f * mv) * ((|f * mv| + 127) >> 8))``.

The AMVP sources of reference ``r`` of list X are A, the first of A0 and A1 whose list X or, failing that, other list refers to the same POC as the target, and B, the first such of B0, B1 and B2, each with its MV as it is. Two fill sources follow, which are the first two MVs of this sequence:

#. The temporal candidate, when temporal candidates are enabled, scaled to the target as above.
#. The history MVs, from at most four entries taken oldest first (the four oldest when the table holds five). Each entry gives its list X MV and then its other-list MV, each when that list refers to the same POC as the target. Note that the merge list takes the history newest first.
#. The zero MV, which fills what is left.

For each precision, both sources A and B are rounded, B is dropped when it equals A, and the list is filled up to two from the rounded fill sources in order.

The MV and the predictor are rounded to a precision of shift ``s`` (2 quarter, 3 half, 4 integer, 6 four-sample) as ``((v + (1 << (s - 1)) - (v >= 0)) >> s) << s``. The MVD in units of the precision is ``(mv - predictor) >> s``. Each component ``d`` costs context 2 for ``d`` != 0, and when it is not zero, context 3 for ``|d|`` > 1, the sign as a bypass bin and, for ``|d|`` > 1, ``2 floor(log2 |d|)`` bypass bins of the first-order exp-Golomb code. With AMVR enabled and a non-zero MVD, the precision costs ``amvr_flag`` (context 5) and for the coarser precisions ``amvr_precision_idx`` (contexts 6 and 7: half "0", integer "10", four-sample "11"). A coarser precision whose MVD is zero is not allowed, because the decoder would infer quarter precision. With AMVR disabled only quarter precision is costed.

Ordering
--------

The four input streams are ordered against one another by one rule. A CU request is served against the motion state left by every write-back accepted in an earlier cycle or in the same cycle, and by none accepted later. For a CU write-back, the cycle is the one in which its motion beat is accepted. All references of one AMVP request see the same state.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Write-back and CU request in the same cycle
     - The request sees the write-back.
   * - Write-back after an AMVP request, during its build
     - No reference of the request sees it.
   * - Read request and a build of its slot
     - A read sends the list of the last merge request of its slot that is ahead of it on the CU stream, once that list is built.
   * - Build and a read of its slot still sending
     - A later merge request of the slot does not change what the read sends. The block keeps the older list until the read has sent its last candidate.
   * - Collocated fill and a read of the next buffer
     - A request whose C0 or C1 lies in the next CTU waits until that entry is written, also when temporal candidates are disabled. A C0 outside the picture or below the CTU row is not read, so the request does not wait for it. C0 and C1 are read from the buffer of the CTU that holds them, current or next, as the write-backs accepted before the request leave the buffers.
   * - Hypothesis and the AMVP build of its tag
     - The hypothesis waits for the set to be complete.
   * - Ring write and the first-CTU-of-picture copy in the same core cycle
     - The copy takes the value from before the write, and the write clears the copy status bit.
   * - Ring access and core reset
     - The access completes with an error response and changes nothing.
   * - Context snapshot and requests
     - In CU stream order.
   * - Merge and AMVP requests of one CU
     - Their order is free.
   * - CTU start accepted in the cycle after the motion beat of a CU on the new CTU's above row or left column
     - The neighbors of the new CTU's top row and left column, B2 included, hold that CU's motion.
   * - Request, then a write-back of its above row accepted after it, while an earlier write-back of that row is not yet in the line buffer
     - The request takes its B1 and B0 from the earlier write-back and never from the later one.
   * - Core reset and neighbors written before it
     - After the reset every spatial neighbor is unavailable until it is written again.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer and two more register stages in its own domain. Every valid and ready that the block drives changes only at an edge of its port's clock, also when a reset pin falls between two edges.

When a reset pin falls, the ports of its domain close at the first edge of their clock after the fall and stay closed until the domain's reset ends. A beat still moves at that edge, but one that the block takes in there is lost with the rest of the domain's state, because the domain's reset rises at the second edge and clears the logic at the third. From power-up, the handshake outputs of a domain are unknown until the first edge of its clock with the reset pin low, and they are low from that edge until the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 5 ``ring_clk`` cycles, whichever is longer
     - Every core-domain register: the streams in flight, the predictor and cost sets, the costs of the last first snapshot beat, the history table, the neighbor and collocated written bits, the candidate list sizes, the configuration and the status. SRAM contents are kept, but none is read before it is written again.
   * - ``ring_rst_n``
     - 5 ``ring_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
     - The ring node and the ring side of the crossing. A request that the ring reset meets gets no response, and a write may or may not have taken effect. The core domain finishes its side of the handshake on its own.

While the core domain is in reset, ``hyp_ready``, ``cu_ready``, ``wb_ready``, ``col_ready``, ``rate_valid`` and ``cand_valid`` are low, and the ring node answers every request with an error. While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid`` are low. While the core domain is in reset, mode decision may withdraw the beats that it offers, and after the reset it starts the write-back stream with a CU header or a CTU-start beat.

Count the first edge of the domain's clock after the reset pin rises as edge 1. A beat offered from before the release is taken at these edges at the earliest:

.. list-table::
   :header-rows: 1

   * - Port
     - First beat taken
   * - ``hyp_data``
     - ``core_clk`` edge 5
   * - ``cu_data``, ``wb_data``, ``col_data``
     - ``core_clk`` edge 6, because ``cu_ready``, ``wb_ready`` and ``col_ready`` are registered and reset low
   * - ``ring_in_data``
     - ``ring_clk`` edge 5

