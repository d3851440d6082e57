# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. Release 1.3 is the tape-out base with 261 clusters of spare cells designed in, and on it one metal-only ECO, finding R7 of the design review record, which opens only the written bank's kernel interface gate on a kernel write. The base and the ECO'd layout are each signed off as a whole run from a clean checkout, `signoff_12` and `signoff_13`. Both gave SIGNOFF OPEN, with every check passed in both modes at the slow, typical and fast corners but one item of the mutants check, which stands in `signoff/pending` with a tool reason (see Open below). Release 1.3 is the current release.

A four-lane derivative, the level `czt_engine_l4`, serves a second SoC at one window per 800 cycles with the same ports, SRAMs, register map and test vectors. It has reached its RTL freeze and a first full pass (see Four-lane derivative below); its closure and sign-off follow.

![Routed layout of czt_engine](doc/layout.png)

The targets and the measured results of release 1.3 are listed below, for the ECO'd layout that is delivered and, where they differ, for the base. The figures come from `signoff_13` (ECO'd layout, commit 57fc076) and `signoff_12` (base, commit 2c8fee5), run in one clean checkout (run record 09 in `runs/`), unless the source says otherwise. The base's layout does not change between the two commits. The layout picture is of the ECO'd layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Die area | <= 4,700,000 um2 | 3680.64 x 1239.84 um (4,563,405 um2) | signoff_13 |
| Starting utilization | 62% | 62.01% (2,762,850 um2 with 47,829 um2 of spare cells, over a core of 4,455,390 um2) | `make signoff` |
| Spare cells | clusters within about 100 um of every logic cell | 261 clusters, 3,654 cells, 47,829 um2 (2.4%); worst 96.0 um | `make signoff`, run record 09 |
| Setup, func, 150 MHz | >= 0 ns | +0.159 slow, +1.504 typical, +2.254 fast; TNS 0 (base +0.160, +1.505, +2.254) | signoff_13, signoff_12 |
| Hold, func | >= 0 ns | +0.105 fast, +0.191 typical, +0.283 slow (base +0.286 slow) | signoff_13, signoff_12 |
| Hold, shift | >= 0 ns | +0.105 fast, +0.191 typical, +0.283 slow | signoff_13 |
| Setup, shift, 25 MHz | >= 0 ns | +14.305 slow, +17.350 typical, +19.048 fast; TNS 0 | signoff_13 |
| Stage balance | spread <= 1.0 ns | 0.609 ns (base 0.606 ns) on sign-off's func slow timing | `make signoff` |
| Clock gate pin slew | <= 150 ps at the typical corner | 45 ps (71 ps slow); no gate on a trunk net | `make signoff` (`clock_arrivals`) |
| Power in sustained operation | no more than release 1.1 (231.3 mW) | 225.5 mW (base 225.4 mW, release 1.2 225.1 mW) | signoff_13, signoff_12 |
| Power, engine enabled and idle | reported | 19.26 mW (base 19.26 mW) | `make power_spans`, run record 09 |
| Power, kernel load | reported | 19.24 mW (base 19.47 mW: the ECO returns 0.23 mW) | `make power_spans`, run record 09 |
| Static IR drop at sustained power | <= 3% | 0.159% (1.91 mV) | signoff_13 |
| Cells | <= 210,000 | 113,569 after synthesis, 131,990 placed | signoff_13 |
| ECO, metal only | no cell added, moved, resized or removed | 0 of each, 99 nets rerouted; Metal2 to TopMetal1 and their vias changed, Metal1 and below unchanged | signoff_13 (frozen), `make eco_layers` |
| ECO netlist | equal to the patched RTL | EQUIVALENT | `make eco_equiv_routed` in `make signoff` |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | signoff_13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 12 of 20 in control | signoff_13, signoff_12 |
| Top layer | TopMetal1, TopMetal2 left to the chip | no TopMetal2 shape | `make signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN on both layouts, mutants in control logic alone | signoff_13, signoff_12 |

Power is judged in sustained operation, in the window of release 1.1, from the first output TLAST of the workload run to the TLAST two windows before the last (212,787 to 255,056 ns), at the typical corner.

## Status

Closed in release 1.3:

- spare cells: 261 clusters of 14 cells with their own ties, fixed before placement on a staggered grid, at each SRAM band's centre and where the route round a macro is longer, counted by the floorplan, left out of the scan chains and taken by prefix in every check, with a spare-distance check and a spare-cell map (`doc/spare_cells.csv`)
- no clock gate on a trunk net: the bank 3 port B gate's 323 ps of release 1.2 is now 45 ps at most over all gates, and `make clock_arrivals` limits it
- finding R7 as a metal-only ECO: the patch in `eco/`, a fresh synthesis, a derived logic difference, the `metal_eco` stage on the routed base, its own sign-off configuration with the frozen base, the mask comparison and the proof of the ECO'd netlist, all run by `make signoff` and, but for the sign-off runs, by CI

Closed since release 1.3, for the four-lane derivative up to its RTL freeze:

- the eight-lane engine rebuilds as released: `make release_defs` compares the rebuilt base's and ECO'd layout's routed DEFs with release 1.3's MD5 digests (86ca5519, 10c0d843) in CI, and the patches in `eco/` apply with no fuzz
- the derivative's specification (section 9), the model's four-lane schedule with bins equal to the eight-lane engine's, its RTL with R7 in its own copies of the ring node, unit benches of its new units, one testbench body with a top for each level, its floorplan, flow, constraints and configuration by level, its first full pass and a whole sign-off run, and CI building the base, the ECO and the derivative through routing with their checks

Open:

- The derivative's whole sign-off run fails on its control mutants alone (12 of 20, bar 14), listed in `signoff/pending`. Its closure, its die-area goal and release 1.4 follow in their own step.
- The mutants check catches 12 of 20 control mutants against a bar of 14 on both layouts, with the draw and survivors of release 1.2. The survivors 104 and 107 hold one lane's rate gate and chirp gate open, which changes no output, and the proofs that should replace them stop at the command's 20 s limit. The row stands in `signoff/pending` for each configuration with a tool reason, and `make bench_probes_mutants` catches the survivors. The release runs of the sign-off command therefore fail on that item alone.
- The spare-distance check counts the 80 clusters in SRAM bands for cells outside the bands; without them 2,321 such cells lie over 100 um from a cluster. The equivalence tool was never seen to find a counterexample on a bad ECO netlist; it ends with no answer, which counts as a failure.
- The other open items and known limitations, with the closed items of earlier releases, are listed in the release notes.

## Four-lane derivative

`czt_engine_l4` has the ports of `czt_engine`, its own RTL in the files `rtl/*_l4.sv` beside the shared units, its own design list (`designs/czt_engine_l4.json`), flow folder, sign-off configuration and locked limits, and R7's fix in its own copies of the ring node. Its RTL is frozen at commit 31d9873 (specification section 9.13). The figures below are those of the frozen RTL's full pass and its whole sign-off run `l4_signoff_01`, made from a clean checkout of commit 58b9d33 (run record 10). The later commits change documents, CI steps and make targets only.

![Routed layout of czt_engine_l4](doc/layout_l4.png)

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 800 cycles a window at 4 lanes (3200) | 769 cycles (3076); model 772 | bench run `workload` |
| Window latency | fixed | 841 cycles to the first bin, TLAST at 904 | bench run `latency` |
| Input pacing | a beat every second cycle | beats taken exactly two cycles apart, TREADY high in alternate cycles | bench runs `workload`, `framing` |
| Bins | equal to the eight-lane engine's | bit-exact in every run, model bins equal for every case | bench, model tests |
| Cells | <= 120,000 (requirements estimate 60,000) | 73,640 after synthesis (first synthesis 73,517), 88,259 placed | l4_signoff_01, run record 10 |
| Die | goal set at closure | 3289.92 x 1111.32 um (3,656,193 um2), core 3269.76 x 1088.64 um | l4_signoff_01 |
| Starting utilization | 62% | 62.00% with 209 spare clusters; final 65.7% | `make signoff_l4` |
| Setup, func, 150 MHz | >= 0 ns | +0.241 slow, +1.569 typical, +2.323 fast; TNS 0 | l4_signoff_01 |
| Hold, func and shift | >= 0 ns | +0.095 fast, +0.171 typical, +0.267 slow | l4_signoff_01 |
| Setup, shift, 25 MHz | >= 0 ns | +15.771 slow, +18.164 typical, +19.437 fast | l4_signoff_01 |
| Stage balance | spread <= 1.0 ns | 0.855 ns | `make signoff_l4` |
| Power in sustained operation | reported beside the eight-lane engine | 123.1 mW (54.6% of 225.4 mW); 0.631 uJ a window against 0.583 uJ | l4_signoff_01 |
| Static IR drop | <= 3% | 0.146% | l4_signoff_01 |
| Coverage | 90% of lines and branches | 99.58% and 98.79% | l4_signoff_01 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 12 of 20 in control (listed) | l4_signoff_01 |
| Sign-off | SIGNOFF PASS at closure | SIGNOFF OPEN, mutants in control logic alone | l4_signoff_01 |

## Releases

Release 1.0 is commit 1f1181d (layout of e0f39f3), release 1.1 commit 0b54e70 (layout of 4faa690) and release 1.2 the layout of commit b331956; each stays buildable from its commit. Release 1.3 is the base and the ECO'd layout of commit 57fc076. The release notes in `doc/` set each release against the one before.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the unit benches, the project's checks on their bad inputs, the flow at full size through detailed routing and final timing with its layout checks, the clock slews and the area breakdown, the sign-off command's function checks with the placement and the goals, the removed-register and radar reset checks, the four-state reset check on the routed netlist, the power window, the flow's power figure and the equivalence proof of the routed netlist against the RTL. It then carries out the R7 ECO on the base that it built, checks its masks and its frozen base, proves the ECO'd netlist equal to the patched RTL and compares both routed DEFs with release 1.3's. Last it builds the four-lane derivative through detailed routing with its own checks, runs the sign-off command's function checks with its coverage and mutants, and proves its routed netlist equal to its RTL. On a clean clone of commit 9a2a11c with an empty build folder it passed 65 steps in 63 minutes (run record 10).

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, spare cells, placement, tie sharing, clock trees, routing, repair and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make final_timing` | the kit's extraction of the final DEF and the timing of each mode at each corner, as sign-off runs them |
| `make metal_eco` | the metal-only ECO of the patches in `eco/` on the routed base, after the patched RTL's reference synthesis and the derived logic difference |
| `make signoff` | rebuilds the base to GDS and signs it off (`signoff_base`), then carries out the ECO and signs it off with its own configuration (`signoff_eco`), each with the project's own checks |
| `make handoff` | writes the views of the ECO'd layout for the chip after the view timing check |
| `make area_breakdown` | standard-cell area of a flow folder by class, unit and flow step |
| `make equiv`, `make eco_equiv_routed` | prove the routed netlist equal to the RTL, and the ECO'd one to the patched RTL |
| `make release_defs` | compares the rebuilt base's and ECO'd layout's routed DEFs with release 1.3's |
| `make <target> LEVEL=czt_engine_l4` | any flow or check target for the four-lane derivative, in `build/flow_l4` |
| `make signoff_l4` | rebuilds the derivative to GDS and signs it off with the project's own checks |
| `make level_copies`, `make ring_bench_l4` | compare the derivative's R7 copies with the patched eight-lane files, and run the ring node's R7 bench on them |

The required tools are the installed `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed.

The documents are in `doc/` (specification, interface specification, integration notes with the spare-cell map, design review record, release notes), the testbench's description in `tb/`, and the run table and run records in `runs/`.
