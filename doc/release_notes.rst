Dundalk-IMA 1.0 release notes
=============================

Dundalk-IMA 1.0 is the interleaver memory allocator of the eight-line VDSL2
access chip, delivered as two hardened blocks of one design: ``ima`` on the
released IHP SG13G2 kit, and ``ima-eco``, the same layout re-closed by ECO
on the kit update. Both were built and signed off from a clean checkout in
run r19 (commit 99b9d8c), and passed the sign-off command's release bars in
run r20 (``SIGNOFF PASS ima`` and ``SIGNOFF PASS ima-eco`` with
``--release``, on a clean checkout of commit 9a4f4f1, whose RTL and flow
are those of 99b9d8c), with every figure equal to run r19's. The kit's
extra DRC rules and density rules ran on both release layouts in run r21.

What 1.0 contains
-----------------

Function:

- G.993.2 interleaving downstream and deinterleaving upstream for 8 lines x
  2 latency paths, one byte in and one out per cycle a direction, with a
  fixed added latency of 9 cycles.
- Every depth ``D`` co-prime with ``I`` that is odd, and every ``D`` when
  ``I = 1``, from 1 to 4096, stored in ``(I - 1) * (D + 1) / 2`` bytes, in
  1 KB pages that firmware allocates over APB3.
- Seamless rises of ``D`` at the same ``I`` and the same remainder modulo
  ``I``, and drains and restarts for every other change, while the other
  paths run on. Upstream, a far end that sends filler bytes in the slots
  its interleaver leaves empty is followed through its switch and its drain.
- The register map of "Dundalk-IMA interface", with ``D`` in ``PCFG`` bits
  [20:8].

Views of each block (``make handoff``, ``make handoff-eco``): GDS, routed
netlist, LEF abstract with the pin order, SPEF at the slow, typical and fast
corners, SDC of the functional and scan-shift modes, and Liberty models of
both modes at each corner. "Dundalk-IMA integration notes" says what each
view rests on.

Verification: the specification's reference model and a far-end interleaver
model drive a 12-run testbench in both simulators; two Murphi models check
the reconfiguration protocol and the byte pipeline; a ring model checks the
addressing of every odd depth below 80 with ``I`` below 64.

Known limitations
-----------------

- An even ``D`` with an odd ``I`` above 1 is refused, although G.993.2
  allows it (review case R1, ``I = 255``, ``D = 32``). Three placements were
  tried and none runs every such setting at full rate (Dundalk-IMA plan,
  Open points). Listed in ``signoff/pending`` (``even_depth``).
- The starting utilization on the frozen outline is 55.6%, against the
  specification's 52% +- 1: the general-depth context came after the outline
  was frozen. The outline was not moved. Listed in ``signoff/pending``
  (``utilization``).
- While a downstream path drains, ``ds_in_ready`` is low in every second
  cycle for the whole direction (review finding N4, not fixed).
- Upstream, the block follows a far end that sends a filler byte in every
  slot that its interleaver leaves empty during a change of depth, and that
  drains in exactly ``(D - 1) * (I - 1)`` slots. This reading of G.993.2's
  constant line rate is the block's assumption; a far end that sends no
  transfer in those slots is not supported.
- The SRAMs enter timing, parasitics and power through their Liberty and
  abstract: every figure that rests on them is an estimate.
- The timing models have no capture mode and do not time a change of
  ``scan_en`` or ``scan_mode``.

Review cases and mutants left open
----------------------------------

- R1 and N5, in part: an even ``D`` with an odd ``I`` (above).
- N4: a downstream drain halves its direction's input rate (above); not
  fixed, because the drain needs cycles without input.
- Four mutants survive within the bars (28 of 30 and 18 of 20 caught in run
  r19): 8 (``u_us_pipe.stage7_read_valid`` stuck at 1; no input sequence
  was found that reaches it), 29 (a downstream drain's extra SRAM read whose
  byte is overwritten before any departure uses it), 99 (the upstream
  service order among paths waiting at a boundary, which the interface
  leaves free) and 105 (a load of the allocator's configuration copy that
  every reader reloads first). The reasons for 8, 29 and 105 are readings of
  the RTL: equivalence runs of each mutant against the RTL ended without an
  answer (run r18), so they are not proofs.

Checked and not checked for this release
----------------------------------------

- The kit's antenna deck without its driver credit, as sign-off's notes on
  IHP describe it, found no marker on either block's GDS (run r20,
  ``make antenna-strict``).
- The kit's density rules on the release layouts of ``ima`` and
  ``ima-eco`` (runs r20 and r21): 195 markers on each, every one a minimum,
  in 13 rules, at the same places on both. The block carries no fill; the
  chip must fill over it ("Dundalk-IMA integration notes", Fill and
  density). The DRC variants of the sign-off configuration therefore end
  ``SIGNOFF FAIL``, on these rules alone.
- The kit's extra DRC rules on the release layouts of ``ima`` and
  ``ima-eco`` (run r21, run to the end through the sign-off command's deck
  settings): no marker on either block in the 862 rules of the main deck and
  the extra rules, the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1
  included. ``make signoff-drc`` runs both, about 3.5 hours each.
- CI on the release: 1,251 s at the landing of commit 9270e5f, 1,029 s
  at the landing of commit 72e3c2f, and 1,033 s on a fresh clone of commit
  655f595; no bench case was moved out of it.
