r29: release runs on the 1.2 RTL
================================

The build of run r28 was lost with its machine before the release bars had
run on it. A fresh clone of commit 5acd055, whose flow inputs are those of
run r28's commit 8917b6b (the commits between change run records and the
README only), with ``build`` a link to an empty folder, ran ``make all``
(13 minutes: synthesis to GDS, the updated kit's views, the ECO and both
blocks' hand-off views). On that build, one after the other:

- ``signoff run signoff/ima.toml --release -j 12 --out build/signoff/ima-release``
- ``signoff run signoff/ima.toml -D variant=-eco --release -j 12 --out build/signoff/ima-eco-release``

Verdicts
--------

::

    SIGNOFF PASS ima: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ima-eco: 31 passed; not applicable: rebuilt, levels, faults

Both ran at the release bars, under which nothing may stand open. Each
``record`` check compared the run's figures with run r28's rows of
``runs/signoff.csv`` and passed (21 of 21 items for ``ima``, 22 of 22 for
``ima-eco``), so the rebuild gave run r28's layout. ``ima`` took 68 minutes
and ``ima-eco`` 64, beside other work on the machine (the largest
process held 15 GB and 17 GB). Both note that the kit's extra DRC rules were not run
and density was not checked, as for every release of over 10,000 cells.

Figures
-------

========================================  ============  ============
Figure                                    r25 (1.1)     r29 (1.2)
========================================  ============  ============
Cells after synthesis                     67,793        67,924
Logic cells                               64,894        65,291
Placed cells                              105,871       101,462
Registers                                 16,802        16,820
Cell area                                 1.951 mm2     1.917 mm2
Setup slack, slow corner (``ima``)        +1.291 ns     +1.315 ns
Hold slack, slow corner (``ima``)         +0.275 ns     +0.266 ns
Hold slack, fast corner (``ima``)         +0.097 ns     +0.092 ns
Port skew                                 0.055 ns      0.095 ns
Power on the workload (``ima``)           57.8 mW       56.8 mW
Static IR drop                            1.09 mV       1.30 mV
Wire length                               9.33 m        9.28 m
Setup slack, slow corner (``ima-eco``)    +1.019 ns     +0.971 ns
Hold slack, slow corner (``ima-eco``)     +0.265 ns     +0.337 ns
Hold slack, fast corner (``ima-eco``)     +0.105 ns     +0.112 ns
Power on the workload (``ima-eco``)       58.7 mW       57.8 mW
ECO cells added, removed or resized       0             1,401 (1.35%)
ECO wire capacitance, slow and fast       1549/1217 pF  1547/1216 pF
Coverage, lines and branches              99.59/98.64%  99.59/98.66%
Mutants caught, all and control           27/30, 18/20  26/30, 17/20
========================================  ============  ============

The worst hold path of ``ima`` at the fast corner is a scan hop between two
path-configuration registers (``u_regs.g_path_store[5].config_q[6]`` to
``config_q[10]``, Q straight to the scan input), whose capture clock comes
111 ps after its launch clock on another leaf. The flow repairs hold to its
own margin of 0.1 ns and sign-off reads 8 ps under it, as in 1.1, where the
worst path was a scan hop between two context entries.

On the updated kit the frozen layout held hold at the fast corner by
0.047 ns in the ECO's own timing, under its margin of 0.05 ns (the margin
that the frozen layout kept at sign-off). The ECO therefore ran its repair,
with every frozen cell locked: 1,387 hold buffers added and 14 cells removed
by the repair, 0 resized, 2,737 nets routed again, no router violation. Its
worst endpoint was a scan input (``gen_bank[6].u_bank.read_data[27]``, pin
SCD). In 1.1 the frozen layout met that margin and the ECO changed nothing.
Sign-off reads hold +0.112 ns at the fast corner after the ECO.

The ECO's setup slack fell from +1.019 to +0.971 ns. Its worst path now
runs from the downstream stage-0 path register
(``u_ds_pipe.stage0_path[1]``) to the context store's read enable. On the
released kit the same path has +1.335 ns (``ima``'s worst is the upstream
ready at +1.315 ns), and the kit update takes 0.36 ns of it. The path of 1.1
was not compared. Both stay well above the limit.

Mutants
-------

At the release bars the sign-off command counts only the mutants that the
twelve runs of ``design.json`` catch ("by the design's own bench alone,
which is what binds at a release"), not the extra bench runs. It left
survivors 1, 8, 20 and 29 of all mutants and 99, 100 and 106 of the control
set. The draw follows the RTL, so the numbers are those of 1.2: 106 is 1.1's
105 (``write_cmd`` stuck for ``alloc_config``), and 1, 20 and 100 are new.
Mutant 100 inverts the drain debt's limit test, which the extra run
``drain_shared`` catches; run r28, which ran the extra runs, caught it and
counted 18 of 20. Run r30 follows them up.
