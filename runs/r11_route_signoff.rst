r11: clock trees, routing, GDS and the first whole sign-off
===========================================================

r11 takes the RTL of 17:03 (as r10) from synthesis through the new stages
to a GDS, with ``make signoff``, and runs the whole sign-off once on the
result. Every stage after placement is new: ``make cts``, ``grt``, ``route``,
``final`` and ``gds``. The floorplan changed twice on the way, for the
routing tracks and for the grid's via stacks (below), so placement differs a
little from r10's.

Clock trees
-----------

Each clock has its own tree, with leaves of at most eight sinks. A trial
tree with a buffer distance of 200 um had 32 levels and 3.0 ns of latency at
the slow corner. Without the distance the tree builder made 11 levels and
1.9 ns, so the distance is left out.

The SRAM clock pins are built as skew, 1.0 ns ahead of the registers, and
the flow measures the lead on the built tree (``4_cts.clock``)::

    PASS sram_lead_slow: registers at 2.155 ns, SRAM clocks ahead by 0.901 0.888
      0.893 0.948 0.891 0.898 0.892 0.885 ns, at least 0.80 wanted
    PASS sram_lead_fast: registers at 1.052 ns, SRAM clocks ahead by 0.378 0.383
      0.397 0.443 0.375 0.4 0.399 0.392 ns, at least 0.35 wanted

Before repair the worst hold slack was -0.02 ns. The hold margin of 0.1 ns
then padded 4,029 endpoints with 4,517 buffers, and global routing added 686
more.

Global routing
--------------

Cause. The first global route ended 316 tracks over the adjusted capacity on
285 gcell edges, almost all on vertical edges in the page table. Of the 244
vertical edges that overflowed, 140 lay under a TopMetal1 strap. The grid
joined each rail to the straps with via stacks as wide as the 4 um strap,
21,436 of them, which close about ten vertical tracks on Metal2 to Metal4 at
every row under every strap.

Fix. The grid now joins rails and straps with stacks two cuts wide
(``pdn.tcl``), which took the overflow to 28 tracks. What was left lay along
one band of the page table's lookup logic (y = 1512 um to 1533 um, x = 1425
um to 2268 um), one or two tracks over on each edge, so Metal2 keeps half
its tracks in reserve instead of 0.65, and Metal4 and Metal5, used to 20%
and 12%, keep 0.1 instead of 0.15.

=====================================  ==================  ============
Global route                           Overflow (tracks)   Edges over
=====================================  ==================  ============
Wide stacks, Metal2 0.65, upper 0.15   316                 285
Stacks two cuts wide                   28                  28
and Metal2 0.5                         2                   2
and Metal4, Metal5 0.1 (r11)           0                   0
=====================================  ==================  ============

The judged global route (``5_1_grt.judged``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          849234        208065           24.50%             0 /  0 /  0
    Metal4         1556628        281061           18.06%             0 /  0 /  0
    map build/flow/results/5_1_grt.png: gcells of 7.2 um, 5608 of 89215 used
      gcells at 80% of their tracks or more, 623 at 100% or more, 0 reported over
    overflow 0 tracks on 0 gcell edges; setup WNS 2.15376 ns, TNS 0 ns, hold WNS 0.100016 ns
    PASS global route: no overflow, and timing within reach

The map shows the page table as a block of four red bands, one for each
lookup, with the rest of the channel below full.

Detailed routing and GDS
------------------------

1,648 antenna diodes stand beside the SRAMs' inputs and the gates their
outputs drive, and antenna repair added 22 more. Detailed routing found
315 antenna violations, bridged them with 316 jumpers, and ended after 30 s
with no violation. The GDS is streamed from ``6_final.def`` by the stock
flow. Its pins already lie on the metal layers, so ``gds_pins.py`` added
none.

=========================  ============  ===========  ============  ==========
Stage (flow's own timing)  Setup WNS     Setup TNS    Hold, fast    Hold, slow
=========================  ============  ===========  ============  ==========
Placement, ideal clocks    +1.174 ns     0            -0.172 ns     -0.415 ns
Clock tree, estimated      +2.119 ns     0            +0.100 ns     +0.277 ns
Global route, estimated    +2.154 ns     0            +0.100 ns
Routed, extracted          +2.190 ns     0            +0.084 ns     +0.264 ns
Sign-off                   +1.963 ns     0            +0.116 ns     +0.354 ns
=========================  ============  ===========  ============  ==========

The final layout holds 90,044 cells besides the SRAMs and the 360,341
fillers, 1.628 mm2 of them, and 7.84 m of signal wire. The worst setup path
at sign-off runs from ``u_ds_pipe.u_agen.read_lookup_page[5]`` to
``u_ds_pipe.stage4_read_valid``, with 1.96 ns to spare.

Sign-off
--------

The whole run took 62 minutes with 8 cores and ended::

    PASS  slack        39 of 39 items passed, 625 s
    PASS  drc          3 of 3 items passed, 3692 s
    PASS  lvs          10 of 10 items passed, 3705 s
    PASS  rtl          7 of 7 items passed, 3733 s
    FAIL  bench        12 of 13 items passed, 54 s
            fail run/test=reset: BENCH FAIL: 5 errors, first: a PCFG write whose
            access phase began 3.2 ns before apb_rst_n fell was never performed
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ima (not signed off): 25 passed; failed: bench, coverage,
      mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing, logic and deck check passed: equivalence with the
synthesized netlist, the RTL (129 of 45,362 points on random cycles),
crossings, structure, routing, antennas, the grid, a drop of 1.1 mV (0.09%)
at 57.2 mW on the workload, DRC without the extra rules and LVS. What failed
comes from the testbench's ``test=reset`` run, which fails on the RTL, on
both netlists and so also stops coverage and mutants, and from the missing
row in ``runs/signoff.csv``. The register crossing fix of 19:24 cleared the
first (r12), so only the record is left in ``signoff/pending``.

Not checked: the kit's extra DRC rules and metal density, the stricter
antenna deck of the kit's notes, and the SRAMs' insides. Detailed routing
writes 0.3 um of two clock nets as taper, off their non-default rule, which
sign-off holds to the LEF's spacing only.
