=====================================
08 Area recovery
=====================================

1. Area of release 1.1
======================

Release 1.1's layout was read with ``make area_breakdown`` on the complete
flow folder of a clean checkout of commit 4faa690, the folder of run
``signoff_10``. The target dumps a cell table of every stage database, the
routed DEF and the synthesized netlist, and sorts each cell by class, by
unit and by the flow step that added it. Fill is left out. The layout holds
2,057,513 um2 of standard cells in 143,667 cells, besides 972,090 um2 of
SRAMs. The table gives the classes in um2.

==========================  ==========  ===========  =======  =========
Class                       Synthesis   Synthesis    Routed   Routed
                            cells       um2          cells    um2
==========================  ==========  ===========  =======  =========
Flip-flops                  13,279      650,664      13,279   843,816
Clock gates                 41          1,265        41       1,265
Logic                       90,692      917,188      90,441   915,238
Buffers                     6,621       60,488       10,628   96,731
Inverters                   7,564       41,860       13,269   82,091
Delay cells                 0           0            262      4,110
Tie cells                   2           15           15,735   114,198
Antenna diodes              0           0            12       65
All standard cells          118,199     1,671,480    143,667  2,057,513
==========================  ==========  ===========  =======  =========

The flip-flops grow by the swap to scan flip-flops. The cells that the flow
adds after synthesis and that stay in the routed layout are listed below by
the step that adds them (34,255 cells, 269,694 um2 with the ties).

==========================================================  =======  =======
Step                                                        Cells    um2
==========================================================  =======  =======
Ties, one for each constant input (placement)               15,735   114,198
Repair within timing-driven placement                       8,217    54,973
Electrical repair after placement                           757      5,661
Port buffers                                                331      2,404
Scan enable tree, electrical repair at the scan stitch      1,539    12,253
Stitched flip-flop outputs, scan ports and scan data        319      2,626
Clock trees                                                 2,285    37,371
Setup repair at the clock tree stage, logic and buffers     2,253    17,466
Setup and design repair of the scan enable tree and data    1,027    7,469
Design repair at the clock tree stage                       207      1,557
Hold repair at the clock tree stage, scan data and other    507      5,899
Antenna diodes                                              12       65
Hold repair on the routed layout, scan data and other       1,066    7,753
==========================================================  =======  =======

The ties hold 13,130 asynchronous reset pins of flip-flops that reset
synchronously or not at all, 13 flip-flop data pins and 2,592 SRAM pins
(254 at each working bank, 140 at each kernel bank). Their mean distance
to the load is 9.3 um. 476 stand over 20 um from it, 239 of them on reset
pins up to 203 um away and 197 at the kernel banks up to 35 um away. Of the
14,185 synthesized buffers and inverters (102,348 um2), 9,517 do fan-out
buffering, and placement's repair takes out all but 1,938 of those and
buffers the nets again for their placed loads. Synthesis's buffers still
count in the floorplan's cell area of 1,864,227 um2 (flip-flops at their
scan twins' area), from which the 3700.80 x 1236.06 um core follows at 62%.
The scan enable tree is 2,564 cells (19,741 um2) for 13,279 scan enable
pins and 41 clock gate test pins, and the scan data hold cells are 934
(7,664 um2).

By unit, the output multipliers take 27.7% of the area, the premultiplier
20.2%, the coefficient units 13.4% and the butterfly 10.0%. The coefficient
units of lanes 4 to 7 hold 142,016 um2 with their ties, and the post-chirp
estimate below is 44% of that.

2. Measures and their estimates
===============================

The aim is 6% of 2,057,513 um2, about 123,000 um2 less standard-cell area
in the routed layout, counted the same way. Each measure was estimated from
the breakdown above.

==========================  ==========================================  ===========================
Measure                     Standard-cell area, routed                  Outline
==========================  ==========================================  ===========================
Post-chirp lanes 4 to 7     4,270 synthesized cells, 61,800 um2 less    core about 100,000 um2
                                                                        smaller
Shared flip-flop ties       (13,143 - about 1,850) x 7.26 um2, about    none
                            82,000 um2 less, 8 loads a tie at most
No synthesized buffers      0 to 6,000 um2 less, since placement        60,488 um2 less counted,
                            replaces them anyway                        core about 97,000 um2
                                                                        smaller
Buffer classes              none removed (section 4)                    none
==========================  ==========================================  ===========================

The SRAM pin ties (2,592) stay one a pin. The estimates add up to about
144,000 to 150,000 um2, or 7.0 to 7.3%.

3. Measures as built
====================

Each measure was judged at placement and global route before the layout
was routed. The shared ties and the removal of the synthesized buffers were
first built on release 1.1's netlist, the removal of the post-chirp units
then on top of both. The table gives the routed figures of each run, with
the flow's final timing (func slow setup, fast hold). A dash marks a
figure that the run did not record.

===========  =======  =============================  ==========  ====================  ======  =======  =======  ========
Run          Commit   Measures                       Std-cell    Core (um)             Ties    Setup    Hold     Overflow
                                                     um2                                       (ns)     (ns)
===========  =======  =============================  ==========  ====================  ======  =======  =======  ========
signoff_10   4faa690  none, release 1.1              2,057,513   3700.80 x 1236.06     15,735  +0.314   +0.085   0
ties_11      aeddfde  shared flip-flop ties          1,979,862   3700.80 x 1236.06     4,434   -        -        0
buffers_11   8811b00  and no synthesized buffers     1,973,458   3667.20 x 1220.94     -       +0.352   +0.104   0
routed_13    e8c6146  and no post-chirp in lanes     1,911,033   3620.16 x 1209.60     4,376   +0.084   +0.111   0
                      4 to 7
routed_14    6ec27e9  and far ties moved back        1,909,202   3620.16 x 1209.60     4,376   +0.264   +0.080   0
                      after legalization
===========  =======  =============================  ==========  ====================  ======  =======  =======  ========

The sign-off run ``signoff_11`` of a clean checkout of b331956, whose
layout inputs are those of ``routed_14``, judges the result (section 6).

3.1 Shared flip-flop ties
-------------------------

The stage ``ties`` runs after the scan stitch. It takes the ties that
placement gave the flip-flops, groups their loads by polarity in Hilbert
order over the placed core, and gives each group of up to 8 loads within a
box of 60 um one tie at the box centre. The settings give both values with
their reason. SRAM pins keep one tie each, which the detailed placement
stage fixes in the bank's band after legalization. In ``routed_14`` the
stage gave 12,747 flip-flop pins 1,784 ties:

.. code-block:: text

   Ties: 12747 flip-flop ties shared as 1784, longest tie net 115.5 um (half perimeter), farthest load 56.3 um
   Ties: sg13g2_tielo 2065, sg13g2_tiehi 2311

In ``routed_13`` legalization then moved one tie of a single reset pin in
the ring node 174 um and its flip-flop 178 um, which left a tie net of
368.8 um, six times the share distance. The routed-layout check now fails
on any flip-flop tie load beyond the share distance, and on
``routed_13`` it found that one load at 367.8 um. The detailed placement
stage therefore moves a tie whose load has left the distance back to the
centre of its loads and legalizes again:

.. code-block:: text

   Detailed place: 1 shared ties moved back to their loads, farthest load 56.8 um

The routed layout of ``routed_14`` holds 4,376 ties (31,759 um2), where
release 1.1 held 15,735 (114,198 um2). 2,592 of them hold SRAM pins, 254
at each working bank and 140 at each kernel bank, every one fixed in its
band, at a mean of 17.8 um from the pin at the working banks and 18.5 um
at the kernel banks (at most 25.6 and 31.1 um). Global route ends with no
overflow on any edge, so none at the kernel banks, where run record 04
found it. The longest tie net is 118.8 um (half perimeter), and the shared
reset ties average 63.8 um. Sign-off's electrical check judges their load
and slew with the other nets (section 6). No check judges noise on them.

On release 1.1's netlist (``ties_11``) the ties fell by 11,301 cells and
82,018 um2, and the standard-cell area by 77,651 um2. The other 4,400 um2
grew in repair and hold cells that that run did not break down.

3.2 Synthesized buffers
-----------------------

The floorplan step removes the synthesized buffers before it counts the
cell area, because placement's repair took out 6,552 of 6,621 of them in
release 1.1 and buffered the nets again for their placed loads. On release
1.1's netlist (``buffers_11``) the floorplan then counted about 1,803,900
um2 with flip-flops at their scan twins' area, against 1,864,227 um2, and
the core followed at 62% with the 3:1 aspect. The routed standard-cell
area fell by 6,404 um2, a little over the estimate of 0 to 6,000 um2. With
the removal of section 3.3 the floorplan counts 1,742,924 um2. In
``routed_14`` 2,113 of the 9,202 synthesized fan-out buffers and inverters
remain, and the 4,673 of 4,680 that invert a signal for logic stay.

3.3 Post-chirp units of lanes 4 to 7
------------------------------------

The removal takes out 400 flip-flops, eight clock gates and 4,630
synthesized cells (113,569 against 118,199). The coefficient units of
lanes 4 to 7 fall to about 18,800 to 19,400 um2 each, against 30,400 to
34,600 um2 in lanes 0 to 3, and all eight hold about 207,000 um2 with their
ties, against about 275,700 um2 in release 1.1.

In lanes 4 to 7 bit 0 of the lookup index is always 0, yet its four delay
registers stay, each held by a tie on its data pin: 16 flip-flops, about
1,000 um2. Removing them is a further RTL change and was not made.

4. Buffer classes
=================

Every class of buffer that the flow adds after synthesis was counted by the
step that adds it. None was taken out, because each serves a check of
sign-off in one of the modes or a margin of the flow (settings, the list of
buffer classes). The routed layout of ``routed_14`` holds:

=======================================  =====  ======  ========================================
Class and step                           Cells  um2     Kept for
=======================================  =====  ======  ========================================
Port buffers (global_place)              330    2,395   one driver and one load at each port
Placement repair (global_place)          8,708  58,843  fan-out limit of 8, slew and load limits
Scan enable tree (scan_stitch, cts,      2,483  18,984  fan-out and slew of ``scan_en`` in mode
eco)                                                    ``shift``
Stitched flip-flop outputs and scan      327    2,776   slew and load of the stitched outputs
ports (scan_stitch)                                     and the scan ports
Scan data (scan_stitch, cts, eco)        795    6,851   hold of the shift paths at the fast
                                                        corner
Clock trees (cts)                        2,237  36,078  fan-out limit and clock slew
Setup repair (cts)                       933    5,875   setup of mode ``func`` at the slow corner
Design repair (cts)                      164    1,216   slew and capacitance with the 15% margin
Hold repair, other (cts, eco)            638    6,300   hold of both modes at the fast corner
=======================================  =====  ======  ========================================

Together with 13 antenna diodes they are the 16,628 cells and 139,388 um2
that the flow adds after synthesis besides the 4,376 ties.

The scan enable tree drives 12,879 scan enable pins and 33 clock gate test
pins, about 5.2 pins a cell against the fan-out limit of 8. A tree built to
the limit could save some 4,000 to 6,000 um2, but its slew in mode
``shift`` was not judged, so it was not tried. ``scan_en`` also passes two
port buffers in series, one from the port buffering and one from the scan
stitch, and ``scan_mode`` has a buffer on a port that both modes hold
constant. Both are small and are listed, not changed.

5. Result against the aim
=========================

The table compares release 1.1 with ``routed_14`` by class, counted the
same way by ``make area_breakdown``.

==========================  ========  =========  ========  =========  ==========
Class                       1.1       1.1        1.2       1.2        Change
                            cells     um2        cells     um2        um2
==========================  ========  =========  ========  =========  ==========
Flip-flops                  13,279    843,816    12,879    818,302    -25,514
Clock gates                 41        1,265      33        1,018      -247
Logic                       90,441    915,238    86,754    881,260    -33,978
Buffers                     10,628    96,731     9,807     89,720     -7,011
Inverters                   13,269    82,091     13,274    82,015     -76
Delay cells                 262       4,110      322       5,059      +949
Tie cells                   15,735    114,198    4,376     31,759     -82,439
Antenna diodes              12        65         13        71         +6
All standard cells          143,667   2,057,513  127,458   1,909,202  -148,311
==========================  ========  =========  ========  =========  ==========

The standard-cell area falls by 148,311 um2 or 7.2%, above the aim of
123,000 um2 and within the estimate of 144,000 to 150,000 um2. The core
falls from 3700.80 x 1236.06 um to 3620.16 x 1209.60 um (4.379 mm2) and
the die from 3720.96 x 1258.74 um to 3640.32 x 1232.28 um (4.486 mm2). The
final utilization of standard cells and SRAMs over the core is 65.8%,
against 66.2% in release 1.1, from the same starting utilization of 62%.

In ``routed_13`` the worst functional setup path at the slow corner was a
stream input, ``s_axis_tvalid`` into ``u_in_stage.beat_data``, at +0.084
ns, with 1.58 ns of hold cells that the fast corner's hold needs, because
the port's minimum delay of 0.0 ns is taken against the tree's mean
insertion delay and the input stage's registers are clocked later. In
``routed_14`` the same path is still the worst, at +0.264 ns. Fast hold is +0.080 ns, on a path from a kernel bank's pin
register into its own gate's enable register.

6. Sign-off of the recovered layout
===================================

A clean checkout of b331956 ran ``make signoff SIGNOFF_ARGS=--record``
(run ``signoff_11``), the release run of the sign-off command in a folder
of its own, ``make handoff`` and ``make power_spans``. The routed DEF is
the one of ``routed_14``, byte for byte. Sign-off's verdict:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 365 s
   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   spread 0.474 ns, limit 1.000 ns
   stage_balance: PASS
   check_floorplan: PASS (0 misses)

Every check passed in both modes at the three corners but the control draw
of the mutants check. Timing, from sign-off and equal to the flow's final
timing of ``routed_14`` in all twelve figures:

======  ===============  ==========  ==========  ==========
Mode    Corner           Setup (ns)  TNS (ns)    Hold (ns)
======  ===============  ==========  ==========  ==========
func    slow_1p08V_125C  +0.264      0.000       +0.318
func    typ_1p20V_25C    +1.610      0.000       +0.201
func    fast_1p32V_m40C  +2.347      0.000       +0.080
shift   slow_1p08V_125C  +14.652     0.000       +0.318
shift   typ_1p20V_25C    +17.594     0.000       +0.200
shift   fast_1p32V_m40C  +19.238     0.000       +0.080
======  ===============  ==========  ==========  ==========

Power in sustained operation, in the window of release 1.1, is 225.1 mW
against 231.3 mW, and the static IR drop at it is 0.148% (1.78 mV) with the
576 generated feed points of each net. The stage slacks are 0.643, 0.671,
0.843, 0.794, 1.118 and 1.001 ns (spread 0.474 ns). The bench gave 388
cycles a window and latencies of 452 and 515 cycles, and coverage 99.56% of
lines and 98.73% of branches. The routed netlist passed the scan shift
simulation through its 17 chains, the four-state reset check, the radar
reset check and the equivalence check of sign-off.

The mutants check caught 27 of 30 mutants over all modules and 12 of 20 in
control logic, under the bar of 14. Release 1.1's draw had set aside two
control mutants in the post-chirp units of lanes 6 and 7, which the
removal took out, and the redraw took in 104 and 107, which hold the rate
gate of lane 0 and the chirp gate of lane 2 open. Neither changes an
output. The check replaces such mutants when a proof shows it, but each of
its proofs runs under a CPU limit of 20 s and ended with no answer. A run
with ``patience = 4`` in a configuration that included the project's
(``--only mutants``) gave the same result, with the limit still at 20 s, so
the setting that is to multiply every time-out does not reach these
proofs. The item stands in ``signoff/pending`` with a tool reason, and the
activity bench catches both mutants (``make bench_probes_mutants``), as it
catches the other control survivors. The release run therefore ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 404 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL czt_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``make power_spans`` gave 19.8 mW for the engine enabled and idle and 20.0
mW for the kernel load, against 18.8 and 19.0 mW in release 1.1. The rise
of about 1 mW each was not broken down. In the same checkout the radar
reset check passed on the routed netlist and ``make check_views`` passed.

``make handoff`` built the 13 views and passed the view timing check, 16
figures at each of the three corners within 7.1 ps of the routed block
(ring input hold at the slow corner), and the scan description found 17
chains of 12,879 flip-flops.

7. Not done
===========

The scan enable tree was not rebuilt to the fan-out limit, and the 16
flip-flops that hold bit 0 of the lookup index of lanes 4 to 7 were not
removed. No check judges noise on the shared tie nets.
