# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 49: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 49's final database)](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* (views, pins, supplies, clocks, budgets and test for the chip) and *Jird-MVRE design review*.

## Status

Main's RTL carries three changes after release 1.0. Each quarter of a neighbor store payload decodes its own clock-gate enable and next-payload selects (review row R43, runs/slice_controls.rst). The candidate lists follow H.266 in four more rules, the port handshake masks and the ring node's view of the core reset come from registers, and the shift mode times `scan_en` (review rows R45 to R52, runs/list_rules.rst). Both temporal scalers read a stored collocated component of 131071 as the 131072 that it was compressed to (review row R45, runs/temporal_ceiling.rst). The grid gives both legs 40% of M7 (runs/supply_grid.rst).

Run 49 is the layout of main's RTL: one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from a clean clone of commit 31745fd with an empty build folder (runs/temporal_ceiling.rst, *Run 49*). Its sign-off reads **SIGNOFF FAIL**, so the design is not signed off. 25 checks pass, among them setup (+24.9 ps at SS) and hold (+3.1 ps at FF) in both modes, DRC, LVS, routing, equivalence, the 22 gate-level runs, crossings, clocks, power (192.6 mW) and IR drop (2.57% on VDD). The electrical check fails only because run 48's slew row was still pending when it ran, and no pin of run 49 is over the slew limit. That row is now removed. The goals stand open as on run 48. The sign-off ran at commit 31745fd, whose bench lacks the four directed cases of the scaler change, and it has not been run again at a later commit. runs/signoff.csv is its record. Run 49's hold slack at FF is 3.9 ps less than run 48's, and every other figure of the sign-off command is equal or better. Of the project's own checks on run 49, scan shift, the four-state run, the layers above M7 and the SLVT share pass, and the clock tree (skew 86.7 ps, insertion 601.0 ps, 221 pins over the clock slew limit) and the utilization after routing (60.4%) fail and stay listed. The clock slew and the utilization are slightly worse than run 48's. The table below is still that of run 48, the layout of commit c282768, whose RTL lacks the scaler change.

Run 48's sign-off was run at commit 0b55c41 on the build of commit c282768 (runs/list_rules.rst, *Run 48*).

Run 48's sign-off reads **SIGNOFF OPEN**, so the design is not signed off. 26 checks pass, among them setup and hold at every corner in both modes, DRC, LVS, routing, equivalence, the 22 gate-level runs, crossings, clocks and IR drop. Two checks were open there, on items that stood in `signoff/pending` with their figures and causes:

- Electrical: 2 pins at 320.9 ps against the 320 ps slew limit at SS, in both modes, the far loads of one above-left store net. Run 49 has no such pin, and its row is gone.
- Goals: the hypothesis rate (99.4% against 100%) and the merge interval (3.01 against 3.0 cycles) in the sustained workload.

The project's own checks on run 48 pass on scan shift, the four-state run, the layers above M7 and the SLVT share. The clock tree and the utilization after routing fail and are listed too, as are the placed setup estimate, the timing models' hold at the outputs and the supply straps' inset.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 164,630 after synthesis, 153,575 at the size check (buffers and ties aside), 28,558 registers, 176,866 placed after routing; the size check passes | sign-off, run 48 |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S and die area | from 52% over the free area; die area (bounding box) at most 74,200 um2 | 272.16 um, 74,071 um2, L-shaped polygon | run 48 |
| Utilization over the free rows | 52% at RTL freeze | 52.5% placed; 60.3% after routing and the ECO (the final check's bound is 5 points, miss) | `scripts/check_floorplan.tcl` on run 48's placed database, and `make check-floorplan` in `make ci` on commit 3f31f4e; `make check-utilization`, run 48 |
| Placed setup WNS, SS, `func` | -47 ps or better | -117.2 ps, TNS -1,040 ps (estimate, miss, listed in `signoff/pending`); -1.4 ps after the clock tree | `make timing` and the tree stage, run 48 |
| Global routing overflow | none | 0 | run 48 |
| Detailed routing violations | none | 0 after iteration 9 of the stock count; the ECO's reroute 0 after iteration 9 | run 48 |
| Setup and hold at sign-off | 0 or better | setup +11.2 ps, hold +7.0 ps, worst over SS, TT and FF in `func` and `shift` | sign-off, run 48 |
| Slew and capacitance at sign-off | 320 ps, Liberty capacitance | 2 pins at 320.9 ps at SS (miss); worst 305.2 ps at TT and 298.6 ps at FF; capacitance met | sign-off, run 48 |
| DRC and LVS | clean | clean (DRC in 157 of 784 sampled windows, LVS by tracing the GDS to the cells' pins), routing check clean | sign-off, run 48 |
| Equivalence, final netlist against the synthesized one and the RTL | proved | PASS (411 of 88,130 compare points of the RTL comparison rest on random cycles) | sign-off, run 48 |
| Gate-level simulation | every bench run, both netlists | PASS, all 22 runs | sign-off, run 48 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps | skew 123.0 ps and insertion 618.5 ps at SS (99.3 ps and 485.6 ps at TT, 87.2 ps and 412.5 ps at FF), 218 of 47,007 tree pins over 60 ps at SS (miss); sign-off's clocks check (register clock pins at TT, port-register skew) passes | `make check-clock-tree` and sign-off, run 48 |
| Static IR drop | at most 3% per rail | 2.64% (18.5 mV) on VDD and 2.58% (18.1 mV) on VSS with the workload's activity, 192.9 mW (estimate: SRAM power assumed, supply pins fed along their whole length) | sign-off, run 48 |
| Scan shift through every chain | all 16 chains | PASS, 28,473 scan flops in 16 chains | `make check-scan-shift`, run 48 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, run 48 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers` and `make views`, run 48 |
| SLVT share | at most 25% | 0.33% (585 of 176,866 cells) | `make check-vt-share`, run 48 |
| Hypothesis rate | at least 100% | 99.4% in `test=workload` (miss, after three attempts); 91.9% in `test=shapes`, 99.5% with a repeated merge request | bench in sign-off, run 48 |
| Merge interval | at most 3.0 cycles | 3.01 in `test=workload` (miss); 3.27 in `test=shapes`, 3.02 with a repeated merge request | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20; the draws with `--seed 2` and `--seed 3` pass, with two survivors proved equivalent and two argued in runs/mutants.rst | the same run, and `--seed 2` and `--seed 3` on this RTL |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early` in `make ci` on commit 3f31f4e |
| Hand-off views | every view checked | GDS, abstract, netlists, SPEF and constraints pass their checks; the timing models fail their port check at every corner (listed) | `make views`, run 48 (runs/handoff_views.rst) |

Figures that rest on the typical-only SRAM views are estimates. The run table is runs/runs.rst.

## Release 1.0

Release 1.0 is the commit tagged `jird-mvre-1.0`, with the RTL before both changes above. Its hand-off views and figures come from run 44, whose sign-off read SIGNOFF OPEN and whose release run read SIGNOFF FAIL (slack, electrical and goals, runs/closing_run.rst, *Release 1.0: the release run on run 44*). It is not signed off.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then `make check-reset-crossings`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 39 minutes (2,363 s) from a clean clone of commit 3f31f4e, with an empty HOME, on an otherwise idle machine.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics, the whole design routed again from its guides, threshold swaps on the new routes for setup, then threshold swaps for the last hold and slew misses, `flow/eco_last.tcl`; `make do-eco` runs the first three sessions alone on the routed database in build/), `make final` (the routed ECO, then fill, final report and GDS; `ECO=0` skips the ECO; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`, and `check_reset_crossings` on the RTL), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Runs 48 and 49 are such `make signoff` runs, and their results are in runs/list_rules.rst and runs/temporal_ceiling.rst. Give `SIGNOFF_ARGS=--record` to renew runs/signoff.csv from the run.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Open work

- Placed setup, -65.6 ps at SS on run 49 against the specification's -47 ps (run 48: -117.2 ps), on one path from `lookup_valid` in `neighbor_store` to `next_complete` in `collocated_store`. Repair after the clock tree clears it, and sign-off meets setup.
- Hold slack at FF, +3.1 ps on run 49 against +7.0 ps on run 48. Both pass, but run 49 falls behind run 48 there. Threshold swaps or hold cells in the routed ECO on the paths under 7 ps were not tried.
- Clock tree skew and insertion delay, 86.7 ps and 601.0 ps at SS on run 49 (run 48: 123.0 ps and 618.5 ps), with 221 tree pins over the 60 ps clock slew limit (run 48: 218). The builder pads the free register tree and the store slices with delay buffers to meet its own figure for the AMVP builder's gated subtree, which the tree that it writes does not reach (a probe at the tree stage of run 47, not merged). Six line-buffer clock buffers hang on one long register-tree net and give the worst clock slews.
- Utilization after routing, 60.4% on run 49 (run 48: 60.3%) against 52% plus 5 points. The tree's buffers, the hold cells and the repairs add about 8 points after placement.
- Throughput, 99.4% and 3.01 cycles in the sustained workload (`test=workload`) after three attempts. Its CUs send identical merge requests, so the merge request behind each AMVP request takes a held collocated result, and its lost cycles lie at the CTU starts (review row R37). With a merge request of another CU shape behind each AMVP request, as mode decision sends them, every AMVP request costs the merge issue one cycle, and the shape traffic (`test=shapes`) gives 91.9% and 3.27 cycles (99.5% and 3.02 cycles with a second, identical merge request behind it, review row R52).
- The Liberty models keep only the latest clock-to-output of each arc, so they read hold at the outputs up to 196.6 ps better than the routed block at SS on run 48, and the chip must time those ports flat. The M7 supply straps of the west, east and notch-west edges stand inside the die edge, and the IR drop with the straps fed only at their ends has not been measured (run 48: 2.64% fed along their whole length).
- Gate-level simulation of run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) fails, for a cause that is likely a simulation race and not shown (runs/first_layout.rst, *Runs 32 and 33*). The flow no longer builds that tree.
