=====================================
01 First routed layout of czt_engine
=====================================

1. Result
=========

The first layout that routed is the flow of the commit that added the scan,
clock tree, routing, ECO, fill and final stages. Its final report gave the
lines below, slack in ns on extracted wires.

.. code-block:: text

   slow   setup_wns_ns   0.026  setup_tns_ns     0.000  hold_wns_ns   0.233
   fast   setup_wns_ns   2.193  setup_tns_ns     0.000  hold_wns_ns   0.100

The router's own check left no violation (``final_drc.rpt`` is empty), and
the layout was streamed to GDS with the memories' and cells' layouts merged.
The picture ``doc/layout.png`` shows it from that GDS, with the eight work
banks along the north and south edges and the four kernel banks in two
facing pairs at the west and east ends.

2. What decided the layout
==========================

Four settings took the block from a placement that global routing could not
carry to a routed, timing-clean layout. Each is listed below with its value
before and after and the reason recorded beside it in the flow.

============================== ============ ============ ==========================================
Setting                        Before       After        Reason
============================== ============ ============ ==========================================
Kernel channel                 83 um        249.48 um    Interface registers of two banks share it
SRAM pin diodes                one a pin    none         They filled the crowded pin edges
Metal3 capacity cut            0.5          0.35         Metal3 carries the channel exits
Metal4, TopMetal1 cut          0.15         0.10         Wires past and over the kernel banks
SRAM clock pins                0 ns         -1.30 ns     Read data gets more of the cycle
============================== ============ ============ ==========================================

2.1 Kernel channel
------------------

Each channel between two kernel banks holds the interface registers of
both, about 200 each, and their wires run along it to the end that faces
the datapath. ``flow/settings.tcl`` records that channels of 83 and 166 um
could not carry them at global route; 249.48 um, three times the first
width, does.

2.2 SRAM pin diodes
-------------------

A diode beside every SRAM input put a cell for each pin along the
memories' pin edges, which are already the most crowded part of the core.
The layout keeps none there. Antenna repair after global routing, with a
ratio margin of 20, adds diodes only where a net needs one; the final
layout holds 11, and the antenna check passes.

2.3 Global route capacity
-------------------------

Metal2 and Metal3 carry the pin access and the short wires, so their
capacity is cut most, Metal2 (0.65) more than Metal3 because crowding it
slows the detailed router. Metal4 and TopMetal1 overflowed with the usual cuts
where wires pass the kernel banks' ends and cross over them, so both keep
more (0.10). The record of that commit gives about 20,000 overflowed
tracks before these changes and one after.

2.4 SRAM clock latency
----------------------

The banks are clocked 1.3 ns ahead of their interface registers. The early
edge gives the SRAM read path, which binds, more of the cycle, and takes
part of the macros' input hold; delay cells cover the rest. At -1.0 ns
the fast corner, whose tree is quicker, kept only 0.4 ns of the advance
and missed the 0.1 ns hold margin at most SRAM inputs.

3. Figures
==========

The flow was run again on the current RTL, and its placed and routed
figures are below, from ``place_summary.rpt`` and ``final_summary.rpt``.
Placement is timed with ideal clocks, so its hold figure comes before the
tree and hold repair. Routed area and cells leave out the fill cells.

======================= ============ ============
Figure                  Placed       Routed
======================= ============ ============
Setup WNS, slow         0.209 ns     0.208 ns
Setup TNS, slow         0.000 ns     0.000 ns
Hold WNS, slow          -0.705 ns    0.237 ns
Setup WNS, fast                      2.289 ns
Hold WNS, fast                       0.103 ns
Area                    2,976,818    3,059,399
Cells                   140,199      146,576
Utilisation             65%          67%
======================= ============ ============

The rows are also in ``runs/runs.csv``.
