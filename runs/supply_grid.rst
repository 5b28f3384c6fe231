Supply grid of the lower leg
============================

Cause
-----

Sign-off's static drop check read 3.03% on VDD and 2.91% on VSS on runs 45 and 46, against at most 3% per rail (run 44: 2.95% and 2.90%). The drop map of run 46's sign-off (``ir/VDD.voltage.csv``, binned at 10 um) is one broad bowl over the lower leg. It rises from 0.6 to 1.0% along the south edge to 2.9 to 3.03% at x = 130 to 170 um, y = 60 to 80 um, and falls again to 0.4 to 1.1% at the notch's south edge (y = 135 um). The worst node is the clock buffer ``clkbuf_9_307__f_core_clk_regs`` at (160.5, 66.7) um, but its neighbors within 20 um read within 0.1 points of it, so the peak is the grid's, not one cell's.

The lower leg's M7 straps are fed only at their two ends, the south edge and the notch's south edge, 134 um apart, and up to run 46 they stood a pair every 3.648 um (30% of M7 for both nets) while the left leg had a pair every 2.752 um (40%). With sign-off's M7 sheet resistance of 0.40 ohm/sq, a 0.544 um strap has 0.74 ohm/um. Run 46 drew 192.6 mW, about 3.7 uA/um2 on the 74,000 um2 outline. A strap fed at both ends drops J x P x r x L² / 8 at its middle: 3.7 uA/um2 x 3.648 um x 0.74 ohm/um x (134 um)² / 8 = 22.4 mV, the size of the measured 21.2 mV. The drop is set by the M7 pitch of the lower leg, and M7 carries little signal: run 46's global route used 6.8% of M7's tracks.

Change
------

``flow/pdn.tcl`` gives the lower leg's M7 straps the left leg's pitch of 2.752 um, 40% for both nets (commit 97d947e). Nothing else changes: the M6 and M5 straps, the edge pairs, the supply pins at every strap end and the outline stay as they were. The lower leg has 98 M7 straps for both nets in place of 75 (counted on the probe databases below), and the supply pin count rises from 338 to 384.

Probe on run 46's final database
--------------------------------

Before run 47 started, run 46's final database was given its grid again in OpenROAD: every VDD and VSS special wire and supply pin removed, ``flow/pdn.tcl`` and ``flow/supply_pins.tcl`` sourced, ``pdngen`` run. OpenROAD's ``analyze_power_grid`` then ran on it with the instance powers, layer resistances and feeding at the supply pins of run 46's sign-off drop run. The probe's scripts are scratch files and are not in the repository, and the figures are estimates; run 47's sign-off is the measurement.

.. list-table::
   :header-rows: 1

   * - Grid
     - Supply pins
     - VDD
     - VSS
   * - Run 46 as routed (its sign-off)
     - 338
     - 3.03%
     - 2.91%
   * - Old grid, rebuilt by the probe
     - 338
     - 3.03%
     -
   * - Lower leg's M7 at 2.752 um, rebuilt by the probe
     - 384
     - 2.66%
     - 2.60%

The rebuilt old grid reads run 46's own figure, so the probe reproduces the sign-off setup. With the denser M7 the bowl is flatter: the peak stays at the same clock buffer, 18.6 mV, and the left leg's lower part (x = 60 to 130 um, y = 60 to 110 um) comes within 0.1 points of it, at 2.4 to 2.6%. The VSS run of the old grid was not repeated.

The probe does not show whether the denser straps cost routing. That shows only in a whole run, run 47.

Run 47
------

Run 47 is one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 97d947e with an empty build folder, started at 20:52 and through sign-off at 01:09 (UTC). Apart from the grid, its flow and RTL are those of run 46. The denser straps cost routing nothing that shows: M7 carries 7.9% of its tracks at global route (run 45: 6.8%), global routing ends without overflow, and detailed routing ends clean after iteration 9, as in run 45.

.. code-block:: text

   placed_timing: setup WNS -6.4 ps, TNS -15.7 ps (slow corner)
   M7              581250         45901            7.90%             0 /  0 /  0     (global route, final congestion report)
   84948 19796 16631 1212 160 43 22 17 17 0     (route stage, iterations 0 to 9, 54 min, 26.3 GB)
   eco: before repair: setup WNS -30.6 ps TNS -505 ps at SS, hold WNS -5.4 ps TNS -22 ps at FF
   85365 19697 16718 1204 165 20 4 4 0          (ECO reroute, iterations 0 to 8, 46 min)
   eco_vt: setup WNS at SS (ps)                       -3.1          7.7
   [INFO FLW-1011] eco_last: 27 threshold swaps (25 for hold, 2 for slew) written to .../5_6_eco_last.odb in 4 min
   drop/VDD pass 2.637 % (at most 3), 18.5 mV at clkbuf_9_283__f_core_clk_regs (145.206, 66.15)
   drop/VSS pass 2.5791 % (at most 3), 18.1 mV at clkbuf_leaf_1668_core_clk_regs (139.482, 77.76)
   SIGNOFF FAIL jird_mvre (not signed off): 25 passed; failed: ir, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Run 46
     - Run 47
   * - IR drop on VDD and VSS
     - 3.03% and 2.91%
     - 2.64% and 2.58%
   * - Supply pins
     - 338
     - 384
   * - Power on ``test=workload``
     - 192.6 mW
     - 192.5 mW
   * - Global route: overflow, M7 usage, setup, hold
     - 0, 6.8%, -5.4 ps, +9.7 ps (run 45)
     - 0, 7.9%, -1.6 ps, +2.9 ps
   * - Detailed routing
     - clean after iteration 9 (run 45)
     - clean after iteration 9
   * - Setup at SS, TT and FF (func)
     - +25.0, +139.2 and +193.3 ps
     - +23.2, +148.7 and +193.5 ps
   * - Hold at SS, TT and FF (func and shift)
     - +24.0, +14.9 and +1.1 ps
     - -2.5, -0.5 and -0.3 ps, one scan input each
   * - Worst slew at SS
     - 303.9 ps, none over 320 ps
     - 301.3 ps, none over
   * - Cells placed after routing, cell area
     - 175,159, 26,606 um2
     - 174,885, 26,585 um2

The drop fell to what the probe on run 46 predicted (2.66% and 2.60%), and its peak is still a clock buffer of the register tree in the lower leg, now at (145.2, 66.2) um.

The IR check fails only on its pending row, under which nothing failed any more, and that row is removed. Slack fails on one hold path a corner, each from a scan input port to the first flop of its chain. At SS the budget of ``scan_in[10]`` counts from the registers' mean clock arrival (483.6 ps), while its flop, a payload flop of the above-left store, is clocked at 574.6 ps behind its slice gate. Between them lie only the port's ``BUFx2`` (RVT already) and its wire, 98 ps, so the fourth ECO session's threshold swaps have no slower cell to choose, and sign-off finds the path 2.5 ps short. The paths at TT (``scan_in[9]``) and FF (``scan_in[4]``) have the same shape. On run 46 the same class of path had 1.1 ps to spare. The misses stand in signoff/pending as ``jird_mvre:slack`` with the fix that was not tried: a hold buffer at those ports in the routed ECO, or chains that begin on a flop of the free register tree.

The project's own checks ran in the same ``make signoff`` after the sign-off, from 01:09 to 01:23. Scan shift (28,519 flops in 16 chains), the four-state run, the GDS layer check (0 shapes above M7) and the SLVT share (604 of 174,885 cells, 0.35%) pass. The clock tree fails: skew 104.8 ps and insertion 626.5 ps at SS (runs 45 and 46: 113.3 ps and 620.0 ps), and 260 tree pins over 60 ps at SS, worst 152.4 ps at ``clkbuf_memory_13`` (run 46: 222). Utilization after routing is 59.9%, as on run 46. Both stay listed. ``make views NUM_CORES=2`` on run 47's final database took 23 minutes beside the sign-off. It passes the GDS, both abstracts (1,334 pins, 384 of them supply pins), the netlists, SPEF and both modes' constraints, and the three timing models fail their port check as on run 46 (worst +242.9 ps at SS, +189.1 ps at TT, +157.8 ps at FF, all on ``cand_valid`` hold).

runs/signoff.csv is run 47's ``--record``.

The IR row was then removed and the hold row added to signoff/pending (commit 9d22999), and ``signoff run signoff/jird_mvre.toml --only slack,ir -j 6 --out build/signoff/verdict47`` ran on run 47's final database with that list, in a clone of that commit (01:10 to 01:38):

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1693 s
   SIGNOFF PARTIAL jird_mvre (not signed off): 1 passed; open: slack; not run: lock, design, bench, ...

Every other check of the whole run passed or was open on the goals, so a whole run with this list would read SIGNOFF OPEN. That verdict is inferred from the two runs and was not measured in one.
