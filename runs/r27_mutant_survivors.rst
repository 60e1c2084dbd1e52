r27: the five surviving mutants of run r25
===========================================

Run r25 left five survivors of the sign-off mutant check. Each was read
against the RTL, run through the testbench with every port traced cycle by
cycle, and put through the equivalence checker against the unchanged RTL at
the smallest level at which the claim should hold. None was killed and none
was proven equivalent, so all five stay listed. The runs used the release 1.1
RTL (commit 14a58a3); the patches in ``tests/cases`` apply to the 1.2 RTL as
well.

How it was run
--------------

A scratch copy of the testbench (outside the repository) wrote every port in
every cycle. Each of the twelve bench runs was built as the sign-off command
builds them, once on the RTL and once on each mutant, and the traces were
compared. Mutant 99 also ran ``random`` with seeds 4 to 23. The copy also
counted how often each mutated site was exercised.

``tools/mutant_equiv.sh`` now takes ``TOP``, ``PARAMS``, ``CLOCKS``,
``RESETS``, ``CONSTANTS``, ``REMOVE`` and ``HARNESS``, so that one module can
be checked as it is instantiated. With none of them set it runs the job of
run r18. Every run below had ``RESET=1 THREADS=4 BUDGET_S=1200``. Mutant 24's
check on ``ima_ptab`` alone reported a difference (exit 1), which shows the
changed script failing on a real difference. ``tests/cases/mutant_pages.v``
holds the allocator and the page table wired as in ``ima``, for mutant 24.

Results
-------

=======  ===========================  ======  =====================================
Mutant   Level checked                Exit    Verdict
=======  ===========================  ======  =====================================
8        ``ima``                      2       no answer: no relation between the
                                              registers found in 1,176 s
24       ``ima_ptab``                 1       differs at ``entry_read_data[10]``
                                              (entry 60), which the allocator
                                              reads only with ``ACTIVE``
24       ``ima_pages`` (allocator     2       no answer in 980 s; a second job
         and page table)                      from reset also ended without one
29       ``ima_pipe``, downstream,    2       no answer: wall budget spent
         read ports removed                   (1,200 s)
99       ``ima_pipe``, upstream       1       differs at ``event_path[0]``
99       ``ima``                      2       no answer in 1,169 s
105      ``ima_regs``, the            2       no answer in 1,059 s
         configuration outputs
         removed
=======  ===========================  ======  =====================================

What each one changes
---------------------

Mutant 8 (``u_us_pipe.stage7_read_valid`` stuck at 1) writes a stale byte
into the prefetch register only when an upstream read finds no page. An
upstream read is issued only for a stored byte of a live map, and map events
reach the page table no later than any earlier slot's lookup, so the read
always finds its page. The miss never occurred in the twelve runs.

Mutant 24 (entry 60's owner tag not reset) leaves the owner of a free entry
unknown. A lookup matches only entries in use, map events and releases leave
a free entry free, the allocator reads the owner only with ``ACTIVE``, and an
entry leaves the free state only by a write that loads its owner. All twelve
runs pass in the four-state simulator with the tag unknown from power-up.

Mutant 29 (bit 2 of the old read position forced in ``drain_due_next``) can
only count more drain slots as due. The effect is an extra prefetch read in a
downstream drain slot, which has no write, and the next slot decides with the
unchanged ``drain_due_now``. The mutated comparison fired 756 times in the
runs apb, random (seed 3), reconfig, review and switches, with equal traces.

Mutant 99 (``~command_armed`` stuck in the upstream service pointer) moves
the pointer after a command slot. The pointer shows on ``us_out_tag`` while
``us_out_valid`` is low, in every run (the switches run differs first at
cycle 476). With the tag masked while valid is low the traces are equal. The
interface leaves the tag of an idle cycle and the order of service slots of
paths waiting together free, so no check taken from it can fail.

Mutant 105 (``write_cmd`` stuck for ``alloc_config``) reloads the allocation
configuration on other register writes. The depth unit, the allocator and
the pipes read it only after a command has loaded it again.

What was not done
-----------------

No bench case was added: no check taken from the interface tells any of the
five apart, and design.json already holds the twelve runs that the bench
check takes. No proof was finished.
