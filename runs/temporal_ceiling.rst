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
