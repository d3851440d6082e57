# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. A four-lane derivative, the level `czt_engine_l4`, serves a second SoC at one window per 800 cycles with the same ports, SRAMs, register map and test vectors.

Release 1.5 is the current release and holds both levels. The eight-lane engine is the tape-out base of release 1.3 with 261 clusters of spare cells, and on it one metal-only ECO, finding R7 of the design review record, which opens only the written bank's kernel interface gate on a kernel write; both layouts rebuild byte for byte. The derivative is its second RTL freeze, which gates the registers that release 1.4 clocked in cycles in which they load nothing, taken to a new closure layout. `make signoff` in a clean checkout of commit 1f4eb22 with an empty build folder judged all three configurations with the sign-off command and the project's own checks (run record 12 in `runs/`):

```
SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
```

None of them is SIGNOFF PASS. Each is SIGNOFF OPEN on the control mutants alone, which stand in `signoff/pending` with a tool reason (see Open below).

![Routed layout of czt_engine](doc/layout.png)

The targets and the measured results of the eight-lane engine are listed below, for the ECO'd layout that is delivered and, where they differ, for the base. The figures come from `signoff_13` (ECO'd layout, commit 57fc076) and `signoff_12` (base, commit 2c8fee5) of release 1.3 (run record 09 in `runs/`), unless the source says otherwise. The layouts do not change in releases 1.4 and 1.5, and the runs `signoff_14` to `signoff_17` gave the same figures (run records 11 and 12). The layout picture is of the ECO'd layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Die area | <= 4,700,000 um2 | 3680.64 x 1239.84 um (4,563,405 um2) | signoff_13 |
| Starting utilization | 62% | 62.01% (2,762,850 um2 with 47,829 um2 of spare cells, over a core of 4,455,390 um2) | `make signoff` |
| Spare cells | clusters within about 100 um of every logic cell | 261 clusters, 3,654 cells, 47,829 um2 (2.4%); worst 172.0 um and 2,332 cells over 100 um under the corrected measure of release 1.4 (96.0 um under release 1.3's), listed in `signoff/pending` | `make signoff`, run record 11 |
| Setup, func, 150 MHz | >= 0 ns | +0.159 slow, +1.504 typical, +2.254 fast; TNS 0 (base +0.160, +1.505, +2.254) | signoff_13, signoff_12 |
| Hold, func | >= 0 ns | +0.105 fast, +0.191 typical, +0.283 slow (base +0.286 slow) | signoff_13, signoff_12 |
| Hold, shift | >= 0 ns | +0.105 fast, +0.191 typical, +0.283 slow | signoff_13 |
| Setup, shift, 25 MHz | >= 0 ns | +14.305 slow, +17.350 typical, +19.048 fast; TNS 0 | signoff_13 |
| Stage balance | spread <= 1.0 ns | 0.609 ns (base 0.606 ns) on sign-off's func slow timing | `make signoff` |
| Clock slew | gate and register pins <= 150 ps at the typical corner, tree inputs <= 350 ps at the slow corner | gate pins 45 ps (71 ps slow), register pins 100 ps, tree inputs 283 ps slow; no gate on a trunk net | `make signoff` (`clock_arrivals`) |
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

Closed in release 1.5:

- the derivative's power recovery: 16 clock gates of its second RTL freeze (specification sections 9.16 and 9.17), each checked edge by edge by the activity bench, bring sign-off's power figure from 124.0 to 111.5 mW, 62.4 nJ a window less in the clock tree, the flip-flops and the logic against the aim of 55 nJ, and the window under the eight-lane engine's by the command's method
- the derivative's tie shares are split where legalization spreads their loads beyond 60 um, and its tie-distance row has left `signoff/pending`
- every scan hop of the derivative over 150 um is judged and buffered on the routed layout (`make check_scan_hops LEVEL=czt_engine_l4`)
- the derivative's floorplan counts the spare clusters that its spares stage places
- the SRAM estimate of both levels is a committed script (`make sram_estimate`), and each level's window is priced at its power window's own cycles

Closed after release 1.5, in the documents alone (run record 13):

- the window schedule as the RTL of both levels runs it: when a first beat is taken, when a pass that waits for a drain begins, when a drained slot is free for a new window and when a drain read may use a beat's credit (specification sections 5.5 and 5.6, interface specification sections 2.1 and 5)
- the source allowance, the first pair of a stream and the budget-rate waits (interface specification sections 2.1 and 5, integration notes section 11.3); the reference model's window schedule gives the schedule figures of the documents, and the model's tests check them
- register values after a ring reset, the crossing and resend times, when a window counts in WINDOWS, PENDING during a radar reset, continuous clocks, the events that a radar reset can lose and a first beat that the scheduler chose before a disable (specification sections 6.1 and 6.4, interface specification sections 2.1, 3.2, 3.3 and 4, integration notes section 3)
- the review of these corrections, with each finding and what was done about it, is section 17 of the design review record, and the release notes of release 1.5 say what a source may now rely on

Closed in release 1.4 and before: the derivative's first closure, the corrected spare-distance measure, the clock slew limits at every clock pin, the small-synthesis floorplan rules, the spare clusters, no clock gate on a trunk net, and R7 as a metal-only ECO with its own sign-off configuration; the items are listed in the release notes.

Open:

- No configuration is signed off. The mutants check catches 12 of 20 control mutants at eight lanes and 11 of 20 at four (with 93, 101 and 102 proved equivalent; 10 of 20 where the proof of 102 did not end so, in `l4_signoff_04` and in a retry after the release run), against a bar of 14. No survivor changes an output. The activity benches catch every survivor but one of the derivative's, which changes nothing after a reset of the required length (specification section 9.16). The rows stand in `signoff/pending` with a tool reason, so each release run of the sign-off command is OPEN on that item alone.
- The eight-lane base and ECO'd layout miss the corrected spare-distance measure: 2,332 logic cells lie over 100 um from a reachable cluster, the worst 172.0 um, since their clusters were placed under release 1.3's measure and the layouts stay as released. The miss stands in `signoff/pending` with those figures, which the checks require.
- Sign-off's power check counts each working bank access at its duty squared, because one net drives both the memory enable and the read or write enable. By the project's estimate (`make sram_estimate`) the sustained power is 17.4 mW higher at four lanes and 6.1 mW higher at eight, 128.9 and 231.6 mW. By the estimate the derivative's window costs 663.6 nJ against 599.0 nJ, so energy parity is not reached, and the eight-lane engine lies 0.3 mW over the bound of 231.3 mW that release 1.1 set by the command's method. The estimate is not a sign-off figure.
- The derivative's enable registers that the clock tree stage moves beside their gates leave 35 scan hops over 300 um (each buffered, the longest 1353.6 um). The eight-lane chains, measured without change, have 79 hops over 150 um without a buffer.
- The equivalence tool was never seen to find a counterexample on a bad ECO netlist; it ends with no answer, which counts as a failure. Tried again with four times the case's time budget (1200 s) and with an output port's buffer turned into an inverter, it ended with no answer both times, finding no relation between the registers; on the inverted output its diagnosis named the changed cell as a sure suspect (run record 12, section 6).
- No committed bench checks the budget-rate waits or the crossing times on the RTL; they were measured by benches outside the repository (run record 13).
- The other open items and known limitations are listed in the release notes.

## Four-lane derivative

`czt_engine_l4` has the ports of `czt_engine`, its own RTL in the files `rtl/*_l4.sv` beside the shared units, its own design list (`designs/czt_engine_l4.json`), flow folder, sign-off configuration and locked limits, and R7's fix in its own copies of the ring node. Its RTL is frozen a second time at commit 1f4eb22 (specification section 9.17), with 45 clock gates, and its layout keeps the outline of release 1.4. The figures below come from its whole sign-off run `l4_signoff_05` of release 1.5, in the clean checkout of commit 1f4eb22 (run record 12), unless the source says otherwise.

![Routed layout of czt_engine_l4](doc/layout_l4.png)

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 800 cycles a window at 4 lanes (3200) | 769 cycles (3076); 772 in sustained operation | bench run `workload` |
| Window latency | fixed | 841 cycles to the first bin, TLAST at 904 | bench run `latency` |
| Input pacing | a beat every second cycle | beats taken exactly two cycles apart, TREADY high in alternate cycles | bench runs `workload`, `framing` |
| Bins | equal to the eight-lane engine's | bit-exact in every run, model bins equal for every case | bench, model tests |
| Cells | <= 120,000 (requirements estimate 60,000) | 73,570 after synthesis, 89,823 placed | l4_signoff_05 |
| Die area | <= 3,700,000 um2 (goal) | 3289.92 x 1111.32 um (3,656,154 um2), core 3269.76 x 1088.64 um; outline of release 1.4 | l4_signoff_05 (goals) |
| Starting utilization | 62% | 62.26% with 242 spare clusters (3,388 cells, 44,348 um2), counted by the floorplan; final 66.4% | `make signoff_l4` |
| Spare cells | clusters within about 100 um of every logic cell | worst 96.0 um under the corrected measure | `make signoff_l4` |
| Setup, func, 150 MHz | >= 0 ns | +0.476 slow, +1.756 typical, +2.451 fast; TNS 0 | l4_signoff_05 |
| Hold, func and shift | >= 0 ns | +0.078 fast, +0.157 typical, +0.294 slow | l4_signoff_05 |
| Setup, shift, 25 MHz | >= 0 ns | +15.720 slow, +18.052 typical, +19.411 fast | l4_signoff_05 |
| Stage balance | spread <= 1.0 ns | 0.254 ns (bf_s1 to mul_s3: 0.899 0.925 0.909 0.847 0.969 1.102) | `make signoff_l4` |
| Clock slew | gate and register pins <= 150 ps at the typical corner, tree inputs <= 350 ps at the slow corner | gate pins 35 ps, register pins 92 ps, tree inputs 232 ps slow | `make signoff_l4` (`clock_arrivals`) |
| Flip-flop ties | loads within 60 um of their tie | every load within 60 um | `make check_layout LEVEL=czt_engine_l4` |
| Scan | chains shift through | 17 chains, 9,733 flip-flops; every one of the 69 hops over 150 um buffered on the routed layout, the longest 1353.6 um | `make signoff_l4` (`check_scan_hops`) |
| Power in sustained operation | at most 113.3 mW (this release's aim) | 111.5 mW; 573.8 nJ a window of 772 cycles (release 1.4: 124.0 mW, 638.4 nJ; eight-lane 583.2 nJ) | l4_signoff_05 |
| Power, engine enabled and idle; kernel load | reported | 11.68 mW; 11.66 mW | `make power_spans LEVEL=czt_engine_l4`, run record 12 |
| Static IR drop | <= 3% | 0.147% (1.77 mV) | l4_signoff_05 |
| Coverage | 90% of lines and branches | 99.60% and 98.81% | l4_signoff_05 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 11 of 20 in control (listed); the activity bench catches every control survivor but 106 | l4_signoff_05, `make bench_probes_l4_mutants` |
| Hand-off views | pass the view timing check | within 5.2 ps of the routed block at every corner | `make handoff LEVEL=czt_engine_l4` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, mutants in control logic alone | l4_signoff_05 |

Power is judged as for the eight-lane engine, in sustained operation from the first output TLAST of the workload run to the TLAST two windows before the last, at the typical corner.

## Releases

Each release is named by a commit whose CI passed, with the commit of its layouts. Release 1.0 is commit 1f1181d (layout of e0f39f3), release 1.1 commit 0b54e70 (layout of 4faa690), release 1.2 commit a7c221b (layout of b331956), and release 1.3 commit 6c11344 (base of 2c8fee5, ECO'd layout of 57fc076); each stays buildable from its commit. Release 1.4 is commit ec096d9: the base and ECO'd layout of release 1.3, byte for byte, and the derivative's closure of commit f282e67, whose flow is that of b37f489, the commit of its release run. Its README named b37f489, whose own CI failed on the derivative's tie distance until a later commit listed it. Release 1.5 is commit 9e99c5b, whose CI run by `.ci/run` passed both on a clean clone with an empty build folder and on a copy of CI's kept build folder (run record 12): the same eight-lane layouts and the derivative's second freeze and layout of commit 1f4eb22, the commit of its release run. The project's CI failed on the commit before it, b676c8e, at the derivative's probe mutants: its kept build folder still held a scheduler file of mutant 107 of the first freeze, which the mutant's run compiled beside the present RTL. Commit 9e99c5b empties each mutant's folder first and changes nothing that the layouts or the sign-off read; the commits after it change documents and the reference model's window schedule, whose test vectors are unchanged. The release notes in `doc/` set each release against the one before.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the unit benches, the project's checks on their bad inputs, the flow at full size through detailed routing and final timing with its layout checks, the clock slews and the area breakdown, the sign-off command's function checks with the placement and the goals, the removed-register and radar reset checks, the four-state reset check on the routed netlist, the power window, the flow's power figure and the equivalence proof of the routed netlist against the RTL. It then carries out the R7 ECO on the base that it built, checks its masks and its frozen base, proves the ECO'd netlist equal to the patched RTL and compares both routed DEFs with release 1.3's. Last it builds the four-lane derivative through detailed routing with its own checks, among them the scan hops of the routed layout, runs the sign-off command's function checks with its coverage and mutants, proves its routed netlist equal to its RTL, and writes its hand-off views with their checks. On a clean clone of commit 9e99c5b with an empty build folder it passed 73 steps in 76 minutes, and on a copy of CI's kept build folder in 58 minutes, the two runs side by side (run record 12). On a new machine, a clean clone of commit 6250a78 with an empty build folder passed 73 steps in 101 minutes, beside other runs (run record 13).

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, spare cells, placement, tie sharing, clock trees, routing, repair and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make final_timing` | the kit's extraction of the final DEF and the timing of each mode at each corner, as sign-off runs them |
| `make metal_eco` | the metal-only ECO of the patches in `eco/` on the routed base, after the patched RTL's reference synthesis and the derived logic difference |
| `make signoff` | rebuilds the base to GDS and signs it off (`signoff_base`), carries out the ECO and signs it off with its own configuration (`signoff_eco`), then rebuilds and signs off the derivative (`signoff_l4`), each with the project's own checks |
| `make handoff` | writes the views of the ECO'd layout for the chip after the view timing check; with `LEVEL=czt_engine_l4`, those of the derivative |
| `make area_breakdown` | standard-cell area of a flow folder by class, unit and flow step |
| `make equiv`, `make eco_equiv_routed` | prove the routed netlist equal to the RTL, and the ECO'd one to the patched RTL |
| `make release_defs` | compares the rebuilt base's and ECO'd layout's routed DEFs with release 1.3's |
| `make <target> LEVEL=czt_engine_l4` | any flow or check target for the four-lane derivative, in `build/flow_l4` |
| `make signoff_l4` | rebuilds the derivative to GDS and signs it off with the project's own checks |
| `make level_copies`, `make ring_bench_l4` | compare the derivative's R7 copies with the patched eight-lane files, and run the ring node's R7 bench on them |
| `make power_spans`, `make power_levels`, `make write_toggles` | idle and kernel-load power of a level, energy of a window by class and unit of two runs priced at their power windows' own cycles, and the derivative's write crossbar toggles by written and unwritten words |
| `make clock_arrivals`, `make spare_map` | clock insertion delays and slews of a level against their limits, and the map of its spare clusters |
| `make sram_estimate` | the SRAM power of a level's sign-off run with one probability for each shared enable net, beside the command's figure |
| `make scan_hops`, `make check_scan_hops` | the scan hops of a level's routed layout, and the derivative's check that every hop over 150 um has a buffer |

The required tools are the installed `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed.

The documents are in `doc/` (specification, interface specification, integration notes with the spare-cell map, design review record, release notes), the testbench's description in `tb/`, and the run table and run records in `runs/`.
