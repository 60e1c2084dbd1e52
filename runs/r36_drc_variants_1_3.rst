r36: the kit's extra DRC rules and density rules on the 1.3 layouts
===================================================================

On the build of run r34 (fresh clone of commit 42c3f5a; no later commit
changes a flow input), after the release runs, the two DRC variants ran side
by side with the strict antenna deck finished and nothing else beside them::

    signoff run signoff/ima.toml -D variant=-drc --only drc -j 8 --out build/signoff/ima-drc
    signoff run signoff/ima.toml -D variant=-eco-drc --only drc -j 3 --out build/signoff/ima-eco-drc

The lowest free memory was 6.4 GB.

``ima``
-------

The run ended after 6,628 s::

    FAIL  drc          3 of 16 items passed, 6628 s
    SIGNOFF FAIL ima-drc (not signed off): 0 passed; failed: drc

The GDS holds the database (0 shapes missing, 0 cells different), and the
deck ran 862 KLayout rules and density. The 13 failed items are the density
minima of 1.0 and 1.2, 198 markers: AFil.g, M1.j to M5.j, TM1.c and TM2.c
once each, and the windows M1Fil.h 24, M2Fil.h 41, M3Fil.h 36, M4Fil.h 35
and M5Fil.h 54 (1.2 had 25 and 34 on Metal1 and Metal4). No other rule has
a marker: not the main deck (wells, front end, back end) and not the extra
rules (LU.a, LU.c and LU.c1, LU.d, LU.d1, the 88 metal, via, slot and fill
rules, and the remaining ones). The kit's SRAM is a black box to the main
and extra decks. As on 1.0 and 1.2, the variant fails on the density minima
alone, which the chip's fill must meet ("Dundalk-IMA integration notes",
Fill and density).

``ima-eco``
-----------

The run ended after 8,079 s with the same outcome: ``FAIL drc 3 of 16
items passed``, ``SIGNOFF FAIL ima-eco-drc``, on the same 198 density
minima markers in the same 13 rules, and no marker in any rule of the main
deck or the extra rules. The GDS holds the database.

Release 1.3 is declared on runs r34, r35 and this run.
