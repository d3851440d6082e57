=====================================================
Pontevedra-CZT chirp-Z zoom engine: specification
=====================================================

1. Design
=========

The engine ``czt_engine`` computes a 256-bin chirp-Z zoom spectrum of each
256-sample slow-time window of an automotive radar. Each window is
premultiplied by a quadratic-phase chirp, zero-padded to 512 points,
transformed by a forward 512-point FFT, multiplied by a stored
frequency-domain kernel, transformed back by an inverse FFT and multiplied
by the post-chirp. Each transform is three radix-8 passes on one shared
butterfly pipeline, so a window takes six passes.

The block is one flat level in IHP SG13G2, clocked at 150 MHz by the radar
clock ``clk``. Its register ring node runs on the asynchronous 25 MHz
``ring_clk``. It holds eight two-port working banks and four single-port
kernel banks. Samples arrive over a 128-bit AXI4-Stream slave from the cube
DMA and bins leave over a 128-bit AXI4-Stream master to the detection block.
The ports, registers and their behaviour are given in the interface
specification (*Pontevedra-CZT interface specification*). A bit-exact Python
reference model fixes every choice that this document leaves open.

The sizing parameter ``LANES`` is the number of points that the pipeline
reads and writes per cycle. It is set at 8 in ``czt_engine``, the planned
value, which sustains one window per 400 cycles or better, and the RTL of
that level stops at elaboration for any other value. The derivative
``czt_engine_l4`` of section 9 has four lanes.

The units are listed below.

============================  ==================================================
Unit                          Role
============================  ==================================================
input stage                   AXI4-Stream slave, skid buffer, window framing
chirp generator               premultiplier phase of four samples per beat
premultiplier                 four complex products with quarter-wave lookups
read crossbar                 8x8 bank-to-lane rotation with wire stages
butterfly                     radix-8 DFT of eight points, one-eighth scaling
lane coefficient unit         twiddle, kernel word or post-chirp for one lane
output multiplier             complex product with rounding and saturation
write crossbar                8x8 lane-to-bank rotation
bank scheduler                pass scheduler and bank address generator
output reorder                drain in natural bin order, FIFO, stream master
ring node                     register ring node, register file, crossings
============================  ==================================================

2. Number formats and arithmetic
================================

2.1 Formats
-----------

Data, kernel words and coefficients are complex Q1.15. A complex word is 32
bits, with the real part in bits 15:0 and the imaginary part in bits 31:16,
both two's complement. Phases are 32-bit unsigned fractions of a turn, and
every phase sum is taken modulo 2^32.

2.2 Rounding and saturation
---------------------------

Every rounding in the engine is round half up: ``rnd(v, s) = (v + 2^(s-1)) >> s``
with an arithmetic shift. ``sat(v)`` limits a result to the range -32768 to
32767. Each real component is rounded and saturated once, after its exact
sum.

2.3 Quarter-wave table
----------------------

The coefficient of a phase ``p`` is ``E(p) = cos(2 pi p / 2^32) + j sin(2 pi p / 2^32)``,
taken from a table of 257 values ``T[i] = floor(32767 sin(pi i / 512) + 0.5)``
for ``i`` = 0 to 256. The quadrant ``q`` is ``p[31:30]`` and the index ``i``
is ``p[29:22]``. The lower 22 bits of the phase are not used.

The table below gives the cosine and sine for each quadrant.

========  ==============  ==============
``q``     cosine          sine
========  ==============  ==============
0         ``T[256-i]``    ``T[i]``
1         ``-T[i]``       ``T[256-i]``
2         ``-T[256-i]``   ``-T[i]``
3         ``T[i]``        ``-T[256-i]``
========  ==============  ==============

2.4 Complex product
-------------------

The product of ``a + jb`` and a coefficient ``c + jd`` is
``sat(rnd(ac - bd, 15)) + j sat(rnd(ad + bc, 15))``, with both sums exact.
The premultiplier and the output multipliers use this product.

2.5 Radix-8 butterfly
---------------------

A butterfly takes eight points ``x[0]`` to ``x[7]`` and a direction, forward
or inverse. Its outputs are

``Y[k] = sat(rnd(S[k], 19))``, with ``S[k] = sum over n of x[n] w(n k mod 8)``,

computed exactly for each real component. The weights ``w(m)`` are integers
at a scale of 2^16. Even multiples of 45 degrees are exact, and odd multiples
use the constant ``K = 46341``.

The weights are listed below for the forward direction. The inverse
direction uses the complex conjugates.

=====  ==================  =====  ==================
m      ``w(m)``            m      ``w(m)``
=====  ==================  =====  ==================
0      ``65536``           4      ``-65536``
1      ``K - jK``          5      ``-K + jK``
2      ``-65536 j``        6      ``65536 j``
3      ``-K - jK``         7      ``K + jK``
=====  ==================  =====  ==================

The shift by 19 removes the scale of 2^16 and divides by eight, so every
pass scales by one eighth with one rounding. The hardware may split the sum
in any way (for example a radix-2 first level followed by the two rotated
odd terms) as long as the exact sum is the same.

2.6 Register bits that are never read
-------------------------------------

Stage 2 of the butterfly holds each component of an odd output as a sum row
and a carry row of 36 bits (``bf_s2_odd_sum``, ``bf_s2_odd_carry``), whose
sum is ``S[k] + 2^18``. Stage 3 adds the two rows and keeps bits 35:19. The
carry row is zero in bits 5:0 and is stored from bit 6 up. Bits 18:6 of the
sum row are kept, because the carry row varies there and their carries can
reach bit 19.

Stage 1 of each complex multiplier holds the radix-4 Booth partial products
of both real products, with the rounding constant ``2^14``, reduced from 17
rows to 8 in ``mul_s1_real`` and ``mul_s1_imag`` (155 bits each). Bit 0 of
each stored word is bit 0 of the first row. Stage 2 reduces the eight rows
to two and adds their bits 18:0, and bits 14:0 of that sum are dropped by
the shift by 15. Bit 0 of every other row is fixed at 0, so no adder of stage 2
takes a carry out of bit 0. Bits 1 to 14 of the first two rows both vary,
so their carries can reach bit 15 and they are kept.

The register bits that the RTL holds and the synthesized netlist lacks are
listed below, with the reason why no logic reads them.

==============  ==============================  ====  =====  ====================================
Unit            Registers                       Bits  Count  Reason
==============  ==============================  ====  =====  ====================================
butterfly       ``bf_s2_odd_sum``, 8 rows       5:0   48     The carry row is zero in bits 5:0,
                                                             so the add takes no carry from them
                                                             and they reach only bits 5:0 of the
                                                             total, which the shift by 19 drops.
multipliers     ``mul_s1_real`` and             0     24     Bit 0 of the first row is the only
                ``mul_s1_imag`` of the 8                     bit 0 that varies and the others are
                output multipliers and the 4                 0, so no adder takes a carry from
                premultiplier products                       it. It reaches only bit 0 of the
                                                             low sum, which the shift by 15
                                                             drops.
chirp           ``phase_valid`` of the chirp    all   5      The product valid that they delay is
generator,      generator and ``valid_delay``                read only by the assertion that the
premultiplier   of the premultiplier                         product stands in for the read
                                                             capture of F1.
bank scheduler  ``history_*``, ``written_*``,   all   209    They follow each butterfly and drain
                ``drained`` and                              read for the assertions on the bank
                ``drain_pin_*``                              pins, the write-back order and read
                                                             after write, and nothing else reads
                                                             them.
==============  ==============================  ====  =====  ====================================

Synthesis removes these 286 bits, which were counted by comparing the
flip-flops of the elaborated RTL (13,165 bits) with those of the
synthesized netlist (12,879 bits). No result depends on them. The RTL keeps
the arithmetic bits so that each stored row holds every bit that varies with
the operands, and it keeps the check registers for its assertions, which
take effect in simulation only.

3. Transform
============

3.1 Digits and locations
------------------------

A window occupies 512 locations ``m = 64 d2 + 8 d1 + d0`` with octal digits
``d2``, ``d1`` and ``d0``. Every pass works in place on one digit position.
Its butterfly index ``b`` (0 to 63) is formed by the other two digits, the
higher one as ``b div 8``. Lane ``l`` (0 to 7) is the value of the pass's own
digit, both for the point that it reads and for the result that it writes.
The location of lane ``l`` in butterfly ``b`` is therefore:

=====================  ====================  ===================================
Pass                   Digit position        Location of lane ``l``
=====================  ====================  ===================================
F1, I3                 ``d2``                ``64 l + b``
F2, I2                 ``d1``                ``64 (b div 8) + 8 l + (b mod 8)``
F3, I1                 ``d0``                ``8 b + l``
=====================  ====================  ===================================

3.2 Pass sequence
-----------------

The window takes six passes in this order. The forward passes F1 to F3 use
the forward butterfly and the inverse passes I1 to I3 the inverse one.
Every lane's butterfly result is multiplied by the coefficient listed below
(section 2.4), including lanes whose coefficient is 1, which becomes
``T[256] = 32767``.

=====  =====================================================
Pass   Coefficient of lane ``l`` in butterfly ``b``
=====  =====================================================
F1     ``E(tf(l b))``
F2     ``E(tf(8 l (b mod 8)))``
F3     kernel word ``8 b + l``
I1     ``E(ti(8 (b mod 8) l))``
I2     ``E(ti((b div 8) (8 l + (b mod 8))))``
I3     ``E(C (64 l + b)^2)``, the post-chirp, in lanes 0 to 3,
       and ``E(0)`` in lanes 4 to 7
=====  =====================================================

The twiddle phases are ``tf(t) = -t 2^23`` and ``ti(t) = t 2^23``, modulo
2^32, so that ``E(tf(t))`` is ``exp(-2 pi j t / 512)`` on the table's grid.
``C`` is the 32-bit chirp rate register. The forward transform is therefore
decimation in frequency and leaves the spectrum in digit-reversed order
(location ``64 a + 8 b + c`` holds frequency ``a + 8 b + 64 c``), where the
kernel word of the same location is applied. The inverse transform is
decimation in time on that order, with the twiddles moved to the outputs of
the pass before, and it leaves the result in natural order. Bin ``k`` of the
window (0 to 255) is location ``k`` after I3. I3 leaves out its writes of
locations 256 to 511, which lanes 4 to 7 compute (section 6.6), so those
lanes have no post-chirp and take the coefficient of the twiddle exponent 0
in I3.

3.3 Premultiplier and first pass
--------------------------------

Sample ``n`` of the window (0 to 255) is multiplied by ``E(C n^2 - theta n)``,
where ``theta`` is the window's 32-bit zoom-start phase taken from TUSER on
its first beat. Input beat ``j`` (0 to 63) carries samples ``j``, ``j + 64``,
``j + 128`` and ``j + 192``, which are the four non-zero points of F1
butterfly ``b = j`` in lanes 0 to 3. Lanes 4 to 7 of every F1 butterfly are
zero, which is the zero padding. Samples after an early TLAST are zero.

3.4 Kernel and zoom
-------------------

The kernel is loaded by firmware in location order, so that word ``i`` is
applied at location ``i`` in F3. With the kernel ``H[f] = G sum over m of
h[m] exp(-2 pi j f m / 512)`` for ``h[m] = E(-C d^2)``, ``d = m`` for ``m``
below 256 and ``d = m - 512`` otherwise, stored as word ``64 a + 8 b + c`` for
frequency ``f = a + 8 b + 64 c``, bin ``k`` approximates
``G 2^-9 sum over n of x[n] exp(2 pi j n (2 C k - theta) / 2^32)``, with the
samples and bins in the same integer units and ``G`` applied to the kernel
as a Q1.15 value. The
zoom therefore starts at ``theta`` and steps by ``-2 C`` turns per bin, and
the firmware chooses the gain ``G`` so that the kernel fills its range
without saturation. The reference model holds this kernel computation.

4. Memories
===========

4.1 Working banks
-----------------

Eight two-port banks ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97
um) hold 64 words of each of four window slots. Port A reads and port B
writes. Location ``m = 64 d2 + 8 d1 + d0`` of the window in slot ``s`` is
held in bank ``(d2 + d1 + d0) mod 8`` at word address ``64 s + 8 d2 + d1``.

The eight points of a butterfly differ in one digit, so they lie in eight
different banks, and lane ``l`` of butterfly ``b`` is in bank
``(l + r) mod 8`` with the rotation ``r = (b div 8 + b mod 8) mod 8`` in every
pass. Four consecutive bins differ in ``d0`` alone, so they lie in four
different banks. The crossbars therefore see only rotations, and no two
accesses meet on one port of one bank in one cycle.

4.2 Kernel banks
----------------

Four single-port banks ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36
um) hold the 512 kernel words. Word ``i`` is held in bank ``(i mod 8) div 2``,
row ``i div 8``, in bits 31:0 of the row for even ``i`` and bits 63:32 for
odd ``i``. In F3 butterfly ``b`` reads row ``b`` of all four banks, and bank
``k`` feeds lanes ``2k`` and ``2k + 1``. The kernel banks are written only
while the engine is disabled and idle, using the bit mask to write one half
of a row.

4.3 Macro pins and timing
-------------------------

Enables, write enables and addresses are active-high registers at the
macro pins. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied
inactive inside the wrappers. Read data leave the macro 5.15 to 5.43 ns
after the clock at the slow corner, so read data are captured in flip-flops
straight at ``A_DOUT`` with no logic between. The macro inputs need 0.85 to
1.0 ns of hold at the slow corner, which the clock tree and delay cells
provide. Neither reset clears a memory.

5. Pipeline and schedule
========================

5.1 Fixed latency
-----------------

The butterfly latency ``L`` is 12 cycles in every pass. Cycle 0 of a
butterfly is the cycle in which its read address is at the port A pins, and
cycle ``L`` the cycle in which its write address and data are at the port B
pins. The word is written at the end of cycle ``L`` and can be read by an
address presented in cycle ``L + 1``. Assertions in the RTL check the
write-back at exactly ``L`` cycles for every butterfly.

The registers of the data path are listed below by the cycle in which each
launches.

======  ============================================================
Cycle   Register and the logic ahead of it
======  ============================================================
0       read address and enable at the bank
2       read capture at ``A_DOUT`` (memory access in cycle 1)
3       bank-to-centre wire stage, with the premultiplier select
4       read crossbar rotation, in lane order
5       butterfly stage 1 (``bf_s1``)
6       butterfly stage 2 (``bf_s2``)
7       butterfly stage 3 (``bf_s3``), rounded and saturated result
8       multiplier stage 1 (``mul_s1``)
9       multiplier stage 2 (``mul_s2``)
10      multiplier stage 3 (``mul_s3``), rounded and saturated product
11      write crossbar rotation, in bank order
12      write address, data and enable at the bank
======  ============================================================

The stage-balance target applies to the six butterfly and multiplier stages,
those that end in ``bf_s1`` to ``mul_s3``. Their worst setup slacks must lie
within 15% of the period (1.0 ns) of each other. The crossbar and wire
stages are units of their own and are outside the set.

5.2 Coefficient pipeline
------------------------

The coefficient of each lane is registered in a select register that
launches in cycle 7, beside ``bf_s3``, and enters ``mul_s1`` with the
butterfly result. The kernel banks are read with their address at the pins
in cycle 3, captured at ``A_DOUT`` in cycle 5 and carried by a wire stage in
cycle 6. Twiddle phases, and the post-chirp phases of lanes 0 to 3, are
formed ahead of the data and looked up in the quarter-wave table by cycle 6.

5.3 Premultiplier
-----------------

An input beat taken in cycle ``h`` is held in the input register from cycle
``h + 1``, with its TUSER. The phase register of its four samples launches
in ``h + 2``, the quarter-wave lookup register in ``h + 3`` and the three
product stages in ``h + 4`` to ``h + 6``. The product register takes the
place of the read capture of F1 butterfly ``j``, whose cycle 0 is therefore
``h + 4``. The chirp generator forms the phases by second-order
accumulation. Sample ``n = j + 64 i`` of beat ``j`` in lane ``i`` has the phase
``C n^2 - theta n``, which advances by ``C (2 n + 1) - theta`` from one beat
to the next, and that step advances by ``2 C``. The first beat of a window
starts lane ``i`` at ``4096 C i^2 - 64 theta i`` with the step
``C (128 i + 1) - theta``.

5.4 Pass order
--------------

Each pass issues its 64 butterflies in the order ``b = 0`` to 63. Passes F2
to I3 issue one butterfly per cycle without a gap. F1 issues butterfly ``j``
four cycles after input beat ``j`` is taken, so its gaps follow the
source's. After an early TLAST the rest of F1 issues at one butterfly per
cycle with zero data. The order of I3 lets the drain follow read after
write (section 5.6).

One pass issues at a time, and a pass may begin in the cycle after the last
issue of the one before. A pass of a window begins no earlier than ``L + 1``
cycles after the last issue of that window's previous pass, so a lone
window waits 12 idle cycles between its passes.

5.5 Scheduling windows
----------------------

A window is in flight from the first issue of its F1 to the last issue of
its I3. At most two windows are in flight. In every cycle in which no pass is
issuing and no F1 is under way, the scheduler chooses the next pass by these
rules, in order:

1. A pass that reads port A (F2 to I3) waits while a drain has reads left.
   A pass that waits for a drain begins no earlier than the second cycle
   after the drain's last read.
2. If a window in flight other than the one that issued the last pass is
   ready, it runs next, so two windows alternate pass by pass.
3. Otherwise, a new window starts if the engine is enabled, fewer than two
   windows are in flight, a window slot is free and a first beat is offered.
4. Otherwise, the oldest ready window runs.

The cycles of these rules are those of the bank pins. The scheduler
chooses three cycles ahead of the bank pins and sees ``s_axis_tvalid``
through a register, so rule 3 counts a first beat as offered from the
fourth cycle after it is first offered. An idle engine takes a first beat
four cycles after its offer. Rule 3 sees the enable three cycles ahead of
the pins as well, so a first beat chosen while the engine was enabled is
taken up to three cycles after the radar domain stops seeing the enable
(interface specification, section 2.1).

A window is ready when its previous pass ended at least ``L + 1`` cycles
before. A new window is chosen in the cycle in which its first beat is
taken, and its F1 issues from four cycles later, so the issue cycles in
between stay empty. ``s_axis_tready`` is high for a first beat only in a
cycle in which rule 3 can choose a new window.

Two windows that start close together run their passes one pass apart,
and the next pair starts beside the drains of the pair before. Six passes of
64 cycles take 384 cycles of each window's share, and each switch to a new
F1 costs four cycles for the premultiplier, so the sustained rate is 388
cycles per window, within the 400-cycle budget. Output windows therefore
leave in pairs, 132 and 644 cycles apart, and a rate is measured over an
even number of TLAST intervals. A new window takes the free slot with the
lowest index. A slot is free again for a window whose first beat is taken
from the third cycle after the last read of its drain. At most three slots
are in use (two windows in flight and one draining), and the fourth is
spare. Windows leave in the order in which they arrived.

5.6 Drain and output
--------------------

The drain of a window reads its 256 bins in natural order, four per beat
(bins ``4 t`` to ``4 t + 3`` in beat ``t``), on port A of four banks. It may
start in the cycle after the last issue of the window's I3. Because I3
issues ``b`` in natural order, every bin that beat ``t`` reads was written
at least one cycle before, for every ``t``. RTL assertions check read after
write on every bank word.

Drain reads are issued against the credits of an output FIFO of six beats,
which holds the read round trip of four cycles plus two beats. A drain read
issued in cycle ``d`` reaches the output register in cycle ``d + 4`` when
the FIFO is empty. A beat taken by the sink in cycle ``t`` frees its credit
for a drain read in cycle ``t + 2``, so six credits keep the drain at one
beat a cycle while the sink is ready. Port A stays with the drain until all
64 reads of the window are issued, and the next pass that needs port A waits
if a stalled sink delays them.

5.7 Window latency
------------------

For a lone window (engine enabled and idle, 64 beats offered back to back,
sink ready) whose first beat is taken in cycle ``h``, F1 issues in cycles
``h + 4`` to ``h + 67``, each later pass 76 cycles after the one before, and
I3 ends its issue in cycle ``h + 447``. The drain reads from cycle
``h + 448``, the first output beat is valid in cycle ``h + 452`` and the last,
with TLAST, in cycle ``h + 515``. Counted in rising edges of ``clk``,
``m_axis_tvalid`` is first sampled high at the 452nd edge after the edge that
takes the first beat. The testbench checks these cycles exactly.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are listed below with their SDC names.

=============  =====  ======================  ===========
Clock          Port   Functional period       Shift period
=============  =====  ======================  ===========
``clk``        clk    6.667 ns (150 MHz)      40 ns
``ring_clk``   ring   40 ns, asynchronous     40 ns
=============  =====  ======================  ===========

Both clocks run continuously. A crossing (section 6.4) waits on both, and
each domain learns of the other's reset only through a synchronizer on its
own clock, so neither clock may stop, also while either reset is low.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``. A gate is enabled while its domain's reset is asserted, so that
the synchronous reset reaches every register. The gated groups are given in
section 6.6.

6.2 Radar reset
---------------

``rst_n`` enters a two-stage synchronizer in the ``clk`` domain whose
stages have no reset, so the radar reset is asserted and released
synchronously. Every register of the radar domain is reset synchronously by
the synchronizer output, which keeps reset edges away from the macros'
setup and hold windows and keeps the kernel banks intact. The domain enters
reset at the third rising edge of ``clk`` after ``rst_n`` falls and leaves it
at the third rising edge after ``rst_n`` rises. In shift mode ``scan_mode``
selects ``rst_n`` in place of the synchronizer output.

The minimum length of a radar reset is 180 ns. The synchronizer needs three
``clk`` cycles (20 ns) to enter reset, and the ring domain must then see the
core in reset in two consecutive ``ring_clk`` edges through its own
two-stage synchronizer, which four ``ring_clk`` cycles (160 ns) ensure.
Both minimum lengths assume that both clocks run.

6.3 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the ``ring_clk`` domain, which ``scan_mode`` bypasses as for
the radar reset. The ring domain holds no macro. The
minimum length of a ring reset is four ``ring_clk`` cycles (160 ns): two for
the synchronizer, and two more so that the radar domain has seen the ring
in reset through its own synchronizer before the release.

6.4 Crossings
-------------

Writes cross from the ring domain to the radar domain by a four-phase
request and acknowledge handshake with two-stage synchronizers. The held
address and data registers have no reset. Status crosses from the radar
domain as levels, each bit with its own meaning and synchronizer, and
events (a completed window, a framing error) cross as toggles. A toggle
changes at most once in 24 ``clk`` cycles, and events that come closer are
merged, which only a sticky error bit sees. Either reset clears the toggles
of its own domain. Each toggle therefore passes one more ring register than
the core-in-reset level, and the ring side counts no event while it sees the
radar domain in reset, for three ring cycles after that, and for three ring
cycles after a ring reset. No spurious event is counted. An event less than
two ``ring_clk`` cycles before ``rst_n`` falls can be lost, and one two or
more ring cycles before it never is. A ring reset clears WINDOWS and the
sticky bit itself.

A write taken by the ring side loads three held registers without reset
(the kind, the index and 32 bits of data) and raises the request. The radar
side sees the request through two stages, performs the write (the enable
level, the chirp rate, or one ``kernel_write`` pulse with its index and
data) and raises the acknowledge. The ring side drops the request when it
sees the acknowledge, and stays busy until it has seen the acknowledge fall,
also after a ring reset has cleared the request. The held registers change
only when a request rises and are read two or more ``clk`` cycles later, so
their paths are bounded by a maximum delay of one ``clk`` period.

After a radar reset the node sends its committed chirp rate and then the
enable again, and STATUS.PENDING stays 1 until both have crossed. A CTRL
crossing also carries the committed chirp rate, and the radar side takes it
when its reset has cleared the chirp rate since the last CHIRP or CTRL
write. A CTRL request raised before the reset can therefore finish ahead of
the resent chirp rate without starting a window on a cleared chirp rate.
The radar side keeps ``core_enable`` low while it sees the ring in reset, and
the enable returns only when CTRL is written again. The behaviour of each
reset at the ports is given in the interface specification.

6.5 Modes
---------

Mode ``func`` has ``scan_mode`` and ``scan_en`` at 0. Mode ``shift`` has
``scan_mode`` at 1 and both clocks at the 25 MHz test clock, and leaves
``scan_en`` free, so that it covers the shift paths, the capture paths and
the switch of ``scan_en`` between them. The design has full scan: every flip-flop is replaced by its scan
twin after the floorplan, in 16 chains in the ``clk`` domain and one in the
``ring_clk`` domain, none of which ends on the first stage of a
synchronizer.

6.6 Clock gating
----------------

Most registers of the radar domain hold their value between accesses, so
they are clocked through gates on ``clk``. The gated groups are listed below
with the number of gates, the flip-flops of the synthesized netlist behind
each gate and the edges that a gate must pass. A gate is shut while its
group is idle.

======================  =====  ===================  =====  ==========================================
Gate                    Count  Registers            Flops  Edges passed
======================  =====  ===================  =====  ==========================================
``u_datapath_gate``     1      read crossbar,       5,242  while a butterfly is in cycles 2 to 10
                               butterfly, output
                               multipliers, write
                               crossbar
``u_premult_gate``      1      premultiplier        2,412  from ``h + 1`` to ``h + 6`` of each beat
                                                           taken in cycle ``h``, and one after a
                                                           chirp rate change
``u_port_a_gate``       8      port A enable,       41     the edges that start cycles 0, 1 and 2
                               address and read            of each read at the pins (load, return
                               capture                     of the enable, read capture)
``u_port_b_gate``       8      port B enable,       41     the edges that start cycles ``L`` and
                               address and data            ``L + 1`` of each write (load, return of
                                                           the enable)
``u_interface_gate``    4      kernel bank pin      201    the edge that loads a read or write at
                               registers and read          the pins and the two after it
                               capture
``u_reorder_gate``      1      output reorder, all  955    from the end of the cycle in which a
                               registers                   drain starts to the edge after its last
                                                           beat is taken
``u_kernel_word_gate``  1      kernel word wire     256    the edge that starts cycle 6 of each F3
                               stage of the eight          butterfly
                               lanes
``u_rate_gate``         4      chirp rate copy      32     the edge after each chirp rate taken at
                               (``rate``) of the           the crossing
                               coefficient units
                               of lanes 0 to 3
``u_chirp_gate``        4      post-chirp           64     the edge that starts cycle 1 of each I3
                               accumulators                butterfly
                               (``chirp_phase``,
                               ``chirp_step``) of
                               lanes 0 to 3
``u_input_gate``        1      input register and   200    the edges that end a cycle with
                               chirp rate copy             ``s_axis_tready`` or the fill high and
                               (``chirp_seen``) of         the edge after each, and the edge after
                               the input stage             each chirp rate taken at the crossing
======================  =====  ===================  =====  ==========================================

Each bank gate is instantiated in its bank's module and placed beside the
bank, and the rate and chirp gates of each of lanes 0 to 3 in its
coefficient unit.
The macros stay on ``clk`` ahead of the gates, and only their pin and
capture registers are gated. The ring node, its synchronizers and the radar
side of the crossings also stay on the free-running clocks, because a gate
on the radar side would stop its request synchronizer and no write could
then open it. These, the scheduler, the framing and activity registers of
the input stage, the lookup pipeline of the coefficient units and the enable
registers below make up the 1,758 flip-flops of ``clk`` that have no gate,
beside the 212 of ``ring_clk``.

The lookup pipeline of each coefficient unit (``twiddle_exponent``,
``index_delay``, ``lookup_word``, ``coef_word`` and the pass selects, 120
flip-flops in each of lanes 0 to 3 and 119 in each of lanes 4 to 7, which
have no post-chirp select) loads for every butterfly in its cycles 0 to 7,
so in sustained operation it works in about as many cycles as the data
path, whose gate passes 98% of the edges. A gate there would save about 2% of its clock
power, less than the gate and its enable register cost, so it has none at
eight lanes. The derivative gates them in F3, whose coefficients come from
the kernel, and in I3 for the units of lanes 4 to 7 (section 9.16).

The data path and premultiplier gates take their enables from logic in the
same cycle. Each of the other gates has an enable register in its own
module, loaded one cycle ahead of the edges that it opens, so that the gated
clock's insertion delay does not shorten the path into the gate. Its input is
formed from the access of the next cycle, which the scheduler, the output
reorder and the radar side of the crossings give one cycle before the pin
registers' own enables, and it is held by the accesses under way. The inputs
are listed below.

============================  ========================================  ====================================
Enable register               Access of the next cycle                  Held by
============================  ========================================  ====================================
``port_a_clock_enable``       a read of F2 to I3 (issue register), or   the read enable at the bank and at
                              a drain read that may issue for the       the port A pins
                              bank (drain active or starting)
``port_b_clock_enable``       a write (pipeline cycle 10)               the write enable at the bank
``interface_clock_enable``    an F3 kernel read (pipeline cycle 1),     the read and write enables at the
                              or a kernel write taken from the ring     bank and the enable at the pins
                              crossing, which opens all four banks
                              (in the ECO'd layout of section 8.2
                              only the bank that it writes)
``reorder_clock_enable``      a drain starting (I3's last issue)        a drain starting or active, and a
                                                                        beat issued but not yet taken
``kernel_word_clock_enable``  an F3 butterfly in pipeline cycle 4       none
``rate_clock_enable``         a chirp rate taken at the crossing        none
``chirp_clock_enable``        an I3 butterfly in pipeline cycle -1      none
``input_clock_enable``        a window accepted by the scheduler, or a  ``s_axis_tready``, the open window,
                              chirp rate taken at the crossing          the discard state and the fill
============================  ========================================  ====================================

The chirp rate at the coefficient units and the input stage changes only
at the edge after the radar side takes a CHIRP crossing, or the first CTRL
crossing after a radar reset, which restores the committed rate
(section 6.4), and the radar side gives that take one cycle ahead. The
configuration writes are refused while CTRL.ENABLE is 1 or STATUS.IDLE is 0,
but that rule is applied in the ring domain, and the radar side can still
take a chirp rate while ``core_enable`` is high. A CTRL request that sets
ENABLE and was raised before a radar reset can be taken after it, with the
committed rate, and the resent CHIRP then crosses with the engine enabled
and writes that rate again. The rate gates are
therefore opened by every take, not by the enable being low, and each copy
loads at the edge at which a free-running copy would change. During a radar
reset the gates are open and the copies follow the cleared rate.

The input register loads a beat only in a cycle in which ``s_axis_tready``
is high, and a fill word only while the fill runs. The next values of both
follow from the open window, the discard state, the fill, TREADY itself and
the scheduler's window accept, so the input gate's enable is formed from
these registers and ``s_axis_tvalid`` does not reach it. A source that
leaves TREADY high without offering a beat keeps the gate open.

A lone window, or the last window before a disable, drains with no pass
running, so the drain reads open their banks' port A gates themselves. The
drain's next read is taken without ``m_axis_tready``, so that no input port
drives a gate's enable. While the sink stalls, the four banks of the waiting
beat and the output reorder therefore stay clocked, and each beat in the
FIFO or the stream register holds a credit until it is taken, so TLAST
always leaves with its gate open.

A register behind a closed gate keeps its value. The pin registers, read
captures and kernel words are read only in the cycles in which their own
access uses them, ``m_axis_tdata`` and ``m_axis_tlast`` load only for a
beat, the post-chirp accumulators load only on an I3 issue, the input
register loads only in the cycles that its gate passes, and the rate copies
hold the chirp rate from the edge after each change. Every port therefore
shows the same value in every cycle as with a free-running clock.

Every memory access is used but one. Lanes 4 to 7 of I3 write locations 256
to 511, which no drain reads and the slot's next F1 writes again, so their
port B enables stay low and I3 writes four of the eight banks in each cycle.
A window therefore makes 2,816 port B writes where it made 3,072. Port A
reads only for a butterfly of F2 to I3 or for the four banks of a drain
beat, the kernel banks are enabled only for F3 reads and kernel writes, and
every enable falls in the cycle after its last access.

The gates pass the share of ``clk`` edges below. The first column is
measured by the activity bench over the whole workload run of the
testbench, kernel load included, and the second by sign-off's power check
over its power window, which is sustained operation from the first output
TLAST to the TLAST two windows before the last. The working bank gates save
little in sustained operation, because passes and drains use port A in 384
of every 388 cycles and port B nearly as often, and they save most while
the engine is idle.

=======================  ============  ===================
Gate                     Workload run  Sustained operation
=======================  ============  ===================
data path                98%           100.0%
premultiplier            17%           18.5%
working bank, port A     97%           99.2 to 99.5%
working bank, port B     92%           92.8 to 93.0%
kernel bank interface    16%           16.4%
output reorder           18%           19.0%
kernel word              16%           16.2%
chirp rate copy          0%            0.0%
post-chirp accumulator   16%           17.2%
input register           16%           17.4%
=======================  ============  ===================

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:1 rectangle, wide east to west, between the cube memory
on the north and the detection and angle block on the south. Its size
follows the starting utilization of 62%, counted as the area of the cells
with scan flip-flops in place plus the macro area, over the core area. The
macros take 8 x 0.0963 + 4 x 0.0505 = 0.972 mm2. The cell area is that of
the synthesized netlist without its buffers, which placement's repair
replaces, and the floorplan script derives the core from it.

7.2 Placement
-------------

The working banks form a north row (B0 to B3, orientation R0) and a south
row (B4 to B7, orientation MX), with their pin edges facing the core and a
channel at the centre of each row. The input pins enter through the north
channel over the premultiplier, and the output pins leave through the south
channel under the output reorder. The butterfly, crossbars, multipliers and
scheduler form the data path in the middle band. Kernel banks K0 (R0) and K1
(MX) stand at the west end of the middle band with their pin edges facing a
shared channel, and feed lanes 0 to 3. K2 and K3 stand the same way at the
east end for lanes 4 to 7. The ring node, reset synchronizers and scan ports
sit at the west edge. No SRAM is rotated, because their Metal2 signal pins
need vertical access.

7.3 Power and routing
---------------------

The grid has Metal1 rails and TopMetal1 straps running north to south over
the core and the SRAMs, with Metal5 straps in a macro grid picking up each
SRAM's Metal4 supply pins. The block's supply pins are on TopMetal1.
Signals route on Metal2 to TopMetal1. TopMetal2 is left to the chip.

7.4 Spare cells
---------------

The layout is the base for metal-only changes after tape-out, so it holds
clusters of spare kit cells that an ECO can wire without a new base mask.
The cells of a cluster and their areas (um2) are listed below. Every input
is tied low by the cluster's own tie cells, at most eight pins a tie, so
the flip-flop is held in reset with its clock low and every output is
constant. The outputs are left open. The cells carry the instance prefix
``spare_``, by which the flow and the project's checks find them, and the
flip-flop stays off the scan chains and the clock tree.

=========  ========================  ======  =====================================
Cell       Master                    um2     Use in an ECO
=========  ========================  ======  =====================================
inv_a, b   ``sg13g2_inv_1``          5.44    inversion
nand2      ``sg13g2_nand2_1``        7.26    two-input logic
nor2       ``sg13g2_nor2_1``         7.26    two-input logic
a21oi      ``sg13g2_a21oi_1``        9.07    AND-OR-invert
o21ai      ``sg13g2_o21ai_1``        9.07    OR-AND-invert
mux2       ``sg13g2_mux2_1``         18.14   select
buf4       ``sg13g2_buf_4``          14.52   a local net
delay      ``sg13g2_dlygate4sd3_1``  16.33   hold
diode      ``sg13g2_antennanp``      5.44    antenna
flop       ``sg13g2_sdfrbpq_1``      63.50   a register with asynchronous reset
tie0 to 2  ``sg13g2_tielo``          21.77   ties of the 23 inputs
=========  ========================  ======  =====================================

A cluster takes 183.3 um2 in two abutting rows 24.5 um long. The spares
stage places the clusters before global placement, fixed, so that
placement flows round them:

1. One cluster stands at the centre of each SRAM's interface band, as a
   member of the band's group, beside the bank's clock gates. Only a
   bank's own cells may stand in its band.
2. A staggered grid covers the core. Its rows are 95 um apart with points
   190 um apart along a row, and every other row is shifted by half of
   that, so that every point of the core lies within 95 um of a grid
   point, counted along x and y. A point on a macro or a blockage moves to
   the nearest free place within 95 um, in a band as a member of the
   band's group or outside every band. It is dropped where no place is
   left or another cluster stands within 47.5 um.
3. The route from a cell to a cluster cannot cross an SRAM. The stage
   measures it on squares of 4 um from every cluster round the macros and
   their halos, and adds a cluster at the farthest row place while any lies
   over 96 um away.

The kernel bands fill the channel between each pair of kernel banks, so
no cluster outside a band can serve them. Their grid points stand in the
bands, and the plan's single cluster for each band would leave the band
ends about 450 um from a cluster. The floorplan counts one cluster for
each grid pitch of the core and one for each band, and sizes the outline
with them at the starting utilization of 62%.

The project's spare-distance check measures the route from every logic
cell of the placed layout to its nearest reachable cluster. It fails above
100 um, where a cell reaches no cluster, and on a layout that it cannot
read whole. A route runs round every SRAM and its halo, and only the cells
that stand in a band may enter the band. A band holds its bank's interface
registers, whose wires cross the halo to the SRAM's pin edge, and a wire
from outside would have to compete with them there. A cell in a band
therefore reaches the clusters of its own band inside it and the clusters
outside the bands across an open edge, and a cell outside the bands is
measured to the clusters outside the bands alone. The two kernel bands of a
channel count as two bands. A cell or cluster belongs to the band in which
its centre lies. The check measures from the centre of a cluster on
squares of 4 um, so a given spare cell of the cluster may lie up to 12 um
farther, and the squares add up to 8 um at the two ends.

The clusters of the eight-lane base are those of release 1.3, which were
placed while a cluster in a band counted for every cell near it. That
layout stays as released and misses the limit under this measure: 2,332
logic cells of the routed base and of the ECO'd layout lie over 100 um
from a reachable cluster (2,114 at placement), the worst 172.0 um. The
miss stands in ``signoff/pending`` and in the release notes, and the
checks of both layouts require exactly those figures.

7.5 Clock gates in the tree
---------------------------

The tree builder taps each clock gate into the trunk at the level whose
arrival suits the gate's own branch, however far that trunk net runs from
the gate. After the tree, every gate whose clock net also drives tree
buffers gets a leaf buffer of its own beside it, and more buffers stand
along the way to its trunk tap where that lies over 400 um off. No gate
then hangs on a trunk net. ``make clock_arrivals`` reports each gate
pin's clock slew at each corner and fails above 150 ps at the typical
corner, the figure that sign-off allows at register clock pins.

Every clock pin of either level has a slew limit, listed below.
``make clock_arrivals`` reports the gate pins, the register and SRAM clock
pins and the inputs of the tree's own buffers and inverters at every
corner, and fails on any of them over its limit. Neither sign-off nor the libraries limit the tree's
inputs, whose slew sets the edge that the next level passes on. Their limit
of 350 ps at the slow corner lies above the eight-lane trunk's 283 ps and
below the 504 ps of a leaf buffer that legalization once moved across a
kernel stack from its one load (section 9.14). The limit was set between
those two figures, not derived from the register pins' limit. The check
finds the tree's cells by the names that the tree builder gives them
(``clkbuf_*`` and ``clkload*``).

=============================  ==============  ========  =======================
Clock pins                     Corner          Limit     Checked by
=============================  ==============  ========  =======================
registers and SRAMs            typical         150 ps    sign-off and
                                                         ``make clock_arrivals``
clock gates                    typical         150 ps    ``make clock_arrivals``
tree buffers and inverters     slow            350 ps    ``make clock_arrivals``
=============================  ==============  ========  =======================

8. Metal-only ECOs
==================

8.1 Procedure
-------------

A change after tape-out is carried out on the routed base without new base
masks. The base's RTL and scripts stay as they are, so that make rebuilds
the base database. The change is written as a patch in ``eco/`` against
the committed RTL, with any bench change as a patch beside it, and make
applies the patches to a copy and synthesizes the patched RTL afresh. That
netlist is the reference. The ECO stage ``metal_eco`` then works on the
routed base:

1. The logic difference is derived from the base's routed netlist and the
   reference. State points are paired by name, those whose next state
   differs are found by simulation and proved, each differing cone is cut
   at nets that the base already has, and the rest is mapped onto the
   cluster cell types.
2. Each new cell takes an unused spare of its master within 250 um of the
   register that it serves, from that register's band first and nearest
   first. Each input takes the copy of its base net, through buffers,
   whose pins lie nearest the spare, which changes no function. An input
   that still lies over 300 um from every pin of its net is driven by the
   ``buf4`` of the cluster nearest the net's driver. Only the spares' pins
   and the changed base pins are reconnected.
3. The changed nets are routed incrementally on the metal and via layers.
   No cell is added, moved, resized or removed, fill cells included. Hold
   is met with the clusters' delay cells, and an antenna fault by a layer
   change first and then a cluster's diode.

The ECO has a sign-off configuration of its own with the same limits, a
``[frozen]`` table that compares its layout with the rebuilt base (base
layers, clock tree, pins, pin order and outline), and pending rows of its
own. Its netlist is proved equal to the reference.

8.2 Kernel interface gates (finding R7)
---------------------------------------

The first ECO is finding R7 of the power review: a kernel write opens all
four kernel interface gates. The ring node's radar port drives one
next-cycle write enable to every kernel bank, so each bank's interface
clock enable rises for every kernel word, while only the bank that
``held_index[2:1]`` selects is written. The patch gives each bank its own
next-cycle enable, the take of a kernel word decoded with the two index
bits. The registered index decodes a cycle too late to open the gate, so
the enables are formed from the held index. Nothing at the ports changes,
and the gate of a bank that is not written stays shut, which saves the
three interface gate edges of 201 flip-flops in three banks for each
kernel word.

9. Four-lane derivative
=======================

9.1 Level
---------

The level ``czt_engine_l4`` is the engine at ``LANES = 4`` for radar SoCs
that need one window per 800 cycles. Its top module ``czt_engine_l4`` has
the ports of ``czt_engine`` with the same names, widths and order, and the
parameter ``NODE_ID`` alone, because the lane count is fixed inside it. The
number formats and the arithmetic, the transform, the bank maps, the kernel
load order, the register map, the clocks, resets and modes and the 17 scan
chains are those of sections 2.1 to 2.5, 3, 4 and 6.1 to 6.5, and every bin
equals the eight-lane engine's bin for the same window. The pipeline, the
schedule, the input pacing, the outline, the clock gates and the register
bits that are never read differ, as given in this section.

The eight-lane level is built from its own files as released, so that its
base and its metal-only ECO rebuild exactly. The derivative reuses the units
whose function does not change and holds the others in files of its own,
named with the suffix ``_l4``. The modules of both levels are listed below.

=============================  =======================  ==========================
Unit                           Eight lanes              Four lanes
=============================  =======================  ==========================
top                            ``czt_engine``           ``czt_engine_l4``
input stage                    ``czt_in_stage``         ``czt_in_stage_l4``
premultiplier                  ``czt_premult``          ``czt_premult_l4``
read crossbar                  ``czt_read_xbar``        ``czt_read_xbar_l4``
butterfly                      ``czt_butterfly``        ``czt_butterfly_l4``
lane coefficient unit          ``czt_coef_unit``        ``czt_coef_unit_l4``
write crossbar                 ``czt_write_xbar``       ``czt_write_xbar_l4``
bank scheduler                 ``czt_bank_sched``       ``czt_bank_sched_l4``
ring node                      ``czt_ring_node``        ``czt_ring_node_l4``
radar port of the ring node    ``czt_ring_radar_port``  ``czt_ring_radar_port_l4``
=============================  =======================  ==========================

The chirp generator, the complex multipliers, the quarter-wave tables, the
bank wrappers, the output reorder, the crossings, the clock gates and the
synchronizers are shared by both levels.

The instances keep the names of ``czt_engine`` where the unit is the same
(``u_premult``, ``u_butterfly``, ``u_ring_node.u_radar_port`` and so on),
because the crossing, scan and flow settings name them. The design list of
the level is ``designs/czt_engine_l4.json``, and its sign-off configuration
and locked limits are ``signoff/czt_engine_l4.toml`` and
``signoff/czt_engine_l4.limits.toml``.

9.2 Butterfly halves
--------------------

A butterfly is issued in two consecutive cycles. Half 0 reads the points of
the even lanes 0, 2, 4 and 6, and half 1 those of the odd lanes 1, 3, 5 and
7 in the next cycle. Lane ``l`` lies in bank ``(l + r) mod 8`` as in section
4.1, so half ``h`` reads banks ``r + h``, ``r + h + 2``, ``r + h + 4`` and
``r + h + 6`` (modulo 8), four distinct banks. The crossbars keep their eight
bank ports, with four lane ports, and remain rotations. Lane port ``q``
carries lane ``2 q + h``.

Let ``E4[k]`` be the four-point transform of the even points ``x[0]``,
``x[2]``, ``x[4]``, ``x[6]`` and ``O4[k]`` that of the odd points, both with
the weights ``(-j)^(i k)`` (``(+j)^(i k)`` in the inverse direction) at a
scale of 1. Because ``w(2 i k mod 8) = 65536 (-j)^(i k)`` and
``w((2 i + 1) k mod 8) = w(k) (-j)^(i k)`` hold exactly in integers, the
sum of section 2.5 is

``S[k] = 65536 E4[k mod 4] + w(k) O4[k mod 4]``

for ``k`` = 0 to 7, with no rounding. One set of four-point sums serves both
halves. Each half's sums are formed and registered as the half arrives, the
even sums are held for a cycle, and the next stage joins them into all
eight ``S[k]``. Each output is then rounded and saturated once, as in section
2.5, so every output equals the eight-lane butterfly's.

The even outputs ``Y[0]``, ``Y[2]``, ``Y[4]`` and ``Y[6]`` leave in the first
output cycle and the odd outputs ``Y[1]``, ``Y[3]``, ``Y[5]`` and ``Y[7]`` in
the second. Output multiplier ``q`` and lane coefficient unit ``q`` take
output lane ``2 q`` and then ``2 q + 1``. Every output is written to the
location from which the same lane was read.

The write crossbar has no half input. Bank port ``k`` takes lane port
``((k - r) mod 8) div 2`` in both halves, which carries its own lane in the
half that writes the bank. The crossbar's register of each bank loads only
in the half that writes banks of its parity (section 9.16), so in the other
half it keeps the word just written and the bank's port B data register
reloads that word without a toggle. In I3 the two banks of lanes 4 to 7 in
each half still load a word that no write enable passes.

9.3 Pipeline
------------

The butterfly latency ``L`` is 13 cycles for each half in every pass. A half
whose read address is at the port A pins in cycle ``c`` has its write
address and data at the port B pins in cycle ``c + 13``, so each location is
written exactly 13 cycles after its read and can be read again from cycle
``c + 14``. Assertions in the RTL check the write-back at 13 cycles for
every half, that no bank port takes two accesses in a cycle, and that no
first-pass product half arrives while a butterfly's second half issues.

The registers of the data path are listed below by the cycle in which each
launches for half 0. Those of half 1 launch one cycle later, except the
join of stage 2, which serves both halves.

======  ============================================================
Cycle   Register and the logic ahead of it
======  ============================================================
0       read address and enable at the bank
2       read capture at ``A_DOUT`` (premultiplier product in F1)
3       bank-to-centre wire stage, with the premultiplier select
4       read crossbar rotation to four lane ports
5       butterfly stage 1 (``bf_s1``), the four-point sums of the half
        (the even sums are held through cycle 6)
7       butterfly stage 2 (``bf_s2``): the even outputs joined, rounded
        and saturated, and each odd output as a sum row and a carry row
        with the products by ``K``, held through cycle 8
8       butterfly stage 3 (``bf_s3``): the even outputs, and the odd
        outputs' carry-propagate sum (``bf_s3_odd_total``)
9       multiplier stage 1 (``mul_s1``)
10      multiplier stage 2 (``mul_s2``)
11      multiplier stage 3 (``mul_s3``), rounded and saturated product
12      write crossbar rotation to eight bank ports
13      write address, data and enable at the bank
======  ============================================================

The odd outputs leave one cycle after the even ones, and their stage 3
uses that cycle. Their sum and carry rows are added into
``bf_s3_odd_total`` in cycle 7, which keeps the bits above the rounding
point, and the total is saturated on its way into ``bf_s3_result`` in
cycle 8, which launches them in cycle 9. Every register
of the butterfly has logic ahead of it, and none merely delays raw points.

The stage-balance target of section 5.1 applies at both levels to the six
stages named by register, those of the butterfly (``u_butterfly``) and the
output multipliers (``g_lane[*].u_out_mult``) whose registers are named
``bf_s1`` to ``mul_s3``. The premultiplier's multiplier stages carry the
same names but are outside the set. The launch cycles are listed below.

==========  ===========  ==================================
Stage       Eight lanes  Four lanes (even, odd outputs)
==========  ===========  ==================================
``bf_s1``   5            5 (even sums), 6 (odd sums)
``bf_s2``   6            7
``bf_s3``   7            8 (even outputs, odd totals), 9 (odd
                         outputs)
``mul_s1``  8            9, 10
``mul_s2``  9            10, 11
``mul_s3``  10           11, 12
==========  ===========  ==================================

A butterfly or multiplier register outside these six names fails the
stage-balance check.

9.4 Coefficients and kernel reads
---------------------------------

Coefficient unit ``q`` forms the coefficient of output lane ``2 q`` and then
of ``2 q + 1`` by the table of section 3.2, each in its select register one
cycle ahead of ``mul_s1`` of that output (cycle 8 for the even output,
cycle 9 for the odd one). Units 0 and 1 hold the post-chirp accumulators of
lanes 0 to 3. In I3 the lookup gates of units 2 and 3 are shut (section
9.16), so their coefficients hold the last word of their lookups, which no
write takes, where lanes 4 to 7 take ``E(0)`` at eight lanes. I3 writes
lanes 0 and 2 in its even half and lanes 1 and 3 in its odd half.

In F3 each kernel bank is read once per butterfly, for row ``b``. The
address is at the kernel bank pins in cycle 4, the data are captured at
``A_DOUT`` in cycle 6, and the kernel word stage launches in cycle 7 and
holds the row through cycle 8. The select register of unit ``q`` takes the
low word (word ``8 b + 2 q``) for the even output and the high word (word
``8 b + 2 q + 1``) for the odd output, so kernel bank ``q`` feeds output
multiplier ``q`` alone. The reads of one bank are two cycles apart.

9.5 Input pacing and first pass
-------------------------------

The input stage takes a beat in every second cycle of a window.
``s_axis_tready`` is registered and, within a window, high in alternate
cycles only, so with the source always valid beat ``j`` of a window whose
first beat is taken in cycle ``h`` is taken in cycle ``h + 2 j``. A first
beat is taken only in a cycle in which rule 3 of section 5.5 can choose a
new window, as at eight lanes.

The premultiplier has two complex multipliers. Samples ``j`` and
``j + 128`` of beat ``j`` (lanes 0 and 2) are multiplied in one cycle and
samples ``j + 64`` and ``j + 192`` (lanes 1 and 3) in the next, and the
products stand in for the read captures of the even and odd half of F1
butterfly ``j``. For beat ``j`` taken in cycle ``h + 2 j``, F1 butterfly
``j`` therefore issues its even half in ``h + 2 j + 4`` and its odd half in
``h + 2 j + 5``, and F1 issues without a gap from ``h + 4`` to ``h + 131``. The chirp generator and the phases of section
5.3 are unchanged.

The zero fill is paced the same way. After an early TLAST on a beat taken
in cycle ``c``, the fill beats follow in ``c + 2``, ``c + 4`` and so on, so
that every beat index keeps the cycle that it has in a full window. After a
disable seen in cycle ``c``, the first fill beat follows in ``c + 1``, or in
``c + 2`` if a first beat was taken in cycle ``c``, and the others every
second cycle. Beats that are discarded (after beat 63 without
TLAST, or after a disable) are taken at full rate, with ``s_axis_tready``
high in every cycle.

9.6 Passes, drain and rate
--------------------------

Passes F2 to I3 issue the halves of ``b`` = 0 to 63 in order, one half a
cycle, so a pass takes 128 cycles. A pass of a window begins no earlier than
``L + 1 = 14`` cycles after the last issue (the odd half of butterfly 63) of
that window's previous pass. The window rules of section 5.5 are unchanged,
so a pass that waits for a drain also begins no earlier than the second
cycle after the drain's last read.

The drain reads the 256 bins in natural order, bins ``4 t`` to ``4 t + 3`` in
beat ``t``, from four banks on port A, one beat a cycle from the cycle after
the last issue of I3. Port A is free during a first pass, and in a stream
the 64 reads of a drain run beside the next window's F1. Bin ``64 l + b``
is written by half ``l mod 2`` of I3 butterfly ``b`` and can be read 14
cycles after that half issues. Every bin is therefore readable at least
three cycles before the drain reads it, the closest being bin 63 in drain
beat 15.

Six passes of 128 cycles take 768 cycles of each window's share, and each
switch to a new F1 costs four cycles. The reference model's schedule of 36
windows (source always valid, sink always ready) sustains 772 cycles a
window, within the 800-cycle budget. Output windows
leave in pairs 260 and 1,284 cycles apart, and a rate is measured over an
even number of TLAST intervals.

9.7 Window latency
------------------

For a lone window (engine enabled and idle, 64 beats offered back to back,
sink ready) whose first beat is taken in cycle ``h``, the
passes issue in the cycles listed below.

=====  ===========  ===========
Pass   First issue  Last issue
=====  ===========  ===========
F1     ``h + 4``    ``h + 131``
F2     ``h + 145``  ``h + 272``
F3     ``h + 286``  ``h + 413``
I1     ``h + 427``  ``h + 554``
I2     ``h + 568``  ``h + 695``
I3     ``h + 709``  ``h + 836``
=====  ===========  ===========

The drain reads in cycles ``h + 837`` to ``h + 900``. The first output beat
is valid in cycle ``h + 841`` and the last, with TLAST, in cycle ``h + 904``.
Counted in rising edges of ``clk``, ``m_axis_tvalid`` is first sampled high
at the 841st edge after the edge that takes the first beat, and
``m_axis_tlast`` at the 904th. The testbench checks these cycles exactly.

9.8 Kernel write gates
----------------------

The derivative carries the change of section 8.2 in its own RTL. Its ring
node and radar port (``czt_ring_node_l4`` and ``czt_ring_radar_port_l4``)
are those of the eight-lane engine with a four-bit ``kernel_write_next``,
whose bit ``q`` is the take of a kernel word with ``held_index[2:1]`` equal
to ``q``. The top drives ``write_enable_next`` of kernel bank ``q`` from bit
``q``, so a kernel write opens only its own bank's interface gate. The
instance names ``u_ring_node``, ``u_radar_port`` and ``u_crossing`` are
those of ``czt_engine``.

9.9 Planned size
----------------

The requirements give about 60,000 cells at four lanes. The derivative keeps
the twelve SRAMs with their twelve bank interfaces, the scheduler, the
output reorder and the ring node of the eight-lane engine. It halves the
output multipliers, the lane coefficient units and the lane side of the
crossbars, takes two multipliers in the premultiplier and shares one set of
four-point sums between the halves of a butterfly. The plan estimated about
80,000 cells for this structure.

The first synthesis of the derivative (RTL of commit d081dd9, run record
10) gave 73,517 standard cells and 1,084,943 um2 in the flat netlist that
the flow takes, against 113,569 cells for the eight lanes of release 1.3.
That is 23% over the 60,000 cells of the requirements and 8% under the
plan's 80,000, so 60,000 cannot be reached with the same SRAMs and this
structure. The size is not padded and no function is cut to approach a
figure, and the ceiling of 120,000 cells stands.

The cells and area of each unit are listed below, largest area first. They
come from a synthesis of the same RTL that keeps the hierarchy. Logic is
not optimized across unit boundaries there, so it counts 75,517 cells,
2,000 more than the flat netlist.

=============================  ==========  ===============
Unit                           Cells       Area (um2)
=============================  ==========  ===============
output multipliers (4)             19,580          265,289
premultiplier                      17,697          230,396
butterfly                          12,657          164,738
lane coefficient units (4)         10,477          128,314
output reorder                      4,997           83,499
bank interfaces (12)                2,057           77,378
bank scheduler                      1,387           33,483
read crossbar                       1,838           32,877
ring node                           1,674           31,224
write crossbar                      1,251           22,089
input stage                           925           16,867
kernel words and top glue             977           18,219
total, by unit                     75,517        1,104,373
flat netlist                       73,517        1,084,943
=============================  ==========  ===============

9.10 Outline
------------

The outline follows the rules of section 7.1 from the derivative's own
synthesis. It is a 3:1 rectangle whose core gives a starting utilization
of 62% with the spare clusters of section 7.4 counted. A bank row holds four
working banks of 702.83 um, two bank gaps of 20.16 um and the 216.96 um pin
channel of the stream pins, 3,068.60 um in all. The banks are placed on the
site grid, each in 703.20 um, so the core is at least 3,070.08 um wide and,
at 3:1, 3.14 mm2 in area. At 62% such a core holds 0.976 mm2 of cells and
spare clusters beside the 0.972 mm2 of macros.

The first floorplan of the derivative (run record 10) was sized from the
first synthesis. Its figures are listed below. The cell area has the scan
flip-flops in place and leaves out the synthesized buffers, as in section
7.1. The floorplan stage sized the core with an estimate of 208 spare
clusters, and the spares stage then placed 210.

===============================  ===============================
Item                             Value
===============================  ===============================
cells (9,569 scan flip-flops)    1,188,581 um2
spare clusters                   210, 2,940 cells, 38,483 um2
macros                           972,090 um2
core                             3257.76 x 1088.64 um, 3.547 mm2
die                              3277.92 x 1111.32 um, 3.643 mm2
aspect of the core               2.99
starting utilization             62.01%
===============================  ===============================

The core is 188 um wider than the least width, and its cells and spare
clusters take 1.227 mm2. With less than 0.976 mm2, 62% and 3:1 cannot both
hold at the least width. The core then keeps the least width at 62% and is
made lower, so that its aspect goes above 3:1.

The core is never made lower than the west pins need. The pin stage places
the 74 west pins on every second Metal3 track (0.42 um), 62.16 um in all,
between the upper west kernel bank and the north row, with the halo and the
20.16 um channel margin kept clear on both sides. The north row takes 37
whole rows under the top edge of the core. The kernel pair stands about the
centre line, and its rounding to rows and its move onto gcell edges can
raise it by 11 rows (41.58 um) at most. Half the core therefore needs the
heights listed below.

=====================================  ==========
Part of the upper half                 Height
=====================================  ==========
north row, 37 rows                     139.86 um
halos and channel margins              60.48 um
west pins                              62.16 um
upper kernel bank                      64.36 um
half the kernel channel                122.80 um
rounding and gcell move of the pair    41.58 um
total                                  491.24 um
=====================================  ==========

The least height is twice that in whole rows, 982.80 um (260 rows). With
less than 0.899 mm2 of cells and spare clusters, the core keeps the least
width and the least height (3.017 mm2), and its starting utilization falls
under 62%. The floorplan stage applies both rules and logs which one sized
the core. It takes the height at 62% in whole rows, so the utilization can
differ from 62% by half a row's share, and it still stops with an error
wherever the macros do not fit the core. The floorplan check accepts an
aspect over 3:1 only at the least width, and a utilization under 62% only
at the least height, beyond its tolerances of 1% on the aspect and one
point on the utilization. The least height is a worst case, since it takes
the kernel pair at the highest place that its rounding and gcell move can
give, and it sets the utilization under 62% only in that case.

The rules are run by ``make floorplan_small_case`` on the netlist of the
second freeze (section 9.17), thinned to every macro and an even share of
the standard cells, through the power grid stage. Three cells in four
(55,168 of 73,558) take the least width at 62%, and one cell in two
(36,779) the least width and the least height. Their figures are listed
below, with the spare clusters that the floorplan's trial of the spares
stage counts.

===============================  ====================  ====================
Item                             Three cells in four   One cell in two
===============================  ====================  ====================
cells                            899,264 um2           600,029 um2
scan flip-flops                  7,299                 4,866
spare clusters, counted          217, 39,766 um2       217, 39,766 um2
width of the core at 3:1         3042.72 um            2796.00 um
height at 62%, least width       1005.48 um            846.72 um
core                             3070.08 x 1005.48 um  3070.08 x 982.80 um
die                              3090.24 x 1028.16 um  3090.24 x 1005.48 um
aspect of the core               3.05                  3.12
starting utilization             61.91%                53.42%
stretch of the 74 west pins      139.76 um             117.08 um
===============================  ====================  ====================

In both cases the power grid stage found every supply shape connected, and
the floorplan check passed the outline, macros, keep-outs and pins. The
case fails the outline of the full netlist and a core one row under the
least height, and the floorplan check fails a core one site wider than the
least width and a core at the least width one row higher than the least
height. Without the least height, one cell in two took a core 839.16 um
high with release 1.4's estimate of the clusters, and the pin stage
stopped with 74 pins for 54 places. Placement and routing are not run on
these cases.

The pins keep the sides of ``czt_engine``: the input stream enters on the
north over the premultiplier, the output stream leaves on the south under
the output reorder, and the ring and scan ports are on the west. The macros
are placed by data flow. The kernel banks are placed from the output order
of section 9.2, since kernel bank ``q`` feeds output multiplier ``q`` alone.
The spare cell grid and the band clusters are those of the eight-lane
base. For the measure of section 7.4 the spares stage of the derivative
moves a grid point that falls into a band to the nearest free place outside
the bands within 95 um, and into the band only where none is left. It then
measures each row place over its own band's squares and those outside the
bands, and adds a cluster in that band or outside the bands while any place
lies over 96 um away.

9.11 Clock gating
-----------------

The derivative gates the groups of section 6.6 with enables formed the same
way, but the gate counts and the edges passed follow the four-lane
pipeline. The gates are listed below with the flip-flops behind each gate in
the synthesis of the second freeze (section 9.17) and the edges that a gate
must pass. The 16 gates of section 9.16 are listed there.

======================  =====  ===================  =====  ==========================================
Gate                    Count  Registers            Flops  Edges passed
======================  =====  ===================  =====  ==========================================
``u_datapath_gate``     1      lane ports of the    1,006  while a half is in cycles 2 to 11
                               read crossbar, the
                               join and output
                               registers of lane
                               ports 0 and 1 of
                               the butterfly,
                               output multipliers
                               0 and 1
``u_premult_gate``      1      premultiplier        1,474  from ``h + 1`` to ``h + 7`` of each beat
                                                           taken in cycle ``h``, and one after a
                                                           chirp rate change
``u_port_a_gate``       8      port A enable,       41     the edges that start cycles 0, 1 and 2
                               address and read            of each read at the pins
                               capture
``u_port_b_gate``       8      port B enable,       41     the edges that start cycles 13 and 14 of
                               address and data            each half's write
``u_interface_gate``    4      kernel bank pin      201    the edge that loads a read or write at
                               registers and read          the pins and the two after it, for a
                               capture                     kernel write in its own bank only
``u_reorder_gate``      1      output reorder, all  955    from the end of the cycle in which a
                               registers                   drain starts to the edge after its last
                                                           beat is taken
``u_kernel_word_gate``  1      kernel word wire     256    the edge that starts cycle 7 of each F3
                               stage of the four           butterfly, once for both halves
                               lanes
``u_rate_gate``         2      chirp rate copy      32     the edge after each chirp rate taken at
                               (``rate``) of               the crossing
                               coefficient units 0
                               and 1
``u_chirp_gate``        2      post-chirp           128    the edge that starts cycle 1 of each I3
                               accumulators of             half
                               lanes 0 to 3, two
                               in each of units 0
                               and 1
``u_input_gate``        1      input register and   200    the edges that end a cycle with
                               chirp rate copy             ``s_axis_tready`` or the fill high and
                               (``chirp_seen``) of         the edge after each, and the edge after
                               the input stage             each chirp rate taken at the crossing
======================  =====  ===================  =====  ==========================================

The 45 gates leave 875 flip-flops of ``clk`` ungated, beside the 212 of
``ring_clk``, of 9,725 in all. Each enable register takes the access of the
next cycle as in section 6.6. Where the access follows a butterfly, it is
taken from the pipeline cycle below:

- port B: a half's write in cycle 11,
- kernel bank interface: the even half of an F3 butterfly in cycle 2,
- kernel word: the even half of an F3 butterfly in cycle 5,
- post-chirp accumulator: every I3 half in cycle -1.

The activity bench of the derivative counts the gates of each group and
checks that a kernel write opens only its own bank's interface gate.

9.12 Register bits that are never read
--------------------------------------

The register bits that the RTL of the derivative holds and its first
synthesis (run record 10) lacks are listed below, with the reason why no
logic reads them.

==============  ==============================  ====  =====  ====================================
Unit            Registers                       Bits  Count  Reason
==============  ==============================  ====  =====  ====================================
butterfly       ``bf_s2_odd_sum`` of the 8      1:0   16     The carry row is zero in bits 1:0,
                odd output words                             so the add takes no carry from them
                (``g_odd[*].g_part[*]``)                     and they reach only bits 1:0 of the
                                                             total, which the shift by 19 drops.
multipliers     ``mul_s1_real`` and             0     12     As in section 2.6.
                ``mul_s1_imag`` of the 4
                output multipliers and the 2
                premultiplier products
premultiplier   ``valid_delay`` and             all   8      They delay the product valid and
                ``half_delay``, stages 3 to 6                half, which only the assertions on
                                                             the products read.
bank scheduler  ``history_*``, ``written_*``,   all   239    They follow each half and drain
                ``drained`` and                              read for the assertions on the bank
                ``drain_pin_*``                              pins, the write-back order and read
                                                             after write, and nothing else reads
                                                             them.
bank scheduler  ``select_half``                 all   1      Only the assertion that a product
                                                             half matches the issued half reads
                                                             it.
bank scheduler  ``write_rotation`` of bank      0     4      An odd bank port ``k`` takes lane
                ports 1, 3, 5 and 7                          port ``((k - r) mod 8) div 2``,
                                                             which does not depend on bit 0 of
                                                             ``r``.
top             ``odd_seen``                    all   2      Only the assertions on the join and
                                                             total gate enables read them.
==============  ==============================  ====  =====  ====================================

Synthesis removes these 282 bits, counted by comparing the flip-flops of
the elaborated RTL (10,015 bits) with those of the synthesized netlist
(9,733 bits) of the second freeze (section 9.17). The ``phase_valid`` register of the chirp generator, which
synthesis removes at eight lanes, is kept, because it times the lookups of
lanes 1 and 3.

9.13 RTL freeze
---------------

The RTL of the derivative is frozen at commit 31d9873, after the first full
pass (run record 10) called for one change, the odd outputs' add in a
register of its own (section 9.3). The frozen RTL is the shared units of
section 9.1 with the files ``rtl/*_l4.sv``. Its floorplan, sized as in
section 9.10 from its own synthesis, gives the outline that the closure of
the derivative keeps. Its figures are listed below.

===============================  ===============================
Item                             Value
===============================  ===============================
cells after synthesis            73,640
cells (9,705 scan flip-flops)    1,196,423 um2
spare clusters                   209, 2,926 cells, 38,300 um2
macros                           972,090 um2
core                             3269.76 x 1088.64 um, 3.560 mm2
die                              3289.92 x 1111.32 um, 3.656 mm2
aspect of the core               3.00
starting utilization             62.00%
===============================  ===============================

The closure keeps this outline and the frozen RTL. Its spares stage places
the clusters for the measure of section 7.4, 33 more than the floorplan
counts, so the starting utilization rises to 62.17%. The spare figures of
the freeze and the closure (run ``l4_signoff_02``) are listed below.

==============================  ======================  ======================
Item                            Freeze                  Closure
==============================  ======================  ======================
spare clusters                  209, 77 in bands        242, 78 in bands
spare cells                     2,926, 38,300 um2       3,388, 44,348 um2
starting utilization            62.00%                  62.17%
worst distance, routed          164 um, 1,641 cells     96.0 um, none over
                                over 100 um             100 um
==============================  ======================  ======================

9.14 Closure
------------

The first full pass left four weak points in the layout of the frozen RTL,
each of which the closure removes at its cause. The derivative's flow
settings below apply to the four-lane level alone, and the eight-lane base
and ECO'd layout rebuild as released.

The output multipliers lie in strips 160 um high
between the kernel stacks and the working bank rows, since the derivative's
core is 129 um lower than the eight-lane core while the kernel channel
keeps its 245.6 um. A lane's multiplier therefore spreads over 350 to
600 um along its strip. Its coefficient unit stands at the strip's end by
its kernel bank, which its 64-bit kernel row draws it to, against the
32-bit coefficient that it sends to the multiplier. The Booth select nets
of each coefficient bit then run along the whole multiplier, driven by the
kit's single-size XNOR and NAND cells through up to 0.117 pF, with slews of
1.0 to 1.5 ns. Placement and global routing estimated these paths 0.7 to
0.9 ns from failing, so no repair touched them, and sign-off's extraction
found them at 0.286 ns. The derivative's electrical repairs keep 60% of the
cells' 2.51 ns slew limit in hand, which buffers such nets, and its routed
ECO stage repairs setup on its own extraction up to 0.45 ns of slack, so
that the weakest stage is raised towards the others. Keeping the kernel
bands to the depth of an interface band, so that the multipliers could use
the middle of the kernel channel, was tried at global route and rejected:
it raised mul_s1 but took bf_s2 to 0.25 ns.

The scan chains are bands of equal count, each running east in its upper
half and back west in its lower half. A band that crosses a kernel stack or
the kernel channel holds few flip-flops there, and its halves, halved at
one height, ran along macro edges with none for up to 900 um. In the
derivative each band is halved at its own height in columns of 120 um, a
synchronizer's second stage is placed beside its first before the chains
are stitched, and a hop still longer than 150 um is driven by a buffer of
its own beside the launching flip-flop. The pair rule moves a second stage
that stands more than 20 um from its first, for every synchronizer pair of
either clock, reset synchronizers included. Hops and pairs are measured on
the global placement at stitching, so legalization can still lengthen a
hop without a buffer beyond 150 um (five of them, up to 225 um, in the
closure layout).

Legalization once moved a leaf buffer of the clock tree from its one load
across the west kernel stack, 400 um away, where its input saw 504 ps of
slew. After the tree, a leaf buffer further than 150 um from the box of its
loads goes back into it and the cells are legalized again. Section 7.5
gives the slew limits of every clock pin.

The figures before and after are listed below, at the slow corner. The
slacks come from the whole sign-off runs of the frozen layout and of the
closure, and the scan and clock figures from their routed layouts (run
record 11).

==================================  ======================  ======================
Item                                ``l4_signoff_01``       ``l4_signoff_02``
==================================  ======================  ======================
mul_s1 stage slack                  0.286 ns                1.045 ns
stage spread                        0.855 ns                0.502 ns
setup slack, func                   +0.241 ns               +0.556 ns
longest scan hop                    908 um                  659 um, buffered
scan hops over 300 um, 150 um       32, 70                  15, 54 (49 buffered)
scan wire, flip-flop to flip-flop   203.2 mm                199.4 mm
worst tree input clock slew         504 ps                  213 ps
==================================  ======================  ======================

9.15 Pass codes of the window slots
-----------------------------------

The scheduler holds a three-bit pass code for each of its four window slots
(``slot_pass``), the pass that the slot's window runs next. A new window
sets its slot's code to F1, and in the cycle in which the even half of
butterfly 63 of a pass stands in the issue register (``end_pass``) the
slot's code is set to the following pass. Only the choice of section 5.5
reads the code, in the ready test of the two windows in flight and as the
pass that a chosen window starts. It acts only where no F1 is under way
and no pass goes on to another butterfly, which leaves the cycle of the
odd half of butterfly 63 and the cycles after it.

Control mutant 92 of the sign-off draw (run ``l4_signoff_01``) inverts the
enable of that step, so
the code of the slot in the issue register takes the following pass in
every cycle but the ``end_pass`` cycle. Its code then differs from the
RTL's in three cases: from a pass's second issue cycle to its ``end_pass``,
in the slot that a new window takes until its first F1 issue, and in slot
0 after a reset until its first F1 issue. In the first two a pass or an F1
is under way, so the choice does not act, and in the third slot 0 holds no
window in flight until its window is chosen. From the cycle after each
``end_pass`` both write the same value, so the choice reads the same code
whenever it acts. Every other register, the outputs, the macro pins, the
clock gate enables and every assertion are therefore the same in every
cycle, and only the 12 ungated code bits toggle at other times. The
activity bench of the derivative checks that each code changes only as
this section gives, which catches the survivor. The argument holds because the input stage offers no beat
while a pass or the odd half of an F1 butterfly issues, which the
scheduler's assertion ``a_beat_apart`` checks in every run, so every F1
ends with butterfly 63 and its ``end_pass``. Sign-off's mutants check
still counts survivor 92 among the control survivors of
``signoff/pending``.

9.16 Power recovery gates
-------------------------

At four lanes a window lasts 772 cycles in sustained operation, twice as
long as at eight, and the data path gate of section 9.11 passes every edge
of it. Many registers behind that gate, and the free-running coefficient
lookups and pass codes, load only once a butterfly or not at all in some
passes, so release 1.4 spent 30.6 nJ a window more in the clock tree,
64.8 nJ more in the flip-flops and 32.0 nJ more in the logic than the
eight-lane engine (sign-off's power check, run ``l4_signoff_02``, each level
priced at its power window's own cycles of a window, 772 and 388). The groups below
get gates of their own. Each saving is estimated from that run's power
analysis before the change, with 5.2 uW for a flip-flop clocked in every
cycle with steady data (the internal power of the pass code copies, whose
data never change in the power window) and 3.1 uW for the tree's share of
each clock pin (run record 06). The sum, 8.3 uW or 55 fJ an edge, lies
below the measured 90 fJ an edge of a kernel interface gate with its pin
data (18.00 pJ for 201 flip-flops, run record 11), so the estimates are
low where a group's data also stop toggling.

The table gives for each gate its registers, its flip-flops in the
synthesis of the second freeze (section 9.17), the edges that its group
needs in a window of sustained operation and the estimated saving at the
typical corner. The edges are those that the activity bench counts in each
window of sustained operation of its workload run. The centre and bank gates stand in ``g_parity[p]`` of the
top, the product gates in ``g_lane[q].g_held`` and the lookup gates in
each coefficient unit.

========================  ==================================  =======  ============  ===========
Gate                      Registers                           Flops    Edges of 772  Saving (mW)
========================  ==================================  =======  ============  ===========
``u_even_gate``           ``bf_s1_even_real``,                153      384           0.60
                          ``bf_s1_even_imag``,
                          ``bf_s1_inverse`` and its eight
                          copies ``bf_s1_part_inverse``
``u_odd_gate``            ``bf_s1_odd_real``,                 144      384           0.97
                          ``bf_s1_odd_imag``
``u_join_gate``           ``bf_s2_even``,                     672      384           3.13
                          ``bf_s2_odd_sum``,
                          ``bf_s2_odd_carry``
``u_total_gate``          ``bf_s3_odd_total``                 136      384           0.57
``u_centre_gate`` (2)     ``centre`` of the read crossbar     2 x 128  384 each      1.07
                          at positions of parity ``p``
``u_bank_gate`` (2)       ``bank_data`` of the write          2 x 128  384 each      3.44
                          crossbar for banks of parity ``p``
``u_result_gate``         ``bf_s3_result`` of lane ports 2    64       640           0.09
                          and 3
``u_product_gate`` (2)    output multipliers 2 and 3          2 x 406  642 each      3.02
``u_lookup_gate`` (4)     ``twiddle_exponent``,               4 x 91   647 (units    0.74
                          ``index_delay``, ``lookup_word``             0 and 1),
                          of each coefficient unit                     521 (2, 3)
``u_pass_gate``           ``trunk_pass``, ``trunk_slot``,     118      78            0.87
                          ``bank_pass``, ``bank_slot``,
                          ``lane_issue_pass``, ``inverse``
                          of the scheduler
========================  ==================================  =======  ============  ===========

The savings are the stopped edges at 8.3 uW a flip-flop, and in addition:
the odd terms and the even words of stage 2, which loaded a word of no use
in every other cycle (0.37 and 0.33 mW of their data power); the
unwritten words of the write crossbar and of the port B data registers
(2.37 mW, measured in run record 11); and the whole power of multipliers 2
and 3 in I3 (15.44 mW for both, over 130 of 772 cycles, 2.60 mW), whose
inputs the result gate holds there, since a clock gate on the multipliers
alone would leave the logic ahead of their first stage toggling with the
butterfly's output. The lookups' inputs hold in F3 and I3 already, since
the exponent is 0 there, so only their clock is counted. The 16 gates cost
16 gate cells, 16 enable registers and the four bits of the pass wave
count, about 0.23 mW with their tree branches. The net estimate is
14.3 mW, 73 nJ a window at 772 cycles (5.147 us), against the aim of
55 nJ (10.7 mW), which would bring the sign-off figure of 124.03 mW to
about 109.7 mW against the aim of 113.3 mW.

Two levers of the plan are not built, because each returns too little
for the change of a verified unit. The input register's gate already
passes only the edges of an open window, fill or discard (17% of them in
sustained operation). An enable from registers alone could pass only the
edges of a take or a fill word (the open window with TREADY low, TREADY
with the count at its end or the engine disabled, the discard, the fill,
a window accept or a chirp rate take), and would save about 0.13 mW less
its own 15 uW, 0.6 nJ a window, in the framing logic that the bench's
framing runs judge. The scheduler's slot records (``slot_pass``,
``slot_gap``, the flight, drain and last slots, 40 flip-flops) would save
about 0.3 mW. The 16 bits of ``slot_gap`` count for 15 cycles after each
end of a pass, and the others load at ends of passes, window accepts and
drain ends. A window accept (``commit``) follows ``first_offered``, which
takes ``s_axis_tvalid`` of the cycle before, so a gate that opens for it
a cycle ahead would put an input port on its enable, which section 6.6
does not allow.

Each gate follows the rules of section 6.6. Its enable register is loaded
a cycle ahead from the scheduler's trunk, or from the scheduler's own
issue register for the pass gate, and stands beside the gate: in the top
next to ``u_datapath_gate`` for the butterfly, crossbar and multiplier
gates, so that the stage registers of section 9.3 are still the only
registers of ``u_butterfly`` and the multipliers, and in its own unit for
the lookup and pass gates. Every gate is open in reset and while
``scan_en`` is high. The inputs of the enable registers are listed below,
with the cycle of section 9.3 of the half that each takes.

==========================  ==================================================
Enable register             Load of the next cycle
==========================  ==================================================
``half_clock_enable[0]``    an even half in cycle 4 (at the butterfly's input)
``half_clock_enable[1]``    an odd half in cycle 4
``half_clock_enable[2]``    an odd half in cycle 5 (the join)
``half_clock_enable[3]``    an odd half in cycle 6 (the odd totals)
``centre_clock_enable[p]``  a half in cycle 2 whose banks have parity ``p``
``bank_clock_enable[p]``    a half in cycle 11 whose banks have parity ``p``
``result_clock_enable``     a half of a pass other than I3 in cycle 7
``product_clock_enable``    a half of a pass other than I3 in cycles 8 to 10
``lookup_clock_enable``     a half of a pass other than F3 (units 0 and 1),
                            or other than F3 and I3 (units 2 and 3), in
                            cycles 0 to 6
``pass_clock_enable``       the 13 edges after the issue register's pass or
                            slot code changes, and the 13 after reset
==========================  ==================================================

A half reads and writes banks of one parity, ``(r + h) mod 2`` for
rotation ``r`` and half ``h``, so each parity of the centre stage and of
the write crossbar loads once a butterfly. The first pass enters the
centre stage at rotation 0, so its half ``h`` loads the positions of
parity ``h``, its two product words and its two words of zero padding, and
every F1 butterfly takes all eight of its points. In the half that does
not write a bank its crossbar register keeps the word just written, so
the port B data register reloads that word on the edge after the write
and does not toggle. The half registers load on every edge that their
gate passes, so the data enables of ``bf_s1_even`` and ``bf_s2_odd_*``
are removed, and an edge passed in error changes a bin. The multiplier
gates stop multipliers 2 and 3 only while all that they hold is I3's and
open again for the first half of the next pass to reach them, so the
stages hold stale I3 words that no write takes. The result gate holds lane
ports 2 and 3 of the butterfly's output in I3 in the same way, so the
multipliers' inputs and the write crossbar's lane ports 2 and 3 stay still
there too. The pass codes and slots
in the bank copies, the trunk and the lane issue registers equal the code
ahead of them whenever the pass gate is shut, because the gate passes
every edge until a change has reached the last trunk stage, and the
scheduler's assertion ``a_pass_held`` checks it in every cycle. Assertions
in the top tie the half, centre and bank enables to the halves at the
butterfly's input, the first pass's select and the bank write enables, and
the activity bench checks every new gate edge by edge against the
schedule (section 9.11).

Placement puts a gate near its enable register, which may stand far from
the registers that the gate clocks. Before the clock trees are built, a
gate of the derivative that lies more than 30 um from the box of its loads
is moved with its enable register and the cells between them to the box's
centre (``clock_gate_offset``), and the slack at every gate's enable is
reported after the trees (``cts_gate_enables.rpt``).

Control mutant 106 of sign-off's draw on this RTL (runs ``l4_signoff_03``
and ``l4_signoff_04``) removes the reset of ``lookup_clock_enable`` in
coefficient unit 0, which then loads ``lookup_next`` in reset too. In reset
the lookup gate is open through its reset term whatever the enable register
holds. ``lookup_next`` is formed from ``trunk_valid[-1]`` to
``trunk_valid[5]``, which the first reset edge clears, so from the second
reset edge on the register loads 0, as in the RTL. A radar reset lasts at
least 180 ns (section 6.2), 27 edges of ``clk``, and the synchronizer
passes its whole length to the core reset, so the register is 0 at every
release. Only the value held between the first and second reset edges
differs, and nothing reads it while the gate's reset term is high, so every
register, output, macro pin and gate edge is the same after the second edge
of every reset. The other control survivors of that draw change gate edges,
SRAM reads or a pass code, which the activity bench catches (``make
bench_probes_l4_mutants``).

Every change is in the derivative's own files (``rtl/*_l4.sv``), because
every shared unit is compiled into the eight-lane engine. The bins, the
window rate, the latency of 841 cycles to the first bin and 904 to TLAST,
and L = 13 do not change.

9.17 Second RTL freeze
----------------------

The RTL of the derivative is frozen a second time for power. Release 1.4's
power breakdown (section 9.16) showed that its window cost 55 nJ more than
the eight-lane engine's by sign-off's power check, all of it in registers
clocked in cycles in which they load nothing. The second freeze adds the 16
gates of section 9.16, eight copies of the butterfly's direction register
(``bf_s1_part_inverse``, one for each odd output part, because one
register drove some 900 selects ahead of ``bf_s2``) and assertions on the
new enables. It changes no function: the bench gives the same bins, 769
cycles a window, 841 cycles to the first bin and 904 to TLAST, and L = 13.
The frozen RTL is that of the release 1.5 commit in the README, and its
synthesis gives the figures below.

===============================  ===============================
Item                             Value
===============================  ===============================
cells after synthesis            73,570
flip-flops                       9,733, behind 45 clock gates
cells (9,733 scan flip-flops)    1,199,790 um2
spare clusters                   242, 3,388 cells, 44,348 um2
macros                           972,090 um2
core                             3269.76 x 1088.64 um, 3.560 mm2
die                              3289.92 x 1111.32 um, 3.656 mm2
starting utilization             62.26%
===============================  ===============================

The floorplan stage now counts the spare clusters by a trial of the stages
from the scan swap to the spares on the outline, so its count is the 242
that the spares stage places, and it keeps release 1.4's core while the
starting utilization lies between 62% and 63%. The closure keeps the rules
of section 9.14 and adds six for the layout items that release 1.4 left
open and for the new gates:

- A tie share whose loads legalization has spread beyond the 60 um share
  distance is split, with a tie of its own at the centre of the far loads,
  at detailed placement and again on the routed layout.
- Every scan hop over 150 um, measured from the launching Q pin to the next
  scan data pin along x and y, is judged on the routed layout and given a
  buffer within 50 um of its flip-flop in the ECO stage, and ``make
  check_scan_hops`` fails on any hop over 150 um without one.
- A clock gate more than 30 um from the box of its loads is moved to the
  box's centre with its enable register before the trees are built.
- A leaf buffer that the rule of section 9.14 moves back to its loads
  leaves a buffer in its old place to drive the way.
- A tree buffer more than 500 um from the buffer that drives it gets a
  buffer halfway.
- The registers of each SRAM interface band take the scan enable from a
  buffer of their own in the band, so that no branch of the enable crosses
  a kernel bank, over which only a track or two of TopMetal1 passes.
