r26: release runs and the strict antenna deck on release 1.1
============================================================

On the build of run r25 (clean checkout of commit 7daf80c), after that run
had written its record to ``runs/signoff.csv``:

- ``signoff run signoff/ima.toml --release -j 12 --out build/signoff/ima-release``
- ``signoff run signoff/ima.toml -D variant=-eco --release -j 12 --out build/signoff/ima-eco-release``
- ``make antenna-strict`` on the same layouts (the GDS of a build of the
  same commit's flow inputs, in the working checkout), beside the recorded
  run, under a watchdog that would have stopped it below 4 GB of free
  memory (it never fired; the least available was 13 GB)
- ``make all`` in the clean checkout, which rebuilt both blocks' hand-off
  views in 3 minutes and nothing else

Release runs
------------

::

    SIGNOFF PASS ima: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ima-eco: 31 passed; not applicable: rebuilt, levels, faults

Both ran at the release bars, under which nothing may stand open. Each
``record`` check compared the run's figures with run r25's rows of
``runs/signoff.csv`` and passed (21 of 21 items for ``ima``, 22 of 22 for
``ima-eco``), and every figure of both reports equals run r25's: ``ima``
setup slack +1.291 ns, hold slack +0.097 ns at the fast corner, 105,871
placed cells, 57.8 mW; ``ima-eco`` setup slack +1.019 ns and hold slack
+0.105 ns on the kit update, with 0 cells added, removed or resized.
``ima`` took 42 minutes and ``ima-eco`` 50, one after the other. Both note
that the kit's extra DRC rules were not run and density was not checked,
as for every release of over 10,000 cells. The mutant survivors are those
of run r25 (8, 24 and 29 of all, 99 and 105 of the control set).

Strict antenna deck
-------------------

::

    PASS antenna_strict: no marker in build/flow/results/6_final.gds (31 rules)
    PASS antenna_strict: no marker in build/flow/eco/6_final.gds (31 rules)

Both took 97 minutes together on one core each, one after the other.

Not run
-------

The DRC variants (``make signoff-drc``: the kit's extra rules and density
rules) did not run on the 1.1 layouts. Each takes 3.5 to 4 hours and about
21 GB, which does not fit beside a release run on this 48 GB machine (run
r20), and they were not run after the release runs either. They ran on the
1.0 layouts (run r21).
