r28: release 1.2 RTL, built and signed off from a clean checkout in one call
============================================================================

A fresh clone of commit 8917b6b, with ``build`` a link to an empty folder,
ran one call::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

It built both blocks (synthesis to GDS, the updated kit's views and the
ECO), ran the sign-off command on ``ima`` and then on ``ima-eco``, and then
the project's own scripts, in 57 minutes of wall time. The build's largest
process held 18 GB.

Verdicts
--------

::

    SIGNOFF PASS ima: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ima-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift passed through all eight chains (2,389 flip-flops in seven,
90 in the last, 16,813 in all), and its two broken cases failed as they
must. The reset check, the floorplan check (53.7% at the floorplan, listed;
55.3% placed) and the banned-cell check (none of 4 among 101,188 instances)
passed.

Figures against release 1.1
---------------------------

==============================  ===========  ===========
Figure                          r25 (1.1)    r28 (1.2)
==============================  ===========  ===========
Utilization at the floorplan    53.7%        53.7%
Synthesized cells               67,793       67,924
Logic cells (``size``)          64,894       65,291
Cell area, mm2                  1.951        1.917
Setup, slow, ``ima``            +1.291 ns    +1.315 ns
Hold, fast, ``ima``             +0.097 ns    +0.092 ns
Setup, slow, ``ima-eco``        +1.019 ns    +0.971 ns
Hold, fast, ``ima-eco``         +0.105 ns    +0.112 ns
Power on the workload, ``ima``  57.75 mW     56.85 mW
Static IR drop, ``ima``         1.09 mV      1.30 mV
Wire length, ``ima``            9.331 m      9.278 m
ECO instances changed           0.0%         1.35%
Coverage, lines and branches    99.59/98.64  99.59/98.66
Mutants, all and control        27/30 18/20  26/30 18/20
==============================  ===========  ===========

The fast-corner hold margin of ``ima`` fell by 5 ps and the ECO's setup
margin by 48 ps. Neither path was read in this run; both stay above the
limits. The ECO now changes 1.35% of the placed instances (limit 10%),
where 1.1 changed none; which cells it changed was not read either.

Not run
-------

The release bars (``--release``) were not run on this build, nor the kit's
extra DRC and density rules (``make signoff-drc``): the time left in the
working day did not hold the 90 minutes of the one or the four hours of the
other after this run. The protocol model of the drain slots was not
updated for the 1.2 rule. Release 1.2 is therefore not declared.
