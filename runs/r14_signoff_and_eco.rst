r14: sign-off of the frozen layout, and the ECO on the kit update
=================================================================

The layout of r13 was signed off again with the stale pending row removed,
and the ECO on the kit update was built and signed off as ``ima-eco``. The
layout flow is that of commit f66c704; the ECO stage, the updated kit's
views and the ECO variant of the sign-off configuration came in commits
eb221e3 to 4e817ee.

Released kit
------------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole command on the frozen
layout in 59 minutes with 8 cores::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      18 of 18 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 3464 s
    PASS  lvs          10 of 10 items passed, 3525 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ima: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record

The figures equal r13's: setup +2.268 ns (slow), hold +0.086 ns (fast),
port skew 0.092 ns, clock latency 2.217 ns, 0.91 mV of static drop at
57.7 mW, 61,335 logic cells and 92,296 placed, 9.20 m of signal wire.
``runs/signoff.csv`` did not change. The project's own scripts after the
runs passed: the scan shift of the routed netlist (8 chains, 8,136 cycles,
both broken cases failing), the four-state reset check, the floorplan
check, and the banned-cell check of the ECO's netlist.

Kit update
----------

``make eco`` read the frozen final DEF with the updated technology LEF and
extracted it with the updated rules. By the flow's own timing the update
costs 0.138 ns of setup::

    eco: frozen setup 1.949 ns at slow, hold 0.076 ns at fast
    eco: frozen electrical violations 0
    eco: nothing to repair, 0 cells added, 0 removed, 0 resized

Hold stays above the ECO's margin of 0.05 ns, so no cell is changed. To see
the repair path work, the same script was run once with the flow's margin
of 0.1 ns: it added 3,867 hold buffers (4.2% of the placed cells), routed the
7,596 nets that they touched or whose wires the repair had taken, with no
violation, and reached +0.122 ns of hold at +1.946 ns of setup.

The first whole sign-off of the ECO passed, but the sign-off command takes a
project's own rules as given at every corner, so the slow and the fast
corner both saw the nominal updated capacitance::

    note: one set of RC rules serves the slow and the fast corner

    Wire capacitance           released kit     ECO, first run
    slow corner                1,426 pF         1,464 pF
    fast corner                1,120 pF         1,464 pF

That is optimistic for setup at the slow corner and for hold at the fast
one. The updated rules now come in a slow and a fast copy with every
layer's capacitance times 1.12 and 0.88, the spread that sign-off applies to
the released kit's nominal rules, and the ECO was signed off again.

The second whole run (``signoff run signoff/ima.toml -D variant=-eco
--record``, 75 minutes beside a CI run) passed every check::

    PASS  corners      15 of 15 items passed, 956 s
            note: slow_1p08V_125C takes the project's own
            build/kit_update/rc_corners/max.rules as given
    PASS  frozen       6 of 6 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 4381 s
    PASS  lvs          10 of 10 items passed, 4481 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ima-eco: 30 passed; not applicable: rebuilt, levels,
      faults, record

=========================  ============  ============  ============
Sign-off figure            Released kit  ECO, first    ECO
=========================  ============  ============  ============
Setup slack, slow          +2.268 ns     +2.196 ns     +1.490 ns
Hold slack, fast           +0.086 ns     +0.094 ns     +0.100 ns
Wire capacitance, slow     1,426 pF      1,464 pF      1,640 pF
Wire capacitance, fast     1,120 pF      1,464 pF      1,289 pF
Power on the workload      57.7 mW       58.7 mW       58.7 mW
Supply drop                0.91 mV       0.94 mV       0.94 mV
Cells added, removed,      --            0             0
resized or moved
=========================  ============  ============  ============

The update takes 0.78 ns of setup at sign-off, far more than the flow's
nominal estimate of 0.14 ns, because the slow corner's wires gain 15% on top
of the corner spread. It still leaves 1.49 ns. The banned-cell check found
none of the four banned cells among the ECO's 90,634 netlist instances.

Not checked, as in r13: the kit's extra DRC rules and metal density, and the
SRAMs' insides.
