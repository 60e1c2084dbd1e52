r12: the register crossing fix, and padded placement for the page table
=======================================================================

The register crossing RTL changed at 19:24 (``ima_apb_cdc``, an access cut
by the APB reset), so synthesis and every later stage ran again. With the
settings of r11 the new placement overflowed global routing, and the flow
stopped before detailed routing::

    Metal1          160894         10784            6.70%             1 /  0 / 18
    Metal3          999336        281026           28.12%             2 /  0 / 150
    Metal5         2762289        357020           12.92%             1 /  0 / 31
    overflow 199 tracks in the full route, 166 gcells over after the repairs
    FAIL global route: overflow; detailed routing not started

Cause
-----

The congestion map shows the page table again as four bands, one for each
lookup. In r11 they lay one above the other and overflowed on vertical
edges. This time they stand side by side, and the overflow is on the
horizontal edges inside two of them. The layer reserves of r11 only moved
capacity to where that one placement needed it. What both placements share
is dense lookup logic with the widest fan-in of the block: in r11 its rows
were about half full, with up to 64% in 50 um squares.

Fix
---

Global placement now pads every cell by one site on each side
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``). Legalization keeps the spread
but not the padding, so the utilization stays at 52.7% (51% to 57%
allowed).

=====================================  ==============  ==============
Global route, RTL of 19:24             r11 settings    r12 (padded)
=====================================  ==============  ==============
Overflow of the first routes (tracks)  not kept        4,958
Overflow at the end (tracks)           199             0
Gcells over after the repairs          166             0
Gcells at 100% of their tracks or      not kept        181
more (``congestion.py``)
Demand, in gcell tracks                1,122,243       1,173,724
Setup WNS after repair                 +2.166 ns       +2.230 ns
=====================================  ==============  ==============

The demand grows by 5%, and the slack does not suffer from it.

Layout
------

=========================  ============  ===========  ============  ==========
Stage (flow's own timing)  Setup WNS     Setup TNS    Hold, fast    Hold, slow
=========================  ============  ===========  ============  ==========
Placement, ideal clocks    +1.354 ns     0            -0.170 ns     -0.455 ns
Clock tree, estimated      +2.161 ns     0            +0.100 ns     +0.308 ns
Global route, estimated    +2.230 ns     0            +0.100 ns
Routed, extracted          +2.256 ns     0            +0.060 ns     +0.254 ns
=========================  ============  ===========  ============  ==========

The SRAM clocks lead the registers by 0.918 ns to 1.025 ns at the slow corner
and 0.411 ns to 0.474 ns at the fast one. The hold margin padded 2,647
endpoints with 3,208 buffers after the tree (worst hold -0.03 ns before),
and 820 more after global routing. Detailed routing found 357 antenna
violations, bridged them with 348 jumpers and ended after 31 s with no
violation. ``doc/layout.png`` is ``routed_640.png`` of this run, drawn by
``flow/picture.tcl`` in ``make final``; at 700 pixels it came to 318 KB.

Sign-off
--------

SIGNOFF_RESULT
