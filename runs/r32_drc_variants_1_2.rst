r32: the kit's extra DRC rules and density rules on the 1.2 layouts, to the end
===============================================================================

The build of run r31 was lost with its machine. A fresh clone of commit
d3c5f2b, whose flow inputs (RTL, constraints, flow scripts, Makefile,
``tools/``, ``design.json`` and the kit update) are those of runs r28 and r29
(commits 8917b6b and 5acd055), built both blocks with ``make all`` from an
empty build folder in 6 minutes (synthesis to GDS, the kit update's views,
the ECO and both blocks' hand-off views). With nothing else beside them at
the start, the two DRC variants then ran side by side, as in runs r21 and
r31:

- ``signoff run signoff/ima.toml -D variant=-drc --only drc -j 8 --out build/signoff/ima-drc``, from 01:31
- ``signoff run signoff/ima.toml -D variant=-eco-drc --only drc -j 3 --out build/signoff/ima-eco-drc``, from 01:38

Both ran to the end, in 95 and 115 minutes, with the sign-off command at
version 1.6d, as in run r31:

- ``FAIL drc 3 of 16 items passed, 5715 s`` and ``SIGNOFF FAIL ima-drc``
- ``FAIL drc 3 of 16 items passed, 6912 s`` and ``SIGNOFF FAIL ima-eco-drc``

The three items passed on each block are the GDS held to the database (``0
shapes of the database are missing from the GDS``, ``0 cells differ between
the GDS and the database``) and the deck (``ran 862 KLayout rules,
density``). The 13 failed items are all density minima, the same 13 rules
as on 1.0 (run r21). No other rule of the main deck or of the extra rules
has a marker on either block. Both runs note that the kit's SRAM is a black
box to the main and extra decks (``black boxes, not checked inside:
RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)``); the density deck read the
GDS with the SRAM's layout merged.

Release 1.2 is declared on this run: its DRC variants fail on the density
minima alone, which are the chip's to fill ("Dundalk-IMA integration
notes", Fill and density), as for 1.0 and 1.1.

The sign-off command's inputs (SHA-256, from each ``report.json``):

==================================  ===========================================
Input                               SHA-256, first 16 digits
==================================  ===========================================
``build/flow/results/6_final.def``  069ee7379ecfe3ac
``build/flow/results/6_final.gds``  ef67f6d72de8abf1
``build/flow/eco/6_final.def``      7b0a10fbf4f7b48a
``build/flow/eco/6_final.gds``      8b0b55eea14d4f80
``design.json``                     cd9d0038cce80166
==================================  ===========================================

Runs r28 and r29 did not record these digests, so the layouts are tied to
the released ones by their flow inputs, which the flow repeats exactly (run
r29 gave every figure of run r28), and by the sign-off command's timing and
electrical checks on this build, below.

Parts
-----

The command holds the GDS to the database first, then splits the decks of a
die of over 1 mm2 into parts and runs each in KLayout on one thread. Times
are from each part's log.

==========================================  =====  ===========  ===========
Part                                        Rules  ``ima``      ``ima-eco``
                                                   markers,     markers,
                                                   time         time
==========================================  =====  ===========  ===========
Density deck                                20     198, 45 min  198, 44 min
Extra rules: LU.a                           1      0, 13 min    0, 13 min
Extra rules: LU.d                           1      0, 21 min    0, 19 min
Extra rules: LU.d1                          1      0, 19 min    0, 18 min
Extra rules: LU.c and LU.c1                 2      0, 77 min    0, 75 min
Extra rules: metal, via, slot and fill      88     0, 12 min    0, 11 min
Extra rules: the rest                       179    0, 84 min    0, 83 min
Main deck: wells                            9      0, 8 min     0, 7 min
Main deck: front end                        41     0, 10 min    0, 9 min
Main deck: back end                         540    0, 10 min    0, 9 min
==========================================  =====  ===========  ===========

The parts took about half as long as in runs r21 and r31 (there LU.c and
LU.c1 took 2 h 44 min, the rest 3 h 04 min and density 92 min), with the
same command version and decks, on a replaced machine; the cause was not
read further.

Density
-------

Both blocks have 198 density markers, all minima, as in run r31 (1.0 had
195): AFil.g, M1.j to M5.j, TM1.c and TM2.c once each (global densities),
and the 800 um window rules below. No maximum is broken.

=========  ========  =======  ==========================  =================
Layer      Global    Minimum  800 um windows under 25%    Lowest window
                              (``ima``, ``ima-eco``)      (``ima``)
=========  ========  =======  ==========================  =================
Activ      31.73%    35%      (no window rule)            -
GatPoly    24.76%    15%      (no window rule)            -
Metal1     27.01%    35%      25, 25                      18.9%
Metal2     19.01%    35%      41, 41                      6.6%
Metal3     21.65%    35%      36, 36                      6.9%
Metal4     22.36%    35%      34, 34                      5.3%
Metal5      8.77%    35%      54, 54                      2.7%
TopMetal1  10.36%    25%      (no window rule)            -
TopMetal2   0.00%    25%      (no window rule)            -
=========  ========  =======  ==========================  =================

The global figures are those of ``ima``; those of ``ima-eco`` differ by
0.04 points at most, and its lowest windows by 0.07 points at most.

Memory
------

Free memory, sampled every 30 s, fell to 8.0 GB (of 46 GB) while both
density decks ran, at 02:19. From 02:49 the kit's antenna deck without its
driver credit ran on both GDS beside them (``flow/antenna_strict.py``, the
commands of ``make antenna-strict``, one thread each), and free memory
stayed at 10.3 GB or more. A watchdog would have stopped the ``ima-eco``
variant below 2.5 GB and the antenna runs below 4 GB; neither fired.

Strict antenna deck
-------------------

Both runs passed: ``PASS antenna_strict: no marker in
build/flow/results/6_final.gds (31 rules)`` at 03:19, and the same for
``build/flow/eco/6_final.gds`` at 03:17, about 30 minutes each.

Timing and electrical checks on this build
------------------------------------------

After the DRC variants, one at a time:

- ``signoff run signoff/ima.toml --only slack,electrical -j 4 --out build/signoff/ima-slack``:
  ``PASS electrical 19 of 19``, ``PASS slack 39 of 39``, setup slack
  1.3153 ns, hold slack 0.092429 ns (``SIGNOFF PARTIAL ima``, as a run of
  two checks ends)
- ``signoff run signoff/ima.toml -D variant=-eco --only slack,electrical -j 4 --out build/signoff/ima-eco-slack``:
  the same passes, setup slack 0.9706 ns, hold slack 0.11217 ns
  (``SIGNOFF PARTIAL ima-eco``)

Each equals the figure recorded by run r28 (``runs/signoff.csv``: 1.31529
and 0.092429; 0.970601 and 0.112167), so the checked layouts are the
released ones to the recorded digits. They are not a release run: the
release bars of 1.2 are those of run r29.
