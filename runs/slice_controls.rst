Slice controls in the neighbor stores
=====================================

Each quarter (slice) of a neighbor store payload now decodes its clock gate's enable, and in the above-left store also its next-payload selects, from its own copy of the write controls. The left column store also registers its read selects once per slice. This is an RTL change after the freeze (review row R43), made for the setup and slew misses of run 44's sign-off. Run 45 takes it through the whole flow from a clean clone.

Cause
-----

Run 44's sign-off (runs/closing_run.rst, *Run 44*) left one setup miss and 64 slew misses at SS, all in the neighbor stores:

.. code-block:: text

   neighbor_store/diagonal_low[5] -> neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA   -6.9 ps
   neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA    0.320000    0.652934   -0.332934 (VIOLATED)
   neighbor_store/above_left_store/g_entry[54].g_used.g_slice[0].gate/icg/ENA    0.320000    0.602235   -0.282235 (VIOLATED)
   neighbor_store/left_column_store/place19553/A    0.320000    0.496452   -0.176452 (VIOLATED)

Of the 64 pins, 29 are slice-gate enables of the above-left store, 22 more are buffers and gates of that store (the next-payload selects and the buffered enables), 12 are in the left column store, mostly on its read selects, and one is in the collocated store. The slices of *Neighbor store gates by bit slice* put each gate beside its own flops, but the four gates of an entry then lie 186 to 215 um apart (half-perimeter over the 63 used above-left entries), and the enable was decoded once per entry. Each entry's enable was one net to four far gates, and each read select of the left column store one net to the same bit range in all four slices. The routed ECO could only buffer these nets, and its buffers left a 216.0 ps wire on the worst one.

Change
------

``rtl/signal_copy.sv`` passes a bus through buffer cells, one per bit. ``above_left_store`` makes four copies of its write controls (``g_control``: ``write``, ``ctu_start``, ``load_valid``, ``load_group`` and the diagonal bounds, 20 bits), and in every entry each ``g_slice[n]`` decodes its own ``entry_write`` and ``payload_next`` from copy ``n``, as does the load bus select ``diagonal_motion[n]``. The valid bit of each entry keeps its own decode from the controls as they come. ``left_column_store`` decodes each row's slice enables from four copies of ``write``, ``write_first`` and ``write_last``, and registers ``even_select``, ``odd_select`` and ``odd_first`` once per slice from four copies of ``read_row``. Each slice reads its own bits of A1 and A0 with its own selects, and the valid bits are read with slice 0's.

Synthesis would merge equal logic fed from one bus, but it does not merge across cell instances, so the decodes behind the four copies stay apart. The placement flow removes the copy buffers with the other synthesis buffers, and each decode is then placed by its own gate. Every slice decodes the same registered controls in the same cycle, so the function at the stores' ports is unchanged.

Synthesis (run 45) gives 163,517 cells against 161,333 in run 44, 152,273 logic cells at the size check against 150,377, and 28,604 registers against 28,505 (the 99 new read-select flops). ``neighbor_store`` grows from 35,516 to 37,929 cells and from 5,695.5 to 5,925.7 um2 (``make cells``), and the whole design from 21,035.6 to 21,232.3 um2 of cell area.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Verdict
   * - ``signoff run signoff/jird_mvre.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench``, with the new bench case
     - PARTIAL: design (14 of 14), bench (14 of 14), coverage (lines 99.5%, 1,933 of 1,943, branches 98.9%, 888 of 898) and mutants (30 of 30, 20 of 20) passed
   * - ``signoff run ... --only mutants --seed 2 -j 4 --out build/signoff/seed2``
     - PASS: 29 of 30 over all modules (survivor 10), 19 of 20 in control logic (survivor 101) with one more proved equivalent
   * - ``signoff run ... --only mutants --seed 3 -j 4 --out build/signoff/seed3``
     - PASS: 28 of 30 over all modules (survivors 15 and 17), 20 of 20 in control logic with one more proved equivalent
   * - ``signoff run ... --only size``, on run 45's synthesis
     - PASS: 152,273 cells with buffers and ties aside (at most 450,000), 163,517 in all
   * - ``scripts/prove_store_copies`` and ``scripts/prove_store_copies --self-test``
     - PASS: each store proved equivalent to its version at commit 5911ece (8,223 and 7,432 nets); the self-test's two broken copies are caught
   * - ``scripts/check_four_state`` and ``--self-test``
     - PASS, and the self-test's missing reset is caught (344 unknown values)

The bench figures are unchanged: 99.4% hypothesis rate, 3.01 cycles of merge interval and 6 cycles of merge latency.

Before the new bench case, the seed-3 draw left two new survivors, both in the valid-bit decodes, which the slices no longer share:

.. code-block:: text

   note: survivor 25 (all): rtl/above_left_store.sv:121: neighbor_store.above_left_store.g_control[0].copy.a[6] stuck at 0 in 'DIAGONAL <= diagonal_high', in the logic of neighbor_store.above_left_store.g_entry[24].g_used.covered (Yosys's $le, pin B, bit 6 of 7)
   note: survivor 26 (all): rtl/above_left_store.sv:122: bit 0 of a constant inverted in 'load_group == 3'(COLUMN / 4)', in the logic of neighbor_store.above_left_store.g_entry[10].g_used.loading (Yosys's $eq, pin B, bit 0 of 2)

Before the change, the same faults also moved the payload's enable and showed as wrong motion. Now they set or load only the valid bit. Survivor 25 marks entry 24 valid after a write-back that lies wholly on negative diagonals, and survivor 26 loads entry 10's valid bit from above-row column 13 instead of column 9. The new case in ``+test=directed``, ``B2 of every top-row CU below an above row written in alternate columns``, writes the above row of a CTU so that columns one bit apart differ in whether the next CTU's load finds them, writes a CU on diagonals -9 to -7, and reads B2 on every diagonal of the top row. Both mutants then give a wrong candidate on ``cand_data`` and are caught by ``test=directed``. Survivors 10, 101, 15 and 17 are those of earlier draws (*Mutants and coverage*, *Neighbor store gates by bit slice*).

A first version of the case wrote a CU at (28, 30) ahead of the top-row requests at ``x`` = 27 and 28, and failed on the unmutated design: those requests lost B1 and B0 from column 28, whose above row the write-back had replaced in the line buffer. The interface did not forbid that order, so it now states the rule (review row R44). The case was changed to write its CU at (0, 8), and the failing version was not kept.

``scripts/prove_store_copies`` elaborates both versions of each store with yosys, turns each gated flop into an enable flop on the core clock with the clock gates modelled as latch gates, pairs the old and new nets by name (each select copy with the single old select), and proves every net in one cycle and every register's next state. It assumes registers that correspond at the start and one clock with met timing, so it does not cover the first cycle after power-up or shift, when the four select copies can differ. No reset clears them, and a read is used only in the cycle after a request issues, so no port sees that cycle.

``check_four_state`` declared only the clock gates and memories as cells, so the buffer cells of ``signal_copy`` stopped its elaboration. It now models them as buffers.

Run 45 up to global routing
---------------------------

Run 45 is one ``make signoff`` on a clean clone of commit 389651a with an empty build folder. The clone ran ``make grt NUM_CORES=8`` and was then brought to commit daaa58c, which adds the bench case, the proof script, the four-state check's buffer models and documents, and changes no flow input (``flow/sync_inputs.sh``: no input changed). ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then continued from detailed routing. The flow is that of run 44.

A short OpenROAD script in the build folder (not kept) followed the enable net of each of the 380 slice gates of the stores on the placed databases:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slice-gate enables, placed database
     - Run 44
     - Run 45
   * - Driver to gate, mean and worst
     - 53.2 um and 140.8 um
     - 1.5 um and 8.7 um
   * - Gates whose driver is over 50 um away
     - 176
     - 0
   * - Enable net half-perimeter, mean and worst
     - 90.4 um and 142.9 um
     - 1.5 um and 8.7 um

.. code-block:: text

   placed_timing: setup WNS -7.1 ps, TNS -22.7 ps (slow corner)
   placed_timing: hold WNS 1.1 ps (fast corner, before hold repair)
   placed_timing: slack -7.1 depth 17 from cu_intake/request_y[2]$_DFF_P_/QN to cu_intake/request_x[6]$_DFF_P_/D
   worst slack max -163.32      (tree step, before its repair)
   worst slack max 0.47         (tree step, after its repair)
   worst slack min 9.35
   routed_timing: setup WNS -5.4 ps, TNS -21.8 ps (slow corner)
   routed_timing: hold WNS 9.7 ps, TNS 0.0 ps (fast corner)
   amvp_builder/neighbor[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1448.84 1454.20   -5.36 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 44 (as run 41)
     - Run 45
   * - Placed setup at SS (``make timing``)
     - -14.9 ps, TNS -188 ps
     - -7.1 ps, TNS -22.7 ps, in the CU intake
   * - Tree step, setup after its repair
     - +0.01 ps
     - +0.47 ps
   * - Hold cells in the database after the tree step and after global routing
     - 396 and 578
     - 379 and 401
   * - Global routing
     - 0 overflow after 10 extra rounds, 1,697,885 um
     - 0 overflow after 7 extra rounds, 1,675,885 um
   * - Setup at SS on global-route parasitics
     - -3.3 ps, TNS -26.5 ps
     - -5.4 ps, TNS -21.8 ps, in the AMVP builder
   * - Hold at FF on global-route parasitics
     - +3.2 ps
     - +9.7 ps
   * - Pins over the slew limit in the stage's report
     - 17, all in the above-left store (worst 372.2 ps)
     - 16, the loads and driver of one net in the above-left store (worst 326.0 ps)

No path of the neighbor stores is among the worst five at placement or at global routing. The 16 slew pins of the global-route stage are one ``INVx1`` (``_26936_``) and its 15 loads, the next-payload muxes of one slice within a box of 15 x 16 um, which the routed ECO's repair covers. The stage logs give 11.8 minutes for global placement, 9.9 for the tree step and 46.6 for global routing with both repair rounds (peak 6.5 GB), at 8 threads.

Run 45: detailed routing, the routed ECO and sign-off
-----------------------------------------------------

Detailed routing took 60 minutes at 12 threads (peak 25.8 GB) and ended without violations after iteration 9, where run 44 needed 14:

.. code-block:: text

   86365 19600 17674 1475 203 29 9 8 8 0     (route stage, iterations 0 to 9; run 44: 85091 ... 0 after 14)
   eco: figure                                   before     repaired       routed
   eco: setup WNS at SS (ps)                      -34.8         20.6         -4.1
   eco: failing setup endpoints                    75.0          0.0          3.0
   eco: hold WNS at FF (ps)                        -2.4         10.0          7.2
   eco: slew violations                           184.0         16.0         16.0
   87188 19791 17551 1275 184 72 36 22 21 21 4 4 1 0     (ECO reroute, iterations 0 to 13, 58 min, 26.3 GB)
   eco_vt: setup WNS at SS (ps)                       -4.1          5.6
   eco_vt: slew violations                            16.0         16.0

The ECO's repair inserted 164 buffers in 133 nets for slew and long wires, 10 buffers and 383 resized cells (362 of them threshold swaps) for setup, and 178 hold buffers. Before the repair, the routed design missed setup by 34.8 ps, against 81.2 ps in run 44, and the worst path after the reroute ends at a read select of the left column store (``even_select[26]``, -4.1 ps), which the threshold swaps mended.

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran the whole sign-off (78 minutes). The project's own checks were run at 2 threads on the same final results beside it, with the same make targets, and the run's own pass of them was stopped once their results were in.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 4293 s
           fail drop/VDD: 3.0294 % (at most 3), 21.2 mV at clkbuf_9_307__f_core_clk_regs (160.542, 66.69)
   OPEN  electrical   11 of 13 items passed, 1761 s
           fail slew/func/SS: 16 pins over; worst neighbor_store/above_left_store/_27192_/B2 0.3353 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 1766 s
           fail hold/func/FF: -0.002462 ns (at least 0), scan_in[1] to merge_builder/build_odd_word[16]$_DFFE_PP_/SI; 1 of 58358 endpoints miss
   SIGNOFF FAIL jird_mvre (not signed off): 24 passed; failed: ir; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 44
     - Run 45
   * - Setup at SS (sign-off)
     - -6.9 ps on 1 endpoint (a slice-gate enable)
     - +25.0 ps
   * - Hold at FF (sign-off)
     - +3.6 ps
     - -2.5 ps on 1 endpoint (``scan_in[1]``)
   * - Pins over the slew limit at SS, TT and FF
     - 64, 43 and 44, worst 652.9 ps
     - 16, 0 and 0, worst 335.3 ps
   * - IR drop on VDD and VSS
     - 2.95% and 2.90%
     - 3.03% and 2.91%
   * - Power on ``test=workload``
     - 191.9 mW
     - 192.6 mW
   * - Cells placed after routing, cell area
     - 175,180, 26,630 um2
     - 175,159, 26,606 um2
   * - Clock tree at SS: skew, insertion, tree pins over 60 ps (``check_clock_tree``)
     - 137.2 ps, 655.5 ps, 287
     - 113.3 ps, 620.0 ps, 222
   * - Clock tree at TT and FF: skew and insertion
     - 109.7 and 512.0 ps, 95.7 and 432.9 ps
     - 95.7 and 490.2 ps, 87.0 and 418.7 ps
   * - Utilization after routing (``check-utilization``)
     - 60.0%
     - 59.9%
   * - Scan flops in 16 chains (``check_scan_shift``)
     - 28,420, PASS
     - 28,519, PASS
   * - SLVT share (``check_vt_share``)
     - 0.32%
     - 0.34% (589 of 175,159 cells)

DRC, LVS, the routing check, equivalence, gate-level simulation (20 of 20), structure, crossings, the clocks check, power and the bench pass, as do the four-state run and the GDS layer check. The goals stay open at 99.4% and 3.01 cycles.

The slice controls removed every setup and slew miss of run 44's enables. The three misses left have other causes:

- The slew misses are one ``INVx1`` (``neighbor_store/above_left_store/_26936_``, RVT) and its 15 loads, the next-payload muxes of one slice in a box of 15 x 16 um. The ECO's repair did not mend it in its own view (359 ps), and the pins were already the global-route stage's 16 slew pins.
- The hold miss is a scan input port, through the port buffer and one ``BUFx6f`` (LVT) to a scan flop of the merge builder. The flow's extraction reads this path as +8.3 ps at FF, so no repair step saw it.
- The VDD drop rose by 0.08 points over run 44 on the same grid and outline, with 0.7 mW more power and a different placement. The peak lies at a clock buffer in the lower leg. The grid was not changed.

The first two are answered by ``flow/eco_last.tcl`` (commit 66a99db), a fourth ECO session that swaps thresholds only, so every route stays. On run 45's ECO database it slowed 39 data cells of paths under 12 ps of hold slack at FF (among them the ``BUFx6f`` above, from +8.3 to +11.9 ps in the flow's view) and moved the inverter to LVT, which left no slew violation in the flow's view. The session printed a setup WNS of -1,301.5 ps with no failing endpoint between its two passes, and +5.6 ps after them, as before. The first figure was not traced. The written database is timed again by the finish stage and by sign-off. The IR drop stands in signoff/pending.

Run 46: the last threshold swaps
--------------------------------

Run 46 continues run 45's clone at commit 66a99db, which adds ``flow/eco_last.tcl`` as the routed ECO's fourth session and changes no other flow input. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` took every stage up to the ECO's third session as done, ran the fourth session, the finish stage and the whole sign-off. The fourth session repeated the 40 swaps of its trial on run 45's database exactly:

.. code-block:: text

   eco_last: routed: setup WNS 5.6 ps on 0 endpoints at SS, hold WNS 7.2 ps on 0 endpoints at FF, 16 slew violations
   [INFO FLW-1000] eco_last: 432 endpoints under 12 ps of hold slack at FF
   [INFO FLW-1001] eco_last: hold at merge_builder/build_odd_word[16]$_DFFE_PP_/SI: merge_builder/wire28199 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, 11.9 ps
   [INFO FLW-1006] eco_last: slew driver neighbor_store/above_left_store/_26936_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   eco_last: after the slew swaps: setup WNS 5.6 ps on 0 endpoints at SS, hold WNS 7.2 ps on 0 endpoints at FF, 0 slew violations
   [INFO FLW-1011] eco_last: 40 threshold swaps (39 for hold, 1 for slew) written to .../5_6_eco_last.odb in 4 min

Sign-off now passes every slack and slew item. The slack and electrical checks failed only on their pending rows, under which nothing fails any more, and those rows are removed. The IR drop is unchanged, since the swaps keep every cell and wire:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1506 s
           fail pending/*: nothing fails under the pending row jird_mvre:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 1508 s
           fail pending/*: nothing fails under the pending row jird_mvre:slack: remove the row
   FAIL  ir           1 of 2 items passed, 4095 s
           fail drop/VDD: 3.0294 % (at most 3), 21.2 mV at clkbuf_9_307__f_core_clk_regs (160.542, 66.69)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 45
     - Run 46
   * - Setup at SS, TT and FF (func)
     - +25.0, +139.2 and +193.3 ps
     - +25.0, +139.2 and +193.3 ps
   * - Hold at SS, TT and FF (func and shift)
     - +24.0, +8.5 and -2.5 ps
     - +24.0, +14.9 and +1.1 ps (``scan_in[1]``)
   * - Worst slew at SS
     - 335.3 ps, 16 pins over 320 ps
     - 303.9 ps, none over
   * - IR drop on VDD
     - 3.03%
     - 3.03%

The own checks give the same results as on run 45, because the swaps change neither the tree nor any cell's area: scan shift (28,519 flops), four-state, GDS layers and SLVT share (589 cells, 0.34%) pass, the clock tree (113.3 ps and 620.0 ps at SS, 222 pins over 60 ps) and utilization (59.9%) fail. ``make views`` on run 46 passes the GDS, both abstracts, the netlists, SPEF and both modes' constraints, and the three timing models fail their port check as on run 44. The hold at ``scan_in[1]`` rose by 3.6 ps, the gain that the flow's view predicted, and it is now the worst hold of the design at +1.1 ps, which leaves almost no margin against a change in extraction. The session's transient setup figure of -1,301.5 ps between its passes appeared again and was not traced.

With the pending rows of the commit that it ran at, which had no row for the IR drop, the whole run reads:

.. code-block:: text

   SIGNOFF FAIL jird_mvre (not signed off): 24 passed; failed: ir, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same clone was then given this commit's pending list (the slack and electrical rows removed, the IR row added) and ``signoff run signoff/jird_mvre.toml --only slack,electrical,ir,goals -j 4 --out build/signoff/verdict46`` was run on the same final database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1315 s
   PASS  slack        42 of 42 items passed, 1316 s
   OPEN  ir           1 of 2 items passed, 1666 s
   ERROR goals        0 of 4 items passed, 0 s
   SIGNOFF FAIL jird_mvre (not signed off): 2 passed; failed: goals; open: ir; not run: lock, design, bench, ...

The goals could not be judged in that partial run, because their figures come from the bench, size and placement checks, which it did not run. In the whole run they were open on their pending rows (99.4% and 3.01 cycles), and the die area and merge latency goals passed. A whole run with the new pending list was not made, so the verdict that it would give, SIGNOFF OPEN on the IR drop and the goals, is inferred from these two runs and not measured.

runs/signoff.csv is this run's ``--record``. The project's own checks were run beside the sign-off, as in run 45, and the run's own pass of them was stopped after the verdict.
