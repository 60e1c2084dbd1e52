r22: synthesis settings for area
================================

First of three attempts to bring the starting utilization on the frozen
outline from 55.6% to 52% +- 1 (release 1.1). On the frozen core that means
1.31 to 1.52 mm2 of cells at the floorplan, against 1.784 mm2 in release 1.0.

The release 1.0 RTL (commit b18cc80) was synthesized three more ways and
compared with the flow's synthesis, each in its own build folder:

=================================  ==========  ============  =========================
Synthesis                          Cell area   At the        Placement, slow corner
                                   (no scan)   floorplan     setup WNS
=================================  ==========  ============  =========================
Flow (balanced goal, medium        1.4967 mm2  55.6%,        -0.907 ns
effort)                                        1.784 mm2
Goal area, medium effort           1.4967 mm2  same netlist  not run
40 ns clock (probe, not for use)   1.4810 mm2  not run       not run
High effort                        1.4877 mm2  55.5%,        -0.508 ns
                                               1.774 mm2
=================================  ==========  ============  =========================

Hold after placement, before the clock trees, was -0.230 ns fast and
-0.546 ns slow for the flow's netlist and -0.208 ns and -0.515 ns at high
effort; the clock trees and repair close hold later, as in every release
run. The goal ``area`` built the balanced netlist again and kept it. The
40 ns probe shows what the clock costs: 1%, so the area is not in timing.

High effort is kept (commit 44c788c), because it is smaller and faster at
placement for four times the synthesis time (about two minutes). It moves
utilization by 0.1 point only: the flip-flops, two thirds of the area, are
the same in every build. What limits this attempt is the RTL's storage, which
runs r23 and r24 take on.
