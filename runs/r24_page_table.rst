r24: page-table lookups by bank direction
=========================================

Third attempt at the starting utilization, on top of run r23. After the
context stores, the page table was the largest unit: 0.369 mm2, of which
0.107 mm2 of AND-OR cells and 0.049 mm2 of buffers served its four
associative lookups, each comparing all 128 entries with a key.

An entry that is not free lies in a bank of its owner's direction, since the
allocator claims pages only in such banks and a bank that holds a page that
is not free never changes direction. Each entry is therefore compared only
with the write key and the read key of its bank's direction, chosen once a
bank from ``BANK_DIR``, and each direction collects its result from its own
banks. The same rule lets an entry take its owner's direction bit from the
bank, and take only the map event of its bank's direction (plan, Page table
and allocator).

==============================  ==========  ============  ===========  ===================
Build                           Flip-flops  At the        Setup WNS,   Hold WNS, fast and
                                            floorplan     placement    slow, placement
==============================  ==========  ============  ===========  ===================
r23 (medium effort)             16,930      54.8%,        -0.095 ns    -0.261, -0.630 ns
                                            1.700 mm2
r23 and r24 (medium effort)     16,802      53.8%,        -0.884 ns    -0.225, -0.542 ns
                                            1.600 mm2
r22, r23 and r24 (high effort,  16,802      53.7%,        -0.530 ns    -0.225, -0.541 ns
release 1.1)                                1.595 mm2
==============================  ==========  ============  ===========  ===================

The page table went from 0.369 to 0.260 mm2 (``make area``). All twelve
bench runs passed in both simulators.

The three attempts end at 53.7%, 0.7 points above the bar. What limits it:
flip-flops are still 0.82 mm2 of the 1.59 mm2 (1.07 mm2 with their scan
share), and 10,714 of them hold the two maps a path needs through a switch.
The floorplan also counts 3,279 tie cells (0.024 mm2) that placement later
shares. The row ``utilization`` of ``signoff/pending`` stays, with this
figure.
