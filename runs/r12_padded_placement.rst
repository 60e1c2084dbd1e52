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

======================================  ==============  ==============
Global route, RTL of 19:24              r11 settings    r12 (padded)
======================================  ==============  ==============
Overflow of the first routes (tracks)   not kept        4,958
Overflow at the end (tracks)            199             0
Gcells over after the repairs           166             0
Gcells at 100% of their tracks or more  not kept        181
Demand, in gcell tracks                 1,122,243       1,173,724
Setup WNS after repair                  +2.166 ns       +2.230 ns
======================================  ==============  ==============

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
A later rewording of comments in the RTL (20:23) rebuilt the same layout,
with a final DEF and netlist equal to these byte for byte.

Sign-off
--------

The whole run took 58 minutes with 8 cores, and every check but the record
passed::

    PASS  bench        13 of 13 items passed, 57 s
    PASS  coverage     4 of 4 items passed, 437 s
    PASS  slack        39 of 39 items passed, 556 s
    PASS  gatesim      18 of 18 items passed, 1347 s
    PASS  mutants      3 of 3 items passed, 2913 s
    PASS  lvs          10 of 10 items passed, 3318 s
    PASS  drc          3 of 3 items passed, 3352 s
    PASS  rtl          7 of 7 items passed, 3456 s
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ima: run once with
            --record, and commit it
    SIGNOFF OPEN ima (not signed off): 29 passed; open: record; not
      applicable: frozen, rebuilt, levels, faults

With the crossing fix the testbench's ``test=reset`` passes, and with it
coverage, mutants and gate simulation, which failed in r11. The only row
left in ``signoff/pending`` is the missing record, since no run has been
made with ``--record`` yet.

=========================  ============  ============
Sign-off figure            r11           r12
=========================  ============  ============
Setup slack                +1.963 ns     +2.225 ns
Hold slack                 +0.116 ns     +0.086 ns
Synthesized cells          65,759        66,533
Placed cells, SRAMs aside  90,044        89,721
Cell area                  1.628 mm2     1.633 mm2
Signal wire                7.84 m        8.56 m
Power on the workload      57.2 mW       56.7 mW
Supply drop                1.11 mV       1.07 mV
DRC markers and shorts     0             0
=========================  ============  ============

The worst setup path runs from ``u_us_pipe.stage3_path[2]`` to
``u_us_pipe.stage4_write_page[6]``, and the worst hold path at the fast
corner is a scan hop between two page-table entries, at +0.086 ns.

Not checked, as in r11: the kit's extra DRC rules and metal density, the
stricter antenna deck of the kit's notes, and the SRAMs' insides. The
mutant analysis leaves ``ima_regs`` out, because of the way its part-select
stores reach the simulator, and six mutants survived within the bars.
