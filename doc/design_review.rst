=====================================
Pontevedra-CZT design review record
=====================================

1. Review of the architecture plan
==================================

The plan was reviewed before design work by reading and arithmetic alone.
Each finding below was worked as a concrete case. The severity, the fix
taken into the specification and the test or run that covers it are listed
in the table.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
R1     Eleven stages from read capture to write register gave a    serious   The balance set is the six butterfly and multiplier         stage-balance script on placed and signed-off
       spare stage and a two-level rotation stage beside a light             stages only, the crossbars being units of their own.        timing (``scripts/stage_balance.py``)
       W8 stage, a slack spread of about 5 ns against 1.0 ns.                L is 12 with no spare stage, and carry-save cuts even
                                                                             out the stages.
R2     A one-cycle TREADY drop during a drain loses beats in a     serious   Six-beat output FIFO with credits, port A kept for the      bench run ``stalls``; read-after-write and port
       two-entry skid buffer, and reading only into free space               drain until its 64 reads are issued, next pass held.        assertions in the RTL
       runs the drain into the next pass.
R3     A chirp-rate write while running makes the next window      minor     Chirp writes, like kernel writes, are refused with ERROR    bench run ``ring``
       use the new chirp with the old kernel.                                unless disabled and idle.
R4     At four lanes the halves of a butterfly need one more       minor     L is 12 at eight lanes. The four-lane variant (L = 13)      not built: the RTL accepts only eight lanes
       stage, and with a spare stage L would reach 14.                       is not implemented.
R5     The drain reads bin 7 before I3 writes it if I3 takes its   minor     I3 issues its butterflies in natural order, so the drain    read-after-write assertion in the RTL; model test
       butterflies with the low digit as the slow index.                     follows read after write.                                   of the drain order
R6     A radar reset after OK on a kernel write that is still      serious   Four-phase handshake with held registers without reset,     bench runs ``radar_reset`` and ``ring_reset``
       crossing loses the word, a ring reset that clears the                 a pending request completed after a radar reset,
       held data writes zero, and an asynchronous reset on SRAM              configuration resent, SRAM-side registers reset
       enable flops can land inside the macro's hold window.                 synchronously.
R7     A ring reset in mid-frame makes the node parse the next     serious   Four-flit frames separated by an idle cycle, a header is    bench run ``ring_reset``
       frame out of step and take a data flit as a header.                   a valid flit after an idle cycle, and after a reset only
                                                                             after an observed idle cycle.
R8     The source stops mid-window and firmware disables: the      serious   Disabling closes the open window as an early TLAST would,   bench run ``framing``
       window never closes, idle is never reached and every                  and STATUS shows an open input window.
       kernel write gets ERROR.
R9     With the status in the header, an ERROR for a write while   serious   A fourth flit carries the status, decided from the          bench run ``ring``
       enabled or to an unmapped address cannot be sent.                     registered address and data.
R10    A radar reset at beat 24 with the source still sending      minor     The source restarts at a window boundary after a radar      bench run ``radar_reset``
       turns beats 24 to 63 into a window with a wrong TUSER.                reset, and the outcome when it does not is stated.
R11    Utilization counted with plain flip-flops started the core  minor     Utilization is counted with scan flip-flops in place.       ``scripts/check_floorplan.py`` on the floorplan
       at 65.5%, not 62%.
=====  ==========================================================  ========  ==========================================================  ===================================================

2. Second review of the plan
============================

A second reading of the plan found the three cases below. Each was given a
test or a structural check on the design as it stands.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
S1     A radar reset asserted asynchronously changes a kernel      serious   The radar reset is asserted and released synchronously in   bench run ``radar_reset`` (kernel kept across a
       bank address inside the macro's hold window during an F3              the whole radar domain, so no reset edge reaches the        reset without reloading); netlist check that no
       read, and the damaged kernel is never reloaded.                       macro pins or the logic feeding them at a random time.      radar-domain flip-flop has an asynchronous reset
S2     After a disable in mid-window the DMA cannot withdraw its   serious   The disabled engine keeps TREADY high and discards the      bench run ``framing``
       held beat, so on re-enable beat 20 is taken as beat 0.                rest of the source's window through its TLAST.
S3     The node must replace the data flit before it can see the   serious   The node answers the third and fourth flits as they pass,   bench run ``ring``
       frame's length, so "other lengths pass unchanged" cannot              takes a write with the fourth, and passes later flits
       be built.                                                             unchanged. A shorter frame never writes.
=====  ==========================================================  ========  ==========================================================  ===================================================

3. Review of the changes to the plan
====================================

The specification changes the plan in six places: the radar reset is taken
synchronously in the whole radar domain, ring frames of other lengths are
answered on their third and fourth flits, a disable discards the rest of
the source's window, the premultiplier joins the schedule four cycles after
a beat, the register map and status codes are fixed, and only eight lanes
are built. A reviewer who had no part in them worked concrete cases through
the changed documents. The faults found are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
C1     A CTRL write under way at a radar reset reaches the radar   serious   CTRL carries the committed chirp rate across with the       bench run ``radar_reset``
       side before the resent chirp rate, so a window starts with            enable, so a CTRL that crosses ahead of the resent CHIRP
       the chirp rate cleared.                                               brings its own chirp rate.
C2     Either reset clears the event toggles of its domain, so     serious   The ring side reloads its toggle references while it sees   bench runs ``radar_reset`` and ``ring_reset``
       WINDOWS counts a window and FRAME_ERROR is set with no                the radar domain in reset and after a ring reset, with the  (WINDOWS and STATUS read after each reset)
       event.                                                                core-in-reset level taken from the synchronizer.
C3     The cycle in which TREADY rises for a new window was not    serious   A new window is chosen in the cycle its first beat is       bench runs ``latency`` and ``workload``; the
       defined, and two butterflies could compete for one issue              taken and claims the issue cycles from four cycles later.   model's cycle model (388 cycles per window)
       cycle.
C4     Two framing errors within one ring cycle flip the toggle    minor     A toggle changes at most once in 24 clk cycles and events   bench run ``framing``
       twice, and the sticky bit is never set.                               in between are merged.
C5     A disable in the cycle of a TLAST or first beat has no      minor     A beat taken while the enable is still seen belongs to the  bench run ``framing``
       stated outcome.                                                       window, and a TLAST beat ends it with no discard.
C6     A source that abandons its window after a disable loses     minor     Stated as the source's obligation. No logic added.          not tested, the source's own behaviour
       its next window to the discard.
C7     The ring reset synchronizer had no scan bypass, so shift    minor     ``scan_mode`` bypasses both reset synchronizers.            scan shift simulation of the routed netlist
       data would reset the ring domain.
C8     With a synchronous radar reset the stream handshake         minor     Integration rule: ``clk`` runs during reset and the         not tested, an integration rule of the
       outputs are undefined for three clk edges.                            neighbours share the radar reset.                           integration notes; four-state reset check
C9     The fourth window slot can never be used.                   minor     Documents corrected: at most three slots are in use.        bench run ``stalls`` (STATUS.SLOTS)
C10    A source with gaps stretches F1 and misses the rate.        minor     The rate assumes 64 beats within 80 cycles.                 bench run ``workload``
C11    A firmware write meeting the resend, a KERNEL commit after  minor     Rows added to the conflict table. The node resends its      bench run ``ring``
       an even write to another word, and the resend of an                   committed chirp rate.
       uncommitted CHIRP0 were not stated.
C12    "Its third flit may be replaced" cannot be checked.         minor     A three-flit read is answered on its third flit as a full   bench run ``ring``
                                                                             frame, and a three-flit write passes unchanged.
C13    IDLE and INPUT_OPEN were not tied together.                 minor     IDLE is out of reset, disabled and SLOTS = 0.               bench run ``framing``
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound the minimum reset lengths, the
clock gates during a synchronous reset, the pending request at a radar
reset, the frame rules, the lone-window latency of 452 cycles, the
premultiplier start values, the output FIFO credits and the register map.

4. Review of the reset output change and the integration notes
==============================================================

The reset of ``m_axis_tlast``, the timing of the ring scan chain on
``ring_clk`` and the first integration notes were read by a reviewer who
had no part in them. The faults found are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
N1     With ``ring_clk`` stopped during a radar reset the ring     serious   Both clocks must run while either reset is low, stated in   not tested, an integration rule of the
       side never sees the reset, resends no CHIRP or CTRL and               the specification, the interface specification and the      integration notes
       counts the cleared toggles as events. With ``clk``                    integration notes.
       stopped during a ring reset the radar side keeps its
       enable.
N2     A radar reset that falls within the pin's path delay of an  minor     The radar outputs are defined from the third edge when      four-state reset check (outputs judged from the
       edge is first captured one edge later, so the outputs are             ``rst_n`` meets its 2.7 ns budget and from the fourth in    third edge with ``rst_n`` low from time 0)
       defined only from the fourth edge.                                    any case, and at power-up after three edges.
N3     ``m_axis_tlast`` holds its last value between beats, which  minor     Stated: TLAST is low from reset to the first beat, keeps    bench runs ``workload`` and ``stalls`` (TLAST
       "low during and after the reset" did not say.                         its last value between beats and is read with TVALID.       judged on each taken beat)
N4     The notes gave the port budgets without their minimum       minor     The minimum delays (0.0 ns) are listed as hold budgets.     sign-off timing of both modes at three corners
       delays.
N5     The parasitics of every corner come from one set of         minor     Corrected: the views carry sign-off's own corner files      ``make check_view_timing`` (views against
       nominal extraction rules.                                             (1.12 and 0.88 times the capacitance at the slow and fast   the routed block at each corner)
                                                                             corners), and the notes tell the chip not to scale them
                                                                             again. The first fix, that the chip adds its own RC
                                                                             corners, was wrong.
N6     The block's constraints call a procedure of the sign-off    minor     The hand-off carries the functional constraints resolved    ``make handoff``
       environment, which the chip's tools do not have.                      on the routed layout, and the shift constraints likewise
                                                                             since section 5 (S1).
N7     Capture was not described, and the switch of ``scan_en``    minor     Capture is described, and the layout times the ``scan_en``  layout timing of ``scan_en`` (18 ns input delay,
       was timed against a 2.7 ns input delay only.                          switch with 18 ns of input delay over six ``clk`` cycles.   six cycles)
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound the output stream around the
reset cycle by cycle, the radar reset synchronizer, the minimum reset
lengths with both clocks running, the port budgets against both sets of
constraints, the pin edges, the supply crossings of the IR check, the scan
chains and their constraints, and the views.

5. Review of the timing correlation, shift timing and register accounting
=========================================================================

The sign-off timing of the flow, the ECO margins, the free ``scan_en`` in
shift mode, the removed register bits of specification section 2.6 and the
matching parts of the integration notes were read by a reviewer who had no
part in them. The faults found are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
S1     The hand-off had no resolved shift constraints, and the     serious   The shift constraints are written resolved on the routed    ``make handoff``, integration notes section 5
       timing models hold functional mode, so the chip could not             layout and handed off. The notes give the window against
       time ``scan_en`` against its window at both clocks.                   both clocks, the alignment it needs, and the functional
                                                                             scope of the models.
M1     The layout did not repair the hold of ``scan_en`` into the  minor     The layout times ``scan_en`` against ``ring_clk`` too,      sign-off timing of mode ``shift``
       ring chain, which the functional crossing exceptions cut.             each register against its own clock.
M2     The shift crossing comments were stale, and ``scan_en``     minor     The comments give capture's turn-taking as the reason.      sign-off constrained and exceptions checks
       timed against one clock reached the other clock's                     False paths on those launches were taken back because
       registers as paths that do not exist.                                 sign-off then found the crossings unbounded, so they keep
                                                                             the 40 ns crossing bounds.
M3     The notes said the crossings are not timed for capture,     minor     Only hold is untimed, and the notes ask for 40 ns between   not tested, a tester rule of the integration notes
       though their setup is bounded.                                        pulses of the two clocks.
M4     Two RTL comments said that synthesis keeps every register.  minor     The comments are corrected, the logic is unchanged.         ``make removed_registers``
M5     Section 2.6 put ``phase_valid`` in the premultiplier and    minor     Both stated.                                                ``make removed_registers``
       did not state that bit 0 of the other rows is 0.
M6     The ECO's rules copy also scaled a column of the            minor     Only the capacitance tables are scaled, and the comment     flow run of the clean sign-off
       resistance tables, and a comment said every corner was                says which timing uses what.
       extracted from a copy.
M7     The ECO's hold margin rested on one layout's residual,      minor     The ECO reads hold again on the fast corner's capacitance   ECO log of each run
       read on the slow corner's capacitance.                                and repairs it there when it falls under the margin.
M8     The notes did not say that the corner factor lives in the   minor     Stated, with the rule that the chip must not scale the      not tested, an integration rule
       SPEF unit line alone.                                                 files again.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound the arithmetic of section 2.6 (the
varying bits of both rows recomputed from the RTL, and the count of 286),
the free ``scan_en`` of mode ``shift`` with its clock gate test enables and
the ring chain, the layout multicycle on ``scan_en`` with functional mode
independent of it, the final timing method against sign-off's files, and the
ECO setup margin.

6. Review of the power plan
===========================

The plan's section on power after release 1.0 was reviewed before any work
on it, by reading and arithmetic. The findings, as taken into the
specification (section 6.6) and the sign-off configuration, and the test or
run that covers each are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
P1     A lone window, or the last one before a disable, drains     serious   Each working bank's port A and port B registers have a      bench runs ``latency`` (lone windows) and
       through port A with no pass running, so bank interfaces               gate of their own, opened by their own accesses, drain      ``stalls`` on the RTL and, in sign-off's
       gated with the data path lose the drain reads. A long                 reads included.                                             gatesim, on the routed netlist; the activity
       sink stall fails the same way.                                                                                                    bench's idle check of each bank gate group
P2     A gate on the radar side of the ring node stops its         serious   The ring node, its synchronizers and the radar side of the  bench runs ``ring``, ``radar_reset`` and
       request synchronizer, so no crossing write completes.                 crossings stay on the free-running clocks.                  ``ring_reset`` on the RTL and the routed netlist
P3     A gate that closes with the last access strands the         serious   A gate opens one cycle before its group's first load and    bench runs ``workload``, ``latency`` and
       output FIFO's last beats and TLAST and drops the kernel               stays open until the last one has loaded, read captures,    ``stalls``, bit-exact, on the RTL and the routed
       read capture two cycles after the last address.                       enables returning to 0 and beats in the FIFO included.      netlist from three random starts and all ones
P4     A power window that ends at the last TLAST includes the     serious   The window runs from the first output TLAST to the TLAST    ``make power_window``; run records 06 and 07,
       last windows' lone inverse passes and reads low.                      two windows before the last.                                both in the same window
P5     An enable into a gate at the root of a subtree loses the    minor     Each enable comes from a register beside its gate, loaded   sign-off timing of the gating checks and the
       subtree's insertion delay, and a gate far from its bank               a cycle early, and each bank gate is in its bank's module   SRAM paths at three corners; see R2 below
       splits the bank's clock from its registers.                           and placed in the bank's band.
=====  ==========================================================  ========  ==========================================================  ===================================================

7. Review of the power recovery
===============================

The gates as built, the SRAM writes left out, the clock tree's slew aim and
the power window were read by a reviewer who had no part in them, against
the requirements and the plan. Cases were worked by reading and arithmetic,
with timing read from a snapshot of the routed layout. No serious fault was
found. The minor ones are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
R1     The window from TLAST 1 to TLAST 18 holds 17 intervals,     minor     Kept as the plan defines it, so that the baseline and the   ``make power_window``
       eight whole periods of 776 cycles and one short interval              recovered layout are judged in one window. The short
       of 132, which weighs that interval about 0.2 to 0.3 mW.               interval is stated in run record 07.
R2     Each bank gate sits in its bank's band, but the tree        minor     Not changed. The read capture and SRAM input paths keep     sign-off timing of mode ``func`` at three
       builder splits its branch from the SRAM's one to seven                1.78 to 2.09 ns of setup at the slow corner and 0.21 to     corners; listed as an open item
       levels above the SRAM's tap, so little of the path is                 0.29 ns of hold at the fast corner on the reviewed
       shared.                                                               snapshot.
R3     Each enable ORs in ``~rst_n``, so the worst path into the   minor     Not changed. The term is the output of the reset            sign-off timing of the gating checks
       gates starts at the radar reset synchronizer across the               synchronizer and keeps 2.3 to 3.8 ns of slack at the slow
       die, not at the enable register.                                      corner; the gating checks time it.
R4     The gate pins' clock slew reaches 136 ps at the typical     minor     Sign-off's clocks check judges register clock pins and      sign-off ``clocks`` check; listed as an open
       corner (registers 95 ps), close to the 150 ps that the                passes. The margin at the gate pins is stated in the        item
       clocks check allows at register pins.                                 integration notes.
R5     Fast-corner hold fell from 0.115 to 0.085 ns on a scan      minor     Met at every corner. Listed.                                sign-off hold of both modes at the fast corner
       path from an enable register into its own gated group.
R6     The post-chirp units of lanes 4 to 7 now serve no output,   minor     Not removed in release 1.1. Their gates pass I3 issues      RTL of release 1.2, which no longer has them
       since their I3 results are not written, but they keep                 only, about 0.6 mW in all. Removed in release 1.2 (section  (section 8)
       their registers and open their gates.                                 8).
R7     A kernel write opens all four kernel interface gates.       minor     Not changed. It affects the kernel-load figure only.        listed as an open item
R8     The assertions do not cover the capture edge after a        minor     Not changed. A lost capture changes bins, which the         bench runs, bit-exact
       bank's last access, and the kernel word stage has none.               locked bench compares bit-exact in every run.
R9     The share of edges in section 6.6 named no span, the        minor     The span is named, and the release notes and integration    documents
       power figures of the documents were release 1.0's, and                notes give the sustained, idle and kernel-load figures
       the plan's power review was not recorded here.                        and the tree as built (section 6 above).
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound each gate's open edges for a lone
window, the last window before a disable, back-to-back windows, sink
stalls longer than the FIFO's room, consecutive drain beats on one bank,
kernel writes at a radar reset, chirp rate takes after a restoring CTRL,
the first edges of a reset and its release, scan shift with ``scan_en`` on
every test enable, and the I3 writes left out (locations 256 to 511 are
read by no drain, no later pass and no model output).

8. Review of the area plan
==========================

The plan's section on area after release 1.1 was reviewed before any work
on it by reading and arithmetic, with the routed netlist and DEF of
release 1.1 read but nothing run. The findings, as taken into the flow, the
specification and the sign-off configuration, and the test or run that
covers each are listed below. Finding numbers are those of the plan's
review.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
17     2,592 ties hold SRAM pins. The placement step moves a tie   serious   Only flip-flop ties are shared. Each SRAM pin keeps its     global route of run routed_13 with no overflow;
       into its bank's band only when its net has at most three              own tie, which the detailed placement stage fixes in the    2,592 SRAM ties at 17.8 and 18.5 um from their pins
       pins, so a tie shared over eight SRAM pins stays outside              bank's band.                                                on average, 31.1 um at most (run record 08, section
       the band, and the kernel bank ties end about 90 um from                                                                           3.1)
       their pins with the overflow at K1 of run record 04.
18     The shrunk core drops the easternmost VDD strap at x =      serious   The feed points are generated from the straps of the power  make power_sources_cases (a point off the grid
       3,690.28 um, while the sign-off configuration typed in                grid as built (make power_sources), and make signoff first  fails); sign-off's IR drop on the shrunk layout in
       feed points on it, so the IR-drop check cannot run.                   checks that each lies on a TopMetal1 strap of its net in    run signoff_11
                                                                             the routed layout.
19     A rule that keeps a buffer only where a functional check    serious   A class is kept where sign-off needs it in either mode at   sign-off of both modes at three corners in run
       needs it removes the scan enable tree and the scan data               any corner, or where the flow's margins need it. The        signoff_11; the classes with counts in run record
       buffers, which mode shift needs, and the cells of the                 settings list the classes, and none is taken out.           08, section 4
       flow's capacitance and hold margins.
20     The post-chirp estimate counted flip-flops only, and the    minor     The estimates rest on the area breakdown of release 1.1     make area_breakdown on release 1.1 and on routed_13
       standard-cell area was misread as 2,035,000 um2.                      (2,057,513 um2), and the aim is 6% of it, about 123,000     (run record 08, sections 1 and 5): 146,480 um2 less
                                                                             um2.
21     The removal takes out flip-flops and eight clock gates,     minor     The counts change with the RTL in one change: 12,879 flip-  scan shift simulation through the 17 chains of the
       while the scan description, the specification and the                 flops and 33 gates, four rate and four chirp gates.         routed netlist and make handoff's scan description
       activity bench held fixed counts of 13,279 flip-flops and                                                                         in run signoff_11; make bench_probes with the 33
       eight rate and chirp gates.                                                                                                       gates
22     The 13,130 flip-flops with tied reset pins reset            minor     They are named as flip-flops without an asynchronous        make check_radar_resets on the synthesized and the
       synchronously, and the radar reset check requires their               reset, and sharing their ties is the only saving there.     routed netlist of routed_13
       asynchronous reset pins to be held by a tie-high cell.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound that every output bin is
unchanged by the removal, because lane ``l`` covers bins ``64 l`` to
``64 l + 63`` and the I3 writes of lanes 4 to 7 are already left out, that
lanes 4 to 7 then take a known twiddle exponent of 0, that the select
stage, the latency of 12 and the six balanced stages are unchanged, that
the scan pins' tie goes at the scan stitch, and that the bank row and the
kernel stack fit the shrunk core.

9. Review of the area recovery
==============================

The RTL change, the shared ties, the floorplan count, the feed points and
run record 08 of release 1.2 were read by a reviewer who had no part in
them, against the requirements, the plan and the review of section 8.
Cases were worked by reading and arithmetic on the routed layout of
``routed_13``. The faults found are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
A1     The removal moves the mutant draw. Two control mutants of   serious   Neither the design nor the draw is changed. Both mutants    make bench_probes_mutants (104 and 107 caught); run
       release 1.1 in the post-chirp units of lanes 6 and 7,                 change no output, and the proofs that should replace them   signoff_11, mutants open; run record 08, section 6
       which sign-off had set aside, go with those units, and the            end with no answer at the command's 20 s limit, so the
       redraw takes in 104 and 107, a rate gate and a chirp gate             item stands in the pending list with a tool reason. The
       of one lane held open. The port-level bench then catches              activity bench catches both. The run record gives the
       12 of 20 in control logic against a bar of 14, and the run            sign-off of the recovered layout.
       record gave no sign-off of the recovered layout.
A2     One reset tie net of routed_13 is 368.8 um, six times the   minor     The detailed placement stage moves a tie whose load has     make check_layout_cases (fails at a distance of 5
       share distance, because legalization moved the tie of a               left the share distance back to the centre of its loads     um); the check found the load of routed_13 at 367.8
       single load 174 um and its flip-flop 178 um after the ties            and legalizes again. The routed-layout check fails on any   um; routed_14 has its farthest load at 56.8 um
       stage had grouped them. Nothing in the flow or sign-off               flip-flop tie load beyond the share distance.
       caught it.
A3     Run record 08 put the floorplan's count of the recovered    minor     Corrected, with the figures of each run and the rows        run record 08 and the run table
       layout to the buffer measure, left table gaps unmarked,               added.
       left the ties out of the count of added cells and had no
       rows in the run table.
A4     The specification said that locations 256 to 511 are never  minor     Both passages corrected.                                    specification sections 3.2 and 7.1
       written, when only I3 leaves out its writes, and that the
       outline takes the synthesized cell area, which the
       floorplan now counts without the synthesized buffers.
A5     The integration notes and the README gave release 1.1's     minor     Counts and comments corrected.                              integration notes, README, flow settings
       counts (13,279 flip-flops, 41 gates) as current, and two
       flow comments still said that each tie keeps one load or
       that repair merges ties.
A6     In lanes 4 to 7 bit 0 of the lookup index is always 0, yet  minor     Not changed. Removing them is a further RTL change for      listed as an open item
       its four delay registers stay, each held by a tie: 16                 0.05% of the area.
       flip-flops and about 1,000 um2.
A7     The feed point generator and its check share the chip       minor     Not changed. The die's origin is 0, and the rows are those  listed as an open item
       strap rows, measured from y = 0, so a wrong chip pitch or             of the integration notes, section 2.
       a die with another origin would pass both.
A8     The antenna step of routed_13 warned that a net left its    minor     Not changed. The warning does not appear in routed_14, and  sign-off antenna check of signoff_11
       guides, so that its check missed the net's wires, and                 sign-off's antenna check passed on both layouts.
       reported no violation.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound that the drain reads only the
locations of lanes 0 to 3 after I3, so that the coefficient of lanes 4 to
7 reaches no write, that the exponent of those lanes is 0 in I3 and their
coefficient is known after reset, that the select register, the depth of
the lookup and the butterfly latency are unchanged, that the narrowed issue
valid has no other reader, the flip-flop counts of the specification, the
tie limits from the cells' Liberty defaults (fanout 8 and 0.3 pF, eight
reset pins 38 to 46 fF), that equivalence, scan and the radar reset check
are unaffected by shared ties, the 576 feed points of each net on the
shrunk grid, and the arithmetic of the run record's tables.

10. Review of the spare-cell and ECO plan
=========================================

The plan's section on spare cells and a metal-only ECO after release 1.2
was reviewed before any work on it by reading and arithmetic, against the
requirements, the whole plan, the release 1.2 design, its flow scripts and
the kit's cell library. Nothing was run. The findings, as taken into the
flow, the specification and the sign-off configurations, and the test or
run that covers each are listed below. Finding numbers are those of the
plan's review.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
23     The kernel load costs only 0.21 mW above idle in release    serious   The ECO is chosen as a listed, local and low-risk change    kernel-load and idle power of the base and of the
       1.2, 0.159 mW of it SRAM write power. The change saves                that proves the metal-only path, and is judged as the       ECO'd layout from the same analysis (run record 09)
       three edges of 201 interface flip-flops for each kernel               change of kernel-load less idle power, about 0.07 mW.
       word, about 0.07 mW, not the 1 to 2 mW planned.
24     The named cells sum to 134 um2 a cluster and 20 input pins  serious   The cells and areas are listed (specification section       make area_breakdown with spare cells and spare ties
       need three ties, while the ties stage shares only                     7.4). The spares stage gives each cluster three ties of     as classes of their own (run record 09)
       flip-flop ties, so the spare gates would take one tie a               its own, and the floorplan counts the clusters.
       pin.
25     The scan stitch counts every scan flip-flop of the kit and  serious   Spare cells carry the prefix ``spare_``. The stitch leaves  a clean rebuild of the base through the scan stitch;
       stops when the clock networks reach fewer, so the base                spare flip-flops out of its count and chains, and fails on  make check_stitch_cases (a spare flip-flop clocked
       could not be rebuilt through the scan stitch.                         one that is clocked, on a chain or not tied.                from clk stops the stitch)
26     The kernel interface registers stand in bands that hold     serious   One cluster stands in each SRAM band, as a member of its    the spare-distance check on the base layout, worst
       only the bank's own cells, so a cell near a band's outer              group. The distance is measured as a route that crosses no  96.0 um; the check fails without the band clusters
       end lies far from any grid cluster, exactly where the R7              macro. The kernel bands need more than one cluster (see     (make check_floorplan)
       ECO must wire.                                                        finding B1).
27     Each bank's new enable depends on the take and two bits of  minor     At least six two-input cells, held by the kernel band       the ECO's cell list (run record 09)
       the held kernel index, since the registered index decodes             clusters.
       a cycle too late, so the change takes six two-input cells.
28     A spare flip-flop whose inputs are tied high keeps its      minor     Every spare flip-flop has its reset tied active.            four-state reset check and sign-off's structure check
       power-up state, since its reset is inactive and its clock                                                                         on the base netlist
       low.
29     The worst fast hold ends at the kernel interface gate's     minor     Each cluster holds a delay cell and a diode. Antenna rules  sign-off hold at the fast corner and the antenna
       enable register, which the ECO rewires, and the flow's                are met by layer changes first.                             check of the ECO'd layout, with the frozen check
       hold and antenna repair add cells.
30     The flow already has a stage and target ``eco``, which      minor     The metal-only ECO has its own stage and target,            the frozen check of the ECO's sign-off
       adds and resizes cells.                                               ``metal_eco``.                                              configuration
31     The pending list is keyed by configuration, so the ECO's    minor     The ECO's configuration has pending rows of its own.        the ECO's sign-off verdict
       own configuration would fail on the mutants draw that the
       base lists.
=====  ==========================================================  ========  ==========================================================  ===================================================

Two changes to the plan were made while the base was laid out:

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
B1     A kernel band fills the channel between its pair of kernel  serious   Grid points that fall in a band stand there as members of   the spare-distance check on the base layout, worst
       banks, 784 um long, so one cluster at its centre leaves               its group, and a cluster is added wherever the route round  96.0 um, 99th percentile 96.0 um; 261 clusters
       the band's ends about 450 um away. Round the work banks               a macro is still longer than 96 um. The base holds 261
       and at the core's corners the grid's points fall on                   clusters (47,829 um2, 2.4% of the standard-cell area)
       macros, and the first layout had 1,652 cells over 100 um              against the plan's 190.
       from a cluster, the worst 176 um.
B2     In release 1.2's tree 17 of the 33 clock gates hung on      serious   Each such gate gets a leaf buffer, with more along the way  make clock_arrivals on the base layout
       trunk nets, the bank 3 port B gate 1,045 um from its tap              where its tap lies over 400 um off (specification section   (gate pins 45 ps at most, typical corner)
       with 323 ps of clock slew at the typical corner. The                  7.5). The base's tree put 8 gates on trunk nets, which
       base's own tree put 8 gates on trunk nets.                            took 11 buffers.
=====  ==========================================================  ========  ==========================================================  ===================================================

11. Review of the spare-cell base and the R7 ECO
================================================

The spares stage, the clock gates' leaf buffers, the ECO stage, the patches,
the difference script, the checks and both sign-off configurations were
read by a reviewer who had no part in them, against the requirements, the
plan and the review of section 10, together with the base as built and a
trial ECO on it. Cases were worked by reading, arithmetic and read-only
timing sessions. The faults found are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix or reason                                               Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
C1     80 of the 261 clusters stand in band groups, and the fill   serious   Not changed. The group fixes where cells stand, not where   specification section 7.4; listed as an open item
       and the distance check count them for every cell. Counted             their wires run, so a band spare can serve logic outside
       against clusters outside the bands alone, 2,321 of the                the band. The specification says so, and the cost, a wire
       122,153 cells outside the bands lie over 100 um from a                through the band's pin edge.
       cluster, the worst 172 um.
C2     The check measures from a cluster's centre on 4 um          minor     The error is stated in the specification. Not changed.      specification section 7.4
       squares, so a spare cell may lie 12 um farther and the
       squares add up to 8 um, while the worst reads 96.0 um.
C3     The ECO drives ten inputs through spare buf4 cells over     minor     The copy and buf4 rules are stated in the specification,    ECO sign-off, electrical and slack checks
       2.2 to 3.3 mm of new wire (23,122 um added), which the                section 8.1. Slew and load are within the library's
       specification's ECO procedure did not describe.                       limits at every pin.
C4     The ECO stage's summary gives hold and setup before the     minor     The summary lines name the stage's own extraction and       run record 09
       change from its own extraction, which differs from the                corner; the final timing of both layouts is compared in
       base's final timing (0.062 against 0.105 ns fast hold).               the run record.
C5     The proof of the ECO'd netlist was seen to fail only with   minor     A case turns the last gate of bank 0's new enable from an   make eco_equiv_routed_cases
       no answer, on the unpatched base netlist.                             AND-OR-invert into an OR-AND-invert, and the proof must
                                                                             find the difference.
C6     Finding B2 gave 17 gates on trunk nets, release 1.2's       minor     Both figures are given, with their layouts.                 finding B2 above
       figure, against 11 buffers in the base's log.
C7     The ECO's reach settings stood in the flow settings, which  minor     They stand in the ECO stage's script.                       a clean rebuild of the base: the routed DEF equals
       every base stage hashes, so a change to them would lay out                                                                        the working one
       the base again.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound the staggered grid's cover, the
ties within the fan-out limit, the cluster area and the starting
utilization, that no clock gate hangs on a trunk net of the base, that the
ECO'd layout has the base's 270,912 components with the same masters,
places and status, fill included, that every R7 cell stands in its own
bank's band, that the patched index is the one that ``kernel_index`` loads
at the take, and that the frozen table keeps what the requirements fix.

12. Review of the four-lane derivative plan
===========================================

The plan's section on the four-lane derivative after release 1.3 was
reviewed before any work on it by reading and arithmetic, against the
requirements, the whole plan, the earlier findings and the release 1.3
design (RTL, bench, flow settings, floorplan, ECO scripts and run records).
Nothing was run. The findings, as taken into the plan, and the test or run
that must cover each are listed below. Finding numbers are those of the
plan's review.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
32     The input stage holds s_axis_tready high from a window's    serious   At four lanes the input stage takes a beat in every second  the workload, latency and framing runs at four
       first beat to TLAST and the zero fill issues a beat every             cycle of a window, with TREADY registered and high in       lanes with the source always valid, every bin
       cycle, while a four-lane first pass takes a butterfly                 alternate cycles. The zero fill is paced the same way and   checked and beats taken exactly two cycles apart;
       every second cycle, so with the source always valid beats             discards stay at full rate. The interface specification     an RTL assertion that no first-pass half arrives
       would collide with second halves or be lost.                          states the pacing for each level, and the bench takes the   while a second half issues
                                                                             beat spacing as a level constant.
33     A butterfly that holds its first half of raw points for a   serious   The halves are the even and the odd positions. Each half's  the stage-balance script on the derivative's placed
       cycle puts a register with no logic ahead of it among the             four-point terms are computed and registered as it          and signed-off timing, listing all six stages and
       butterfly stages (about 5.6 ns of slack against 0.8 to 1.1            arrives, the later stage joins them and L = 13. The         failing on a butterfly or multiplier register
       ns), and halves of positions 0 to 3 and 4 to 7 allow                  stage-balance rule names its six stages by register for     outside a named stage
       nothing to be computed before the second half arrives.                both levels.
34     Editing the sources that the eight-lane base is built from  serious   The eight-lane engine stays as released. Its routed DEFs    make release_defs in CI (base and ECO'd DEF against
       would lay out the taped-out base again, stop the ECO's                rebuild byte for byte and the patches apply with no fuzz.   the MD5 of release 1.3) and its case; the patches
       patches, which apply with no fuzz, and put a later                    A shared file changes only where that holds, and the        applied by make eco_rtl; the ECO's frozen check
       metal-only ECO on a base that was never made.                         four-lane logic, R7's fix included, stands in files of its
                                                                             own.
35     Halving only the output multipliers and the coefficient     serious   The premultiplier takes two multipliers at half rate and a  the derivative's first synthesis with cells and
       units leaves about 80% of release 1.3's logic, about                  butterfly half shares one set of four-point sums. The size  area by unit, set against 60,000 and the estimate
       91,000 cells, and the requirements' 60,000 at four lanes              is estimated by unit and corrected at the first synthesis,  (run record 10)
       is missed by about half.                                              neither padded nor cut in function. The 120,000 ceiling
                                                                             stands.
36     A bank row with the 216.96 um pin channel of the stream     serious   The derivative keeps the 3:1 aspect, with its outline from  the floorplan stage and make check_floorplan on the
       pins is 3,068.6 um wide, so a 3.0 x 1.1 mm outline stops              its first synthesis at 62% and a least core width of 3,069  derivative: aspect within 1%, 62% within one point,
       the floorplan stage and a 2.7:1 aspect fails the floorplan            um.                                                         all twelve SRAMs legal
       check.
37     The derivative's top has no lane parameter for a bench to   minor     Each level's bench top gives the body its lane count and    the latency run at each level
       read, and reading one inside the design breaks the bench              beat spacing as constants, and the cycle-exact latency
       rules, so FIGURE lanes could not be printed honestly.                 check ties them to the top.
38     Kernel word 8b + p lies in bank p / 2 and each multiplier   minor     The kernel banks are placed from the output order. With     global-route overflow at the kernel banks and the
       takes two output positions, so the stated reason to move              even and odd halves, bank q feeds output multiplier q       kernel-word path slack of the first routed run
       the kernel banks towards the multipliers was wrong, and               alone.
       there they would stand across the crossbar runs.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound: 768 of 800 cycles for a window,
about 776 with the eight-lane overhead doubled; the drain's 64 reads within
a 128-cycle first pass on port A; one write a bank per cycle within and
across passes, each location written 13 cycles after its read; either half
falling in four distinct banks, so that the crossbars stay rotations; the
butterfly arithmetic, the multipliers, the kernel order and the post-chirp
carrying over bit-exact; the reset lengths; the 120,000 ceiling; and the
bench's 40 s at about 15 to 20 s a run at four lanes. CI time, IR drop,
scan chain balance and the spare grid on the smaller die were not worked.

13. Review of the derivative's specification and RTL
====================================================

The derivative's specification (section 9), the interface specification's
levels and the four-lane RTL were read against the plan and its review of
section 12 by a reviewer who had no part in them. Cases were worked by
reading, arithmetic and runs of the model's own functions. No RTL was
simulated or synthesized for the review. The faults found and their fixes
are listed below.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
D1     Section 9 kept sections 2.6 and 6.6 for the derivative,     minor     Section 9 has its own clock-gating table (section 9.11, 29  the four-lane activity bench (make bench_probes_l4,
       but its never-read bits and its clock gates differ: the               gates) and its own list of never-read bits (section 9.12),  9 runs, and its 12 mutants); make removed_registers
       data path gate passes cycles 2 to 11, the premultiplier               and the removed-register check takes the level's list.      LEVEL=czt_engine_l4
       gate h + 1 to h + 7, the kernel word gate the edge of
       cycle 7 once per F3 butterfly, there are two rate and two
       chirp gates, and a kernel write opens only its own bank's
       gate.
D2     The write crossbar has no half input, so in each half the   minor     Stated in section 9.2. No write enable passes the words,    the workload run with every bin checked; sustained
       four banks that are not written take the other half's                 and the cost is part of the power in sustained operation.   power of the first full pass (run record 10)
       words into their data registers, which costs toggles and
       was not stated.
D3     The interface specification's source rule went from 80 to   serious   The 76 and 155 cycles are counted from TREADY's first rise  the model's schedule at both levels; interface
       76 cycles at eight lanes without a record of the                      for the first beat. The interface specification gives the   specification sections 2.1 and 5
       correction to release 1.3, the count had no start, and at             cost of a missed beat at four lanes, and the release notes
       four lanes a beat not offered in a high TREADY cycle costs            record the correction with its reason (388 + 16 = 404 >
       two cycles, not one.                                                  400). Finding C10 keeps its figure as recorded.
D4     Section 9.3 described the butterfly stages as planned, not  minor     Section 9.3 gives the stages as built, after the odd        make stage_balance LEVEL=czt_engine_l4 at placement
       as built, and did not say that the premultiplier's                    outputs' add moved into a register of its own in bf_s3,     and on the sign-off timing of the first full pass
       multiplier stages are outside the set.                                and names the butterfly and the output multipliers as the
                                                                             set.
D5     The interface specification gave only the lone-window       minor     Interface specification section 5 gives both for each       the model's schedule_windows at both levels
       latency, not the latency in a stream (1,611 cycles from               level, from the model.
       first beat to TLAST at four lanes) or the acceptance
       pattern of first beats.
D6     Nothing tested the derivative's copies of the ring node     minor     make level_copies compares each copy with the eight-lane    make level_copies_cases and ring_bench_l4_cases in
       and radar port, which carry R7, and nothing kept them                 file patched and renamed, and make ring_bench_l4 runs the   CI (a changed copy and a radar port that opens all
       equal to the released files with the R7 patch applied.                ring node's unit bench with its R7 patch on the copies.     four gates fail)
D7     At the reviewed commit the derivative's bench, sign-off     serious   The bench tops, the configuration, the level's flow and     CI's four-lane steps and the whole sign-off run of
       configuration and make targets were not in the repository,            its CI steps are committed.                                 the derivative (run record 10)
       so its claims could not be reproduced.
D8     Section 9.10 had no rule for a synthesis so small that 62%  minor     Stated: the least width and 62% hold and the aspect goes    the floorplan check on the derivative's first
       and 3:1 cannot both hold with the least core width.                   above 3:1. The floorplan stage does not apply it and stops  floorplan
                                                                             instead, which section 9.10 says. The derivative's core is
                                                                             189 um wider than the least width.
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound: the kernel bank address at the
pins in cycle 4, which lets the row be held for the odd half; the products
by ``K`` in bf_s2, bit-exact with the eight-lane butterfly on 20,000 point
sets in both directions; the rate of 772 cycles, since the switch to a new
F1 does not double at four lanes; the zero fill after a disable; ``L = 13``
in every pass with write-back at 13 and 14 for the two halves; no bank port
used twice and the drain's read after write over the model's 36 windows;
the instance names; and the outline figures. Timing, size, power, scan and
gate-level simulation were not checked.

14. Review of the derivative's closure
======================================

The changes of the specification for the derivative's closure (sections
7.4, 7.5, 9.10, 9.13, 9.14 and 9.15) were read against the requirements,
the plan and this record, with the scripts that carry each rule, by a
reviewer who had no part in them. One command was run, the spare-distance
check on the ECO'd layout. The findings and what was done are listed below.

=====  ==========================================================  ========  ==========================================================
No.    Finding                                                     Severity  Disposition
=====  ==========================================================  ========  ==========================================================
E1     The closure tables named the sign-off run of the closure    major     The tables take their figures from the whole sign-off runs
       before it had run, with figures from the flow's reports.              of run record 11.
E2     The eight-lane spare-distance miss under the corrected      major     The miss stands in ``signoff/pending`` for the base and
       measure was pinned in the Makefile but not listed, and the            the ECO'd layout with its figures, the checks of both
       ECO'd layout was not checked.                                         require the row and exactly those figures, and section 7.4
                                                                             gives the placed and routed figures.
E3     Survivor 92 changes the toggles of the slot codes, so the   major     The derivative's activity bench checks that each slot code
       activity differs, and section 9.15 now states when a code             changes only at a window's commit, after its ``end_pass``
       steps, which a test can check.                                        or under reset, and catches the survivor.
E4     A row of the closure's spare table broke in two.            minor     Fixed.
E5     The scan hop counts came from different layouts, and hops   minor     Section 9.14 says that hops are judged at stitching, and
       are judged on the global placement, so legalization can               gives the five unbuffered hops of up to 225 um in the
       leave a long hop without a buffer.                                    closure layout. No check counts them on the final layout.
E6     The synchronizer pair rule gave no distance and did not     minor     Section 9.14 gives the 20 um and the pairs. Sign-off's
       say which pairs it moves.                                             crossings and timing checks judge the moved pairs (run
                                                                             record 11).
E7     The tree's pins are found by the names the builder gives,   minor     Section 7.5 says so. ``make clock_arrivals`` is the guard
       and the leaf buffer move is not checked after the second              for the move.
       legalization.
E8     The floorplan check's tolerances were not stated, and D8    minor     Section 9.10 gives the tolerances and calls the least
       of section 13 no longer holds.                                        height a worst case. This entry supersedes D8's fix: the
                                                                             stage applies the rule.
E9     Section 8.1 lets a register outside the bands take a band   minor     Open. The ECO stage keeps its rule, since the R7 ECO of
       spare, which the measure of section 7.4 no longer counts.             release 1.3 must rebuild as released. The derivative's
                                                                             integration notes ask that an ECO take a band's spares for
                                                                             the band's own registers.
E10    The floorplan counts 209 clusters where the derivative's    minor     Section 9.13 states it. The count rule was not changed.
       spares stage places 242, and a recorded cell area changed             The release notes correct the area with its source.
       without a source.
E11    The multiplier figures named no run, and the cost of the    minor     Run record 11 names the runs and gives the cells, area and
       level-wide repair margins was not given.                              power that the closure adds.
E12    Section 9.15 said that the choice acts only while no pass   note      Reworded.
       issues, which misses the odd half of butterfly 63.
E13    The tree input limit of 350 ps is set between two figures   note      Section 7.5 says so.
       rather than derived.
E14    The least height takes the kernel pair at its highest       note      Section 9.10 says so.
       place, so it is a worst case.
=====  ==========================================================  ========  ==========================================================

The reviewer worked through the argument of section 9.15 against the RTL
and found it sound for the outputs, the other registers and the
assertions, and found the outline figures of section 9.10 consistent with
the floorplan stage and its check.

15. Review of the derivative's power plan
=========================================

The plan's section on the power of the derivative after release 1.4 was
reviewed before any work on it by reading and arithmetic, with one short
calculation of the butterfly's row widths, against the requirements, the
whole plan, the earlier findings and the release 1.4 design. The findings,
as taken into the plan, and the test or run that covers each are listed
below. Finding numbers are those of the plan's review.

=====  ==========================================================  ========  ==========================================================  ===================================================
No.    Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ===================================================
39     The power check counts each working bank access at its      serious   The aim is a cut of 55 nJ a window in the clock tree,       the whole sign-off run l4_signoff_05 with its
       enables' duty squared, which by the project's estimate                flip-flop and logic classes (the command's figure at most   breakdown against l4_signoff_02 and make
       leaves 91 nJ a window out at four lanes and 16 nJ at                  113.3 mW), stated as closing the gap that the command       sram_estimate on both levels (run record 12,
       eight, so an aim of the eight-lane engine's 583 nJ judged             reports and not as energy parity, with both levels' window  release notes section 1)
       by the command would claim a parity that does not hold.               energy and the SRAM estimate beside the command's figure.
40     Holding the port B data registers of unwritten banks with   serious   Only the write crossbar's bank registers, in the            CI's comparison of the base's and ECO'd DEFs with
       an enable on b_data in the shared bank wrapper would add              derivative's own file, are held in a half that does not     release 1.3's (2 of 2 equal) and make write_toggles
       256 muxes to the eight-lane engine and move its released              write their bank, so b_data reloads the word just written.  on the new RTL (unwritten words 0.065 mW, no toggle
       DEFs.                                                                 No shared file changes.                                     at b_data)
41     The bench's 769 cycles a window is a mean that includes     minor     The window is priced at the power window's own cycles       make power_levels, which derives the cycles from
       the last windows, while the power window holds the steady             (772, 5.147 us), and 769 stays the bench's rate figure.     the power window's TLAST events and fails on an
       pattern of 772, so a result priced at 769 would read                                                                              unsteady log, in run record 12
       better than it is.
42     A half gate's enable register inside u_butterfly would be   minor     The half gates and their enable registers stand in the top  make stage_balance LEVEL=czt_engine_l4 on placed
       a register of the butterfly that ends none of the named               beside u_datapath_gate, so the stage rule still names       timing (0.561 ns) and on sign-off's timing of
       stages, and the stage-balance check would fail.                       every register of the butterfly and the multipliers.        l4_signoff_05 (0.254 ns)
43     Only about 1,100 of the 3,491 flip-flops behind the data    minor     The gated groups are named by register with their flip-     the workload, latency and framing runs bit-exact on
       path gate load once a butterfly, and a centre stage held              flops and estimated savings before the RTL changes, and a   the gated RTL, gate-level simulation of the sign-
       by bank would keep stale words where an F1 butterfly takes            register held by bank still loads every value that its      off run (18 of 18), and the activity bench's edge-
       the zero padding.                                                     pass uses, the F1 zero padding included (specification      by-edge check of each new gate
                                                                             section 9.16).
=====  ==========================================================  ========  ==========================================================  ===================================================

The reviewer also worked and found sound: L = 13, the latency and the rate
unchanged, since no gated register is read in a cycle its gate stops; the
two halves of a butterfly in consecutive cycles in lone windows, early
TLAST, the disable fill and sink stalls; each enable formed a cycle ahead
from scheduler registers; the four-state reset bench seeing every gate
open in reset; the release 1.4 outline's room for growth; and the estimate
of 55 to 70 nJ a window from the levers.

16. Review of the derivative's power recovery
=============================================

The second RTL freeze of the derivative (the gates of specification section
9.16 against the first freeze) and the flow's move of clock gates to their
loads were read against the requirements, the plan and this record by a
reviewer who had no part in them. The derivative's bench was run once, and
every case below was otherwise worked by reading and arithmetic. The
findings and what was done are listed below.

=====  ==========================================================  ========  ==========================================================
No.    Finding                                                     Severity  Disposition
=====  ==========================================================  ========  ==========================================================
F1     The multiplier gates stop the clocks of multipliers 2 and   major     A 16th gate holds lane ports 2 and 3 of the butterfly's
       3 in I3, but their inputs, lane ports 2 and 3 of the                  output register in I3 (``u_result_gate``), so the
       butterfly's output, still change in every cycle, so the               multipliers' inputs and the crossbar's lane ports stay
       logic ahead of their first stage keeps toggling and part              still there, as the plan asks.
       of the estimated saving would not return.
F2     The move of a gate to its loads left its enable register    major     The enable register and the cells between it and the gate
       behind, up to 1.55 mm away, against the rule that the                 go with the gate, each moved gate is named in the clock
       enable stands beside its gate, and nothing reported the               tree stage's log, and the slack at every gate's enable pin
       paths at the gates' enables.                                          is reported (``cts_gate_enables.rpt``).
F3     The second freeze was cited but not declared.               minor     Section 9.17 declares it.
F4     Sections 6.6, 9.2 and 9.11 and the integration notes gave   minor     Each is brought up to date.
       the write crossbar's toggles, the gate count and the
       ungated flip-flops of the first freeze.
F5     Two assertions compared registers loaded from the same      minor     Assertions tie the join, total, centre and bank enables to
       bits, and most new enables had none.                                  the halves at the butterfly's input, the first pass's
                                                                             select and the write enables. The product, result and
                                                                             lookup enables are checked edge by edge by the activity
                                                                             bench only.
F6     The input stage lever was rejected on a wrong reason, and   minor     Section 9.16 gives a register-only enable for the input
       the slot records were given none.                                     stage and rejects it on its return (0.6 nJ a window), and
                                                                             rejects the slot records because a window accept follows
                                                                             ``s_axis_tvalid`` of the cycle before.
F7     The pass gate drives copies spread over 2.9 by 0.7 mm.      note      Accepted. The gate's tree is built like the others and is
                                                                             judged by the clock slew limits of section 7.5.
F8     The eight-lane DEFs had not been rebuilt with the changed   note      ``make release_defs`` rebuilds both with the final flow
       flow scripts, and the gate move should exclude the working            scripts (run record 12). The move is a setting of the
       banks' gates explicitly.                                              derivative alone, and a bank gate that lies within its
                                                                             loads' box is not moved.
F9     The exactness of each gate, worked by pass order, lone      note      No change.
       window, early TLAST, zero fill, disable, reset, scan and
       sink stall, found no fault.
F10    The edge energy is 55 fJ, not 54, and the opening class     note      Corrected.
       differences were priced at 769 cycles.
=====  ==========================================================  ========  ==========================================================

17. Review of the window schedule and crossing times as documented
==================================================================

The corrections of the window schedule, the source allowance and the
crossing times to the behaviour of the RTL (run record 13), and the
reference model's window schedule that gives their figures, were read
against the RTL of both levels by a reviewer who had no part in them. The
reviewer ran a testbench of each top against the model's schedule for
several kinds of source, window by window, and the crossing measurement
again at 14 phases of ``clk``, and worked the other cases by reading the
RTL. The findings and what was done are listed below.

=====  ==========================================================  ========  ==========================================================
No.    Finding                                                     Severity  Disposition
=====  ==========================================================  ========  ==========================================================
S1     The allowance, counted from the fourth cycle before         major     Interface specification section 2.1 states the sources
       ``s_axis_tready`` rises, does not cover a source that                 that the count covers (on the budget grid, or no later
       holds a first beat back after the engine could take it.               than the engine could take the beat) and that a source
       A DMA that offers each window after the TLAST of the                  which holds a first beat back loses that wait as well;
       window two before takes every window within 68 cycles                 integration notes section 11.3 likewise. The model and
       of the count and runs at 422.5 cycles a window (804.5 at              the RTL gave the case's figures.
       four lanes).
S2     A first beat offered one to three cycles before the         minor     Section 2.1 gives 12 and 28 late cycles for a source that
       engine could take it is taken one to three cycles late,               offers each first beat at least four cycles before the
       so "already offered" does not keep 12 and 28 late cycles.             engine could take it.
S3     A pass that waits for a drain begins in the second cycle    major     Rule 1 of specification section 5.5 and section 9.6 say
       after the drain's last read only when no F1 intervenes; in            "no earlier than" the second cycle.
       a stream the next pair's first F1 runs first (I3 at 780
       after a last read at 775).
S4     A first beat chosen while the engine was enabled is taken   minor     Section 5.5 says that rule 3 sees the enable three cycles
       up to three cycles after the enable is seen low, against              ahead of the pins, and points to the framing table.
       section 5.5's account of rule 3.
S5     A kernel word reaches its bank two cycles after the radar   minor     Interface specification section 3.3 says so.
       port takes the crossing write.
S6     During the resend after a radar reset, STATUS reads 0x0009  minor     Section 3.2 gives 0x0001 once the radar domain is out of
       with the radar domain out of reset and idle.                          reset and idle and no crossing or resend is pending.
S7     Finding D3's disposition counts the allowance from          minor     The count of interface specification section 2.1
       TREADY's first rise.                                                  supersedes it; D3 stays as recorded.
S8     The model's late allowance of a source on the budget grid   minor     ``late_allowance`` refuses that source.
       reads a mean that includes the first windows' catch-up
       (814.3 cycles at four lanes, an allowance of 0).
S9     The schedule figures of the documents, the three delays of  note      No change.
       the RTL, the credit release, rule 2, the crossing and
       resend bounds at any phase, WINDOWS, PENDING, the event
       loss bound, the ring reset and the reset values of ID,
       CTRL, CHIRP and WINDOWS, worked or run at both levels,
       found no other fault.
=====  ==========================================================  ========  ==========================================================
