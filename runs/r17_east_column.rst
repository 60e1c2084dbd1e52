r17: one track over at global route, and the placement density that cured it
============================================================================

The first whole run from a clean checkout of the general-depth RTL (commit
dc191a9, with the fix for a filler passed on an upstream branch with no
delay) stopped at global route::

    overflow 1 tracks in the full route, 1 gcells over after the repairs;
    setup WNS 1.05852 ns, TNS 0 ns, hold WNS 0.100005 ns
    FAIL global route: overflow; detailed routing not started

Run r16, from commit bbf0329 with the same flow and a netlist that differs
by one gate, had routed globally with 31 gcells at full use; r17 had 852.
The congestion map showed them in the east column, the strip of channel
east of the north SRAM strip and below the keep-out, red from top to
bottom. Counting the placed cells there (x above 3150 um, y above 1000 um):

==========================  ==============  ============================
Placed design               Cells in the    Largest named group there
                            east column
==========================  ==============  ============================
r16                         19,820          upstream contexts (3,267)
r17                         27,012          page-table entries (1,847 of
                                            2,176 named flip-flops)
==========================  ==============  ============================

So the placer had moved the page table, the densest wiring of the block,
from the middle of the channel into the east column, at the 45% bin density
that the flow allowed, on top of the upstream contexts.

Three changes were tried in the flow variant ``trial``, each through global
route:

==============================================  ==========================================
Change                                          Result
==============================================  ==========================================
Page-table entries held in a region across the  detailed placement failed on 115 cells of
middle of the channel                           bank 2's port, whose band the region
                                                overlapped; with the band left out, the
                                                clock tree led bank 2's SRAM by 0.239 ns
                                                against 0.80 ns wanted
Page-table entries held in the south half of    3,391 tracks over in 1,691 gcells: the
the channel's middle, above the south gap       table's lookups packed into 0.5 mm2
Bin density 40% instead of 45%, no region       no overflow, 62 gcells at full use,
                                                setup +0.785 ns, hold +0.100 ns
==============================================  ==========================================

The region came from the plan's floorplan, which puts the page table in the
middle, but holding the entries alone packs their logic around them, and
the bank ports' bands and the north SRAMs' clock feed leave it little room.
The lower bin density acts on the cause, the packing of dense logic into
one part of the channel now that the frozen outline holds 23% more cells,
and leaves the placer free. The flow now places at 40% (commit 99b9d8c).
Utilization at the floorplan is 55.6% with the fix; the placed design
reaches 57.2%.
