r21: the kit's extra DRC rules and density rules on both blocks, to the end
===========================================================================

Run r20 stopped the DRC variant of ``ima`` before two parts of the kit's
extra rules had finished, and did not run the variant of ``ima-eco``. Both
variants ran to the end here, on the build of run r20 (a fresh clone of
commit 9a4f4f1, ``make all`` from an empty build folder; the layout of
every later commit up to this record's is the same, since those commits
change documents, run records, the flow guide, the strict antenna check and
new Makefile targets, and no input of a flow stage):

- ``signoff run signoff/ima.toml -D variant=-drc --only drc -j 8 --out build/signoff/ima-drc``
- ``signoff run signoff/ima.toml -D variant=-eco-drc --only drc -j 3 --out build/signoff/ima-eco-drc``

The second started 7 minutes after the first, side by side with it, with
fewer cores so that the two fitted in memory. ``make signoff-drc`` (added
with this record) runs the same two command lines one after the other, with
``-j 8`` each.

Verdicts
--------

::

    ima-drc:      FAIL drc  3 of 16 items passed, 12162 s
                  SIGNOFF FAIL ima-drc (not signed off): 0 passed; failed: drc
    ima-eco-drc:  FAIL drc  3 of 16 items passed, 14147 s
                  SIGNOFF FAIL ima-eco-drc (not signed off): 0 passed; failed: drc

In each run the three items that passed are the GDS held to the database
(no shape of the database missing, no cell different) and the deck item:
862 KLayout rules and the density deck ran. The 13 that failed are all
density rules, with 195 markers in all; no other rule found a marker. The
other checks were not run (``--only drc``), so neither run is a sign-off;
the release runs of run r20 are. Both runs note that the kit's SRAM is a black box, not
checked inside: the main deck and the extra rules read a GDS without the
SRAMs' own layout, while the density deck read the GDS with it merged.

============  =========================================================  =======
Item          Rule                                                       Markers
============  =========================================================  =======
AFil.g        min. global Activ density 35%                              1
M1.j          min. global Metal1 density 35%                             1
M1Fil.h       min. Metal1 coverage of any 800 um x 800 um window 25%     23
M2.j          min. global Metal2 density 35%                             1
M2Fil.h       min. Metal2 coverage of any 800 um window 25%              41
M3.j          min. global Metal3 density 35%                             1
M3Fil.h       min. Metal3 coverage of any 800 um window 25%              35
M4.j          min. global Metal4 density 35%                             1
M4Fil.h       min. Metal4 coverage of any 800 um window 25%              34
M5.j          min. global Metal5 density 35%                             1
M5Fil.h       min. Metal5 coverage of any 800 um window 25%              54
TM1.c         min. global TopMetal1 density 25%                          1
TM2.c         min. global TopMetal2 density 25%                          1
============  =========================================================  =======

These are the markers and figures that run r20's density deck gave (its
table of densities stands in "Dundalk-IMA integration notes", Fill and
density): the block has no fill, and the chip must fill over it. They stay
open in the README as the chip's.

Parts of the ``ima`` run
------------------------

The command splits the decks of a die of over 1 mm2 into parts and runs
them in KLayout, one thread each. The rules that each part reported and its
time, from the KLayout logs in the run's folder:

==========================================  =====  =======  ===========
Part                                        Rules  Markers  Time
==========================================  =====  =======  ===========
Density deck                                20     195      85 min
Extra rules: LU.a                           1      0        24 min
Extra rules: LU.d                           1      0        44 min
Extra rules: LU.d1                          1      0        46 min
Extra rules: LU.c and LU.c1                 2      0        2 h 44 min
Extra rules: metal, via, slot and fill      88     0        28 min
Extra rules: the rest                       179    0        3 h 04 min
Main deck: wells                            9      0        13 min
Main deck: front end                        41     0        24 min
Main deck: back end                         540    0        20 min
==========================================  =====  =======  ===========

"The rest" holds the NWell, PWell block, NBL, Activ, Activ fill, thick
gate oxide, GatPoly and its fill, pSD, nSDB, EXTB, salicide block, contact
and contact bar, bipolar, resistor, nmosi, Schottky diode, pad, seal ring,
MIM, digital NWell and LBE rules. The parts started 19 minutes into the run,
after the command held the GDS to the database; the run took 3 h 23 min
in all.

Parts of the ``ima-eco`` run
----------------------------

The same parts, with the same rule counts and no marker outside the density
deck. Its density markers are those of ``ima``, place for place (the two
report databases differ only in their headers), and its 16 items read as
``ima``'s but for the folder's name. With three parts at a time, the short
parts queued behind the two long ones:

==========================================  =======  ===========
Part                                        Markers  Time
==========================================  =======  ===========
Density deck                                195      87 min
Extra rules: LU.a                           0        29 min
Extra rules: LU.d                           0        42 min
Extra rules: LU.d1                          0        39 min
Extra rules: LU.c and LU.c1                 0        2 h 45 min
Extra rules: metal, via, slot and fill      0        25 min
Extra rules: the rest                       0        3 h 04 min
Main deck: wells                            0        13 min
Main deck: front end                        0        19 min
Main deck: back end                         0        18 min
==========================================  =======  ===========

The run took 3 h 56 min in all. Its GDS holds the same layout as ``ima``'s
(run r20), so the same markers were expected; this run shows it for every
rule rather than taking it from that comparison.

Memory and time
---------------

With both runs side by side the machine had 4 to 16 GB free while the
first parts ran (4 GB at the lowest), and 26 GB once the ``ima`` run had
The sign-off
command held about 4 to 5 GB in each run, and each KLayout part 1 to 7 GB:
about 42 GB for the two runs at the lowest point, of the 46 GB free before
they started.
No run was stopped.

Before the ends were known, a probe timed LU.c and LU.c1 alone (the kit's
deck, with every other rule taken out of a copy in a scratch folder) on two
clips of the standard-cell area of the checked GDS: 500 um x 335 um took
134 s for the derived layers, 14 s for LU.c and 9 s for LU.c1; four times
the area took 649 s, 86 s and 42 s. Scaled to the block's standard-cell
area this gave about 3 hours for the part; it took 2 h 44 min. The probe
is not part of the project.

What stays open
---------------

Only the density rules, which are the chip's. No rule of the kit's main
deck, extra rules or density deck found a marker of the block's own, on
either block.
