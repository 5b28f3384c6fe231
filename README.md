# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 43: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 43's final database, run 41's layout after the routed ECO)](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* and *Jird-MVRE design review*.

## State

RTL freeze: the RTL is frozen at commit 7ca9828, the RTL that run 27 carries. It synthesizes to 160,958 cells (149,715 at the sign-off size check, buffers and ties aside) with 28,693 registers, and run 27 places it in 23,084 um2 of standard cells. At 52% over the free rows that area needs a die side of S = 272.3 um, and the flow now uses 272.16 um, the largest side of whole rows within the die area goal. Runs up to 31 used 270.54 um, where the placement stood at 52.8%. Any later RTL change needs a reason from a report, a review or a failing test.

The design is not signed off. Run 41 is the last whole `make signoff` from a clean clone, of commit 0cde89c, whose stages up to global routing ran at 6 threads (runs/closing_run.rst). It routes clean, and DRC, LVS, the routing check and sign-off's clocks check pass, but setup misses by 52.2 ps at SS and hold by 4.0 ps at FF, and its final Verilog joined the last nets of scan chains 5 and 8 to their ports.

Run 43 takes run 41's routed database through the routed ECO of commit 13c5e78 (repair on the extracted routes, then the whole design routed again from its guides, clean after iteration 16) and the finish stage, and runs the whole sign-off on it. Its GDS passes DRC in the sampled windows and LVS, where run 42's had lost the router's patch shapes because the ECO wrote its database after `extract_parasitics`, which re-encodes the wires. Structure, equivalence with the synthesized netlist and the RTL, every gate-level run, scan shift, four-state reset, routing, the clocks check, power and static IR drop (2.95% on VDD with the workload's activity) pass, and hold is met (+5.7 ps at FF). Setup misses by 169.7 ps at SS on 11 endpoints and 58 pins are over the slew limit at SS, all on or behind one net: the enable of one store entry's slice gates, which the reroute took through about 372 um of wire. Sign-off's verdict was SIGNOFF FAIL only because the DRC, LVS and IR-drop pending rows had nothing left to hold (they are removed); slack, electrical and the throughput goals stay open. Run 43 was started from a copy of run 41's build and is not a clean-clone run. Every miss stands in `signoff/pending` with its figure and cause.

Since run 30 the RTL and the flow have changed:

- The locked limits now set the size to 300,000 cells and a die area goal of 74,200 um2, and the die side is 272.16 um, the 52% side for the frozen RTL in whole rows (*Jird-MVRE specification*, *Die side*).
- Three RTL changes after the freeze are merged, each with its reason, bench, coverage, three mutant draws and size check. The port handshakes take their reset mask from a register of their own (review row R35, for run 30's placed timing). `context_cost` converts each snapshot beat as it leaves the intake (rows R36 to R40, for the failing throughput goals, reviewed independently), which gives 99.4% and 3.01 cycles, so the goals are still missed after three attempts. The neighbor stores gate each payload by bit slice, four gates an entry, so that each gate clocks flops that lie together (row R42, for run 36's hold at global route). A fourth change, two offer registers in the CU intake, was proved equal at its ports but placed worse and is not merged (row R41).
- Global routing keeps the stock track share on every layer, where runs up to 31 gave M4 to M6 more tracks than the detailed router could use. The whole neighbor-store area gets one 75% density blockage for the global placer (runs 32 and 33), and the line buffer's pin channels are 16 um wide.
- The tree builder balances the clock gates itself (tree G of run 34), with a four-size buffer list, sink clustering and the 60 ps slew limit.
- Synthesis loads all three Vt flavours and maps to LVT and RVT only, so that the repair steps can use SLVT cells. Up to run 38 the database held no SLVT master, and no step could.
- Setup is repaired in full after the tree and after global routing. After global routing a second round repairs slew again and hold, with the kit's delay cells first. Detailed routing runs to its stock iteration count.
- The routed ECO is a default stage of `make final` and runs in three sessions: repair on the extracted routes (with a 20 ps setup margin, a 20% slew margin and a repeater on every wire over 150 um), the whole design routed again from its guides, since routing only the changed nets beside the kept wires needed more memory than the machine has (run 35), and threshold swaps on the new routes' failing setup paths, which change no wire. Its database is written before any extraction. The repeater length and the threshold swaps came after run 43 and have not yet run through sign-off.
- Scan output buffering gives the port's name to the port's new net and renames any net that still carries it, so the final Verilog can no longer join a chain's last net to its port; the finish stage still checks every port's net name.

Figures that rest on the typical-only SRAM views are estimates. The hand-off views are built by `make views`, last on run 41's database. They carry its final netlist with the two joined scan nets, and the Liberty models miss the port check at the valid and ready outputs (runs/handoff_views.rst). They were not rebuilt on run 43.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the frozen RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 161,349 after synthesis (run 41), 174,189 after routing without fill, taps and macros; the size check passes | `make synth` and whole sign-off run, run 41 |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S | from 52% over the free area; die area (bounding box) at most 74,200 um2 | flow set to 272.16 um (74,071 um2), L-shaped polygon; runs up to 31 used 270.54 um | *Jird-MVRE specification*, *Die side*; run 27 |
| Utilization over the free rows | 52% at RTL freeze | 51.9% placed; 60.0% after routing and the ECO (the final check's bound is 5 points, miss) | `make check-floorplan` in `make ci` on commit 0cde89c; `make check-utilization`, run 43 |
| Placed setup WNS, SS, `func` | -47 ps or better | -14.9 ps, TNS -188 ps (estimate), the line buffer's write data and the merge builder's factor products | `make timing`, run 41 |
| Placed hold WNS, FF, before repair | | -0.7 ps (estimate) | `make timing`, run 41 |
| Hypothesis rate | at least 100% | 99.4% (miss, after three attempts) | bench `test=workload`, `signoff --only lock,design,bench,coverage,mutants` on commit 84237c2, whose RTL run 36 carries |
| Merge interval | at most 3.0 cycles | 3.01 (miss, after three attempts) | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run, and `make ci` on commit 007386a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor; the draws with `--seed 2` and `--seed 3` pass too, with their survivors argued or proved in runs/mutants.rst | the same run, and `--seed 2` and `--seed 3` on the same RTL |
| Gate-level simulation | every bench run, both netlists | PASS, all 20 runs on the synthesized and the final netlist (runs 43 and 42); run 41's final netlist failed 9 of 10 tests, because two scan chains' last nets carried their ports' names | whole sign-off runs, runs 43, 42 and 41 |
| Equivalence, final netlist against the synthesized one | proved | PASS, and the final netlist against the RTL too (runs 43 and 42); FAIL on run 41 (2 registers, the same cause) | whole sign-off runs, runs 43, 42 and 41 |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early`, run 27; `make ci` on commit 2e62696 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, runs 43, 42 and 41 |
| Setup and hold after the tree | | +0.01 ps and +9.1 ps after repair, placement parasitics (estimate) | `make cts`, run 41 |
| Global routing overflow | none | 0 at the stock track share, after 10 extra rounds; setup -3.3 ps and hold +3.2 ps on its parasitics | `make grt` and `make routed-timing`, run 41 |
| Detailed routing violations | none | 0 after iteration 14 of the stock count | `make route`, run 41 |
| Setup and hold at sign-off | 0 or better | run 43 (run 41 after the routed ECO): setup -169.7 ps at SS on 11 endpoints, all behind one store entry's slice-gate enable (miss), hold +5.7 ps at FF; with threshold swaps on run 43's routes -105.5 ps on 6 endpoints on the project's own extraction, not signed off; run 42: -4.3 ps (2), hold met; run 41: -52.2 ps (53) and -4.0 ps (3); run 30: -118.5 ps (376) and -74.1 ps (584) | whole sign-off runs, runs 43, 42 and 41; `flow/eco_vt.tcl` on run 43 |
| DRC and LVS | clean | run 43: clean (DRC in 157 of the die's 784 windows, LVS by tracing the GDS to the cells' pins, routing check); run 41 clean too; run 42 failed both, because the ECO wrote its database after extraction (fixed in commit 13c5e78) | whole sign-off runs, runs 43, 41 and 42 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps | skew 138.4 ps and insertion 657.6 ps at SS (110.9 ps and 513.8 ps at TT, 96.3 ps and 434.5 ps at FF), 286 of 46,926 tree pins over 60 ps at SS (miss); sign-off's clocks check (register clock pins at TT, port-register skew) passes | `make check-clock-tree` and whole sign-off run, run 43 |
| Scan shift through every chain | all 16 chains | PASS, 28,420 scan flops (runs 43 and 42); run 41 broke chains 5 and 8 in its final Verilog | `make check-scan-shift`, runs 43, 42 and 41 |
| Static IR drop | at most 3% per rail | 2.95% on VDD and 2.90% on VSS with the workload's activity (191.9 mW, estimate; the supply pins are fed along their whole length, see `supply_pin_inset` in signoff/pending); run 30: 2.63% | whole sign-off run, run 43 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers`, run 43 |
| SLVT share | at most 25% | 0.26% (458 of 175,149 cells) | `make check-vt-share`, run 43 |

Every miss stands in `signoff/pending` with its figure and cause.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 39 minutes on 8 cores from a clean clone of commit dbcc828, with an empty HOME, while parts of sign-off ran on run 36 beside it.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics, the whole design routed again from its guides, then threshold swaps on the new routes; `make do-eco` runs it alone on the routed database in build/), `make final` (the routed ECO, then fill, final report and GDS; `ECO=0` skips the ECO; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Run 30 is one such `make signoff` from a fresh clone, and its result, item by item, is in runs/first_layout.rst. `make signoff` does not pass `--record`, so runs/signoff.csv is renewed by a separate `signoff run --record` after a change that moves the figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Open work

- A whole `make signoff` from a clean clone of the current commit, with the routed ECO in `make final`. Run 43 shows the ECO on a copy of run 41's build; run 44, a clean clone taken at commit d73095c and brought to commit 57f46b7 before its ECO (the commits between them change only the ECO, its settings and the records), was in detailed routing when this was written. The release run (`signoff run --release`) and release 1.0 wait for it.
- Setup at sign-off: -169.7 ps at SS on 11 endpoints in run 43, all through the enable net of the above-left store's entry 54, whose slice gates lie far apart and whose new route runs about 372 um. The ECO's repeater on wires over 150 um and its threshold swaps (-105.5 ps on the project's extraction of run 43 with the swaps) are in the flow and have not been through sign-off. Gathering each entry's slice gates, or driving each gate's enable from a copy near it, is the structural fix, not yet tried.
- Slew: 58 pins over 320 ps at SS in run 43 (run 42: 39, run 41: 155), led by the same net.
- Throughput: 99.4% and 3.01 cycles after three attempts. Every lost cycle lies at the CTU starts, in the neighbor store's CTU-start hold and the AMVP above-row wait (review row R37).
- Clock tree: skew 138.4 ps and insertion 657.6 ps at SS against 40 ps and 300 ps (run 43). Every clock gate adds its own subtree below the point where the builder balances it, and the cost lanes' flops are clocked 138 ps before the above-left store's payload. The tree step's hold cells serve mostly scan links across that skew (runs/store_gates.rst).
- Utilization after routing: 60.0% against 52% plus 5 points (run 43); placement meets 51.9%.
- The hand-off views were last built on run 41 and carry its joined scan nets; they are to be rebuilt on the next signed-off run. The Liberty models miss the port check at the valid and ready outputs, and the M7 supply straps stand inside the die edge (signoff/pending).
- Gate-level simulation of run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) fails, for a cause that is likely a simulation race and not shown (runs/first_layout.rst, *Runs 32 and 33*). The flow no longer builds that tree.
