# Jird-MVRE

Jird-MVRE builds the VVC merge and AMVP candidate lists for the inter mode decision of a 4K encoder core and gives it the rate, in 1/32 bit, of every motion hypothesis and merge index. It is one flat partition, `jird_mvre`, on ASAP7 with the metal stack cut to M7, to be closed at 943 ps (1.06 GHz) at SS, with 16 SRAM macros behind wrappers and two cost lanes.

![Routed jird_mvre, run 32: the outline, the 16 macros, the cells shaded by unit and the pins by interface (made by `make layout-image` from run 32's final database; detailed routing ended with no violation)](runs/layout.png)

The documents are in doc/: *Jird-MVRE interface* (ports, beats, registers, list rules, ordering, resets), *Jird-MVRE specification* (units, pipeline, floorplan, clocking, grid and the derivation of the main sizes), *Jird-MVRE integration notes* and *Jird-MVRE design review*.

## State

RTL freeze: the RTL is frozen at commit 7ca9828, the RTL that run 27 carries. It synthesizes to 160,958 cells (149,715 at the sign-off size check, buffers and ties aside) with 28,693 registers, and run 27 places it in 23,084 um2 of standard cells. At 52% over the free rows that area needs a die side of S = 272.3 um, and the flow now uses 272.16 um, the largest side of whole rows within the die area goal. Runs up to 31 used 270.54 um, where the placement stood at 52.8%. Any later RTL change needs a reason from a report, a review or a failing test.

The design is not signed off. The last whole sign-off run is still run 30, one `make signoff NUM_CORES=14` on a fresh clone of commit 9cef69c with the frozen RTL and the flow of that commit (runs/first_layout.rst, *Run 30: room beside the line buffer, and delay cells for hold*). Its verdict was SIGNOFF FAIL, and a separate `signoff run --record` on its results ended in SIGNOFF OPEN with every failure on the pending list. Its detailed routing stopped after 12 iterations with 143 violations, and setup missed by 118.5 ps at SS and hold by 74.1 ps at FF.

Since run 30 the RTL and the flow have changed, and no run has yet taken the new state through routing and sign-off:

- The locked limits now set the size to 300,000 cells and a die area goal of 74,200 um2, and the die side is 272.16 um, the 52% side for the frozen RTL in whole rows (*Jird-MVRE specification*, *Die side*).
- Three RTL changes after the freeze are merged, each with its reason, bench, coverage, three mutant draws and size check. The port handshakes take their reset mask from a register of their own (review row R35, for run 30's placed timing). `context_cost` converts each snapshot beat as it leaves the intake (rows R36 to R40, for the failing throughput goals, reviewed independently), which gives 99.4% and 3.01 cycles, so the goals are still missed after three attempts. The neighbor stores gate each payload by bit slice, four gates an entry, so that each gate clocks flops that lie together (row R42, for run 36's hold at global route): in run 38 hold at global route is -29.5 ps against -174.1 ps. A fourth change, two offer registers in the CU intake, was proved equal at its ports but placed worse and is not merged (row R41).
- Global routing keeps the stock track share on every layer, where runs up to 31 gave M4 to M6 more tracks than the detailed router could use. The whole neighbor-store area gets one 75% density blockage for the global placer (runs 32 and 33), and the line buffer's pin channels are 16 um wide.
- The tree builder now balances the clock gates itself (tree G of run 34). On global-route parasitics it halves run 30's skew (111.0 against 256.5 ps) and removes nearly all slew misses, but skew and insertion still miss their limits.
- Setup is repaired in full after the tree and after global routing, hold after the tree with the kit's delay cells first, and SLVT cells are open to repair. Detailed routing runs to its stock iteration count.

Run 32, with the stock track share and the thinned store area but the older tree, routed in detail to 0 violations after iteration 8 of the stock count, where run 30 had stopped at 143 after its cap of 12. Part of a sign-off run on it found no LVS short (run 30: 18), but the workload simulation of its final netlist failed with 830 mismatches in merge candidates, whose cause is not yet traced. Run 36 takes commit 007386a, with all of these, from synthesis (161,061 cells) through detailed routing, which ended with no violation after iteration 12 of the stock count. Its final netlist is proved equal to the synthesized one and passes every gate-level bench run, and LVS finds no short. On its own extraction, setup misses by 62.4 ps at SS on 30 endpoints (run 30: 118.5 ps on 376), and hold by 148.7 ps at FF on 1,952 endpoints in the above-left store (run 30: 74.1 ps on 584), whose gated branches arrive late; the bit-slice gates of run 38 address that. Its DRC, clock-tree and power checks have not been run. Placed setup is -74.1 ps, the CU intake's offer loop alone, and after the tree's repair setup is -4.4 ps and hold +9.2 ps on placement parasitics. Global routing ended without overflow after 23 extra rounds. On its parasitics, after the stage's repair, setup is -115.5 ps (TNS -568 ps) and hold -174.1 ps at FF (TNS -95,064 ps), in the above-left store, whose entries' gated branches spread over the whole store and reach 400 to 530 ps of slew at their roots. The routed ECO stage works in two sessions with an incremental global route, but its detailed route of the changed nets has not finished on this machine's memory, so `make final` still leaves it out (run 35). The hand-off views are built by `make views`, so far on run 30's database, where the Liberty models miss the port check at the valid and ready outputs (runs/handoff_views.rst). Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 50,000; the frozen RTL counts about 150,000 without buffers and ties, and the size setting is 300,000 | 161,313 after synthesis of the current RTL (run 38); the size check passed on each RTL change, last at 150,350 with buffers and ties aside | `make synth`, run 38; `signoff --only size` in runs/store_gates.rst |
| Cost lanes | 2 to 4, nearest 50,000 cells | 2 | first synthesis at 4 lanes gave 216,126 cells |
| Die side S | from 52% over the free area; die area (bounding box) at most 74,200 um2 | flow set to 272.16 um (74,071 um2), L-shaped polygon; runs up to 31 used 270.54 um | *Jird-MVRE specification*, *Die side*; run 27 |
| Utilization over the free rows | 52% at RTL freeze | 51.9% | `make check-floorplan` in `make ci` on commit 007386a |
| Placed setup WNS, SS, `func` | -47 ps or better | -74.1 ps, TNS -3,418 ps (miss, estimate), all on the CU intake's offer loop (63 endpoints); the next group is at -18.7 ps | `make timing`, run 36 |
| Placed hold WNS, FF, before repair | | +5.3 ps (estimate) | `make timing`, run 36 |
| Hypothesis rate | at least 100% | 99.4% (miss, after three attempts) | bench `test=workload`, `signoff --only lock,design,bench,coverage,mutants` on commit 84237c2, whose RTL run 36 carries |
| Merge interval | at most 3.0 cycles | 3.01 (miss, after three attempts) | the same run |
| Merge latency | at most 14 cycles | 6 | the same run |
| Hypothesis rate, CUs of 8 hypotheses | reported | 36.4% | the same run, `test=short_cu` |
| Line and branch coverage | 90% | 99.5% and 98.9% | the same run, and `make ci` on commit 007386a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor; the draws with `--seed 2` and `--seed 3` pass too, with their survivors argued or proved in runs/mutants.rst | the same run, and `--seed 2` and `--seed 3` on the same RTL |
| Gate-level simulation | every bench run, both netlists | PASS from all four starts on the synthesized and on the final netlist | `signoff --only gatesim`, run 36; run 32's netlists after its older tree fail (runs/first_layout.rst) |
| Equivalence, final netlist against the synthesized one | proved | PASS | `signoff --only equiv`, run 36 |
| Early sign-off on the placed database | PARTIAL is its best verdict | PARTIAL | `make early`, run 27; `make ci` on commit 2e62696 |
| No control output unknown after reset | Icarus four-state run | PASS | `make check-four-state`, run 30 |
| Setup and hold after the tree | | -4.4 ps (TNS -7.6 ps) and +9.2 ps after repair, placement parasitics (estimate) | `make cts`, run 36 |
| Global routing overflow | none | 0 at the stock track share, after 21 extra rounds | `make grt`, run 32 |
| Detailed routing violations | none | 0 after iteration 12 of the stock count on run 36, and after iteration 8 on run 32's layout with the older tree; run 30 stopped at 143 after its cap of 12 | `make route`, runs 36 and 32; `make signoff`, run 30 |
| Setup and hold at sign-off | 0 or better | run 36: setup -62.4 ps at SS (30 endpoints), hold -148.7 ps at FF (1,952 endpoints) (miss); run 30: -118.5 ps (376) and -74.1 ps (584) | `signoff --only slack`, run 36; whole sign-off run, run 30 |
| DRC and LVS | clean | LVS: no short on runs 36 and 32 (run 30: 18); DRC not yet run on them (run 30: 6 markers in 3 rules in the sampled windows) | `signoff --only lvs`, runs 36 and 32; whole sign-off run, run 30 |
| Clock tree on the routed database | skew 40 ps and insertion 300 ps at SS, slew 60 ps at TT | run 36, sign-off's clocks check: 5 of 28,430 clock pins over 60 ps at TT (worst 202.5 ps), 3 of 2,319 port registers over 47.2 ps from the mean (worst 113.0 ps at SS) (miss); run 30: 4,167 pins over (246.0 ps) and 37 registers; `check_clock_tree` last on run 30: skew 298.4 ps, insertion 631.3 ps at SS (miss) | `signoff --only clocks`, run 36; `make check-clock-tree`, run 30 |
| Scan shift through every chain | all 16 chains | PASS, 28,608 scan flops | `make check-scan-shift`, run 30 |
| Static IR drop | at most 3% per rail | 2.63% with the workload's activity (165.0 mW) and the supply pins on M7 (estimate, the SRAM power is assumed); the flow's own analysis with its default activity at SS gives 8.62% and 8.66% | whole sign-off run, run 30 |
| Shapes above M7 in the GDS | none | PASS, 0 shapes above M7 | `make check-gds-layers`, run 30 |
| SLVT share | at most 25% | 0.00% of 168,368 cells | `make check-vt-share`, run 30 |

Every miss stands in `signoff/pending` with its figure and cause.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants`, then the flow through detailed placement with the scan chains stitched (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal memory placement or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 39 minutes on 8 cores from a clean clone of commit dbcc828, with an empty HOME, while parts of sign-off ran on run 36 beside it.

Other targets: `make place` (the flow through detailed placement), `make cts`, `make grt`, `make route`, `make eco` (repair on the routed database with extracted parasitics, then routing of the changed nets; `make do-eco` runs it alone on the routed database in build/, and `make final ECO=1` puts it before the finish stage), `make final` (fill, final report and GDS; `make` alone builds this far), `make views` (the hand-off views in build/handoff, with their checks: GDS, abstract LEF, a Liberty model of each corner written in a session of its own, both netlists, SPEF and the constraints of each mode, runs/handoff_views.rst), `make pin-tables` (the pin tables of *Jird-MVRE integration notes* from the final DEF), `make timing`, `make routed-timing`, `make cells`, `make image`, `make layout-image`, `make check-floorplan`, `make drc-map` (where the detailed router's violations lie, in 20 um bins) and `make density-map` (cell area by 20 um bin, on the database given as `DENSITY_ODB`). The project's own sign-off scripts are in scripts/ (`check_scan_shift`, `check_four_state`, `check_gds_layers`, `check_vt_share`, `check_clock_tree`), each with a `--self-test` that shows it failing on a bad input (runs/own_checks.rst). `make signoff` builds through the GDS, runs the whole `signoff run` into build/signoff/full and then these scripts on the final results, and fails if any of them fails. Run 30 is one such `make signoff` from a fresh clone, and its result, item by item, is in runs/first_layout.rst. `make signoff` does not pass `--record`, so runs/signoff.csv is renewed by a separate `signoff run --record` after a change that moves the figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. The flow runs only on a copy of the platform without M8, M9, V7 and V8, made at build time by `flow/reduced_stack.py` (runs/reduced_stack.rst).

## Open work

- A whole `make signoff` on the current RTL and flow. Run 36 is routed in detail with no violation. Run 32's layout, with the stock track share and the thinned store area but the older tree, routed in detail to 0 violations after iteration 8 (runs/first_layout.rst, *Runs 32 and 33*), where run 30 stopped at 143 after its cap of 12.
- Gate-level simulation: every bench run fails on run 32's netlists after its tree step (the older tree with `cts_balance.tcl`) and passes on its placed netlist and on run 36's netlists, after the tree and final, built with the tree builder. The connectivity is the same before and after run 32's tree step, so a simulation race in that tree is the likely cause, not yet shown (runs/first_layout.rst, *Runs 32 and 33*).
- Placed setup: the CU intake's offer loop runs through the neighbor store's issue decision and back across the die in one cycle (-74.1 ps in run 36). Two offer registers selected after the registers did not help (run 37). Copies of the select for groups of muxes and a placement region beside the neighbor store are the next steps.
- Throughput: 99.4% and 3.01 cycles after three attempts. Every lost cycle lies at the CTU starts, in the neighbor store's CTU-start hold and the AMVP above-row wait (review row R37).
- Clock tree: skew and insertion miss 40 ps and 300 ps. Each store entry's flops spread over the whole store, because the placer keeps each bit of all 64 entries together (runs/clock_tree.rst). Gating by bit slice cut a gate's spread from 117 x 149 um to 43 x 45 um (run 38), but the entries' enables now drive four gates apart. The tree step's 5,033 hold cells (run 36: 6,415) serve mostly scan links across the tree's 320 ps of skew (runs/store_gates.rst). Run 38 has not been routed in detail or checked by `check_clock_tree`.
- Routed ECO: the repair works, but the detailed route of the changed nets grew to 24 to 30 GB beside other jobs and was stopped (run 35). It has to be run alone, or with the unchanged nets frozen, before it can be the default stage.
- Hand-off: the views are built from run 30's database. The Liberty models read hold at the valid and ready outputs up to 297 ps better than the routed block, and the supply straps on three edges stand inside the die edge (signoff/pending). Release 1.0 waits for the closing run.
