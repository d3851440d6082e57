===============================
02 First sign-off of czt_engine
===============================

1. Verdict
==========

The first whole sign-off run, with the kit's extra rules left out as at a
release of over 10,000 cells, ended as follows.

.. code-block:: text

   SIGNOFF FAIL czt_engine (not signed off): 23 passed; failed: equiv, rtl, crossings, power, ir, electrical, record; not applicable: frozen, rebuilt, levels, faults

The run read a layout that was routed before the input stage change of
the RTL (a beat taken once the enable has dropped is discarded), so the
two comparisons with the RTL and the synthesis netlist fail on the input
stage's registers alone. Timing, routing, DRC and LVS pass on that layout.

2. Checks
=========

Each check's line from the run is listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        13 of 13 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  structure    6 of 6 items passed, 182 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  grid         7 of 7 items passed, 210 s
   FAIL  crossings    1 of 2 items passed, 248 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 425 s
   FAIL  electrical   18 of 19 items passed, 428 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  corners      12 of 12 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 706 s
   PASS  constrained  19 of 19 items passed, 707 s
   PASS  clocks       16 of 16 items passed, 708 s
   PASS  gatesim      18 of 18 items passed, 716 s
   PASS  sdc          21 of 21 items passed, 717 s
   FAIL  power        3 of 4 items passed, 840 s
   ERROR ir           0 of 1 items passed, 840 s
   PASS  routing      6 of 6 items passed, 908 s
   FAIL  equiv        5 of 6 items passed, 920 s
   FAIL  rtl          5 of 6 items passed, 1254 s
   PASS  lvs          11 of 11 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 1443 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

3. Failing items
================

The failing items and their first lines are listed below. Each is a row of
``signoff/pending`` with its cause.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 248 s
           fail unlisted/func: 241 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.sync_stage2 (ring_clk), rst_n (asynchronous) to u_core_reset.sync_stage1 (clk), u_ring_node.u_crossing.held_data[9] (ring_clk) to u_ring_node.u_radar_port.kernel_data[9] (clk) and 12 more. Mend the design, or list them (drafts in /var/cache/czt_build/signoff/czt_engine/crossings/unlisted [...]
   FAIL  electrical   18 of 19 items passed, 428 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axis_tvalid, scan_in[16]
   FAIL  power        3 of 4 items passed, 840 s
           fail period/ring_clk: the workload test=workload runs ring_clk at 10 ns, and the mode func signs it off at 40 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 840 s
           error run: the workload's power is not known (period/ring_clk: the workload test=workload runs ring_clk at 10 ns, and the mode func signs it off at 40 ns; pass the bench that period in power.workload)
   FAIL  equiv        5 of 6 items passed, 920 s
           fail registers: 146 of 13110 registers' next states differ from the synthesised netlist: u_in_stage.beat_data[0], u_in_stage.beat_data[100], u_in_stage.beat_data[101], u_in_stage.beat_data[102], u_in_stage.beat_data[103] and 141 more
   FAIL  rtl          5 of 6 items passed, 1254 s
           fail registers: 141 of 13109 registers' next states differ from the RTL: u_in_stage.beat_data[0], u_in_stage.beat_data[100], u_in_stage.beat_data[101], u_in_stage.beat_data[102], u_in_stage.beat_data[103] and 136 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for czt_engine: run once with --record, and commit it

4. Figures
==========

The figures below come from the run's report.

================================ =====================
Figure                           Value
================================ =====================
Die                              3713.28 x 1254.96 um
Core                             3693.12 x 1232.28 um
Utilisation                      66.6%
Placed cells                     144,610
Registers                        13,110
Setup slack, func, slow          0.171 ns
Hold slack, func, fast           0.043 ns
Setup slack, shift, slow         16.807 ns
Hold slack, shift, fast          0.043 ns
Clock skew                       0.635 ns
Router violations                0
DRC markers                      0
================================ =====================

5. Second run
=============

The flow was run again on the current RTL and the whole sign-off repeated.
The comparisons with the RTL and the synthesis netlist, power and IR drop
then pass, and electrical fails on five register outputs over the slow
corner's capacitance limit and on the unbuffered input scan_in[16]. The
figures of that run are below.

================================ =====================
Figure                           Value
================================ =====================
Die                              3714.24 x 1254.96 um
Core                             3694.08 x 1232.28 um
Utilisation                      67.2%
Placed cells                     146,564
Setup slack, func, slow          0.415 ns
Hold slack, func, fast           0.066 ns
Power                            86.8 mW
IR drop                          0.18% (2.2 mV)
================================ =====================

``signoff/pending`` lists the items of this run that stay open.
