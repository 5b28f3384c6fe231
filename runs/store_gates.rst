Neighbor store gates by bit slice
=================================

Every payload of the neighbor stores is now clocked through four gates, one for each quarter of its bits, where it had one gate before. The stores hold 384 gates instead of 96 (63 above-left entries, 32 left column rows and the corner register). This is an RTL change after the freeze, made for the hold misses of run 36 on global-route parasitics. Run 38 takes it through placement, the tree and global routing.

Cause
-----

The read AND-OR and the write bus of each store run per bit across all entries, so the placer keeps the same bit of every entry together, and the flops of one entry cover nearly the whole store. Each gate's subtree therefore started with a long wire and spread over the same area as the other 95. In run 36 (*First pass to GDS*, section *Run 36: the changes together*) the global route gave these figures:

.. code-block:: text

   routed_timing: setup WNS -115.5 ps, TNS -567.8 ps (slow corner)
   routed_timing: hold WNS -174.1 ps, TNS -95064.3 ps (fast corner)
   neighbor_store/above_left_store/payload_inverted[2703]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  526.27  352.18 -174.09 (VIOLATED)
   clkbuf_1_0_0_neighbor_store/above_left_store/g_entry[34].g_used.entry_clk/A  320.00  510.87 -190.87 (VIOLATED)
   clkbuf_1_1_0_neighbor_store/above_left_store/g_entry[30].g_used.entry_clk/A  320.00  503.34 -183.34 (VIOLATED)

The worst hold endpoints are payload flops of the above-left store, and 14 roots of store subtrees had 353 to 511 ps of slew against the 320 ps limit of the stage's report. The tree cannot balance branches that each span the store, so the gating granularity of the stores was changed instead.

Change
------

In ``above_left_store`` each entry's next payload is formed in ``payload_next``, and ``g_slice[0]`` to ``g_slice[3]`` each hold one ``clock_gate`` and the flops of a contiguous bit range (23, 23, 23 and 24 bits from bit 0). The corner register is cut the same way (``g_corner_slice``, 26, 27, 26 and 27 of its 106 bits). In ``left_column_store`` each row has ``g_slice[0]`` to ``g_slice[3]`` of 24 bits each. Every gate of a payload has the entry's own enable and ``scan_en`` as its test enable, so every flop loads the same data in the same cycle as before. The valid bits stay on the free clock.

Synthesis gives 389 clock gates (384 in the stores), 161,313 cells against 161,061 for run 36's RTL, and the same 28,505 flops. The neighbor store grows by 56 um2 of cell area (5,699.2 against 5,643.2 um2, ``make cells``).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Verdict
   * - ``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/bench``
     - PARTIAL: design (14 of 14), bench (14 of 14), coverage (lines 99.5%, 1,928 of 1,938, branches 98.9%, 884 of 894) and mutants (30 of 30, 20 of 20) passed. Lock was not applicable, because the working copy has no locked limits beside it.
   * - ``signoff run ... --only mutants --seed 2 -j 3 --out build/signoff/seed2``
     - PASS: 29 of 30 over all modules (survivor 11), 19 of 20 in control logic (survivor 99) with one more proved equivalent
   * - ``signoff run ... --only mutants --seed 3 -j 3 --out build/signoff/seed3``
     - PASS: 28 of 30 over all modules (survivors 14 and 16), 20 of 20 in control logic with one more proved equivalent
   * - ``make synth NUM_CORES=3``, then ``signoff run ... --only size --out build/signoff/size``
     - PASS: 150,350 cells with buffers and ties aside (at most 450,000), 161,313 in all

The bench figures are unchanged: 99.4% hypothesis rate, 3.01 cycles of merge interval and 6 cycles of merge latency. All three draws hit the new logic (for example ``g_row[14].g_slice[1].gate.enable`` stuck at 1, caught by ``test=short_cu``). Survivors 11 and 99 of seed 2 and survivor 16 of seed 3 are those of earlier draws on the same logic (*Mutants and coverage* and *Context costs ahead of the requests*).

Survivor 14 of seed 3 lies in the new logic:

.. code-block:: text

   note: survivor 14 (all): rtl/clock_gate.sv:9: neighbor_store.above_left_store.g_entry[0].g_used.g_slice[0].gate.clk inverted at pin CLK of neighbor_store.above_left_store.g_entry[44].g_used.g_slice[3].gate.icg

With the clock inverted at that one gate, the 24 flops of the slice load on the falling edge, half a cycle early, but with the same data, since every input of that entry's ``payload_next`` comes from a register and holds through the cycle. The early value could only be seen if a request read the above-left store in the cycle in which the store is written. A write lands in the cycle after its take (``cu_pop`` or ``ctu_pop``), and a request reads in the cycle after its issue. The take and the issue exclude each other in the same cycle (``write_pop`` needs ``head_write``, ``request_pop`` needs its inverse), and the above-row load writes only entries 1 to 31. So no port can show the fault in a cycle-based simulation, and no bench test was added for it. The same fault on the single gate of an entry was possible before this change. Only static timing would see it, as a half-cycle path. This argument is from the RTL and was not proved.

Layout
------

Run 38 takes commit 0c732ad from synthesis at 3 threads, with the flow of run 36 unchanged: ``make synth``, ``make place``, ``make grt`` (the tree and global routing, each with the flow's own repair) and ``make routed-timing``, all with ``NUM_CORES=3``, and ``make timing`` on the placed database.

.. code-block:: text

   placed_timing: setup WNS -39.6 ps, TNS -424.8 ps (slow corner)
   placed_timing: hold WNS -3.0 ps (fast corner, before hold repair)
   placed_timing: units neighbor_store -> neighbor_store                   endpoints      7 worst -39.6
   placed_timing: units cu_intake -> cu_intake                             endpoints     21 worst -16.3

The placed setup now starts at the line buffer's write data (``line_head`` to ``g_bank[0].memory/low_macro/wd_in[42]``), and the CU intake's offer loop, which led run 36 at -74.1 ps, is at -16.3 ps. The change does not touch either path, so this reflects a different placement more than the gates, and it shows how much the placed figures move between runs.

A short odb script in the build folder (not kept) measured each store gate's flops on the placed databases of run 36 and run 38, following each gate's output net. Distances are taken along x plus y.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mean over the store gates
     - Run 36, above-left
     - Run 36, left column
     - Run 38, above-left
     - Run 38, left column
   * - Gates
     - 63
     - 32
     - 252
     - 128
   * - Flops of one gate
     - 93
     - 96
     - 23
     - 24
   * - Bounding box of a gate's flops
     - 115 x 154 um
     - 122 x 139 um
     - 42 x 41 um
     - 45 x 52 um
   * - Distance of a flop from its gate's centroid
     - 70 um
     - 66 um
     - 24 um
     - 29 um
   * - Distance of the gate from that centroid
     - 127 um
     - 90 um
     - 38 um
     - 44 um

The corner register's single gate had 101 flops in a box of 116 x 132 um, with the gate 109 um from their centroid. Its four slices have 26, 27, 26 and 22 flops (the five constant column bits are removed) in boxes of 35 x 38 um to 29 x 99 um. The last slice, the column and row, is the most spread, at 39 um from its centroid. Over all 384 gates the largest box is 82 um wide or 99 um high. The same script gives 117 x 149 um and 68 um for the 96 gates of run 36, against 119 x 150 um and 72 um that *Clock tree built by the builder* gives for run 30.

The tree stage took 19 minutes, 17 of them in its repair. The builder made 392 trees (run 36: 104) with 8,144 clock buffers (run 36: 8,643). Before repair, setup was -179.4 ps (TNS -25,144 ps) and hold -68.5 ps, against -177.0 ps and -57.5 ps in run 36. Setup repair took 7 minutes and left -30.4 ps on ``neighbor_store/wb_count[2]`` (TNS -247 ps, five endpoints), where run 36 was left at -4.4 ps. Hold repair found 5,113 endpoints (run 36: 6,751) and reached +9.8 ps. Its last line reads ``Inserted 2455 hold buffers`` (run 36: 34 and 14), but these lines count only part of the pass: the buffer column of its progress table starts again from zero partway through, as it does in run 36's log (222, then 3). Counted in the databases, the tree step added 5,033 hold cells in run 38 and 6,415 in run 36 (instances named ``hold*`` in ``4_1_cts.odb`` less those in ``3_place.odb``, 2 in each). Run 38 therefore needs fewer hold cells, not more. Of run 38's 5,035 hold cells, 2,588 drive a scan input (``SI``), 83 another hold cell, 293 a flop's ``D`` pin, 10 a memory input and the rest logic gates; in run 36, 3,592 of 6,417 drive a scan input. The cause is the tree's skew: shift links have no logic between two flops, and the tree step's own report gives 293.6 to 613.8 ps of latency (320.2 ps of skew) in run 38. These figures were read on 2026-12-26 with an OpenROAD script over both databases; an earlier version of this record took the log line for the whole count.

.. code-block:: text

   worst slack max -31.13
   worst slack min 9.82
   tns max -247.27

Global routing ended without overflow after 11 extra rounds (run 36: 23), with 1,712,551 um of wire (run 36: 1,813,774 um). The stage took 44 minutes. Its repair found 126 slew violations (run 36: 259) and inserted 223 buffers, and setup repair ended at -107.7 ps. ``make routed-timing`` on the stage's result gives:

.. code-block:: text

   routed_timing: setup WNS -107.7 ps, TNS -700.2 ps (slow corner)
   routed_timing: hold WNS -29.5 ps, TNS -497.3 ps (fast corner)
   neighbor_store/g_bank[1].memory/low_macro/wd_in[42] (fakeram_256x64) 1437.10 1544.77 -107.67 (VIOLATED)
   neighbor_store/above_left_store/payload_inverted[4623]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  404.82  375.30  -29.51 (VIOLATED)

The hold miss falls from -174.1 to -29.5 ps and its total from -95,064 to -497 ps. The worst hold endpoints are still in the above-left store's payload, on a scan link and on the write bus. No clock pin is left in the stage's slew report, where run 36 had 14 roots of store subtrees over 320 ps. Its worst pins are now the enables of the store gates:

.. code-block:: text

   neighbor_store/above_left_store/g_entry[28].g_used.g_slice[1].gate/icg/ENA  320.00  607.06 -287.06 (VIOLATED)
   neighbor_store/above_left_store/g_entry[28].g_used.g_slice[0].gate/icg/ENA  320.00  600.49 -280.49 (VIOLATED)
   neighbor_store/above_left_store/g_entry[28].g_used.g_slice[2].gate/icg/ENA  320.00  493.22 -173.22 (VIOLATED)
   neighbor_store/above_left_store/g_entry[53].g_used.g_slice[0].gate/icg/ENA  320.00  359.65  -39.65 (VIOLATED)

Each entry's enable now drives four gates that lie apart, and the stage's repair left five of those nets over the limit. Setup is led by the line buffer's write data (-107.7 ps at ``wd_in[42]``, the endpoint that also led the placed timing) and then by the write-back counters of the neighbor store (-47.1 ps). Run 36's worst setup endpoint, ``neighbor_available[2]``, is not among the five worst.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 36, 96 store gates
     - Run 38, 384 store gates
   * - Placed setup at SS (``make timing``)
     - -74.1 ps, TNS -3,418 ps
     - -39.6 ps, TNS -425 ps
   * - Placed hold at FF, before repair
     - +5.3 ps
     - -3.0 ps
   * - Setup and hold after the tree's repair
     - -4.4 ps and +9.2 ps
     - -31.1 ps and +9.8 ps
   * - Hold cells added by the tree step (counted in the databases)
     - 6,415
     - 5,033
   * - Global routing overflow
     - 0 after 23 extra rounds
     - 0 after 11 extra rounds
   * - Setup at SS on global-route parasitics
     - -115.5 ps, TNS -568 ps
     - -107.7 ps, TNS -700 ps
   * - Hold at FF on global-route parasitics
     - -174.1 ps, TNS -95,064 ps
     - -29.5 ps, TNS -497 ps
   * - Worst pin in the stage's slew report
     - 533.4 ps (a memory wire buffer), then store subtree roots up to 510.9 ps
     - 607.1 ps, a store gate enable
   * - Clock pins over 320 ps in that report
     - 14
     - 0
   * - Pins in that report
     - 98
     - 35

Hold on global-route parasitics still misses by 29.5 ps, and the flow does not repair hold after global routing, so this miss and the new setup misses would go to the routed ECO. The slices are kept. The four gates of an entry share its enable net, whose slew needs a buffer per entry or the gates placed nearer each other, and the tree step's hold cells, fewer than run 36's, serve mostly the scan links across the tree's skew.

Not run
-------

Detailed routing, the routed ECO, the final stage and a whole sign-off run were not run on this change, so hold on extracted parasitics, the clock tree check and the sign-off figures are not known. The skew and insertion of the tree were not measured with ``scripts/check_clock_tree``. The new survivor 14 is argued from the RTL and not proved. The lock check was not applicable in this working copy.
