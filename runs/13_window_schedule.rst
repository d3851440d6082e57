=====================================
13 Window schedule and crossing times
=====================================

1. Window schedule at the ports
===============================

Release 1.5's specification (section 5.5) and interface specification
(sections 2.1 and 5) stated the window rules as if the scheduler decided in
the cycle of the bank pins. The RTL decides three cycles ahead of them, and
three rules come out later than written, at both levels. In each case the
RTL meets the requirements (388 cycles a window at eight lanes and 772 at
four, bins bit-exact, nothing lost), so the RTL stays and the documents
and the reference model's window schedule follow it. The causes are listed
below.

==========================  ============================================  =================================================
Rule                        Release 1.5's documents                       RTL
==========================  ============================================  =================================================
first beat to an idle       taken in the cycle in which rule 3 can        taken four cycles after its offer, because the
engine                      choose a new window                           input stage registers ``s_axis_tvalid``
                                                                          (``first_offered``) and the choice passes
                                                                          ``commit``, ``accept_delay`` and
                                                                          ``window_accept`` into the TREADY register
pass that waits for a       from the cycle after the drain's last read    no earlier than the second cycle after it,
drain                                                                     because the output reorder drives
                                                                          ``drain_last_read`` from its issue register, a
                                                                          cycle before the pins
slot of a drained window    free once its last read is issued             free for a first beat taken from the third cycle
                                                                          after it, because ``drain_last_read`` clears
                                                                          ``slot_busy`` a cycle before the pins and the
                                                                          slot is chosen three cycles before the first
                                                                          beat
==========================  ============================================  =================================================

The model's ``schedule_windows`` now applies the three delays
(``OFFER_DELAY``, ``DRAIN_RELEASE``, ``SLOT_RELEASE``), and takes a source
that offers on the budget grid, only once the engine could take a first
beat, or at given cycles, with late beats spread over each window.
``window_figures`` gives every schedule figure that the documents quote,
and the model's schedule tests assert them together with the three cases
below. With each of the three delays set back to the old rule, the tests
fail (two to four failures each). The figures that changed are listed
below, eight lanes first and four lanes in brackets, from the model at
commit 4d2cfcc.

==================================================  ==========================  ==========================
Figure                                              Release 1.5's documents     Now
==================================================  ==========================  ==========================
late cycles a window within the budget, counted     12 (28)                     8 (24), counted from the
from TREADY's first rise                                                        fourth cycle before it
budget rate, longest wait of a first beat           48 (114)                    52 (122)
first beats of a stream's first pair, cycles apart  132 (260), no exception     68 (132)
second window of a two-window stream, first beat    839 (1,543) by the rules    840 (1,544)
to TLAST
==================================================  ==========================  ==========================

A source that offers each first beat only once the engine could take it
loses the four cycles of the offer. With 12 (28) late cycles a window it
gets 404 (804) cycles a window in the model, and with 8 (24) exactly 400
(800). A source that offers each first beat at least four cycles before
the engine could take it, as one that is always valid between windows
does, keeps 388 (772) and the full 12 (28) late cycles. A first beat
offered one to three cycles before that is taken one to three cycles late
(401 to 403 cycles a window with 12 late cycles). A source that holds a
first beat back after the engine could take it loses that wait too, which
no count from ``s_axis_tready`` shows: a DMA that offers each window after
the TLAST of the window two before takes every window within 68 cycles of
the count and runs at 422.5 cycles a window (804.5 at four lanes). The
interface specification names the sources that its count covers. The longest budget-rate latency, 855
(1,639), did not change, nor did the stream figures of interface
specification section 5.

2. Measurement of the RTL
=========================

The three cases of the model's tests give, at eight lanes (four lanes in
brackets), a lone window's first beat in cycle 0:

- a second first beat offered from cycle 78 (143), while the first window
  waits for its F2, is taken in cycle 144 (273), after that F2
- a second window whose first beat is taken in cycles 512 and 513 (901 and
  902), after the lone window's last drain read in cycle 511 (900), gets
  slot 1; one taken from 514 (903) gets slot 0
- in a two-window stream, the second window's I3 begins in cycle 777
  (1,481), two cycles after the first window's last drain read, and its
  TLAST comes 840 (1,544) edges after its first beat

The budget-rate rows were measured on the RTL of both levels with a copy
of the testbench outside the repository, which adds a source that offers
every first beat on the budget grid and a monitor of the ports (not
committed: the documents change alone). Over 20 and 24 windows the RTL
gave the model's figures window by window:

=================================  =======================================  =============================================
Level                              Waits of the first beats (cycles)        First beat to TLAST (edges)
=================================  =======================================  =============================================
``czt_engine``, grid 400           4, 52, 24, 37, 26, 14, then 4            515, 571, 740, 844, 843, 845, then 855
``czt_engine_l4``, grid 800        4, 41, 78, 115, 11, 87, 22, 72, 122,     904, 904, 904, 1023, 1203, 1318, 1433, 1433,
                                   31, then 4                               1548, 1612, then 1639
=================================  =======================================  =============================================

A lone first beat offered to the idle engine was taken four cycles later
in each of four tries a level, on both parities of the offer cycle. Every
run ended with the testbench's own checks passed. The comparison was seen
to fail on waits and latencies shifted by one cycle and on a scratch copy
of the scheduler changed by one cycle, whose bins were still correct.

3. Crossing times
=================

The crossing times were derived register by register from the ring node,
the ring side of the crossing and the radar port, and measured on the RTL
of both tops through their ports with a second testbench outside the
repository, at the nominal clocks and at 14 phases of ``clk`` against
``ring_clk`` over its whole period. The simulator samples ideally, so the
guaranteed bounds below add one destination cycle to each synchronizer
whose input can change near an edge. Both levels gave the same figure in
every item.

=======================================  ====================  ==============================  =========================
Item                                     Measured              Stated bound                    Runs
=======================================  ====================  ==============================  =========================
radar side applies a crossing write      3rd ``clk`` edge      4 ``clk`` cycles (26.7 ns)      140 writes (CTRL, CHIRP1,
after the ring edge of its fourth flit   (13.4 to 20.0 ns)                                     KERNEL)
STATUS.PENDING after that edge           falls at the 5th      the 5th ring edge               140 writes
                                         ring edge
next crossing write answered RETRY       5 cycles RETRY,       RETRY at 5, never at 6 or more  42 and 168 frames
(frame spacing in ring cycles)           6 to 9 OK
no first beat after ``ring_rst_n``       taken by the 6th      the 7th ``clk`` edge            1,022 resets
falls                                    ``clk`` edge
resend after ``rst_n`` rises             PENDING falls 14 to   18 ring cycles (720 ns)         686 resets
                                         18 ring cycles later
PENDING while CORE_RESET is 1            always 1              always 1                        39,150 ring cycles, 6,584
                                                                                               STATUS reads
WINDOWS after the TLAST take             4 or 5 ring edges     5 ring cycles, read at the 6th  560 windows
event before ``rst_n`` falls             latest loss 66.7 ns   lost only under 2 ring cycles   4,900 resets
                                         before the fall       (80 ns)
=======================================  ====================  ==============================  =========================

A ring reset cleared WINDOWS and the sticky framing error and counted no
event after it. Each measurement was seen to fail on a changed copy of the
RTL: a crossing that is free before the acknowledge falls (PENDING 3
cycles, a write 5 cycles after the last answered OK), an enable kept
through a ring reset (first beats taken up to the 12th edge), and the
event guard removed (a window counted twice after a radar reset). A copy
with three-stage synchronizers still met the looser figures of 80 ns, 10
``clk`` cycles and 36 ring cycles that had first been seen at the ports,
and was caught only by the RETRY spacing, so the documents give the tight
figures above.

A first beat that the scheduler chose while the enable was still seen is
taken up to three cycles after the radar side drops the enable, after a
ring reset or a CTRL write alike, and its window is closed at once and
leaves as a full output window of one beat and 63 zero beats, counted in
WINDOWS. The interface specification's framing table now states the case.

4. Documents and their review
=============================

The specification (sections 5.5, 5.6, 6.1, 6.2, 6.4 and 9.6), the
interface specification (sections 2.1, 3.2, 3.3, 4 and 5) and the
integration notes (sections 3 and 11.3) state the rules above, the
corrected source allowance and budget-rate figures, and the points that
they left open: the first pair of a stream, when a beat taken by the sink
frees its credit, which window rule 2 means, the register values after a
ring reset, the crossing times, when a window counts in WINDOWS, that both
clocks run continuously, PENDING during a radar reset, and the events that
a radar reset can lose.

A reviewer who had no part in the corrections ran a testbench of each top
against the model's schedule for several kinds of source, window by window,
and the crossing measurement again, and found two major and six minor
faults in the first draft (design review record, section 17). The
allowance did not cover a source that holds a first beat back, and rule 1
gave the pass after a drain an exact cycle that holds only when no F1
intervenes: in a stream, the next pair's first F1 runs first, and the
waiting I3 begins in cycle 780 after a last read in 775. Both are
corrected, with the minor points, and the RTL matched the model for every
source that the reviewer ran.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 6250a78, with an empty build folder
and an empty HOME on a new machine, ended ``73 passed, 0 failed``, listed
misses 0, in 100 min 55 s of its 180, beside the measurement and review
benches and the mutant retries. The release DEFs compared 2 of 2 equal.
The later commits change the model's late allowance, whose tests passed
on a clean clone, and documents.

6. Not run or left open
=======================

- No RTL, constraint, flow or layout changed, and no sign-off run was made
  for these documents. The measurement benches of sections 2 and 3 are not
  part of the repository or of CI, so no committed bench checks the
  budget-rate waits or the crossing times; the model's tests check the
  schedule figures.
- The comment in the ring crossing's RTL still says that an event less than
  about two ring cycles before a reset may be lost. The RTL is frozen, so
  the comment stays; specification section 6.4 gives the bound.
- The simulator warns that ``bf_s3_result`` of the four-lane butterfly has
  a second writer: the low and high halves of the vector are written by two
  clocked processes on two gated clocks. Synthesis and sign-off take it as
  two registers, but a tool that applies the language's one-writer rule to
  the whole vector can refuse it.
- The source that offers only once the engine could take a first beat was
  run in the model alone.
- The crossing bounds hold at the nominal clocks, where four ``clk``
  periods fit in one ring period with 13.3 ns to spare. The metastable
  cases and the one-cycle margins are derived, not simulated, and the
  spacing of the event toggles (at most one change in 24 ``clk`` cycles)
  was not measured.
- In the crossing measurement the simulator of the unit benches dropped
  ``clk`` edges, for the design's registers too, when a testbench process
  woke from a 1 ps delay in the picosecond of the edge. Independent edge
  counters found it, and every figure above comes from runs with no missed
  edge. A short reproduction did not show it. The ring unit bench of CI
  drives with delays at 1 ps resolution and was not checked for it.
- The control-mutant rows of ``signoff/pending`` were tried again on this
  machine with the same command version (``--only mutants``, each into its
  own folder): the eight-lane base caught 12 of 20 with the same eight
  survivors, the derivative 10 of 20 with two proved equivalent, as in the
  retry of run record 12. The ECO'd configuration was not run again.
