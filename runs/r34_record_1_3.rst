r34: release 1.3, built and signed off from a clean checkout in one call
========================================================================

Release 1.3 mends four defects of release 1.2: two in the RTL (a COMMIT or
RELEASE taken in the clock in which a pending map became active, commit
46640c0; the first APB accesses refused after power-up when ``rst_n`` rose
first, commit 2324a93) and two in the flow (the abstract obstructed the
process monitor's keep-out, and the ECO timed both corners on the updated
kit's nominal wires, commit 89b3d74). Both blocks were rebuilt by a new run
from synthesis, not by a metal change: the RTL change moves every later
stage, and ``ima-eco`` is the ECO of ``flow/eco.tcl`` on that new layout.
No script or patch of an earlier ECO or metal change is left over.

A fresh clone of commit 42c3f5a, with ``build`` a link to an empty folder,
ran one call::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

It built both blocks in 5 minutes (synthesis to GDS, the updated kit's views
and the ECO), ran the sign-off command on ``ima`` (42 min) and then on
``ima-eco`` (about 30 min), then the project's own scripts, in 80 minutes
of wall time in all (22:04 to 23:24).

Verdicts
--------

::

    SIGNOFF PASS ima: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ima-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift, the reset check, the floorplan check (53.7% at the
floorplan, listed; 55.3% placed; keep-out, pins, macros and eight chains
pass) and the banned-cell check (none of 4 among 105,982 instances) passed.
``make all`` in the same clone then wrote both blocks' hand-off views, and
the floorplan check of each written abstract passed::

    PASS keepout_abstract: 0 shapes in the keep-out , 2 outline rectangles on OVERLAP

The same check on the 1.2 abstract fails with the six covers (Metal1 to
TopMetal1) in the keep-out and no outline.

Figures against release 1.2
---------------------------

==============================  ===========  ===========
Figure                          r28 (1.2)    r34 (1.3)
==============================  ===========  ===========
Utilization at the floorplan    53.7%        53.7%
Synthesized cells               67,924       67,846
Logic cells (``size``)          65,291       65,232
Placed cells (``ima``)          101,462      103,102
Registers                       16,820       16,820
Cell area, mm2                  1.917        1.933
Setup, slow, ``ima``            +1.315 ns    +0.713 ns
Hold, fast, ``ima``             +0.092 ns    +0.091 ns
Hold, slow, ``ima``             +0.266 ns    +0.300 ns
Setup, slow, ``ima-eco``        +0.971 ns    +0.510 ns
Hold, fast, ``ima-eco``         +0.112 ns    +0.120 ns
Hold, slow, ``ima-eco``         +0.337 ns    +0.313 ns
Port skew, ``ima``              0.095 ns     0.081 ns
Power on the workload, ``ima``  56.85 mW     56.58 mW
Power, ``ima-eco``              57.78 mW     57.59 mW
Static IR drop, ``ima``         1.30 mV      1.18 mV
Wire length, ``ima``            9.278 m      9.162 m
ECO instances changed           1.35%        4.22%
Coverage, lines and branches    99.59/98.66  99.59/98.84
Mutants, all and control        26/30 18/20  28/30 18/20
==============================  ===========  ===========

Coverage and mutants count the extra bench runs; by ``design.json``'s runs
alone, which bind at a release, lines 99.6% and branches 98.8%, and 26 of 30
and 17 of 20 mutants. The survivors are 8, 29, 99 and 106, as in 1.2 (106
is the same mutant of the command decode, now at ``rtl/ima_regs.v`` line
497).

Setup of ``ima`` fell by 0.60 ns. Its worst paths are a port path,
``us_in_valid`` to the upstream input-ready register (+0.713 ns), and the
downstream stage-0 path register to the context store's read lag
(+0.739 ns); neither passes through the register unit that changed. The
flow's own timing of the routed layout read +0.675 ns, against +1.095 ns on
a rebuild of the 1.2 RTL (commit ab8820d) in the same session, with the
context-store read as its worst path, so the loss comes with the new
synthesis and placement, not with a path of the mends. Both margins stay positive; the
cause of the move was not looked into further.

The ECO on the corners' rules
-----------------------------

The ECO now extracts the slow corner with the updated rules at x1.12 and
the fast corner with those at x0.88, the files that sign-off's ECO
configuration names, and times each on its own SPEF::

    eco: frozen setup -0.219 ns at slow on max rules, hold 0.059 ns at fast on min rules
    eco: 4538 cells added, 17 removed, 0 resized, 8717 nets to route again
    eco: eco setup 0.041 ns at slow on max rules, hold 0.096 ns at fast on min rules

On its own timing the frozen layout failed setup. The repair added 653
buffers for setup and 3,884 for hold. Sign-off then read +0.510 ns and
+0.120 ns on the result, so the ECO's reading is now the lower of the two at
both corners. A probe read sign-off's own two SPEFs of that layout into the
ECO's timing session: setup +0.140 ns and hold +0.100 ns. Of the 0.47 ns
between the ECO's setup and sign-off's, about 0.10 ns therefore comes from
the extraction and about 0.37 ns from the timing itself, on the same worst
path (the downstream stage-0 register to the context store's read enable).
That difference was not traced further; it makes the ECO repair more than
sign-off needs (4.22% of the instances, against the limit of 10%), never
less.

After this run
--------------

The release bars ran afterwards on this build (run r35) and passed, and
the kit's extra DRC rules and density rules after them (run r36).
