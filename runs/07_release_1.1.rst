=====================================
07 Release 1.1
=====================================

1. Verdicts
===========

Release 1.1 is the layout of commit 4faa690. A clean checkout of that
commit ran ``make signoff SIGNOFF_ARGS=--record``, which rebuilt every
stage of the flow, and gave the whole sign-off run ``signoff_10``. The
release run of the sign-off command on the same layout, in its own output
folder (``signoff run signoff/czt_engine.toml --release``), followed. The
verdicts are below.

.. code-block:: text

   signoff_10:  SIGNOFF PASS czt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release:     SIGNOFF PASS czt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same target passed: the TopMetal2 check,
the scan shift simulation, the four-state reset check, the power window
check, the stage balance on sign-off's timing (spread 0.566 ns) and the
floorplan check (starting utilization 62.00%, 13,279 scan flip-flops).
``signoff_10`` wrote ``runs/signoff.csv``, against which the release run
compared its figures. The routed DEF and synthesized netlist of the clean
checkout are identical to those of the working checkout's flow run of the
same inputs, and to those of the CI run of commit 4faa690.

2. Power
========

Power is judged in sustained operation, in the window of run record 06
(212,787.306 to 255,056.086 ns of the workload run, TLAST 1 to TLAST 18 of
20), at the typical corner. That window holds eight whole periods of two
windows (776 cycles) and one interval of 132 cycles, as the design review
record notes (R1). The idle and kernel-load figures are sign-off's power
check of the same layout over those spans (``make power_spans``). The table
gives the figures in mW, with release 1.0's from run record 06.

=========================  =========  =========  =======  =======  ===========  ===========
Figure                     Sustained  Sustained  Idle     Idle     Kernel load  Kernel load
                           1.0        1.1        1.0      1.1      1.0          1.1
=========================  =========  =========  =======  =======  ===========  ===========
Power                      259.342    231.327    52.219   18.835   51.279       19.043
Clock tree                 28.936     22.989     16.829   6.852    16.829       6.935
Sequential                 102.348    87.450     35.073   11.643   33.904       11.538
Combinational              60.881     60.313     0.314    0.338    0.387        0.410
Macro (SRAM)               67.176     60.574     0.001    0.001    0.159        0.159
Internal                   187.146    163.176    43.186   14.665   42.159       14.745
Switching                  72.169     68.123     9.006    4.143    9.093        4.271
Leakage                    0.027      0.027      0.027    0.027    0.026        0.026
=========================  =========  =========  =======  =======  ===========  ===========

Power in sustained operation fell by 28.0 mW, or 10.8%, against the aim of
10%. The static drop at that power is 0.147% (1.759 mV), against 3%.

``make power_breakdown`` on the sign-off power run of the same layout gave
the figures below. The datapath gate is open in every cycle of the window,
so its 5,242 flip-flops (55.8 mW) are unchanged. The groups that were
gated lost most of their flip-flop power, and the working bank ports,
whose gates pass 93 to 99.5% of the edges, gained about 0.2 mW with their
gates and subtrees.

=================================  ==========  ==============  ==============
Group                              Flip-flops  Release 1.0 mW  Release 1.1 mW
=================================  ==========  ==============  ==============
Output reorder                     955         6.08            1.46
Kernel bank interfaces             804         5.52            1.26
Working bank ports A and B         656         7.27            7.40
Lane kernel words                  256         1.85            0.62
Coefficient units, rate copies     256         (in 13.72)      0.03
Coefficient units, accumulators    512         (in 13.72)      1.12
Input register                     200         (in 1.29)       0.34
Without a gate, ``clk``            1,774       41.35           14.36
=================================  ==========  ==============  ==============

The clock tree has 2,285 buffers and inverters against 2,226, but draws
23.0 mW against 28.9: the free-running part of ``clk`` now has 393 cells
(6.80 mW) against 961 (16.67 mW), and most of the rest sits under gates
that close. The datapath gate is driven from level 6 of the tree, against
9. SRAM power fell by 6.6 mW, because I3 no longer writes the 256
locations that no drain reads (2,816 writes a window against 3,072).

Each step was judged first with the flow's own power figure (``make
flow_power``), which reads the scan flip-flops' clock pins lower than
sign-off, and then with sign-off's power check.

========================================  =====================  ==============
Step                                      Flow, routed (mW)      Sign-off (mW)
========================================  =====================  ==============
Release 1.0 layout                        228.5                  259.3
Gates and I3 writes, tree of release 1.0  208.0                  231.9
The same with the tree's slew aim 0.16    207.5                  231.3
========================================  =====================  ==============

On the release 1.0 placement, the slew aim of 0.16 ns cut the tree's power
at the clock tree stage from 30.5 to 28.5 mW and 0.20 ns to 27.4 mW, which
would have brought the typical clock-pin slew near the 150 ps limit. A
tree of x4 and x8 cells only drew more power, and power recovery by the
repair step gave 0.45 mW, so neither was kept.

3. Timing
=========

The figures of ``signoff_10`` are below, in ns. The flow's final timing
(``make final_timing``) gave the same twelve figures to the ps.

=====  ==========  =========  =========
Mode   Corner      Setup WNS  Hold WNS
=====  ==========  =========  =========
func   slow        +0.314     +0.278
func   typical     +1.636     +0.154
func   fast        +2.372     +0.085
shift  slow        +14.473    +0.278
shift  typical     +17.370    +0.154
shift  fast        +18.981    +0.085
=====  ==========  =========  =========

TNS is 0 in both modes at every corner. The stage slacks on sign-off's
slow functional timing are bf_s1 0.667, bf_s2 0.873, bf_s3 1.032, mul_s1
0.489, mul_s2 1.043 and mul_s3 1.055 ns (spread 0.566 ns). The clocks check
found a skew of 0.164 ns on ``clk`` and a clock-pin slew of 95 ps at the
typical corner.

4. Function
===========

The bench passed its thirteen runs on the RTL, and every run passed on the
synthesized and the routed netlists from three random starts and from all
ones. Coverage reached 99.56% of lines and 98.73% of branches. The mutant
draw caught 26 of 30 and 14 of 20 in control logic. The survivors are 1,
7, 22 and 33 over all modules and 90, 93, 94, 95, 99 and 104 in control
logic; the activity bench catches 7, 90, 93, 94, 95, 99 and 104. The
equivalence check of sign-off passed, and the routed netlist has 13,279
flip-flops in 17 scan chains.

5. Hand-off
===========

``make handoff`` in the same clean checkout built the thirteen views and
passed the view timing check: 16 figures at each of the three corners
within 10 ps and 2% of the routed block's, the worst 7.2 ps (stream input
hold at the slow corner). The reference register of the resolved
constraints lies within 2.3 ps of the mean ``clk`` arrival at every corner.
