Project checks: failure demonstrations
======================================

The project checks what ``signoff`` does not judge itself: the scan chains, the control outputs after reset, the core reset's crossing into the ring node, the layers above M7, the SLVT share and the clock tree's skew, insertion and slew. Each script exits non-zero on a failure, and also when it cannot run (a missing file, tool or report line). Each one was seen to fail once on a bad input that the script builds itself with ``--self-test``. In that mode the script exits 0 only if the bad input was caught.

When these runs were made, the block had no routed database. The layout checks were therefore run on two small designs placed and routed with the stock ASAP7 platform under ``build/own`` and not committed: a two-clock test block with the block's scan and clock ports (387 scan flops, one clock gate, three synchronizers, chains stitched by ``flow/scan_stitch.tcl``), and the flow's example design ``gcd``. The four-state check was run on the block's RTL.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
   * - Scan shift
     - ``scripts/check_scan_shift NETLIST --model macros/fakeregfile_128x64.v``
     - final netlist
   * - Four-state reset
     - ``python3 scripts/check_four_state``
     - RTL listed in ``design.json``
   * - Core reset crossing
     - ``python3 scripts/check_reset_crossings``
     - ``ring_node``, ``config_regs``, ``reset_sync`` and ``sync_cell`` under ``rtl/``, or under ``--rtl FOLDER``
   * - Layers above M7
     - ``$PYTHON_EXE scripts/check_gds_layers GDS``
     - final GDS
   * - SLVT share
     - ``python3 scripts/check_vt_share DEF``
     - final DEF or netlist
   * - Clock tree
     - ``scripts/check_clock_tree ODB --spef SPEF``
     - routed database, ``constraints/func.sdc`` and ``constraints/shift.sdc``

Set ``PLATFORM_DIR`` to the reduced-stack platform copy for the scan and clock checks, so that they read the Liberty files that the flow used. Add ``--self-test`` to any command to repeat its demonstration.

Scan shift
----------

The bad input is a copy of the netlist in which the first ``SI`` pin is tied low. Chain 1 never repeats its input, so the check fails:

.. code-block:: text

   check_scan_shift: self-test, first SI pin tied low in a copy:
   13604:    .SI(1'b0));
   scan_shift: chain  0 core_clk    22 flops, scan_out     true
   scan_shift: chain  1 BROKEN, scan_out[1] never repeats scan_in[1]
   scan_shift: chain 15 ring_clk    65 flops, scan_out inverted
   scan_shift: FAIL
   check_scan_shift: self-test PASS, the broken chain was caught

On the intact netlist every chain passes, chains 0 to 6 with 22 flops and chains 7 to 14 with 21. Because an SDFH flop has only ``QN``, each stage inverts, so ``scan_out`` is the inverse of ``scan_in`` when a chain has an odd length. The check expects exactly that. The core chains are shifted with ``ring_clk`` stopped and chain 15 with ``core_clk`` stopped, so a flop on the wrong clock breaks its chain. The lengths must differ by at most one flop and add up to the netlist's scan flop count. On a larger version of the test block (10,179 scan flops, about 100,000 instances) the check took 72 s.

Four-state reset
----------------

The bad input is the block's elaborated RTL, every file under ``rtl/`` included, with the synchronous reset of the register behind ``cand_valid`` tied inactive. During the check every input valid and ready is held low and data inputs are random. Both resets are held for 60 ns (6 ``ring_clk`` cycles), which covers the longer of their minimum low times.

.. code-block:: text

   check_four_state: self-test, reset of register cand_valid (behind cand_valid) removed in a copy
   check_four_state: checking 8 outputs: cand_valid col_ready cu_ready hyp_ready rate_valid ring_in_ready ring_out_valid wb_ready
   four_state: both resets held for 60.0 ns, checking from now
   four_state: 60.00 ns cand_valid = x
   four_state: FAIL, 349 unknown values
   check_four_state: self-test PASS, the missing reset was caught

The intact RTL passes when every file under ``rtl/`` is given. With the file list in ``design.json`` as it stood, elaboration fails, because 17 units (``reset_sync``, ``cu_intake`` and others) are not listed. That failure stands until ``design.json`` lists them.

Core reset crossing
-------------------

The check simulates ``ring_node``, ``config_regs``, both ``reset_sync`` instances and their ``sync_cell`` flops with Icarus, wired as in the top, around ``scripts/reset_crossings_tb.sv``. Each trial sends one access through the ring, a write of ``POC`` and a read of ``CONTROL`` in turn, and holds ``core_rst_n`` low for 50 ns, the specification's minimum, from an offset after the access. The offsets run from 0.1 ns to 34.4 ns in 0.7 ns steps after the last flit is taken, and from 0.05 ns to 1.95 ns in 0.1 ns steps after the ring node's request rises, so the fall lands at many phases of ``ring_clk`` and ``core_clk``. The 180 trials take about 1.5 s, and ``make ci`` runs the check (``make check-reset-crossings``). It fails when:

- the core-in-reset level that the ring node's logic reads (``core_in_reset``) changes outside the time step of a ``ring_clk`` rising edge,
- an access that the reset meets in ``OWN_COLLECT``, in ``OWN_ISSUE`` or in ``OWN_WAIT`` before the core acknowledges it is answered without the error flag, or an error response carries data,
- after the reset, ``POC`` and ``CONTROL`` do not read their reset values, a new write of ``POC`` is not read back, or any response takes more than 100 ``ring_clk`` cycles,
- the sweep misses one of those three states or an access that the core had acknowledged before the reset.

Note that an RTL simulation gives every flop one value at an edge, so it cannot show the ring node's state, request and answer registers taking the level at different edges. The first condition catches the cause instead, a level that changes between edges and reaches those flops over paths of unequal delay.

The self-test breaks ``ring_node`` in two copies. In the first, ``core_in_reset`` is taken straight from the synchronizer output again. In the second, the answer registers ignore the core reset in the wait state and keep the previous answer, which is how the late answer registers show at the ring. Both copies must fail, the first on the level and the second on the answers:

.. code-block:: text

   check_reset_crossings: self-test, core_in_reset taken from core_running: assign core_in_reset = ~core_running;
   reset_crossings: 360 changes of core_in_reset, reset met 30 accesses in COLLECT, 28 in ISSUE and 55 in WAIT with the request high, 67 after the core acknowledged
   reset_crossings: FAIL, 180 errors (180 on the core-in-reset level, 0 on the answers)
   check_reset_crossings: self-test, the answer registers ignore the core reset in the wait state: if (acknowledge_sync) begin
   reset_crossings: 428.300 ns trial 0, write of POC: access met by the core reset in state COLLECT answered without error (c003 4a4d5652)
   reset_crossings: FAIL, 165 errors (0 on the core-in-reset level, 165 on the answers)
   check_reset_crossings: self-test PASS, the level between edges and the stale answer were caught

These lines come from the self-test on a scratch copy of commit 771a9f1 with the ``rtl/`` folder of commit f8ce5ed, which passes the level through two plain ``ring_clk`` stages. On 2026-12-28 the check itself passed on that copy (1.5 s) and failed on the RTL of commit 771a9f1, whose ``core_in_reset`` is the synchronizer output. Every trial there gave the level change, and no answer was wrong:

.. code-block:: text

   reset_crossings: 358.400 ns core_in_reset changed to 1 between ring_clk edges, 0.100 ns after the last rising edge
   reset_crossings: FAIL, 180 errors (180 on the core-in-reset level, 0 on the answers)
   check_reset_crossings: FAIL

The self-test passed on both.

Layers above M7
---------------

The layer numbers come from the stock platform's ``KLayout/asap7.lyp``, because the reduced-stack copy drops the layers that this check looks for. M8, M9, V7, V8 and V9 are forbidden, and any layer that the map does not name fails the check. The bad input is a copy of the GDS with one M8 box in the top cell:

.. code-block:: text

   check_gds_layers: layers above M7 by /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp: M8 (80), M9 (90), V7 (75), V8 (85), V9 (95)
   check_gds_layers: M8 (80/0) has 1 shapes
   check_gds_layers: 1 shapes above M7 in the whole hierarchy
   check_gds_layers: self-test PASS, the M8 shape was caught

SLVT share
----------

Fill, tap and decap cells and the memories are excluded from the count. Every other standard cell counts, clock buffers and tie cells included. The bad input is a copy of the DEF with every RVT and LVT master renamed to its SLVT twin:

.. code-block:: text

   check_vt_share: SLVT 376 of 376 standard cells = 100.00% (limit 25%)
   check_vt_share: self-test PASS, the SLVT excess was caught

The test block, synthesized with SLVT allowed, also fails without a self-test:

.. code-block:: text

   check_vt_share: SLVT 1716 of 3944 standard cells = 43.51% (limit 25%)
   check_vt_share: FAIL

Clock tree
----------

One OpenROAD session is run for each mode and corner (SS, TT, FF). Skew is the spread of late rising arrivals over the register clock pins of each clock, and insertion is the latest of them, both with the SDC's derates. They are judged at SS and FF in the first mode (``func``), against 40 ps and 300 ps. The slew at every pin that carries a clock is judged against the SDC's ``set_max_transition -clock_path`` value in every mode and corner. A database without routed wires fails. The self-test lowers all three limits to 1 ps:

.. code-block:: text

   clock_tree: func  SS core_clk   326 sinks  insertion  214.2 ps (acc[244]$_SDFF_PN0_/CLK)  earliest  203.5 ps (stage1[28]$_SDFF_PN0_/CLK)  skew  10.6 ps
   clock_tree: func SS core_clk skew 10.6 ps over 1 ps
   clock_tree: func SS core_clk insertion 214.2 ps over 1 ps
   clock_tree: func  SS   527 clock-tree pins against {core_clk 1 ring_clk 1}, worst slew 50.1 ps (clkbuf_leaf_9_gclk/A), 526 over
   check_clock_tree: self-test PASS, the lowered limits were caught

Layout maps
-----------

``scripts/drc_map`` (``make drc-map``) and ``scripts/density_map.tcl`` (``make density-map``) are reports rather than checks, but they read files that may be cut short, so they fail instead of printing a short map. ``drc_map`` fails on a missing report, on a line that is neither a violation type, its sources nor its box, and when the boxes it mapped differ from the violations it read. A copy of run 27's report with one box line cut to ``bbox = (1.0, 2.0) - garbage`` gives:

.. code-block:: text

   drc_map: FAIL: line 21: unreadable box: bbox = (1.0, 2.0) - garbage

``density_map.tcl`` fails on a database without placed standard cells. Run 27's synthesized database gives:

.. code-block:: text

   density_map: FAIL: no placed standard cell in .../1_synth.odb

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
   * - Scan shift
     - PASS, 16 chains
     - FAIL, chain 1 broken
   * - Four-state reset
     - PASS on the block's RTL
     - FAIL, ``cand_valid`` unknown from 60 ns on
   * - Core reset crossing
     - PASS with the RTL of commit f8ce5ed, FAIL on the RTL of commit 771a9f1 (180 level changes between edges)
     - FAIL on both copies
   * - Layers above M7
     - PASS, 0 shapes
     - FAIL, 1 shape on M8
   * - SLVT share
     - PASS, 0.00% (``gcd``)
     - FAIL, 100.00%
   * - Clock tree
     - PASS, skew 10.6 ps and insertion 214.2 ps at SS
     - FAIL at 1 ps limits

Not checked
-----------

The demonstrations above were made on the test block and ``gcd``. The checks first ran on the block's own final layout in run 27, with the results in runs/first_layout.rst. The stitch script was also run on an early placed database of the flow, built before the RTL was complete, and the shift check then passed with 15 chains of 58 or 59 flops and a ring chain of 17.

The reset crossing check covers the one synchronizer whose clear comes from the other domain's reset, ``core_reset_synchronizer`` in ``ring_node``. The request and acknowledge synchronizers and the release synchronizers in ``reset_sync`` are cleared by their own domain's reset pin. The same reset clears the logic that reads them a few edges later, so a split at the first edge after the pin falls does not last. The port masks that ``reset_sync`` drives are judged at the ports by the testbench, which fails any valid or ready that changes between rising edges of its own clock. The check drives no ring reset and no pass-through traffic.

In ``shift`` mode the clock gates' test enable is held at 1 by case analysis, and OpenSTA then passes no rising edge through them. The registers behind the gates are left out of that mode's skew figures, and the count is printed. Their slew is still read.

Clock-pin slew at TT is not in this script, because the ``clocks`` check of ``signoff`` judges it against 60 ps.
