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

The first sign-off run of ``make signoff`` stopped before its routing, goals and record checks had reported, and before the project's own checks ran. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was then run again from 16:17 to 18:48 UTC in a clone of commit 0b55c41 with run 48's build folder. That commit changes only records, documents and pending rows against c282768, so the input copy found no change and no database stage ran again. The finish target streamed the GDS again from the same final DEF (20 s). Its verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  bench        15 of 15 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  gatesim      22 of 22 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  rtl          7 of 7 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  crossings    10 of 10 items passed, 1679 s
   PASS  placement    4 of 4 items passed, 2129 s
   PASS  power        4 of 4 items passed, 2689 s
   OPEN  electrical   11 of 13 items passed, 3010 s
           fail slew/func/SS: 2 pins over; worst neighbor_store/above_left_store/place20005/A 0.3209 ns (at most 0.32), neighbor_store/above_left_store/place20001/A 0.3209 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; (the same two pins)
   PASS  parasitics   3 of 3 items passed, 3014 s
   PASS  slack        42 of 42 items passed, 3019 s
   PASS  corners      11 of 11 items passed, 3019 s
   PASS  grid         7 of 7 items passed, 3072 s
   PASS  exceptions   3 of 3 items passed, 6586 s
   PASS  constrained  19 of 19 items passed, 6587 s
   PASS  clocks       16 of 16 items passed, 6587 s
   PASS  sdc          21 of 21 items passed, 6588 s
   PASS  ir           2 of 2 items passed, 6772 s
   PASS  macros       15 of 15 items passed, 6998 s
   PASS  routing      7 of 7 items passed, 7240 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_hypothesis_rate_pct: 99.4 (at least 100)
           fail bench_merge_interval_cycles: 3.01 (at most 3)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jird_mvre (not signed off): 26 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +11.2 ps and hold +7.0 ps, the worst over SS, TT and FF in func and shift (``setup_slack_ns`` and ``hold_slack_ns`` in runs/signoff.csv). Run 47's scan-input hold misses do not recur. The shift mode times ``scan_en`` free, and the sign-off clocks check then counts 28,330 ``core_clk`` port registers in shift, where run 47's shift constraints, which held ``scan_en`` at 1, left the gated registers out. The static IR drop is 2.64% (18.5 mV) on ``VDD`` and 2.58% (18.1 mV) on ``VSS`` at 192.9 mW, and the synthesized netlist has 164,630 cells (153,575 at the size check) and 28,558 registers.

The two slew misses are the far loads of one net of the above-left store, an SLVT INVx5 with five loads and 40.8 fF of wire, and they lie about 110 um from it. The flow's extraction reads them at 337.1 ps. A timing probe on the ECO's last database, with the driver swapped in turn to INVx6, INVx8 and INVx11 and not placed or routed, read 330.8, 323.7 and 317.3 ps, so a larger driver alone barely clears the limit and a buffer near the far loads is the fix. It needs the routed ECO's reroute and was not tried. The misses stand in signoff/pending with the goals.

Own checks
----------

``make signoff`` then ran the project's checks on run 48's final results and failed on two of them (exit status 2), both listed in signoff/pending:

.. code-block:: text

   check_scan_shift: PASS          (28,473 scan flops, chains 0 to 9 of 1,889 flops, 10 to 14 of 1,888, chain 15 of 143 on ring_clk)
   check_four_state: PASS
   check_gds_layers: PASS          (0 shapes above M7)
   check_vt_share: PASS            (SLVT 585 of 176,866 standard cells = 0.33%)
   clock_tree: func  SS core_clk 28350 sinks  insertion  618.5 ps  earliest  495.5 ps  skew 123.0 ps   (FAIL, 218 tree pins over 60 ps)
   check_floorplan: cells 26754 um2, free rows 44346 um2, utilization 60.3%   (FAIL)

The clock tree reads 99.3 ps of skew and 485.6 ps of insertion at TT, and 87.2 ps and 412.5 ps at FF (run 47: 104.8 ps and 626.5 ps at SS). The placed database has 52.5% utilization (``scripts/check_floorplan.tcl`` on run 48's placed database, run by hand with the arguments of ``make check-floorplan``).

Hand-off views of run 48 are recorded in *Hand-off views*, *Run 48*.

What was not checked
--------------------

The slew fix was not laid out, and the clock tree was not changed. Sign-off's DRC deck ran on 157 of the die's 784 windows, and LVS traced the GDS to the cells' pins without a device extraction, as sign-off states for this kit. The self-tests of the view checks were not run again on run 48's views.
