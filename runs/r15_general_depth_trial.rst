r15: the general-depth RTL on the frozen outline, to global route
=================================================================

The RTL of review cases R1 and R2 (commits 4d9b7be and 728938e: the
configuration unit, paired rings over super-blocks, the far-end rules) was
taken through synthesis, placement, the clock tree and global route in the
flow variant ``trial``, at 8 threads, before the sign-off run, to see what
the added context costs on the outline that was frozen at r13.

Synthesis
---------

::

    cells                 81557 (18060 flip-flops to scan)
    cell area             1.4947 mm2
    scan netlist area     1.7570 mm2 (+0.2622 for scan)

========================  ============  ============  ===========
Synthesis                 r13 (freeze)  r15           Change
========================  ============  ============  ===========
Cells                     66,398        81,557        +22.8%
Flip-flops to scan        14,327        18,060        +3,733
Scan netlist area         1.4148 mm2    1.7570 mm2    +24.2%
========================  ============  ============  ===========

Most of the new flip-flops are in the two path context stores: a second
94-bit configuration record a path (the pending map, or the old map in a
switch or drain), both sides' running sums of the old map upstream, and the
boundary records. The configuration unit itself has 126.

Floorplan
---------

On the frozen core (3927.84 um x 2619.54 um) the starting utilization is
55.5%, against 52% +- 1::

    MISS utilization: 55.5 % of the core (cells 1.782 mm2, macros 3.933 mm2),
         allowed 51 to 53 % (listed in signoff/pending)

The outline is not moved and the target is not relaxed: the miss stands in
signoff/pending (``utilization``). The floorplan check first stopped the flow
on it; it now prints a listed miss as such and goes on. After placement and
repair the design takes 57.1% (r14: 53.0%).

Placement
---------

Placement stopped once in ``placed.tcl``::

    Error: placed: output scan_out[6] is not driven by a buffer

Repair had left chain 6's output on a rebuffer cell. The script now puts a
buffer at the pin of such an output, as it does for inputs, and keeps it.

The placed design missed setup by 0.185 ns on seven registers, all of them
stage 1 outputs of the upstream context store (``read_arrival``,
``read_lag``, ``read_departure``, ``read_pointer``, ``read_size``,
``read_enable``, ``read_flip``): 37 gates from a context entry 1.75 mm away.
Layout repair after the tree closed them.

============================  ==========  ==========  ==========
Stage, flow's own estimate    Place       Tree        Global route
============================  ==========  ==========  ==========
Setup WNS, slow               -0.185 ns   +0.822 ns   +1.131 ns
Hold WNS, fast                -0.233 ns   +0.099 ns   +0.100 ns
Overflow                      --          --          0
============================  ==========  ==========  ==========

Global route used 23.2% of the resources, with 31 gcells at 100% of their
tracks or more and none over at the end. Detailed routing was left to the
base flow (r16).
