Jird-MVRE integration notes
===========================

You place ``jird_mvre`` as a hard block twice in the SoC, once in each encoder core. It is an L-shaped partition on ASAP7 with the metal stack cut to M7. Inside its outline it uses every layer from M1 to M7, so nothing of the chip can be routed over it, and it takes its supplies on M7 at its boundary from the chip's M7 ring. The northeast quarter of its bounding box is the notch, where the motion-estimation search-window array is placed. The function, units and floorplan are described in *Jird-MVRE specification*, and the ports, beats, registers and resets in *Jird-MVRE interface*.

The hand-off views of release 1.0 are those of run 44, one ``make signoff`` from a clean clone with the routed ECO. Run 44 is not signed off, because setup misses by 6.9 ps at SS on one endpoint and 64 pins are over the slew limit at SS.

The figures in these notes come from run 55, the layout of main, at a die side of S = 272.16 um, unless a figure names another run. Run 55 is one ``make signoff`` from a clean clone of commit 06f3acd with an empty build folder; the commits after it change only the testbench and the documents. Its RTL carries the candidate-list and reset-crossing change of review rows R45 to R51 and the temporal scalers' reading of a stored 131071 as 131072 (review row R45), and its shift constraints leave ``scan_en`` free with ``scan_mode`` held at 1. Main's power grid gives the lower leg's M7 straps the left leg's pitch of 2.752 um, so the block has 384 supply pins, where the views of release 1.0 have 338 (run record *Supply grid of the lower leg*). The sign-off of run 55 was cut short and run again, as the whole ``make signoff``, in a new clone of the same commit on the same build folder. That second run rebuilt no stage of the database and streamed the GDS again from the same final DEF.

Run 55 reads SIGNOFF OPEN and is not signed off. Its final netlist passes sign-off's equivalence check and all 22 gate-level runs. Setup and hold are met at every corner in both modes (setup +19.2 ps at SS, hold +8.4 ps at FF), no pin is over the slew limit, and LVS, DRC, routing and the static IR drop pass. One sign-off check stays open: the throughput goals miss, with a hypothesis rate of 99.4% against 100% and a merge list every 3.01 cycles against 3.0.

The project's own checks for scan shift, four-state outputs, GDS layers and SLVT share (0.29%) pass on run 55. The clock tree check fails on skew and insertion (see Clocks_) and on 213 tree pins over its 60 ps slew limit at SS, and the utilization after routing is 60.2% against 52% plus 5 points, so ``make signoff`` ends with an error after the sign-off. In the views, the timing models fail their port check at all three corners (see `Timing models`_). signoff/pending lists these misses. The figures that rest on the typical-only SRAM views are estimates.

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/handoff/``. It never starts the flow. It reads ``6_final.*`` in the flow's results folder, or in the folder given as ``VIEWS_RESULTS``, and stops if one of them is missing. Give it ``NUM_CORES`` to set the threads of each OpenROAD session. On run 48 it took 29 minutes at four threads, beside run 48's sign-off; on run 55 it took 40 minutes at four threads, beside run 55's first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - View
     - File in ``build/handoff/``
     - Made by
   * - GDS with fill, streamed with the platform's layer map
     - ``jird_mvre.gds``
     - The flow's finish stage, checked by ``scripts/check_gds_layers`` for shapes above M7
   * - Abstract
     - ``jird_mvre.lef``, and ``jird_mvre_overlap.lef`` with the outline on the OVERLAP layer
     - ``scripts/write_abstract`` from the final DEF, checked by ``scripts/check_abstract``
   * - Timing model at SS, TT and FF
     - ``jird_mvre_slow.lib``, ``jird_mvre_typical.lib``, ``jird_mvre_fast.lib``
     - ``write_timing_model`` in ``scripts/write_views.tcl``, one OpenROAD session a corner, checked by ``scripts/check_timing_model``
   * - Netlist for simulation and equivalence
     - ``jird_mvre.v``
     - ``write_verilog`` without supplies and without physical cells (fill, decap, tap)
   * - Netlist for LVS
     - ``jird_mvre_lvs.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - Parasitics
     - ``jird_mvre.spef``
     - The flow's extraction of the routed database (one extraction for SS, TT and FF, see below)
   * - Constraints, functional mode and scan shift
     - ``jird_mvre_func.sdc``, ``jird_mvre_shift.sdc``
     - ``scripts/write_mode_sdc.tcl`` from ``constraints/func.sdc`` and ``constraints/shift.sdc``, with the clock reference resolved
   * - Pin list
     - ``jird_mvre_pins.csv``
     - ``scripts/pin_tables`` from the final DEF
   * - Pin order and reduced-stack setup
     - ``pin_order.cfg``, ``reduced_stack.py``
     - Copies of ``flow/pin_order.cfg`` and ``flow/reduced_stack.py``

The reports of the checks are written to ``build/handoff/checks/``. Every check runs even when an earlier one fails, and ``make views`` fails at the end if any of them did. Each check has a ``--self-test`` that shows it failing on a bad input. Each self-test was run on run 44's views and caught its fault. The self-tests were run again on run 55's views, and each caught its fault (run record *Hand-off views*, *Run 55*).

Reduced-stack setup
~~~~~~~~~~~~~~~~~~~

The block is built on a copy of the installed ASAP7 platform from which M8, M9, V7 and V8 are removed. ``flow/reduced_stack.py`` makes that copy:

.. code-block:: text

   make platform
   python3 flow/reduced_stack.py --out DIR [--kit PLATFORM_DIR]

``--kit`` defaults to ``$FLOW_HOME/platforms/asap7``. The script links every file of the kit into ``DIR`` and writes edited copies of six of them. It removes V7, M8, V8, M9, V9 and Pad with their vias and via rules from the technology LEF, the via resistances of V7 and V8 from ``setRC.tcl`` (the kit gives M8 and M9 no layer RC), every extraction table of metals 8 to 10 and every table with a neighbour above M7 from ``rcx_patterns.rules``, the tracks of M8, M9 and Pad from ``make_tracks.tcl``, and the layer map entries, connections and display entries of those layers from the KLayout files. The flow's own routing-layer range stops at M7 (``MAX_ROUTING_LAYER``). The DRC and LVS decks are linked unchanged. A second run compares a digest of the kit files and the script and returns at once when nothing has changed. Use the same copy for the chip, so that the block's and the chip's layer tables agree.

The setup is checked three times. The script stops if an edited file still names a removed layer. ``scripts/check_gds_layers`` counts the shapes above M7 in the final GDS against the stock platform's layer table and fails on any (0 in run 55). ``scripts/check_abstract`` fails on any layer above M7 in the abstract.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the block at SS, TT and FF. ASAP7 has one set of extraction rules, so one extraction serves all three corners, and ``jird_mvre.spef`` is that extraction. Note that sign-off extracts the layout again with the stock rules and its own via resistances. On run 41 the flow's extraction reads about 29 ps slower on sign-off's worst setup path at SS (-81.2 ps against sign-off's -52.2 ps, from ``neighbor_store/load_returning`` to the enable of a clock gate in the above-left store), so the views are pessimistic against sign-off by about that much. The comparison was not repeated on a later run. On run 55, 907 drivers have no parasitics in the SPEF. They were not listed. The 2,411 such drivers of run 30 were listed, and they drove nothing (unread inputs, unused memory outputs and the tree's dummy loads).

Timing models
~~~~~~~~~~~~~

Each model is written with one corner loaded, because with several corners in one session the fast model takes the slow clock-to-output and hides hold misses at the top. It is written from the functional constraints with ``scan_en`` and ``scan_mode`` held low, and with two changes to them:

- No port has a driving cell, because ``write_timing_model`` counts a port's driver into every arc of the port, and your own driver would be counted a second time.
- No derate is set, because a model arc holds one delay for early and late paths alike. Apply your own derates to each ``jird_mvre`` instance (``-cell_delay`` for its clock-to-output arcs and ``-cell_check`` for its setup and hold arcs).

The input and output delays count from the clock port while the model is written, since the model cannot see the registers' mean arrival, and the arcs do not depend on their values. The 384 supply pins are left out of the models. The clock tree paths of each model (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk`` and ``ring_clk``) give the insertion delay without the port driver.

The TT model uses the platform's TT libraries. The macros have one Liberty view, at typical, which the SS, TT and FF models all use, so every arc through a macro is an estimate. The block's own sign-off derates the macros by 10% each way, and the models carry no such derate.

``scripts/check_timing_model`` places each model in a wrapper with the block's ports, times it with the same boundary constraints and the block's ``BUFx2_ASAP7_75t_R`` input drivers, and compares the worst slack of every port with the routed database's at the same corner. A positive difference means that the model reads better than the routed block. On run 55 no corner comes within the check's 5 ps:

.. list-table:: Timing models against the routed timing, run 55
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
     - -3.0 to +15.2
     - 146
     - -8.2 to +7.9
     - 31
     - -6.9 to +4.6
     - 10
   * - Inputs, hold
     - -16.7 to +2.9
     - 176
     - -10.0 to +5.6
     - 34
     - -4.7 to +6.1
     - 6
   * - Outputs, setup
     - -14.5 to -0.3
     - 43
     - -10.2 to -0.2
     - 24
     - -7.2 to -0.1
     - 18
   * - Outputs, hold
     - +12.1 to +127.1
     - 424
     - +9.1 to +89.8
     - 424
     - +7.0 to +67.6
     - 424

The model is therefore not a sign-off view at the boundary. Its setup and hold arcs are single values taken with a sharp edge at the port, so they miss the slower edge that a driver gives on the long input nets (up to 15.2 ps of setup at SS on the CU request inputs, 15.0 ps on the write-back inputs and 12.3 ps on the hypothesis inputs). It keeps one clock-to-output an edge, the latest, and ``write_timing_model`` has no option for the earliest. Hold at the block's outputs therefore reads up to 127.1 ps too good at SS (67.6 ps at FF) on the valid and ready outputs (worst ``cand_valid``), whose earliest path is that much shorter than their latest. Time hold at the block's outputs, and setup at its inputs, with the netlist and the SPEF in a flat run, or leave that margin.

Outline and notch
-----------------

The outline is a square of side S with its northeast quarter cut out. The block's rows end 1.08 um (four rows) inside the edge, so no cell of the block is closer to its edge. The notch holds none of the block's cells, wires or obstructions.

LEF has no polygon for a macro's outline, so ``jird_mvre.lef`` gives the bounding box as its size and describes the L by obstructions on M1 to M7 over the whole L, less the pin shapes. A router therefore sees the notch as free. ``jird_mvre_overlap.lef`` also gives the L as a polygon on the OVERLAP layer, which is how LEF marks the part of a rectilinear block that others may not overlap. The kit's technology LEF has its OVERLAP layer commented out, and OpenROAD then drops every obstruction of the macro with a warning (ODB-0176). Use ``jird_mvre_overlap.lef`` only with a technology LEF that defines ``LAYER OVERLAP TYPE OVERLAP``, and ``jird_mvre.lef`` with the kit's own.

A placer that reads only the size treats the whole bounding box as the block. Place the two instances and the search-window arrays yourself, as fixed macros, and allow the array in each notch. A mirrored copy moves the notch to another corner, and the pin tables below are for the unmirrored block.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

The block needs no halo inside its outline. Outside it, leave room for three things:

- the chip's M7 ring on every edge, whose width the chip chooses
- a channel between the notch edges and the search-window array wide enough for that ring and for the 194 hypothesis wires, which leave the block within 55 um of the inner corner
- the wires to the 552 east-edge pins, which leave on M4 at a mean pitch of about 0.22 um over 129 um of the edge

The width of the notch channel is not fixed yet, because it depends on the ring width and on how the hypothesis bus reaches its source.

Supplies
--------

``VDD`` and ``VSS`` enter on M7 at the boundary only, and no interior strap is a pin. There are two kinds of supply pin:

- On the south, north and notch south edges every M7 strap ends in a pin of 0.544 x 1.0 um that touches the edge (one ``VSS`` pin near the inner corner of the notch south edge is 1.876 um deep). Run an M7 stub from the ring to each.
- On the west, east and notch west edges, M7 straps run the whole length of the edge, and each is a pin over that length. They stand 0.27 to 3.8 um inside the edge in run 48 and run 55, whose pin tables are the same, and the net that stands outermost differs from edge to edge (``VSS`` on the west edge, ``VDD`` on the east and notch west edges).

Every strap is a pin of its own, named ``VDD_1`` to ``VDD_192`` and ``VSS_193`` to ``VSS_384`` in run 55, in the abstract, the LVS netlist and the GDS labels, so connect them to the chip's supplies by name pattern. In ``jird_mvre_lvs.v`` each of them is joined to ``VDD`` or ``VSS`` by an ``assign``. The views of release 1.0 have 338 supply pins, ``VDD_1`` to ``VDD_169`` and ``VSS_170`` to ``VSS_338``, because run 44 still had the lower leg's M7 straps at a pitch of 3.648 um.

Note that the second kind does not touch the edge, so a ring along that edge cannot abut it. The obstructions cover the gap between each strap and its edge, because some of the block's own M7 wires run there. A strap of the second kind is therefore reached only at an end that lies on the south or north edge: the west edge straps at both ends, the east edge straps at the south edge, and the notch west straps at the north edge. Feed every pin.

The static drop limit is 3% of 0.70 V, 21 mV, per rail, and it is the block's share alone. Drops add across the levels of the hierarchy, so the chip's ring, grid and package need their own share on top of the block's. Sign-off measured 2.57% (18.0 mV) on ``VDD`` and 2.52% (17.6 mV) on ``VSS`` on run 55, with the workload's activity, 3 mW assumed for each SRAM macro, and the supply pins as the only sources. That leaves about 3 mV of the block's share unused. The worst nodes lie at (97.5, 93.7) um on ``VDD``, at the clock tree's dummy load ``clkload114``, and at (101.1, 84.2) um on ``VSS``, at the clock buffer ``clkbuf_9_151__f_core_clk_regs``, measured from the die's lower left corner. Run 48 gave 2.64% (18.5 mV) and 2.58% (18.1 mV). The views of release 1.0 come from run 44, whose lower leg has the sparser M7 straps, and that run gave 2.95% (20.7 mV) on ``VDD`` and 2.90% (20.3 mV) on ``VSS``. The figure is an estimate, because the SRAM power is assumed. It also takes each edge strap as a source over its whole length, while the chip can feed those straps only at their ends, and the drop with that feed was not measured.

The block draws 192.5 mW on the workload at TT (run 55, sign-off power check, with the typical SRAM views), which is an estimate too. Run 48 drew 192.9 mW. Run 44 drew 191.9 mW.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Pin
   * - ``core_clk``
     - 943 ps (10 ns in shift)
     - South edge, in the middle of the lower leg's south edge
   * - ``ring_clk``
     - 10 ns
     - West edge. Asynchronous to ``core_clk``

Every path between the two clocks passes a synchronizer or is held until a synchronized request is seen, so the clocks may come from unrelated sources.

The port budgets count from the clock's mean arrival at the block's registers, not from the clock pin. Balance the chip's clock to the mean insertion delay below, so that a neighbour's registers are clocked with the block's. The arrivals are measured at every register clock pin of the final database, with the functional constraints, the block's derates and the flow's extraction, one OpenROAD session with all three corners loaded. The figures below are the report of ``scripts/write_mode_sdc.tcl`` from ``make views`` on run 55.

A timing view written with several corners loaded can take the slow delays for the fast corner, which is why the Liberty models are written one corner a session. The arrival measurement does not suffer from this. On run 44 it was run again in functional mode with only the fast corner loaded and with only the slow one, and both clocks gave the same earliest, mean and latest arrivals as with all three corners loaded. Only the reference register chosen with the slow corner alone differed, which is expected, because the reference is chosen over every corner loaded. This comparison was not repeated on a later run.

.. list-table:: Clock arrival at the registers, functional mode, run 55
   :header-rows: 1
   :widths: 16 12 14 19 19 20

   * - Clock
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - SS
     - 28,334
     - 480.7
     - 511.1
     - 565.8
   * - ``core_clk``
     - TT
     - 28,334
     - 373.6
     - 393.7
     - 436.7
   * - ``core_clk``
     - FF
     - 28,334
     - 309.2
     - 328.6
     - 365.6
   * - ``ring_clk``
     - SS
     - 149
     - 105.2
     - 107.0
     - 109.6
   * - ``ring_clk``
     - TT
     - 149
     - 76.3
     - 78.1
     - 80.5
   * - ``ring_clk``
     - FF
     - 149
     - 60.7
     - 62.6
     - 64.9

Each register's arrival is the middle of its early and late arrival. The figures include the ``BUFx2_ASAP7_75t_R`` driver that the constraints put at the clock pin, and the memories and clock gates are not counted as registers. ``make views`` writes them to ``build/handoff/checks/clocks_func.tsv`` and ``clocks_shift.tsv``.

The insertion delay misses the specification's limit of 300 ps at SS in run 55 (mean 511.1 ps), and the arrivals at the registers spread over 85.1 ps at SS. ``scripts/check_clock_tree`` on run 55, which measures the tree by its own rules, gives an insertion of 608.0 ps and a skew of 90.5 ps at SS in functional mode (469.2 ps and 68.5 ps at TT, 394.3 ps and 63.1 ps at FF), against the specification's 300 ps and 40 ps. It also finds 213 of the 47,053 pins of the clock network over the specification's clock slew of 60 ps at SS (worst 101.0 ps at ``clkbuf_memory_15/A``), 102 at TT and 92 at FF (worst 96.6 and 96.9 ps at ``clkbuf_leaf_98_core_clk/A``), the same in both modes. The Liberty models and the SPEF carry those slews. Run 44, whose views are those of release 1.0, gave 655.5 ps and 137.2 ps at SS. Plan the chip's tree for these figures, not for the limit.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a synchronizer in its own domain, so you may assert and release them at any time, without regard to either clock, but both clocks must run during reset. Either reset can be used alone.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Minimum low time
     - First beat taken, at the earliest
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 5 ``ring_clk`` cycles, whichever is longer
     - ``hyp_data`` at the fifth ``core_clk`` edge after the pin rises, and ``cu_data``, ``wb_data`` and ``col_data`` at the sixth
   * - ``ring_rst_n``
     - 5 ``ring_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
     - ``ring_in_data`` at the fifth ``ring_clk`` edge after the pin rises

While the core domain is in reset every valid and ready of the core interfaces is low, and the ring node answers every request with an error. *Jird-MVRE interface*, section *Resets*, gives what each reset clears. Both reset pins reach only the clear pins of their synchronizers. They are bounded to one period of their own clock and have no hold check, and the timing models give them setup arcs only.

Ports
-----

Every port is timed against the clock of its interface, with the budgets below counted from the clock's mean arrival at the registers. A budget is the part of the period that the chip may use outside the block. The block was closed with every input driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. A stronger driver or a lighter load is safe, and a longer wire to the neighbour must stay within these figures or be buffered on the chip side. The minimum delay is 0 on every port, so an input must not change before the clock edge reaches the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input budget (max)
     - Output budget (max)
   * - ``hyp_valid``, ``hyp_data``
     - ``core_clk``
     - 380 ps
     - 
   * - ``cu_valid``, ``cu_data``
     - ``core_clk``
     - 330 ps
     - 
   * - ``wb_valid``, ``wb_data``
     - ``core_clk``
     - 500 ps
     - 
   * - ``col_valid``, ``col_data``
     - ``core_clk``
     - 400 ps
     - 
   * - ``rate_valid``, ``rate_data``
     - ``core_clk``
     - 
     - 470 ps
   * - ``cand_valid``, ``cand_data``
     - ``core_clk``
     - 
     - 430 ps
   * - ``hyp_ready``, ``cu_ready``, ``wb_ready``, ``col_ready``, ``rate_ready``, ``cand_ready``
     - ``core_clk``
     - 377.2 ps (40% of the period)
     - 377.2 ps (40% of the period)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 377.2 ps
     - 377.2 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4 ns (40% of the period)
     - 4 ns

In scan shift every data port of the core clock is held to 40% of the 10 ns period. ``scan_en`` and ``scan_mode`` are held at 0 in functional mode and have no budget there (see `Scan and test`_).

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints take the reference of their port budgets from ``at_mean_arrival`` in a Tcl file of the sign-off installation, which finds the register nearest the mean arrival. ``jird_mvre_func.sdc`` and ``jird_mvre_shift.sdc`` are the same constraints with that reference spelled out as ``-reference_pin`` on one register's clock pin, chosen with the slow, typical and fast corners loaded together. Read them in a flat chip-level run without the sign-off installation. Run 55 gives these reference pins, the same in both modes:

.. list-table:: Reference pins of the resolved constraints, run 55
   :header-rows: 1
   :widths: 10 12 48 30

   * - Mode
     - Clock
     - Reference pin
     - Its arrival at SS, TT and FF (ps)
   * - func, shift
     - ``core_clk``
     - ``amvp_builder/buffer[60]$_DFFE_PP_/CLK``
     - 511.3, 393.5, 328.4
   * - func, shift
     - ``ring_clk``
     - ``ring_node/spare[6]$_DFFE_PP_/CLK``
     - 106.9, 78.1, 62.6

The shift constraints leave ``scan_en`` free, so the registers behind clock gates count in shift mode as in functional mode, and both modes see the same 28,334 registers of ``core_clk`` with the same arrivals. Note that OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. If your own shift constraints hold ``scan_en`` at 1, only the ungated registers are timed and their mean arrival differs from the figures above.

A reference pin tracks the clock arrival at every corner, so the same file serves every corner. If the chip instead times the block through its timing model, the model's own arcs take the place of these constraints.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``scan_en``
     - High to shift. It also opens every clock gate
   * - ``scan_mode``
     - High for the whole test. No logic of the block reads it
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 15 chains on ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - One chain on ``ring_clk``

In functional operation tie ``scan_en`` and ``scan_mode`` low. In shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high. Every stage inverts, because the scan flop has only an inverted output, so ``scan_out[i]`` carries ``scan_in[i]`` after L shifts, inverted when the chain length L is odd.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` after L shifts
   * - 0 to 9
     - ``core_clk``
     - 1,889
     - Inverted
   * - 10 to 14
     - ``core_clk``
     - 1,888
     - True
   * - 15
     - ``ring_clk``
     - 143
     - Inverted

The chains hold 28,473 scan flops in run 55, and the lengths change with every synthesis. The netlist of release 1.0 (run 44) has 28,420, with 1,886 flops in chains 0 to 4, 1,885 in chains 5 to 14 and 140 in chain 15. In run 55 ``make check-scan-shift`` flushed all 16 chains of the final netlist with the lengths above. The synchronizer flops of the two resets are on no chain. Reset the block once through ``core_rst_n`` and ``ring_rst_n``, then hold both high for the whole test, so that those flops stay released while the rest is shifted.

Sign-off times ``scan_en`` in the scan shift mode against both 10 ns shift clocks, with the same input budget as the scan inputs, 4 ns (40% of the shift period) after the clock's mean arrival at the registers, and a minimum delay of 0. In functional mode it is held at 0 and is not timed at the functional period. Drive it from the tester by these rules:

- Change ``scan_en`` only in the window that the scan inputs use, from the clock edge at the registers to 4 ns after it, with both clocks running at the shift period.
- Give the first capture pulse after ``scan_en`` falls, and the first shift edge after it rises, at least one shift period after the change.

No at-speed path from ``scan_en`` is timed, so a capture pulse at the functional period (943 ps) right after ``scan_en`` falls is not covered.

Estimates on the typical SRAM views
-----------------------------------

The SRAM macros have a typical Liberty view only (218 ps clock to output, 50 ps setup and hold at every corner). These figures rest on it and are estimates:

- setup and hold on every path into and out of the macros, which sign-off derates by 10% each way
- every arc of the timing models that passes through a macro, and the clock tree paths that end at the macros' clock pins
- the hold buffers on the macro inputs and the cell count that includes them
- the block's power (192.5 mW) and the static drop (2.57%), both from run 55, which assume 3 mW for each macro

Pin tables
----------

.. include:: integration_pins.rst
