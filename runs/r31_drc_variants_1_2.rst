r31: the kit's extra DRC rules and density rules on the 1.2 layouts, stopped
============================================================================

On the build of run r29, after its release runs, the two DRC variants ran
side by side, as in run r21:

- ``signoff run signoff/ima.toml -D variant=-drc --only drc -j 8 --out build/signoff/ima-drc``, from 20:55
- ``signoff run signoff/ima.toml -D variant=-eco-drc --only drc -j 3 --out build/signoff/ima-eco-drc``, from 21:02

Both were stopped at 00:05, before they ended, to close the working day
within its hours. The release runs of run r29 came first and left about
3 h 10 min, and the variants take 3.5 to 4 hours. The sign-off command
therefore gave no verdict for either variant, and release 1.2 is not
declared. The parts that had finished wrote their reports. The command holds
the GDS to the database first (about 20 minutes), then splits the decks of a
die of over 1 mm2 into parts and runs each in KLayout on one thread.

``ima``
-------

==========================================  =====  =======  =============
Part                                        Rules  Markers  Time
==========================================  =====  =======  =============
Density deck                                20     198      92 min
Extra rules: LU.a                           1      0        31 min
Extra rules: LU.d                           1      0        47 min
Extra rules: LU.d1                          1      0        44 min
Extra rules: LU.c and LU.c1                 2      -        not finished
Extra rules: metal, via, slot and fill      88     0        27 min
Extra rules: the rest                       179    -        not finished
Main deck: wells                            9      0        15 min
Main deck: front end                        41     0        21 min
Main deck: back end                         540    0        18 min
==========================================  =====  =======  =============

``ima-eco``
-----------

With three parts at a time, the density deck and the two long parts of the
extra rules ran first, and the short parts queued behind them. The main
deck, LU.d1 and the metal, via, slot and fill rules had not started.

==========================================  =====  =======  =============
Part                                        Rules  Markers  Time
==========================================  =====  =======  =============
Density deck                                20     198      93 min
Extra rules: LU.a                           1      0        29 min
Extra rules: LU.c and LU.c1                 2      -        not finished
Extra rules: the rest                       179    -        not finished
Extra rules: LU.d                           1      -        not finished
==========================================  =====  =======  =============

Density
-------

Both blocks break the same 13 density rules as on 1.0 (run r21), all minima,
with 198 markers each where 1.0 had 195: AFil.g, M1.j to M5.j, TM1.c and
TM2.c once each (global densities), and the 800 um window rules M1Fil.h 25,
M2Fil.h 41, M3Fil.h 36, M4Fil.h 34 and M5Fil.h 54. No maximum is broken. The
global densities of ``ima`` (``ima-eco`` within 0.04 points):

=========  ========  =======
Layer      Density   Minimum
=========  ========  =======
Activ      31.73%    35%
GatPoly    24.76%    15%
Metal1     27.01%    35%
Metal2     19.01%    35%
Metal3     21.65%    35%
Metal4     22.36%    35%
Metal5     8.77%     35%
TopMetal1  10.36%    25%
TopMetal2  0.00%     25%
=========  ========  =======

The block carries no fill, and the chip must fill over it ("Dundalk-IMA
integration notes", Fill and density).

Memory and time
---------------

The two runs side by side left at least 7.6 GB free (of 46 GB), with
no other long run beside them; the watchdog that would have stopped the
``ima-eco`` run below 2.5 GB never fired.

Not run
-------

On ``ima``, LU.c and LU.c1 (2 h 47 min when stopped; 2 h 44 min in run
r21) and the remaining 179 extra rules (2 h 47 min; 3 h 04 min in run r21).
On ``ima-eco``, every part but the density deck and LU.a. Run them first in a working day, with nothing else beside
them (``make signoff-drc``, or the two lines above side by side; about
4 hours and 42 GB).
