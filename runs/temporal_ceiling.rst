Collocated vectors at the top of the range
==========================================

Cause and change
----------------

H.266, 8.5.2.12 compresses the collocated MV as in 8.5.2.15 and then either copies it with ``Clip3(-131072, 131071, ...)`` at equal POC distances or scales it. The compression takes every component from 130048 to 131071 to 131072, and the scaling starts from there. The 18-bit field of ``collocated_store`` cannot hold 131072, so the store kept 131071, and both scalers multiplied 131071. The temporal merge candidate then came out one below the decoder's whenever the distance scale factor was 128 to 255, and one above it for -256 to -128. In the AMVP builder the rounding of the predictors to quarter precision or coarser hides the difference.

A compressed component of 64 or more is even, so a stored 131071 can only be the clipped 131072. The change keeps the store as it was and decodes that value in both scalers: the low and middle partial products become 0 and the high one is the factor times 32, so the product is the factor times 131072. The equal-distance copy still reads the stored 131071. The reference model keeps 131072 after the compression and clips only the copy.

Tests
-----

Four directed cases in ``+test=directed`` send one collocated entry of the 131072 class as C0 of a 32 x 32 CU, with a second one at entry 64 that the CU must not read. Each expected MV is typed in from the arithmetic of H.266, 8.5.2.12. They ran in a bench build of the mended tests with the RTL of commit 559af01 and with that of commit 31745fd.

.. list-table::
   :header-rows: 1

   * - Case
     - td, tb, f
     - Collocated MV
     - Expected
     - RTL of 559af01
     - RTL of 31745fd
   * - ``collocated 131072 scaled by 128``
     - 4, 2, 128
     - (130048, 131071)
     - (65536, 65536)
     - (65535, 65535), FAIL
     - PASS
   * - ``collocated 131072 scaled by -256``
     - -2, 2, -256
     - (131071, -1)
     - (-131072, 1)
     - (-131071, 1), FAIL
     - PASS
   * - ``collocated 131072 scaled by -128``
     - -4, 2, -128
     - (130500, -131072)
     - (-65536, 65536)
     - (-65535, 65536), FAIL
     - PASS
   * - ``collocated 131072 scaled by 255``
     - 120, 119, 255
     - (131071, 130047)
     - (130560, 128520)
     - (130559, 128520), FAIL
     - PASS

With the mended reference model, the old RTL also failed 9 of the 11 bench runs on model mismatches of one unit at 65535 and 65536, so the random traffic meets the case too. On the mended RTL, ``signoff run --only bench,coverage,mutants`` passed: bench 15 of 15, coverage 99.5% of lines and 98.9% of branches, mutants 30 of 30 and 20 of 20. No drawn mutant lies on the new decode.

The AMVP builder's decode cannot be seen at the ports. With it forced off, the bench still passed 15 of 15, because the predictors are rounded to quarter precision or coarser, where the old and the new product round alike. It is kept so that the AMVP source equals H.266 before that rounding. A mutant drawn there would survive.

Run 49
------

Run 49 is one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 31745fd with an empty build folder, from 22:17 UTC. The new decode added 349 cells to synthesis (164,995 against 164,646 on run 48). The placed database misses the specification's -47 ps by less than run 48 did, now on one path from ``neighbor_store`` to ``collocated_store/next_complete``.

::

   placed_timing: setup WNS -65.6 ps, TNS -86.8 ps (slow corner)
   4_1_cts:  worst slack max -2.38   tns max -2.38   worst slack min 9.69
   5_1_grt:  M7 7.00%, 0 overflow;  worst slack max -0.27  worst slack min 9.82
   eco: before repair: setup WNS -37.3 ps TNS -905 ps at SS, hold WNS -6.7 ps TNS -68 ps at FF
   eco: 2394 nets changed or new, 0 router violations left
   eco_vt: routed: setup WNS 6.3 ps TNS 0.0 ps on 0 endpoints at SS, hold WNS 3.8 ps on 0 endpoints at FF, 0 slew violations

Detailed routing ended with 0 violations after iteration 8 (1 h 7 min, 26.4 GB), and the ECO's reroute with 0 after iteration 11. The last ECO session found no slew miss, so the two above-left store pins of run 48 are gone with the new placement. Its summary line after the hold swaps reads setup WNS -696.8 ps on 0 failing endpoints, which contradicts the routed line above it and was not traced; sign-off's slack check passes.

The sign-off part of the run ran from 02:14 to 04:13 UTC at commit 31745fd, so its bench is that of commit 31745fd, without the four cases above. It reads SIGNOFF FAIL:

.. code-block:: text

   PASS  size, structure, design, equiv, bench (15 of 15), coverage, mutants, gatesim (22 of 22), rtl,
         crossings, placement, parasitics, slack (42 of 42), corners, lvs, grid, drc (157 of 784 windows),
         exceptions, clocks, constrained, sdc, power, macros, ir, routing
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row jird_mvre:electrical:slew/*: remove the row
   OPEN  goals        2 of 4 items passed
   SIGNOFF FAIL jird_mvre (not signed off): 25 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clone stood in a folder with no locked limits beside it, where run 48's clone had them (PASS there). runs/signoff.csv is this run's record.

The electrical check fails only on the stale pending row of run 48's two slew pins, which is removed from ``signoff/pending`` with this record. Its timing reports give, worst in each corner of ``func`` (``shift`` has the same hold and more setup slack):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 49
   * - Setup slack, SS
     - +11.2 ps
     - +24.9 ps
   * - Setup slack, TT / FF
     - +139.5 / +203.2 ps
     - +138.9 / +197.6 ps
   * - Hold slack, SS / TT
     - +22.8 / +16.7 ps
     - +25.7 / +13.7 ps
   * - Hold slack, FF
     - +7.0 ps
     - +3.1 ps
   * - Slew over the limit at SS
     - 2 pins (320.9 ps)
     - none
   * - Placed setup WNS, SS
     - -117.2 ps
     - -65.6 ps
   * - IR drop, VDD
     - 2.64%
     - 2.57%
   * - Power, workload
     - 192.9 mW
     - 192.6 mW
   * - Cells after synthesis / placed after routing
     - 164,630 / 176,866
     - 164,979 / 176,919
   * - Cell area after routing
     - 26,776 um2
     - 26,825 um2

Run 49 falls behind run 48 on hold slack at FF (+3.1 ps against +7.0 ps), although both pass. Hold cells or threshold swaps on the few paths under 7 ps in the routed ECO are the way to win that back, not tried. The goals stand open as on run 48, with the same bench figures. The project's own checks then ran, and ``make signoff`` exited with 2. Scan shift (28,473 flops in 16 chains), the four-state run, the GDS layers (0 shapes above M7) and the SLVT share (0.29%, 510 of 176,919 cells) pass. The clock tree and the utilization after routing fail, as on run 48:

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 48
     - Run 49
   * - Clock skew / insertion, SS
     - 123.0 / 618.5 ps
     - 86.7 / 601.0 ps
   * - Clock-tree pins over 60 ps, SS
     - 218 (worst 144.7 ps)
     - 221 (worst 163.5 ps, clkbuf_memory_13)
   * - Utilization after routing
     - 60.3%
     - 60.4%

Run 49 also falls behind run 48 on the clock slew (3 more pins, 18.8 ps worse at the same line-buffer clock buffer) and on the utilization by 0.1 point. ``make views`` was not run on run 49, and sign-off was not run again at a commit with the four new cases and without the stale row.

Run 50
------

Run 50 keeps run 49's layout up to detailed routing and repeats the routed ECO with three additions in ``flow/eco.tcl``, to win back the figures that run 49 lost against run 48: hold at FF, clock slew and utilization. Before the hold repair, the repair session splits each clock net with more than 110 ps of slew at SS, moving the loads over 60 ps behind a new buffer of the driver's master, placed halfway between the driver and the middle of those loads. It then steps data cells with at least 120 ps of setup slack at SS down to a smaller sibling while they keep 80 ps and 100 ps of slew, up to 8,000 trials or 150 um2. After the hold repair it buffers every endpoint still under 11 ps of hold at FF with ``BUFx2_ASAP7_75t_R``, up to four buffers an endpoint.

It is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit f1166cc, from 08:16 UTC, with its build folder seeded by a copy of run 49's flow results and platform copy. Between 31745fd and f1166cc only ``flow/eco.tcl``, ``flow/eco_last.tcl``, ``flow/eco_vt.tcl``, the bench and the documents changed, so make took synthesis through detailed routing as done, and run 50 has run 49's synthesis, placement, clock tree and routes. The repair session (20 min, 7.9 GB) reported:

::

   eco: before repair: setup WNS -37.3 ps TNS -905 ps at SS, hold WNS -6.7 ps TNS -68 ps at FF
   FLW-1021 clknet_6_29_0_core_clk_regs (13 loads, worst 172.1 ps at SS): 7 loads moved to eco_clock_split_128216
   FLW-1021 left_column g_row[31].g_slice[1] slice clock root (8 loads, worst 119.9 ps): 7 loads moved to eco_clock_split_228217
   FLW-1024 3823 of 6635 tried cells stepped down, 122.7 um2 saved
   FLW-1025 196 endpoints under 11 ps of hold slack at FF after the hold repair
   FLW-1027 206 hold buffers (BUFx2_ASAP7_75t_R) inserted, 196 of 196 endpoints reach 11 ps

The commit message of f1166cc puts the trial's hold miss of -8.9 ps at ``neighbor_store/g_bank[0].memory/low_macro/wd_in[43]`` on the split of the 102.3 ps net. The miss came from the split of ``clknet_6_29_0_core_clk_regs``, which carries the clock buffer of that macro (``clkbuf_memory_13``); the comment in ``flow/eco.tcl`` says so. Run 50 split that net too, and the hold repair and the new buffers covered the macro inputs. The repair's summary line after the repair reads setup WNS -705.2 ps on 0 failing endpoints, the same contradiction as run 49's last session, not traced.

The route session (58 min, 26.4 GB) routed all 163,227 signal nets again and ended with 0 violations after the ninth iteration, at setup -72.1 ps on 9 endpoints at SS (macro write-data inputs of ``neighbor_store``) and hold +8.4 ps at FF on the ECO's extraction. The threshold-swap session then failed twice:

- At f1166cc it stopped on its own threshold-only check (FLW-0993): the resizer had turned the hold buffer ``neighbor_store/hold28377`` from ``HB4xp67_ASAP7_75t_R`` into ``BUFx4_ASAP7_75t_SL``. The kit's HB4xp67 masters are dont-use, and the resizer's threshold groups join cells of the same function and size, whose pins have other shapes.
- Commit e5fa00a kept every cell with a dont-use master. That kept 75,953 cells and left setup at -20.1 ps on 2 endpoints. The run was stopped in its finish stage, before its sign-off.

A probe on that database (OpenROAD on the session's extraction, SS and FF libraries, the functional SDC) showed the worst path through ``neighbor_store/hold28382``, an HB4xp67 at RVT with 234 ps at SS, and hold at FF through all four of the resizer's HB4xp67 cells between 90 and 144 ps. With those four cells at LVT, setup read +4.5 ps and hold stayed at +8.4 ps. Commit 336b5e1 therefore gives a cell that the swap changes beyond its threshold its own master at the threshold that the resizer chose, or its original master if hold at FF then falls under 5 ps. The threshold-swap session and all that follows ran at 336b5e1 from 15:33 UTC on the database that run 50's route session had written at 09:32, restored from a copy outside make, because make would otherwise have run the repair and route sessions again for the changed ``flow/eco_vt.tcl``; ``flow/eco.tcl`` is the same at both commits. The session set the four cells to ``HB4xp67_ASAP7_75t_SL`` and read setup +0.5 ps at SS and hold +8.4 ps at FF. The last swaps made 29 hold swaps and read hold +8.6 ps.

The sign-off part ran at commit 336b5e1 from 15:59 to 18:10 UTC and reads SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, size, structure, design, bench (15 of 15), equiv, coverage, mutants, grid, gatesim (22 of 22), rtl,
         drc (157 of 784 windows), electrical, parasitics, slack (42 of 42), corners, crossings, lvs, exceptions,
         constrained, clocks, sdc, placement, power, macros, ir
   FAIL  routing      6 of 7 items passed
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net23094 and predictor_table/_00395_ at 176.859 95.211 um
   OPEN  goals        2 of 4 items passed
   SIGNOFF FAIL jird_mvre (not signed off): 26 passed; failed: routing; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The marker lies between two M3 segments that the ECO's reroute drew: the end of ``net23094`` (a scan-enable net that ``place23095`` drives to flops of ``predictor_table``) at x = 176.841 um, y = 94.995 to 95.193 um, and the start of ``predictor_table/_00395_`` at x = 176.877 um, y = 95.229 to 95.733 um. The router's own count was 0 after its last iteration. Run 49's routes, which run 50 replaced, passed this check. Setup is +19.2 ps at SS, hold +5.5 ps at FF (``hyp_intake/issue_mv[29]`` through one RVT inverter to ``g_lane[0].cost_lane/select_mv_y[11]``, as on run 49), IR drop 2.57% on VDD and 2.52% on VSS, power 192.5 mW, 177,306 cells placed after routing with 26,734 um2 of cell area. Of the project's own checks, scan shift, the four-state run, the GDS layers and the SLVT share (0.29%, 513 of 177,306 cells) pass. The clock tree (skew 90.5 ps and insertion 608.0 ps at SS, 213 pins over 60 ps, worst 101.0 ps at ``clkbuf_memory_15``) and the utilization after routing (60.2%, 26,712 um2 of 44,346 um2) fail. Run 50's ``--record`` output was not kept, because run 51 followed on the same build.

Run 50 meets or beats run 48 on setup, clock slew, skew, insertion, utilization, IR drop, power and the SLVT share, and falls behind it on hold at FF (+5.5 against +7.0 ps) and on the routing check.

Run 51
------

Run 51 steps the launching register of a short path to RVT in the last threshold swaps (``flow/eco_last.tcl``), after the data cells of the path. On run 50 the worst hold path at sign-off ran from a register through one inverter that was already at RVT, and 240 endpoints were under the 12 ps target in the flow's view, where the data-cell swaps made 29 moves. A register's LVT and RVT masters in the kit differ only in the threshold layer, as the other cells' do (their LEF macros were compared). A register swap stands only while every pin of the register keeps the 30 ps setup guard at SS and its own inputs lose no hold below the target.

It is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit acc3c85, from 17:00 UTC, with its build folder seeded by a copy of run 50's flow results and platform copy. Only ``flow/eco_last.tcl`` changed after 336b5e1, so make took every stage through the ECO's threshold swaps as done and ran the last swaps, the finish stage and sign-off. The last swaps made 235 moves, 206 of them on launching registers, in 7 minutes:

::

   eco_last: routed: setup WNS 0.5 ps on 0 endpoints at SS, hold WNS 8.4 ps on 0 endpoints at FF, 0 slew violations
   FLW-1000 240 endpoints under 12 ps of hold slack at FF
   FLW-1013 235 hold swaps, 206 of them on launching registers
   eco_last: after the hold swaps: setup WNS 0.5 ps on 0 endpoints at SS, hold WNS 10.9 ps on 0 endpoints at FF, 0 slew violations

The sign-off part ran at commit acc3c85 from 17:25 to 19:41 UTC, beside the end of run 50's, and reads SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, size, structure, design, bench (15 of 15), equiv, coverage, mutants, grid, gatesim (22 of 22), rtl,
         drc (157 of 784 windows), electrical, parasitics, slack (42 of 42), corners, crossings, lvs, exceptions,
         constrained, clocks, sdc, placement, power, macros, ir
   FAIL  routing      6 of 7 items passed
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net23094 and predictor_table/_00395_ at 176.859 95.211 um
   OPEN  goals        2 of 4 items passed
   SIGNOFF FAIL jird_mvre (not signed off): 26 passed; failed: routing; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is this run's record. The routing check fails on run 50's marker, since run 51 keeps run 50's routes. Mending it needs the two nets routed again in a scripted stage on the routed database. The flow has no such stage: routing changed nets alone with every other wire kept grew past 27 GB a fifth of the way across the die on run 30's copy (``flow/eco.tcl``). No local repair was tried before this record. It is listed in ``signoff/pending``. The worst figures of ``func`` at each corner (``shift`` has the same hold and more setup slack):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 49
     - Run 50
     - Run 51
   * - Setup slack, SS
     - +11.2 ps
     - +24.9 ps
     - +19.2 ps
     - +19.2 ps
   * - Setup slack, TT / FF
     - +139.5 / +203.2 ps
     - +138.9 / +197.6 ps
     - +140.5 / +198.5 ps
     - +140.3 / +199.2 ps
   * - Hold slack, SS / TT
     - +22.8 / +16.7 ps
     - +25.7 / +13.7 ps
     - +25.9 / +16.2 ps
     - +27.0 / +17.0 ps
   * - Hold slack, FF
     - +7.0 ps
     - +3.1 ps
     - +5.5 ps
     - +8.4 ps
   * - Slew over the limit at SS
     - 2 pins (320.9 ps)
     - none
     - none
     - none (worst 283.9 ps at SS, 293.4 ps at FF)
   * - Routing check
     - pass
     - pass
     - 1 marker
     - 1 marker
   * - IR drop, VDD
     - 2.64%
     - 2.57%
     - 2.57%
     - 2.57%
   * - Power, workload
     - 192.9 mW
     - 192.6 mW
     - 192.5 mW
     - 192.5 mW
   * - Cells after synthesis / placed after routing
     - 164,630 / 176,866
     - 164,979 / 176,919
     - 164,979 / 177,306
     - 164,979 / 177,306
   * - Cell area after routing
     - 26,776 um2
     - 26,825 um2
     - 26,734 um2
     - 26,734 um2

The bench figures are those of runs 48 and 49: 99.4% and 3.01 cycles in the sustained workload, 91.9% and 3.27 cycles in the shape traffic, 6 cycles of merge latency, 99.5% of lines and 98.9% of branches covered, and 30 of 30 and 20 of 20 mutants caught. The placed setup estimate is run 49's (-65.6 ps), since the placement is the same. The project's own checks then ran, and ``make signoff`` exited with 2:

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 48
     - Run 49
     - Run 50
     - Run 51
   * - Clock skew / insertion, SS
     - 123.0 / 618.5 ps
     - 86.7 / 601.0 ps
     - 90.5 / 608.0 ps
     - 90.5 / 608.0 ps
   * - Clock-tree pins over 60 ps, SS
     - 218 (worst 144.7 ps)
     - 221 (worst 163.5 ps)
     - 213 (worst 101.0 ps)
     - 213 (worst 101.0 ps)
   * - Utilization after routing
     - 60.3%
     - 60.4%
     - 60.2%
     - 60.2%
   * - SLVT share
     - 0.33%
     - 0.29%
     - 0.29%
     - 0.29% (513 of 177,306 cells)

Scan shift (28,473 flops in 16 chains), the four-state run and the GDS layers (0 shapes above M7) pass on run 51. The clock tree (also 68.5 / 469.2 ps and 102 pins at TT, 63.1 / 394.3 ps and 92 pins at FF) and the utilization (26,712 um2 of 44,346 um2) fail, as on every routed run. ``make views`` on run 51 wrote every view. The GDS, abstract, netlist, SPEF and constraint checks pass, and the timing models fail their port check at every corner as before, by at most +127.1 ps at SS, +89.8 ps at TT and +67.6 ps at FF, all at ``cand_valid`` hold (run 48: +196.6, +154.1 and +124.8 ps), with setup at the inputs up to 15.2 ps better in the model at SS.

Run 51 meets or beats run 48 on setup and hold at the worst corner, on slew, IR drop, power, cell area, the SLVT share, the clock skew, insertion and slew and the utilization after routing. It falls behind run 48 on the routing check (one marker against none), so its sign-off reads FAIL where run 48's read OPEN, and by 4.0 ps on setup slack at FF, which is not the worst corner.

Run 52
------

Run 52 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit a75a266 with an empty build folder, from 07:15 UTC on 2026-12-30, to lay out main with the route check. Its clone was moved to commit 74f684b during detailed placement; that move changed only the pending list, the self-test target and its script. Synthesis gave 164,995 cells, as on run 49. The run was last seen in the clock tree stage at 08:24 UTC; it stopped when the machine that ran it was replaced, and its build folder and log were lost with it. Run 52 has no result, and no figure of it after synthesis is recorded.

Run 53
------

Run 53 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 334f0ec with an empty build folder, from 22:23 UTC on 2026-12-30. It gave run 49's figures wherever both record them: 164,995 cells after synthesis, -2.4 ps of setup after the tree (hold +9.7 ps), and -0.3 ps of setup and +9.8 ps of hold at global routing. The detailed router ended with 0 violations after its eighth iteration, in 55 minutes. The route check then stopped the flow at 01:35 UTC on 2026-12-31, after 3 hours 12 minutes:

::

   FLW-1020 route check (5_2_route, round 0): 726 markers, 677 away from the checker's tile edges and 49 on them, in 132 s
   FLW-1030 route check (5_2_route, round 0): routed again in 19 min
   FLW-1020 route check (5_2_route, round 1): 429 markers, 398 away from the checker's tile edges and 31 on them, in 113 s
   FLW-1027 route check (5_2_route): 386 markers away from the checker's tile edges after 2 reroutes, listed in 5_2_route_route_check_2.txt

The markers were 448 end-of-line keep-out, 115 metal spacing, 89 corner spacing and 74 end-of-line spacing markers in the first round. Their x or y lay on a few lines 3.99 um apart: 702 of the 726 within 0.1 um of 1.995 um plus a multiple of 3.99 um, and all 726 within 0.1 um of a tile edge (7 global-routing cells of 0.57 um) shifted by 2.0 um either way, which is how far beyond each tile the checker reads shapes (the router's MTSAFEDIST of 2000 database units). These are the false markers of shapes cut at the edge of that reach, which sign-off's routing check leaves out; run 49 came from the same inputs at the same thread count, and sign-off's routing check passed its route. The check of commit a75a266 took only the tile edges themselves as tile edges, so it counted 677 of them as interior. Routing their nets again left new markers on the same lines, so the reroutes could not converge. It also read each marker's sources as a Tcl list, which drops the backslashes of escaped names, so 225 of the 726 markers resolved to no net and were not routed again.

Commit 0e69522 counts a marker within 0.1 um of a tile edge or of such an edge shifted by the reach as a tile-edge marker, routes only the nets of the other markers again, splits the sources at white space and stops on a source that the database does not have (FLW-1028 at that commit, FLW-1048 from commit d3c94a8 on, where the check's messages moved to FLW-1040 to 1051, clear of the routed ECO's FLW-1020 to 1029). On run 53's three reports it counts all 726, 429 and 417 markers as tile-edge markers and finds every source (an OpenROAD session on run 53's global-route database, not committed). The self-test (``make route-check-self-test``) passed at that commit in 2 minutes 12 seconds: the flow's settings leave gcd's 5 markers as tile-edge markers; with no tile-edge allowance the check routes their nets again and leaves no interior marker; an unknown report line, interior markers left and an unknown source stop it; an escaped name gives its net; and on this design's grid a marker on the reach counts as a tile-edge marker and one at run 50's corner-spacing marker as interior. A marker that lies within 0.1 um of these lines, about a fifth of the die's area by the width of those bands, is left to sign-off and not routed again by the flow.

Run 54
------

Run 54 is a probe, not a clean-checkout run: run 53's build folder, continued with ``make final NUM_CORES=12`` at commit 0e69522 from 02:26 UTC on 2026-12-31, to be followed by ``signoff run --only routing``. Only the route check's three files changed, so make kept run 53's synthesis, placement, tree and global route and ran the route stage and everything after it. The route stage gave the same 726 markers as run 53, all on the edges of the checker's reach, and routed nothing again:

::

   FLW-1020 route check (5_2_route, round 0): 726 markers, 0 away from the checker's tile edges and 726 on them, in 124 s
   FLW-1026 route check (5_2_route): 726 markers left on the checker's tile edges after 0 reroutes

The routed ECO's repair session gave run 50's figures (setup -37.3 ps and hold -6.7 ps before repair, two clock nets split, 3,823 cells stepped down for 122.7 um2, 206 hold buffers). After its reroute, the route check found run 50's corner-spacing marker again, as the one interior marker, routed its two nets again and left none:

::

   FLW-1020 route check (5_4_eco, round 0): 831 markers, 1 away from the checker's tile edges and 830 on them, in 161 s
            interior Corner_Spacing M3 (176.8500, 95.2070) - (176.8680, 95.2150) um  nets: net23094 predictor_table/_00395_
   FLW-1029 route check (5_4_eco, round 0): wires of 2 nets removed (net23094 predictor_table/_00395_), routing again
   FLW-1030 route check (5_4_eco, round 0): routed again in 23 min
   FLW-1020 route check (5_4_eco, round 1): 830 markers, 0 away from the checker's tile edges and 830 on them, in 137 s
   FLW-1026 route check (5_4_eco): 830 markers left on the checker's tile edges after 1 reroutes

The threshold swaps ran after it, and the last threshold swaps were running at 05:50 UTC. The probe's sign-off routing check and the rest of its sign-off had not run when this record was written, so whether sign-off's routing check passes the rerouted nets and leaves out the 830 tile-edge markers is not shown.

Run 55
------

Run 55 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 06f3acd with an empty build folder, from 20:20 UTC on 2026-12-31. That commit has the route check of commit d3c94a8 and no longer lists run 51's corner-spacing marker in ``signoff/pending``. Its RTL and flow are those of run 53, and it repeated run 53's figures through detailed routing: 164,995 cells after synthesis, -2.4 ps of setup after the tree, -0.3 ps of setup and +9.8 ps of hold at global routing, and 0 violations from the detailed router, which took 58 minutes. The route stage's check then found the 726 markers of runs 53 and 54, all on the edges of the checker's reach:

::

   FLW-1040 route check (5_2_route, round 0): 726 markers, 0 away from the checker's tile edges and 726 on them, in 136 s
   FLW-1046 route check (5_2_route): 726 markers left on the checker's tile edges after 0 reroutes, listed in 5_2_route_route_check_0.txt

The routed ECO gave run 54's figures. It split two clock nets, stepped 3,823 of 6,635 cells down for 122.7 um2 and put in 206 hold buffers. Its reroute ended with 0 violations after the ninth iteration, and the route check found run 50's corner-spacing marker again as the one interior marker, routed its two nets again and left none:

::

   FLW-1040 route check (5_4_eco, round 0): 831 markers, 1 away from the checker's tile edges and 830 on them, in 158 s
   FLW-1049 route check (5_4_eco, round 0): wires of 2 nets removed (net23094 predictor_table/_00395_), routing again
   FLW-1050 route check (5_4_eco, round 0): routed again in 24 min
   FLW-1040 route check (5_4_eco, round 1): 830 markers, 0 away from the checker's tile edges and 830 on them, in 138 s
   FLW-1046 route check (5_4_eco): 830 markers left on the checker's tile edges after 1 reroutes, listed in 5_4_eco_route_check_1.txt

The last threshold swaps made 235 hold swaps, 206 of them on launching registers, and left setup at +0.5 ps at SS and hold at +10.9 ps at FF by the flow's own estimate. The final database was written at 01:44 UTC on 2027-01-01 and the GDS at 01:57 UTC, 5 hours 37 minutes after the start.

``scripts/check_clock_tree`` on the final database and SPEF, run beside the sign-off, gave run 51's figures in ``func`` and the same in ``shift``:

::

   clock_tree: func  SS core_clk 28350 sinks  insertion  608.0 ps (...)  earliest  517.5 ps (...)  skew  90.5 ps
   clock_tree: func  SS 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 101.0 ps (clkbuf_memory_15/A), 213 over
   clock_tree: func  TT 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 96.6 ps (clkbuf_leaf_98_core_clk/A), 102 over
   clock_tree: func  FF 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 96.9 ps (clkbuf_leaf_98_core_clk/A), 92 over
   clock_tree: shift SS 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 101.0 ps (clkbuf_memory_15/A), 213 over
   clock_tree: shift TT 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 96.6 ps (clkbuf_leaf_98_core_clk/A), 102 over
   clock_tree: shift FF 47053 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 96.9 ps (clkbuf_leaf_98_core_clk/A), 92 over
   check_clock_tree: FAIL

The sign-off command passes slew on these pins, because it judges them against the Liberty limit of 320 ps and not against the constraints' clock-path limit of 60 ps. The README lists them under *Known issues*.

The first sign-off, started at 01:58 UTC, was stopped after 04:07 UTC, with the routing check and the goals still to report; every other check had passed by then. The clone was lost, and the build folder was kept. At 04:59 UTC ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was given again in a new clone of commit 06f3acd at the same path, on the same build folder. The flow inputs and the platform copy matched by content, so make found every stage from synthesis to the finish stage up to date and rebuilt no database; it wrote the merged GDS again from the same final DEF (21 s), as on run 48's second sign-off, and then ran the whole sign-off and the project's checks. The new GDS and the copy of the first that ``make views`` had taken at 02:03 UTC differ in 1,326 bytes, all in the library header and at the starts of structures, where GDS keeps its time stamps; ``klayout.db.LayoutDiff().compare`` with no flags finds them identical (223 cells, 38 layers), and it reports a difference when one box is added to a copy. Make's log of both parts is kept with the build folder and not committed. The sign-off ended at 06:46 UTC:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        15 of 15 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  gatesim      22 of 22 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  grid         7 of 7 items passed, 1800 s
   PASS  placement    4 of 4 items passed, 1809 s
   PASS  electrical   13 of 13 items passed, 2061 s
   PASS  parasitics   3 of 3 items passed, 2064 s
   PASS  slack        42 of 42 items passed, 2070 s
   PASS  corners      11 of 11 items passed, 2070 s
   PASS  lvs          7 of 7 items passed, 2410 s
   PASS  power        4 of 4 items passed, 3928 s
   PASS  exceptions   3 of 3 items passed, 5444 s
   PASS  constrained  19 of 19 items passed, 5445 s
   PASS  clocks       16 of 16 items passed, 5445 s
   PASS  sdc          21 of 21 items passed, 5446 s
   PASS  crossings    10 of 10 items passed, 5742 s
   PASS  ir           2 of 2 items passed, 5888 s
   PASS  macros       15 of 15 items passed, 6010 s
   PASS  routing      7 of 7 items passed, 6275 s
   OPEN  goals        2 of 4 items passed, 0 s
   SIGNOFF OPEN jird_mvre (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check reports 0 rule violations, 0 opens of 177,910 signal nets, 0 shorts and no net above M7. The goals are open on the workload's hypothesis rate (99.4% against 100%) and merge interval (3.01 against 3.0 cycles), which ``signoff/pending`` lists. Setup is +19.2 ps at SS and hold +8.4 ps at FF, worst over both modes; the worst slew is 283.9 ps at SS, 282.0 ps at TT and 293.4 ps at FF against 320 ps; the IR drop is 2.57% (18.0 mV) on VDD at ``clkload114`` (97.47, 93.69) um and 2.52% (17.6 mV) on VSS at ``clkbuf_9_151__f_core_clk_regs`` (101.142, 84.24) um; power is 192.5 mW on the workload at TT; 177,306 cells are placed with 26,734 um2 of cell area and 1,367,981 um of signal wire. The equivalence of the final netlist with the RTL rests on 20,000 random cycles for 412 of 88,127 compare points, as on run 51. ``--record`` wrote runs/signoff.csv, whose 21 figures are the same as run 51's.

The project's checks that ``make signoff`` runs after the sign-off gave: scan shift PASS (28,473 scan flops in 16 chains: 1,889 flops in chains 0 to 9, 1,888 in chains 10 to 14 and 143 in chain 15), four-state PASS, layers above M7 PASS (0 shapes), SLVT share PASS (513 of 177,306 cells, 0.29%), the clock tree FAIL (skew 90.5 ps and insertion 608.0 ps at SS, 213 pins over 60 ps, worst 101.0 ps, as listed above) and the utilization after routing FAIL (60.2%, 26,712 um2 of 44,346 um2). Make therefore ended with an error after the sign-off, as on runs 48 and 51.

``make timing`` and ``make check-floorplan`` on run 55's placed database, run beside the second sign-off, give setup WNS -65.6 ps and TNS -86.8 ps at SS in ``func`` (worst path from ``neighbor_store/lookup_valid`` to ``collocated_store/next_complete``, depth 17), hold -2.0 ps at FF before hold repair, and a placed utilization of 52.7% (23,373 um2 of 44,346 um2), with every other floorplan check passing.

Against run 48, run 55 passes every check that run 48 passed and the electrical check that run 48 failed, and meets or beats run 48 on setup and hold at the worst corner, slew, IR drop, power, wire length, cell area, the SLVT share, the clock skew, insertion and slew, the utilization after routing, the placed setup and the timing models' difference (+127.1 against +196.6 ps). Setup at FF, which is not the worst corner, is 4.0 ps lower (+199.2 against +203.2 ps), the placed utilization 0.2 points higher (52.7% against 52.5%) and the synthesized cell count 349 higher (164,979 against 164,630), each within its bar on both runs.
