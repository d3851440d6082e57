==============================================
Pontevedra-CZT release notes
==============================================

1. Release 1.5
==============

Release 1.5 holds both levels. The eight-lane ``czt_engine`` is the base
and the ECO'd layout of release 1.3, rebuilt byte for byte (routed DEF MD5
86ca5519 and 10c0d843). The four-lane derivative ``czt_engine_l4`` is its
second RTL freeze (specification, section 9.17), which gates the registers
that release 1.4 clocked in cycles in which they load nothing, taken to a
new closure layout. The three configurations are one ``make signoff`` of a
clean checkout with an empty build folder (run record 12), which gave the
verdicts below.

.. code-block:: text

   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The power recovery met its aim at the first layout of the gated RTL.
Sign-off's power check gives the derivative 111.5 mW in sustained
operation, 573.8 nJ a window of 772 cycles, 64.6 nJ less than release 1.4
and 9.4 nJ under the eight-lane engine's 583.2 nJ. The clock tree, the
flip-flops and the logic give 62.4 nJ of it, against the 55 nJ that the
aim asked. The release also closes release 1.4's open layout items of the
derivative: no tie share spreads beyond 60 um, every scan hop over 150 um
of the routed layout has a buffer, and the floorplan counts the spare
clusters that the spares stage places. The figures of both derivative
releases and the eight-lane ECO'd layout are listed below.

=======================================  =========================  =========================  =========================
Item                                     czt_engine_l4 1.4          czt_engine_l4 1.5          czt_engine 1.5 ECO'd
                                         (``l4_signoff_02``)        (``l4_signoff_05``)        (``signoff_17``)
=======================================  =========================  =========================  =========================
RTL                                      first freeze, 29 gates     second freeze, 45 gates    release 1.3
Die                                      3289.92 x 1111.32 um       the same                   3680.64 x 1239.84 um
                                         (3,656,154 um2)                                       (4,563,405 um2)
Spare clusters, cells                    242, 3,388                 242, 3,388                 261, 3,654 (32 taken)
Worst spare distance, section 7.4        96.0 um                    96.0 um                    172.0 um, 2,332 cells
                                                                                               over 100 um (listed)
Starting, final utilization              62.17%, 66.4%              62.26%, 66.4%              62.01%, 66.0%
Cells after synthesis, placed            73,640, 89,396             73,570, 89,823             113,569, 131,990
Flip-flops                               9,705                      9,733                      12,879
Standard-cell area                       1,391,186 um2              1,392,525 um2              1,968,482 um2
Setup, func, slow / typ / fast           +0.556 / +1.757 /          +0.476 / +1.756 /          +0.159 / +1.504 /
                                         +2.430 ns                  +2.451 ns                  +2.254 ns
Hold, func, slow / typ / fast            +0.262 / +0.140 /          +0.294 / +0.157 /          +0.283 / +0.191 /
                                         +0.061 ns                  +0.078 ns                  +0.105 ns
Setup, shift, slow / typ / fast          +16.199 / +18.452 /        +15.720 / +18.052 /        +14.305 / +17.350 /
                                         +19.718 ns                 +19.411 ns                 +19.048 ns
Hold, shift, slow / typ / fast           +0.262 / +0.139 /          +0.294 / +0.157 /          +0.283 / +0.191 /
                                         +0.061 ns                  +0.078 ns                  +0.105 ns
Stage slacks bf_s1 to mul_s3             0.885 0.780 0.962          0.899 0.925 0.909          0.584 0.870 1.033
                                         1.045 0.656 1.158 ns       0.847 0.969 1.102 ns       0.559 1.046 1.167 ns
Stage spread                             0.502 ns                   0.254 ns                   0.609 ns
Worst clock slew, tree inputs, slow      213 ps                     232 ps                     283 ps
Worst tie load distance                  64.1 um (listed)           within 60 um               within 60 um
Longest scan hop, routed layout          659 um, buffered           1353.6 um, buffered        1188.5 um, unbuffered
Scan hops over 150 um, without a buffer  54, 3                      69, 0                      81, 79
Power, sustained operation               124.0 mW                   111.5 mW                   225.5 mW
Energy of a window (772, 772, 388        638.4 nJ                   573.8 nJ                   583.2 nJ
cycles)
Power, idle and kernel load              16.19, 16.15 mW            11.68, 11.66 mW            19.26, 19.24 mW
Static IR drop                           0.129%                     0.147%                     0.159%
Coverage, lines and branches             99.58%, 98.79%             99.60%, 98.81%             99.56%, 98.73%
Mutants caught, all and control          28 of 30, 12 of 20         28 of 30, 11 of 20         27 of 30, 12 of 20
Sign-off                                 OPEN, mutants in control   OPEN, mutants in control   OPEN, mutants in control
=======================================  =========================  =========================  =========================

TNS is 0 in both modes at every corner of every layout. The release 1.4
column takes its scan hop figures from the measure of ``make scan_hops``,
which counts three unbuffered hops over 150 um in that layout where run
record 11 counted five at stitching. The eight-lane hop figures are
measured on its routed base without change (``make scan_hops``): 26 hops
are over 300 um, and its longest is a ring crossing's synchronizer pair.

Power of the derivative
-----------------------

The gates and their estimated savings are those of specification section
9.16. The breakdown of the two derivative runs by class (``make
power_levels``, each priced at its power window's 772 cycles a window) is
listed below, with the eight-lane engine's run for reference.

=============================  ==============  ==============  ==========  ==============
Class                          l4, 1.4         l4, 1.5         Difference  czt_engine
=============================  ==============  ==============  ==========  ==============
clock tree and gates           89.3 nJ         82.9 nJ         -6.4 nJ     58.7 nJ
flip-flops                     283.9 nJ        250.6 nJ        -33.4 nJ    219.1 nJ
combinational logic            180.8 nJ        158.1 nJ        -22.7 nJ    148.8 nJ
SRAMs, as the power check      84.4 nJ         82.3 nJ         -2.1 nJ     156.7 nJ
gives them
all                            638.4 nJ        573.8 nJ        -64.6 nJ    583.2 nJ
=============================  ==============  ==============  ==========  ==============

By unit, the butterfly gives most (-26.9 nJ, to 0.74 of release 1.4), then
the write crossbar (-9.1 nJ, 0.68), the working banks (-7.1 nJ, whose port
B data registers no longer reload unwritten words), the clock tree
(-6.4 nJ), the output multipliers (-6.4 nJ), the read crossbar (-3.6 nJ),
the coefficient units (-2.7 nJ) and the bank scheduler (-2.6 nJ). Each
lever's flip-flops are set against the estimate below, in mW. The clock
tree's and the logic's shares are not split by lever, so the measured
figures of the flip-flops are lower bounds of each lever's saving.

==============================  ========  ===============  =========
Lever                           Estimate  Flip-flops, run  Duty, run
==============================  ========  ===============  =========
butterfly half registers        5.27      2.37             49.7%
centre stage                    1.07      0.61             49.7%
write crossbar bank registers   3.44      1.45             49.7%
output register, ports 2 and 3  0.09      0.13             82.2%
multipliers 2 and 3             3.02      0.80             82.5%
coefficient lookups             0.74      0.37             84.1%, 67.6%
pass codes                      0.87      0.53             10.1%
new gates and enable registers  -0.23     -0.28            
==============================  ========  ===============  =========

The estimates counted the tree's share of each clock pin, 3.1 uW, with the
flip-flops, and the run gives that share to the clock tree class, which
fell by 1.24 mW in all. The toggle bench (``make write_toggles
LEVEL=czt_engine_l4``) gives the unwritten words' toggle power as 0.07 mW,
against 2.37 mW in release 1.4: the crossbar loads 265 unwritten words a
window where it loaded 3,358, all of them I3's banks of lanes 4 to 7, and
the port B data registers' unwritten words toggle no bit. Multipliers 2
and 3 fell shortest of their estimate: the output multipliers' unit fell by
1.24 mW against the 3.02 mW estimated for the two held in I3, an estimate
that took their average power over the window as their power in I3, which
was not measured.

The idle and kernel-load power fell from 16.19 and 16.15 mW to 11.68 and
11.66 mW (``make power_spans LEVEL=czt_engine_l4``, run ``l4_spans_03``),
because the lookups, the pass codes and the half registers now hold while
no half runs.

The closure's layout added to the tree: 45 clock gates in place of 29, the
gates moved to their loads, the leaf buffers kept in their old places and
the far taps' buffers raise the mean insertion delay of ``clk`` at the slow
corner from 2.299 to 2.450 ns.

The project's SRAM estimate (``make sram_estimate``), which counts each
shared enable net with one probability, puts the SRAM macros 17.45 mW
higher at four lanes and 6.14 mW higher at eight than sign-off's power
check, whose figure the targets keep. The sustained power then comes to
128.9 mW at four lanes and 231.6 mW at eight, and a window to 663.6 nJ
against 599.0 nJ. The release closes the gap that the power check reports
between the levels, but by the estimate it does not reach energy parity:
the derivative's window still costs 10.8% more. By the estimate the
eight-lane engine is 0.3 mW over the bound of 231.3 mW that release 1.1's
figure set under the power check's method (section 9).

The project's CI failed once on the release's documents: its kept build
folder still held a scheduler file that mutant 107 of the first freeze had
copied, and the present mutant 107, of the coefficient unit, compiled it
beside the present RTL. The probe mutants now empty each mutant's folder
first; with that change CI passed both on a clean clone and on a copy of
its kept build folder (run record 12, section 5). No layout, bench or
sign-off input changed.

Corrections to the documents
----------------------------

After the release the documents were corrected to the window schedule as
the RTL of both levels runs it (run record 13). The RTL, the layouts and
the sign-off figures did not change. Two corrections change what a
source may rely on:

- A first beat is taken no sooner than four cycles after it is first
  offered, so the source allowance of interface specification section 2.1
  counts from the fourth cycle before ``s_axis_tready`` rises. A source
  that offers each first beat no later than the engine could take it
  keeps its budget with 8 cycles of late beats a window at eight lanes and
  24 at four, not 12 and 28. One that offers it at least four cycles
  earlier, as a source that is always valid between windows does, keeps 12
  and 28, and one that holds a first beat back loses that wait as well.
- At the budget rate a first beat waits at most 52 cycles at eight lanes
  and 122 at four, not 48 and 114.

The stream figures, the latencies and the sustained rates are unchanged.
Of the crossing times that the interface specification now gives (section
3.3), firmware must allow for one in particular: a crossing write whose
frame follows the last crossing write's at the least spacing of five ring
cycles is answered RETRY, and one six or more cycles after it is not. The
documents also state the other points that they had left open: register
values after a ring reset, crossing and resend times, when a window counts
in WINDOWS, PENDING during a radar reset, continuous clocks, the events
that a radar reset can lose, and a first beat that the scheduler chose
before a disable.


2. Release 1.4
==============

Release 1.4 holds both levels. The eight-lane ``czt_engine`` is the base
and the ECO'd layout of release 1.3, rebuilt from a clean checkout byte for
byte (routed DEF MD5 86ca5519 and 10c0d843) and signed off again
(``signoff_14`` and ``signoff_15``). The four-lane derivative
``czt_engine_l4`` is its RTL freeze of commit 31d9873 taken to closure and
signed off (``l4_signoff_02``). The three runs are one ``make signoff`` of
a clean checkout of commit b37f489 (run record 11), which gave the verdicts
below.

.. code-block:: text

   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The derivative's closure removed the weak points of its first full pass at
their causes (specification, section 9.14). Its spares stage places the
clusters for the corrected spare-distance measure, its electrical repairs
and routed ECO stage reach the multipliers' long select nets, its scan
chains avoid and buffer long hops, and a leaf buffer of the clock tree
that legalization moves away from its loads goes back to them. The RTL did
not change, and the outline is that of the freeze. The figures of the
frozen layout and of the closure are set against the eight-lane ECO'd
layout below.

=======================================  =========================  =========================  =========================
Item                                     czt_engine_l4 frozen       czt_engine_l4 1.4          czt_engine 1.4 ECO'd
                                         (``l4_signoff_01``)        (``l4_signoff_02``)        (``signoff_15``)
=======================================  =========================  =========================  =========================
Die                                      3289.92 x 1111.32 um       the same                   3680.64 x 1239.84 um
                                         (3,656,154 um2)                                       (4,563,405 um2)
Spare clusters, cells                    209, 2,926                 242, 3,388                 261, 3,654 (32 taken)
Worst spare distance, section 7.4        164 um, 1,641 cells        96.0 um                    172.0 um, 2,332 cells
                                         over 100 um                                           over 100 um (listed)
Starting, final utilization              62.00%, 65.7%              62.17%, 66.4%              62.01%, 66.0%
Cells after synthesis, placed            73,640, 88,259             73,640, 89,396             113,569, 131,990
Standard-cell area                       1,366,036 um2              1,391,186 um2              1,968,482 um2
Setup, func, slow / typ / fast           +0.241 / +1.569 /          +0.556 / +1.757 /          +0.159 / +1.504 /
                                         +2.323 ns                  +2.430 ns                  +2.254 ns
Hold, func, slow / typ / fast            +0.267 / +0.171 /          +0.262 / +0.140 /          +0.283 / +0.191 /
                                         +0.095 ns                  +0.061 ns                  +0.105 ns
Setup, shift, slow / typ / fast          +15.771 / +18.164 /        +16.199 / +18.452 /        +14.305 / +17.350 /
                                         +19.437 ns                 +19.718 ns                 +19.048 ns
Hold, shift, slow / typ / fast           +0.267 / +0.171 /          +0.262 / +0.139 /          +0.283 / +0.191 /
                                         +0.095 ns                  +0.061 ns                  +0.105 ns
Stage slacks bf_s1 to mul_s3             0.665 0.432 0.719          0.885 0.780 0.962          0.584 0.870 1.033
                                         0.286 0.890 1.141 ns       1.045 0.656 1.158 ns       0.559 1.046 1.167 ns
Stage spread                             0.855 ns                   0.502 ns                   0.609 ns
Worst tree input clock slew, slow        504 ps                     213 ps                     283 ps
Longest scan hop                         908 um                     659 um, buffered           not measured
Power, sustained operation               123.1 mW                   124.0 mW                   225.5 mW
Energy of a window                       0.631 uJ                   0.636 uJ                   0.583 uJ
Power, idle and kernel load              not measured               16.19, 16.15 mW            19.26, 19.24 mW
Static IR drop                           0.146%                     0.129%                     0.159%
Coverage, lines and branches             99.58%, 98.79%             99.58%, 98.79%             99.56%, 98.73%
Mutants caught, all and control          28 of 30, 12 of 20         28 of 30, 12 of 20         27 of 30, 12 of 20
Sign-off                                 OPEN, mutants in control   OPEN, mutants in control   OPEN, mutants in control
=======================================  =========================  =========================  =========================

TNS is 0 in both modes at every corner of every layout. Against the frozen
layout, the closure's repairs and clusters add 1,137 placed cells and
25,150 um2 of standard cells, 6,048 um2 of them in the added spare
clusters, and 0.9 mW of sustained power.

The project's checks changed with the release, and the eight-lane layouts
were judged again under them without change. The spare-distance check now
measures a cell only to the clusters that its route reaches, entering a
band only from inside it (specification, section 7.4). The eight-lane
layout misses that measure (section 9), the derivative passes it at
96.0 um. ``make clock_arrivals`` limits the inputs of the clock tree's
buffers to 350 ps at the slow corner (section 7.5). The floorplan stage
applies the small-synthesis rule of section 9.10.

Power of the derivative
-----------------------

The derivative draws 124.0 mW in sustained operation, 55.0% of the
eight-lane engine's, but its window takes 769 cycles against 388, so a
window costs 0.636 uJ against 0.583 uJ. The breakdown of the two runs by
class (``make power_levels``) is listed below as energy a window.

=============================  ==========  =============  ==========  =====
Class                          czt_engine  czt_engine_l4  Difference  Ratio
=============================  ==========  =============  ==========  =====
clock tree and gates           58.7 nJ     88.9 nJ        +30.3 nJ    1.52
flip-flops                     219.1 nJ    282.8 nJ       +63.7 nJ    1.29
combinational logic            148.8 nJ    180.1 nJ       +31.4 nJ    1.21
SRAMs, as the power check      156.7 nJ    84.1 nJ        -72.6 nJ    0.54
gives them
all                            583.2 nJ    635.9 nJ       +52.7 nJ    1.09
=============================  ==========  =============  ==========  =====

Whatever is clocked in every cycle costs about twice as much a window,
because the window is twice as long. The data path gate passes every
clock edge at both levels, although each register of a butterfly half
loads only in every other cycle at four lanes, and the bank scheduler, the
lookup pipeline of the coefficient units and the ring node are not gated.
The arithmetic of the output multipliers and the read crossbar costs about
the same a window at both levels. By unit, the butterfly grows most, by 41.2 nJ a window (1.68 times), since its halves hold the even sums and the odd rows in registers of their own. The bank scheduler (1.74 times), the input stage (1.71) and the ring node (2.00) follow, being clocked in every cycle, while the output multipliers (1.02) and the read crossbar (1.09) hardly change. The working banks' 59.4 nJ less is the SRAM figure of the power check, discussed below.

The write crossbar loads the data registers of the banks that it does not
write (design review record, D2). Measured by the toggle bench over the
power window and priced from the sign-off run's activity
(``make write_toggles LEVEL=czt_engine_l4``), the crossbar's bank registers load 2,794 written and 3,358 unwritten words a window, with 44,739 and 53,121 toggles, and the port B data registers 2,794 and 1,572, with 44,783 and 25,114. The unwritten words cost 1.61 mW in the crossbar registers and 0.76 mW at the data registers, 2.37 mW in all, 12.1 nJ a window or 1.9% of the power.

The idle and kernel-load power of the derivative are 16.19 and 16.15 mW
(``make power_spans LEVEL=czt_engine_l4``). The kernel load draws less than
the idle span, because R7 opens only the written bank's interface gate.
R7's saving in the derivative was not measured, since no layout without it
was built. Scaled from the eight-lane ECO's 0.232 mW by the derivative's
own energy of an interface gate edge, it is about 0.22 mW.

The figures point to the clocks as the next step of power recovery: a
gate for each butterfly half, or enables on the half registers that load
once a butterfly, then gates on the scheduler and the coefficient units'
lookup pipelines, and the write crossbar's unwritten data registers. No
power recovery is part of this release.

Sign-off's power check takes the probability of an SRAM clock condition
such as ``A_MEN & A_REN`` as the product of its pins' probabilities, while
one net drives both pins of a working bank, so it counts each access at
its duty squared. Counted with one probability for each enable net, from
the runs' activity and the SRAM Liberty, the working banks' access energy
is equal a window at both levels, as it must be, and the sustained power
is about 18 mW higher at four lanes and 6 mW higher at eight. That
estimate is not a sign-off figure. It puts the eight-lane engine near its
bound of 231.3 mW, which release 1.1's figure set under the same method
(section 9).

3. Release 1.3
==============

Release 1.3 of ``czt_engine`` is release 1.2 laid out again with 261
clusters of spare cells, and then changed by one metal-only ECO, finding R7
of the design review record (a kernel write opened all four kernel
interface gates). The base is the layout of commit 2c8fee5 in a clean
checkout, signed off as a whole run (``signoff_12``). The ECO is carried out
on that routed base by the stage ``metal_eco`` from the patches in ``eco/``
and signed off by its own configuration (``signoff_13``), with the base
layers, clock tree, pins, pin order and outline frozen. The ECO'd layout is
the one delivered. The RTL and scripts of the base are those of release 1.2
but for the spares stage, the floorplan's count of the clusters, the
spare-cell parts of the scan stitch and the checks, and the clock gates'
leaf buffers (specification, sections 7.4, 7.5 and 8). The figures come
from those two runs and run record 09, and those of release 1.2 from
``signoff_11`` and run record 08.

Neither layout is signed off. Both runs gave SIGNOFF OPEN, because the
mutants check catches 12 of 20 control mutants against a bar of 14, as in
release 1.2. The patched RTL keeps the base's draw and survivors, and each
configuration lists the item in ``signoff/pending`` with its tool reason.

The table below sets release 1.2 against the base and the ECO'd layout of
release 1.3. Power is at the typical corner in release 1.1's window of
sustained operation (212,787 to 255,056 ns), and the idle and kernel-load
figures come from sign-off's power check over those spans of the workload
run (``make power_spans``). Standard-cell area leaves out fill and the
SRAMs.

=======================================  =========================  =========================  =========================
Item                                     Release 1.2                1.3 base                   1.3 ECO'd
=======================================  =========================  =========================  =========================
Spare clusters, cells                    none                       261, 3,654                 261, 3,654 (32 taken)
Spare cells and their ties               none                       42,147 + 5,683 um2         the same
Worst distance to a cluster              none                       96.0 um (99th percentile   the same
                                                                    96.0 um, limit 100)
Standard-cell area                       1,909,202 um2              1,968,482 um2              the same
  flip-flops                             818,302 um2                818,398 um2
  clock gates                            1,018 um2                  1,018 um2
  logic                                  881,260 um2                881,475 um2
  buffers                                89,720 um2                 94,556 um2
  inverters                              82,015 um2                 78,975 um2
  delay cells                            5,059 um2                  14,446 um2
  tie cells                              31,759 um2                 31,730 um2
  antenna diodes                         71 um2                     54 um2
Cells after synthesis, placed            113,569, 127,458           113,569, 131,990           113,569, 131,990
Tie cells, spare ties                    4,376, none                4,372, 783                 the same
Buffers, inverters, delay cells placed   23,403                     24,322                     the same
Die                                      3640.32 x 1232.28 um       3680.64 x 1239.84 um       the same
                                         (4,485,894 um2)            (4,563,405 um2)
Core                                     3620.16 x 1209.60 um       3660.48 x 1217.16 um       the same
Starting, final utilization              62.0%, 65.8%               62.01%, 66.0%              the same
Clock gate pin slew, slow / typ / fast   392 / 323 / 278 ps         71 / 45 / 29 ps            the same
Tree buffer input slew, worst            not measured               283 / 222 / 188 ps         the same
Power, sustained operation               225.1 mW                   225.4 mW                   225.5 mW
  clock tree                             22.9 mW                    22.7 mW                    22.7 mW
  flip-flops                             84.9 mW                    84.7 mW                    84.7 mW
  combinational logic                    56.8 mW                    57.5 mW                    57.5 mW
  SRAMs                                  60.6 mW                    60.6 mW                    60.6 mW
  internal, switching, leakage           160.7, 64.4, 0.03 mW       160.8, 64.7, 0.03 mW       160.8, 64.7, 0.03 mW
Power, enabled and idle                  19.786 mW                  19.257 mW                  19.261 mW
Power, kernel load                       19.996 mW                  19.468 mW                  19.236 mW
Kernel load less idle                    0.210 mW                   0.211 mW                   -0.025 mW
Static IR drop at sustained power        0.148% (1.78 mV)           0.159% (1.91 mV)           0.159% (1.91 mV)
Setup slack, func, slow / typ / fast     +0.264 / +1.610 / +2.347   +0.160 / +1.505 / +2.254   +0.159 / +1.504 / +2.254 ns
Hold slack, func, slow / typ / fast      +0.318 / +0.201 / +0.080   +0.286 / +0.191 / +0.105   +0.283 / +0.191 / +0.105 ns
Setup slack, shift, slow / typ / fast    +14.652 / +17.594 /        +14.306 / +17.350 /        +14.305 / +17.350 /
                                         +19.238 ns                 +19.049 ns                 +19.048 ns
Hold slack, shift, slow / typ / fast     +0.318 / +0.200 / +0.080   +0.286 / +0.191 / +0.105   +0.283 / +0.191 / +0.105 ns
Stage slacks bf_s1 to mul_s3             0.643 0.671 0.843          0.585 0.874 1.035          0.584 0.870 1.033
                                         0.794 1.118 1.001 ns       0.561 1.046 1.167 ns       0.559 1.046 1.167 ns
Stage spread                             0.474 ns                   0.606 ns                   0.609 ns
Window rate, latency                     388 cycles, 452 and 515    388 cycles, 452 and 515    the same
Mutants caught, all and control          27 of 30, 12 of 20         27 of 30, 12 of 20         27 of 30, 12 of 20
Sign-off                                 OPEN, mutants in control   OPEN, mutants in control   OPEN, mutants in control
=======================================  =========================  =========================  =========================

TNS is 0 in both modes at every corner of every layout. The ECO changes
the timing of the base by at most 3 ps. The idle span has the engine
enabled with no input, and the kernel load the engine disabled with the
ring writing the kernel, so the ECO'd layout's kernel load draws less than
its idle span. The ECO returns 0.232 mW in the kernel-load span, 512
kernel words in 205.6 us, so about 93 pJ for each word: the three
interface gate edges of 201 flip-flops in each of the three banks that the
word does not write. The plan's estimate of about 0.07 mW counted one
bank's edges. The base's idle and kernel-load power fell by about 0.5 mW
against release 1.2, which was not broken down.

The ECO's frozen check against the rebuilt base found no cell added,
removed, resized or moved, fill included, and 99 nets rerouted. It took 32
spare cells in 19 clusters (22 gates and 10 ``buf4`` drivers) and added
23,115 um of wire. The masks that differ from the base are Metal2 to
Metal5, TopMetal1 and Via1 to Via4 and TopVia1. Metal1 and every layer
below it are unchanged. The ECO'd netlist was proved equal to the patched
RTL by the equivalence tool.

Release 1.2 stays buildable from its commit: a checkout of b331956
rebuilt with ``make final`` gave the routed DEF of ``signoff_11`` byte for
byte. The hand-off of the ECO'd layout passed the view timing check within
4.8 ps of the routed block at each corner.

4. Release 1.2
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

5. Release 1.1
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

6. Release 1.0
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

7. Views
========

``make handoff`` builds every view of the ECO'd layout from a clean
checkout into the folder ``handoff`` of the ECO folder, and ``make handoff
LEVEL=czt_engine_l4`` those of the derivative into the folder ``handoff``
of its flow folder, named for the level. They are listed, with what each
contains and which check covers it, in the *Pontevedra-CZT integration
notes*, sections 8 and 11.9.
Nothing generated is committed. The views are the GDS, the routed DEF, the
scan-inserted routed netlist, the abstract LEF, a Liberty model and a SPEF
for each of the slow, typical and fast corners (at the capacitance that
sign-off times at that corner), the functional and shift constraints
resolved on the routed layout, and the scan chain description.

8. Known limitations
====================

The limitations below hold for release 1.5, at both levels unless an item
names one.

- The kit's extra DRC rules were not run (sign-off leaves them out above
  10,000 cells), and the SRAMs were checked as black boxes.
- The abstract carries no antenna values, so antenna effects across the
  block's edge are the chip's to check.
- The timing models hold functional mode only. The chip times scan from the
  resolved shift constraints.
- Mutants of the sign-off draw survive the port-level testbench, 27 of 30
  caught and 12 of 20 in control logic at eight lanes, 28 of 30 and 11 of
  20 at four, under the bar of 14 in control logic. None changes the
  ports. The activity benches catch the survivors in control logic, but
  for one of the derivative's, which changes nothing after a reset of the
  required length (specification, section 9.16).
- The four-state reset check runs with idle ports and without delays.
- The spare-distance check measures from a cluster's centre on 4 um
  squares, so a given spare cell may lie up to 20 um farther than its
  figure. It counts spares that an ECO has taken.
- ``make clock_arrivals`` finds the clock tree's cells by the names that
  the tree builder gives them.
- In the four-lane scan chains, every hop over 150 um has a buffer on the
  routed layout, but the enable registers that the clock tree stage moves
  beside their gates leave 35 hops over 300 um, the longest 1353.6 um, and
  234.9 mm of scan wire. A restitch after the move would shorten them. The
  eight-lane chains have no hop buffers, and 79 of their 81 hops over
  150 um have none, the longest a synchronizer pair 1188.5 um apart.
- Sign-off's power check counts each working bank access at its duty
  squared (section 1), so its SRAM power is low by an estimated 17.4 mW at
  four lanes and 6.1 mW at eight (``make sram_estimate``).
- The equivalence tool proves the ECO'd netlist equal to the patched RTL,
  but on netlists that differ from it it ends with no answer, 300 to
  1,200 s on, and was never seen to find a counterexample on this design.
  Such an end counts as a failure. With an output port's buffer of the
  ECO'd netlist turned into an inverter it also ended with no answer,
  though its diagnosis named the changed cell as a sure suspect (run
  record 12, section 6).
- No check judges noise on the shared tie nets, which hold asynchronous
  reset pins over up to 118.8 um.

9. Open items
=============

``signoff/pending`` lists the control draw of the mutants check for each
of the three configurations, with a tool reason, and the eight-lane spare
distance under the corrected measure for the base and the ECO'd layout.
The control survivors change no output, and the activity benches of both
levels catch every one of them. The eight-lane spare distance is the figure
of release 1.3's clusters, placed while a cluster in a band counted for
every cell near it: 2,332 logic cells of the routed base and of the ECO'd
layout lie over 100 um from a reachable cluster, the worst 172.0 um. Of
them about 1,864 lie along the open edges of the eight working bank bands,
172 at the bank bands' ends, 285 at the open ends of the kernel channels,
and 11 are interface registers at the near ends of bank bands 1 and 5 that
relied on the clusters of bands 0 and 4 across the bank gap. The layout
stays as released. The other open items are minor:

- The four-lane activity bench rebuilds the control survivors of the new
  draw by edits of the RTL, each traced to the draw's netlist change. Its
  pass code check reads the scheduler's own commit and slot, so a mutant
  that moved the commit would move the check with it, and its schedule is
  read from the scheduler's issue register.
- In I3 the write crossbar's banks of lanes 4 to 7 load a word that no
  write takes in the half of their parity, about 2,400 toggles a window,
  since the bank gates go by parity and not by bank.
- The input register's gate between beats and a gate for the scheduler's
  slot records were not built (specification, section 9.16), about 0.13
  and 0.3 mW.
- The derivative's setup slack at the slow corner fell from +0.556 to
  +0.476 ns, and the clock tree's mean insertion delay rose by 0.15 ns with
  the new gates and their moves.
- The ECO stage lets a register outside the bands take a band's spare,
  which the corrected measure no longer counts (design review record, E9).
  It keeps the rule so that R7 rebuilds as released.
- The closure's repair margins apply to the whole four-lane level. Their
  cost is given in run record 11.
- No layout of the derivative without R7 was built, so R7's saving there
  is an estimate, and no ECO target was run on the derivative.

- Findings R2 to R5 and R8 of the design review record, section 7: the
  bank gates share little of their SRAM's clock branch, the gate enables
  keep the reset term, the gate pins' clock slew (now 45 ps at most), fast
  hold (now 0.105 ns), and no assertion on the last read capture. R7 is
  carried out by the ECO in the delivered layout, and the base keeps it.
- The R7 difference takes 22 gates where about five a bank would do,
  because the script cuts the cones greedily. It also drives ten inputs
  over 2.2 to 3.3 mm of new wire from spare ``buf4`` cells, since the base
  has few buffered copies near the east banks.
- The difference script allows R7's points alone to differ unless
  ``--expect`` names others, and a later ECO derives and wires R7 again
  with its own change, with no check against the released R7 metal.
- The leaf buffers of the clock gates made the gated branches later and
  raised the hold delay cells from 5,059 to 14,446 um2.
- The ECO stage's diode repair and its second routing pass after a
  pin-access stop never ran, and its hold repair ran only on a test
  difference, since R7 needed none of them. The router also rerouted 18
  nets that the ECO did not touch.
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

10. Closed items
================

The items below are closed, in release 1.5 or before it.

- the derivative's power recovery: 16 clock gates of its second RTL freeze,
  each checked edge by edge by the activity bench, bring sign-off's figure
  from 124.0 to 111.5 mW, 62.4 nJ a window less in the clock tree,
  flip-flops and logic against the aim of 55 nJ (1.5)
- the derivative's tie shares split where legalization spread their loads
  beyond 60 um, and its row left ``signoff/pending`` (1.5)
- every scan hop of the derivative over 150 um judged and buffered on the
  routed layout, with ``make check_scan_hops`` (1.5)
- the derivative's floorplan counts the spare clusters that its spares
  stage places (1.5)
- the project's SRAM estimate for both levels as a committed script, ``make
  sram_estimate``, and each level's window priced at its power window's own
  cycles (1.5)

- the four-lane derivative signed off from a clean checkout within its
  die-area goal, with its closure at the causes of its weak points: the
  multipliers' select nets, the scan hops, a leaf buffer legalized away from
  its loads, and the spare clusters for the corrected measure (1.4)
- the spare-distance check measures a cell only to clusters that its route
  reaches, and fails on a layout it cannot read whole (1.4)
- every clock pin has a slew limit, the tree's inputs included, checked by
  ``make clock_arrivals`` at both levels (1.4)
- the floorplan stage applies the least width and the least height for a
  small synthesis (1.4)
- control survivor 92 of the derivative caught by its activity bench (1.4)
- the derivative's idle, kernel-load and per-class power, the write
  crossbar's unwritten toggles measured, and its hand-off views with the
  view timing check (1.4)
- ``make signoff`` signs off the base, the ECO'd layout and the derivative
  (1.4)

- 261 spare-cell clusters fixed before placement on a staggered grid, at
  the SRAM bands' centres and where the route round a macro is longer,
  with their own ties, counted by the floorplan and every check (1.3)
- no clock gate on a trunk net, and every gate pin's clock slew reported
  and limited at the typical corner (1.3)
- finding R7 carried out as a metal-only ECO on the routed base, derived
  from a fresh synthesis of the patched RTL, with its own sign-off
  configuration, frozen check, layer comparison and proof (1.3)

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

11. Corrections
===============

The corrections below apply to the documents of release 1.3 and to the
derivative's specification at its RTL freeze. No RTL or layout of release
1.3 changes.

- Section 2 of these notes explained R7's 93 pJ a kernel word as the
  interface gate edges of 201 flip-flops in each of the three banks that
  the word does not write. The activity shows one gate edge for each
  unwritten bank, three extra edges a word in all (768 edges a gate in the
  base's kernel-load span against 384 after the ECO). The rest of the
  93 pJ is the toggles of those banks' pin registers and SRAM data pins.
- Specification section 9.13 gave 1,196,430 um2 of cells at the freeze.
  The floorplan stage's log of that netlist gives 1,196,423 um2, and the
  table now shows it.

- The interface specification, section 2.1, stated that the sustained rate
  assumes each window's 64 beats within 80 cycles. That allows 16 cycles of
  late beats, and 388 + 16 = 404 cycles a window exceeds the budget of 400.
  The rule is 76 cycles, counted from the cycle in which ``s_axis_tready``
  first rises for the window's first beat, which leaves the 12 cycles
  between 388 and 400. Finding C10 of the design review record keeps the
  figure of 80 as it was recorded, and this entry corrects it.
