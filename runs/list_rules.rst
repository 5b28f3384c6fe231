Candidate lists, reset crossings and scan enable
================================================

Cause and change
----------------

Four candidate-list rules did not follow H.266 (review rows R45 to R48): the collocated MV skipped the compression of 8.5.2.15, AMVP took the history newest first with one MV an entry, CUs of 32 luma samples or fewer got a temporal candidate, and the pairwise candidate dropped a common half-sample filter index. The ring node read the core-reset synchronizer output, which the pin clears between ``ring_clk`` edges, straight into its state, request and answer registers (R49), and each domain's port mask included that kind of output too, so a handshake could fall between edges (R50). No sign-off mode timed ``scan_en`` (R51).

The RTL change compresses collocated MVs in the intake queue of ``collocated_store``, reorders the AMVP history sources in ``amvp_builder``, flags small CUs at issue in ``cu_intake``, keeps the pairwise filter index in ``merge_builder``, registers the port mask in ``reset_sync`` and passes the ring node's core-in-reset level through two plain ``ring_clk`` flops. ``constraints/shift.sdc`` leaves ``scan_en`` free. Each fault has a test that failed on the RTL before the change: the directed list cases, the port edge monitor and the reset phase cases of the bench, and ``scripts/check_reset_crossings``.

Run 48
------

Run 48 is one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit c282768 with an empty build folder, from 08:38 UTC. The placed database misses by 117.2 ps, on paths from ``max_merge`` in ``config_regs`` to the source positions of ``merge_builder`` (depth 24, an INVx1 driving the register's wire across the die). Repair after the tree clears them.

::

   placed_timing: setup WNS -117.2 ps, TNS -1039.6 ps (slow corner)
   4_1_cts:  worst slack max -1.44   tns max -3.66
   5_1_grt:  M7 7.13%, 0 overflow;  worst slack max -33.66  worst slack min 3.36
   eco: before repair: setup WNS -71.5 ps TNS -2570 ps at SS, hold WNS 3.8 ps TNS 0 ps at FF
   eco: 1120 nets changed or new, 0 router violations left
   eco_vt: setup WNS at SS (ps)                       -7.8          0.8
   eco_last: after the slew swaps: setup WNS 0.8 ps on 0 endpoints at SS, hold WNS 8.6 ps on 0 endpoints at FF, 2 slew violations

Global routing lost setup in hold repair (-8.8 ps after the setup pass, -33.7 ps after the hold pass). Detailed routing ended with 0 violations (1 h 25 min, 26.0 GB), and the ECO's reroute with 0.

Sign-off
--------

The sign-off run had not finished when this record was written (14:52 UTC). Its lines so far:

.. code-block:: text

   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  gatesim      22 of 22 items passed, 724 s
   PASS  crossings    10 of 10 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 970 s
   PASS  power        4 of 4 items passed, 1638 s
   PASS  grid         7 of 7 items passed, 1701 s
   FAIL  electrical   11 of 13 items passed, 2217 s
           fail slew/func/SS: 2 pins over; worst neighbor_store/above_left_store/place20005/A 0.3209 ns (at most 0.32), neighbor_store/above_left_store/place20001/A 0.3209 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 2224 s
           fail pending/hold/*: nothing fails under the pending row jird_mvre:slack:hold/*: remove the row
   PASS  corners      11 of 11 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 3240 s

Setup and hold are met at every corner in func and shift, so the scan-input hold misses of run 47 do not recur, and the slack check failed only on that stale row, which is removed. The worst slack in each timing report of the sign-off folder is +186.6 ps setup and +7.0 ps hold (func, FF, hold); the setup figure is that of the report's first path, a crossing bounded by set_max_delay, and the worst setup path of the core clock was not read before this record. The shift mode times ``scan_en`` free for the first time, and its setup (+4,868.9 ps at SS in the first path) and hold pass.

The two slew misses are 0.9 ps over the limit at buffers on the above-left store's nets, which the last ECO session's slew swaps did not reach. They stand in signoff/pending.

What was not checked
--------------------

LVS, IR drop, clocks, routing, macros, sdc, constrained, exceptions, levels, goals, faults and the record had not reported, and the project's own checks (scan shift, four-state, GDS layers, SLVT share, clock tree, utilization) had not run on run 48 when this record was written. runs/signoff.csv is not renewed from run 48. No hand-off views were made from it.
