r35: release bars on the release 1.3 build
==========================================

On the build of run r34 (fresh clone of commit 42c3f5a), with that run's
figures in ``runs/signoff.csv``, the release runs went one after the other::

    signoff run signoff/ima.toml --release -j 12 --out build/signoff/ima-release
    signoff run signoff/ima.toml -D variant=-eco --release -j 12 --out build/signoff/ima-eco-release

::

    SIGNOFF PASS ima: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ima-eco: 31 passed; not applicable: rebuilt, levels, faults

They took 30 and 32 minutes (23:24 to 23:54, 23:57 to 00:29). Every
recorded figure equalled run r34's (``record`` 21 of 21 and 22 of 22). The
kit's extra DRC rules are not part of a release run of this size.

At the release bars, which count ``design.json``'s twelve bench runs alone,
the mutant check caught 26 of 30 (bar 85%) and 17 of 20 (bar 70%). The
survivors are 1, 8, 20 and 29 of all and 99, 100 and 106 of the control
draw, as in 1.2 (run r29); the extra bench runs kill 1, 20 and 100 (run
r34). Coverage read 99.59% of lines and 98.84% of branches.

Beside the release runs, on one thread, the kit's antenna deck without its
driver credit (``make antenna-strict``) found no marker on the 1.3 GDS of
``ima`` or of ``ima-eco`` (31 rules each), from 23:26 to 00:45.
