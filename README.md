# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 55: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 55's final database, with the title set to 'jird_mvre, run 55, final')](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* (views, pins, supplies, clocks, budgets and test for the chip) and *Jird-MVRE design review*.

## Status

Main's RTL carries three changes after release 1.0. Each quarter of a neighbor store payload decodes its own clock-gate enable and next-payload selects (review row R43, runs/slice_controls.rst). The candidate lists follow H.266 in four more rules, the port handshake masks and the ring node's view of the core reset come from registers, and the shift mode times `scan_en` (review rows R45 to R52, runs/list_rules.rst). Both temporal scalers read a stored collocated component of 131071 as the 131072 that it was compressed to (review row R45, runs/temporal_ceiling.rst). The grid gives both legs 40% of M7 (runs/supply_grid.rst).

Run 55 is the layout of main's RTL, constraints and flow: one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from a clean clone of commit 06f3acd with an empty build folder (runs/temporal_ceiling.rst, *Run 55*). The commits after 06f3acd change only the testbench, the documents and the run records. Make built every stage once in that build folder, from synthesis through the routed ECO, with the flow's route check after the route stage and after the ECO's reroute, to the GDS. Its first sign-off was stopped before the routing check and the goals had reported, so the same `make signoff` was given again in a new clone of 06f3acd on the same build folder: make rebuilt no stage of the database, streamed the GDS again from the same final DEF, and ran the whole sign-off and the project's checks. Its sign-off reads **SIGNOFF OPEN**, so the design is not signed off. 27 checks pass, among them routing with no marker, setup (+19.2 ps at SS) and hold (+8.4 ps at FF) in both modes, DRC, LVS, equivalence, the 22 gate-level runs, electrical, crossings, clocks, power (192.5 mW) and IR drop (2.57% on VDD). The goals stay open on the workload's hypothesis rate and merge interval, which `signoff/pending` lists. runs/signoff.csv is its record. Of the project's own checks, scan shift, the four-state run, the layers above M7 and the SLVT share (0.29%) pass, and the clock tree (skew 90.5 ps, insertion 608.0 ps, 213 pins over the clock slew limit, worst 101.0 ps) and the utilization after routing (60.2%) fail and stay listed, so `make signoff` ends with an error after the sign-off.

Against run 48, the last layout whose sign-off read SIGNOFF OPEN before the scaler change (commit c282768, runs/list_rules.rst, *Run 48*), run 55 passes every check that run 48 passed and also the electrical check that run 48 failed, and meets or beats every figure of the sign-off command at its worst corner (setup +19.2 against +11.2 ps, hold +8.4 against +7.0 ps, no pin over the slew limit against 2, IR drop 2.57% against 2.64%, 192.5 against 192.9 mW, 1.368 against 1.383 million um of wire) and every listed miss (clock skew 90.5 against 123.0 ps, insertion 608.0 against 618.5 ps, 213 against 218 clock pins over 60 ps with the worst at 101.0 against 144.7 ps, utilization 60.2% against 60.3%, SLVT share 0.29% against 0.33%, placed setup -65.6 against -117.2 ps, timing models off by up to +127.1 against +196.6 ps). Three figures are worse, each within its bar on both runs: setup at FF, which is not the worst corner (+199.2 against +203.2 ps), the utilization at placement (52.7% against 52.5%, both within the floorplan check), and the synthesized cell count (164,979 against 164,630 cells, which the scaler change adds).

The table gives run 55's figures unless a row names another run. *Jird-MVRE integration notes* give run 55's figures and views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 164,979 after synthesis, 153,795 at the size check (buffers and ties aside), 28,558 registers, 177,306 placed after routing; the size check passes | sign-off, run 55 |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S and die area | from 52% over the free area; die area (bounding box) at most 74,200 um2 | 272.16 um, 74,071 um2, L-shaped polygon | sign-off, run 55 |
| Utilization over the free rows | 52% at RTL freeze | 52.7% placed (run 48: 52.5%); 60.2% after routing and the ECO (the final check's bound is 5 points, miss) | `make check-floorplan` on the placed database and `make check-utilization`, run 55 |
| Placed setup WNS, SS, `func` | -47 ps or better | -65.6 ps, TNS -86.8 ps (estimate, miss, listed in `signoff/pending`); -2.4 ps after the clock tree | `make timing` and the tree stage, run 55 |
| Global routing overflow | none | 0 | run 55 |
| Detailed routing violations | none | 0 after iteration 8 of the stock count; the ECO's reroute 0 after the ninth iteration, and 0 again after the route check routed two nets again | run 55 |
| Setup and hold at sign-off | 0 or better | setup +19.2 ps, hold +8.4 ps, worst over SS, TT and FF in `func` and `shift` | sign-off, run 55 |
| Slew and capacitance at sign-off | 320 ps, Liberty capacitance | worst 283.9 ps at SS, 282.0 ps at TT and 293.4 ps at FF; capacitance met | sign-off, run 55 |
| DRC and LVS | clean | DRC clean in 157 of 784 sampled windows, LVS clean by tracing the GDS to the cells' pins; the routing check finds no marker, open, short or wire outside the die | sign-off, run 55 |
| Equivalence, final netlist against the synthesized one and the RTL | proved | PASS (412 of 88,127 compare points of the RTL comparison rest on random cycles) | sign-off, run 55 |
| Gate-level simulation | every bench run, both netlists | PASS, all 22 runs | sign-off, run 55 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps | skew 90.5 ps and insertion 608.0 ps at SS (68.5 ps and 469.2 ps at TT, 63.1 ps and 394.3 ps at FF), 213 of 47,053 tree pins over 60 ps at SS, worst 101.0 ps (miss); sign-off's clocks check (register clock pins at TT, port-register skew) passes | `make check-clock-tree` and sign-off, run 55 |
| Static IR drop | at most 3% per rail | 2.57% (18.0 mV) on VDD and 2.52% (17.6 mV) on VSS with the workload's activity, 192.5 mW (estimate: SRAM power assumed, supply pins fed along their whole length) | sign-off, run 55 |
| Scan shift through every chain | all 16 chains | PASS, 28,473 scan flops in 16 chains | `make check-scan-shift`, run 55 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, run 55 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers` and `make views`, run 55 |
| SLVT share | at most 25% | 0.29% (513 of 177,306 cells) | `make check-vt-share`, run 55 |
| Hypothesis rate | at least 100% | 99.4% in `test=workload` (miss, after three attempts); 91.9% in `test=shapes`, 99.5% with a repeated merge request | bench in sign-off, run 55 |
| Merge interval | at most 3.0 cycles | 3.01 in `test=workload` (miss); 3.27 in `test=shapes`, 3.02 with a repeated merge request | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 in run 55's sign-off; the draws with `--seed 2` and `--seed 3` pass on run 48's RTL, with two survivors proved equivalent and two argued in runs/mutants.rst, and were not run again after the scaler change | sign-off, run 55, and the draws on run 48's RTL |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early` in `make ci` on commit acc3c85 |
| Hand-off views | every view checked | GDS, abstract, netlists, SPEF and constraints pass their checks; the timing models fail their port check at every corner, worst +127.1 ps at SS (listed) | `make views`, run 55 (runs/handoff_views.rst) |

Main's testbench has two checks that run 55's sign-off did not run, both added after commit 06f3acd: the ring run writes IDENT and STATUS and reads them back, and the directed run holds a C0 below the picture (runs/mutants.rst). On commit dc71dca, `signoff run --only lock,design,bench,coverage,mutants` passes with them: bench 15 of 15, lines 99.5% (1,979 of 1,989), branches 98.9% (903 of 913), mutants 30 of 30 and 20 of 20. Their gate-level runs were not run.

Figures that rest on the typical-only SRAM views are estimates. The run table is runs/runs.rst.

## Release 1.0

Release 1.0 is the commit tagged `jird-mvre-1.0`, with the RTL before both changes above. Its hand-off views and figures come from run 44, whose sign-off read SIGNOFF OPEN and whose release run read SIGNOFF FAIL (slack, electrical and goals, runs/closing_run.rst, *Release 1.0: the release run on run 44*). It is not signed off.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then `make check-reset-crossings`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. On commit dc71dca, whose testbench is main's, it took 32 minutes (1,948 s) in the continuous-integration run.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics: the clock nets with the worst slew split, data cells with setup slack to spare stepped down, hold repair and hold buffers; the whole design routed again from its guides; threshold swaps on the new routes for setup; then threshold swaps of data cells and launching registers for the last hold misses and of drivers for slew, `flow/eco_last.tcl`; `make do-eco` runs the first three sessions alone on the routed database in build/), `make final` (the routed ECO, then fill, final report and GDS; `ECO=0` skips the ECO; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`, and `check_reset_crossings` on the RTL), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Runs 48, 49, 50, 51 and 55 are such `make signoff` runs, and their results are in runs/list_rules.rst and runs/temporal_ceiling.rst. Give `SIGNOFF_ARGS=--record` to renew runs/signoff.csv from the run.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Known issues

The clock tree misses the specification's clock slew of 60 ps. `constraints/func.sdc` and `constraints/shift.sdc` set it as the clock-path limit of both clocks, and it holds at every corner. The installed sign-off command judges slew only against the Liberty limit of 320 ps, so its electrical check passes and does not show these misses. `make check-clock-tree` measures them on the final database of run 55 (every pin of the clock network, with the flow's extraction), and they are listed here under sign-off's item names.

| Item | Pins over 60 ps | Worst pin | Run |
|---|---|---|---|
| `jird_mvre:electrical:slew/func/SS` | 213 of 47,053 | 101.0 ps at `clkbuf_memory_15/A` | run 55 |
| `jird_mvre:electrical:slew/func/TT` | 102 of 47,053 | 96.6 ps at `clkbuf_leaf_98_core_clk/A` | run 55 |
| `jird_mvre:electrical:slew/func/FF` | 92 of 47,053 | 96.9 ps at `clkbuf_leaf_98_core_clk/A` | run 55 |
| `jird_mvre:electrical:slew/shift/SS` | 213 of 47,053 | 101.0 ps at `clkbuf_memory_15/A` | run 55 |
| `jird_mvre:electrical:slew/shift/TT` | 102 of 47,053 | 96.6 ps at `clkbuf_leaf_98_core_clk/A` | run 55 |
| `jird_mvre:electrical:slew/shift/FF` | 92 of 47,053 | 96.9 ps at `clkbuf_leaf_98_core_clk/A` | run 55 |

Both modes share one tree, so they give the same figures at each corner. The pins over the limit are inputs of clock buffers: the worst at SS is that of a line-buffer macro's clock buffer (`clkbuf_memory_15`), the worst at TT and FF that of a leaf buffer (`clkbuf_leaf_98_core_clk`), and others are leaf buffers of the register tree (such as `clkbuf_leaf_690_core_clk_regs` to `clkbuf_leaf_695_core_clk_regs`). The routed ECO splits only the clock nets with more than 110 ps at SS (two on run 55), so the nets between 60 and 110 ps are left as they are. The misses are not fixed. `signoff/pending` holds them under the own check's key `clock_slew` and not under these names, because the sign-off command finds no fault to list there.

## Open work

- The flow's route check reroutes only the markers away from its checker's tile edges and the reach around them, and leaves the markers on those bands, which cover about a fifth of the die, to sign-off (830 after the ECO's reroute on run 55, `flow/route_check.tcl`). A real marker in a band would reach sign-off's routing check, which found none on run 55.
- Placed setup, -65.6 ps at SS on run 55's placement, against the specification's -47 ps (run 48: -117.2 ps), on one path from `lookup_valid` in `neighbor_store` to `next_complete` in `collocated_store`. Repair after the clock tree clears it, and sign-off meets setup.
- Clock tree skew and insertion delay, 90.5 ps and 608.0 ps at SS on run 55 (run 48: 123.0 ps and 618.5 ps), with 213 tree pins over the 60 ps clock slew limit, worst 101.0 ps (run 48: 218, worst 144.7 ps), which *Known issues* lists by mode and corner. The builder pads the free register tree and the store slices with delay buffers to meet its own figure for the AMVP builder's gated subtree, which the tree that it writes does not reach (a probe at the tree stage of run 47, not merged). The ECO splits the two clock nets over 110 ps of slew; the line-buffer clock buffers on the register-tree net that it splits still give the worst clock slews.
- Utilization after routing, 60.2% on run 55 (run 48: 60.3%) against 52% plus 5 points. The tree's buffers, the hold cells and the repairs add about 8 points after placement; the ECO's area recovery took back 122.7 um2.
- Throughput, 99.4% and 3.01 cycles in the sustained workload (`test=workload`) after three attempts. Its CUs send identical merge requests, so the merge request behind each AMVP request takes a held collocated result, and its lost cycles lie at the CTU starts (review row R37). With a merge request of another CU shape behind each AMVP request, as mode decision sends them, every AMVP request costs the merge issue one cycle, and the shape traffic (`test=shapes`) gives 91.9% and 3.27 cycles (99.5% and 3.02 cycles with a second, identical merge request behind it, review row R52).
- The Liberty models keep only the latest clock-to-output of each arc, so they read hold at the outputs up to 127.1 ps better than the routed block at SS on run 55 (run 48: 196.6 ps), and the chip must time those ports flat. The M7 supply straps of the west, east and notch-west edges stand inside the die edge, and the IR drop with the straps fed only at their ends has not been measured (run 55: 2.57% fed along their whole length).
- Gate-level simulation of run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) fails, for a cause that is likely a simulation race and not shown (runs/first_layout.rst, *Runs 32 and 33*). The flow no longer builds that tree.
