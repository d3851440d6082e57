=====================================
09 Spare cells and the R7 ECO
=====================================

1. Base with spare cells
========================

The spares stage runs between the power grid and global placement and
fixes clusters of spare cells there (specification, section 7.4). Its first
layout, ``routed_15a``, had a cluster at each band centre and grid points
that stood only within half a row pitch of their place, and none that
joined a working bank band. The project's spare-distance check read it as
below.

.. code-block:: text

   check_spare_distance: 208 clusters with prefix spare_, 28 of them in band groups
   check_spare_distance: worst 176.0 um at g_kernel_bank[1].u_kernel_bank.read_data[2]$_DFF_P_ (128.9, 534.9), 99th percentile 108.0 um, limit 100 um
   check_spare_distance: FAIL 1,652 logic cells lie over 100 um from their nearest cluster

The far cells lay at the west ends of the kernel bands, which fill the
kernel channels, along the working bank bands, whose grid points fell on
the banks, and at the core's corners, where the first row and the shifted
rows started inside the core. The stage now starts those rows half a pitch
outside the core, takes a point to the nearest free place within a full
row pitch, in a band as a member of its group or outside every band, and
then measures the route from every cluster round the macros on squares of
4 um and adds a cluster at the farthest row place while any lies over
96 um away. The pitch went from 180 x 90 to 190 x 95 um, since the added
clusters cover the edges. Design review finding B1 records the change.

The table gives the spare figures of the base of sign-off run
``signoff_12`` (clean checkout of commit 2c8fee5), whose routed DEF equals
that of the working folder (MD5 86ca5519).

=============================================  ================================
Figure                                         Base (signoff_12)
=============================================  ================================
Clusters                                       261: 12 at band centres, 226 on
                                               the grid (54 points dropped),
                                               23 added
Clusters by place (``make spare_map``)         181 outside the bands, 37 in
                                               working bank bands, 43 in kernel
                                               bank bands
Spare cells and ties                           2,871 cells (42,147 um2) and 783
                                               ties (5,683 um2), 2.4% of the
                                               standard-cell area
Worst, 99th percentile distance to a cluster   96.0 um, 96.0 um (limit 100 um)
The same without the band clusters             544.0 um, 3,790 cells over the
                                               limit (``make check_floorplan``
                                               expects this failure)
Spare flip-flops off the chains                261, held in reset, clock low
Starting utilization                           62.01% (floorplan's estimate 259
                                               clusters)
=============================================  ================================

The scan stitch stopped on a copy of the global placement whose first spare
flip-flop was clocked from ``clk`` (``make check_stitch_cases``):
``Scan stitch: CLK of spare flip-flop spare_000_flop is not tied low by a
spare tie``.

2. Clock gates off the trunk
============================

In release 1.2's tree 17 of the 33 clock gates hung on trunk nets, the
port B gate of working bank 3 on ``clknet_leaf_19_clk``, 1,045 um from
its tap, with 323 ps of clock slew at the typical corner. The tree builder
balances each gated branch against the rest and taps the gate into
whichever trunk level arrives early enough, however far off. After the
tree, each gate whose clock net also drives tree buffers now gets a leaf
buffer, and more along the way where the tap lies over 400 um off (finding
B2). The base's tree put 8 gates on trunk nets, which took 11 buffers.
``make clock_arrivals`` on the base (signoff_12's folder) gives the slews
below, in ps.

=====================  =======  =======  =======
Pins                   Slow     Typical  Fast
=====================  =======  =======  =======
Clock gate CLK, worst  71       45       29
Register clock, worst  157      100      64
Tree buffer inputs     283      222      188
=====================  =======  =======  =======

The worst tree input is the first buffer behind a gate's output, not one
of the new buffers. The target failed on release 1.2's routed layout with
``clock slew 0.323 ns at g_work_bank[3].u_work_bank.u_port_b_gate.u_cell/CLK,
over the limit of 0.150 ns at typ_1p20V_25C``. The later gated branches
raised the hold delay cells from 5,059 to 14,446 um2.

3. Sign-off of the base
=======================

``make signoff_base SIGNOFF_ARGS=--record`` on the clean checkout gave the
lines below. Every check passed in both modes at the three corners but the
mutants item, which stands in ``signoff/pending`` with its tool reason. The
project's checks in the target passed: TopMetal2, the 576 VDD and 588 VSS
feed points, the scan shift of the 17 chains, the four-state reset, the
power window, stage balance (spread 0.606 ns), the floorplan (62.01%) and
the spare distance.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 499 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

No check of the sign-off command needed a setting for the spare cells. The
structure check found no constant output, unread input or undriven net,
and both equivalence checks paired the 12,879 registers and left the 261
spare flip-flops, which have no counterpart and drive nothing, unpaired
without a note. That silence is recorded here as a finding, since a spare
flip-flop wired by mistake into the logic would show only as a failing
point.

4. The R7 ECO
=============

The patch ``eco/r7_kernel_write_gate.patch`` gives each kernel bank its
own next-cycle write enable, and the activity bench and the ring node's
unit bench are patched to require that a kernel write opens only its own
bank's gate. On the unpatched RTL the first fails with ``768 edges of the
kernel bank 0 interface clock gate for 128 writes to its bank, 384
expected`` and the second with ``kernel_write 1 with index 2 after
kernel_write_next 0001``. The difference script compared the base's
routed netlist with the fresh synthesis of the patched RTL at 42,460 paired
points, found the four ``interface_clock_enable`` D inputs alone to
differ, and closed the difference at every point with 22 cells (a21oi 8,
nor2 6, mux2 4, o21ai 2, inv 2). Its bad case, a reference with one NAND2
turned into a NOR2 elsewhere, failed with 30 unexpected points.

A first trial took each cell's inputs from the nets that the difference
names and searched spares within the 100 um of the base's distance target.
Each cluster holds one cell of a master, so a bank's cover of up to seven
cells did not fit, and a probe with a larger reach fell to -9.4 ns of
setup: base drivers as small as a ``nand3_1`` drove 0.38 pF of new wire,
since the ring node's signals root at the west edge, up to 3 mm from the
east banks. The stage now searches 250 um for spares, band first, takes
each input from the nearest copy of its net through buffers, and drives an
input still over 300 um long with the nearest spare ``buf4`` at the net's
driver. Without the drivers a trial read -10.46 ns at eight endpoints, and
the stage stopped with the nets named.

The ECO of ``signoff_13`` (clean checkout of commit 57fc076, the same
routed DEF as the working trial, MD5 10c0d843) reported the lines below.

.. code-block:: text

   spare cells used       32  in clusters 008, 009, 010, 011, 106, 120, 125, 138, 141, 152, 153, 157, 158, 159, 161, 177, 197, 198, 245
   nets rerouted          99  (81 touched by the edits)
   wire length added      23121.9 um
   router DRC violations  0
   antenna violations     0
   delay cells for hold   0   (hold margin 0.05 ns)
   cells changed          0
   worst setup               0.170 ns before,    0.171 ns after (own extraction, slow corner, slow capacitance)
   worst hold                0.062 ns before,    0.062 ns after (own extraction, fast corner, fast capacitance)

Its sign-off with its own configuration gave the lines below. The frozen
check found no cell added, removed, resized or moved and 99 nets
rerouted, and the layer comparison found Metal2 to Metal5, TopMetal1 and
Via1 to Via4 and TopVia1 changed and Metal1 and every layer below it
unchanged. The project's checks in ``make signoff_eco`` passed: TopMetal2,
the scan shift of the 17 chains, the four-state reset, the patched
activity bench (nine runs) and ring node benches, the proof of the ECO'd
netlist against the patched RTL (EQUIVALENT in 69 s), stage balance
(spread 0.609 ns), the floorplan and the clock slews.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 635 s
   OPEN  mutants      1 of 2 items passed, 514 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The two layouts compare as below (``make final_timing`` and
``make eco_timing``, equal to sign-off's figures to the picosecond, and
``make power_spans`` on each).

====================================  =================  =================
Figure                                Base (signoff_12)  ECO (signoff_13)
====================================  =================  =================
Setup, func, slow / fast              +0.160 / +2.254    +0.159 / +2.254
Hold, func, fast / slow               +0.105 / +0.286    +0.105 / +0.283
Setup, shift, slow                    +14.306            +14.305
Power, sustained                      225.44 mW          225.46 mW
Power, idle                           19.257 mW          19.261 mW
Power, kernel load                    19.468 mW          19.236 mW
Kernel load less idle                 0.211 mW           -0.025 mW
Wire length                           6,469,285 um       6,492,400 um
====================================  =================  =================

The ECO returns 0.232 mW of kernel-load power, 93 pJ for each of the 512
kernel words, where the plan had estimated about 0.07 mW from one bank's
gate edges. The mutants check on the patched RTL draws the base's
mutants, with the same survivors (run ``so_eco_mut`` and ``signoff_13``).

The proof of the ECO'd netlist was tried on two bad netlists. Both ended
with no answer, the unpatched base netlist after 1,083 s and the ECO'd
netlist with bank 0's last AND-OR-invert turned into an OR-AND-invert after
1,120 s, and both count as failures. The case that CI runs turns the
inverter of bank 2's new enable into a buffer and must not pass within
300 s. The tool was not seen to find a counterexample.

5. Release runs and hand-off
============================

The release runs of the sign-off command on the same clean checkout gave
the lines below. Each fails on the mutants item alone, which its pending
row lists and which a release run may not leave open. The record check
passed on both, against the figures that ``signoff_12`` and ``signoff_13``
recorded.

.. code-block:: text

   SIGNOFF FAIL czt_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL czt_engine_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The first release run of the ECO's configuration, started beside the
base's release run, a CI run and the hand-off, was ended by the kernel's
out-of-memory killer after 841 s (a 12.6 GB process) with no verdict, and
was run again alone.

``make handoff`` wrote the 13 views of the ECO'd layout. The view timing
check passed with 16 figures at each of the three corners within 4.8 ps of
the routed block, and ``make check_views`` passed on the abstract and the
three timing models.

A checkout of release 1.2's commit b331956 rebuilt with ``make final``
gave the routed DEF of ``signoff_11`` byte for byte (MD5 18f5c615).

6. Runs
=======

The table gives the runs of this record with their figures. WNS and hold
are sign-off's or the final timing's worst over the modes at the slow and
fast corners.

=============  =========  ============  =====  =====  ======  ========  ===  =========  =======
Run            Commit     Stage         WNS    TNS    Hold    Overflow  DRC  Area um2   Cells
=============  =========  ============  =====  =====  ======  ========  ===  =========  =======
routed_15a     (a)        final         0.182  0.000  0.085   0         0    1,950,456  131,271
routed_15      8e5e30f    final         0.160  0.000  0.105   0         0    1,968,482  131,990
signoff_12     2c8fee5    signoff       0.160  0.000  0.105   0         0    1,968,482  131,990
eco_01         b691d85    metal_eco     0.159  0.000  0.105   0         0    1,968,482  131,990
signoff_13     57fc076    signoff       0.159  0.000  0.105   0         0    1,968,482  131,990
=============  =========  ============  =====  =====  ======  ========  ===  =========  =======

``routed_15a`` is the first layout with spare cells (208 clusters),
before the added clusters and the leaf buffers, built from the working tree
that commit 5aab583 then took in with those changes (a); its figures are
those of the sign-off run ``so_base1`` of that folder, which failed only on
the recorded figures and the mutants item. ``eco_01`` is the working trial of the ECO
on ``routed_15``, whose routed DEF equals that of ``signoff_13``.

7. Not run or left open
=======================

- The mutants item of both configurations stays open with its tool
  reason. Tried again with signoff 1.6d, it gave the same 12 of 20, and its
  proofs again ran under a 20 s CPU limit.
- The distance check counts the band clusters for cells outside the bands
  (design review C1), and its squares and cluster centres can add up to
  20 um (C2).
- The proof of the ECO'd netlist was never seen to find a counterexample.
- The R7 cover takes 22 gates where about five a bank would do, and ten
  ``buf4`` drives over up to 3.3 mm.
- The idle and kernel-load power of the base fell by about 0.5 mW against
  release 1.2, and the hold delay cells grew by 9,387 um2 with the later
  gated branches. Neither was broken down.
- The tree buffer inputs behind the gate outputs see up to 222 ps at the
  typical corner, under no limit.
- The ECO stage's hold repair with a cluster's delay cell ran only on a
  test difference with a raised margin, and its diode repair and its second
  routing pass after a pin-access stop never ran, since R7 needed none.
- The router rerouted 18 nets that the ECO did not touch (99 against 81),
  a clock net among them in a trial.
