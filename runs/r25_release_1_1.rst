r25: release 1.1, built and signed off from a clean checkout in one call
========================================================================

A fresh clone of commit 7daf80c, with ``build`` a link to an empty folder,
ran one call::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

which built both blocks (synthesis to GDS, the updated kit's views and the
ECO: 13 minutes), ran the sign-off command on ``ima`` and then on
``ima-eco``, and then the project's own scripts. A first call with
``SIGNOFF_FLAGS="--record --release"`` stopped before any check, because the
command compares a release with the record and writes the record only in a
run of its own (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); its build folder was emptied and
the call above started from nothing.

Verdicts
--------

::

    SIGNOFF PASS ima: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ima-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts passed on the same build::

    scan shift: PASS, design passed and 2 broken cases failed (13 s)
    reset xcheck: PASS, design passed and 1 patched cases failed (1 s)
    check-floorplan (placed): 0 failed, 0 listed misses; utilization 55.3%
        placed, allowed 51 to 57%
    PASS banned_cells: none of 4 banned cells among 104214 instances

The floorplan stage's own check, in the same build, listed its one miss::

    MISS utilization: 53.7 % of the core (cells 1.595 mm2, macros 3.933 mm2),
         allowed 51 to 53 % (listed in signoff/pending)

The call took 109 minutes: 13 to build, 54 for ``ima`` and 46 for
``ima-eco``. Each ``record`` check wrote its figures to ``runs/signoff.csv``
(19 for ``ima``, 20 for ``ima-eco``).

Figures
-------

=========================================  ============  ============
Figure                                     r19 (1.0)     r25 (1.1)
=========================================  ============  ============
Cells at the floorplan, with scan          1.784 mm2     1.595 mm2
Utilization at the floorplan               55.6%         53.7%
Cells after synthesis                      81,724        67,793
Logic cells                                77,123        64,894
Placed cells                               123,410       105,871
Registers                                  18,067        16,802
Setup slack, slow corner (``ima``)         +0.897 ns     +1.291 ns
Hold slack, slow corner (``ima``)          +0.278 ns     +0.275 ns
Hold slack, fast corner (``ima``)          +0.103 ns     +0.097 ns
Setup slack, slow corner (``ima-eco``)     +0.382 ns     +1.019 ns
Hold slack, slow corner (``ima-eco``)      +0.265 ns     +0.265 ns
Hold slack, fast corner (``ima-eco``)      +0.097 ns     +0.105 ns
Port skew                                  0.081 ns      0.055 ns
Power on the workload (``ima``)            58.0 mW       57.8 mW
Power on the workload (``ima-eco``)        59.1 mW       58.7 mW
Static IR drop                             1.04 mV       1.09 mV
Wire length                                10.86 m       9.33 m
ECO cells added, removed or resized        0             0
ECO wire capacitance, slow and fast        1914/1504 pF  1549/1217 pF
Coverage, lines and branches               99.58/98.57%  99.59/98.64%
Mutants caught, all and control            28/30, 18/20  27/30, 18/20
=========================================  ============  ============

Setup slack grew by 0.39 ns on ``ima`` and by 0.64 ns on the
updated kit. The worst path still starts at the upstream slot's path
register and ends in the upstream context store's stage 1 (at
``u_ctx.read_enable`` in 1.0, at ``u_ctx.read_arrival[0]`` in 1.1). The
paths were not compared stage by stage; the store's entries are narrower
and the block has 14% less wire, which shortens such a path, and synthesis
at high effort was 0.4 ns faster at placement on the 1.0 RTL (run r22). Hold at the fast corner lost 6 ps
on ``ima`` (+0.103 to +0.097 ns). In both releases the worst hold path is a
scan hop between two downstream context entries (``gen_entry[8]`` to
``gen_entry[11]`` in 1.1), which the flow repairs to its own 0.1 ns margin;
sign-off's extraction puts it 3 ps under that margin, still 97 ps above
the bar.

On the updated kit setup slack lies 0.27 ns under ``ima``'s, against
0.52 ns in 1.0: the update's 15% lands on less wire (1,549 pF at the slow
corner against 1,914 pF). The ECO found nothing to repair and changed no
cell, as in 1.0.

Power on the workload fell by 0.4% only: the flip-flops that went were
clock-gated context and table bits, which toggle little, and the clock tree
still drives 16,810 pins. Wire length fell by 14%, with the page table's
lookups.
