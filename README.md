# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. It is signed off: the whole sign-off run of commit 59bdb59 gave SIGNOFF PASS in both modes, `func` and `shift`, at the slow, typical and fast corners.

![Routed layout of czt_engine](doc/layout.png)

The targets of the specification and the measured results are listed below. The figures come from the sign-off run `signoff_06` of commit 59bdb59 (run record 03 in `runs/`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Setup, 150 MHz, slow corner | >= 0 ns | +0.221 ns, TNS 0 | signoff_06 |
| Hold, fast corner | >= 0 ns | +0.103 ns | signoff_06 |
| Scan shift, 25 MHz | >= 0 ns | setup +16.33 ns, hold +0.103 ns | signoff_06 |
| Stage balance | spread <= 1.0 ns | 0.655 ns | `make signoff` at 59bdb59 |
| Static IR drop | <= 3% | 0.16% (1.96 mV) | signoff_06 |
| Cells | <= 210,000 (plan 105,000) | 118,060 after synthesis, 144,830 placed | signoff_06 |
| Power | reported | 82.6 mW on the workload | signoff_06 |
| Coverage | 90% of lines and branches | 99.5% and 98.7% | signoff_06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | signoff_06 |
| Top layer | TopMetal1, TopMetal2 left to the chip | no TopMetal2 shape | `make signoff` at 59bdb59 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff_06 |

## Status

The die is 3718.08 x 1258.74 um with a core of 3697.92 x 1236.06 um at 66.5% utilization. The router left no violation and the DRC and LVS checks passed. `signoff/pending` lists one miss of the project's own layout check: after global routing one gcell edge stands one track over its adjusted capacity beside kernel bank K1, with free tracks, and detailed routing is clean. CI on a clean clone of 59bdb59 passed all 17 steps in 29 minutes.

RTL freeze is declared at commit d6f8a0e, the last RTL change (the kernel write registers cloned per kernel bank, for a setup miss of sign-off). Since then an RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

- scan: 16 chains on `clk` and one on `ring_clk`, stitched by location and shifted through in simulation on the routed netlist
- clock trees within the kit's fanout limit, with the SRAM clock pins 1.3 ns early; setup and hold repaired at both corners
- global and detailed routing, antenna repair, fill, GDS merge and the whole sign-off in both modes
- coverage and mutants in CI, the four-state reset check, the floorplan, stage balance and layout checks
- hand-off views (`make handoff`) and the integration notes

Open:

- The four-lane variant of the specification is not built; the RTL stops at elaboration for any lane count but eight.
- The cell count, 118,060 after synthesis, is above the plan's 105,000 and within the limit of 210,000.
- Ten mutants survive the sign-off's draw of signoff_06, which catches 26 of 30 and 14 of 20, at the bars. Five (7, 90, 95, 99, 109) only add SRAM reads or writes that no port shows. The white-box bench `make bench_probes` counts SRAM accesses and catches 7, 90, 95 and 99, as `make bench_probes_mutants` shows; 109 lies on the line of an earlier draw's 108, which it catches, and was not run itself. Two (35, 94) keep a clock gate open, and three (1, 33, 92) change nothing that a rule governs. The testbench description gives the reasons.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as the sign-off command allows above 10,000 cells.
- The router's extraction reads long nets up to 0.3 ns faster than sign-off, which the ECO stage covers with its setup margin, not by correlation.
- The parasitics of the hand-off views come from nominal extraction rules at every corner.
- The four-state reset check runs with idle ports and without delays.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the project's checks on their bad inputs, the sign-off command's function checks (bench, coverage, mutants), the flow at full size through detailed routing with its layout checks, the four-state reset check on the routed netlist and the equivalence proof of the routed netlist against the RTL.

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, placement, clock trees, routing, ECO and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make signoff` | rebuilds the layout to GDS, runs the scan shift simulation, the TopMetal2 check and the four-state reset check, the sign-off command on `signoff/czt_engine.toml`, the stage balance and the floorplan check |
| `make handoff` | writes the views for the chip: GDS, DEF, netlist, LEF, Liberty and SPEF by corner, and the constraints |
| `make equiv` | proves the routed netlist equal to the RTL |

The required tools are the `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed. Only one level exists, so flat timing across a hierarchy does not apply. The constraints set no clock-path slew limit, so no own check of the clock slew at each tree pin is run; the sign-off's clocks check judges clock-pin slew.

## Documents

The documents are in `doc/`, with the testbench's own description in `tb/` and the run records in `runs/`:

- *Pontevedra-CZT specification*: architecture, arithmetic, schedule, floorplan and clocking
- *Pontevedra-CZT interface specification*: ports, streams, register ring and resets as seen from outside
- *Pontevedra-CZT integration notes*: outline, pins, supply, clocks, port budgets, scan and views for the chip
- *Pontevedra-CZT design review record*: review findings and the test or run that covers each
- *Pontevedra-CZT top-level testbench*: the runs, the activity bench and the mutation survivors
- run table and run records, and `signoff/pending` with every miss that stands and its figure
