# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 48: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 48's final database, commit c282768)](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* (views, pins, supplies, clocks, budgets and test for the chip) and *Jird-MVRE design review*.

## Release 1.0

Release 1.0 is the commit tagged `jird-mvre-1.0`. Its hand-off views and every figure below come from run 44, one `make signoff` on a clean clone with an empty build folder, whose flow is that of commit 57f46b7 (runs/closing_run.rst, *Run 44*). The release commit changes only records, documents and pending rows against that flow, so `make` on it takes every stage of run 44 as done. The release run is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of the release commit, with run 44's build, and then `signoff run signoff/jird_mvre.toml --release`, which admits no open item. On release 1.0 they gave SIGNOFF OPEN and SIGNOFF FAIL (slack, electrical and goals failed, 26 checks passed) (runs/closing_run.rst, *Release 1.0: the release run on run 44*).

The design is not signed off. Run 44's sign-off verdict is SIGNOFF OPEN: every check passes except the items below, and each of them stands in `signoff/pending` with its figure and cause.

- Setup at SS misses by 6.9 ps on 1 of 58,162 endpoints, and 64 pins are over the 320 ps slew limit at SS. Both sit on the enables of the above-left store's slice gates, whose four gates an entry lie far apart (82 um by 127 um in entry 54). Hold is met (+3.6 ps at FF).
- The clock tree's skew (137.2 ps) and insertion delay (655.5 ps) at SS miss the specification's 40 ps and 300 ps, and 287 tree pins are over its 60 ps slew. Sign-off's clocks check passes.
- Utilization after routing is 60.0% against 52% plus 5 points. The placed database meets it (51.9%).
- The throughput goals miss after three attempts (99.4% and 3.01 cycles).
- The Liberty models read hold at the outputs up to 250.1 ps better than the routed block, so the chip must time those ports flat. The M7 supply straps of three edges stand up to 3.8 um inside the die edge, and the IR drop of 2.95% assumes them fed along their whole length.

Closed on run 44: DRC and LVS, the routing check, equivalence of the final netlist with the synthesized netlist and the RTL, every gate-level bench run, structure, crossings, power and static IR drop, the sign-off clocks check, scan shift through all 16 chains, the four-state reset run and the GDS layer check.

The RTL is frozen at commit 7ca9828 with three later changes, each with its reason, bench, coverage, three mutant draws and size check (review rows R35, R36 to R40 and R42). Sign-off counts 161,333 cells in the synthesized netlist of run 44, 150,377 of them logic cells at the size check (buffers and ties aside), and 28,505 registers. The die side is 272.16 um, the 52% side for the frozen RTL in whole rows (*Jird-MVRE specification*, *Die side*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the frozen RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 161,333 after synthesis, 175,180 placed after routing (sign-off's counts); the size check passes | whole sign-off run, run 44 |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S and die area | from 52% over the free area; die area (bounding box) at most 74,200 um2 | 272.16 um, 74,071 um2, L-shaped polygon | run 44 |
| Utilization over the free rows | 52% at RTL freeze | 51.9% placed; 60.0% after routing and the ECO (the final check's bound is 5 points, miss) | `make check-floorplan` in `make ci` on commit e018341; `make check-utilization`, run 44 |
| Placed setup WNS, SS, `func` | -47 ps or better | -14.9 ps, TNS -188 ps (estimate) | `make timing`, run 41, which run 44 repeats up to routing |
| Global routing overflow | none | 0 at the stock track share | run 44 (as run 41) |
| Detailed routing violations | none | 0 after iteration 14 of the stock count; the ECO's reroute 0 after iteration 13 | run 44 |
| Setup and hold at sign-off | 0 or better | setup -6.9 ps at SS on 1 endpoint (miss), hold +3.6 ps at FF; run 43: -169.7 ps (11) and +5.7 ps; run 41: -52.2 ps (53) and -4.0 ps (3); run 30: -118.5 ps (376) and -74.1 ps (584) | whole sign-off run, run 44 |
| Slew at sign-off | 320 ps | 64 pins over at SS, 43 at TT, 44 at FF, worst 652.9 ps (miss); run 43: 58, run 41: 155 | whole sign-off run, run 44 |
| DRC and LVS | clean | clean (DRC in the sampled windows, LVS by tracing the GDS to the cells' pins), routing check clean | whole sign-off run, run 44 |
| Equivalence, final netlist against the synthesized one and the RTL | proved | PASS | whole sign-off run, run 44 |
| Gate-level simulation | every bench run, both netlists | PASS, all 20 runs | whole sign-off run, run 44 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps | skew 137.2 ps and insertion 655.5 ps at SS (109.7 ps and 512.0 ps at TT, 95.7 ps and 432.9 ps at FF), 287 of 46,926 tree pins over 60 ps at SS (miss); sign-off's clocks check (register clock pins at TT, port-register skew) passes | `make check-clock-tree` and whole sign-off run, run 44 |
| Static IR drop | at most 3% per rail | 2.95% on VDD and 2.90% on VSS with the workload's activity, 191.9 mW (estimate: SRAM power assumed, supply pins fed along their whole length) | whole sign-off run, run 44 |
| Scan shift through every chain | all 16 chains | PASS, 28,420 scan flops in 16 chains | `make check-scan-shift`, run 44 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, run 44 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers` and `make views`, run 44 |
| SLVT share | at most 25% | 0.32% (567 of 175,180 cells) | `make check-vt-share`, run 44 |
| Hypothesis rate | at least 100% | 99.4% (miss, after three attempts) | bench `test=workload`, whole sign-off run, run 44 |
| Merge interval | at most 3.0 cycles | 3.01 (miss, after three attempts) | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor; the draws with `--seed 2` and `--seed 3` pass too, with their survivors argued or proved in runs/mutants.rst | the same run, and `--seed 2` and `--seed 3` on the frozen RTL |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early`; `make ci` |
| Hand-off views | every view checked | GDS, abstract, netlists, SPEF and constraints pass their checks; the timing models fail their port check at every corner (listed) | `make views`, run 44 (runs/handoff_views.rst) |

Figures that rest on the typical-only SRAM views are estimates. The run table is runs/runs.rst, and runs/signoff.csv holds the figures of run 47's `--record` (release 1.0 holds run 44's).

## Since release 1.0

Main carries one RTL change after release 1.0, made for run 44's setup and slew misses (review row R43, runs/slice_controls.rst). Each quarter of a neighbor store payload now decodes its clock gate's enable, and in the above-left store its next-payload selects, from its own copy of the write controls, and the left column store registers its read selects once per quarter. The function at the stores' ports is unchanged, and `scripts/prove_store_copies` proves each store equivalent to its release 1.0 version. The bench passes with a new case for two mutants that the change exposed, coverage is 99.5% of lines and 98.9% of branches, the three mutant draws pass, and synthesis gives 163,517 cells (152,273 at the size check) and 28,604 registers. The interface now also states that a top-row request is sent before the write-back of a CU of its CTU that reaches the bottom row in its B1 or B0 column (review row R44).

Run 45 takes this change through the flow from a clean clone, one `make signoff` with the flow of run 44, and run 46 continues it with one more ECO session (runs/slice_controls.rst). Each slice-gate enable's driver now lies within 8.7 um of its gate on the placed database (run 44: up to 140.8 um), and detailed routing ends clean after iteration 9. On run 45, sign-off met setup (+25.0 ps at SS, run 44: -6.9 ps) and cut the slew misses from 64 pins to 16, and left hold -2.5 ps on one scan input. Those last misses lie where the flow's extraction reads better than sign-off's, so the routed ECO has a fourth session, `flow/eco_last.tcl`, which swaps thresholds only and keeps every route. On run 46 it made 40 swaps, and sign-off passes every slack and slew item: setup +25.0 ps at SS, hold +1.1 ps at FF, worst slew 303.9 ps at SS.

On run 46 the static IR drop on VDD was 3.03% against at most 3% (run 44: 2.95% on the same grid). It peaked halfway between the two edges that feed the lower leg's M7 straps, which stood at a sparser pitch than the left leg's. The grid now gives the lower leg the left leg's pitch, 40% of M7 for both nets instead of 30% (runs/supply_grid.rst, specification section *Power grid*).

Run 47 is one `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 97d947e, which carries that grid, with an empty build folder (20:52 to 01:23 UTC at 12 threads, runs/supply_grid.rst, *Run 47*). The IR drop falls to 2.64% on VDD and 2.58% on VSS at 192.5 mW, and routing is no harder: no overflow at global route, detailed routing clean after iteration 9. Setup is met (+23.2 ps at SS), as are slew, DRC, LVS, equivalence, the 20 gate-level runs and every other sign-off check except the throughput goals, which stay open, and two more:

- Hold misses by 2.5 ps at SS, 0.5 ps at TT and 0.3 ps at FF, each on one scan input port whose first chain flop is clocked late behind a clock gate. Only the port's buffer, already RVT, lies on the path, so the last ECO session had nothing to slow. It stands in `signoff/pending` (`jird_mvre:slack`).
- The IR check failed only on its pending row, under which nothing failed any more, and the row is removed.

With the pending list of the commit that it ran at, run 47 reads SIGNOFF FAIL (failed: ir, slack; open: goals). With the IR row removed and the hold row added, a partial run of the slack and IR checks on the same database reads slack OPEN and IR PASS, so a whole run would read SIGNOFF OPEN. That is inferred, not measured in one run. The project's own checks on run 47: scan shift (28,519 flops), four-state, GDS layers and SLVT share (0.35%) pass. The clock tree (skew 104.8 ps, insertion 626.5 ps at SS, 260 pins over 60 ps) and utilization after routing (59.9%) fail and are listed. `make views` on run 47 gives the same verdicts as on runs 44 and 46. `make check-floorplan` in `make ci` on commit daaa58c gives 52.2% placed utilization. The table above stays that of run 44, the release.

A second RTL change after release 1.0 brings the candidate lists to H.266 and mends two reset crossings (review rows R45 to R50). Collocated MVs are compressed to a 6-bit mantissa and a 4-bit exponent as they are taken in, AMVP takes the history oldest first with both MVs of each entry, CUs of 32 luma samples or fewer get no temporal candidate, and the pairwise candidate keeps a common half-sample filter index. The port handshake mask of each domain and the ring node's view of the core reset are taken from registers, so they change only at a clock edge. The shift mode now times `scan_en` (review row R51). The bench has a directed case for each list rule, a port edge monitor and new reset cases, and a shape-traffic run (`test=shapes`) that measures the throughput for mode decision's request order (review row R52). `scripts/check_reset_crossings` checks the ring node's core-in-reset level. The bench, coverage and the default mutant draw pass on this RTL. The table above is that of earlier RTL.

Run 48 lays out this RTL: one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from a clean clone of commit c282768 with an empty build folder, started at 08:38 UTC (runs/list_rules.rst). Global routing has no overflow, and detailed routing and the ECO's reroute end with 0 violations. In its sign-off run, which had not finished when this commit was made, these checks pass: lock, size, structure, design, bench (11 runs), equivalence, placement, coverage, mutants, the 22 gate-level runs, crossings, rtl, power, grid, parasitics, corners and DRC. Setup and hold are met at every corner in both modes, so the slack check failed only on its stale pending row for the scan-input hold misses of run 47, which is removed. The electrical check fails on 2 pins at 320.9 ps against the 320 ps slew limit at SS, which stand in `signoff/pending`. LVS, IR drop, clocks, routing and the goals had not reported, and the project's own checks had not run on run 48, so run 48 has no verdict here and `runs/signoff.csv` still holds run 47's record. The design is not signed off.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then `make check-reset-crossings`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 24 minutes (1,456 s) from a clean clone of commit 0b1ecf7, with an empty HOME, while run 47's placement and clock tree ran beside it.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics, the whole design routed again from its guides, threshold swaps on the new routes for setup, then threshold swaps for the last hold and slew misses, `flow/eco_last.tcl`; `make do-eco` runs the first three sessions alone on the routed database in build/), `make final` (the routed ECO, then fill, final report and GDS; `ECO=0` skips the ECO; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`, and `check_reset_crossings` on the RTL), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Run 44 is one such `make signoff` from a clean clone, and its result, item by item, is in runs/closing_run.rst. Give `SIGNOFF_ARGS=--record` to renew runs/signoff.csv from the run.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Open work

- Hold on the scan input ports: -2.5 ps at SS on run 47 (run 46: +1.1 ps). A hold buffer at those ports in the routed ECO, or chains that begin on a flop of the free register tree, is the fix, not tried.
- Clock tree skew and insertion delay, 104.8 ps and 626.5 ps at SS on run 47. The builder pads the free register tree and the store slices with delay buffers to meet its own figure for the AMVP builder's gated subtree, which the tree that it writes does not reach, so the padded branches arrive 30 to 45 ps late (a probe at the tree stage, not merged). Six line-buffer clock buffers hang on one long register-tree net and give the worst clock slews.
- Utilization after routing, 59.9% on run 47 against 52% plus 5 points. The tree's buffers, the hold cells and the repairs add about 8 points after placement.
- Throughput, 99.4% and 3.01 cycles in the sustained workload (`test=workload`) after three attempts. Its CUs send identical merge requests, so the merge request behind each AMVP request takes a held collocated result, and its lost cycles lie at the CTU starts (review row R37). With a merge request of another CU shape behind each AMVP request, as mode decision sends them, every AMVP request costs the merge issue one cycle, and the shape traffic (`test=shapes`) gives 91.9% and 3.27 cycles (99.5% and 3.02 cycles with a second, identical merge request behind it; review row R52). These figures come from `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants` on commit 361e126, whose RTL is run 48's.
- The Liberty models keep only the latest clock-to-output of each arc, so they read hold at the outputs better than the routed block. The M7 supply straps of the west, east and notch-west edges stand inside the die edge, and the IR drop with the straps fed only at their ends has not been measured (run 47: 2.64% fed along their whole length).
- Gate-level simulation of run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) fails, for a cause that is likely a simulation race and not shown (runs/first_layout.rst, *Runs 32 and 33*). The flow no longer builds that tree.
