==============================================
Pontevedra-CZT release notes
==============================================

1. Release 1.1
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

2. Release 1.0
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

3. Views
========

``make handoff`` builds every view from a clean checkout into the folder
``handoff`` of the flow folder. They are listed, with what each contains and
which check covers it, in the *Pontevedra-CZT integration notes*, section 6.
Nothing generated is committed. The views are the GDS, the routed DEF, the
scan-inserted routed netlist, the abstract LEF, a Liberty model and a SPEF
for each of the slow, typical and fast corners (at the capacitance that
sign-off times at that corner), the functional and shift constraints
resolved on the routed layout, and the scan chain description.

4. Known limitations
====================

The limitations below hold for release 1.1.

- The kit's extra DRC rules were not run (sign-off leaves them out above
  10,000 cells), and the SRAMs were checked as black boxes.
- The abstract carries no antenna values, so antenna effects across the
  block's edge are the chip's to check.
- The timing models hold functional mode only; the chip times scan from the
  resolved shift constraints.
- Mutants of the sign-off draw survive the port-level testbench at the bars
  (26 of 30, 14 of 20). None changes the ports. The activity bench catches
  the survivors in control logic.
- The four-state reset check runs with idle ports and without delays.
- The clock gate pins see up to 136 ps of clock slew at the typical corner,
  against the 150 ps that sign-off allows at register clock pins (95 ps).

5. Open items
=============

``signoff/pending`` is empty. Findings R2 to R8 of the design review record,
section 7, stand as minor items: the bank gates share little of their SRAM's
clock branch, the gate enables keep the reset term, the gate pins' clock
slew, fast hold of 0.085 ns, the unused post-chirp units of lanes 4 to 7
(about 0.6 mW), a kernel write opening all four kernel interface gates, and
no assertion on the last read capture. The working bank port gates pass 93
to 99.5% of the edges in sustained operation and save power only while the
engine is idle.
