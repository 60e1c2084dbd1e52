r18: equivalence runs on the surviving mutants
==============================================

The sign-off mutant check left three mutants alive, and a reading of the
testbench suggests that none of them can reach a port. Each was run through
the equivalence checker against the unchanged RTL to find out whether it is
truly equivalent. Mutant 16, which the testbench kills, was run the same way
to see the check fail.

=======  ======================================================================  ==========
Mutant   Change                                                                  Kind
=======  ======================================================================  ==========
8        ``u_us_pipe.stage7_read_valid`` stuck at 1                              survivor
29       ``u_ds_pipe.u_ctx.work_old_read_arrival[2]`` stuck at 1 in              survivor
         ``step_read_arrival < work_old_read_arrival`` (``drain_due_next``)
105      ``u_regs.write_cmd`` stuck at 1 as the condition of                     survivor
         ``else if (write_cmd)``, for ``alloc_config`` alone
16       ``u_ds_pipe.u_ctx.blocks[5]`` stuck at 0 in ``blocks - 8'd1``           killed
         (``codeword_end``)
=======  ======================================================================  ==========

How the mutants were built
--------------------------

Each mutant is a patch in ``tests/cases`` (``mutant_8.patch`` and so on).
Because ``ima_pipe`` and ``ima_ctx`` are instantiated once in each
direction, the changed expression is guarded by the instance's own parameter,
so that the other direction keeps the original logic:

- Mutant 8 ORs ``DIRECTION_BIT`` into the select of the prefetch write, which
  is 1 in the upstream pipe alone.
- Mutants 29 and 16 OR 4 into ``work_old_read_arrival`` and AND ``8'hDF``
  into ``blocks`` only where ``UPSTREAM`` is 0, which is the downstream
  context.
- Mutant 105 changes one register of a branch. ``alloc_config`` is taken out
  of the main process into its own, with the load condition of the READY arm
  written out and ``write_cmd`` left out of it. Every other register of that
  arm keeps the real condition.

The register count after synthesis is 18,067 for 16, 29 and 105 and
18,064 for 8, where the read-valid stages of the upstream pipe are left
without a reader.

How the check was run
---------------------

``tools/mutant_equiv.sh`` applies the patch to a copy of the RTL in its work
folder (``/var/cache/ima-mutequiv/N``), builds the reference from the
unchanged RTL without ``scan_out``, synthesizes the mutant with the project's
synthesis script (one thread, ``scan_out`` removed before mapping) and runs
the equivalence checker as the placed-netlist check does: both clocks
listed, ``scan_en`` held at 0, the glitch and crossing rule off, registers
free, a wall budget of 1,200 s. Only exit 0 proves a mutant equivalent.

::

    THREADS=1 sh tools/mutant_equiv.sh tests/cases/mutant_29.patch \
        /var/cache/ima-mutequiv/29 rtl/ima_sync.v rtl/ima_reset_sync.v ... rtl/ima.v

The four runs went side by side, one thread each. To check the flow itself,
a patch that changes only a comment of ``ima_pipe.v`` was run the same way.

Results
-------

==========  =========  ====  =========  =========  ==========================
Run         Verdict    Exit  Synthesis  Check      What the checker reports
==========  =========  ====  =========  =========  ==========================
Comment     equal      0     64 s       199 s      3,254 points compared, none
                                                   differ
Mutant 8    no answer  2     64 s       812 s      no relation between the
                                                   registers, 214 golden
                                                   registers without partner
Mutant 29   no answer  2     64 s       1,194 s    budget spent, 27,946 points
                                                   undecided
Mutant 105  no answer  2     64 s       1,192 s    budget spent, no relation
                                                   between the registers
Mutant 16   no answer  2     66 s       1,200 s    budget spent
==========  =========  ====  =========  =========  ==========================

The checker asked for the reset to be named, so the four mutants were run
again with ``rst_n`` and ``apb_rst_n`` held low for the first 4 ticks
(``RESET=1``) and a wall budget of 600 s, again side by side on one thread
each (``RESET=1 BUDGET_S=600 THREADS=1``). A first try without ``reset_cycles`` was refused as a bad job (exit 4)
before the search began.

==========  =========  ====  =========  =========  ==========================
Run         Verdict    Exit  Synthesis  Check      What the checker reports
==========  =========  ====  =========  =========  ==========================
Mutant 8    no answer  2     67 s       601 s      budget spent
Mutant 29   no answer  2     76 s       601 s      budget spent
Mutant 105  no answer  2     70 s       601 s      budget spent
Mutant 16   no answer  2     66 s       601 s      budget spent
==========  =========  ====  =========  =========  ==========================

What the results mean
---------------------

No survivor is proved equivalent, and no survivor is shown to reach a port.
The run of the unchanged RTL passes in 199 s, so the reference, the
synthesis and the job are set up right.

Without a reset the checker lets the mutant power up in any state and asks
that some power-up of the reference act the same. Mutants 8 and 105 change
registers whose difference the checker could not tie to the reference's
state (mutant 8: "runs made paired registers differ, but no port showed
it"), and it asks for the reset to be named. The control, mutant 16, also
ended without an answer, with and without the reset, so a run of this kind
does not tell a killed mutant from a survivor within 20 minutes. The script
never passes a mutant that it cannot decide, and it stops at once on a patch
that no longer applies (exit 1), but it has not yet been seen to report a
difference.

Open points
-----------

- The survivors stay open. The equivalence checker gave neither a proof nor
  a difference for any of them.
- The runs with the reset had half the budget of the first round. A longer
  budget, more threads, or a check of the downstream context alone for
  mutants 16 and 29 (with an argument that its differing outputs cannot reach
  a port) were not tried.
