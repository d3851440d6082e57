=====================================
03 Second pass to sign-off
=====================================

1. Verdict
==========

The layout of commit 59bdb59, rebuilt from the checkout by ``make signoff``,
gave the verdict below in the whole sign-off run with ``--record``.

.. code-block:: text

   SIGNOFF PASS czt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same target passed: the scan shift
simulation returned the pattern through all 17 chains (13,240 flip-flops),
no control output was unknown after reset, the GDS has no TopMetal2 shape,
the stage balance spread is 0.655 ns against 1.0 ns and the floorplan check
found no miss. ``signoff/pending`` holds one row, the global route overflow
of section 4. The CI run of the same commit on a clean clone passed 17
steps with no failure and no listed miss in 29 minutes.

2. Figures
==========

The figures below come from the run's report.

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 3718.08 x 1258.74 um
Core                                3697.92 x 1236.06 um
Utilization                         66.5%
Placed cells                        144,830
Cells after synthesis               118,060
Setup slack (TNS), func, slow       +0.221 ns (0 ns)
Setup slack, func, typical / fast   +1.592 ns / +2.329 ns
Hold slack, func, fast / slow       +0.103 ns / +0.336 ns
Setup slack, shift, slow            +16.332 ns
Hold slack, shift, fast             +0.103 ns
Router violations, DRC markers      0, 0
Static IR drop                      0.16% (1.96 mV)
Power                               82.6 mW
Window rate                         388 cycles at 8 lanes (3104)
Coverage, lines / branches          99.5% / 98.7%
Mutants caught, all / control       86.7% / 70.0%
==================================  ==================================

3. Runs that decided the changes
================================

Each run below led to a change, named with its commit.

==========  =========  ================================================  ==============================================
Run         Commit     Result                                            Change
==========  =========  ================================================  ==============================================
signoff_02  7247094    electrical: five register outputs up to 326.4 fF  port buffers kept from repair, 15% of each
                       against 300 fF, scan_in[16] without buffer        load limit kept in hand (6ac4a4e)
routed_03   work tree  global route 21 tracks over after the first       no timing repair on global routes, kernel
                       routes and 151 after the repair                   stacks 20 um further in (6ac4a4e)
signoff_04  6ac4a4e    hold, fast: -0.012 ns at scan_in[10]; crossings   input hold repaired against 0.2 ns less
                       and electrical pass                               input delay (ab0d757)
signoff_05  ab0d757    setup, slow: -0.177 ns from kernel_index[0]       kernel write registers cloned per bank
                       through 13 buffers to kernel bank 1               (d6f8a0e)
via trial   work tree  flow +0.292 ns, sign-off -0.004 ns on the same    via resistances of the technology LEF, ECO
                       layout, with the LEF's via resistances            aims for 0.3 ns (59bdb59)
routed_06   59bdb59    global route 1 track over, ECO end +0.352 ns      listed in ``signoff/pending``
                       slow setup, +0.101 ns fast hold
signoff_06  59bdb59    SIGNOFF PASS                                      none
==========  =========  ================================================  ==============================================

The sign-off run signoff_04 also failed its design and netlist simulation
checks, because the bench then reached into the design through bound
probes. The probes moved to a bench of their own (efcaf06, 1f05836), and
signoff_05 passed both.

4. Global route overflow
========================

The first routes of the global router ended 61 tracks over the adjusted
capacity, and 2,199 after the repair on them. Three changes took this to one
track on one gcell edge beside the inner end of kernel bank K1: less
capacity cut on Metal2 to TopMetal1, no repair on the global routes, and the
kernel banks' inner ends and pin edges placed just inside gcell edges. Every
gcell had free tracks, and detailed routing ended with no violation. The
remaining track is listed in ``signoff/pending``.
