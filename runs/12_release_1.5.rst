==============
12 Release 1.5
==============

1. Power recovery of the derivative
===================================

Release 1.4's derivative drew 124.03 mW in sustained operation
(``l4_signoff_02``), 638.4 nJ a window of 772 cycles against the
eight-lane engine's 583.2 nJ in 388, and its breakdown put the excess in
registers clocked in cycles in which they load nothing. The groups to gate
were named by register in specification section 9.16, with their
flip-flops, the edges that each needs and the estimated saving, before the
RTL changed, and the estimate came to 14.2 mW against the 10.7 mW that the
aim of 113.3 mW asks. The second freeze (specification section 9.17) adds
16 clock gates in the derivative's own files, and every locked bench run
gave the same bins, 769 cycles a window, 841 cycles to the first bin and
904 to TLAST. The first layout of the gated RTL, with 15 of the gates,
gave 109.46 mW by sign-off's power check alone (``l4_power_x1``), so the
aim was met at the first attempt.

A review of the second freeze (design review record, section 16) found two
major points. Multipliers 2 and 3 were held by their clocks while their
inputs still changed, and the flow's move of a clock gate to its loads
left its enable register behind. The output gate of lane ports 2 and 3 and
the move of the enable register with its gate fixed them. The activity
bench checks every new gate edge by edge against the schedule of
specification section 9.3, and 16 probe mutants of the new gates, each
held open or opened on a wrong edge, are caught by it.

2. Closure of the gated RTL
===========================

The flow of release 1.4 with the fixes of its open layout items (the tie
share split, the scan hops judged on the routed layout, the floorplan's
cluster trial) was run on each step of the RTL, and each weak point of a
pass was traced to its cause before the next. The passes are listed
below (``runs.csv``: ``l4_y1`` to ``l4_y9``). Setup is the flow's own
extraction at the slow corner, and the tree slew is the worst input of a
tree buffer at the slow corner (limit 350 ps).

======  ==========================================  ========  ========  ==========  ========  =======================================
Run     Change                                      WNS (ns)  Overflow  Tree slew   Spread,   Outcome
                                                                        (ps)        placed
======  ==========================================  ========  ========  ==========  ========  =======================================
l4_y1   15 gates, release 1.4's flow                +0.422    1 edge    532         0.701     a kernel interface gate 201 um from its
                                                                                              root; power 109.46 mW
l4_y2   output gate, gates moved to their loads,    +0.439    0         within      1.030     ``bf_s2`` 0.083 ns at placement behind
        the open items' flow fixes                                      limit                 one direction register with some 900
                                                                                              selects
l4_y3   eight direction copies                      +0.173    10 edges  682         0.511     a moved leaf buffer's input net, and
                                                                                              scan enable branches over kernel bank 1
l4_y4   clock nets buffered over 300 um             -1.039    not run   not run     0.511     213 buffers in 94 tree nets, 2,016 hold
                                                    at CTS                                    buffers; dropped
l4_y5   a moved leaf leaves a buffer in its place   +0.196    0         422         0.511     a level-2 net of ``clk`` ran 2.3 mm
l4_y6   far tree taps buffered over 800 um          +0.213    0         386         0.511     an inverter at a gate's root drove
                                                                                              753 um
l4_y7   far tree taps buffered over 500 um          +0.111    0         307         0.511     every check passed (``l4_signoff_03``:
                                                                                              rtl check ERROR)
l4_y8   centre stage as a packed array              +0.093    10 edges  not judged  0.553     scan enable branches over kernel bank 2
l4_y9   scan enable buffer in each SRAM band        +0.476    0         232         0.561     the release layout (``l4_signoff_04``)
======  ==========================================  ========  ========  ==========  ========  =======================================

Two causes came back. The tree builder sized its drivers for their loads
and not for their wires, and left long nets where a gate's registers
spread along a lane (a lookup pipeline runs 1 mm from its exponent to its
quarter-wave table). Buffering every tree net over 300 um (``l4_y4``)
broke the balance of the tree, while a buffer at each moved leaf's old
place and halfway on every tree net over 500 um kept the tree inputs
within 307 ps. The second cause was the scan enable: its repair built one
tree over both sides of a kernel bank, and its branches crossed the bank
where only a track or two of TopMetal1 passes. The global routes
overflowed there in two passes (``l4_y3`` and ``l4_y8``), at kernel banks
1 and 2. A buffer of its own in each SRAM band keeps the band's enable
branches in the band, and the release layout routes with no overflow.

The sign-off run of ``l4_y7`` (``l4_signoff_03``) ended in ERROR at the
RTL check: the centre stage, written on the two parity clocks, was read as
a memory that the check's reader could not map ("write clock 2 is
incompatible with other clocks"), and the mutants check's proofs could
not model it either, so none ran. The centre stage became a packed array
(``l4_y8``), and in ``l4_signoff_04`` the RTL check passed and the proofs
set aside three survivors as equivalent.

The floorplan's trial of the spares stage counted 242 clusters, the
number that the stage places, and kept release 1.4's core at 62.26%.
Every tie load lies within 60 um (59.5 um at detailed placement, and the
routed ECO stage split the shares that the clock tree stage's
legalization spread). The routed ECO stage buffered 27 scan hops, so every
one of the 69 hops over 150 um has a buffer. The longest, 1353.6 um, runs
from an enable register that the clock tree stage moved beside its gate,
after the chains were stitched. The eight-lane base, measured by the same
script without change, has 81 hops over 150 um, 79 of them without a
buffer, 26 over 300 um and its longest, 1188.5 um, between the stages of a
ring crossing's synchronizer.

3. Power of the derivative
==========================

The power of the release layout was taken from its sign-off run at the
typical corner, in the power window of release 1.4 (217,480.874 to
301,565.078 ns of the workload run, 12,612 cycles, 772 a window). ``make
power_levels`` set its breakdown beside that of ``l4_signoff_02``:

.. code-block:: text

   By class                 l4_signoff_02 mW  l4_signoff_04 mW  l4_signoff_02 nJ  l4_signoff_04 nJ  difference nJ
   clock tree and gates               17.343            16.107             89.26             82.90          -6.36
   SRAM macros                        16.399            15.989             84.40             82.29          -2.11
   flip-flops                         55.161            48.679            283.91            250.55         -33.36
   combinational logic                35.127            30.712            180.80            158.07         -22.72
   all                               124.030           111.488            638.37            573.82         -64.55

The clock tree, the flip-flops and the logic give 62.44 nJ a window of the
cut, against the 55 nJ of the aim. By unit the butterfly fell by 26.93 nJ,
the write crossbar by 9.05 nJ, the working banks by 7.08 nJ, the clock
tree and the output multipliers by 6.36 and 6.38 nJ, the read crossbar by
3.55 nJ, the coefficient units by 2.71 nJ and the bank scheduler by
2.55 nJ. The gates' domains pass the shares of the edges below in the
power window (``make power_breakdown``), as the activity bench counts
them.

=============================  ==========  ======
Gate                           Flip-flops  Duty
=============================  ==========  ======
even, odd, join, total         153, 144,   49.7%
                               672, 136
centre and bank, each parity   128         49.7%
output, lane ports 2 and 3     64          82.2%
multipliers 2 and 3            406 each    82.5%
lookups, units 0 and 1         91 each     84.1%
lookups, units 2 and 3         91 each     67.2%
pass codes                     118         10.1%
=============================  ==========  ======

The flip-flops of the levers fell by 6.25 mW in all, against 14.50 mW
estimated for the levers with the tree's share of their clock pins, and the
clock tree by 1.24 mW. ``make write_toggles LEVEL=czt_engine_l4`` gave the
unwritten words' toggle power as 0.065 mW (0.33 nJ a window), against
2.366 mW in release 1.4:

.. code-block:: text

   crossbar: 2794 written and 265 unwritten words a window, 44680 and 2397 toggles, 0.065 of 1.283 mW toggle power on the unwritten words (126 buffers)
   data: 2794 written and 1572 unwritten words a window, 44659 and 0 toggles, 0.000 of 1.245 mW toggle power on the unwritten words (160 buffers)

``make power_spans LEVEL=czt_engine_l4`` gave 11.681 mW idle and
11.655 mW during the kernel load (``l4_spans_03``), against 16.193 and
16.146 mW. The static IR drop is 0.147% (1.77 mV).

``make sram_estimate`` counts each shared enable net with one probability:

.. code-block:: text

   run             SRAM, run  SRAM, estimate  difference  sustained, estimate  window, estimate
   signoff_14         60.572          66.710      +6.138              231.577  599.04 nJ (388)
   l4_signoff_04      15.989          33.435     +17.446              128.934  663.62 nJ (772)

By the command the derivative's window now costs 573.8 nJ against the
eight-lane engine's 583.2 nJ, so the gap that the command reports is
closed. By the estimate it costs 663.6 against 599.0 nJ, 10.8% more, and
the derivative does not reach energy parity. The estimate also puts the
eight-lane engine at 231.6 mW, 0.3 mW over the bound of 231.3 mW that
release 1.1's figure set under the command's method. The script's cases
(``make sram_estimate_cases``) fail on a missing Liberty, a missing
instance, an unparsed line and an open enable pin.

4. Release runs
===============

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
1f4eb22 beside the lock folder, with an empty build folder, and rebuilt
every level from synthesis. Its verdicts are the release's:

.. code-block:: text

   SIGNOFF OPEN czt_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN czt_engine_l4 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed in each configuration. The record check wrote each
configuration's figures to ``runs/signoff.csv`` and compares nothing under
``--record``. Each tool row of ``signoff/pending`` was tried again with
signoff 1.6d: the eight-lane rows gave the figures of their rows, and the
derivative's the figures of the new draw. The times of the run are listed
below.

=====================================================  ================
Part                                                   Time
=====================================================  ================
eight-lane flow from synthesis to GDS                  2 min
eight-lane checks and ``signoff_16``                   24 min
R7 ECO, its checks, proof and ``signoff_17``           34 min
four-lane flow from synthesis to GDS                   3 min
four-lane checks, proof and ``l4_signoff_05``          22 min
all                                                    84 min 35 s
=====================================================  ================

CI's preview and a sign-off run of the derivative in the working tree ran
beside the release run for most of it, so its parts took longer than in
run record 11.

The run rebuilt the eight-lane layouts byte for byte and the derivative to
the DEF of ``l4_y9``:

.. code-block:: text

   86ca5519573aab0de12c8dcdda74986b  build/flow/final.def
   10c0d8437b5c927fe4368cfebc25b4a8  build/eco/final.def
   3096d6c896c1f11ca8999468c37b4712  build/flow_l4/final.def

The derivative's project checks in ``make signoff_l4`` passed: no TopMetal2 shape, 473 VDD and 484 VSS
feed points, the scan shift through 17 chains and 9,733 flip-flops with
the 242 spare flip-flops off them, the four-state reset, the radar resets
on both netlists, the removed registers (282 of 10,015 RTL bits), the
power window, the proof of the routed netlist (EQUIVALENT in 37 s), stage
balance (0.254 ns), the floorplan with its counted clusters (62.26%, die
within the goal), the spare distance (96.0 um), the scan hops (every hop
over 150 um buffered, the longest 1353.6 um) and the clock slews (gate
pins 53 / 35 / 25 ps, register pins 144 / 92 / 65 ps, tree inputs 232 /
156 / 106 ps at the slow, typical and fast corners). The command's power
check gave 111.49 mW and its mutants check 28 of 30 and 11 of 20 in
control, with 93, 101 and 102 proved equivalent; the proof of 102 had not
ended so in ``l4_signoff_04``, which caught 10 of 20. The eight-lane base
and ECO'd layout passed their checks, the spare distance as the listed
miss with its figures unchanged, and the ECO'd netlist was proved equal to
the patched RTL (EQUIVALENT in 54 s).

``make handoff LEVEL=czt_engine_l4`` on the release layout wrote the
derivative's views and passed ``check_views`` and the view timing check,
whose worst difference from the routed block is 5.2 ps (scan outputs'
setup at the slow corner). The first try stopped at the scan description,
which still expected 9,705 flip-flops.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 8e4b76e, with an empty build folder
and an empty HOME, ended ``73 passed, 0 failed``, listed misses 0, in
68 min 42 s of its 180, with the release run beside it for its first half.
It builds what it built for release 1.4 and adds the derivative's new
checks: the unit benches with their bad gates (``unit_bench_cases``), the
SRAM estimate's cases, and the scan hop check of the routed layout with
its cases. The eight-lane flow took 101 s and the four-lane flow 87 s,
every run of the derivative's activity bench and its 38 probe mutants
passed, and the release DEFs compared equal:

.. code-block:: text

   PASS base: build/flow/final.def 86ca5519573aab0de12c8dcdda74986b
   PASS eco: build/flow/../eco/final.def 10c0d8437b5c927fe4368cfebc25b4a8
   release DEFs: 2 of 2 equal

An earlier preview of commit 1f4eb22 failed its unit benches, whose
derivative units had gained clock ports; it was stopped, the benches were
brought to the gates (specification section 9.16), and the scan
description's count of the derivative's flip-flops, on which its hand-off
failed in the working tree, was corrected before the preview above.

The project's CI then failed on commit b676c8e, which changes documents
only, after 61 minutes: ``72 passed, 1 failed``, the failed step
``l4_bench_probes_mutants``:

.. code-block:: text

   probes FAIL mutant 107: no 'idle after lone window .*chirp rate copy clock gates'

CI keeps its build folder between runs. Mutant 107 of the first freeze's
draw changed the scheduler, and its copy of ``czt_bank_sched_l4.sv`` still
lay in the mutant's folder; the present mutant 107 changes the coefficient
unit, and its run compiled both files, so that the scheduler of the first
freeze met the engine of the second and the bench stopped on missing ports
(``czt_bank_sched_l4 has no port half_load_next``) before any message of
its own. A clean clone has no such file, which is why the preview passed.
With the stale file planted in the working tree's build folder the step
failed the same way; commit 9e99c5b empties each mutant's folder before
copying its RTL, after which the step passed with the file planted, and a
mutant that fails to compile now shows its error lines.

``.ci/run`` on commit 9e99c5b, both with an empty HOME and side by side:

=============================================  ==========  ==========
Build folder                                   Steps       Time
=============================================  ==========  ==========
empty                                          73 passed   75 min 41 s
copy of CI's kept folder after the failed run  73 passed   58 min 10 s
=============================================  ==========  ==========

Both listed no misses, and both compared the release DEFs 2 of 2 equal.

6. Not run or left open
=======================

- The enable registers that the clock tree stage moves beside their gates
  were not stitched again, so 35 scan hops are over 300 um, each with a
  buffer, and the scan wire grew from 199.4 to 234.9 mm.
- Survivor 106 is argued in specification section 9.16, not proved: it
  needs the radar reset's least length.
- The estimate of each lever counted the clock tree's share per clock pin
  of the power baseline. The run does not split the tree or the logic by
  lever, so the table of section 3 gives each lever's flip-flops alone.
- In I3 the write crossbar's banks of lanes 4 to 7 still load a word in the
  half of their parity, 0.065 mW.
- The comment of the coefficient unit that lanes 4 to 7 take E(0) in I3
  was not changed with the lookup gate, which now holds their last word
  there; specification section 9.4 gives the behaviour.
- No ECO target and no layout without R7 were run on the derivative.
- The equivalence tool's case on the ECO'd netlist ends with no answer
  (exit 2), which counts as a failure, and has never shown a
  counterexample. Tried again on the working tree's ECO'd netlist, with the
  case's mutant at a budget of 1200 s it ended with no answer after
  1007 s, no relation between the registers found; with the buffer of
  output ``m_axis_tdata[0]`` turned into an inverter at 300 s it ended the
  same way after 282 s, but its diagnosis named the changed cell as a sure
  suspect. Neither run is part of CI.
- The three control-mutant rows of ``signoff/pending``, each with a
  ``tool:`` reason, were tried again after the release run on the working
  tree at commit 9e99c5b, with the same command version (``signoff run
  ... --only mutants``, each into its own folder): the eight-lane base
  caught the same 12 of 20 with the same eight survivors, and the
  derivative 10 of 20, with 93 and 101 proved equivalent and the proof of
  102 again not ending so, as in ``l4_signoff_04``.
  The ECO'd configuration caught the same 12 of 20, with the base's eight
  survivors. No row's figures moved to the bar of 14.
