==============
11 Release 1.4
==============

1. Closure of the derivative
============================

The derivative's layout at its RTL freeze (run ``l4_signoff_01``, run
record 10) had four weak points. Each was traced to its cause on that
layout and fixed in the flow of the four-lane level alone, and every fix
was judged on a full pass through routing and the flow's own extraction
before it was kept. The RTL did not change, and the outline stayed that of
the freeze. The passes are listed below, each from the frozen flow with the
changes named, in a worktree of its own (``runs.csv``: ``l4_x1`` to
``l4_x8``, and ``l4_routed_03`` for the closure).

=============  ====================================  ========  ======  ======  ======  ======  ======  ======  ======
Run            Change against the frozen flow        WNS (ns)  bf_s1   bf_s2   bf_s3   mul_s1  mul_s2  mul_s3  spread
=============  ====================================  ========  ======  ======  ======  ======  ======  ======  ======
l4_signoff_01  none (sign-off of the frozen layout)  +0.241    0.665   0.432   0.719   0.286   0.890   1.141   0.855
l4_x1          kernel bands an interface band deep   +0.016    0.542   0.408   0.668   0.670   0.374   1.315   0.941
l4_x3          l4_x1 with the scan columns and the   +0.181    0.563   0.253   0.703   0.780   0.671   1.343   1.090
               repair slew margin
l4_x4          scan columns and repair slew margin   +0.224    0.692   0.642   0.794   0.589   0.582   1.240   0.658
l4_x5          l4_x4 with the pair rule and leaf     +0.182    0.668   0.524   0.710   0.352   0.695   1.204   0.852
               move at 50 um (101 buffers moved)
l4_x6          l4_x5 with the leaf move at 150 um    +0.495    0.651   0.653   0.786   0.658   0.614   1.183   0.569
               and the ECO stage's margin
l4_x8          l4_x6 with the scan hop buffers       +0.600    0.742   0.635   0.770   0.614   0.629   1.179   0.565
l4_routed_03   l4_x8 with the spares of section 7.4  +0.556    0.885   0.780   0.962   1.045   0.656   1.158   0.502
=============  ====================================  ========  ======  ======  ======  ======  ======  ======  ======

The stage slacks of the passes are those of the flow's own extraction and
timing of the routed DEF at the slow corner, which sign-off reproduces
(section 3).

mul_s1
------

The lowest stage of ``l4_signoff_01`` ended at lane 2's ``mul_s1_imag[12]``
with 0.286 ns. Its path leaves ``coef_word[24]`` of the lane's coefficient
unit and runs through the Booth select logic of the multiplier:

.. code-block:: text

   coef_word[24]/Q (sdfrbpq_2)   0.058 pF  slew 0.211  delay 0.530
   _073871_/Y (xnor2_1)          0.092 pF  slew 1.191  delay 1.036
   _105969_/Y (nand2_1)          0.100 pF  slew 1.053  delay 1.321
   rebuffer36090/Y (inv_1)       0.046 pF  slew 0.499  delay 0.705
   ...                                                        slack 0.286

Lane 2's multiplier stood in the strip between the upper east kernel bank
and the north bank row, 160 um high, with its ``mul_s1`` registers spread
from x = 2,380 to 2,995 um, and its coefficient unit at the strip's east
end (x = 3,000 to 3,120 um) beside its kernel row registers, which its
64-bit input draws towards the kernel bank. Each select net then spans the
multiplier's width (from 2,866 to 2,528 um for ``_105969_``) behind a
one-size cell. The flow estimated mul_s1 at 0.73 ns after the tree and
0.91 ns at global route on the same layout, so no repair took these paths.
Opening the middle of the kernel channel to logic (``l4_x1``, kernel bands
only an interface band deep) drew the multipliers into it and raised mul_s1
to 0.670 ns, but mul_s2 fell to 0.374 ns on the same kind of net and bf_s2
to 0.253 ns once the other fixes were added (``l4_x3``), so it was dropped.
Keeping 60% of the 2.51 ns slew limit in hand at the electrical repairs
(``l4_x4``) buffered the select nets and gave mul_s1 0.589 ns. The same
paths fell back to 0.352 ns when the leaf buffer move, at first set to
50 um, moved 101 leaf buffers and the clock skew on them grew
(``l4_x5``). With the move at 150 um and the ECO stage's setup margin of
0.45 ns on its own extraction (``l4_x6``), the remaining weak paths were
repaired: the ECO stage's slow WNS went from 0.078 to 0.453 ns in the
closure.

Scan hops
---------

On the frozen layout the longest hop ran 908 um and 32 hops exceeded
300 um, 203.2 mm of flip-flop to flip-flop scan wire in all. Each chain is
a band of equal flip-flop count halved at one height, and a band that
crosses a kernel stack or the kernel channel holds few flip-flops there, so
a half band ran along a macro's edge with none for up to 900 um. The
``bf_s2_odd_carry[12]`` and ``bf_s2_odd_sum`` hops of the butterfly were
such jumps past the east kernel stack. The ring chain's synchronizer pairs
stood up to 582 um apart, so each pair cost two long hops. Halving each
band in columns of 120 um, placing a second stage beside its first (11
moved), and giving a hop still over 150 um a buffer of its own (51 at
stitching) gave the figures below on the routed layouts.

==================================  ===============  ===============
Figure                              l4_signoff_01    closure
==================================  ===============  ===============
longest hop                         908 um           659 um, buffered
hops over 300 um                    32               15, buffered
hops over 150 um                    70               54, 49 buffered
longest hop without a buffer        908 um           225 um
scan wire, flip-flop to flip-flop   203.2 mm         199.4 mm
synchronizer pairs, farthest apart  582 um           29 um
==================================  ===============  ===============

The remaining long hops cross the kernel stacks and the channel, which
banding cannot avoid. A two-opt pass over each chain (``l4_x7``) moved
them by under 5% and was not kept. The scan shift simulation passed through
every chain of the closure's routed netlist (section 3).

Clock tree input
----------------

The 504 ps at the slow corner was at ``clkbuf_leaf_230_clk/A``. Its driver
``clkbuf_14_0__f_clk``, an ``sg13g2_buf_1`` at (281, 367), fed it over
400 um to (272, 767), and the leaf buffer drove its one load,
``g_lane[0].u_coef_unit.lookup_word[5]``, back at (243, 363): legalization
had moved the leaf buffer across the west kernel stack. ``clkbuf_leaf_203``
on the east stack read 395 ps in the same way. After the tree, a leaf
buffer over 150 um from the box of its loads now goes back into it, which
in the closure moved three (the farthest from 416 to 107 um). The worst tree
input reads 213 ps at the slow corner. ``make clock_arrivals`` now limits
every tree input to 350 ps at the slow corner and the register pins to
150 ps at the typical corner beside the gate pins, and
``make clock_arrivals_cases`` sees it fail at 645 ps on the closure
layout with one trunk buffer made ``sg13g2_buf_1``. The frozen layout
fails it at 504 ps.

Spare distance
--------------

Under the corrected measure of specification section 7.4 the frozen layout
had cells 164 um from a reachable cluster and 1,641 over 100 um (96.0 um
under the old measure). The derivative's spares stage now places grid
points outside the bands where it can and adds clusters for the measure:
242 clusters, 3,388 cells and 44,348 um2, with 96.0 um at worst on the
routed layout. The check fails on a layout with a cell outside the bands
and a K1 band register each near only a K0 band cluster, and on a cut
region line, a miscounted section and a missing file
(``make spare_distance_cases``). The eight-lane base and the ECO'd layout
read 172.0 um and 2,332 cells over 100 um (2,114 at placement). Their
clusters are those of release 1.3, and the miss stands in
``signoff/pending``.

Survivor 92 and the floorplan rule
----------------------------------

Control survivor 92 steps a slot's pass code in every cycle but its
``end_pass``. The derivative's activity bench now checks every change of a
slot's code against specification section 9.15 and catches it (``BENCH
FAIL [latency] ... pass code of slot 0 changed from 0 to 1 with no end of
pass, new window or reset``), while the RTL passes with 141 code changes in
the workload run. The same check fails on a copy whose step adds two and on
one without the commit write. Sign-off's mutants check, which runs the
port-level bench, still counts 92 among the survivors.

The floorplan stage applies the least width and the least height of
specification section 9.10, whose table gives ``make
floorplan_small_case`` at three cells in four and one in two. Both real
levels keep their floorplan databases byte for byte.

2. Power of the derivative
==========================

The power of the closure layout was taken from its sign-off run
``l4_signoff_02`` and by the project's power targets on the same layout,
at the typical corner. ``make power_spans LEVEL=czt_engine_l4`` ran
sign-off's power check over the idle span (311,478.907 to 313,128.990 ns
of the workload run) and the kernel load (1,561.301 to 207,161.301 ns):
16.193 mW idle and 16.146 mW during the kernel load (run ``l4_spans_02``).
``make power_levels`` set the breakdowns of ``signoff_14`` and
``l4_signoff_02`` side by side, by class and unit, as energy a window of
388 and 769 cycles.

============================  ==========  =============  ==========  =====
Class                         czt_engine  czt_engine_l4  Difference  Ratio
============================  ==========  =============  ==========  =====
clock tree and gates          58.66 nJ    88.92 nJ       +30.26 nJ   1.52
SRAM macros                   156.69 nJ   84.07 nJ       -72.61 nJ   0.54
flip-flops                    219.07 nJ   282.81 nJ      +63.73 nJ   1.29
combinational logic           148.75 nJ   180.09 nJ      +31.35 nJ   1.21
all                           583.17 nJ   635.89 nJ      +52.73 nJ   1.09
============================  ==========  =============  ==========  =====

The units that grow most a window are the butterfly (+41.22 nJ, 1.68
times), the clock tree (+30.26 nJ), the coefficient units (+9.38 nJ), the
bank scheduler (+8.84 nJ, 1.74 times), the write crossbar (+7.64 nJ) and
the ring node (+4.34 nJ, 2.00 times). The output multipliers (+2.69 nJ) and
the read crossbar (+2.25 nJ) change little. The working banks read 59.38 nJ
less, the SRAM figure that the power check counts at the enables' duty
squared, since ``A_MEN`` and ``A_REN`` (and ``B_MEN`` and ``B_WEN``) share
one net. Counted with one probability for each enable net, the banks' access
energy comes out equal a window at both levels, and the sustained power
about 17.7 mW higher at four lanes and 6.2 mW at eight, an estimate from
the activity and the SRAM Liberty, not a sign-off figure. ``make
power_levels_cases`` fails on a unit table that lacks its last unit.

``make write_toggles LEVEL=czt_engine_l4`` ran the workload on the RTL
with a bench that counts the write crossbar's and the port B data
registers' toggles in the power window, by words that a bank writes and
words that it does not, and priced them from ``l4_signoff_02``'s activity:

.. code-block:: text

   crossbar: 2794 written and 3358 unwritten words a window, 44739 and 53121 toggles,
             1.608 of 2.963 mW toggle power on the unwritten words (198 buffers)
   data: 2794 written and 1572 unwritten words a window, 44783 and 25114 toggles,
         0.758 of 2.110 mW toggle power on the unwritten words (185 buffers)
   unwritten words: 2.366 mW, 12.13 nJ a window, 1.91 % of the power

Its counts agree with the run's activity within 2%, and ``make
write_toggles_cases`` fails on a log without bank 5 and on doubled counts.
R7's saving in the derivative was not measured. The eight-lane ECO returns
0.232 mW of kernel-load power, 93 pJ a kernel word, and the derivative's
interface gate edge costs 18.00 pJ against 19.25 pJ at eight lanes
(``scripts/gate_edge_energy.py`` on the kernel-load spans of the frozen
layout), which scales it to about 0.22 mW.

3. Release runs
===============

``make signoff SIGNOFF_ARGS=--record`` ran twice on commit b37f489. The
first run (A) took a clean clone of f282e67 with an empty build folder and
rebuilt every level from synthesis. The flow of f282e67 is that of b37f489,
whose later commits add the probe bench's pass code check, the pending rows
of the eight-lane spare distance and the lines of the sign-off recipes that
require them. Its clone stood away from the lock folder, so the command's
lock check had nothing to compare. The second run (B) took a clean clone
of b37f489 beside the lock folder with run A's build folder: every flow
stage found its inputs unchanged, and the project's checks and the three
sign-off runs ran again. The two runs gave the same figures, and run B's
verdicts are the release's:

.. code-block:: text

   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Run A's times are listed below.

=====================================================  ================
Part                                                   Time
=====================================================  ================
eight-lane flow from synthesis to GDS                  2 min
eight-lane checks and ``signoff_14``                   19 min
R7 ECO, its checks, proof and ``signoff_15``           30 min
four-lane flow from synthesis to GDS                   2 min
four-lane checks, proof and ``l4_signoff_02``          21 min
all                                                    74 min 46 s
=====================================================  ================

Run B took 63 min 31 s while CI ran beside it: the eight-lane checks and
``signoff_14`` 19 min, the ECO's checks, proof and ``signoff_15`` 23 min,
and the four-lane checks, proof and ``l4_signoff_02`` 20 min. The lock
check passed in each configuration. The record check wrote each
configuration's figures to ``runs/signoff.csv``, equal in both runs, and
compares nothing under ``--record``. Each tool row of ``signoff/pending``
was tried again with signoff 1.6d, and each gave the figures of its row.

Both runs rebuilt the eight-lane layouts byte for byte and the derivative
to the DEF of the closure (``l4_routed_03``):

.. code-block:: text

   86ca5519573aab0de12c8dcdda74986b  build/flow/final.def
   10c0d8437b5c927fe4368cfebc25b4a8  build/eco/final.def
   ccc98ef00534f30189205d567f780272  build/flow_l4/final.def

The derivative's figures against its targets are listed in the README. Its
project checks in ``make signoff_l4`` passed: no TopMetal2 shape, 473 VDD
and 484 VSS feed points, the scan shift through 17 chains and 9,705
flip-flops with the 242 spare flip-flops off them, the four-state reset,
the radar resets on both netlists, the removed registers, the power window,
the proof of the routed netlist (EQUIVALENT in 32 s), stage balance
(0.502 ns), the floorplan (62.17%, die within the goal of 3,700,000 um2),
the spare distance (96.0 um) and the clock slews (gate pins 74 / 46 /
30 ps, register pins 140 / 91 / 61 ps, tree inputs 213 / 157 / 125 ps at
the slow, typical and fast corners). The command's crossings and timing
checks passed with the synchronizer pairs moved. The eight-lane base and
ECO'd layout passed their checks, the spare distance as the listed miss
with its figures unchanged, and the ECO'd netlist was proved equal to the
patched RTL (EQUIVALENT in 47 s).

``make handoff LEVEL=czt_engine_l4`` on the closure layout wrote the
derivative's views and passed ``check_views`` and the view timing check,
whose worst difference from the routed block is 7.3 ps (ring inputs' hold
at the slow corner). ``check_views_cases`` and ``check_view_timing_cases``
rejected their bad inputs.

``.ci/run`` on a clean clone of commit 7e09b06, with an empty build folder
and an empty HOME, ended ``69 passed, 0 failed``, listed misses 0, in
59 min 49 s of its 180. It builds what it built for release 1.3 and the
derivative, with the new cases (the spare reach cases, the clock slew case,
the small floorplan case) and the derivative's hand-off and view checks
(46 s). The eight-lane flow took 96 s, the four-lane flow 76 s, and the
release DEFs compared equal:

.. code-block:: text

   PASS base: build/flow/final.def 86ca5519573aab0de12c8dcdda74986b
   PASS eco: build/flow/../eco/final.def 10c0d8437b5c927fe4368cfebc25b4a8
   release DEFs: 2 of 2 equal

An earlier run on commit b37f489, beside run B, ended ``68 passed, 1
failed`` in 67 min 23 s: the derivative's layout check found the three far
tie loads of section 4, which are now listed. A run on the commit after it
was stopped when the disk filled with the build folders of earlier trials,
which were removed.

4. Not run or left open
=======================

- No configuration is SIGNOFF PASS. The control mutants stay at 12 of 20
  against a bar of 14 in each configuration, listed with a tool reason.
  The derivative's survivors are those of ``l4_signoff_01`` (90, 92, 95,
  96, 102, 105, 107, 109), with 93 and 101 proved equivalent, and its
  activity bench now catches every one of them.
- The eight-lane spare distance under the corrected measure (172.0 um,
  2,332 cells over 100 um) stands in ``signoff/pending`` for the base and
  the ECO'd layout.
- ``make check_layout LEVEL=czt_engine_l4`` found three flip-flop tie loads
  of the closure layout 60.7, 63.7 and 64.1 um from their shared tie, over
  the 60 um share distance (the detailed placement stage's log already gave
  64.1 um after its one round of moving far ties back). The check names its
  row by the level now, and the row stands in ``signoff/pending``. Two more
  rounds with the moved ties held fixed (trial ``l4_x9``) left two loads
  over, at 60.7 um, with slow setup +0.547 ns and fast hold +0.054 ns.
  Those shares' loads have spread apart since the ties stage grouped them,
  so a share must be split with a tie of its own, which was not done.
- Five scan hops of the closure layout between 150 and 225 um have no
  buffer, since hops are judged at stitching. No check counts them on the
  routed layout.
- Sign-off's SRAM power is low by an estimate of 17.7 mW at four lanes and
  6.2 mW at eight. The estimate was not turned into a check.
- The closure's repair margins apply to the whole four-lane level (1,137
  more placed cells and 0.9 mW against the frozen layout, with the spare
  clusters' 6,048 um2).
- The floorplan counts 209 clusters where the derivative's spares stage
  places 242, and the ECO stage still lets a register outside the bands
  take a band's spare (design review record, E9 and E10).
- No ECO target and no layout without R7 were run on the derivative.
