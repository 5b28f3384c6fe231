Hand-off views
==============

The views have been built on run 55, the layout of main, and on the runs kept below as records. Run 44 gives the views of release 1.0. Run 48, with the candidate-list and reset-crossing RTL before the temporal scalers' change, run 47, with the lower leg's denser M7 grid, run 46, with the slice controls of review row R43 and the routed ECO's fourth session, run 41, the layout of run 44 before the ECO, and run 30, at S = 270.54 um, are kept below as records. Run 30's section tells how ``make views`` came to be and what it found then.

Run 55
------

``make views NUM_CORES=4`` ran in a clone of main whose Makefile and view scripts are those of commit 06f3acd, with its own build folder, on run 55's final results given as ``VIEWS_RESULTS``, from 02:03 to 02:43 UTC on 2027-01-01 beside run 55's first sign-off. Both abstracts have 1,334 pins, as on run 48. The GDS layer check (0 shapes above M7), both abstracts (notch free) and the constraints of both modes pass, and the netlists and SPEF are written. The three timing models fail their port check for the cause given for run 44 below, with 789 of 1,812 port checks over 5 ps at SS, 513 at TT and 458 at FF:

.. code-block:: text

   check_timing_model: slow: 1812 port checks compared, worst difference +127.05 ps at cand_valid hold
   check_timing_model: slow: inputs setup  482 ports, model minus routed    -2.95 to   +15.17 ps, 146 over 5 ps
   check_timing_model: slow: inputs hold   482 ports, model minus routed   -16.68 to    +2.86 ps, 176 over 5 ps
   check_timing_model: slow: outputs setup  424 ports, model minus routed   -14.54 to    -0.25 ps, 43 over 5 ps
   check_timing_model: slow: outputs hold   424 ports, model minus routed   +12.05 to  +127.05 ps, 424 over 5 ps
   check_timing_model: typical: 1812 port checks compared, worst difference +89.77 ps at cand_valid hold
   check_timing_model: fast: 1812 port checks compared, worst difference +67.56 ps at cand_valid hold
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

The mean clock arrival of the ``core_clk`` registers is 511.1, 393.7 and 328.6 ps at SS, TT and FF in func (run 48: 520.9, 400.7 and 334.2 ps). ``read_spef`` leaves 907 drivers without parasitics in each corner's model session (run 48: 881); they were not listed. The supply pins are ``VDD_1`` to ``VDD_192`` and ``VSS_193`` to ``VSS_384``, as on run 48. ``make pin-tables`` wrote the pin tables again from run 55's final DEF, and they differ from run 48's only in their source line.

The self-tests of the view checks were run on these views at 07:10 UTC on 2027-01-01, after the build folder of the views' clone had outlived the clone: ``check_gds_layers --self-test`` on ``jird_mvre.gds``, ``check_abstract --self-test`` on both abstracts against run 55's final DEF, and ``check_timing_model --self-test`` at each corner with the arguments of ``make views``, its list of the corner's Liberty files pointed at the same platform copy in that build folder. Each caught its fault:

.. code-block:: text

   check_gds_layers: self-test PASS, the M8 shape was caught
   check_abstract: self-test PASS, all three faults were caught        (jird_mvre.lef)
   check_abstract: self-test PASS, all three faults were caught        (jird_mvre_overlap.lef)
   check_timing_model: self-test PASS, the moved arc of col_data[0] was caught     (slow)
   check_timing_model: self-test PASS, the moved arc of cand_ready was caught      (typical)
   check_timing_model: self-test PASS, the moved arc of cand_ready was caught      (fast)

Run 48
------

``make views NUM_CORES=4`` ran in a clone of commit 0b55c41 with its own build folder, on run 48's final results given as ``VIEWS_RESULTS``, from 16:20 to 16:49 UTC beside run 48's sign-off run. Both abstracts have 1,334 pins, as on run 47. The GDS layer check (0 shapes above M7), both abstracts (notch free) and the constraints of both modes pass, and the netlists and SPEF are written. The three timing models fail their port check for the cause given for run 44 below, with 787 of 1,812 port checks over 5 ps at SS, 550 at TT and 462 at FF:

.. code-block:: text

   check_timing_model: slow: 1812 port checks compared, worst difference +196.57 ps at cand_valid hold
   check_timing_model: slow: inputs setup  482 ports, model minus routed    -3.15 to   +25.37 ps, 142 over 5 ps
   check_timing_model: slow: outputs hold   424 ports, model minus routed   +12.12 to  +196.57 ps, 424 over 5 ps
   check_timing_model: typical: 1812 port checks compared, worst difference +154.10 ps at cand_valid hold
   check_timing_model: fast: 1812 port checks compared, worst difference +124.80 ps at cand_valid hold
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

The mean clock arrival of the ``core_clk`` registers is 520.9, 400.7 and 334.2 ps at SS, TT and FF over 28,334 registers in func. With ``scan_en`` free in the shift constraints, the shift mode now counts the same registers, with the same arrivals and reference pins as func. ``read_spef`` leaves 881 drivers without parasitics in each corner's model session (run 47: 817). The supply pins are ``VDD_1`` to ``VDD_192`` and ``VSS_193`` to ``VSS_384``, as on run 47. ``make pin-tables`` wrote the pin tables again from run 48's final DEF, and they differ from run 47's only in their source line. The self-tests of the checks were not run on these views.

Run 47
------

``make views NUM_CORES=2`` ran in run 47's clone (commit 97d947e) on its final database, from 23:55 to 00:18 beside its sign-off run. Run 47 differs from run 46 only in the power grid, whose M7 straps in the lower leg now stand at the left leg's 2.752 um pitch (run record *Supply grid of the lower leg*). Both abstracts therefore have 1,334 pins, 950 signal and 384 supply, where run 46's had 1,288. The GDS layer check (0 shapes above M7), both abstracts (notch free) and the constraints of both modes pass, and the netlists and SPEF are written. The three timing models fail their port check, for the cause given for run 44 below, with 803 of 1,812 port checks over 5 ps at SS, 499 at TT and 459 at FF:

.. code-block:: text

   check_abstract: .../jird_mvre.lef: macro jird_mvre, 1334 pins; DEF 1334 pins, notch 18517.8 um2
   check_abstract: M7: obstructions and 384 pin shapes cover the outline
   check_timing_model: slow: 1812 port checks compared, worst difference +242.87 ps at cand_valid hold
   check_timing_model: typical: 1812 port checks compared, worst difference +189.12 ps at cand_valid hold
   check_timing_model: fast: 1812 port checks compared, worst difference +157.79 ps at cand_valid hold
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

The mean clock arrival of the ``core_clk`` registers is 528.8, 406.6 and 339.0 ps at SS, TT and FF over 28,383 registers in func. The supply pins are ``VDD_1`` to ``VDD_192`` and ``VSS_193`` to ``VSS_384``, and ``read_spef`` leaves 817 drivers without parasitics in each corner's model session (run 46: 830, run 44: 751). The final netlist holds 28,519 scan flops, in chains of 1,892 flops (0 to 13), 1,891 (14) and 140 (15).

Run 47's sign-off reads FAIL. Hold misses by 0.3 to 2.5 ps on one path from a scan input at each corner, and the throughput goals stay open. The IR-drop check fails only on its pending row, because both rails now meet the limit, at 2.64% on ``VDD`` and 2.58% on ``VSS`` (run 44: 2.95% and 2.90%). The power on the workload is 192.5 mW at TT (run 44: 191.9 mW). Its lines, with the drop items from ``report.json``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1640 s
   PASS  electrical   13 of 13 items passed, 2016 s
   FAIL  slack        36 of 42 items passed, 2018 s
           fail hold/func/SS: -0.002526 ns (at least 0), scan_in[10] to neighbor_store/above_left_store/payload_inverted[4952]$_DFF_P_/SI; 1 of 58358 endpoints miss, by 0.002526 ns in all
   FAIL  ir           2 of 3 items passed, 2081 s
           fail pending/*: nothing fails under the pending row jird_mvre:ir: remove the row
   drop/VDD: 2.637 % (at most 3), 18.5 mV at clkbuf_9_283__f_core_clk_regs (145.206, 66.15)
   drop/VSS: 2.5791 % (at most 3), 18.1 mV at clkbuf_leaf_1668_core_clk_regs (139.482, 77.76)
   SIGNOFF FAIL jird_mvre (not signed off): 25 passed; failed: ir, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after the sign-off pass on scan shift (all 16 chains flushed), the four-state simulation, the layers above M7 and the SLVT share (0.35%). The clock tree check fails with a skew of 104.8 ps and an insertion of 626.5 ps at SS in func (run 44: 137.2 ps and 655.5 ps), and the utilization after routing is 59.9%, as on runs 45 and 46.

*Jird-MVRE integration notes* and their pin tables now carry run 47's figures, and the views of release 1.0 stay run 44's. The self-tests of the checks and the single-corner arrival sessions were not run on run 47.

Run 46
------

``make views NUM_CORES=2`` ran in run 46's clone (commit 66a99db) on its final database, beside the end of its sign-off run. The GDS layer check (0 shapes above M7), both abstracts (1,288 pins, notch free) and the constraints of both modes pass, and the netlists and SPEF are written. The three timing models fail their port check, for the cause given for run 44 below:

.. code-block:: text

   check_timing_model: slow: 1812 port checks compared, worst difference +210.34 ps at hyp_ready hold
   check_timing_model: typical: 1812 port checks compared, worst difference +159.67 ps at cand_valid hold
   check_timing_model: fast: 1812 port checks compared, worst difference +131.15 ps at cand_valid hold

The mean clock arrival of the ``core_clk`` registers is 519.0, 400.4 and 334.9 ps at SS, TT and FF over 28,383 registers in func. *Jird-MVRE integration notes* still carry run 44's figures, the views of release 1.0, and were not rebuilt from run 46.

Run 44
------

``make views NUM_CORES=2`` built the views on commit 0861c93, with ``VIEWS_RESULTS`` set to the results folder of run 44's clone. The view scripts and the ``views`` target are the same as when run 41's views were built (no commit since 9592872 changes ``scripts/``, and the Makefile changes since then touch only the ECO and ``make final``). Run 44 is one ``make signoff`` on a clean clone with an empty build folder. The clone was taken at commit d73095c, brought to commit 57f46b7 before the routed ECO, and its sign-off and the project's own checks were run again in the same clone at commit 0861c93, which changes only the README. The stages up to detailed routing repeat run 41 exactly, and the final database differs from run 41's by the routed ECO (286 buffers in 230 nets, the whole design routed again, 109 threshold swaps). The views read the ``6_final.*`` files in place, and ``jird_mvre.gds``, ``jird_mvre.spef`` and ``jird_mvre.v`` are byte for byte equal to ``6_final.gds``, ``6_final.spef`` and ``6_final.v``. The target took 37 minutes of wall time (06:53 to 07:30) at two threads, while run 44's sign-off ran beside it at eight. Every check ran, and the target stopped with an error because the timing-model comparison failed at all three corners, as on run 41:

.. code-block:: text

   check_gds_layers: 0 shapes above M7 in the whole hierarchy
   check_gds_layers: PASS
   check_abstract: /work/main/build/handoff/jird_mvre.lef: macro jird_mvre, 1288 pins; DEF 1288 pins, notch 18517.8 um2
   check_abstract: M7: obstructions and 338 pin shapes cover the outline
   check_abstract: PASS
   views: func core_clk slow: 28284 registers, mean arrival 529.6 ps, reference amvp_builder/collocated_distance[60]$_DFFE_PP_/CLK
   views: shift core_clk slow: 12745 registers, mean arrival 524.2 ps, reference merge_builder/delay_motion[144]$_DFF_P_/CLK
   check_timing_model: slow: 1812 port checks compared, worst difference +250.11 ps at cu_ready hold, report .../timing_model_slow.tsv
   check_timing_model: slow: inputs setup  482 ports, model minus routed   -10.40 to   +24.31 ps, 146 over 5 ps
   check_timing_model: slow: outputs hold   424 ports, model minus routed   +12.11 to  +250.11 ps, 424 over 5 ps
   check_timing_model: slow: FAIL
   check_timing_model: typical: FAIL
   check_timing_model: fast: FAIL
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

Checks on run 44
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Check
     - Result on run 44
     - Self-test
   * - ``check_gds_layers``
     - PASS, 0 shapes above M7 in the GDS with fill (38 layers in the top cell)
     - PASS, an added M8 box was caught
   * - ``check_abstract``, both abstracts
     - PASS. All 1,288 DEF pins (950 signal, 338 supply) are present, with 721 pin shapes on M4, 229 on M5 and 338 on M7. Obstructions and pins cover the L on every metal from M1 to M7, and nothing lies in the notch of 18,517.8 um2
     - PASS on both, a removed pin (``cand_data[0]``), an M8 shape and an obstruction in the notch were each caught
   * - ``check_timing_model``, SS, TT and FF
     - FAIL at every corner, 790 of 1,812 port checks over 5 ps at SS, 571 at TT and 481 at FF
     - PASS, a 20 ps move of the setup arc of ``col_data[0]`` (SS) and of ``cand_ready`` (TT, FF) was caught

Each self-test was run on run 44's views after ``make views`` (a script in the build folder calling each check with ``--self-test`` and the target's arguments), with the same faults as on runs 41 and 30, and each caught its fault.

The timing-model miss is still the one listed in signoff/pending as ``timing_model``, with the cause found on run 30. A Liberty output keeps one clock-to-output an edge, the latest, and ``write_timing_model`` has no option for the earliest, so hold at the outputs reads better in the model than in the routed block. Every end of the ranges lies within 4 ps of run 41's.

.. list-table:: Model minus routed slack of every port, run 44 (run 41 in parentheses)
   :header-rows: 1
   :widths: 16 18 10 18 10 18 10

   * - Ports compared (482 inputs, 424 outputs)
     - SS, model minus routed (ps)
     - SS, over 5 ps
     - TT (ps)
     - TT, over 5 ps
     - FF (ps)
     - FF, over 5 ps
   * - Inputs, setup
     - -10.4 to +24.3 (-8.5 to +23.7)
     - 146 (139)
     - -11.2 to +11.4 (-15.0 to +11.3)
     - 47 (60)
     - -7.7 to +6.0 (-10.4 to +6.1)
     - 20 (34)
   * - Inputs, hold
     - -18.8 to +5.2 (-19.0 to +6.6)
     - 172 (166)
     - -10.8 to +7.5 (-11.4 to +10.6)
     - 71 (76)
     - -6.1 to +8.8 (-6.2 to +10.6)
     - 17 (30)
   * - Outputs, setup
     - -14.5 to -0.2 (-15.1 to -0.2)
     - 48 (47)
     - -10.0 to -0.2 (-10.5 to -0.2)
     - 29 (29)
     - -7.0 to -0.1 (-7.4 to -0.1)
     - 20 (20)
   * - Outputs, hold
     - +12.1 to +250.1 (+12.3 to +246.7)
     - 424 (424)
     - +9.2 to +201.7 (+9.2 to +198.5)
     - 424 (424)
     - +7.4 to +170.3 (+7.4 to +167.8)
     - 424 (424)

The largest hold differences are again at ``cu_ready`` (250.1 ps at SS, 201.7 ps at TT, 170.3 ps at FF), ``cand_valid`` (236.9 ps at SS), ``rate_valid`` (209.9 ps) and ``hyp_ready`` (195.1 ps). At SS the data outputs read 25.0 to 37.0 ps better (``rate_data``) and 27.3 to 33.1 ps better (``cand_data``). For setup at SS the worst inputs are ``wb_data`` (up to 24.3 ps), ``hyp_data`` (17.4 ps) and ``cu_data`` (11.3 ps). The reports are ``build/handoff/checks/timing_model_CORNER.txt`` and ``.tsv``.

Clocks on run 44
~~~~~~~~~~~~~~~~

``scripts/write_mode_sdc.tcl`` measured the clock arrival at every register clock pin with the three corners loaded together, and chose these reference pins (``build/handoff/checks/clocks_func.tsv`` and ``clocks_shift.tsv``):

.. list-table:: Clock arrival at the registers and reference pins, run 44
   :header-rows: 1
   :widths: 9 11 10 24 46

   * - Mode
     - Clock
     - Registers
     - Mean arrival at SS, TT, FF (ps)
     - Reference pin
   * - func
     - ``core_clk``
     - 28,284
     - 529.6, 407.4, 339.9
     - ``amvp_builder/collocated_distance[60]$_DFFE_PP_/CLK``
   * - func, shift
     - ``ring_clk``
     - 146
     - 111.0, 81.3, 65.6
     - ``ring_node/answer_data[24]$_SDFFE_PP0P_/CLK``
   * - shift
     - ``core_clk``
     - 12,745
     - 524.2, 401.7, 333.9
     - ``merge_builder/delay_motion[144]$_DFF_P_/CLK``

The mean arrival of ``core_clk`` at SS is 529.6 ps against 529.2 ps on run 41, and the arrivals span 480.9 to 609.1 ps (run 41: 480.2 to 609.1 ps). The reference registers differ from run 41's, since the reference is the register nearest the mean arrival over the three corners, and the mean has moved.

A trial session, with a script kept in the build folder and not committed, ran the same measurement on run 44 in functional mode with only one corner loaded, once with the fast corner and once with the slow one. The earliest, mean and latest arrivals are those of the three-corner session:

.. list-table::
   :header-rows: 1
   :widths: 20 15 35 30

   * - Clock
     - Corner
     - Earliest, mean, latest (ps), one corner and three corners loaded
     - Reference register with one corner loaded
   * - ``core_clk``
     - FF
     - 314.5, 339.9, 402.4
     - The same
   * - ``core_clk``
     - SS
     - 480.9, 529.6, 609.1
     - ``neighbor_store/f2_b1_queued_motion[78]$_DFF_P_``
   * - ``ring_clk``
     - FF
     - 62.4, 65.6, 68.3
     - The same
   * - ``ring_clk``
     - SS
     - 108.2, 111.0, 113.4
     - ``ring_node/ring_out_data[1]$_DFFE_PP_``

Only the reference differs in the slow session, which is expected, since the reference is chosen over every corner loaded. The arrival measurement therefore does not take the slow delays for the fast corner, as a timing view written with several corners loaded can.

Other findings on run 44
~~~~~~~~~~~~~~~~~~~~~~~~

Run 44's final netlist passes sign-off's equivalence check and all 20 gate-level runs, where run 41's failed both because of its two joined scan nets. ``jird_mvre.v`` is byte for byte equal to ``6_final.v``, so the warning on run 41's views below does not apply to these, and they are the hand-off views of release 1.0. Run 44 itself is not signed off. Setup misses by 6.9 ps at SS on one of 58,162 endpoints, the enable of the clock gate of the above-left store's entry 54, slice 1. Hold is met (+3.6 ps at FF). At SS 64 pins in the neighbor stores are over the 320 ps slew limit, worst at that same enable (652.9 ps). Its sign-off lines (``make signoff`` at commit 0861c93):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 148 s
   PASS  gatesim      20 of 20 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  lvs          7 of 7 items passed, 1979 s
   OPEN  electrical   7 of 13 items passed, 2836 s
           fail slew/func/SS: 64 pins over; worst neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA 0.6529 ns (at most 0.32), ...
   OPEN  slack        41 of 42 items passed, 2843 s
           fail setup/func/SS: -0.006906 ns (at least 0), neighbor_store/diagonal_low[5]$_DFFE_PP_/QN to neighbor_store/above_left_store/g_entry[54].g_used.g_slice[1].gate/icg/ENA; 1 of 58162 endpoints miss, ...
   PASS  power        4 of 4 items passed, 4248 s
   PASS  ir           2 of 2 items passed, 5666 s
   SIGNOFF OPEN jird_mvre (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: chain 15 ring_clk   140 flops, scan_out     true
   check_scan_shift: PASS

Static IR drop is 2.95% (20.7 mV) on ``VDD`` and 2.90% (20.3 mV) on ``VSS`` in sign-off's ``ir/VDD.log`` and ``ir/VSS.log``, with 191.9 mW on the workload at TT. Both are estimates, because the SRAM power is assumed. The project's scan shift check flushes all 16 chains of run 44's final netlist. The clock tree's skew and insertion (137.2 ps and 655.5 ps at SS), the utilization after routing and the timing models' hold at the outputs are misses of the project's own checks, listed in signoff/pending with the rest.

``read_spef`` again leaves 751 drivers without parasitics in each corner's model session, as on run 41. OpenSTA warns 28 times in each mode session that seven RVT cells of the FF library lack arcs of the SS library (STA-1111), also as on run 41.

The abstract has the same 1,288 pins as run 41's, with the supply pins ``VDD_1`` to ``VDD_169`` and ``VSS_170`` to ``VSS_338``. ``make pin-tables`` wrote the pin tables of *Jird-MVRE integration notes* again from run 44's final DEF, and they differ from run 41's only in their source line.

Not run on run 44
~~~~~~~~~~~~~~~~~

- The comparison of the flow's extraction with sign-off's on sign-off's worst setup path was not repeated. The figures of run 41 (about 29 ps) and run 30 (about 40 ps) are the latest.
- No chip-level tool read the abstracts, and OpenROAD's LEF reader was not tried on them either.
- The LVS netlist was not run through LVS, and the resolved constraints were not read in a flat chip-level run.

Run 41
------

``make platform inputs`` and ``make views NUM_CORES=2 VIEWS_RESULTS=build/flow/results/asap7/jird_mvre/base`` built the views on commit 9592872, whose view scripts and Makefile are those of commit 0cde89c. Run 41 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 0cde89c. Its six ``6_final.*`` files were copied into the worktree's build folder once the finish stage had written the GDS, and their SHA-256 digests match the originals. The target took 34 minutes of wall time at two threads, while run 41's sign-off ran beside it at eight. Every check ran, and the target stopped with an error because the timing-model comparison failed at all three corners:

.. code-block:: text

   check_gds_layers: 0 shapes above M7 in the whole hierarchy
   check_gds_layers: PASS
   check_abstract: /work/wt/h41/build/handoff/jird_mvre.lef: macro jird_mvre, 1288 pins; DEF 1288 pins, notch 18517.8 um2
   check_abstract: M7: obstructions and 338 pin shapes cover the outline
   check_abstract: PASS
   views: func core_clk slow: 28284 registers, mean arrival 529.2 ps, reference predictor_table/sources[634]$_DFFE_PP_/CLK
   views: shift core_clk slow: 12745 registers, mean arrival 523.9 ps, reference merge_builder/update_motion[46]$_DFF_P_/CLK
   check_timing_model: slow: 1812 port checks compared, worst difference +246.74 ps at cu_ready hold, report .../timing_model_slow.tsv
   check_timing_model: slow: inputs setup  482 ports, model minus routed    -8.50 to   +23.66 ps, 139 over 5 ps
   check_timing_model: slow: outputs hold   424 ports, model minus routed   +12.26 to  +246.74 ps, 424 over 5 ps
   check_timing_model: slow: FAIL
   check_timing_model: typical: FAIL
   check_timing_model: fast: FAIL
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

Checks on run 41
~~~~~~~~~~~~~~~~

Each self-test was run again on run 41's views after ``make views``, with the same faults as on run 30, and each caught its fault.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Result on run 41
     - Self-test on run 41's views
   * - ``check_gds_layers``
     - PASS, 0 shapes above M7 in the GDS with fill (38 layers in the top cell)
     - PASS, an added M8 box was caught
   * - ``check_abstract``, both abstracts
     - PASS. All 1,288 DEF pins (950 signal, 338 supply) are present, with 721 pin shapes on M4, 229 on M5 and 338 on M7. Obstructions and pins cover the L on every metal from M1 to M7, and nothing lies in the notch of 18,517.8 um2
     - PASS on both, a removed pin (``cand_data[0]``), an M8 shape and an obstruction in the notch were each caught
   * - ``check_timing_model``, SS, TT and FF
     - FAIL at every corner, 776 of 1,812 port checks over 5 ps at SS, 589 at TT and 508 at FF
     - PASS, a 20 ps move of the setup arc of ``col_data[0]`` (SS) and of ``cand_ready`` (TT, FF) was caught

The timing-model miss is the one listed in signoff/pending as ``timing_model``. Its cause is unchanged from run 30. A Liberty output keeps only the latest clock-to-output of an edge, so hold at the outputs reads better in the model than in the routed block, most at the valid and ready outputs. Setup at the long input buses reads better too, because a scalar setup arc is taken with a sharp edge at the port.

.. list-table:: Model minus routed slack of every port, run 41 (run 30 in parentheses)
   :header-rows: 1
   :widths: 16 18 10 18 10 18 10

   * - Ports compared (482 inputs, 424 outputs)
     - SS, model minus routed (ps)
     - SS, over 5 ps
     - TT (ps)
     - TT, over 5 ps
     - FF (ps)
     - FF, over 5 ps
   * - Inputs, setup
     - -8.5 to +23.7 (+2.7 to +26.5)
     - 139 (182)
     - -15.0 to +11.3 (-6.7 to +11.5)
     - 60 (67)
     - -10.4 to +6.1 (-9.3 to +5.2)
     - 34 (23)
   * - Inputs, hold
     - -19.0 to +6.6 (-19.9 to +1.6)
     - 166 (203)
     - -11.4 to +10.6 (-10.7 to +5.5)
     - 76 (61)
     - -6.2 to +10.6 (-5.6 to +7.5)
     - 30 (8)
   * - Outputs, setup
     - -15.1 to -0.2 (-12.6 to -0.3)
     - 47 (82)
     - -10.5 to -0.2 (-8.4 to -0.2)
     - 29 (29)
     - -7.4 to -0.1 (-6.0 to -0.1)
     - 20 (2)
   * - Outputs, hold
     - +12.3 to +246.7 (+7.6 to +296.6)
     - 424 (424)
     - +9.2 to +198.5 (+5.5 to +232.9)
     - 424 (424)
     - +7.4 to +167.8 (+4.0 to +195.0)
     - 424 (422)

On run 41 the largest hold differences are at ``cu_ready`` (246.7 ps at SS, 198.5 ps at TT, 167.8 ps at FF), ``cand_valid`` (234.3 ps at SS), ``rate_valid`` (207.0 ps) and ``hyp_ready`` (195.1 ps). The data outputs read 25.0 to 37.8 ps better (``rate_data``) and 27.2 to 33.1 ps better (``cand_data``) at SS. For setup at SS the worst inputs are ``wb_data`` (up to 23.7 ps), ``hyp_data`` (19.4 ps) and ``cu_data`` (11.5 ps). The reports are ``build/handoff/checks/timing_model_CORNER.tsv``.

Clocks on run 41
~~~~~~~~~~~~~~~~

``scripts/write_mode_sdc.tcl`` measured the clock arrival at every register clock pin, with the three corners loaded together, and chose these reference pins:

.. list-table:: Clock arrival at the registers and reference pins, run 41
   :header-rows: 1
   :widths: 9 11 10 24 46

   * - Mode
     - Clock
     - Registers
     - Mean arrival at SS, TT, FF (ps)
     - Reference pin
   * - func
     - ``core_clk``
     - 28,284
     - 529.2, 407.0, 339.4
     - ``predictor_table/sources[634]$_DFFE_PP_/CLK``
   * - func, shift
     - ``ring_clk``
     - 146
     - 113.2, 82.7, 66.5
     - ``ring_node/ring_out_data[1]$_DFFE_PP_/CLK``
   * - shift
     - ``core_clk``
     - 12,745
     - 523.9, 401.4, 333.7
     - ``merge_builder/update_motion[46]$_DFF_P_/CLK``

The mean insertion of ``core_clk`` at SS grew from 394.5 ps on run 30 to 529.2 ps, and the arrivals span 480.2 to 609.1 ps against 309.9 to 588.4 ps on run 30.

Other findings on run 41
~~~~~~~~~~~~~~~~~~~~~~~~

Run 41's sign-off (``make signoff`` in its own clone, log lines below) finds that its final netlist does not implement the RTL. Equivalence against the synthesized netlist fails at two registers, and nine of the ten gate-level bench tests of the final netlist fail. The views inherit that netlist, since ``jird_mvre.v`` is byte for byte equal to ``6_final.v``. They are therefore not fit for hand-off until a run passes these checks. The cause was found after these views were built: scan port buffering left the chain's last net of chains 5 and 8 with the port's name, which the Verilog writer takes for the port (run record *Run 41: SLVT in the database and a second repair round after global routing*). The finish stage names the port nets since commit 4031a27, and the views are to be built again from a run that has it. The power and IR-drop checks could not run for the same reason. The project's scan shift check on the same netlist fails on chains 5 and 8 (``scan_out`` never repeats ``scan_in``), where sign-off's structure check finds drivers that can fight on ``scan_out[5]`` and ``scan_out[8]``.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 538 s
           fail registers: 2 of 28430 registers' next states differ from the synthesised netlist: merge_builder.history_motion[328], neighbor_store.f2_b2_motion[18]
   FAIL  gatesim      11 of 20 items passed, 930 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 94 mismatches, ...
   ERROR power        0 of 1 items passed, 1238 s
   ERROR ir           0 of 1 items passed, 1238 s
   scan_shift: chain  5 BROKEN, scan_out[5] never repeats scan_in[5]
   scan_shift: chain  8 BROKEN, scan_out[8] never repeats scan_in[8]

``read_spef`` leaves 751 drivers without parasitics in every corner's session (run 30: 2,411). Which drivers they are, and why there are fewer, was not traced.

The supply pins are ``VDD_1`` to ``VDD_169`` and ``VSS_170`` to ``VSS_338`` (run 30: 335 pins), and the LVS netlist joins all 338 to their nets. The straps along the west, east and notch west edges stand 0.27 to 3.8 um inside the edge.

A trial session, with a script kept in the build folder and not committed, timed sign-off's worst setup path of run 41 at SS on the flow's extraction, with the functional constraints and their derates. It reads -81.2 ps where sign-off reads -52.2 ps on the same path (``neighbor_store/load_returning$_SDFF_PP0_`` to the enable of ``neighbor_store/above_left_store/g_entry[20].g_used.g_slice[1].gate/icg``). The data arrive 34.4 ps later on the flow's extraction and the capture clock 5.7 ps later, so the views stay pessimistic against sign-off, by about 29 ps here against 40 ps on run 30. Where the two extractions differ was not traced.

.. code-block:: text

   flow extraction:  1368.6904 ^ .../g_slice[1].gate/icg/CLK   1370.5117 data arrival time   -81.2063 slack (VIOLATED)
   sign-off:            1.3630 ^ .../g_slice[1].gate/icg/CLK      1.3361 data arrival time    -0.0522 slack (VIOLATED)

OpenSTA again warns 28 times in each mode session that seven RVT cells of the FF library lack arcs of the SS library (STA-1111).

The self-tests of ``check_gds_layers``, ``check_abstract`` and ``check_timing_model`` leave their faulty copies in ``/tmp`` (283 MB for the GDS copy). They were removed by hand, and the scripts were not changed.

Not run on run 41
~~~~~~~~~~~~~~~~~

- No chip-level tool read the abstracts, and OpenROAD's LEF reader was not tried on them either.
- The LVS netlist was not run through LVS, and the resolved constraints were not read in a flat chip-level run.

Run 30
------

``make views NUM_CORES=2`` built the hand-off views from run 30's final results (S = 270.54 um), copied into the worktree's build folder, on commit 09ff12c. It took 24 minutes of wall time on a machine shared with other runs. The views and the reports of their checks are in ``build/handoff/`` and ``build/handoff/checks/``, which are not committed. Every check ran, and the target ended with exit status 2 because the timing-model comparison failed at all three corners:

.. code-block:: text

   check_gds_layers: 0 shapes above M7 in the whole hierarchy
   check_gds_layers: PASS
   check_abstract: M7: obstructions and 335 pin shapes cover the outline
   check_abstract: PASS
   views: func core_clk slow: 28473 registers, mean arrival 394.5 ps, reference neighbor_store/above_left_store/payload_inverted[4237]$_DFF_P_/CLK
   views: shift core_clk slow: 12750 registers, mean arrival 394.8 ps, reference amvp_builder/buffer[1230]$_DFFE_PP_/CLK
   check_timing_model: slow: 1812 port checks compared, worst difference +296.60 ps at cand_valid hold, report .../timing_model_slow.tsv
   check_timing_model: slow: inputs setup  482 ports, model minus routed    +2.67 to   +26.54 ps, 182 over 5 ps
   check_timing_model: slow: outputs hold   424 ports, model minus routed    +7.62 to  +296.60 ps, 424 over 5 ps
   check_timing_model: slow: FAIL
   check_timing_model: typical: FAIL
   check_timing_model: fast: FAIL
   views: failed checks: timing_model_slow timing_model_typical timing_model_fast

Before and after
~~~~~~~~~~~~~~~~

Before this change the ``views`` target ran the whole flow first, wrote one abstract with ``write_abstract_lef -bloat_occupied_layers`` and the timing views of two corners, and copied the rest. It had been tried only on a database after the clock tree. The stock abstract of run 30, written in a trial session, obstructed the whole 270.54 x 270.54 um bounding box on every layer from the threshold-voltage layers to M7, the notch included.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Before
     - Now
   * - Input
     - ``make final`` first, then the views
     - The final results as they stand (``VIEWS_RESULTS`` may name another run's), never the flow
   * - Abstract
     - Bounding box obstructed on 17 layers, notch included
     - The L obstructed on M1 to M7 less the pin shapes, notch free, and a second file with the outline on the OVERLAP layer
   * - Timing models
     - SS and FF, from the functional SDC with its derates and port drivers, then ``set_drive 0`` on every input
     - SS, TT and FF, one session a corner, without port drivers and derates, supply pins left out
   * - Netlists
     - ``6_final.v`` copied
     - ``jird_mvre.v`` without supplies and physical cells (equal to ``6_final.v``), and ``jird_mvre_lvs.v`` with both, its supply ports joined to their nets
   * - Constraints
     - ``constraints/*.sdc`` copied, with ``at_mean_arrival``
     - ``jird_mvre_func.sdc`` and ``jird_mvre_shift.sdc`` with a register clock pin as reference
   * - Checks
     - None
     - Shapes above M7 in the GDS, abstract against the DEF, each model against the routed timing

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Result on run 30
     - Bad input seen to fail
   * - ``check_gds_layers``
     - PASS, 0 shapes above M7 in the GDS with fill
     - An added M8 box (runs/, *Project checks: failure demonstrations*)
   * - ``check_abstract``, both abstracts
     - PASS. All 1,285 DEF pins (950 signal, 335 supply) are present on their layer, edge and shape, obstructions and pins cover the L on every metal from M1 to M7, nothing lies in the notch, and no layer above M7 is named
     - A removed pin, an M8 shape and an obstruction in the notch, each caught (below)
   * - ``check_timing_model``, SS, TT and FF
     - FAIL at every corner (below)
     - One input's setup arc moved by 20 ps in a copy, caught at every corner (below)

The self-tests were run on these views after ``make views``. The abstract check's ran on both abstracts with the same result, and the model check's moves the setup of the first input that agrees within the limit:

.. code-block:: text

   check_abstract: self-test, pin removed: 2 failures, first: pin cand_data[0] is missing
   check_abstract: self-test, M8 shape: 2 failures, first: layer M8 is used in the LEF, which allows only M1 to M7, their vias and OVERLAP
   check_abstract: self-test, obstruction in the notch: 1 failures, first: M5 obstruction of 100.000 um2 lies outside the outline, 100.000 um2 of it in the notch
   check_abstract: self-test PASS, all three faults were caught
   check_timing_model: self-test, rise and fall setup of col_data[0] moved by 20 ps in /tmp/.../jird_mvre_slow.lib
   check_timing_model: self-test PASS, the moved arc of col_data[0] was caught
   check_timing_model: self-test, rise and fall setup of cand_ready moved by 20 ps in /tmp/.../jird_mvre_typical.lib
   check_timing_model: self-test PASS, the moved arc of cand_ready was caught
   check_timing_model: self-test, rise and fall setup of cand_ready moved by 20 ps in /tmp/.../jird_mvre_fast.lib
   check_timing_model: self-test PASS, the moved arc of cand_ready was caught

Timing models against the routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model was timed in a wrapper with the same boundary constraints as the routed database (delays from the clock port, ``BUFx2_ASAP7_75t_R`` on every data input, 5 fF on every output, no derate) and the worst slack of every port was compared. The limit is 5 ps. The two resets are reported but not judged, because they are bounded by a maximum delay that ignores the clock latency, which the model turns into a setup arc. The 84 remaining checks of the 1,900 (the reserved inputs, the clocks, and ``scan_en`` and ``scan_mode``, which are held low) are unconstrained in both. The report of each corner is ``build/handoff/checks/timing_model_CORNER.tsv``.

.. list-table:: Model minus routed slack of every port, run 30
   :header-rows: 1
   :widths: 16 16 12 16 12 16 12

   * - Ports compared (482 inputs, 424 outputs)
     - SS, model minus routed (ps)
     - SS, over 5 ps
     - TT (ps)
     - TT, over 5 ps
     - FF (ps)
     - FF, over 5 ps
   * - Inputs, setup
     - +2.7 to +26.5
     - 182
     - -6.7 to +11.5
     - 67
     - -9.3 to +5.2
     - 23
   * - Inputs, hold
     - -19.9 to +1.6
     - 203
     - -10.7 to +5.5
     - 61
     - -5.6 to +7.5
     - 8
   * - Outputs, setup
     - -12.6 to -0.3
     - 82
     - -8.4 to -0.2
     - 29
     - -6.0 to -0.1
     - 2
   * - Outputs, hold
     - +7.6 to +296.6
     - 424
     - +5.5 to +232.9
     - 424
     - +4.0 to +195.0
     - 422

The largest differences are at the valid and ready outputs for hold (``cand_valid`` 296.6 ps at SS, ``hyp_ready`` 232.9 ps at TT and 195.0 ps at FF), and at the write-back and CU request inputs for setup at SS (``wb_data`` up to 26.5 ps, ``cu_data`` up to 22.9 ps).

Two earlier trials on the same database show where two larger differences came from. With the functional constraints' derates in both the model and the routed timing, the model read 18 to 48 ps better than the routed block for setup at every single-bit input at SS (the bus bits were not compared in that trial), likely because an arc cannot hold the early clock latency that the derated check takes, and this was not traced further. With the derates removed but the port drivers still set while the model was written, the model read up to 110 ps worse for setup and up to 85 ps better for hold at the inputs, because the driver's delay was counted in the arc and again at the top. Both were removed, which brought the inputs to the figures above. What is left has two causes in the model format, neither of which the project can mend in ``write_timing_model``:

- The setup and hold arcs are scalars, taken with a sharp edge at the port. A driver's slower edge on the long input nets (write-back, CU requests) is missing, so setup at those inputs reads up to 27 ps too good at SS.
- An output keeps one clock-to-output an edge, the latest. On the data outputs the earliest path is about 21 ps shorter, and on the valid and ready outputs, which also have a short path from the reset masks, up to 297 ps shorter. Hold at the block's outputs from the model is too good by that much.

The integration notes tell the chip to time those paths flat, with the netlist and the SPEF. The failure stays in as a listed miss.

Other findings
~~~~~~~~~~~~~~

The flow's extraction reads about 40 ps slower than sign-off's own on the worst register path at SS (-158.1 ps against -118.5 ps on the path from ``neighbor_store/above_left_store/read_select[27]`` to ``neighbor_store/f2_b2_motion[48]``, from a trial session with the functional constraints). The views use the flow's extraction, so they are pessimistic against sign-off by about that much. Where the two extractions differ was not traced.

The supply straps along the west, east and notch west edges stand 0.27 to 3.9 um inside the edge, so the chip's ring cannot abut them, and the inner strap of each pair can be reached only at its ends. The integration notes say how to connect them. The floorplan's supply-pin script places them, and it was not changed here.

The kit's technology LEF has its OVERLAP layer commented out. With the abstract that carries the OVERLAP outline, OpenROAD warns (ODB-0176) and drops every obstruction of the macro, so the default abstract has no OVERLAP shape. Note also that an OVERLAP shape in LEF marks the area of a rectilinear block, not its cut-out, so the specification's fallback of an OVERLAP shape over the notch would mark the notch as the block.

``read_spef`` leaves 2,411 drivers without parasitics. They are the reserved and unread inputs, unused memory outputs and the clock tree's dummy loads, which drive nothing.

With the three corners loaded together for the mode constraints, OpenSTA warns 28 times that seven RVT cells of the FF library (XOR2, XNOR2 and HAxp5, from the kit's 2025 release of those cells) lack arcs that the SS library's cells have (STA-1111). The reference register is chosen over the clock tree, which holds none of these cells. The single-corner sessions of the models load one library set and do not meet this.

Not run
~~~~~~~

- The views were not built on the database at S = 272.16 um, which did not exist then. Every figure in this section is run 30's.
- No chip-level tool read the abstracts, except OpenROAD's LEF reader in a trial session (1,285 terms and 1,320 obstruction boxes from ``jird_mvre.lef`` with the reduced-stack technology LEF, and 1,322 from ``jird_mvre_overlap.lef`` with a copy of it that defines OVERLAP, not committed).
- The LVS netlist was not run through LVS, and the simulation netlist was not simulated. It is byte for byte equal to ``6_final.v``, which sign-off simulated and proved equal.
- The resolved constraints were not read in a flat chip-level run.
- The resolved shift-mode constraints were written but not read back in any session.
