Run 41: SLVT in the database and a second repair round after global routing
===========================================================================

This record covers runs 39 to 41, made on 2026-12-26. Run 39 was the whole ``make signoff`` of commit f2f85c3 and was stopped. Run 40 tried the new global-route hook on run 38's database. Run 41 is the whole ``make signoff`` of the flow with both changes.

Run 39: stopped at the tree step
--------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started on a clean clone of f2f85c3. It was stopped by hand during the tree step, 33 minutes in, once the SLVT finding below had made its result out of date. Nothing from it is used.

SLVT cells were never in the database
-------------------------------------

The specification allows SLVT cells in timing repair up to 25% of cells, and the flow has set ``ASAP7_USE_VT = LVT RVT SLVT`` since run 30. Every run still reported 0.00% SLVT. The reason is that synthesis was run with ``ASAP7_USE_VT='LVT RVT'``, so that it would not map to SLVT. The synthesized database is built in that step, and the platform adds a flavour's LEF only when the flavour is listed. Every later stage reads that database and keeps its libraries. The repair steps had the SLVT Liberty files loaded, but no SLVT master to swap to.

Read with an OpenROAD script from run 38's ``5_1_grt.odb``:

.. code-block:: text

   asap7sc7p5t_28_L_1x_220121a 212
   fakeram_256x64 1
   fakeram7_256x32 1
   fakeregfile_128x64 1
   asap7sc7p5t_28_R_1x_220121a 212
   NULL                                      (findMaster BUFx6f_ASAP7_75t_SL)
   L 72729 R 109566 128x64 4 256x32 6 256x64 6   (instances by flavour)

The fix (commit 5f516f5): synthesis now runs with all three flavours and bars SLVT from the mapping with ``DONT_USE_CELLS``, so that ABC is given ``-dont_use *_ASAP7_75t_SL``. On a synthesis run of that commit, the database holds the SLVT library, and no cell is SLVT:

.. code-block:: text

   asap7sc7p5t_28_SL_1x_220121a 212
   L 63633 R 97700 128x64 4 256x32 6 256x64 6
   total                                          161349   103583    28505    29245      16    21035.6

The netlist is not identical to run 38's (161,349 cells against 161,313), since ABC reads a different set of libraries.

Run 40: a second repair round after global routing
--------------------------------------------------

Run 38's global-route stage left 35 pins over the 320 ps slew limit on the rerouted estimate, worst the enables of the above-left store's entry 28, whose four slice gates lie up to 114 um apart (607 ps), and hold at -29.5 ps at FF (TNS -497 ps). The flow did not repair hold after global routing, because the stock hold pass there had made no progress for half an hour on one scan input (run 32).

``flow/grt_post.tcl`` now runs a second round after the first round's incremental route: it estimates the parasitics of the new routes, repairs slew and capacitance again, and repairs hold with the kit's delay cells first and plain buffers after, each pass bounded at 100 (``JIRD_GRT_HOLD_PASSES``). Run 40 ran ``make grt NUM_CORES=6`` with this hook on a copy of run 38's build (same RTL and flow up to the tree, commit 5f516f5's hook). The stage took 42.6 minutes and peaked at 6.5 GB. ``make routed-timing`` was run on its result.

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   [INFO RSZ-0046] Found 814 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 817 hold buffers.
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   routed_timing: setup WNS -107.7 ps, TNS -992.0 ps (slow corner)
   routed_timing: hold WNS -33.0 ps, TNS -122.0 ps (fast corner)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at global route
     - Run 38, one round
     - Run 40, two rounds
   * - Pins over the slew limit in the stage's report
     - 35 (worst 607.1 ps, a store gate enable)
     - 6 (worst 415.0 ps, a buffer input in the left-column store)
   * - Hold at FF
     - -29.5 ps, TNS -497 ps
     - -33.0 ps, TNS -122 ps
   * - Setup at SS
     - -107.7 ps, TNS -700 ps
     - -107.7 ps, TNS -992 ps
   * - Overflow
     - 0
     - 0, also after both incremental routes

The hold repair reached +10 ps on its own estimate. Once the changed nets were routed again, the left-column store's gated branch to ``payload[1303]`` arrived about 100 ps after the flop that feeds its scan input, and five endpoints there miss by 8 to 33 ps. Hold TNS fell to a quarter. Setup TNS rose by 292 ps, mostly on the line buffer's write data, where hold cells were added at the memory inputs (``wd_in[17]`` of bank 2 at -83.1 ps). The hook is kept for its slew and hold gains. The misses left need a repair on the detailed routes.

Run 41: the whole flow
----------------------

``make cts NUM_CORES=6`` was started on a clean clone of commit 5f516f5 at 14:30, and ``make grt NUM_CORES=6`` then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone once run 40 had been read. The clone was brought to main's head before global routing; the commits between changed only records.

The stages up to global routing ran at 6 threads and the rest at 8. Synthesis gives 161,349 cells. The figures before detailed routing:

.. code-block:: text

   placed_timing: setup WNS -14.9 ps, TNS -187.8 ps (slow corner)
   placed_timing: hold WNS -0.7 ps (fast corner, before hold repair)
   worst slack max -147.68      (tree step, before its repair)
   worst slack min -75.93
   worst slack max 0.01         (tree step, after its repair)
   worst slack min 9.11
   routed_timing: setup WNS -3.3 ps, TNS -26.5 ps (slow corner)
   routed_timing: hold WNS 3.2 ps, TNS 0.0 ps (fast corner)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 38
     - Run 41
   * - Placed setup at SS (``make timing``)
     - -39.6 ps, TNS -425 ps
     - -14.9 ps, TNS -188 ps
   * - Tree step, setup before and after its repair
     - -179.4 ps and -31.1 ps
     - -147.7 ps and +0.01 ps
   * - Hold cells added by the tree step (counted in the database)
     - 5,033
     - 4,469
   * - Global routing
     - 0 overflow after 11 extra rounds
     - 0 overflow after 10 extra rounds, 1,697,885 um
   * - Setup at SS on global-route parasitics
     - -107.7 ps, TNS -700 ps
     - -3.3 ps, TNS -26.5 ps
   * - Hold at FF on global-route parasitics
     - -29.5 ps, TNS -497 ps
     - +3.2 ps
   * - Pins over the slew limit in the stage's report
     - 35
     - 17, all in the above-left store (worst 372.2 ps)
   * - SLVT cells (counted in the database)
     - 0
     - 0 placed, 100 after the tree, 187 after global routing

The gain is not the SLVT cells' alone, since only 187 are used by global routing and the placed database has none. Run 41's netlist and placement differ from run 38's: synthesis read another set of libraries, and the placed database holds 71,891 LVT cells against 62,983. The placed worst paths are now the line buffer's write data (-14.9 ps) and the merge builder's factor products (-11.9 ps). The CU intake's offer loop, worst in run 36 at -74.1 ps, is no longer among them. The stage logs give 11.5 minutes for global placement, 8.0 for the tree step and 37.0 for global routing with both repair rounds (peak 6.5 GB).

Detailed routing ran at the stock iteration count and ended with no violation after iteration 14, in 1 h 31 min at 8 threads with a peak of 24.7 GB:

.. code-block:: text

   85091 20991 18391 1625 470 203 121 76 17 7 7 4 2 2 0     (violations after iterations 0 to 14)

The finish stage followed, and then the whole sign-off run, which ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 84 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5], scan_out[8]
   FAIL  equiv        5 of 6 items passed, 538 s
           fail registers: 2 of 28430 registers' next states differ from the synthesised netlist: merge_builder.history_motion[328], neighbor_store.f2_b2_motion[18]
   PASS  lvs          7 of 7 items passed, 883 s
   FAIL  gatesim      11 of 20 items passed, 930 s
   OPEN  electrical   7 of 13 items passed, 1597 s
           fail slew/func/SS: 155 pins over; worst collocated_store/_4572_/B 0.4166 ns (at most 0.32), neighbor_store/above_left_store/_22130_/B1 0.4012 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 1607 s
           fail setup/func/SS: -0.052188 ns (at least 0), neighbor_store/load_returning$_SDFF_PP0_/QN to neighbor_store/above_left_store/g_entry[20].g_used.g_slice[1].gate/icg/ENA; 53 of 58162 endpoints miss, by 0.4258 ns in all
           fail hold/func/FF: -0.003989 ns (at least 0), amvp_builder/buffer[996]$_DFFE_PP_/QN to amvp_builder/amvp_tag[1]$_DFF_P_/D; 3 of 58160 endpoints miss, by 0.005382 ns in all
   FAIL  drc          3 of 4 items passed, 2006 s
           fail pending/*: nothing fails under the pending row jird_mvre:drc: remove the row
   FAIL  clocks       16 of 17 items passed, 2834 s
           fail pending/*: nothing fails under the pending row jird_mvre:clocks: remove the row
   FAIL  routing      7 of 8 items passed, 3367 s
           fail pending/*: nothing fails under the pending row jird_mvre:routing: remove the row
   SIGNOFF FAIL jird_mvre (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, routing, power, ir, drc, clocks; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in this clone, which has no locked limits beside it. DRC, the sign-off clocks check and the routing check pass on run 41 for the first time; each fails only because its pending row, written for run 30, had nothing left under it. Those rows are removed.

The structure, equivalence, RTL and gate-level checks, and with them power and IR drop, which run the workload on the final netlist, fail for one cause. ``flow/scan_ports.tcl`` buffers a scan output by moving the port to a new net, and the chain's last net keeps the port's name. The database is right, but the Verilog writer takes a net of a port's name for the port, so the final Verilog drives ``scan_out[5]`` and ``scan_out[8]`` from both the port buffer and the chain's last stage, and the chain's functional loads read the port. ``make check-scan-shift`` finds the same two chains broken:

.. code-block:: text

   scan_shift: chain  5 BROKEN, scan_out[5] never repeats scan_in[5]
   scan_shift: chain  8 BROKEN, scan_out[8] never repeats scan_in[8]
   scan_shift: FAIL

The finish stage now gives every port's net its port's name and renames a net that carries a port's name without the port (commit 4031a27, ``flow/final_pre.tcl``). The cause in ``flow/scan_ports.tcl`` is left in place, so that the stages before routing stay those of run 41. Run 41's routed database was finished again with that stage (run 41b, stopped before its GDS), which renamed three nets and left no ``assign`` in the Verilog, and ``signoff run --only structure,equiv`` on it passed:

.. code-block:: text

   [INFO FLW-0963] final: net scan_out[5] renamed scan_out[5]_internal_0, since it does not carry its port
   [INFO FLW-0963] final: net scan_out[8] renamed scan_out[8]_internal_0, since it does not carry its port
   [INFO FLW-0964] final: 3 port nets given their port's name
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 67 s

Setup misses by 52.2 ps at SS on 53 endpoints, led by the enables of the above-left store's slice gates, and hold by 4.0 ps at FF on 3 endpoints. Global routing had read -3.3 ps and +3.2 ps on the same design, so the miss comes with the detailed routes. 155 pins are over the slew limit at SS. The routed ECO repairs both on the routed extraction; it is run on run 41's routed database as run 42.

The project's own checks on run 41:

.. code-block:: text

   four_state: PASS
   check_gds_layers: 0 shapes above M7 in the whole hierarchy
   check_vt_share: SLVT 187 of 174189 standard cells = 0.11% (limit 25%)
   clock_tree: func  SS core_clk 28300 sinks  insertion  655.6 ps (neighbor_store/above_left_store/payload_inverted[4439]$_DFF_P_/CLK)  earliest  517.6 ps (g_lane[1].cost_lane/g_precision[3].component_x[0][1]$_DFF_P_/CLK)  skew 138.0 ps
   clock_tree: func  SS 46926 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 162.4 ps (clkbuf_3_7__f_neighbor_store/above_left_store/g_entry[16].g_used.g_slice[2].slice_clk/A), 296 over
   clock_tree: func  TT core_clk 28300 sinks  insertion  512.2 ps (...)  earliest  401.3 ps (...)  skew 110.8 ps
   clock_tree: func  FF core_clk 28300 sinks  insertion  433.2 ps (...)  earliest  336.9 ps (...)  skew  96.2 ps
   check_floorplan: cells 26473 um2, free rows 44346 um2, utilization 59.7%
   FAIL: utilization 59.7% is more than 5 points from the target of 52%

The clock-tree check fails in both modes at every corner on skew, insertion and tree-pin slew. The utilization check fails because the tree's buffers, 5,884 hold cells and the repairs add 7.8 points to the placed 51.9%. Both are listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 30
     - Run 41
   * - Detailed routing
     - 143 violations, stopped after iteration 12
     - 0 after iteration 14
   * - Setup at SS (sign-off)
     - -118.5 ps, 376 endpoints
     - -52.2 ps, 53 endpoints
   * - Hold at FF (sign-off)
     - -74.1 ps, 584 endpoints
     - -4.0 ps, 3 endpoints
   * - Pins over the slew limit at SS
     - 174
     - 155
   * - DRC (sampled windows), routing check, LVS
     - 6 markers, 128 violations, 18 shorts
     - clean, clean, clean
   * - Sign-off clocks check
     - 4,167 clock pins over 60 ps at TT, 37 port registers over 47.2 ps
     - passes
   * - Skew and insertion at SS (``check_clock_tree``)
     - 298.4 ps and 631.3 ps
     - 138.0 ps and 655.6 ps
   * - Clock-tree pins over 60 ps at SS
     - 6,093 of 39,908
     - 296 of 46,926
   * - SLVT share
     - 0.00%
     - 0.11%

Run 42: the routed ECO on run 41's database
-------------------------------------------

Run 42 takes run 41's build from the route stage (a copy of its build folder) and runs ``make do-eco NUM_CORES=7`` of commit 12344a1, which routes the whole design again from its guides (``ECO_REROUTE = all``). The repair session read run 41's ``5_2_route.odb``, extracted it and repaired it in 7 minutes at a peak of 7.6 GB. It gave the same figures both times that it ran:

.. code-block:: text

   eco: before repair: setup WNS -81.2 ps TNS -1330 ps at SS, hold WNS -3.9 ps TNS -7 ps at FF
   eco: before repair: 119 setup and 4 hold endpoints fail
   eco: before repair: 246 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 63 buffers in 57 nets.
   [INFO RSZ-0051] Resized 34 instances: 4 up, 0 up match, 0 down, 30 VT
   [INFO RSZ-0032] Inserted 95 hold buffers.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco: after repair, changed nets estimated: setup WNS 0.3 ps TNS 0 ps at SS, hold WNS 10.0 ps TNS 0 ps at FF
   eco: after repair, changed nets estimated: 34 slew and 0 capacitance violations
   [INFO FLW-0972] eco: 1564 nets changed or new, 0 removed, 817 wires removed here
   [INFO FLW-0979] eco: wires of all 173971 routed signal nets removed, the design is routed again from its guides

The ECO's own extraction reads setup 29 ps worse than sign-off on the same database (-81.2 against -52.2 ps), as it read 40 ps worse on run 30. The figures after repair are estimates on the changed nets.

The first route session was stopped by a memory watch after 24 minutes, when run 41's sign-off and the route together left 613 MB of the machine free. The second, started once less ran beside it, routed the whole design again. Its first iteration peaked at 25.4 GB, as the route stage's did (24.7 GB), where routing only the changed nets beside the kept wires had passed 27 GB a fifth of the way into its first iteration (run 35). So the whole reroute fits the machine, at the cost of a second detailed route. Its violations after each iteration:

.. code-block:: text

   86724 20962 17904 1551 301 107 74 30 25 25 23 23 3 0     (iterations 0 to 13)

The reroute ended with no violation after iteration 13 and no antenna violation, and the route session took 128 minutes at 7 threads. Extracted again, the design reads:

.. code-block:: text

   eco: figure                                   before     repaired       routed
   eco: setup WNS at SS (ps)                      -81.2          0.3        -20.7
   eco: setup TNS at SS (ps)                    -1330.1          0.0       -143.0
   eco: failing setup endpoints                   119.0          0.0         15.0
   eco: hold WNS at FF (ps)                        -3.9         10.0          8.1
   eco: hold TNS at FF (ps)                        -7.4          0.0          0.0
   eco: failing hold endpoints                      4.0          0.0          0.0
   eco: slew violations                           246.0         34.0         80.0
   eco: 1564 nets changed or new, 0 router violations left

On the ECO's own extraction, setup improves by 60.5 ps and hold is met. The repairs do not hold in full on the new routes, because every net was routed again and not only the changed ones. The finish stage of commit 4031a27 then ran on the ECO's result, in the copy of run 41's build, and renamed the same three port nets as on run 41b. The whole sign-off run (``signoff run signoff/jird_mvre.toml -j 8 --out build/signoff/full --record``) was started on it from a worktree of commit a9a10b0. That commit differs from main only in its pending rows, which leave out the port-name rows, and in ``runs/signoff.csv``. The project's own checks ran beside it at 4 threads.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  gatesim      20 of 20 items passed, 518 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  crossings    8 of 8 items passed, 1596 s
   scan_shift: PASS
   four_state: PASS
   check_gds_layers: PASS
   check_vt_share: SLVT 213 of 174936 standard cells = 0.12% (limit 25%)
   clock_tree: func  SS core_clk 28300 sinks  insertion  657.2 ps (...)  earliest  519.4 ps (...)  skew 137.7 ps
   clock_tree: func  SS 46926 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 162.4 ps (...), 290 over
   check_floorplan: cells 26557 um2, free rows 44346 um2, utilization 59.9%
   FAIL: utilization 59.9% is more than 5 points from the target of 52%

The timing checks of the same run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1873 s
           fail slew/func/SS: 39 pins over; worst neighbor_store/left_column_store/_7712_/B1 0.3583 ns (at most 0.32), neighbor_store/left_column_store/_7522_/A1 0.3571 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 1876 s
           fail setup/func/SS: -0.004263 ns (at least 0), cu_data[31] to cu_intake/request_y_below[8]$_DFF_P_/D; 2 of 58162 endpoints miss, by 0.008174 ns in all

Setup misses by 4.3 ps on two paths from the input ``cu_data``, whose port budget leaves them short, and every register-to-register path meets it (run 41: -52.2 ps on 53 endpoints). Hold is met at every corner in both modes (run 41: -4.0 ps). 39 pins are over the slew limit at SS (run 41: 155). The ECO's own extraction had read -20.7 ps, so it reads setup about 16 ps worse than sign-off here.

With the port nets named, the final netlist is proved equal to the synthesized one and to the RTL, passes every gate-level bench run from every start, and every scan chain shifts. The clock-tree and utilization checks fail as on run 41 (skew 110.5 ps at TT and 96.1 ps at FF).

The DRC check fails on run 42, where run 41 was clean:

.. code-block:: text

   FAIL  drc          2 of 7 items passed, 2990 s
           fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 9.261 um, ...
           fail rule/M2.S.6: 44 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 49 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 48725 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 6 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...

The router reported no violation, so the layout that reached the GDS differs from the router's view. Run 42's final DEF is also about half the size of run 41's (129 MB against 238 MB) for the same cells. The ECO's route session calls ``detailed_route`` with its own arguments and not with the route stage's, which was the first suspect. This was the reason the ECO stayed out of ``make final``.

The cause, traced afterwards on the two final DEFs, is not the router's arguments. Both sessions call ``detailed_route`` with the same options apart from the maze log and the report step (``5_2_route.log`` of run 41 against ``flow/eco.tcl``). The NETS sections differ:

.. code-block:: text

                                  run 41         run 42
   lines in NETS                4,186,566        958,271
   RECT patches in NETS           277,550              0
   VIA12 / VIA23 / VIA34    531,412 / 1,109,147 / 304,971    532,949 / 1,110,310 / 305,374

Run 42 has the same vias but none of the router's patch rectangles, and its wires are written as connected paths where run 41's are written segment by segment. The ECO's route session extracted the new routes (``extract_parasitics``) and wrote its database after that. Extraction orders every net's wires again (``odb::orderWires``), and that re-encoding keeps the paths and vias but drops the patches; the same behaviour is described in the OpenROAD issue tracker under the title "extract_parasitics corrupts the routing it measures: odb::orderWires() re-encode is not geometry-preserving". The patches are what the router adds for via enclosure and minimum area, which matches the 48,725 V1.M2.EN.2 markers. Commit 13c5e78 writes the ECO's database before the extraction, and refuses ``ECO_REROUTE = changed``, because the repair session's extraction would leave the kept wires without their patches. The finish stage reads the database without extracting it first, and ORFS's own final report extracts only after writing ``6_final.odb`` and ``6_final.def``.

The power check passes on run 42 with the workload's activity (``PASS  power  4 of 4 items passed``), which run 41 could not run.

Sign-off's clocks check passes on run 42 (16 of 16 items). LVS fails on the same 23 shapes that are missing from the GDS (``FAIL  lvs  6 of 7 items passed``). The IR-drop and routing checks and the verdict were not in when this record was written.

Run 43: the routed ECO with its database written before extraction
-------------------------------------------------------------------

Run 43 takes run 41's build up to the route stage again (a copy of run 42's copy, with run 41's intermediate results put back and their times set in stage order, so that the flow took every stage before the ECO as done) and runs ``make do-eco NUM_CORES=12`` of commit 13c5e78. That commit writes the ECO's database before the extraction (see Run 42) and repairs with a 20 ps setup margin and a 20% slew margin, because in run 42 the reroute had moved setup from +0.3 ps estimated to -20.7 ps and slew violations from 34 to 80. The repair session took 9 minutes at a peak of 7.6 GB:

.. code-block:: text

   eco: before repair: setup WNS -81.2 ps TNS -1330 ps at SS, hold WNS -3.9 ps TNS -7 ps at FF
   [INFO RSZ-0038] Inserted 255 buffers in 203 nets.
   [INFO RSZ-0040] Inserted 32 buffers.
   [INFO RSZ-0051] Resized 275 instances: 14 up, 0 up match, 0 down, 261 VT
   [INFO RSZ-0032] Inserted 94 hold buffers.
   [INFO RSZ-0032] Inserted 72 hold buffers.
   eco: after repair, changed nets estimated: setup WNS 19.9 ps TNS 0 ps at SS, hold WNS 10.0 ps TNS 0 ps at FF
   eco: after repair, changed nets estimated: 27 slew and 0 capacitance violations
   [INFO FLW-0972] eco: 2434 nets changed or new, 0 removed, 1474 wires removed here

The route session routed the whole design again in 79 minutes at 12 threads, at a peak of 26.3 GB, and ended with no violation after iteration 16:

.. code-block:: text

   86065 20715 17677 1548 408 154 105 78 37 27 11 11 3 1 1 1 0     (iterations 0 to 16)

   eco: figure                                   before     repaired       routed
   eco: setup WNS at SS (ps)                      -81.2         19.9       -211.8
   eco: setup TNS at SS (ps)                    -1330.1          0.0      -1256.5
   eco: failing setup endpoints                   119.0          0.0         22.0
   eco: hold WNS at FF (ps)                        -3.9         10.0          5.8
   eco: slew violations                           246.0         27.0         75.0

The finish stage (ORFS ``finish`` called directly in the copy, with ``flow/final_pre.tcl`` of commit 13c5e78) renamed the namesake nets of scan_out[5] and scan_out[8] as on run 41b. Its final DEF carries 279,074 patch rectangles in its NETS section and is 239 MB, against none and 129 MB in run 42. The whole sign-off run (``signoff run signoff/jird_mvre.toml -j 8 --out build/signoff/full --record``, from the same worktree moved to commit d73095c, which differs from 13c5e78 in the scan port buffering, the ECO default and pending rows only) then gave:

.. code-block:: text

   PASS  structure, design, bench, equiv, coverage, crossings, mutants, gatesim (20 of 20), placement, rtl, grid,
         power, parasitics, corners, constrained, clocks (16 of 16), exceptions, sdc, macros, routing (7 of 7)
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row jird_mvre:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row jird_mvre:drc: remove the row
           note: the deck ran on 157 of the die's 784 windows; --seed draws others
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row jird_mvre:ir: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 58 pins over; worst neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA 0.7865 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.16968 ns (at least 0), neighbor_store/diagonal_high[5]$_DFFE_PP_/QN to neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA; 11 of 58162 endpoints miss
   OPEN  goals        2 of 4 items passed (hypothesis rate 99.4, merge interval 3.01)
   SIGNOFF FAIL jird_mvre (not signed off): 21 passed; failed: ir, drc, lvs; open: slack, electrical, goals

DRC, LVS and IR drop fail only because their pending rows had nothing left to hold: the GDS is clean in the sampled windows, LVS traces every shape, and the static IR drop is 2.95% on VDD with the workload's activity (191.9 mW, 20.6 mV at 0.7 V). Those rows are removed. Hold is met (+5.7 ps at FF); setup is not.

The setup and slew misses sit on one net: the enable of the above-left store's entry 54, whose four slice gates lie up to 114 um apart (run 38). The ECO's repair buffered the net for three of them with one BUFx16f (``wire30354``); its driver and three loads span about 70 um by 77 um, but the new route runs about 372 um on M2 to M7 through the store, so the slew at the farthest gate is 786.5 ps and the gate's setup time alone is 145 ps. The estimate on which the repair worked saw none of this. Run 42 had the same net, buffered the same way, and no path through it missed by more than run 42's worst 4.3 ps; whether the net routes long depends on the reroute, which the ECO does not steer.

The project's own checks on run 43:

.. code-block:: text

   scan_shift: PASS (28,420 scan flops, 16 chains)
   four_state: PASS
   check_gds_layers: 0 shapes above M7, PASS
   check_vt_share: SLVT 458 of 175149 standard cells = 0.26% (limit 25%), PASS
   clock_tree: func SS core_clk skew 138.4 ps, insertion 657.6 ps; 286 of 46,926 tree pins over 60 ps (TT 160, FF 152), FAIL
   check_floorplan: cells 26599 um2, free rows 44346 um2, utilization 60.0%, FAIL

Two changes for the next ECO follow from this run; neither has run through sign-off yet:

- A threshold swap after the reroute (``flow/eco_vt.tcl``, commit 99a9d26). The kit's LVT, RVT and SLVT masters of a cell have the same size and pin shapes (compared macro by macro, the 212 cells of the three LEF files differ only in their names and in the threshold-voltage layers LVTN/LVTP, RVTN/RVTP and SLVTN/SLVTP), so a swap keeps every route valid. Applied to run 43's ECO database at 4 threads, with the cells of every path with less than 20 ps of hold slack at FF left alone (27,969 cells), it swapped 105 cells (59 LVT and 46 RVT to SLVT, 103 of them in the neighbor stores). Timed in a new session on a new extraction of the written database, setup went from -211.8 ps on 22 endpoints to -105.5 ps on 6 and hold stayed at +5.8 ps. The same session's own second extraction had read +4.6 ps and -9.6 ps instead, so the script reports only the resizer's view and leaves the judgment to the finish stage and sign-off. Run 43 with these swaps was not finished or signed off, because the release run's detailed route held the memory.
- A repeater on every wire longer than 150 um in the ECO's repair (commit 4bc8384), the shortest length for which the resizer does not warn that repeaters add delay. Run again on run 43's repaired database, it buffers 30 more nets.

The README's layout picture (runs/layout.png) is run 43's final database, drawn by ``make layout-image`` in the same worktree, with the title shortened to "jird_mvre, run 43" so that it fits the picture.

Run 44: the whole flow with the routed ECO, from a clean clone
--------------------------------------------------------------

Run 44 is one ``make signoff`` on a clean clone with an empty build folder. The clone was taken at commit d73095c, ran ``make grt NUM_CORES=3`` and ``make route NUM_CORES=4`` beside other work, and was brought to commit 57f46b7 before the ECO, which then ran with the rest of ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``. The commits between them change only the ECO (the threshold swaps of ``flow/eco_vt.tcl``, the 150 um repeater rule and the ECO as a default stage of ``make final``) and records, so every stage up to detailed routing has the same inputs at both. That first sign-off run was stopped before its verdict. The whole sign-off and the project's own checks were then run again in the same clone at commit 0861c93, which changes only the README, with every stage taken as done (``flow/sync_inputs.sh``: no input changed).

The stages up to detailed routing repeat run 41 exactly, although they ran at 3, 4 and 12 threads where run 41 ran at 6 and 8. Detailed routing ends with the same counts, and the ECO's extraction reads the same -81.2 ps before repair:

.. code-block:: text

   85091 20991 18391 1625 470 203 121 76 17 7 7 4 2 2 0     (route stage, iterations 0 to 14, as in run 41)

   [INFO RSZ-0038] Inserted 286 buffers in 230 nets.
   eco: after repair, changed nets estimated: setup WNS 19.9 ps TNS 0 ps at SS, hold WNS 10.0 ps TNS 0 ps at FF
   eco: after repair, changed nets estimated: 25 slew and 0 capacitance violations
   [INFO FLW-0974] eco: repair session 9 min, peak memory 7633 MB

   87705 20971 17956 1717 275 155 100 26 23 22 8 7 2 0     (ECO reroute, iterations 0 to 13)
   [INFO FLW-0974] eco: route session 83 min, peak memory 26120 MB

   [INFO FLW-0990] eco_vt: 27864 cells on paths with less than 20 ps of hold slack at FF kept
   [INFO RSZ-0051] Resized 109 instances: 0 up, 0 up match, 0 down, 109 VT
   [INFO FLW-0997] eco_vt: session 5 min, peak memory 7659 MB

The 150 um repeater rule adds 31 buffers and 27 nets to run 43's repair (286 in 230 against 255 in 203). The figures of the three ECO sessions, on the flow's own extraction except where the resizer's estimate is named:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 43
     - Run 44
     - Run 44, sign-off
   * - Setup at SS before repair
     - -81.2 ps, 119 endpoints
     - -81.2 ps, 119 endpoints
     -
   * - Setup at SS after the reroute
     - -211.8 ps, 22 endpoints
     - -145.2 ps, 47 endpoints
     -
   * - Setup at SS after the threshold swaps (resizer's estimate)
     - not run in the flow
     - -38.7 ps, 3 endpoints
     - -6.9 ps, 1 endpoint
   * - Hold at FF
     - +5.8 ps
     - +5.2 ps
     - +3.6 ps
   * - Slew violations
     - 75
     - 84
     - 64 pins at SS

The whole sign-off run (``signoff run signoff/jird_mvre.toml -j 8 --out build/signoff/full --record``, 103 minutes, with the hand-off views built beside it) gave SIGNOFF OPEN, the first run of the project in which nothing fails outside the pending list:

.. code-block:: text

   PASS  size, structure, design, bench, equiv, coverage, crossings, mutants, gatesim (20 of 20), rtl,
         drc (3 of 3), lvs (7 of 7), placement, grid, parasitics, corners, power, constrained, clocks (16 of 16),
         exceptions, sdc, macros, ir, routing (7 of 7)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 64 pins over; worst neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA 0.6529 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.006906 ns (at least 0), neighbor_store/diagonal_low[5]$_DFFE_PP_/QN to neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA; 1 of 58162 endpoints miss
   OPEN  goals        2 of 4 items passed
   SIGNOFF OPEN jird_mvre (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met at every corner (+3.6 ps at FF in func and shift), and setup at TT and FF (+125.2 ps and +174.8 ps). The static IR drop is 2.95% on VDD (20.7 mV) and 2.90% on VSS with the workload's activity, 191.9 mW in all, of which 107.5 mW is the SRAM macros' assumed power, so the figure is an estimate.

Every pin over the slew limit lies in the neighbor stores, and 30 of the 64 at SS are enables of the above-left store's slice gates 0 and 1. The worst is entry 54's enable. Its four slice gates stand at (30.5, 116.6), (30.7, 161.2), (92.7, 185.5) and (112.1, 243.3) um, because each slice gate sits with its slice's flops and the slices of one entry do not lie together. The ECO's repair left one BUFx16f (``wire30362``) at (99.9, 193.3), next to slice 2, driving slices 0, 1 and 2. Slices 0 and 1 lie about 145 um and 100 um away from it, so the 150 um repeater rule did not split the net, and the reroute gave it 652.9 ps of slew at slice 1 (run 43: 786.5 ps on the same net). On the failing path the wire from that buffer to slice 1 alone takes 216.0 ps (65.7 fF on the net), and the gate's setup time at that slew is 122.5 ps. The gate's clock also arrives 136 ps before the launching flop's (415.6 ps against 551.6 ps), because a clock gate sits above its own subtree, so the enable has that much less of the period than a path between flops. The threshold swaps took the flow's extraction from -145.2 ps on 47 endpoints to -38.7 ps on 3 in the resizer's estimate, and sign-off reads -6.9 ps on 1, so they did the part of the repair that needs no wire.

Entry 54 is not an exception. A probe on run 44's final database (a script kept in the build folder) measured the half-perimeter of the four slice gates of each of the above-left store's 63 used entries: 185.7 um at the least, 201.4 um at the median and 214.6 um at the most. Every entry's enable therefore spans most of the store, and which of them fail depends on how the reroute lays each one out.

The structural fix is to drive each slice gate's enable from a copy of the entry's write enable placed next to it, so that no enable net crosses the store. It has to be in the netlist before placement, either in the RTL or as a synthesis or floorplan step, because the ECO only buffers nets that the reroute then lays out anew. It has not been tried.

The project's own checks on run 44, run by the same ``make signoff`` after the sign-off run:

.. code-block:: text

   scan_shift: 28420 scan flops, shifting chains 0 to 14 on core_clk for 2023 cycles
   check_scan_shift: PASS
   check_four_state: PASS
   check_gds_layers: PASS
   check_vt_share: SLVT 567 of 175180 standard cells = 0.32% (limit 25%)
   clock_tree: func  SS core_clk 28300 sinks  insertion  655.5 ps  earliest  518.3 ps  skew 137.2 ps
   clock_tree: func  SS 46926 clock-tree pins against {core_clk 60 ring_clk 60}, worst slew 163.5 ps, 287 over
   check_clock_tree: FAIL
   check_floorplan: cells 26608 um2, free rows 44346 um2, utilization 60.0%
   check_floorplan: FAIL (1)

The README's layout picture (runs/layout.png) is run 44's final database, drawn by ``make layout-image`` with ``VIEWS_RESULTS`` set to run 44's results, at commit 0861c93 with the title "jird_mvre, run 44".

Release 1.0: the release run on run 44
--------------------------------------

Release 1.0 is the commit tagged ``jird-mvre-1.0`` (1f9c1fe). It differs from commit 57f46b7, whose flow built run 44, only in records, documents and pending rows, so run 44 is its layout. The release run was made in run 44's clone, brought to the release commit with a clean working tree (``flow/sync_inputs.sh``: no input changed, so every stage was taken as done). Two sign-off runs went side by side from 09:00 to 11:05, at eight jobs each:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record
   SIGNOFF OPEN jird_mvre (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/jird_mvre.toml --release -j 8 --out build/signoff/release
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        41 of 42 items passed
   FAIL  goals        2 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL jird_mvre (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release run admits no open item, so the three pending items fail it: setup -6.9 ps at SS on one endpoint, 64 pins over the slew limit at SS, and the hypothesis rate and merge interval goals. Every other check passes, and the record check finds runs/signoff.csv equal to the run's figures. The figures of both runs are run 44's (setup -6.9 ps at SS, hold +3.6 ps at FF, 191.9 mW, IR drop 2.95%). Note that the build was run 44's and did not begin empty, because run 44 had begun from an empty build in the same clone and the flow's inputs at the release commit are those of run 44, while a whole flow from an empty build takes about seven hours.

The project's own checks ran after the ``make signoff`` run and gave the same results as on run 44 before: scan shift, four-state reset, GDS layers and SLVT share (0.32%) pass; the clock tree (skew 137.2 ps and insertion 655.5 ps at SS, 287 tree pins over 60 ps) and utilization (60.0%) fail, so ``make signoff`` ended with an error, as it must while those misses stand. Both stand in signoff/pending.
