r13: the RTL freeze, its outline, and the first sign-off of the frozen layout
=============================================================================

The register map's indexed stores were rewritten as one register set a path
(commit 93997cd), so that the mutant check can draw in the register map,
and the RTL was frozen there. Synthesis of the freeze RTL gave the outline
(``flow/outline.py``)::

    cells                 66398 (14327 flip-flops to scan)
    cell area             1.2068 mm2
    scan netlist area     1.4148 mm2 (+0.2080 for scan)
    SRAM area             3.9331 mm2 (8 x 784.48 x 626.7)
    core area at 52%     10.2844 mm2
    DIE_AREA = 0 0 3948.00 2642.22
    CORE_AREA = 10.08 11.34 3937.92 2630.88

Global route
------------

With the outline 0.3% smaller and the padding of r12, global routing ended
with one track over on Metal1 in three gcells, all in the second of the
page table's four lookup bands (x = 2916 um to 2930 um, y = 1519 um to
1620 um)::

    Metal1          154738         13182            8.52%             1 /  0 /  3
    overflow 3 tracks in the full route, 3 gcells over after the repairs
    FAIL global route: overflow; detailed routing not started

The cause is the same as in r12: the lookups' logic packs densely, and the
bands sit at or over full use (309 gcells at 100% or more). Two changes that
act on that density were run side by side to global route, each at 4 cores.

======================================  ==========  ==============  ============
Global route, freeze netlist            r12 pad     target RC 0.9   pad 2 sites
======================================  ==========  ==============  ============
Overflow at the end (tracks)            3           0               0
Gcells at 100% of their tracks or more  309         233             105
Demand, share of the resources          18.92%      19.09%          20.18%
Setup WNS after repair                  +2.050 ns   +1.960 ns       +2.134 ns
======================================  ==========  ==============  ============

Two sites of padding leave the most room and the best slack, for 5% more
wire, and the flow now uses them.

Port buffers
------------

The first whole sign-off of this layout failed one item::

    FAIL  electrical   18 of 19 items passed, 591 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: us_in_valid

The flow had buffered every port before global placement, but us_in_valid
already went straight to a NAND gate in the placed DEF. After detailed
placement, ``placed.tcl`` now buffers any input that reaches logic directly
(us_in_valid, us_in_tag[0], scan_en and scan_mode in this layout), stops on
an output without a buffer, and marks the 153 port buffers dont-touch. The
routed layout keeps all of them. The run was stopped after its timing
checks, and the layout rebuilt from placement.

Layout (commit f66c704)
-----------------------

==========================  ============  ============  ============
Stage (flow's own timing)   Setup WNS     Hold, fast    Hold, slow
==========================  ============  ============  ============
Placement, ideal clocks     +0.914 ns     -0.195 ns     -0.469 ns
Clock tree, estimated       +1.968 ns     +0.100 ns     +0.268 ns
Global route, estimated     +2.056 ns     +0.100 ns
Routed, extracted           +2.087 ns     +0.074 ns     +0.246 ns
==========================  ============  ============  ============

Utilization is 52.2% at the floorplan and 53.0% placed. The SRAM clocks lead
the registers by 0.934 ns to 0.994 ns at the slow corner and 0.399 ns to
0.466 ns at the fast one. Global routing ended with no overflow (98 gcells
at full use) and detailed routing with no violation. The final layout holds
90,626 placed cells besides fill, taps, antenna diodes and the SRAMs.

Sign-off
--------

The whole run (``make signoff SIGNOFF_FLAGS=--record``) took 55 minutes with
8 cores. Every check passed but ``record``, which wrote the 19 figures to
``runs/signoff.csv`` and failed only because the pending row for the
missing record no longer matched a failure::

    PASS  slack        39 of 39 items passed, 600 s
    PASS  gatesim      18 of 18 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 2592 s
    PASS  rtl          7 of 7 items passed, 2948 s
    PASS  lvs          10 of 10 items passed, 3261 s
    PASS  drc          3 of 3 items passed, 3298 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row
            ima:record:run: remove the row
    SIGNOFF FAIL ima (not signed off): 29 passed; failed: record

=========================  ============  ============
Sign-off figure            r12           r13
=========================  ============  ============
Setup slack                +2.225 ns     +2.268 ns
Hold slack                 +0.086 ns     +0.086 ns
Synthesized cells          66,533        66,398
Cell area                  1.633 mm2     1.660 mm2
Die                        3958.56 um    3948.00 um
                           x 2649.78 um  x 2642.22 um
Signal wire                8.56 m        9.20 m
Power on the workload      56.7 mW       57.7 mW
DRC markers and shorts     0             0
Mutants caught             27/30, 17/20  28/30, 16/20
=========================  ============  ============

The mutant draw now includes the register map. The bench gained three
cases for survivors (commit 409c380); six survivors remain, each within the
bars (listed in the README). The project's own scripts after the run (scan
shift, reset X check, floorplan check) passed. The row was removed and the
whole run repeated as r14.

Not checked: the kit's extra DRC rules and metal density, and the SRAMs'
insides. The kit's stricter antenna deck (as described in sign-off's notes
on IHP) ran for 57 minutes on the GDS of the layout before the port-buffer
fix and reported no marker; the final layout differs from it by four port
buffers and was not run again.
