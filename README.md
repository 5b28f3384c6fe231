# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 41: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 41's final database; detailed routing ended with no violation)](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* and *Jird-MVRE design review*.

## State

RTL freeze: the RTL is frozen at commit 7ca9828, the RTL that run 27 carries. It synthesizes to 160,958 cells (149,715 at the sign-off size check, buffers and ties aside) with 28,693 registers, and run 27 places it in 23,084 um2 of standard cells. At 52% over the free rows that area needs a die side of S = 272.3 um, and the flow now uses 272.16 um, the largest side of whole rows within the die area goal. Runs up to 31 used 270.54 um, where the placement stood at 52.8%. Any later RTL change needs a reason from a report, a review or a failing test.

The design is not signed off. Run 41 is the last whole `make signoff` from a clean clone, of commit 0cde89c, whose stages up to global routing ran at 6 threads (runs/closing_run.rst). It routes clean, and DRC, LVS, the routing check and sign-off's clocks check pass. Setup missed by 52.2 ps at SS on 53 endpoints and hold by 4.0 ps at FF on 3. Its final Verilog joined the last nets of scan chains 5 and 8 to their ports, because those nets kept the ports' names when the ports were buffered, so structure, equivalence, the RTL check, gate-level simulation and scan shift failed, and power and IR drop could not run.

Run 42 takes run 41's routed database through the routed ECO, which repairs on the extracted routes and then routes the whole design again (ended clean after iteration 13), and through the finish stage of commit 4031a27, which gives every port's net its port's name. Its whole sign-off run, from a worktree whose only differences from main are its pending rows, finds the final netlist equal to the synthesized one and to the RTL and passes every gate-level run and scan shift. Setup misses by 4.3 ps at SS on 2 input paths from `cu_data`, hold is met, and 39 pins are over the slew limit at SS. But its GDS breaks four DRC rules (48,725 markers of V1 enclosure by M2 in the sampled windows) and misses 23 of the database's shapes, which fails LVS too, where run 41 was clean, so the ECO's route session is not yet fit for the default flow. Sign-off's clocks check passes. The IR-drop and routing checks and the verdict were not in when this was written. The ECO is not yet a default stage of `make final`. Every failure stands in `signoff/pending` with its figure and cause.

Since run 30 the RTL and the flow have changed:

- The locked limits now set the size to 300,000 cells and a die area goal of 74,200 um2, and the die side is 272.16 um, the 52% side for the frozen RTL in whole rows (*Jird-MVRE specification*, *Die side*).
- Three RTL changes after the freeze are merged, each with its reason, bench, coverage, three mutant draws and size check. The port handshakes take their reset mask from a register of their own (review row R35, for run 30's placed timing). `context_cost` converts each snapshot beat as it leaves the intake (rows R36 to R40, for the failing throughput goals, reviewed independently), which gives 99.4% and 3.01 cycles, so the goals are still missed after three attempts. The neighbor stores gate each payload by bit slice, four gates an entry, so that each gate clocks flops that lie together (row R42, for run 36's hold at global route). A fourth change, two offer registers in the CU intake, was proved equal at its ports but placed worse and is not merged (row R41).
- Global routing keeps the stock track share on every layer, where runs up to 31 gave M4 to M6 more tracks than the detailed router could use. The whole neighbor-store area gets one 75% density blockage for the global placer (runs 32 and 33), and the line buffer's pin channels are 16 um wide.
- The tree builder balances the clock gates itself (tree G of run 34), with a four-size buffer list, sink clustering and the 60 ps slew limit.
- Synthesis loads all three Vt flavours and maps to LVT and RVT only, so that the repair steps can use SLVT cells. Up to run 38 the database held no SLVT master, and no step could.
- Setup is repaired in full after the tree and after global routing. After global routing a second round repairs slew again and hold, with the kit's delay cells first. Detailed routing runs to its stock iteration count.
- The routed ECO now routes the whole design again from its guides (`ECO_REROUTE = all`), since routing only the changed nets beside the kept wires needed more memory than the machine has (run 35). It is still not a default stage of `make final`.

Figures that rest on the typical-only SRAM views are estimates. The hand-off views are built by `make views`, last on run 41's database. They carry its final netlist with the two joined scan nets, and the Liberty models miss the port check at the valid and ready outputs (runs/handoff_views.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the frozen RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 161,349 after synthesis (run 41), 174,189 after routing without fill, taps and macros; the size check passes | `make synth` and whole sign-off run, run 41 |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S | from 52% over the free area; die area (bounding box) at most 74,200 um2 | flow set to 272.16 um (74,071 um2), L-shaped polygon; runs up to 31 used 270.54 um | *Jird-MVRE specification*, *Die side*; run 27 |
| Utilization over the free rows | 52% at RTL freeze | 51.9% placed; 59.9% after routing and the ECO (the final check's bound is 5 points, miss) | `make check-floorplan` in `make ci` on commit 0cde89c; `make check-utilization`, run 42 |
| Placed setup WNS, SS, `func` | -47 ps or better | -14.9 ps, TNS -188 ps (estimate), the line buffer's write data and the merge builder's factor products | `make timing`, run 41 |
| Placed hold WNS, FF, before repair | | -0.7 ps (estimate) | `make timing`, run 41 |
| Hypothesis rate | at least 100% | 99.4% (miss, after three attempts) | bench `test=workload`, `signoff --only lock,design,bench,coverage,mutants` on commit 84237c2, whose RTL run 36 carries |
| Merge interval | at most 3.0 cycles | 3.01 (miss, after three attempts) | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run, and `make ci` on commit 007386a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor; the draws with `--seed 2` and `--seed 3` pass too, with their survivors argued or proved in runs/mutants.rst | the same run, and `--seed 2` and `--seed 3` on the same RTL |
| Gate-level simulation | every bench run, both netlists | PASS, all 20 runs on the synthesized and the final netlist (run 42); run 41's final netlist failed 9 of 10 tests, because two scan chains' last nets carried their ports' names | whole sign-off runs, runs 42 and 41 |
| Equivalence, final netlist against the synthesized one | proved | PASS, and the final netlist against the RTL too (run 42); FAIL on run 41 (2 registers, the same cause) | whole sign-off runs, runs 42 and 41 |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early`, run 27; `make ci` on commit 2e62696 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, runs 42 and 41 |
| Setup and hold after the tree | | +0.01 ps and +9.1 ps after repair, placement parasitics (estimate) | `make cts`, run 41 |
| Global routing overflow | none | 0 at the stock track share, after 10 extra rounds; setup -3.3 ps and hold +3.2 ps on its parasitics | `make grt` and `make routed-timing`, run 41 |
| Detailed routing violations | none | 0 after iteration 14 of the stock count | `make route`, run 41 |
| Setup and hold at sign-off | 0 or better | run 42 (run 41 after the routed ECO): setup -4.3 ps at SS on 2 endpoints, both from the input cu_data (miss), hold met; run 41: -52.2 ps (53) and -4.0 ps (3); run 30: -118.5 ps (376) and -74.1 ps (584) | whole sign-off runs, runs 42 and 41 |
| DRC and LVS | clean | run 41: clean (DRC in 157 of the die's 784 windows, LVS by tracing the GDS to the cells' pins, routing check); run 42, after the ECO: DRC fails (V1.M2.EN.2 48,725, M3.S.6 49, M2.S.6 44, V1.S.3 6, 23 shapes missing from the GDS) | whole sign-off runs, runs 41 and 42 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps | skew 137.7 ps and insertion 657.2 ps at SS (110.5 ps and 513.7 ps at TT, 96.1 ps and 434.6 ps at FF), 290 of 46,926 tree pins over 60 ps at SS (miss); sign-off's clocks check (register clock pins at TT, port-register skew) passed on run 41 | `make check-clock-tree`, run 42; whole sign-off run, run 41 |
| Scan shift through every chain | all 16 chains | PASS, 28,420 scan flops (run 42); run 41 broke chains 5 and 8 in its final Verilog | `make check-scan-shift`, runs 42 and 41 |
| Static IR drop | at most 3% per rail | not measured on run 41, because the workload fails on its final netlist; run 30: 2.63% with the workload's activity (165.0 mW, estimate) | whole sign-off run, runs 41 and 30 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers`, run 41 |
| SLVT share | at most 25% | 0.12% (213 of 174,936 cells) | `make check-vt-share`, run 42 |

Every miss stands in `signoff/pending` with its figure and cause.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 39 minutes on 8 cores from a clean clone of commit dbcc828, with an empty HOME, while parts of sign-off ran on run 36 beside it.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics, then the whole design routed again from its guides, or only the changed nets with `ECO_REROUTE=changed`; `make do-eco` runs it alone on the routed database in build/, and `make final ECO=1` puts it before the finish stage), `make final` (fill, final report and GDS; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Run 30 is one such `make signoff` from a fresh clone, and its result, item by item, is in runs/first_layout.rst. `make signoff` does not pass `--record`, so runs/signoff.csv is renewed by a separate `signoff run --record` after a change that moves the figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Open work

- A whole `make signoff` from a clean clone with the routed ECO in `make final`. Run 42 shows the ECO on run 41's routed database, but its GDS fails DRC (V1 enclosure by M2, corner spacing on M2 and M3) and misses 23 shapes of the database, where run 41's route-stage layout was clean. The ECO's route session calls `detailed_route` with its own arguments, the first suspect.
- Setup at sign-off: -4.3 ps at SS on 2 paths from the input `cu_data` in run 42, which the port budget leaves short. Before the ECO (run 41), -52.2 ps on 53 endpoints, led by the enables of the above-left store's slice gates.
- Slew: 39 pins over 320 ps at SS in run 42 (run 41: 155). The ECO repairs slew on its own extraction and then routes every net again, which moves some nets back over the limit.
- Scan output buffering in `flow/scan_ports.tcl` still leaves the chain's last net with the port's name. The finish stage renames it, and the cause is to be fixed at the next full run, since changing it now would change every stage after placement.
- Throughput: 99.4% and 3.01 cycles after three attempts. Every lost cycle lies at the CTU starts, in the neighbor store's CTU-start hold and the AMVP above-row wait (review row R37).
- Clock tree: skew 138.0 ps and insertion 655.6 ps at SS against 40 ps and 300 ps (run 41). Every clock gate adds its own subtree below the point where the builder balances it, and the cost lanes' flops are clocked 138 ps before the above-left store's payload. The tree step's hold cells (4,469 in run 41) serve mostly scan links across that skew (runs/store_gates.rst).
- Gate-level simulation of run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) fails, for a cause that is likely a simulation race and not shown (runs/first_layout.rst, *Runs 32 and 33*). The flow no longer builds that tree.
- Hand-off: the views are built from run 41's database and carry its final netlist. The Liberty models read hold at the valid and ready outputs up to 246.7 ps better than the routed block at SS, and the supply straps on three edges stand inside the die edge (signoff/pending). Release 1.0 waits for a signed-off run.
