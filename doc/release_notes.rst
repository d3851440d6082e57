==============================================
Pontevedra-CZT release notes
==============================================

1. Release 1.2
==============

Release 1.2 of ``czt_engine`` is release 1.1 with 7.2% less standard-cell
area and every timing, power, latency and rate target kept. Its layout is the
one built from commit b331956 in a clean checkout. The RTL no longer has the
post-chirp units of lanes 4 to 7, which served no output since I3 leaves
out its writes of locations 256 to 511 (design review record, R6 and
section 8). The flip-flops share their tie cells, eight loads a tie within
60 um at most, while each SRAM pin keeps a tie of its own fixed in its
bank's band. The floorplan sizes the core without the synthesized buffers,
which placement's repair replaces, at the same starting utilization of 62%
and the same aspect, pin sides and macro placement. The IR-drop feed points
of sign-off are generated from the power grid as built. The figures come
from the whole sign-off run ``signoff_11`` of that layout, the area
breakdown of the same layout and run record 08, and those of release 1.1
from ``signoff_10`` and run record 07.

Release 1.2 is not signed off. ``signoff_11`` gave SIGNOFF OPEN, because
the mutants check catches 12 of 20 control mutants against a bar of 14, and
the release run of the sign-off command fails on that item alone. The
removal moved the draw, and its two new survivors hold one lane's rate gate
and chirp gate open. Neither changes an output, and the proofs that should
replace them stop at the command's 20 s limit, so the item stands in
``signoff/pending`` with a tool reason. The activity bench catches both
(``make bench_probes_mutants``).

Power is compared in the window of release 1.1, sustained operation from
the first output TLAST of the workload run to the TLAST two windows before
the last (212,787 to 255,056 ns), at the typical corner. The table below
sets the two releases side by side. Standard-cell area leaves out fill and
the SRAMs (972,090 um2), counted the same way by ``make area_breakdown``.

=======================================  =========================  =========================
Item                                     Release 1.1                Release 1.2
=======================================  =========================  =========================
Standard-cell area                       2,057,513 um2              1,909,202 um2 (-7.2%)
  flip-flops                             843,816 um2                818,302 um2
  clock gates                            1,265 um2                  1,018 um2
  logic                                  915,238 um2                881,260 um2
  buffers                                96,731 um2                 89,720 um2
  inverters                              82,091 um2                 82,015 um2
  delay cells                            4,110 um2                  5,059 um2
  tie cells                              114,198 um2                31,759 um2
  antenna diodes                         65 um2                     71 um2
Cells after synthesis, placed            118,199, 143,667           113,569, 127,458
Tie cells                                15,735                     4,376
Buffers, inverters, delay cells placed   24,159                     23,403
Flip-flops                               13,279                     12,879
Clock gates                              41                         33
Die                                      3720.96 x 1258.74 um       3640.32 x 1232.28 um
                                         (4,683,721 um2)            (4,485,894 um2)
Core                                     3700.80 x 1236.06 um       3620.16 x 1209.60 um
Starting, final utilization              62.0%, 66.2%               62.0%, 65.8%
Power, sustained operation               231.3 mW                   225.1 mW (-2.7%)
  clock tree                             23.0 mW                    22.9 mW
  flip-flops                             87.5 mW                    84.9 mW
  combinational logic                    60.3 mW                    56.8 mW
  SRAMs                                  60.6 mW                    60.6 mW
  internal, switching, leakage           163.2, 68.1, 0.03 mW       160.7, 64.4, 0.03 mW
Power, enabled and idle                  18.8 mW                    19.8 mW
Power, kernel load                       19.0 mW                    20.0 mW
Static IR drop at sustained power        0.147% (1.76 mV)           0.148% (1.78 mV)
Setup slack, func, slow / typ / fast     +0.314 / +1.636 / +2.372   +0.264 / +1.610 / +2.347 ns
Hold slack, fast / typ / slow            +0.085 / +0.154 / +0.278   +0.080 / +0.201 / +0.318 ns
Setup slack, shift, slow                 +14.473 ns                 +14.652 ns
Stage slacks bf_s1 to mul_s3             0.667 0.873 1.032          0.643 0.671 0.843
                                         0.489 1.043 1.055 ns       0.794 1.118 1.001 ns
Stage spread                             0.566 ns                   0.474 ns
Window rate, latency                     388 cycles, 452 and 515    388 cycles, 452 and 515
Mutants caught, all and control          26 of 30, 14 of 20         27 of 30, 12 of 20
Sign-off, release bars                   PASS, nothing open         OPEN, mutants in control
=======================================  =========================  =========================

TNS is 0 in both modes at every corner of both releases, and hold is the
same in mode ``shift`` but for 0.200 ns at the typical corner. The flow's
final timing equals sign-off's in all twelve figures to the picosecond.

The power of the idle and kernel-load spans rose by about 1 mW each
(``make power_spans``), which was not broken down.

Releases 1.0 and 1.1 stay buildable from their commits, 1f1181d and 0b54e70,
whose layouts are those of e0f39f3 and 4faa690. Checkouts of both commits
rebuilt with ``make final`` routed layouts of 2,061,723 um2 in 144,657
cells and of 2,057,513 um2 in 143,667 cells, the figures of ``signoff_09``
and ``signoff_10``, with no router violation.

2. Release 1.1
==============

Release 1.1 of ``czt_engine`` is release 1.0 with its power in sustained
operation reduced by 10.8%, every other target kept. The lane parameter is
set at eight, the planned value, and the release holds that one design. Its layout is the one
built from commit 4faa690 in a clean checkout, and later commits change
documents only. The RTL gates the clocks of the working bank ports, kernel
bank interfaces, output reorder, lane kernel words, coefficient units' chirp
rate copies and post-chirp accumulators, and input register (specification,
section 6.6). I3 no longer writes the 256 locations that no drain reads,
and the clock tree is built to a slew aim of 0.16 ns at the slow corner.
The figures come from the whole sign-off run ``signoff_10`` of that layout
and the release run of the sign-off command (run record 07), and those of
release 1.0 from ``signoff_09`` and run record 06.

Power is compared in one window, sustained operation from the first output
TLAST of the workload run to the TLAST two windows before the last
(212,787 to 255,056 ns), at the typical corner. Release 1.0's published
82.4 mW was the average over the whole run, mostly kernel load. The table
below sets the two releases side by side.

=======================================  =========================  =========================
Item                                     Release 1.0                Release 1.1
=======================================  =========================  =========================
Power, sustained operation               259.3 mW                   231.3 mW (-10.8%)
  clock tree                             28.9 mW                    23.0 mW
  flip-flops                             102.3 mW                   87.5 mW
  combinational logic                    60.9 mW                    60.3 mW
  SRAMs                                  67.2 mW                    60.6 mW
  internal, switching, leakage           187.1, 72.2, 0.03 mW       163.2, 68.1, 0.03 mW
Power, enabled and idle                  52.2 mW                    18.8 mW
Power, kernel load                       51.3 mW                    19.0 mW
Static IR drop at sustained power        0.178% (2.14 mV)           0.147% (1.76 mV)
Cells after synthesis, placed            118,060, 144,657           118,199, 143,667
Flip-flops                               13,240                     13,279
Clock gates                              2                          41
Flip-flops without a gate                5,586                      1,986
Clock tree buffers and inverters         2,226                      2,285
Setup slack, func, slow / typ / fast     +0.330 / +1.639 / +2.344   +0.314 / +1.636 / +2.372 ns
Hold slack, fast / typ / slow            +0.115 / +0.191 / +0.299   +0.085 / +0.154 / +0.278 ns
Setup slack, shift, slow                 +15.896 ns                 +14.473 ns
Stage slacks bf_s1 to mul_s3             0.831 0.922 1.028          0.667 0.873 1.032
                                         0.965 0.767 1.088 ns       0.489 1.043 1.055 ns
Stage spread                             0.321 ns                   0.566 ns
Die                                      3718.08 x 1258.74 um       3720.96 x 1258.74 um
                                         (4,680,096 um2)            (4,683,721 um2)
Window rate, latency                     388 cycles, 452 and 515    388 cycles, 452 and 515
Sign-off, release bars                   PASS, nothing open         PASS, nothing open
=======================================  =========================  =========================

Release 1.0 stays buildable from its commit, 1f1181d: a checkout of that
commit rebuilt, with ``make final``, a routed DEF identical to the one that
``signoff_09`` signed off.

3. Release 1.0
==============

Release 1.0 of ``czt_engine`` is the eight-lane chirp-Z zoom engine in IHP
SG13G2 at 150 MHz, as one flat hard block with twelve SRAMs. Its layout is
the one built from commit e0f39f3. Later commits of the release change
documents, checks and the hand-off scripts only, and every input of the
layout stages is the same. The figures below come from the whole sign-off
run ``signoff_09`` of that layout and from the release run of the sign-off
command (run record 05).

=====================================  =====================================
Item                                   Result
=====================================  =====================================
Sign-off, both modes, three corners    SIGNOFF PASS (``signoff_09``)
Release bars                           nothing open (release run)
Die                                    3718.08 x 1258.74 um, 4,680,096 um2
Setup slack, func, slow / typ / fast   +0.330 / +1.639 / +2.344 ns, TNS 0
Hold slack, fast / typ / slow          +0.115 / +0.191 / +0.299 ns
Setup slack, shift, slow               +15.896 ns
Window rate                            388 cycles at 8 lanes (3104 of 3200)
Latency                                452 cycles to the first bin
Static IR drop                         0.16% (1.93 mV)
Power                                  82.4 mW on the workload
Router violations, DRC, LVS            0, 0, pass
=====================================  =====================================

4. Views
========

``make handoff`` builds every view from a clean checkout into the folder
``handoff`` of the flow folder. They are listed, with what each contains and
which check covers it, in the *Pontevedra-CZT integration notes*, section 6.
Nothing generated is committed. The views are the GDS, the routed DEF, the
scan-inserted routed netlist, the abstract LEF, a Liberty model and a SPEF
for each of the slow, typical and fast corners (at the capacitance that
sign-off times at that corner), the functional and shift constraints
resolved on the routed layout, and the scan chain description.

5. Known limitations
====================

The limitations below hold for release 1.2.

- The kit's extra DRC rules were not run (sign-off leaves them out above
  10,000 cells), and the SRAMs were checked as black boxes.
- The abstract carries no antenna values, so antenna effects across the
  block's edge are the chip's to check.
- The timing models hold functional mode only. The chip times scan from the
  resolved shift constraints.
- Mutants of the sign-off draw survive the port-level testbench, 27 of 30
  caught and 12 of 20 in control logic, under that bar. None changes the
  ports. The activity bench catches the survivors in control logic.
- The four-state reset check runs with idle ports and without delays.
- The port B gate of working bank 3 sees 323 ps of clock slew at the
  typical corner, because the tree hangs it on a trunk net, and the other
  gates up to 148 ps. Register clock pins see at most 90 ps, against the
  150 ps that sign-off allows there.
- No check judges noise on the shared tie nets, which hold asynchronous
  reset pins over up to 118.8 um.

6. Open items
=============

``signoff/pending`` lists one item, the control draw of the mutants check,
with a tool reason (section 1). The other open items are minor:

- Findings R2 to R5, R7 and R8 of the design review record, section 7: the
  bank gates share little of their SRAM's clock branch, the gate enables
  keep the reset term, the gate pins' clock slew (now 323 ps at one gate),
  fast hold (now 0.080 ns), a kernel write opening all four kernel
  interface gates, and no assertion on the last read capture.
- Findings A6 to A8 of the design review record, section 9: 16 flip-flops
  of the lookup index of lanes 4 to 7 that always hold 0 (about 1,000 um2),
  the feed point rows measured from a die origin of 0, and an antenna step
  warning that did not recur.
- The scan enable tree drives about 5.2 pins a cell against a fan-out limit
  of 8, and ``scan_en`` passes two port buffers in series. A tree built to
  the limit could save 4,000 to 6,000 um2 but was not tried.
- The working bank port gates pass 93 to 99.5% of the edges in sustained
  operation and save power only while the engine is idle.
- The flow's power figure reads about 24 mW under sign-off's on the routed
  layout, in the scan flip-flops' clock pins.
- The ECO's own extraction differs from sign-off's by a few percent a net,
  and the final timing shows the true figures.
- The layout's six-cycle multicycle from ``scan_en`` has sign-off's
  shift-mode timing as its proof, not a testbench assertion.

7. Closed items
===============

The items below are closed, in release 1.2 or before it.

- the post-chirp units of lanes 4 to 7 removed, with the counts of the
  specification, the scan description and the activity bench (1.2)
- shared flip-flop ties, SRAM pin ties fixed in their bands, and a layout
  check that fails on a tie load beyond the share distance (1.2)
- the unit benches of the data path and the ring node run by CI (1.2)
- the outline sized without the synthesized buffers, the feed points
  generated from the power grid as built and checked on the routed layout,
  and the area breakdown by class, unit and flow step (1.2)
- power in sustained operation measured in sign-off's window, with the idle
  and kernel-load spans, the breakdown by clock-gating domain and the window
  checked against the workload's TLAST times (1.1)
- register-level clock gating of the bank interfaces, output reorder,
  kernel words, coefficient units and input register, each with its
  activity check in the white-box bench and its held-open mutant (1.1)
- scan: 16 chains on ``clk`` and one on ``ring_clk``, stitched by location
  and shifted through in simulation on the routed netlist; in shift mode
  ``scan_en`` is free, so that sign-off times shift, capture and the switch
  at the test clock (1.0)
- clock trees within the kit's fanout limit, with the SRAM clock pins about
  1.3 ns early, and setup and hold repaired at both corners (1.0)
- global and detailed routing with no overflow, antenna repair, fill, GDS
  merge and the whole sign-off in both modes (1.0)
- flow timing equal to sign-off's, from the same extraction and corners
  (1.0)
- the 286 register bits that synthesis removes, accounted for in the
  specification and checked by ``make removed_registers`` (1.0)
- hand-off views with sign-off's corner parasitics and both modes'
  constraints resolved, and the integration notes (1.0)
