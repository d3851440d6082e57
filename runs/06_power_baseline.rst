========================================
06 Power baseline in sustained operation
========================================

1. Window
=========

Power is judged in sustained operation, from the first output TLAST of the
workload run to the output TLAST two windows before the last. The last
windows run their inverse passes alone with no input, so a window that
ends at the last TLAST reads low. ``make power_window`` runs the workload
on the RTL with an event monitor (``tb/power_window_tb.sv``) and checks the
sign-off configuration against it. The run below gave the times that the
configuration holds.

.. code-block:: text

   power_window PASS: 212787.306 to 255056.086 ns, TLAST 1 to TLAST 18 of 20 (edges 31916 to 38256), 6340 clk cycles
   power_window span idle: 260276.347 to 261933.097 ns
   power_window span kernel_load: 1561.301 to 207161.301 ns

The idle span starts ten cycles after the last TLAST, with the engine
enabled and no input, and runs to the end of the run. The kernel-load span
is the load of the kernel over the ring at 40 ns a flit, with the engine
disabled.

2. Runs
=======

Each run was made on the layout of release 1.0 (commit e0f39f3, the DEF of
``signoff_09``) with the sign-off command's power check, each in its own
output folder. The sustained run added the drop check.

.. code-block:: text

   signoff run signoff/czt_engine.toml --only power,ir --out build/so_base
   signoff run build/spans/czt_engine_idle.toml --only power --out build/so_base_idle
   signoff run build/spans/czt_engine_kernel_load.toml --only power --out build/so_base_kernel_load

The span configurations are written by ``scripts/power_window.py --span``
(``make power_spans`` for the current layout). The table below gives the
figures in mW at the typical corner.

=========================  =========  =======  ===========
Figure                     Sustained  Idle     Kernel load
=========================  =========  =======  ===========
Power                      259.342    52.219   51.279
Clock tree                 28.936     16.829   16.829
Sequential                 102.348    35.073   33.904
Combinational              60.881     0.314    0.387
Macro (SRAM)               67.176     0.001    0.159
Internal                   187.146    43.186   42.159
Switching                  72.169     9.006    9.093
Leakage                    0.027      0.027    0.026
Span, ns                   42268.780  1656.750 205600.000
=========================  =========  =======  ===========

The static drop at the sustained power is 0.178% of the supply (2.137 mV)
on VDD, against the limit of 3%, with the chip's TopMetal2 straps as the
feed points (``signoff_09`` gave 0.161% at 82.4 mW over the whole run).
Release 1.0's figure of 82.4 mW is the average over the whole run, of which
about four fifths is the kernel load.

3. Breakdown
============

``make power_breakdown BREAKDOWN_RUN=build/so_base`` gave the breakdown by
clock-gating domain. In the sustained window the datapath gate is open in
every cycle (duty 100.0%), so its 5,242 flip-flops take 55.9 mW with their
clock, and the premultiplier's gate passes 18.5% of the edges.

========================  ==========  =====  ============
Domain                    Flip-flops  mW     uW each
========================  ==========  =====  ============
clk, no gate              5374        41.35  7.69
datapath gate             5242        55.95  10.67
premultiplier gate        2412        4.81   2.00
ring_clk                  212         0.24   1.12
========================  ==========  =====  ============

The flip-flops without a gate, by unit, are listed below with their power
in mW.

================================  ==========  =====
Unit                              Flip-flops  mW
================================  ==========  =====
Lane coefficient units            1728        13.72
Working bank interfaces           656         7.27
Output reorder                    955         6.08
Kernel bank interfaces            804         5.52
Scheduler                         539         4.16
Lane kernel words                 256         1.85
Ring node, radar side             212         1.42
Input stage                       217         1.29
================================  ==========  =====

The clock tree of ``clk`` outside the gates has 961 cells in 17 levels
(16.67 mW), the datapath subtree 798 cells in 8 levels (11.17 mW) and the
premultiplier subtree 421 cells (0.93 mW). Of the 18.72 mW of switching in
the tree, 11.70 mW charges clock pins and 7.02 mW wire. The free-running
tree costs about 3.1 uW for each clock pin that it reaches. 1,793 leaf
buffers drive 13,260 clock pins, 7.4 on average against the kit's fanout
limit of 8. Levels 1 to 5 are single inverters and levels 15 to 17 hold
872 cells, 83 of them sg13g2_buf_16: the tree builds the SRAMs' 1.3 ns
early clock as latency on the registers' branches.

The clock tree cells by subtree and level, with their power, are listed
below. Level 1 is driven by the clock port or by a gate's output.

======================  =====  =====  ======
Subtree                 Level  Cells  mW
======================  =====  =====  ======
clk, free-running       1      1      0.018
clk, free-running       2      1      0.023
clk, free-running       3      1      0.023
clk, free-running       4      1      0.025
clk, free-running       5      1      0.059
clk, free-running       6      2      0.071
clk, free-running       7      4      0.273
clk, free-running       8      16     0.301
clk, free-running       9      7      0.090
clk, free-running       10     7      0.158
clk, free-running       11     10     0.198
clk, free-running       12     11     0.204
clk, free-running       13     13     0.184
clk, free-running       14     14     0.476
clk, free-running       15     45     1.800
clk, free-running       16     312    5.685
clk, free-running       17     515    7.067
ring_clk                1      1      0.003
ring_clk                2      2      0.004
ring_clk                3      2      0.016
ring_clk                4      8      0.043
ring_clk                5      33     0.102
datapath gate           1      1      0.017
datapath gate           2      2      0.065
datapath gate           3      3      0.069
datapath gate           4      4      0.156
datapath gate           5      8      0.414
datapath gate           6      25     1.340
datapath gate           7      98     2.935
datapath gate           8      657    6.170
premultiplier gate      1      1      0.002
premultiplier gate      2      2      0.006
premultiplier gate      3      2      0.008
premultiplier gate      4      4      0.039
premultiplier gate      5      10     0.098
premultiplier gate      6      64     0.248
premultiplier gate      7      338    0.530
======================  =====  =====  ======

Combinational logic takes 60.88 mW, of which the lane output multipliers
30.56, the butterfly 10.64, the coefficient units 5.69 and the crossbars
7.10. Timing repair buffers take 17.25 mW of it, 8.07 in the output
multipliers. Each working bank SRAM takes 8.31 mW and each kernel bank
SRAM 0.17 mW. A read costs 26.0 pJ and a write 33.4 pJ in the SRAM's
typical Liberty, and a clock edge without an enable costs nothing, so
SRAM power follows the accesses.

4. Estimates
============

Each measure of the specification's power section is estimated below from
the breakdown, before it is built. A flip-flop whose gate is closed saves
its own clock power (6 to 7 uW at the typical corner) and its share of the
free-running tree (about 3.1 uW), over the share of cycles in which its
group is idle in the sustained window.

==========================================  ===========  =========  ======
Measure                                     Flip-flops   Idle       mW
==========================================  ===========  =========  ======
Output reorder outside a drain              955          about 75%  7.7
Kernel bank interfaces outside reads/loads  804          about 80%  6.4
Working bank port A and port B registers    656          about 5%   0.6
Lane kernel words outside kernel reads      256          about 80%  2.1
Coefficient units: chirp rate copy          256          100%       2.5
Coefficient units: post-chirp accumulators  512          5/6        2.8
Input stage outside input beats             217          about 80%  1.6
SRAM writes of the last inverse pass        (256 a window unused)   3.3
Clock tree rebuilt for power                                        2 to 7
==========================================  ===========  =========  ======

The working bank registers save little in sustained operation, because
both ports are busy in about 90% of the cycles, and are built for the idle
and drain-only cases and for the review's rule that a bank's interface
follows its own accesses. The last inverse pass computes all 512 outputs
of the inverse transform, of which the drain reads 256, so the writes of
the other 256 load the banks with data that is never read. The clock tree
estimate comes from trees built on the release 1.0 placement with the
tree builder's slew aim raised, each reported at the typical corner with
the clock activity alone. The aim of 10% is 25.9 mW.
