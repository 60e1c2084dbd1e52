r33: equivalence of mutants 29 and 106 with the 1.2 RTL, longer budget
======================================================================

Mutants 29 and 106 (1.1's 105) survive the whole bench on 1.2 (run r30).
Their equivalence runs against the RTL had ended without an answer with a
wall budget of 1,200 s (runs r18 and r27). This run gave each the whole
design, from reset, four threads and 5,400 s, side by side:

::

    RESET=1 THREADS=4 BUDGET_S=5400 sh tools/mutant_equiv.sh \
        tests/cases/mutant_29.patch /var/cache/ima-mutequiv/29 FILES
    RESET=1 THREADS=4 BUDGET_S=5400 sh tools/mutant_equiv.sh \
        tests/cases/mutant_105.patch /var/cache/ima-mutequiv/105 FILES

``FILES`` is the file list of ``design.json``, at commit 8bdcca8 (the RTL of
release 1.2). Both patches applied with an offset only (29 by 62 lines in
``ima_ctx.v``, 105 by 3 lines in ``ima_regs.v``). The runs went beside the
protocol model runs of the same session, on 15 cores.

Results
-------

=======  =========  ====  =========  ==========================================
Mutant   Verdict    Exit  Check      What the checker reports
=======  =========  ====  =========  ==========================================
29       no answer  2     3,618 s    no relation between the registers found
                                     when the search's share of the budget was
                                     spent; one compare point left different
                                     under a pairing by name or behaviour
106      no answer  2     3,498 s    the same, with 30 compare points left
                                     different under that pairing
=======  =========  ====  =========  ==========================================

Only exit 0 proves a mutant equivalent, and exit 1 shows a difference; an
exit of 2 is neither. The points "left different" are those of a register
pairing that the checker tried and could not complete, not a
counterexample. Both mutants therefore stay listed as survivors with the
readings of run r27. Mutant 8 (a register relation that run r18 could not
find in 812 s) and mutant 99 (a difference on ``us_out_tag`` while
``us_out_valid`` is low, which the interface leaves free; run r27) were not
run again.
