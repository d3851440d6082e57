=====================================
05 Release 1.0
=====================================

1. Verdicts
===========

Release 1.0 is the layout of commit e0f39f3. The whole sign-off run
``signoff_09`` (``make signoff SIGNOFF_ARGS=--record``, run record 04) and
the release run of the sign-off command on the same layout, in its own
output folder (``signoff run signoff/czt_engine.toml --release``), gave the
verdicts below.

.. code-block:: text

   signoff_09:  SIGNOFF PASS czt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release:     SIGNOFF PASS czt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compared its figures with ``runs/signoff.csv`` (record, 18
items within 2%) and found nothing open. It left out the kit's extra DRC
rules, as it does above 10,000 cells. ``signoff/pending`` is empty.

2. Hand-off
===========

``make handoff`` on the same layout built the thirteen views of the
integration notes, section 6, and passed its checks: the view timing check
(16 figures at each of the three corners within 10 ps and 2% of the routed
block's, worst difference 4.1 ps) and the scan chain description (17
chains, 13,240 flip-flops). ``make check_views`` and
``make check_view_timing_cases`` passed, the latter with the slow model
given as the fast one rejected in all 16 figures. The same target on a fresh clone
of commit c6b2799, after its CI run had built the flow, wrote the same
thirteen views, with a routed DEF and netlist identical to those that
``signoff_09`` read, and passed the same checks.

3. Against the closure run
==========================

The release figures are those of ``signoff_09``. The table below sets them
against run ``signoff_06``, the layout before this pass, in ns unless
stated.

================================  ==============  ==============
Figure                            signoff_06      signoff_09
================================  ==============  ==============
Setup, func, slow                 +0.221          +0.330
Hold, func, fast                  +0.103          +0.115
Setup, shift, slow                +16.332         +15.896
Stage balance spread              0.655 (flow)    0.321
Global route overflow (tracks)    1               0
Placed cells                      144,830         144,657
Power (mW)                        82.6            82.4
Static IR drop                    0.16%           0.16%
Pending rows                      1               0
================================  ==============  ==============

The shift setup of ``signoff_06`` held ``scan_en`` at 1; that of
``signoff_09`` times it free, with the switch and capture.
