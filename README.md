# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. Release 1.2 recovers 7.2% of the standard-cell area of release 1.1 and keeps every timing, power, latency and rate target. It is not signed off: the whole sign-off run `signoff_11` of commit b331956, from a clean checkout, gave SIGNOFF OPEN, with every check passed in both modes at the slow, typical and fast corners but one item of the mutants check, which stands in `signoff/pending` with a tool reason (see Open below).

![Routed layout of czt_engine](doc/layout.png)

The targets and the measured results of release 1.2 are listed below. The figures come from `signoff_11` of commit b331956 (run record 08 in `runs/`) unless the source says otherwise, and the layout picture is of the same layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Die area | <= 4,700,000 um2 | 3640.32 x 1232.28 um (4,485,894 um2) | signoff_11 |
| Starting utilization | 62% | 62.00% (2,715,020 um2 over a core of 4,378,946 um2) | `make signoff` at b331956 |
| Standard-cell area | 6% below release 1.1 | 1,909,202 um2 against 2,057,513 (-7.2%) | `make area_breakdown`, run record 08 |
| Setup, func, 150 MHz | >= 0 ns | +0.264 slow, +1.610 typical, +2.347 fast; TNS 0 | signoff_11 |
| Hold, func | >= 0 ns | +0.080 fast, +0.201 typical, +0.318 slow | signoff_11 |
| Hold, shift | >= 0 ns | +0.080 fast, +0.200 typical, +0.318 slow | signoff_11 |
| Setup, shift, 25 MHz | >= 0 ns | +14.652 slow, +17.594 typical, +19.238 fast; TNS 0 | signoff_11 |
| Stage balance | spread <= 1.0 ns | 0.474 ns on sign-off's func slow timing | `make signoff` at b331956 |
| Power in sustained operation | no more than release 1.1 (231.3 mW) | 225.1 mW (-2.7%) | signoff_11 |
| Power, engine enabled and idle | reported | 19.8 mW (release 1.1: 18.8 mW) | `make power_spans` at b331956 |
| Power, kernel load | reported | 20.0 mW (release 1.1: 19.0 mW) | `make power_spans` at b331956 |
| Static IR drop at sustained power | <= 3% | 0.148% (1.78 mV) | signoff_11 |
| Cells | <= 210,000 | 113,569 after synthesis, 127,458 placed | signoff_11 |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | signoff_11 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 12 of 20 in control | signoff_11 |
| Top layer | TopMetal1, TopMetal2 left to the chip | no TopMetal2 shape | `make signoff` at b331956 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, mutants in control logic alone | signoff_11 |

Power is judged in sustained operation, in the window of release 1.1, from the first output TLAST of the workload run to the TLAST two windows before the last (212,787 to 255,056 ns), at the typical corner.

## Status

Closed in release 1.2:

- the post-chirp units of lanes 4 to 7, which served no output, removed from the RTL with the counts of the specification, the scan description and the activity bench
- shared flip-flop tie cells (4,376 ties where release 1.1 had 15,735), with each SRAM pin's tie fixed in its bank's band and no global route overflow
- the outline sized without the synthesized buffers, the IR-drop feed points generated from the power grid as built and checked against the routed layout
- the area breakdown by class, unit and flow step (`make area_breakdown`), with every buffer class that the flow adds counted and kept for the check that needs it
- hand-off views from the same clean checkout (`make handoff`), with the view timing check at each corner

Open:

- The mutants check catches 12 of 20 control mutants against a bar of 14, because the removal moved the draw. The new survivors 104 and 107 hold one lane's rate gate and chirp gate open, which changes no output, and the proofs that should replace them stop at the command's 20 s limit, which its `patience` setting does not raise. The row stands in `signoff/pending` with a tool reason, and `make bench_probes_mutants` catches both. The release run of the sign-off command therefore fails on that item alone.
- The clock gate of working bank 3's port B hangs on a trunk net of the tree and sees 323 ps of clock slew at the typical corner, where the other gates see at most 148 ps and the register pins 90 ps.
- The other open items and known limitations, with the closed items of earlier releases, are listed in the release notes.

## Releases

Release 1.0 is commit 1f1181d (layout of e0f39f3) and release 1.1 is commit 0b54e70 (layout of 4faa690); both stay buildable from their commits. Release 1.2 is the layout of commit b331956. The release notes in `doc/` set 1.2 against 1.1 and 1.1 against 1.0.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the unit benches, the project's checks on their bad inputs, the flow at full size through detailed routing and final timing with its layout checks and the area breakdown, the sign-off command's function checks with the placement and the goals, the removed-register and radar reset checks, the four-state reset check on the routed netlist, the power window, the flow's power figure and the equivalence proof of the routed netlist against the RTL.

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, placement, tie sharing, clock trees, routing, ECO and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make final_timing` | the kit's extraction of the final DEF and the timing of each mode at each corner, as sign-off runs them |
| `make signoff` | rebuilds the layout to GDS, runs the TopMetal2, feed point, scan shift, four-state reset and power window checks, the sign-off command, the stage balance and the floorplan check |
| `make handoff` | writes the views for the chip after the view timing check |
| `make area_breakdown` | standard-cell area of a flow folder by class, unit and flow step |
| `make equiv` | proves the routed netlist equal to the RTL |

The required tools are the installed `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed.

The documents are in `doc/` (specification, interface specification, integration notes, design review record, release notes), the testbench's description in `tb/`, and the run table and run records in `runs/`.
