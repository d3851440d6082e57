=====================================
04 Timing correlation and closure
=====================================

1. Verdict
==========

The layout of commit e0f39f3, rebuilt from the checkout by
``make signoff SIGNOFF_ARGS=--record``, gave the verdict below in the whole
sign-off run ``signoff_09``, in both modes at the slow, typical and fast
corners. Both goals passed: the window rate (3104, at most 3200) and the die
area (4,680,096 um2, at most 4,700,000).

.. code-block:: text

   SIGNOFF PASS czt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same target passed: the scan shift
simulation, the four-state reset check, the TopMetal2 check, the stage
balance on sign-off's timing (spread 0.321 ns) and the floorplan check
(starting utilization 62.00%, 2,834,081 um2 of cells with scan flip-flops
and macros over a core of 4,570,851 um2). ``signoff/pending`` is empty.
The run before it, ``signoff_08`` on commit 88f7646, failed in its
constrained and exceptions checks only (section 5).

The release run of the sign-off command on the same layout, in its own
output folder, found nothing open (run record 05):

.. code-block:: text

   SIGNOFF PASS czt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Flow timing against sign-off
===============================

Sign-off extracts the routed layout once with the kit's rules and reads the
result at 1.12 times the capacitance at the slow corner and 0.88 times at the
fast corner (the unit lines of its parasitics files), with the resistance
unchanged. The flow's final report had extracted with the same rules at
nominal capacitance, in one session with both corners, with the layout's
own changes to the constraints. The final timing now runs the kit's
extractor on the final DEF, writes the three corner files as sign-off does
and times each mode at each corner in a session of its own
(``make final_timing``).

The table below compares the two on the layout of run ``signoff_06``
(commit 59bdb59, the same DEF that sign-off read), in ns. The old report
had no typical corner and no shift mode.

==============  ==================  ==================  ==================
Mode, corner    Sign-off setup /    Old flow setup /    New flow setup /
                hold                hold                hold
==============  ==================  ==================  ==================
func, slow      0.221 / 0.336       0.352 / 0.329       0.221 / 0.336
func, typical   1.592 / 0.205       not reported        1.592 / 0.205
func, fast      2.329 / 0.103       2.300 / 0.101       2.329 / 0.103
shift, slow     16.332 / 0.336      not reported        16.332 / 0.336
shift, typical  18.463 / 0.205      not reported        18.463 / 0.205
shift, fast     19.680 / 0.103      not reported        19.680 / 0.103
==============  ==================  ==================  ==================

The new final timing's parasitics files differ from sign-off's in their
date line alone. On the layout of commit 35f2f93 (run ``signoff_07``) the
twelve figures of ``make final_timing`` again equal sign-off's to the
picosecond (func slow setup 0.312, func fast hold 0.075).

The layout tool's own extraction, which the ECO stage uses inside its loop,
was compared with sign-off's on the layout of ``signoff_06``. The figures
are listed below.

============================================  ================================
Comparison                                    Result
============================================  ================================
Net capacitance over 20 fF, ratio to          median 1.003, 10% to 90%
sign-off's                                    0.977 to 1.029, up to 1.08
func slow setup WNS, rules at 1.12 times      0.166 ns against 0.221 ns
Setup endpoints within 1 ns of failing        at most 2 ps above sign-off,
(997), slow corner at 1.12 times              median 53 ps below, at most
                                              161 ps below
Hold endpoints within 0.15 ns of failing,     at most 28 ps above sign-off
fast corner at 1.12 times
The same at 0.88 times                        at most 11 ps above sign-off
============================================  ================================

The ECO therefore extracts at the slow corner's capacitance and aims at
0.05 ns of setup and hold slack (it had aimed at 0.30 ns of setup on
nominal capacitance), and reads hold again on the fast corner's capacitance,
repairing it there when it falls under 0.05 ns. On the final layout the ECO
started at 0.294 ns of slow setup, read fast hold at 0.048 ns on the fast
corner's capacitance and repaired it, and ended at 0.289 ns of slow setup on
its own extraction, against 0.330 ns at sign-off (41 ps on the safe side).
The final timing of the same layout (``make final_timing``) gave the twelve
figures of ``signoff_09`` listed in section 8, each equal to sign-off's to
the picosecond.

3. Stage balance on sign-off timing
===================================

``make signoff`` judges the stage balance on the setup facts that sign-off
writes for mode ``func`` at the slow corner, and fails when that file is
missing. The placed check stays in CI. The worst setup slack of each
stage is listed below, in ns.

=========  ==============  ==============  ==============
Stage      signoff_06      signoff_07      signoff_09
=========  ==============  ==============  ==============
bf_s1      0.544           0.869           0.831
bf_s2      0.665           0.932           0.922
bf_s3      0.837           0.991           1.028
mul_s1     0.377           0.740           0.965
mul_s2     0.924           0.940           0.767
mul_s3     1.002           0.965           1.088
Spread     0.625           0.251           0.321
=========  ==============  ==============  ==============

The ``signoff_06`` column is read from that run's facts; its committed
figure (0.655 ns) came from the flow's nominal report.

4. Global route overflow
========================

One gcell edge stood one track over capacity beside the inner end of kernel
bank K1 (878.4, 496.8 um), on a vertical edge of the column x 878.4 to
885.6 um inside the bank's halo. No strap, obstruction or blockage cut that
column. Its capacity of 23 tracks was full (Metal2 9 wires for 8 tracks).
Among the nets crossing it were three or four tie nets of K1. The ties of
K1, whose pins face north, were placed by the flow beside their pins inside
the band of interface registers, but legalization keeps every cell that is
not in the band's group out of the band, and the nearest legal rows for the
kernel banks lie across the bank: 124 of K1's 140 ties ended there, about
90 um from their pins, with their wires over the bank or round its ends
(about 260 um a tie against 44 um at the work banks).

Four attempts are recorded. The first three (runs of record 03) cut the
layers' capacity, put the kernel banks' edges on gcell edges and widened the
channel and edge gaps. The fourth puts each tie that lands in a band into
that band's group and keeps it from repair, since the clock tree stage
otherwise replaced the 166 ties over about 20 um from their pins with new
ones outside the group. The results are listed below.

============================  ============  ===============  ===============
Run                           Overflow      First-route      Placed WNS
                              (tracks)      overflow         (ns)
============================  ============  ===============  ===============
Before (59bdb59)              1             8,108            0.466
Ties in their band (35f2f93)  0             4,736            0.466
============================  ============  ===============  ===============

A third try that placed the flipped banks' ties one row nearer their pins
changed the mean tie distance by 0.1 um and was taken back. The pending row
is removed. The clock tree stage now warns that 166 ties stay over 20 um
from their pins (constant nets) and that one pair of registers has clock
paths differing by 18 cells; sign-off's clocks check passed.

5. Scan enable in shift mode
============================

Mode ``shift`` no longer holds ``scan_en`` at 1. It is free with 18 ns of
input delay on both clocks, so sign-off times the shift paths, the capture
paths and the switch of ``scan_en`` at the 25 MHz test clock. Launches
timed against one clock into the other clock's registers keep the 40 ns
crossing bounds: false paths on them (run ``signoff_08``) matched no path
for sign-off and left those crossings unbounded, so the run failed in its
constrained and exceptions checks, and they were taken back. The layout keeps its six-cycle multicycle from
``scan_en`` into the ``clk`` registers, since its session holds the
functional constraints alone, and now also times ``scan_en`` against
``ring_clk`` into the ring chain. The shift figures are listed below, in ns.

=====================================  ==============  ==============
Run                                    Shift setup,    Shift hold,
                                       slow            fast
=====================================  ==============  ==============
signoff_06, ``scan_en`` held at 1      16.332          0.103
signoff_07, ``scan_en`` free           15.948          0.075
signoff_09, ``scan_en`` free           15.896          0.115
=====================================  ==============  ==============

In ``signoff_07`` the worst shift setup path was ``scan_en`` timed against
``ring_clk`` into a ``clk`` register, under the 40 ns crossing bound.

6. Register bits that synthesis removes
=======================================

Synthesis removes 286 register bits of the elaborated RTL (13,526 bits
against 13,240 in the netlist), not 72: 48 low bits of the butterfly's odd
sum rows, 24 bits 0 of the multipliers' first stage, 5 valid bits read only
by an assertion and 209 bits of the bank scheduler's check registers. The
specification, section 2.6, gives the reason for each group, and
``make removed_registers`` (in CI) fails on any removed bit outside the
groups and on a list that leaves the butterfly group out. The RTL is
unchanged but for two comments.

7. Mutation survivors
=====================

The sign-off draw is unchanged and still caught at the bars (26 of 30 and
14 of 20 in ``signoff_07``). No survivor changes anything at the ports or
the register ring, for the reasons given in the testbench description. The
activity bench now also catches 35 and 94 (a clock gate that stays open
after a lone window) and runs 109, so it catches 7, 35, 90, 94, 95, 99 and
109 (``make bench_probes_mutants``). Survivors 1, 33 and 92 change nothing
that any bench can see.

8. Figures of the clean run
===========================

The figures of ``signoff_09`` (commit e0f39f3) are listed below.

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 3718.08 x 1258.74 um (4,680,096 um2)
Core                                3697.92 x 1236.06 um
Starting utilization                62.00%
Final utilization                   66.4%
Placed cells                        144,657
Cells after synthesis               118,060
Router violations, DRC              0, 0 (extra rules not run)
LVS                                 pass
Static IR drop                      0.161% (1.93 mV, VSS)
Power                               82.4 mW on the workload
Window rate                         388 cycles at 8 lanes (3104)
Coverage                            99.5% lines, 98.7% branches
Mutants                             26 of 30, 14 of 20
==================================  ==================================

The worst slack of each mode and corner, from sign-off's timing facts, is
listed below in ns. TNS is 0 everywhere.

======  ================  =======  ==========================================
Mode    Corner            Slack    Worst path
======  ================  =======  ==========================================
func    slow, setup       0.330    ``s_axis_tvalid`` to
                                   ``u_in_stage.beat_data[51]``
func    typical, setup    1.639    the same
func    fast, setup       2.344    the same
func    slow, hold        0.299    ``g_kernel_bank[2]`` ``pin_data[28]`` to
                                   the SRAM's ``A_DIN[28]``
func    typical, hold     0.191    ``g_kernel_bank[0]`` ``pin_data[30]`` to
                                   ``read_data[30]`` (scan input)
func    fast, hold        0.115    ``g_kernel_bank[0]`` ``pin_mask[52]`` to
                                   ``read_data[52]`` (scan input)
shift   slow, setup       15.896   ``scan_en`` to the scan enable of
                                   ``u_ring_node.chirp_rate[1]``
shift   typical, setup    18.112   ``scan_en`` to ``chirp_rate[2]``
shift   fast, setup       19.401   the same
shift   slow, hold        0.299    as in func
shift   typical, hold     0.191    as in func
shift   fast, hold        0.115    as in func
======  ================  =======  ==========================================

The end of the worst func setup path at the slow corner reads as follows.

.. code-block:: text

                                          -8.1944   data arrival time
                               -0.3206    8.5248   library setup time
                                          0.3304   slack (MET)
