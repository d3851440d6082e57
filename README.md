# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window for the Doppler stage of an automotive radar SoC. It is one flat block in IHP SG13G2 at 150 MHz, with eight butterfly lanes and twelve SRAMs, delivered to chip integration as a hard block. The lane parameter is set at eight, the planned value, and the deliverable holds that one design. Release 1.1 is signed off: the whole sign-off run `signoff_10` of commit 4faa690, from a clean checkout, gave SIGNOFF PASS in both modes, `func` and `shift`, at the slow, typical and fast corners, with the die-area and window-rate goals met. It draws 10.8% less power than release 1.0 in sustained operation.

![Routed layout of czt_engine](doc/layout.png)

The targets of the specification and the measured results of release 1.1 are listed below. The figures come from the sign-off run `signoff_10` of commit 4faa690 (run record 07 in `runs/`) unless the source says otherwise, and the layout picture is of the same layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles a window at 8 lanes (3200) | 388 cycles (3104) | bench run `workload` |
| Window latency | fixed | 452 cycles to the first bin, TLAST at 515 | bench run `latency` |
| Die area | <= 4,700,000 um2 | 3720.96 x 1258.74 um (4,683,721 um2) | signoff_10 |
| Starting utilization | 62% | 62.00% (2,836,324 um2 over a core of 4,574,411 um2) | `make signoff` at 4faa690 |
| Setup, func, 150 MHz | >= 0 ns | +0.314 slow, +1.636 typical, +2.372 fast; TNS 0 | signoff_10 |
| Hold, func | >= 0 ns | +0.085 fast, +0.154 typical, +0.278 slow | signoff_10 |
| Setup, shift, 25 MHz | >= 0 ns | +14.473 slow, +17.370 typical, +18.981 fast; TNS 0 | signoff_10 |
| Hold, shift | >= 0 ns | +0.085 fast, +0.154 typical, +0.278 slow | signoff_10 |
| Stage balance | spread <= 1.0 ns | 0.566 ns on sign-off's func slow timing | `make signoff` at 4faa690 |
| Power in sustained operation | 10% below release 1.0 | 231.3 mW against 259.3 mW (-10.8%) | signoff_10; baseline in run record 06 |
| Power, engine enabled and idle | reported | 18.8 mW (release 1.0: 52.2 mW) | `make power_spans` at 4faa690 |
| Power, kernel load | reported | 19.0 mW (release 1.0: 51.3 mW) | `make power_spans` at 4faa690 |
| Static IR drop at sustained power | <= 3% | 0.147% (1.76 mV) | signoff_10 |
| Cells | <= 210,000 (plan 118,000) | 118,199 after synthesis, 143,667 placed | signoff_10 |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | signoff_10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | signoff_10 |
| Top layer | TopMetal1, TopMetal2 left to the chip | no TopMetal2 shape | `make signoff` at 4faa690 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff_10 |

Power is judged in sustained operation, from the first output TLAST of the workload run to the TLAST two windows before the last (212,787 to 255,056 ns), at the typical corner. The worst setup slack of the six datapath stages on sign-off's slow-corner functional timing is listed below, in ns (run signoff_10).

| bf_s1 | bf_s2 | bf_s3 | mul_s1 | mul_s2 | mul_s3 |
|---|---|---|---|---|---|
| 0.667 | 0.873 | 1.032 | 0.489 | 1.043 | 1.055 |

## Releases

Release 1.0 is commit 1f1181d, whose layout is that of commit e0f39f3, and it stays buildable from that commit. Release 1.1 is the layout of commit 4faa690 with the documents of the commits after it, which leave every input of the layout stages unchanged. It adds register-level clock gating, leaves out SRAM writes whose data is never read, and builds the clock tree for power. The release notes in `doc/` set 1.1 against 1.0 and list the views, the known limitations and the open items. The exit criteria of the requirements and the evidence for each are listed below.

| Exit criterion | Evidence |
|---|---|
| Sign-off passes with the stage-balance target met, from one clean run | `make signoff SIGNOFF_ARGS=--record` from a clean checkout (run signoff_10): SIGNOFF PASS, stage spread 0.566 ns on sign-off's timing; release run: SIGNOFF PASS, nothing open |
| The testbench shows the fixed latency cycle-exact, and a sustained workload meets the window rate | bench runs `latency` (first output at the 452nd `clk` edge and TLAST at the 515th after the first beat, every bin checked) and `workload` (388 cycles a window, 3104 of 3200), in signoff_10 |
| GDS, LEF, the scan-inserted netlist and slow and fast timing models are handed over and reproduce from a clean checkout | `make handoff` from the same clean checkout: 13 views, with the view timing check against the routed block at each corner |

## Status

The core is 3700.80 x 1236.06 um at 66.2% final utilization. The router left no violation, global routing no overflow, and the DRC and LVS checks passed. `signoff/pending` is empty. The release run of the sign-off command on the same layout found nothing open (run record 07). CI (`.ci/run` with an empty HOME on a clean clone of 4faa690) passed 22 steps with no failure in 36 minutes, with a routed DEF identical to that of signoff_10.

Of the 13,279 flip-flops, 11,293 are behind one of 41 clock gates, and 1,774 on `clk` and 212 on `ring_clk` have none; release 1.0 had 2 gates and 5,586 flip-flops without one. The gates, their enable registers and the rules they keep are in section 6.6 of the specification. In the sustained window the datapath gate is open in every cycle, so the saving comes from the bank interfaces, output reorder, kernel words, coefficient units and input register (flip-flop power 102.3 to 87.5 mW), the clock tree (28.9 to 23.0 mW) and the SRAMs (67.2 to 60.6 mW, since I3 no longer writes the 256 locations that no drain reads).

The flow's final timing runs the kit's extractor on the final DEF and times each mode at each corner in a session of its own, as sign-off does (`make final_timing`). The flow's own power figure (`make flow_power`) simulates a stage's netlist over the same power window and reports it in the layout tool. It reads the scan flip-flops' clock pins lower than sign-off does (207.5 against 231.3 mW routed), so it serves to compare layouts.

RTL freeze was declared at commit d6f8a0e. Release 1.1 changes the RTL for power in sustained operation, each commit naming its reason from the power breakdown of run record 06 (commits 1294528, d6f99c4 and 5bc52ba). An RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

- power in sustained operation measured in sign-off's window, with the idle and kernel-load spans, the breakdown by clock-gating domain (`make power_breakdown`) and the window checked against the workload's TLAST times (`make power_window`)
- register-level clock gating of the bank interfaces, output reorder, kernel words, coefficient units and input register, each with its activity check in the white-box bench and its held-open mutant
- scan: 16 chains on `clk` and one on `ring_clk`, stitched by location and shifted through in simulation on the routed netlist; in shift mode `scan_en` is free, so that sign-off times shift, capture and the switch at the test clock
- clock trees within the kit's fanout limit, with the SRAM clock pins 1.3 ns early; setup and hold repaired at both corners
- global and detailed routing with no overflow, antenna repair, fill, GDS merge and the whole sign-off in both modes
- flow timing equal to sign-off's, from the same extraction and corners
- the 286 register bits that synthesis removes, accounted for in the specification and checked by `make removed_registers`
- coverage and mutants in CI, the four-state reset check, the floorplan, stage balance and layout checks
- hand-off views (`make handoff`), with sign-off's corner parasitics and both modes' constraints resolved, and the integration notes

Open:

- Ten mutants survive the sign-off's draw, which catches 26 of 30 and 14 of 20, at the bars, so one more survivor would fail it. None changes anything at the ports or the register ring, for the reasons that the testbench description gives. The white-box bench `make bench_probes` catches seven of them (7, 90, 93, 94, 95, 99 and 104), as `make bench_probes_mutants` shows; 1, 22 and 33 change nothing that any bench sees.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as the sign-off command allows above 10,000 cells.
- The ECO's own extraction differs from sign-off's by a few percent a net; its margins rest on the residual measured on the layout of signoff_06, and the final timing shows the true figures.
- The four-state reset check runs with idle ports and without delays.
- The layout's six-cycle multicycle from `scan_en` has sign-off's shift-mode timing as its proof, not a testbench assertion.
- Review findings R2 to R8 of the design review record stand: the bank gates do not share their SRAM's clock branch below the upper tree, the gates' enables keep the reset term, the gate pins' clock slew reaches 136 ps at the typical corner, fast hold is 0.085 ns, the post-chirp units of lanes 4 to 7 serve no output, a kernel write opens all four interface gates, and the assertions do not cover the last read capture.
- The working bank port gates pass 93 to 99.5% of the edges in sustained operation, and their domains draw about 0.2 mW more than the ungated registers did; they save power while the engine is idle.
- The flow's power figure reads 24 mW under sign-off's on the routed layout, in the scan flip-flops' clock pins.

## Building and checking

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's tests, the project's checks on their bad inputs, the flow at full size through detailed routing and final timing with its layout checks, the sign-off command's function checks (bench, coverage, mutants) with the placement and the goals, the removed-register check, the four-state reset check on the routed netlist, the power window check and the flow's power figure of the routed layout, each with its bad inputs, and the equivalence proof of the routed netlist against the RTL.

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, scan, placement, clock trees, routing, ECO and fill, one script a stage under `flow/`, each redone only when its inputs change |
| `make final_timing` | the kit's extraction of the final DEF at three corners and the timing of each mode at each corner, as sign-off runs them |
| `make removed_registers` | lists the RTL register bits that synthesis removes and fails on any outside the specification's groups |
| `make signoff` | rebuilds the layout to GDS, runs the scan shift simulation, the TopMetal2 check and the four-state reset check, the sign-off command on `signoff/czt_engine.toml`, the stage balance on sign-off's timing and the floorplan check |
| `make handoff` | writes the views for the chip: GDS, DEF, netlist, LEF, Liberty and SPEF by corner, both modes' constraints resolved and the scan chain description, after the view timing check |
| `make equiv` | proves the routed netlist equal to the RTL |
| `make power_window` | runs the workload on the RTL with an event monitor and checks that sign-off's power window starts and ends on its TLASTs |
| `make flow_power STAGE=...` | the flow's own power figure of a stage (detailed_place, cts, global_route or final) over the same window |
| `make power_spans` | sign-off's power check of the current layout over the idle and kernel-load spans, each in its own folder |
| `make power_breakdown` | a sign-off power run broken down by clock-gating domain, clock tree level, unit and SRAM |

The required tools are the `signoff` command and the implementation tools listed with their versions in `tools/`, which also holds everything that names them. `build/` is a link to a folder outside the checkout and is not committed. Only one level exists, so flat timing across a hierarchy does not apply. The constraints set no clock-path slew limit, so no own check of the clock slew at each tree pin is run; the sign-off's clocks check judges clock-pin slew.

## Documents

The documents are in `doc/`, with the testbench's own description in `tb/` and the run records in `runs/`:

- *Pontevedra-CZT chirp-Z zoom engine: specification*: architecture, arithmetic, schedule, floorplan and clocking
- *Pontevedra-CZT interface specification*: ports, streams, register ring and resets as seen from outside
- *Pontevedra-CZT integration notes*: outline, pins, supply, clocks, port budgets, scan and views for the chip
- *Pontevedra-CZT design review record*: review findings and the test or run that covers each
- *Pontevedra-CZT release notes*: releases 1.1 and 1.0 set side by side, the views, known limitations and open items
- *Pontevedra-CZT top-level testbench*: the runs, the activity bench and the mutation survivors
- run table and run records, and `signoff/pending` with every miss that stands and its figure
