=====================================
08 Area recovery
=====================================

1. Area of release 1.1
======================

Release 1.1's layout was read with ``make area_breakdown`` on the complete
flow folder of a clean checkout of commit 4faa690, the folder of run
``signoff_10``. The target dumps a cell table of every stage database, the
routed DEF and the synthesized netlist, and sorts each cell by class, by
unit and by the flow step that added it. Fill is left out. The layout holds
2,057,513 um2 of standard cells in 143,667 cells, besides 972,090 um2 of
SRAMs. The table gives the classes in um2.

==========================  ==========  ===========  =======  =========
Class                       Synthesis   Synthesis    Routed   Routed
                            cells       um2          cells    um2
==========================  ==========  ===========  =======  =========
Flip-flops                  13,279      650,664      13,279   843,816
Clock gates                 41          1,265        41       1,265
Logic                       90,692      917,188      90,441   915,238
Buffers                     6,621       60,488       10,628   96,731
Inverters                   7,564       41,860       13,269   82,091
Delay cells                 0           0            262      4,110
Tie cells                   2           15           15,735   114,198
Antenna diodes              0           0            12       65
All standard cells          118,199     1,671,480    143,667  2,057,513
==========================  ==========  ===========  =======  =========

The flip-flops grow by the swap to scan flip-flops. The cells that the flow
adds after synthesis and that stay in the routed layout are listed below by
the step that adds them (34,255 cells, 269,694 um2 with the ties).

==========================================================  =======  =======
Step                                                        Cells    um2
==========================================================  =======  =======
Ties, one for each constant input (placement)               15,735   114,198
Repair within timing-driven placement                       8,217    54,973
Electrical repair after placement                           757      5,661
Port buffers                                                331      2,404
Scan enable tree, electrical repair at the scan stitch      1,539    12,253
Stitched flip-flop outputs, scan ports and scan data        319      2,626
Clock trees                                                 2,285    37,371
Setup repair at the clock tree stage, logic and buffers     2,253    17,466
Setup and design repair of the scan enable tree and data    1,027    7,469
Design repair at the clock tree stage                       207      1,557
Hold repair at the clock tree stage, scan data and other    507      5,899
Antenna diodes                                              12       65
Hold repair on the routed layout, scan data and other       1,066    7,753
==========================================================  =======  =======

The ties hold 13,130 asynchronous reset pins of flip-flops that reset
synchronously or not at all, 13 flip-flop data pins and 2,592 SRAM pins
(254 at each working bank, 140 at each kernel bank). Their mean distance
to the load is 9.3 um. 476 stand over 20 um from it, 239 of them on reset
pins up to 203 um away and 197 at the kernel banks up to 35 um away. Of the
14,185 synthesized buffers and inverters (102,348 um2), 9,517 do fan-out
buffering, and placement's repair takes out all but 1,938 of those and
buffers the nets again for their placed loads. Synthesis's buffers still
count in the floorplan's cell area of 1,864,227 um2 (flip-flops at their
scan twins' area), from which the 3700.80 x 1236.06 um core follows at 62%.
The scan enable tree is 2,564 cells (19,741 um2) for 13,279 scan enable
pins and 41 clock gate test pins, and the scan data hold cells are 934
(7,664 um2).

By unit, the output multipliers take 27.7% of the area, the premultiplier
20.2%, the coefficient units 13.4% and the butterfly 10.0%. The coefficient
units of lanes 4 to 7 hold 142,016 um2 with their ties, and the post-chirp
estimate below is 43% of that.

2. Measures and their estimates
===============================

The aim is 6% of 2,057,513 um2, about 123,000 um2 less standard-cell area
in the routed layout, counted the same way. Each measure was estimated from
the breakdown above.

==========================  ==========================================  ===========================
Measure                     Standard-cell area, routed                  Outline
==========================  ==========================================  ===========================
Post-chirp lanes 4 to 7     4,270 synthesized cells, 61,800 um2 less    core about 100,000 um2
                                                                        smaller
Shared flip-flop ties       (13,143 - about 1,850) x 7.26 um2, about    none
                            82,000 um2 less, 8 loads a tie at most
No synthesized buffers      0 to 6,000 um2 less, since placement        60,488 um2 less counted,
                            replaces them anyway                        core about 97,000 um2
                                                                        smaller
Buffer classes              none removed (section 4)                    none
==========================  ==========================================  ===========================

The SRAM pin ties (2,592) stay one a pin. The estimates add up to about
144,000 to 150,000 um2, or 7.0 to 7.3%.
