r19: release 1.0, built and signed off from a clean checkout
============================================================

A fresh clone of commit 99b9d8c, with ``build`` a link to
an empty folder, ran ``make all`` (synthesis to GDS, the ECO on the kit
update and both blocks' hand-off views: 14.5 minutes) and then ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=1 SIGNOFF_JOBS=7``.

The two whole sign-off runs went side by side. About 15 minutes in, the
machine ran out of memory and killed the ``ima-eco`` run (the kernel log
names its process); the ``ima`` run went on to the end. ``ima-eco`` was then
run again alone on the same build with ``make signoff SIGNOFF_VARIANTS=eco
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 SIGNOFF_CHECKS=eco-banned``, while
``ima`` finished. Each run takes about 15 GB in the sign-off command itself
and more in its tools, so ``SIGNOFF_PARALLEL=1`` does not fit this 48 GB
machine.

Verdicts
--------

::

    SIGNOFF PASS ima: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ima-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts passed on the same build::

    scan shift: PASS, design passed and 2 broken cases failed (26 s)
    reset xcheck: PASS, design passed and 1 patched cases failed (1 s)
    MISS utilization: 55.6 % of the core (cells 1.784 mm2, macros 3.933 mm2),
         allowed 51 to 53 % (listed in signoff/pending)
    0 failed, 1 listed misses
    PASS banned_cells: none of 4 banned cells among 121752 instances

Figures
-------

=========================================  ============  ============
Figure                                     r14           r19
=========================================  ============  ============
Setup slack, slow corner (``ima``)         +2.268 ns     +0.897 ns
Hold slack, fast corner (``ima``)          +0.086 ns     +0.103 ns
Hold slack, slow corner (``ima``)          +0.292 ns     +0.278 ns
Port skew                                  0.092 ns      0.081 ns
Static IR drop                             0.91 mV       1.04 mV
Power on the workload                      57.7 mW       58.0 mW
Cells after synthesis                      66,398        81,724
Logic cells                                61,335        77,123
Placed cells                               92,296        123,410
Registers                                  14,334        18,067
Wire length                                9.20 m        10.86 m
Coverage, lines and branches               99.28/98.26%  99.58/98.57%
Mutants caught, all and control            28/30, 16/20  28/30, 18/20
DRC markers (main deck)                    0             0
ECO setup slack, slow corner, update       +1.490 ns     +0.382 ns
ECO hold slack, fast corner, update        +0.100 ns     +0.097 ns
ECO cells added, removed or resized        0             0
ECO wire capacitance, slow and fast        1640/1289 pF  1914/1504 pF
=========================================  ============  ============

Setup slack fell by 1.37 ns, all of it on the context stores' stage 1,
which now steps two sides of running sums and compares the boundary marks
(run r15 showed the upstream store's read outputs as the worst paths after
placement). The flow's own estimate after routing was +0.698 ns setup and
+0.058 ns hold.

The logic grew by 25.7% (logic cells), more than 10%. By synthesis' register
count, against the freeze RTL of commit 93997cd:

================================  ========  ========
Unit                              Freeze    r19
================================  ========  ========
``ima_ctx``, downstream           4,065     5,589
``ima_ctx``, upstream             4,065     6,229
``ima_regs`` with ``ima_depth``   1,857     1,968
``ima_alloc``                     183       135
All other units                   4,157     4,146
================================  ========  ========

The context stores hold the second configuration record of each path
(pending, or the old map in a switch or drain), both sides' running sums,
and upstream the old map's write side and the boundary marks. Utilization on
the frozen outline rose to 55.6% at the floorplan and 57.2% placed (listed
miss ``utilization``).

The bench's mutant draw left four survivors, 8, 29, 99 and 105; mutant 16 of
the earlier draw is now caught by the bench's codeword of 33 blocks.

Not run in this record
----------------------

- ``signoff run --release`` for either block.
- The kit's extra DRC rules and density rules on this layout.
- The stricter antenna deck on this layout: its run was stopped when the
  sign-off runs needed the memory.
