=========================================
Pontevedra-CZT integration notes
=========================================

``czt_engine`` is delivered as one flat hard block for the radar SoC. Its
outline, pins, supply, clocks, resets, scan and timing budgets are given
here as the chip must meet them. The ports and their protocols are those of
the *Pontevedra-CZT interface specification*.

1. Outline and pins
===================

The block is a rectangle with the figures below, taken from the routed
layout of the run named in section 7.

===================  =====================================================
Item                 Value
===================  =====================================================
Die                  3718.08 x 1258.74 um
Core                 3697.92 x 1236.06 um
Routing layers       Metal2 to TopMetal1; TopMetal2 is left to the chip
Supply pins          ``VDD`` and ``VSS`` on TopMetal1 straps
===================  =====================================================

The signal pins sit on three edges, each group in one span, as listed
below. Buses are in bit order within their span.

==========  =========  ======================================================
Edge        Layer      Ports
==========  =========  ======================================================
north       Metal4     ``s_axis_*``, over the pin channel of the north bank
                       row
south       Metal4     ``m_axis_*``, under the pin channel of the south bank
                       row
west        Metal3     ``clk``, ``rst_n``, ``ring_*``, ``scan_*``, between the
                       kernel bank K0 and the north bank row
==========  =========  ======================================================

2. Supply
=========

The block's straps run north to south on TopMetal1, 2.2 um wide, VDD and
VSS alternating at a pitch of 75.6 um. The chip is expected to run its
TopMetal2 straps east to west over the block, VDD and VSS each at a pitch
of 100 um with VSS 50 um below VDD, and to join each TopMetal1 strap of the
same net at every crossing by a via stack. The static IR drop of the block
was judged with exactly these crossings as its only sources. A coarser chip
grid must be judged again, since the drop grows with the distance between
feeds.

The block needs no second supply and has no power switch. The SRAMs take
their supply from Metal5 straps inside the block.

3. Clocks and resets
====================

The clocks and resets are listed below.

==============  ==========================================================
Port            Rule
==============  ==========================================================
``clk``         150 MHz
``ring_clk``    25 MHz, asynchronous to ``clk``
``rst_n``       at least 180 ns low, asserted and released at any time;
                the block synchronizes it in the ``clk`` domain
``ring_rst_n``  at least 160 ns low, asserted asynchronously, released
                through a synchronizer in the ``ring_clk`` domain
==============  ==========================================================

Both clocks must run while either reset is low. Each domain learns of the
other's reset only through a synchronizer on its own clock, and the minimum
lengths count cycles of both clocks. A radar reset that meets a stopped
``ring_clk``, for example, is never seen by the ring side, which then
neither resends CHIRP and CTRL nor masks the cleared event toggles.

The radar outputs ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` are defined from the third ``clk`` edge after ``rst_n``
falls when ``rst_n`` meets its input budget, and from the fourth edge in
any case. At power-up ``rst_n`` must be held low for three ``clk`` edges
before the outputs are read. The cube DMA and the detection block must
share ``rst_n`` and ignore these outputs until then. ``m_axis_tdata`` is
undefined until the first output beat, and ``m_axis_tlast`` keeps its last
value between beats, so the detection block reads both only with
``m_axis_tvalid``.

4. Port timing
==============

Each port's budget outside the block is listed below, against the clock of
the port at the mean arrival of the block's clock tree. Every input is
assumed to be driven by ``sg13g2_buf_4``, and every output to see 20 fF.

=======================================  ========  ==================  ==================
Ports                                    Clock     Input delay         Output delay
=======================================  ========  ==================  ==================
``s_axis_*``, ``m_axis_*``, ``rst_n``    clk       0.0 ns to 2.7 ns    0.0 ns to 3.0 ns
``ring_*``                               ring_clk  0.0 ns to 18.0 ns   0.0 ns to 18.0 ns
``scan_*`` in shift mode                 both      0.0 ns to 18.0 ns   0.0 ns to 18.0 ns
=======================================  ========  ==================  ==================

The minimum delays are hold budgets: an input may change from the mean
clock arrival on, and an output may be taken there.
``rst_n`` and ``ring_rst_n`` need no removal time, because each reaches
only its synchronizer. The block's constraints state each budget against
the register of the tree whose clock arrival is nearest the mean, which a
procedure of the sign-off environment finds. The hand-off therefore carries
the functional constraints as resolved on the routed layout, with that
register named. They apply to the flat netlist with its parasitics, and the
timing models carry the same budgets.

5. Scan
=======

The block has 16 chains on ``clk`` (bits 0 to 15 of ``scan_in`` and
``scan_out``) and one on ``ring_clk`` (bit 16). In shift mode
``scan_mode`` and ``scan_en`` are high, both resets are held high, and both
clocks run at 25 MHz. ``scan_mode`` also bypasses both reset synchronizers.
In functional mode ``scan_mode`` and ``scan_en`` must be held low. For
capture ``scan_mode`` stays high, ``scan_en`` falls and both resets stay
high. The crossings between the two domains have no hold check in capture,
so ``clk`` and ``ring_clk`` are pulsed in turn, never together, and a pulse
of one clock and the next pulse of the other must be at least 40 ns apart.
In the shift constraints ``scan_en`` is free, so that the shift paths, the
capture paths and the switch between them are timed at the 25 MHz test
clock. ``scan_en`` must switch only while both clocks run at the test
clock, and must reach the block's pin between 0 and 18 ns after the mean
clock arrival at the registers of each clock. The two test clocks must
therefore be aligned so that these two windows overlap. The resolved shift
constraints of the hand-off give both reference registers.
The chain lengths are listed below.

=============  ====================
Chains         Flip-flops per chain
=============  ====================
0 to 15        814 or 815
16             212
=============  ====================

6. Views
========

The files handed to the chip are written by ``make handoff`` into the
folder ``handoff`` of the flow folder. They are listed below.

======================================  ==============================================
File                                    View
======================================  ==============================================
``final.gds``                           layout
``final.def``                           routed layout
``final.v``                             netlist with scan chains
``czt_engine.lef``                      abstract
``czt_engine_CORNER.lib``               timing model, one for each corner
``czt_engine_CORNER.spef``              parasitics, one for each corner
``czt_engine_func.sdc``                 functional constraints, resolved
``czt_engine_shift.sdc``                shift constraints, resolved
======================================  ==============================================

Each timing model is written with only its own corner loaded, so that the
fast model carries the fast corner's delays. The models hold functional
mode, in which ``scan_en`` is constant, so the chip times ``scan_en`` and
the scan ports from the resolved shift constraints and the routed layout.
The models leave out the driving cell of the inputs and the derates of the
block's constraints, which the chip's own timing adds. The parasitics are
those that sign-off times. They are extracted once with the kit's rules, and
the slow and fast files carry 1.12 and 0.88 times that capacitance in their
unit lines, with the resistance unchanged. The corner factor is carried by
the unit line alone, so the chip must not scale these files again for its
corners. Both sets of constraints are written as the routed layout resolved
them, with the reference register of each clock named in place of the
sign-off environment's procedure for the mean clock arrival. The block is
signed off flat, and the views serve the chip's timing only.

7. Figures
==========

The figures below come from the sign-off run of the layout at commit
59bdb59, recorded in the run record *03 Second pass to sign-off* of the
project's runs.

==================================  ==========================
Figure                              Value
==================================  ==========================
Placed cells                        144,830
Registers                           13,240
Utilization                         66.5%
Setup slack, func, slow             +0.221 ns
Hold slack, func, fast              +0.103 ns
Clock latency, clk                  2.94 ns
Clock skew, clk                     0.41 ns
Power, workload at 150 MHz          82.6 mW
Static IR drop                      0.16% (1.96 mV)
==================================  ==========================
