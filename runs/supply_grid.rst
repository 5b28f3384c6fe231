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
