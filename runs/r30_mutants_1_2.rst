r30: the surviving mutants of release 1.2, and a bench run for two of them
==========================================================================

The release run of ``ima`` (run r29) left seven survivors. At the release
bars the sign-off command runs only the twelve bench runs of
``design.json``, not the extra runs of ``signoff/ima.toml``, and the draw of
mutants follows the RTL, so the numbers are those of 1.2:

======  ===========  =================================================================
Mutant  Set          Change
======  ===========  =================================================================
1       all          ``u_regs.alloc_active_config[9]`` stuck at 0
8       all          ``u_us_pipe.stage7_read_valid`` stuck at 1 (1.1's 8)
20      all          ``u_us_pipe.u_ctx.work_old_superblock[9]`` inverted in the
                     comparison of ``old_real_now``
29      all          bit 2 of ``work_old_read_arrival`` stuck at 1 in
                     ``drain_due_next`` (1.1's 29)
99      control      ``command_armed`` stuck in the upstream service pointer (1.1's 99)
100     control      the drain debt's limit test inverted in ``debt_held``
106     control      ``write_cmd`` stuck for ``alloc_config`` (1.1's 105)
======  ===========  =================================================================

Mutants 1, 20 and 100 were applied to copies of the RTL
(``tests/cases/mutant_1_r12.patch``, ``mutant_20_r12.patch``,
``mutant_100_r12.patch``) and run through all bench runs in both simulators.

- Mutant 100 fails ``drain_shared`` ("ds_in_ready low in 3046 cycles for the
  drain, expected none"), ``drain_full`` ("low in 3047 cycles of a 6101-cycle
  drain, at most 382") and ``drain_many``. Run r28, which ran the extra runs
  in its mutant check, had caught it.
- Mutant 1 passed every run. Bit 9 of the active configuration is bit 1 of
  the active ``D``, which reaches only the test of whether a rise is
  seamless. When that test is wrong, the allocator skips its check of the
  active map's banks, which shows only when a rise asks for masks that the
  bank rule refuses, from a ``D`` whose bit 1 is set. The bench's bank-rule
  cases start from ``D = 5``.
- Mutant 20 passed every run. The super-block count saturates at 2047, and
  the inverted bit matters only in an upstream seamless switch whose old map
  is still in its start-up, which no run reached.

A new run, ``rises``, raises ``I = 4`` from ``D = 7`` to ``D = 11`` in both
directions with masks that must be refused, and switches an upstream path
from ``D = 41`` to ``D = 47`` at block 10, inside the old map's 80-slot
start-up. It passes on the RTL in both simulators (Verilator with seeds 1, 2
and 7), and fails on mutant 1 ("write 0x2a8: pslverr 0, expected 1") and on
mutant 20 (a stored byte where a filler byte belongs in Verilator; unknown
output data while valid in the four-state simulator). It stands with the
drain runs in the extra bench.

Then, on commit 1e6ec04:

- ``signoff run signoff/ima.toml --only lock,design,bench,coverage,mutants -j 4``

::

    PASS  bench        16 of 16 items passed, 243 s
    PASS  coverage     4 of 4 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 1180 s
            note: survivor 8 (all)
            note: survivor 29 (all)
            note: survivor 99 (control)
            note: survivor 106 (control)

That is 28 of 30 and 18 of 20 with the extra runs (93.3% and 90.0%); the
command notes 85.0% of the control set by ``design.json``'s runs alone,
which is what binds at a release. Mutants 8, 29, 99 and 106 keep the
readings of run r27 (under 1.1's numbers 8, 29, 99 and 105); none was run
through the equivalence checker again.

Drain figures
-------------

The unchanged RTL's drain runs printed, in both simulators:

==================  ================================  =========================
Run                 ``ds_drain_ready_low_cycles``     ``ds_drain_cycles``
==================  ================================  =========================
``drain_shared``    0                                 48,752
``drain_full``      3,047                             48,984
==================  ================================  =========================

Random start values
-------------------

With Verilator's two-state start values drawn at random
(``+verilator+rand+reset+2 +verilator+seed+3``) the runs ``switches``,
``review``, ``reconfig`` and ``rises`` fail on the unchanged RTL, with
unexpected downstream bytes about 40 cycles in and failed register writes.
The sign-off command and the four-state simulator start from X and pass.

The simulator's two-state mode with random start values in one module at a
time (seeds 3 and 5, run ``switches``) fails when the random module is the
context store or the page table, or a unit that holds them, and passes for
every other module, the SRAM model included. Both hold their entries in
flip-flops behind clock gates, with an asynchronous reset written as
``always @(posedge gated_clk or negedge rst_n)``. An event-driven simulator
runs the reset branch only on an edge: when the random start puts the
internal reset at 0 already, no falling edge comes, and the closed gates give
no clock edge, so the entries keep their random values. In a scratch copy
whose gates were opened while reset is low, every such run passed. The
flip-flops' reset is level-sensitive in the cells, so the block resets these
entries in silicon; the failures come from the simulation's start, not the
RTL. This rests on the probe and that reading, not on a gate-level run from
random values, which was not made.
