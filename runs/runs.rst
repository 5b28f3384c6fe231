Runs
====

One row per run that reached a stage. For a placed run, WNS and TNS are setup at SS in func with ideal clocks, hold is at FF before hold repair, both from ``make timing``, and overflow is the global placer's final overflow. For a run past the clock tree, the figures are those of its last stage with propagated clocks, after hold repair, and overflow is global routing's. Area is standard-cell area without taps. DRC is the detailed router's violation count. Placed areas of runs 8 to 15 are as ``make check-floorplan`` read them before its correction in commit b36525b, which subtracted the taps from a sum that did not hold them, so they are about 240 um2 low.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - stand-in with the real ports, S = 200.07 um
     - detailed placement
     - -82.8 (no derates)
     - -1,623
     - not measured
     - 0.10
     - not routed
     - 1,512
     - *Die outline: polygon accepted*
   * - 2
     - full RTL, synthesis only
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 26,330 (before scan)
     - *First synthesis: cell count and die side*
   * - 3
     - full RTL, ABC speed script, synthesis only
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 25,928 (before scan)
     - *First synthesis: cell count and die side*
   * - 4
     - full RTL, LANES = 4, S = 297.0 um
     - detailed placement
     - -614.6
     - -934,155
     - +0.6
     - 0.10
     - not routed
     - 28,770
     - *Placement of the full RTL: timing*
   * - 5
     - full RTL, LANES = 2, synthesis only
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 22,741 (before scan)
     - *First synthesis: cell count and die side*
   * - 6
     - full RTL, LANES = 2, S = 280.8 um
     - detailed placement
     - -591.8
     - -1,028,845
     - +3.5
     - 0.0995
     - not routed
     - 24,898
     - *Placement of the full RTL: timing*
   * - 7
     - full RTL after the merge side's second pass, LANES = 2, S = 280.8 um
     - detailed placement
     - -377.6
     - -1,121,896
     - +8.1
     - not read
     - not routed
     - 24,564
     - *Placement of the full RTL: timing*
   * - 8
     - registered issue and store write command (commit 462c301), LANES = 2, S = 280.8 um
     - detailed placement
     - -196.5
     - -14,190
     - +1.1
     - 0.0987
     - not routed
     - 25,691
     - *Placement of the full RTL: timing*
   * - 9
     - run 8 fixes and the rebuilt neighbor stores (commit 31d87e8), LANES = 2, S = 280.8 um
     - detailed placement
     - -99.6
     - -5,266
     - +11.2
     - 0.0995
     - not routed
     - 22,899
     - *Placement of the full RTL: timing*
   * - 10
     - stamped write-back order (commit 43c0d3a), LANES = 2, S = 280.8 um
     - detailed placement
     - -69.8
     - -6,938
     - +9.9
     - 0.1000
     - not routed
     - 22,806
     - *Placement of the full RTL: timing*
   * - 11
     - wide enables and compares cut (commit 5e879d9), LANES = 2, S = 280.8 um
     - detailed placement
     - -22.5
     - -173
     - +11.7
     - 0.0989
     - not routed
     - 22,759
     - *Placement of the full RTL: timing*
   * - 12
     - neighbor stores rebuilt, side branch (ab64681), LANES = 2, S = 280.8 um
     - detailed placement
     - -325.9
     - -210,935
     - +8.8
     - 0.0986
     - not routed
     - not read
     - *Placement of the full RTL: timing*
   * - 13
     - gate enables take the queue pop last, side branch (5e1e1f6), LANES = 2, S = 280.8 um
     - detailed placement
     - -215.2
     - -155,123
     - +7.9
     - 0.0989
     - not routed
     - 22,277
     - *Placement of the full RTL: timing*
   * - 14
     - each store gate in its own module, side branch (ac963ce), LANES = 2, S = 280.8 um
     - detailed placement
     - -222.7
     - -163,006
     - +2.0
     - 0.0993
     - not routed
     - 22,313
     - *Placement of the full RTL: timing*
   * - 15
     - die side derived again (commit 1eea212), LANES = 2, S = 270.54 um
     - detailed placement
     - -85.0
     - -2,250
     - +12.6
     - 0.0999
     - not routed
     - 22,764
     - *Placement of the full RTL: timing*
   * - 16
     - configuration sets reset from their own register, scan stitched (commit eff3127 with the flow of b59c0c5), LANES = 2, S = 270.54 um
     - detailed placement
     - -36.8
     - -2,443
     - +9.7
     - 0.0992
     - not routed
     - 23,007
     - *Placement of the full RTL: timing*
   * - 17
     - full RTL as in run 7, scan stitched, LANES = 2, S = 280.8 um
     - detailed route, stopped after iteration 7 of 30
     - -278.9 (global route)
     - -1,285,271
     - -3.9
     - 0 (global route)
     - 1,361 (1,257 Rect Only on the trunk)
     - 26,591
     - *First pass to GDS*
   * - 18
     - run 17's tree, trunk at double spacing only
     - global route, with its slew and hold repair running when recorded
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - *First pass to GDS*
   * - 19
     - RTL of run 16, scan stitched, trunk at double spacing only, LANES = 2, S = 270.54 um
     - global route, running when recorded
     - -142.4 (after the tree)
     - not read
     - -79.4 (after the tree)
     - not read
     - not routed
     - not read
     - *First pass to GDS*
   * - 20
     - RTL of run 16, one clock tree with the gates moved up their branches, port buffer
     - global route, stopped while removing overflow
     - -14.7 (after the tree)
     - not read
     - -41.8 (after the tree)
     - not read
     - not routed
     - not read
     - *First pass to GDS*
   * - 21
     - run 20 with the gates 25 ps ahead
     - hold repair after the tree, stopped
     - -30.4 (after the tree)
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - *First pass to GDS*
   * - 22
     - run 21 with the chains stitched again by leaf clock net
     - global route, stopped by the stock stage (GRT-0116)
     - -36.1 (after the tree)
     - -1,115 (after the tree)
     - +4.9 (after the tree)
     - 6,319
     - not routed
     - not read
     - *First pass to GDS*
   * - 23
     - run 22's flow, pin channels kept free, placement density 0.56
     - GDS, detailed routing stopped after iteration 4
     - -160.7 (global route)
     - -95,699 (global route)
     - -94.1 (global route, unrepaired)
     - 0
     - 15,862 router violations
     - 51,363 (final report, with fill and taps)
     - *First pass to GDS*
   * - 24
     - back-to-back issue with held collocated results, offer select in front of the issue (commit 2004003), LANES = 2, S = 270.54 um
     - detailed placement
     - -91.5
     - -2,498
     - +3.8
     - 0.0999
     - not routed
     - not read
     - *Placement of the full RTL: timing*
   * - 25
     - the same with an offer register in the CU intake (commit 9c233b0), LANES = 2, S = 270.54 um
     - detailed placement
     - -46.8
     - -1,832
     - +4.5
     - 0.0996
     - not routed
     - 23,036
     - *Placement of the full RTL: timing*
   * - 26
     - held lookups dropped at every CTU start (commit 661709c), LANES = 2, S = 270.54 um
     - detailed placement
     - -78.8
     - -5,967
     - +11.3
     - 0.0994
     - not routed
     - 23,028
     - *Placement of the full RTL: timing*
   * - 27
     - frozen RTL (commit 7ca9828), run 23's flow with the fixed second stitch and the scan port buffers, density 0.56
     - GDS and the whole sign-off run, detailed routing ended after iteration 6
     - -215.3 (sign-off, SS)
     - -72,820 (sign-off, SS)
     - -140.2 (sign-off, FF)
     - 0
     - 13,749 router violations
     - 24,964 (final report, without fill, taps and macros)
     - *First pass to GDS*
   * - 30
     - frozen RTL, partial blockages of 65% beside the line buffer for the global placer, hold repaired with delay cells first (commit 9cef69c)
     - one ``make signoff`` from a fresh clone, detailed routing ended after iteration 12
     - -118.5 (sign-off, SS)
     - -6,533 (sign-off, SS)
     - -74.1 (sign-off, FF); -89.9 at SS
     - 0
     - 143 router violations
     - 24,420 (sign-off, without fill, taps and macros)
     - *Run 30: room beside the line buffer, and delay cells for hold*
   * - 31
     - run 30 with a second band of partial blockages at 82% (trial, not merged)
     - detailed routing iteration 2, stopped by the out-of-memory killer
     - -112.6 (global route, SS)
     - -18,693 (global route, SS)
     - -46.3 (global route, FF)
     - 0
     - 20,443 after iteration 1
     - not measured
     - *Run 31: a graded edge (trial, stopped)*
   * - 32
     - frozen RTL at S = 272.16 um, one partial blockage of 75% over the whole neighbor-store area, stock track shares at global route, SLVT open to repair (commit efeaf9f)
     - global route (stock repair stopped in its hold pass); detailed routing from a second global route without repair
     - -90.9 (placed); -40.9 (tree, bounded repair)
     - -11,114 (placed)
     - +6.1 (placed, FF); -63.1 (global route, FF)
     - 0 after 21 extra rounds
     - 0 after iteration 8 (second global route without repair)
     - not measured
     - *Runs 32 and 33: stock track shares, and the whole store area thinned*
   * - 33
     - run 32 without the blockage
     - global route, stopped after extra round 15
     - -371.2 (placed)
     - -34,586 (placed)
     - +1.2 (placed, FF)
     - 53 at round 15
     - not routed
     - not measured
     - *Runs 32 and 33: stock track shares, and the whole store area thinned*
   * - 34
     - clock trees A to J built by the tree builder on run 30's placement (S = 270.54 um), tree G chosen (commit d0dcaf4)
     - global route (harness, without the stage's repair)
     - -103.8 (tree G, global route, SS)
     - not measured
     - -40.9 (tree G, global route, FF)
     - 0
     - not routed
     - not measured
     - *Clock tree built by the builder*
   * - 35
     - routed ECO on a copy of run 30's routed database, incremental global route, repair and route in two sessions (commit b2f9727)
     - repair done; detailed routing of the changed nets stopped for memory
     - -60.5 (after repair, changed nets estimated, SS)
     - -3,168
     - +10.0 (after repair, FF)
     - 132 in the incremental global route
     - not obtained
     - not measured
     - *Routed ECO on run 30's database*
   * - 37
     - CU intake with two offer registers and a kept select copy (commit 0eb40b0, not merged), S = 272.16 um, blockage over the neighbor-store area
     - detailed placement
     - -129.9 (placed)
     - -10,675 (placed)
     - +5.2 (placed, FF)
     - 0.0996 (global placement)
     - not routed
     - not measured (synthesis 20,976)
     - *CU intake offer loop off the cross-die path*
   * - 36
     - RTL with the port reset mask and the context costs ahead, S = 272.16 um, blockage over the neighbor-store area, 16 um line-buffer channels, tree G, full setup repair, SLVT open (commit 007386a)
     - detailed routing, 0 violations after iteration 12; finish stage running when recorded
     - -74.1 (placed); -4.4 (tree, placement parasitics); -115.5 (global route)
     - -3,418 (placed); -7.6 (tree); -568 (global route)
     - +5.3 (placed, FF); +9.2 (tree, FF); -174.1 (global route, FF)
     - 0 after 23 extra rounds
     - 0
     - not measured
     - *Run 36: the changes together*
   * - 38
     - RTL with four clock gates per neighbor-store payload (384 store gates, commit 0c732ad), flow as run 36
     - global route
     - -39.6 (placed); -31.1 (tree); -107.7 (global route, SS)
     - -425 (placed); -247 (tree); -700 (global route)
     - -3.0 (placed, FF); +9.8 (tree); -29.5 (global route, FF, TNS -497)
     - 0 after 11 extra rounds
     - not routed
     - not measured
     - *Neighbor store gates by bit slice*
   * - 39
     - commit f2f85c3 from a clean clone, whole ``make signoff``
     - stopped by hand during the tree step
     - not measured
     - not measured
     - not measured
     - not reached
     - not routed
     - not measured
     - *Run 41: SLVT in the database and a second repair round after global routing*
   * - 40
     - run 38's database up to the tree, with the second repair round after global routing (commit 5f516f5's hook)
     - global route
     - -107.7 (global route, SS)
     - -992 (global route)
     - -33.0 (global route, FF, TNS -122)
     - 0
     - not routed
     - not measured
     - *Run 41: SLVT in the database and a second repair round after global routing*
   * - 41
     - commit 0cde89c from a clean clone, whole ``make signoff``: SLVT in the database, second repair round after global routing
     - sign-off (SIGNOFF FAIL)
     - -14.9 (placed); +0.01 (tree); -3.3 (global route); -52.2 (sign-off, SS)
     - -188 (placed); 0 (tree); -26.5 (global route); -425.8 (sign-off)
     - -0.7 (placed, FF); +9.1 (tree); +3.2 (global route, FF); -4.0 (sign-off, FF)
     - 0 after 10 extra rounds
     - 0 after iteration 14
     - 26,495 (sign-off)
     - *Run 41: SLVT in the database and a second repair round after global routing*
   * - 42
     - run 41's routed database, routed ECO of commit 12344a1 (repair, then the whole design routed again from its guides)
     - sign-off, whole run not finished when recorded (DRC fails)
     - -81.2 (ECO's extraction, before repair); +0.3 (after repair, estimate); -20.7 (ECO's extraction, routed); -4.3 (sign-off, SS)
     - -1,330 (before repair); 0 (after repair, estimate); -143 (routed); -8.2 (sign-off)
     - -3.9 (before repair, FF); +10.0 (after repair, estimate); +8.1 (routed, FF); met (sign-off)
     - not run (incremental global route of the changed nets)
     - 0 after iteration 13
     - not measured
     - *Run 41: SLVT in the database and a second repair round after global routing*
   * - 43
     - run 41's routed database, routed ECO of commit 13c5e78 (database written before extraction, 20 ps setup and 20% slew margins), finish, whole sign-off run at commit d73095c
     - sign-off (SIGNOFF FAIL: DRC, LVS and IR drop only on stale pending rows; slack, electrical and goals open)
     - -81.2 (ECO's extraction, before repair); +19.9 (after repair, estimate); -211.8 (ECO's extraction, routed); -169.7 (sign-off, SS, 11 endpoints); -105.5 (threshold swaps applied, own extraction, not signed off)
     - -1,330 (before repair); 0 (after repair, estimate); -1,257 (routed)
     - -3.9 (before repair, FF); +10.0 (after repair, estimate); +5.8 (routed, FF); +5.7 (sign-off, FF)
     - not run (incremental global route of the changed nets)
     - 0 after iteration 16
     - 26,621 (sign-off)
     - *Run 41: SLVT in the database and a second repair round after global routing*
   * - 44
     - clean clone, commit d73095c to detailed routing, then commit 57f46b7 (routed ECO with the 150 um repeater rule and threshold swaps), whole sign-off run at commit 0861c93
     - sign-off (SIGNOFF OPEN: slack, electrical and goals open, everything else passes)
     - -81.2 (ECO's extraction, before repair); +19.9 (after repair, estimate); -145.2 (ECO's extraction, routed); -38.7 (after 109 threshold swaps, estimate); -6.9 (sign-off, SS, 1 endpoint)
     - -1,330 (before repair); 0 (after repair, estimate); -1,725 (routed); -50.9 (after the swaps, estimate); -6.9 (sign-off)
     - -3.9 (before repair, FF); +10.0 (after repair, estimate); +5.2 (routed, FF); +3.6 (sign-off, FF)
     - 0 (as run 41)
     - 0 after iteration 14 (route stage), 0 after iteration 13 (ECO reroute)
     - 26,630 (sign-off)
     - *Run 41: SLVT in the database and a second repair round after global routing*, section *Run 44*
   * - 45
     - clean clone of commit 389651a (slice controls in the neighbor stores, review row R43) to global routing, then commit daaa58c (no flow input changed), routed ECO, finish, whole sign-off run
     - sign-off (SIGNOFF FAIL: IR drop failed; slack, electrical and goals open)
     - -7.1 (placed); -5.4 (global route); -34.8 (ECO's extraction, before repair); -4.1 (ECO's extraction, routed); +5.6 (after the threshold swaps, estimate); +25.0 (sign-off, SS)
     - -22.7 (placed); -21.8 (global route); -708 (before repair); -6.7 (routed); 0 (sign-off)
     - +9.7 (global route, FF); -2.4 (before repair, FF); +7.2 (routed, FF); -2.5 (sign-off, FF, 1 endpoint)
     - 0 after 7 extra rounds
     - 0 after iteration 9 (route stage), 0 after iteration 13 (ECO reroute)
     - 26,606 (sign-off)
     - *Slice controls in the neighbor stores*
   * - 46
     - run 45's clone at commit 66a99db: the routed ECO's fourth session (threshold swaps for the last hold and slew misses, 40 swaps), finish, whole sign-off run
     - sign-off (SIGNOFF FAIL: IR drop failed, and slack and electrical on their pending rows alone, with nothing failing under them; goals open)
     - +5.6 (flow's view, before and after the swaps); +25.0 (sign-off, SS)
     - 0 (sign-off)
     - +7.2 (flow's view, FF); +1.1 (sign-off, FF)
     - as run 45
     - as run 45
     - 26,606 (as run 45, the swaps keep every cell's area)
     - *Slice controls in the neighbor stores*, section *Run 46*
   * - 47
     - clean clone of commit 97d947e (the lower leg's M7 straps at 2.752 um) with an empty build folder, one ``make signoff``
     - sign-off (SIGNOFF FAIL: slack failed on three scan-input hold paths, IR drop passed but failed on its stale pending row; goals open)
     - -6.4 (placed); -1.6 (global route); -30.6 (ECO's extraction, before repair); -3.1 (ECO's extraction, routed); +7.7 (after the threshold swaps, estimate); +23.2 (sign-off, SS)
     - -15.7 (placed); -3.0 (global route); -505 (before repair); -4.7 (routed); 0 (sign-off)
     - -7.1 (placed, FF, before repair); +2.9 (global route, FF); -5.4 (before repair, FF); +6.8 (routed, FF); -2.5 (sign-off, SS, 1 endpoint), -0.5 (TT), -0.3 (FF)
     - 0 after 7 extra rounds
     - 0 after iteration 9 (route stage), 0 after iteration 8 (ECO reroute)
     - 26,585 (sign-off)
     - *Supply grid of the lower leg*
   * - 48
     - clean clone of commit c282768 (the candidate-list and reset-crossing RTL, ``scan_en`` timed in shift) with an empty build folder, one ``make signoff``; its sign-off run again at commit 0b55c41 on the same build
     - sign-off (SIGNOFF OPEN: electrical open on 2 pins at 320.9 ps, goals open; 26 checks passed); own checks: clock tree and utilization (60.3%) fail
     - -117.2 (placed); -1.4 (after the tree); -33.7 (global route); -71.5 (ECO's extraction, before repair); -7.8 (ECO's extraction, routed); +0.8 (after the threshold swaps, estimate); +11.2 (sign-off, worst corner)
     - -1,040 (placed); -3.7 (after the tree); -62 (global route); -2,570 (before repair); -22.0 (routed); 0 (sign-off)
     - -1.6 (placed, FF, before repair); +3.4 (global route, FF); +3.8 (before repair, FF); +8.6 (after the last swaps, FF); +7.0 (sign-off, worst corner)
     - 0
     - 0 after iteration 9 (route stage), 0 after iteration 9 (ECO reroute)
     - 26,776 (sign-off)
     - *Candidate lists, reset crossings and scan enable*
   * - 49
     - clean clone of commit 31745fd (stored 131071 read as 131072 by both temporal scalers) with an empty build folder, one ``make signoff``
     - sign-off (SIGNOFF FAIL: electrical fails only on run 48's stale slew row, goals open; 25 checks passed, lock not applicable)
     - -65.6 (placed); -2.4 (after the tree); -0.3 (global route); -37.3 (ECO's extraction, before repair); +6.3 (ECO's extraction, routed); +24.9 (sign-off, worst corner)
     - -86.8 (placed); -2.4 (after the tree); -0.3 (global route); -905 (before repair); 0 (routed); 0 (sign-off)
     - -2.0 (placed, FF, before repair); +9.8 (global route, FF); -6.7 (before repair, FF); +3.8 (routed, FF); +3.1 (sign-off, worst corner)
     - 0
     - 0 after iteration 8 (route stage), 0 after iteration 11 (ECO reroute)
     - 26,825 (sign-off)
     - *Collocated vectors at the top of the range*
   * - 50
     - clean clone of commit f1166cc with its build folder seeded by run 49's flow results (run 49's synthesis, placement, tree and routes); the routed ECO again with clock-net splits, area recovery and hold buffers; the threshold swaps and all after them at commit 336b5e1 on the route session's database, one ``make signoff``
     - sign-off (SIGNOFF FAIL: routing fails on one corner-spacing marker on M3 from the ECO's reroute, goals open; 26 checks passed); own checks: clock tree and utilization (60.2%) fail
     - -37.3 (ECO's extraction, before repair); -72.1 (ECO's extraction, routed); +0.5 (after the threshold swaps, estimate); +19.2 (sign-off, worst corner)
     - -905 (before repair); -257.9 (routed); 0 (sign-off)
     - -6.7 (before repair, FF); +11.0 (after the hold buffers, estimate); +8.4 (routed, FF); +8.6 (after the last swaps, FF); +5.5 (sign-off, worst corner)
     - 0
     - 0 after iteration 8 (route stage, run 49), 0 after the ninth iteration (ECO reroute)
     - 26,734 (sign-off)
     - *Collocated vectors at the top of the range*
   * - 51
     - clean clone of commit acc3c85 with its build folder seeded by run 50's flow results; the last threshold swaps step launching registers too, then finish and one ``make signoff``
     - sign-off (SIGNOFF FAIL: routing fails on run 50's corner-spacing marker, goals open; 26 checks passed); own checks: clock tree and utilization (60.2%) fail
     - +0.5 (ECO's last swaps); +19.2 (sign-off, worst corner)
     - 0 (sign-off)
     - +8.4 (routed, FF); +10.9 (after the last swaps, FF); +8.4 (sign-off, worst corner)
     - 0
     - as run 50
     - 26,734 (sign-off)
     - *Collocated vectors at the top of the range*
   * - 52
     - clean clone of commit a75a266 (the route check) with an empty build folder, one ``make signoff``; the clone moved to commit 74f684b during detailed placement
     - the clock tree (stopped when the machine was replaced; build folder lost)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not recorded
     - *Collocated vectors at the top of the range*
   * - 53
     - clean clone of commit 334f0ec (the route check of commit a75a266) with an empty build folder, one ``make signoff``
     - detailed routing; the route check stopped the flow (FLW-1027) on 386 markers that it took for interior, all on the edges of the checker's reach (runs/temporal_ceiling.rst, *Run 53*)
     - -2.4 (after the tree); -0.3 (global route)
     - -2.4 (after the tree); -0.3 (global route)
     - +9.7 (after the tree, FF); +9.8 (global route, FF)
     - 0
     - 0 after iteration 8 (route stage); the route check: 726, 429 and 417 markers in three rounds, all on the edges of the checker's reach
     - not recorded
     - *Collocated vectors at the top of the range*
   * - 54
     - probe: run 53's build folder continued with ``make final`` at commit 0e69522 (route stage and after)
     - the last threshold swaps (running at 05:50 UTC on 2026-12-31); no finish stage, no sign-off
     - -37.3 (ECO's extraction, before repair)
     - -905 (before repair)
     - -6.7 (before repair, FF); +11.0 (after the hold buffers, estimate)
     - 0 (run 53's global route)
     - 0 (route stage); route check: 726 tile-edge markers (route stage), 1 interior marker (run 50's) routed again and 830 tile-edge markers left (ECO)
     - not recorded
     - *Collocated vectors at the top of the range*
   * - 55
     - main at commit 06f3acd (route check of d3c94a8), clean clone, empty build folder, one ``make signoff``; its sign-off given again by the same ``make signoff`` in a new clone of 06f3acd on the same build folder, which rebuilt no database
     - sign-off (SIGNOFF OPEN: goals open, 27 checks passed, routing with no marker); own checks: clock tree and utilization (60.2%) fail
     - -65.6 (placed); +0.5 (flow's estimate after the last threshold swaps, SS); +19.2 (sign-off, worst corner)
     - -86.8 (placed); 0 (sign-off)
     - -2.0 (placed, FF); +10.9 (flow's estimate, FF); +8.4 (sign-off, worst corner)
     - 0
     - 0 (route stage and ECO); route check: 726 tile-edge markers (route stage), 1 interior marker (run 50's) routed again and 830 tile-edge markers left (ECO); sign-off routing: 0
     - 26,734 (sign-off)
     - *Collocated vectors at the top of the range*

Run 1 served only to develop the scripts before the RTL existed; its design is not part of the project. Run 3 shows that the cell count is the RTL's and not the synthesis script's (207,324 cells against 216,126), so the flow keeps the area script.

Runs 28 and 29 were placement trials on a branch that was not merged, and their records went with it. Runs 20 to 23 take the RTL of run 16 (commit eff3127) through the rebuilt clock tree; runs 20 to 22 reuse run 16's placement, and run 23 places it again.

Runs 17 and 18 take the RTL of run 7 (before the timing changes) through the clock tree and routing, to develop the later stages while the RTL was reworked. They reuse run 7's synthesis and floorplan, whose inputs were unchanged, and run 18 starts from run 17's clock tree.

The early sign-off run (``make early``) on the placed databases of runs 4 and 6 gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed, the best verdict of an early run.
