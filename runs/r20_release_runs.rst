r20: release runs, the stricter antenna deck, and the kit's extra DRC and density rules
=======================================================================================

A fresh clone of commit 9a4f4f1, with ``build`` a link to an empty folder,
ran ``make all``: synthesis to GDS, the ECO on the kit update and both
blocks' hand-off views, in 11 minutes. Commit 9a4f4f1 differs from run r19's
commit 99b9d8c only in documents, run records and a comment of the
Makefile. On that build:

- ``signoff run signoff/ima.toml --release -j 8``
- ``signoff run signoff/ima.toml -D variant=-eco --release -j 8``
- ``python3 flow/antenna_strict.py`` on each block's ``6_final.gds`` (what
  ``make antenna-strict`` runs, from commit 0d84080)
- ``signoff run signoff/ima.toml -D variant=-drc --only drc -j 4``: the
  kit's extra DRC rules and its density rules on ``ima``, through the deck
  settings of ``signoff/variant-drc.toml``

Release runs
------------

::

    SIGNOFF PASS ima: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ima-eco: 31 passed; not applicable: rebuilt, levels, faults

Both ran at the release bars, under which nothing may stand open. Each
``record`` check compared the run's figures with run r19's rows of
``runs/signoff.csv`` and passed (21 of 21 items for ``ima``, 22 of 22 for
``ima-eco``). Every figure of both reports equals run r19's, since the flow
pins its thread counts: ``ima`` setup slack +0.897 ns, hold slack +0.103 ns
at the fast corner, 123,410 placed cells, 58.0 mW; ``ima-eco`` setup slack
+0.382 ns and hold slack +0.097 ns on the kit update, with 0 cells added,
removed or resized. ``ima`` took 62 minutes and ``ima-eco`` 76, one after
the other.

At a release of over 10,000 cells the sign-off command leaves the kit's
extra DRC rules out and does not check density; both runs say so in a note
of ``drc``. Those rules ran in the variant below. ``rtl`` notes that 98 of
56,567 compare points rest on 20,000 random cycles rather than a proof
(registers of ``u_alloc``).

Both GDS files hold one layout
------------------------------

``6_final.gds`` of ``ima`` and of the ECO differ in their header's date
only: KLayout's ``strmcmp`` found the two layouts equal (exit 0), and found
a copy of the ``ima`` GDS with one Metal1 path deleted different (exit 1).
The kit update changes capacitance in the technology LEF and the extraction
rules, not the DRC decks, so the same deck gives the same markers on both.

Stricter antenna deck
---------------------

``flow/antenna_strict.py`` ran the kit's antenna deck without its driver
credit (sign-off's notes on IHP) on both files, one thread each, side by
side with the DRC variant::

    PASS antenna_strict: no marker in build/flow/results/6_final.gds (31 rules)   80 minutes
    PASS antenna_strict: no marker in build/flow/eco/6_final.gds (31 rules)       78 minutes

The same deck, made by hand with the notes' ``sed`` line (identical text),
had found no marker in the ``ima`` file earlier in the run (76 minutes). A
gate under a 100 um x 100 um Metal1 plate fails the check
(``make antenna-strict-case``: Ant.b on Metal1 to TopMetal2).

Extra DRC rules and density
---------------------------

The variant ran the kit's main deck (in parts, as the sign-off command
splits a die of over 1 mm2), its extra rules in six parts, and its density
deck, four KLayout runs at a time, one thread each, on ``ima``. It started
at 14:32 and had not ended at 17:48, 3 h 16 min in; it was then
stopped unfinished, so the sign-off command gave no verdict
for it. What its finished parts reported (their KLayout logs and report
databases in the run's folder):

==========================================  =====  =======  ==========
Part                                        Rules  Markers  Time
==========================================  =====  =======  ==========
Density deck                                20     195      98 min
Extra rules: LU.a                           1      0        29 min
Extra rules: LU.d                           1      0        55 min
Extra rules: LU.d1                          1      0        44 min
Extra rules: metal, via, slot and fill      88     0        27 min
Main deck: wells                            9      0        15 min
Main deck: front end                        41     0        21 min
Main deck: back end                         540    0        20 min
Extra rules: LU.c and LU.c1                 -      -        not finished, 2 h 51 min
Extra rules: the rest (Act, AFil, Cnt ...)  -      -        not finished, 2 h 51 min
==========================================  =====  =======  ==========

Every density marker is a minimum, none a maximum. The deck measured the
block over its own outline:

==========  ========  ============  ==================================
Layer       Global    Kit's range   800 um windows under 25% (lowest)
==========  ========  ============  ==================================
Activ       32.08%    35% to 55%    none
GatPoly     24.24%    15% or more   no local rule
Metal1      27.87%    35% to 60%    23 (20.1%)
Metal2      19.64%    35% to 60%    41 (7.3%)
Metal3      22.48%    35% to 60%    35 (6.8%)
Metal4      23.16%    35% to 60%    34 (6.8%)
Metal5       9.51%    35% to 60%    54 (2.4%)
TopMetal1   10.36%    25% to 70%    no local rule
TopMetal2    0.00%    25% to 70%    no local rule
==========  ========  ============  ==================================

The block has no fill shapes (its rows hold filler cells only), so these
are rules of the chip, which fills over the block: "Dundalk-IMA integration
notes" (Fill and density) says what it must add. No marker of the block's
own was found in the parts that finished.

Not run: the same variant on ``ima-eco`` (``-D variant=-eco-drc``). Its GDS
holds the same layout as ``ima``'s (above) and the decks are the same, so
it would give the same markers; it was left out for time, and is open.

Memory
------

The first start of the DRC variant ran beside the ``ima`` release run. At
the release run's layout checks (routing, drop, DRC and LVS side by side)
the machine had under 2 GB left, and the variant was stopped 40 minutes in
to keep the release run; it was started again once the ``ima-eco`` release
run had passed its DRC. A release run takes about 17 GB in the sign-off
command and up to about 20 GB more in its tools at that stage; the DRC
variant about 4 GB in the command and 2 to 7 GB in each of its four deck
runs.
