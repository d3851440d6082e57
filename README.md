# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. It is signed off: the whole sign-off run `signoff_09` of commit e0f39f3 gave SIGNOFF PASS in both modes, `func` and `shift`, at the slow, typical and fast corners, with the die-area and window-rate goals met.

![Routed layout of czt_engine](doc/layout.png)

The targets of the specification and the measured results are listed below. The figures come from the sign-off run `signoff_09` of commit e0f39f3 (run record 04 in `runs/`), and the layout picture is of the same layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Die area | <= 4,700,000 um2 | 3718.08 x 1258.74 um (4,680,096 um2) | signoff_09 |
| Starting utilization | 62% | 62.00% (2,834,081 um2 over a core of 4,570,851 um2) | `make signoff` at e0f39f3 |
| Setup, func, 150 MHz | >= 0 ns | +0.330 slow, +1.639 typical, +2.344 fast; TNS 0 | signoff_09 |
| Hold, func | >= 0 ns | +0.115 fast, +0.191 typical, +0.299 slow | signoff_09 |
| Setup, shift, 25 MHz | >= 0 ns | +15.896 slow, +18.112 typical, +19.401 fast; TNS 0 | signoff_09 |
| Hold, shift | >= 0 ns | +0.115 fast, +0.191 typical, +0.299 slow | signoff_09 |
| Stage balance | spread <= 1.0 ns | 0.321 ns on sign-off's func slow timing | `make signoff` at e0f39f3 |
| Static IR drop | <= 3% | 0.16% (1.93 mV) | signoff_09 |
| Cells | <= 210,000 (plan 105,000) | 118,060 after synthesis, 144,657 placed | signoff_09 |
| Power | reported | 82.4 mW on the workload | signoff_09 |
| Coverage | 90% of lines and branches | 99.5% and 98.7% | signoff_09 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | signoff_09 |
| Top layer | TopMetal1, TopMetal2 left to the chip | no TopMetal2 shape | `make signoff` at e0f39f3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff_09 |

The worst setup slack of the six datapath stages on sign-off's slow-corner functional timing is listed below, in ns (run signoff_09).

| bf_s1 | bf_s2 | bf_s3 | mul_s1 | mul_s2 | mul_s3 |
|---|---|---|---|---|---|
| 0.831 | 0.922 | 1.028 | 0.965 | 0.767 | 1.088 |

## Release 1.0

Release 1.0 is the layout of commit e0f39f3 with the documents, checks and hand-off scripts of the commits after it, which leave every input of the layout stages unchanged. The release notes in `doc/` list the views, the known limitations and the open items. The exit criteria of the requirements and the evidence for each are listed below.

| Exit criterion | Evidence |
|---|---|
| Sign-off passes with the stage-balance target met, from one clean run | `make signoff` (run signoff_09): SIGNOFF PASS, stage spread 0.321 ns on sign-off's timing; release run: SIGNOFF PASS, nothing open |
| The testbench shows the fixed latency cycle-exact, and a sustained workload meets the window rate | bench runs `latency` (first output at the 452nd `clk` edge and TLAST at the 515th after the first beat, every bin checked) and `workload` (388 cycles a window, 3104 of 3200), in signoff_09 |
| GDS, LEF, the scan-inserted netlist and slow and fast timing models are handed over and reproduce from a clean checkout | `make handoff`: 13 views built from the committed files, view timing check within 4.1 ps of the routed block at each corner |

## Status

The core is 3697.92 x 1236.06 um at 66.4% final utilization. The router left no violation, global routing no overflow, and the DRC and LVS checks passed. `signoff/pending` is empty. The release run of the sign-off command on the same layout found nothing open (run record 05). CI (`.ci/run` with an empty HOME on a clean clone of c6b2799) passed 18 steps with no failure in 19 minutes, with the flow's stages already built by the run before it, which took 27 minutes and failed only in the step that c6b2799 mended.

The flow's final timing runs the kit's extractor on the final DEF and times each mode at each corner in a session of its own, as sign-off does (`make final_timing`). On the layouts of signoff_06, signoff_07 and signoff_09 its twelve setup and hold figures equal sign-off's. The ECO stage extracts with the layout tool's own extractor at the slow corner's capacitance, which read no endpoint within 1 ns of failing more than 2 ps above sign-off, and aims at 0.05 ns.

RTL freeze is declared at commit d6f8a0e, the last change to the logic (the kernel write registers cloned per kernel bank, for a setup miss of sign-off). Since then two comments changed (commit 9d3c838, from a review finding). An RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

- scan: 16 chains on `clk` and one on `ring_clk`, stitched by location and shifted through in simulation on the routed netlist; in shift mode `scan_en` is free, so that sign-off times shift, capture and the switch at the test clock
- clock trees within the kit's fanout limit, with the SRAM clock pins 1.3 ns early; setup and hold repaired at both corners
- global and detailed routing with no overflow, antenna repair, fill, GDS merge and the whole sign-off in both modes
- flow timing equal to sign-off's, from the same extraction and corners
- the 286 register bits that synthesis removes, accounted for in the specification and checked by `make removed_registers`
- coverage and mutants in CI, the four-state reset check, the floorplan, stage balance and layout checks
- hand-off views (`make handoff`), with sign-off's corner parasitics and both modes' constraints resolved, and the integration notes

Open:

- The four-lane variant of the specification is not built; the RTL stops at elaboration for any lane count but eight.
- The cell count, 118,060 after synthesis, is above the plan's 105,000 and within the limit of 210,000.
- Ten mutants survive the sign-off's draw, which catches 26 of 30 and 14 of 20, at the bars, so one more survivor would fail it. None changes anything at the ports or the register ring, for the reasons that the testbench description gives. The white-box bench `make bench_probes` catches seven of them (7, 35, 90, 94, 95, 99 and 109), as `make bench_probes_mutants` shows; 1, 33 and 92 change nothing that any bench sees.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as the sign-off command allows above 10,000 cells.
- The ECO's own extraction differs from sign-off's by a few percent a net; its margins rest on the residual measured on the layout of signoff_06, and the final timing shows the true figures.
- The four-state reset check runs with idle ports and without delays.
- The layout's six-cycle multicycle from `scan_en` has sign-off's shift-mode timing as its proof, not a testbench assertion.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the project's checks on their bad inputs, the flow at full size through detailed routing and final timing with its layout checks, the sign-off command's function checks (bench, coverage, mutants) with the placement and the goals, the removed-register check, the four-state reset check on the routed netlist and the equivalence proof of the routed netlist against the RTL.

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, placement, clock trees, routing, ECO and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make final_timing` | the kit's extraction of the final DEF at three corners and the timing of each mode at each corner, as sign-off runs them |
| `make removed_registers` | lists the RTL register bits that synthesis removes and fails on any outside the specification's groups |
| `make signoff` | rebuilds the layout to GDS, runs the scan shift simulation, the TopMetal2 check and the four-state reset check, the sign-off command on `signoff/czt_engine.toml`, the stage balance on sign-off's timing and the floorplan check |
| `make handoff` | writes the views for the chip: GDS, DEF, netlist, LEF, Liberty and SPEF by corner, both modes' constraints resolved and the scan chain description, after the view timing check |
| `make equiv` | proves the routed netlist equal to the RTL |

The required tools are the `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed. Only one level exists, so flat timing across a hierarchy does not apply. The constraints set no clock-path slew limit, so no own check of the clock slew at each tree pin is run; the sign-off's clocks check judges clock-pin slew.

## Documents

The documents are in `doc/`, with the testbench's own description in `tb/` and the run records in `runs/`:

- *Pontevedra-CZT chirp-Z zoom engine: specification*: architecture, arithmetic, schedule, floorplan and clocking
- *Pontevedra-CZT interface specification*: ports, streams, register ring and resets as seen from outside
- *Pontevedra-CZT integration notes*: outline, pins, supply, clocks, port budgets, scan and views for the chip
- *Pontevedra-CZT design review record*: review findings and the test or run that covers each
- *Pontevedra-CZT release notes*: release 1.0, its views, known limitations and open items
- *Pontevedra-CZT top-level testbench*: the runs, the activity bench and the mutation survivors
- run table and run records, and `signoff/pending` with every miss that stands and its figure
