===============================================
Pontevedra-CZT interface specification
===============================================

1. Ports
========

The engine is delivered at two levels, ``czt_engine`` with eight lanes and
``czt_engine_l4`` with four. Both have the ports listed below, with the same
names, widths and order, the same formats and the same register map, so
one firmware and one set of test vectors serve both. They differ at the
ports only in the input pacing, the window rate and the latency (section
5). Stream ports are sampled and driven on the rising edge of ``clk``, ring
ports on the rising edge of ``ring_clk``. Every output is driven by a
register.

====================  =====  =====  ========  ================================
Port                  Dir    Bits   Clock     Function
====================  =====  =====  ========  ================================
``clk``               in     1      -         radar clock, 150 MHz
``rst_n``             in     1      -         radar reset, active low
``s_axis_tdata``      in     128    clk       four input samples
``s_axis_tuser``      in     32     clk       zoom-start phase, first beat
``s_axis_tvalid``     in     1      clk       input beat valid
``s_axis_tready``     out    1      clk       input beat taken
``s_axis_tlast``      in     1      clk       last beat of a window
``m_axis_tdata``      out    128    clk       four output bins
``m_axis_tvalid``     out    1      clk       output beat valid
``m_axis_tready``     in     1      clk       output beat taken
``m_axis_tlast``      out    1      clk       beat 63 of a window
``ring_clk``          in     1      -         ring clock, 25 MHz
``ring_rst_n``        in     1      -         ring reset, active low
``ring_in_valid``     in     1      ring_clk  flit valid from upstream
``ring_in_data``      in     16     ring_clk  flit from upstream
``ring_out_valid``    out    1      ring_clk  flit valid downstream
``ring_out_data``     out    16     ring_clk  flit downstream
``scan_mode``         in     1      -         test mode, reset bypass
``scan_en``           in     1      -         scan shift enable
``scan_in``           in     17     both      chain inputs (16 clk, 1 ring)
``scan_out``          out    17     both      chain outputs
====================  =====  =====  ========  ================================

Bit 16 of ``scan_in`` and ``scan_out`` is the ``ring_clk`` chain. The scan
chains are inserted after synthesis, and ``scan_out`` is driven low by the
RTL.

2. Input stream
===============

2.1 Beats and windows
---------------------

A beat is taken in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready``
are both high. Beat ``j`` of a window (0 to 63) carries samples ``j``,
``j + 64``, ``j + 128`` and ``j + 192`` in bits 31:0, 63:32, 95:64 and
127:96. Each sample is complex Q1.15 with the real part in the low 16 bits.
``s_axis_tuser`` is taken on the first beat of a window and ignored on the
others.

A window is 64 beats by count, and TLAST on beat 63 closes it normally. The
cases where TLAST and the count disagree are listed below.

==========================  ===================================================
Case                        Outcome
==========================  ===================================================
TLAST on beat ``j < 63``    The window closes after beat ``j``, and its later
                            samples are zero. The framing error is set.
No TLAST on beat 63         The window closes after beat 63. The following
                            beats up to and including the next TLAST are
                            taken and discarded. The framing error is set.
Enable cleared mid-window   The window closes as after an early TLAST, without
                            a framing error. The rest of the source's window
                            is then taken and discarded up to and including
                            its TLAST, even while the engine is disabled.
Enable cleared with a beat  A beat taken in a cycle in which the radar domain
                            still sees the enable belongs to the window. A
                            TLAST beat ends the window with no discard after
                            it, and a first beat opens a window that is then
                            closed as above. A first beat that the scheduler
                            chose while the enable was still seen can be
                            taken up to three cycles after the radar domain
                            stops seeing it, and also opens a window that is
                            closed at once.
==========================  ===================================================

While a window is taken, ``s_axis_tready`` follows the pacing of the level
(section 5). It is high in every cycle while beats are discarded. Between
windows it rises for a first beat only when a new window can start four
cycles later, and no sooner than four cycles after the beat is first
offered (section 5.5 of the specification), so a first beat taken in cycle
``c`` claims the issue cycles from ``c + 4``. The source
must start each window with its first beat. After a disable it must either
finish the open window through its TLAST, or be reset with the engine,
because the discard otherwise runs into its next window. STATUS shows an
input window as open while it is taken or discarded.

At four lanes ``s_axis_tready`` is high only in every second cycle from the
cycle that takes the first beat, on a fixed phase that a missed beat does
not shift. A beat that is not offered in such a cycle is therefore taken
two cycles later, not one.

The engine adds no gaps of its own to a window beyond its pacing. F1
follows the source's gaps, and every cycle by which a window's beats come
late adds a cycle to that window's share of the schedule. The budgets of
section 5 therefore hold while each window's 64 beats are taken within 76
cycles at eight lanes and within 155 cycles at four lanes, for a source that
offers each first beat on the grid of the budget (section 5) or no later
than the cycle in which the engine could take it. The count starts with the
fourth cycle before ``s_axis_tready`` first rises for the window's first
beat, which is cycle 1, because a first beat is taken no sooner than four
cycles after its offer. At eight lanes this allows 8 cycles of late beats,
and at four lanes 24 cycles, or 12 missed beats of two cycles each. A source
that offers each first beat at least four cycles before the engine could
take it, as a source that is always valid between windows does, keeps 12
cycles at eight lanes and 28 at four, the differences between the sustained
rates and the budgets. A source that holds a first beat back after the
engine could take it, for example until it has seen an output TLAST or a
register value, loses every cycle of that wait as well, and the count does
not show them.

2.2 Output stream
-----------------

An output window is 64 beats, beat ``t`` holding bins ``4 t`` to ``4 t + 3``
in bits 31:0 to 127:96, each complex Q1.15 with the real part in the low
half. ``m_axis_tlast`` is high on beat 63 and low on the other beats. It
is low from reset until the first beat and keeps its last value between
beats, so the sink reads it only with ``m_axis_tvalid``, as it does
``m_axis_tdata``. Windows leave in the order in
which they arrived. While ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low, the beat is held unchanged. The sink may hold ``m_axis_tready`` low for
any time, and the engine then stops taking input once three windows are
held (two in flight and one draining).
No bin is lost or repeated under back-pressure.

3. Register ring
================

3.1 Flits and frames
--------------------

The ring is a daisy chain without back-pressure. The node forwards every
flit one ``ring_clk`` cycle later, from ``ring_in_*`` to ``ring_out_*``,
either unchanged or with its data replaced. A frame is four consecutive
valid flits, and frames are separated by at least one idle cycle. The node
takes a valid flit that follows an idle cycle as a header. The flits of a
frame are listed below.

=====  =========  ====================================================
Flit   Name       Content
=====  =========  ====================================================
1      header     bits 15:8 node identifier, bit 0 write (1) or read (0),
                  bits 7:1 ignored
2      address    16-bit register address
3      data       write data, or replaced by the read data
4      status     sent as 0 by the master, replaced by the node
=====  =========  ====================================================

A frame whose identifier is not the node's parameter ``NODE_ID`` (default
``8'h2C``) passes unchanged. For its own frames the node replaces the data
flit of a read with the register value (0 for an ERROR) and the status flit
of every frame with the code below, both decided from the registered
address and data. A write is taken with the fourth flit. A frame longer than
four flits is answered on its third and fourth flits and its later flits
pass unchanged. A shorter frame never writes. A three-flit read has its
third flit replaced exactly as in a full frame, and a three-flit write
passes unchanged.

The status codes are listed below.

=======  ======  ====================================================
Code     Name    Meaning
=======  ======  ====================================================
0x0000   none    not answered (the master's own value)
0x0001   OK      read data valid, or write taken
0x0002   RETRY   write not taken because a crossing is pending
0x0003   ERROR   unmapped address, read-only or write-only register,
                 or a configuration write while enabled or not idle
=======  ======  ====================================================

3.2 Registers
-------------

Registers are 16 bits and all readable registers are held in the ring
domain, so a read never waits on the radar domain. The map is listed below
with the value of each register after a ring reset.

================  =======  ======  ======  =============================================
Address           Name     Access  Reset   Content
================  =======  ======  ======  =============================================
0x0000            ID       R       0xC2E1  block identifier
0x0001            CTRL     RW      0x0000  bit 0 ENABLE, other bits read 0
0x0002            STATUS   R/W1C   0x0001  see below
0x0003            CHIRP0   RW      0x0000  chirp rate ``C`` bits 15:0
0x0004            CHIRP1   RW      0x0000  chirp rate ``C`` bits 31:16, write commits
0x0005            WINDOWS  R       0x0000  windows whose TLAST beat the sink has taken,
                                           modulo 2^16
0x0400 - 0x07FF   KERNEL   W       -       word ``i`` at 0x0400 + 2i (real part) and
                                           0x0401 + 2i (imaginary part, commits)
================  =======  ======  ======  =============================================

STATUS reads 0x0001 once the radar domain is out of reset and idle and no
crossing or resend is pending. At the
nominal clocks WINDOWS shows a window within five ``ring_clk`` cycles of the
``clk`` edge at which the sink takes its TLAST beat, so a read whose data
flit is sampled six or more ring cycles after that edge returns the new
count.

The STATUS bits are listed below.

=====  ===============  =====================================================
Bit    Name             Meaning
=====  ===============  =====================================================
0      IDLE             radar domain out of reset, disabled, SLOTS = 0
1      CORE_RESET       radar domain in reset
2      INPUT_OPEN       an input window is taken or discarded
3      PENDING          a crossing to the radar domain is under way, or the
                        radar domain is in reset or being sent its registers
                        again (PENDING is 1 while CORE_RESET is 1)
7:4    SLOTS            one bit per window slot in use (at most three)
8      FRAME_ERROR      sticky framing error, write 1 to clear
15:9   -                read 0
=====  ===============  =====================================================

3.3 Write outcomes
------------------

Writes to CHIRP0, CHIRP1 and KERNEL are configuration writes. They are
answered with ERROR and dropped while CTRL.ENABLE is 1 or STATUS.IDLE is 0.
Writes that must cross to the radar domain (CTRL, CHIRP1 and the odd KERNEL
addresses) are answered with RETRY and dropped while STATUS.PENDING is 1.
ERROR takes precedence over RETRY. A write of 1 to STATUS bit 8 clears the
framing error, and other STATUS bits ignore writes. CHIRP0 and the even
KERNEL addresses are held in the ring domain until the commit, and CHIRP0
reads back the held value. A KERNEL commit joins the imaginary part with the
real part written last, whatever its address, so firmware writes each pair
in turn. The node keeps a committed copy of the chirp rate for the resend
after a radar reset. OK on a
write means that the node has taken it, and the node then completes the
crossing by itself. Writes to ID and WINDOWS, reads of KERNEL and any
access outside the map are answered with ERROR.

At the nominal clocks the radar side takes a crossing write answered OK
within four ``clk`` cycles (26.7 ns) of the ring edge that takes its fourth
flit, and a kernel word reaches its bank two cycles later. STATUS.PENDING
falls at the fifth ring edge after that edge. A
crossing write whose frame starts six or more ring cycles after the frame
of the crossing write before is therefore never answered RETRY on its
account, while one that follows at the least frame spacing of five cycles
always is. After a radar reset PENDING stays 1 until the resend has ended,
at most 18 ring cycles (720 ns) after ``rst_n`` rises.

The outcome when two requests meet is listed below.

==============================================  ================================================
Requests that meet                              Outcome
==============================================  ================================================
two writes to one register                      frames are serial, the later frame wins
write needing a crossing, crossing pending      RETRY, register unchanged
write needing a crossing, resend after reset    RETRY, the resend goes first
CHIRP or KERNEL write while enabled             ERROR, nothing changes, output unchanged
kernel load and a window in flight              cannot meet, the write is refused unless idle
drain and passes on port A                      the drain keeps port A until its 64 reads
framing error set and cleared in one cycle      the set wins
two framing errors within a few ring cycles     merged into one, the sticky bit is set
window completes and WINDOWS is read            either value, the count is never torn
an event in the cycle in which a reset begins   the event can be lost
==============================================  ================================================

4. Resets at the ports
======================

A reset of one domain alone behaves as listed below. No port accepts a
transfer while the logic behind it is in reset.

=======================  ======================================================
Reset                    Behaviour
=======================  ======================================================
radar reset alone        The radar domain enters reset at the third rising
                         edge of ``clk`` after ``rst_n`` falls. Windows in
                         flight, the input window and the output FIFO are
                         lost. ``s_axis_tready``, ``m_axis_tvalid`` and
                         ``m_axis_tlast`` stay low. The ring node keeps forwarding, the registers
                         keep their values and STATUS.CORE_RESET is 1. After
                         the reset the node sends the committed CHIRP and
                         then CTRL again, and CTRL carries the committed
                         chirp rate, so a CTRL write that was under way at
                         the reset cannot start a window with the chirp rate
                         cleared. During the reset CTRL writes get RETRY and
                         configuration writes get ERROR. A crossing under way is completed
                         after the reset, which repeats at most one write of
                         the same word. The source must restart at a window
                         boundary.
ring reset alone         The ring node and registers are cleared,
                         ``ring_out_valid`` is low and ``ring_in_valid`` is
                         ignored. Frames in transit are lost. The radar domain
                         sees the engine disabled within four ``clk`` cycles
                         of the fall of ``ring_rst_n``, finishes the windows
                         in flight and takes no first beat after the
                         seventh ``clk`` edge after that fall. After the
                         reset the node takes a header only after an idle
                         cycle, so a flit in the first cycle after the
                         reset passes unanswered. Firmware loads CHIRP and
                         the kernel again before it sets ENABLE.
both                     Both of the above. The kernel banks keep their
                         contents.
=======================  ======================================================

The minimum lengths are 180 ns for ``rst_n`` and four ``ring_clk`` cycles
(160 ns) for ``ring_rst_n``, derived in section 6 of the specification.
Both ``clk`` and ``ring_clk`` must run continuously, also while either
reset is low, because the radar reset is taken synchronously, each domain
learns of the other's reset through a synchronizer, and a crossing waits on
both clocks. ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` are defined from the third ``clk`` edge after ``rst_n``
falls when ``rst_n`` meets its input budget, and from the fourth edge in
any case. ``m_axis_tdata`` is undefined until the first output beat. The cube DMA and the
detection block share the radar reset and ignore them until then. A
window taken by the input stage when the radar reset begins is lost, and if
the source continues that window after the reset, its remaining beats are
taken as a new window once the engine is enabled again.

5. Levels
=========

The pacing of ``s_axis_tready`` while a window is taken is listed below for
each level. The zero fill after an early TLAST or a disable runs inside the
engine at the same pace, and discarded beats are taken in every cycle at
both levels.

=================  ============================================================
Level              ``s_axis_tready`` within a window
=================  ============================================================
``czt_engine``     high in every cycle from the window's first beat to its
                   TLAST, one beat a cycle
``czt_engine_l4``  high in alternate cycles only, so that with the source
                   always valid the beats are taken exactly two cycles apart
=================  ============================================================

The window rate and the latency of a lone window (engine enabled and idle,
source always valid, sink always ready) are listed below, in rising edges
of ``clk`` after the edge that takes the first beat. They are given in
sections 5.5, 5.7, 9.6 and 9.7 of the specification.

=====================================  ==============  =================
Figure                                 ``czt_engine``  ``czt_engine_l4``
=====================================  ==============  =================
cycles between beats of a window       1               2
sustained cycles a window              388             772
budget, cycles a window                400             800
first ``m_axis_tvalid``                452             841
``m_axis_tlast``                       515             904
=====================================  ==============  =================

In a stream with the source always valid and the sink always ready, the
windows are taken in pairs. The first beats of a pair are taken a short
interval apart, and after the second window's last beat ``s_axis_tready``
stays low for a first beat until the next pair can start. A window's
latency then includes the passes of the other window of its pair. At the
budget rate instead, the source offers every first beat on a grid of the
budget, the first one included (in cycles 0, 400, 800 and so on at eight
lanes, every 800 cycles at four), and the window's beats back to back once
its first beat is taken. Every first beat then waits for
``s_axis_tready``, at least four cycles and, once the first windows have
passed, exactly four. The figures below come from the reference model's
window schedule and are counted in rising edges of ``clk`` as above, each
wait from the cycle in which the first beat is first offered. The rows
marked "budget rate" are for that source, the others for a source that is
always valid.

======================================================  ==============  =================
Figure                                                  ``czt_engine``  ``czt_engine_l4``
======================================================  ==============  =================
first beats of a pair, cycles apart                     132             260
first beats of a stream's first pair, cycles apart      68              132
``s_axis_tready`` low after a pair's last beat          580             1,157
first beat of one pair to that of the next              776             1,544
first beat to ``m_axis_tlast``, at most                 843             1,611
budget rate, wait of a first beat, at most              52              122
budget rate, first beat to ``m_axis_tlast``, at most    855             1,639
======================================================  ==============  =================

The first window of a stream is faster, 779 cycles from its first beat to
``m_axis_tlast`` at eight lanes and 1,483 at four.
