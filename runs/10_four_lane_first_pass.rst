=========================================
10 Four-lane derivative to its RTL freeze
=========================================

1. First synthesis
==================

The derivative ``czt_engine_l4`` (specification, section 9) was first
synthesized from the RTL of commit d081dd9 with the eight-lane engine's
synthesis script and constraints. The flow's flat netlist has 73,517
standard cells and 1,084,943 um2 beside the twelve SRAMs, against 113,569
cells for release 1.3. That is 23% over the requirements' estimate of
60,000 cells and 8% under the plan's 80,000. The synthesis that keeps the
hierarchy (``make synth_units LEVEL=czt_engine_l4``) counts 75,517 cells, by
unit as below.

==============================  ======  ==========
Unit                            Cells   Area (um2)
==============================  ======  ==========
output multipliers (4)          19,580  265,289
premultiplier                   17,697  230,396
butterfly                       12,657  164,738
lane coefficient units (4)      10,477  128,314
output reorder                   4,997   83,499
bank interfaces (12)             2,057   77,378
read crossbar                    1,838   32,877
ring node                        1,674   31,224
bank scheduler                   1,387   33,483
write crossbar                   1,251   22,089
input stage                        925   16,867
kernel words and top glue          977   18,219
total                           75,517  1,104,373
==============================  ======  ==========

The SRAMs, their twelve bank interfaces, the output reorder, the scheduler
and the ring node are those of the eight-lane engine, and the output
multipliers, the premultiplier and the butterfly stay exact, so 60,000 is
not reached with this structure. The specification's planned size
(section 9.9) takes these figures. Nothing was padded or cut.

2. Floorplan and placement
==========================

The floorplan stage sized the derivative's own outline from this synthesis
at 62% with the spare clusters counted: die 3277.92 x 1111.32 um
(3.643 mm2), core 3257.76 x 1088.64 um, starting utilization 62.01%, 210
spare clusters. The kernel banks stand as in the eight-lane base (K0 and K1
west, K2 and K3 east), which is already the output order, since bank ``q``
feeds output multiplier ``q``. ``make check_floorplan LEVEL=czt_engine_l4``
passed, and failed as it must on a copy with K1 and K2 swapped.

The first placement missed by 0.558 ns at the slow corner. Lane 1's
coefficient lookup had spread into the 94 um pocket between the core's end
and an outer working bank, and its path ran 575 um:

.. code-block:: text

   g_lane[1].u_coef_unit.index_delay[6] -> g_lane[1].u_coef_unit.lookup_word[15]
   slack -557.7 ps, logic 3710 ps, wire 1370 ps, length 575 um

At the eight-lane width these pockets are 295 um wide. Pockets narrower
than 150 um are now kept free of cells (``pocket_min_width``), which leaves
the eight-lane layout unchanged, and the placement then had +0.052 ns of
slack, TNS 0. The stage-balance check failed at placement by 18 ps, with
bf_s3 at +0.052 ns against mul_s3 at +1.070 ns, on a path from the held odd
rows of bf_s2 through a 36-bit add, saturation and the half select.

3. First full pass
==================

The first full pass (scan, spares, clock trees, routing, repair, fill and
GDS) of the RTL of d081dd9 gave the layout with final DEF MD5 f845370b. It
routed with no overflow, no DRC marker and no antenna violation. A whole
sign-off run of it gave ``SIGNOFF FAIL czt_engine_l4 (not signed off): 28
passed; failed: mutants, record``, with slow setup +0.107 ns and fast hold
+0.051 ns, stage spread 0.792 ns, power 121.2 mW and control mutants 11 of
20.

The pass called for one RTL change. The odd outputs of a butterfly leave
one cycle after the even ones, so their add now has a register of its own,
``bf_s3_odd_total``, and their saturation goes into ``bf_s3_result`` a
cycle later (commit 31d9873, specification section 9.3). The arithmetic is
bit-exact (unit bench and a cycle-by-cycle comparison of the old and new
butterfly over 240,000 cycles), and the stage slacks at placement moved as
below.

==========  ============  ===========
Stage       d081dd9 (ns)  31d9873 (ns)
==========  ============  ===========
bf_s1       0.724         0.485
bf_s2       0.659         0.510
bf_s3       0.052         0.605
mul_s1      0.696         0.343
mul_s2      0.743         0.937
mul_s3      1.070         1.227
spread      1.018 (fail)  0.845
==========  ============  ===========

The placed WNS became +0.141 ns, within 5% of the period. ``signoff run
--early`` on the placed database passed its constraint items (SIGNOFF
PARTIAL, as an early run gives).

4. RTL freeze
=============

The RTL is frozen at commit 31d9873 (specification section 9.13). Its
synthesis has 73,640 cells, and its floorplan gives die 3289.92 x 1111.32
um (3.656 mm2), core 3269.76 x 1088.64 um (3.560 mm2) and 62.00% starting
utilization with 209 spare clusters (2,926 cells, 38,300 um2). Its full
pass (final DEF MD5 d44b5bdf) has 88,259 placed standard cells and a final
utilization of 65.7%. Its timing from the flow's final extraction is listed
below (ns, TNS 0 in every mode and corner).

======  ===============  =========  =========
Mode    Corner           Setup WNS  Hold WNS
======  ===============  =========  =========
func    slow_1p08V_125C  +0.241     +0.267
func    typ_1p20V_25C    +1.569     +0.171
func    fast_1p32V_m40C  +2.323     +0.095
shift   slow_1p08V_125C  +15.771    +0.267
shift   typ_1p20V_25C    +18.164    +0.171
shift   fast_1p32V_m40C  +19.437    +0.095
======  ===============  =========  =========

On sign-off's func timing at the slow corner the six stages read bf_s1
0.665, bf_s2 0.432, bf_s3 0.719, mul_s1 0.286, mul_s2 0.890 and mul_s3
1.141 ns, a spread of 0.855 ns. The worst setup path starts at
``s_axis_tvalid`` (+0.241 ns into the input register).

The whole sign-off run of the frozen layout, ``l4_signoff_01``, was made
from a clean checkout with ``make signoff_l4 SIGNOFF_ARGS=--record``. Its
verdict and the project's own checks are in section 5.

5. Sign-off of the frozen layout
================================

``make signoff_l4 SIGNOFF_ARGS="--record -j 6"`` in a clean checkout of
commit 58b9d33 with an empty build folder rebuilt the derivative to the
same routed DEF (MD5 d44b5bdf) and gave the verdict below. The record check
had nothing to compare, since this run wrote the level's first rows.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 733 s
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)
   SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed in both modes at the three corners: timing
(section 4), electrical, clocks, crossings, equivalence of the netlists,
gate-level simulation, power, IR drop, routing, DRC and LVS. The figures
of the run are listed below.

================================  ================================
Figure                            l4_signoff_01
================================  ================================
window cycles, lanes              769, 4 (window rate 3,076)
cells after synthesis, placed     73,640, 88,259
standard-cell area                1,366,036 um2
power in sustained operation      123.1 mW at the typical corner
                                  (eight lanes 225.4 mW, 54.6%)
energy of a window                0.631 uJ (eight lanes 0.583 uJ)
static IR drop                    0.146% (1.76 mV) on VSS
coverage                          99.58% of lines, 98.79% of
                                  branches
mutants                           28 of 30, 12 of 20 in control
================================  ================================

The four-lane window takes 769 cycles against 388, so it costs 8% more
energy than an eight-lane window for 45% less power.

The project's own checks of ``make signoff_l4`` passed on the same
layout:

- no TopMetal2 shape, and 473 VDD and 484 VSS feed points on the level's
  own grid,
- scan shift through 17 chains (16 of 593 or 594 flip-flops on ``clk``,
  212 on ``ring_clk``), 9,705 flip-flops, with the 209 spare flip-flops off
  the chains,
- the four-state reset on the routed netlist (control outputs known from
  8,320 ns), the radar resets on the synthesized and routed netlists, and
  the level's removed registers (280 of 9,985 bits),
- the power window (TLAST 1 to 18 of the workload's 20, 217,481 to
  301,565 ns), the equivalence proof of the routed netlist against the RTL
  (EQUIVALENT in 35 s), stage balance (0.855 ns), the floorplan (62.00%)
  and the spare distance (worst 96.0 um),
- the clock slews: gate pins at most 83, 51 and 32 ps at the slow, typical
  and fast corners, register clock pins at most 142 ps slow.

The control mutants stand in ``signoff/pending``. The first full pass had
11 of 20. Survivor 91 kept a stale window in flight after a lone window's
I3, so that the scheduler then held one window at a time, and the framing
run now checks the rate of its four early-TLAST windows (738.5 cycles a
window, 837.0 with the mutant). Of the other survivors, 90, 105 and 107 add
SRAM reads whose data no output uses, 96 and 102 hold a clock gate open,
95 and 109 change no output, and 92 changes a scheduler register only
while nothing reads it. The four-lane activity bench catches all of them
but 92, and the command's proofs of them ended at their 20 s CPU limit.

6. Both levels in CI
====================

``.ci/run`` on a clean clone of commit 9a2a11c, with an empty build folder
and an empty HOME, ended ``65 passed, 0 failed``, listed misses 0, in
62 min 42 s of its 180. It builds the eight-lane base from synthesis
(flow 126 s), runs its checks and the sign-off command's function checks,
carries out the R7 ECO, and compares both routed DEFs with release 1.3's:

.. code-block:: text

   PASS base: build/flow/final.def 86ca5519573aab0de12c8dcdda74986b
   PASS eco: build/flow/../eco/final.def 10c0d8437b5c927fe4368cfebc25b4a8
   release DEFs: 2 of 2 equal

Its four-lane steps then took about 17 minutes: the flow through detailed
routing (83 s), the function checks with coverage and mutants (250 s, OPEN
on the listed row), the layout, reset, removed-register, radar reset and
feed point checks, the early sign-off, and the proof of the routed netlist
(EQUIVALENT in 37 s, and NOT-EQUIVALENT on its bad case in 83 s).

``make signoff`` in the working checkout signed off the eight-lane base and
the ECO'd layout as in release 1.3, with the restructured bench:
``SIGNOFF OPEN czt_engine (not signed off): 29 passed; open: mutants`` and
``SIGNOFF OPEN czt_engine_eco (not signed off): 30 passed; open: mutants``,
stage spread 0.606 ns on the base. The eight-lane bench kept its figures:
coverage 99.56% of lines and 98.73% of branches, mutants 27 of 30 and 12 of
20 in control with the same survivors, 388 cycles a window.

7. Not run or left open
=======================

- The derivative's control mutants stay at 12 of 20 against a bar of 14,
  listed in ``signoff/pending`` with the reason. The survivors that change
  no output are caught by ``make bench_probes_l4_mutants``, all but 92.
- mul_s1 is the lowest stage at placement and sign-off (0.286 ns). Its path
  runs from a coefficient unit's ``coef_word`` through a buffer chain, and
  it moved with placement. It was not worked on.
- A scan hop of 865 um from a ``bf_s2_odd_sum`` bit loads the bf_s3 paths
  with 0.16 pF. The scan stitch was not changed.
- The equivalence proof of the four-lane netlist was seen to find a
  difference only on an inverted output buffer. A deeper change (a NAND
  turned into a NOR) ended with no answer after 1,103 s.
- The derivative's idle and kernel-load power, its power by unit and the
  write crossbar's extra toggles in the half it does not write (design
  review D2) were not broken down.
- The floorplan stage does not apply the rule of section 9.10 for a
  synthesis too small for 62% at 3:1 and the least width. It stops.
- The die-area goal of the derivative is not yet in its limits.
