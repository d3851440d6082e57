==============================================
Pontevedra-CZT release notes
==============================================

1. Release 1.0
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

2. Views
========

``make handoff`` builds every view from a clean checkout into the folder
``handoff`` of the flow folder. They are listed, with what each contains and
which check covers it, in the *Pontevedra-CZT integration notes*, section 6.
Nothing generated is committed. The views are the GDS, the routed DEF, the
scan-inserted routed netlist, the abstract LEF, a Liberty model and a SPEF
for each of the slow, typical and fast corners (at the capacitance that
sign-off times at that corner), the functional and shift constraints
resolved on the routed layout, and the scan chain description.

3. Known limitations
====================

The limitations below hold for this release.

- Only the eight-lane setting of the lane parameter is built. The RTL stops
  at elaboration for any other lane count.
- The kit's extra DRC rules were not run (sign-off leaves them out above
  10,000 cells), and the SRAMs were checked as black boxes.
- The abstract carries no antenna values, so antenna effects across the
  block's edge are the chip's to check.
- The timing models hold functional mode only; the chip times scan from the
  resolved shift constraints.
- Ten mutants of the sign-off draw survive the port-level testbench, at the
  bars (26 of 30, 14 of 20). None changes the ports. The activity bench
  catches seven of them.
- The four-state reset check runs with idle ports and without delays.

4. Open items
=============

``signoff/pending`` is empty. The cell count (118,060 after synthesis) is
above the plan's 105,000 and within its limit of 210,000.
