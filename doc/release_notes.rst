Dundalk-IMA release notes
=========================

Release 1.3
-----------

Release 1.3 is release 1.2 with two defects of the RTL and two of the flow
mended. What the ports and registers show is otherwise that of 1.2.

- A COMMIT or RELEASE whose access reached the core in the clock in which a
  path's pending map became active (the end of a drain, or a seamless
  boundary) was taken as if the map were still pending. A COMMIT then sent
  the path to WAIT with no pending map, and after its next boundary the
  path wrote its bytes nowhere. In that clock STATUS also read RUN or
  SWITCH with bit 3 set, an ALLOC was refused and a RELEASE ended without
  an error. Every reader of the state and the pending bit now sees one
  clock, so such a COMMIT or RELEASE is refused with code 1 and
  ``apb_pslverr``, and STATUS shows bit 3 only in the states that hold a
  pending map ("Dundalk-IMA interface", Registers and Commands).
- With both resets low, as at power-up, and ``rst_n`` released first, the
  first APB access after ``apb_rst_n`` rose, and one or two more, ended with
  ``apb_pslverr`` and were not performed. The crossing now acknowledges the
  core's reset flag while its APB side is in reset, so that access is served
  (interface, Resets).
- The LEF abstract of both blocks covered the whole die on Metal1 to
  TopMetal1, the process monitor's keep-out included. The keep-out is now
  cut out of every layer's cover and out of the outline on OVERLAP, and the
  floorplan check fails a written abstract with a shape in it.
- The ECO judged and repaired the kit update's timing on the updated
  nominal wires at both corners, while sign-off times its slow corner with
  the updated rules at x1.12 and its fast corner at x0.88. It now extracts
  each corner with the rules that sign-off's ECO configuration names and
  times each on its own wires.

The interface also states nine points that a reader had to guess: when
``*_in_ready`` first rises after ``rst_n``, from when APB accesses end at
once in a core reset, that the two resets may overlap and end in either
order, what ``RESULT`` holds after an unlisted address, a read-only write,
a refused write or an unaligned access, that it holds the lowest of several
codes, that COMMIT and DISCARD wait for room in the output buffer, that a
source may drop ``*_in_valid`` before a transfer, at which boundary a COMMIT
in RUN takes effect, and from when a drained path takes its bytes into the
new map.

Both blocks were rebuilt from synthesis and signed off from a clean
checkout of commit 42c3f5a with an empty build folder, in one call of
``make signoff SIGNOFF_FLAGS=--record`` (run r34): ``SIGNOFF PASS ima`` and
``SIGNOFF PASS ima-eco``, with the project's own scripts passing and the
abstract check passing on both hand-offs. On the same build both passed the
release bars (``--release``, run r35), with every recorded figure equal, and
the kit's antenna deck without its driver credit found no marker on the
GDS of either block (run r35). The kit's extra DRC rules and density rules ran to the end on
both layouts (run r36): both DRC variants end ``SIGNOFF FAIL`` on the 198
density minima markers of the 13 rules of 1.2 alone, which the chip must
fill, and no other rule has a marker. Release 1.3 is declared on these
runs.

What changed
~~~~~~~~~~~~

- ``ima_regs`` takes a map that becomes active off the pending bits in the
  clock in which the path state changes, and the registered bits clear at
  the next edge as before.
- ``ima_apb_cdc`` resets the reset acknowledge to 1 and lets it follow the
  synchronized flag only once the crossing has settled after an APB reset.
- The bench's ``switches`` run takes over maps on paths 15 and 31 192 times
  under back-to-back COMMIT, STATUS and RELEASE accesses, and the ``reset``
  run powers up with ``apb_rst_n`` released 8 to 2,000 ``clk`` cycles after
  ``rst_n``. Both fail on the 1.2 RTL and pass on 1.3 in both simulators.
- ``flow/abstract.py`` opens the keep-out in the abstract, and the floorplan
  check reads the written abstract. ``flow/eco.tcl`` extracts and times each
  corner on sign-off's rules, which ``flow/eco_rules.py`` reads from the
  ECO's sign-off configuration. CI runs ``make check-cases``, which shows
  both checks failing on their bad cases.

Figures
~~~~~~~

Release 1.2 (run r28) against release 1.3 (run r34):

=========================================  ==============  ==============
Figure                                     r28 (1.2)       r34 (1.3)
=========================================  ==============  ==============
Utilization at the floorplan               53.7%           53.7%
Cells after synthesis                      67,924          67,846
Logic cells                                65,291          65,232
Placed cells                               101,462         103,102
Registers                                  16,820          16,820
Setup slack, slow corner (``ima``)         +1.315 ns       +0.713 ns
Hold slack, slow corner (``ima``)          +0.266 ns       +0.300 ns
Hold slack, fast corner (``ima``)          +0.092 ns       +0.091 ns
Setup slack, slow corner (``ima-eco``)     +0.971 ns       +0.510 ns
Hold slack, slow corner (``ima-eco``)      +0.337 ns       +0.313 ns
Hold slack, fast corner (``ima-eco``)      +0.112 ns       +0.120 ns
Port skew                                  0.095 ns        0.081 ns
Power on the workload (``ima``)            56.8 mW         56.6 mW
Power on the workload (``ima-eco``)        57.8 mW         57.6 mW
Static IR drop                             1.30 mV         1.18 mV
Wire length                                9.28 m          9.16 m
ECO cells added, removed or resized        1,401 (1.35%)   4,538 (4.22%)
ECO wire capacitance, slow and fast        1547/1216 pF    1529/1201 pF
Coverage, lines and branches               99.59/98.66%    99.59/98.84%
Mutants caught, all and control            28/30, 18/20    28/30, 18/20
=========================================  ==============  ==============

Coverage and mutants count the extra bench runs (1.2's mutant figures are
run r30's); by ``design.json``'s runs alone, which bind at a release, 1.3
has 99.6% and 98.8%, and 26 of 30 and 17 of 20 mutants, as 1.2 had in run
r29. The survivors are 8, 29, 99 and 106, as in 1.2. Setup of ``ima`` lost 0.60 ns with the new synthesis and
placement: its worst paths are a port path into the upstream input-ready
register and the downstream context store's read, neither through the
changed units (run r34). The ECO, now on the corners' rules, read the frozen
layout 0.219 ns short of setup and added 653 setup and 3,884 hold buffers;
its timing reads setup about 0.47 ns below sign-off's on the same layout,
so it repairs more than sign-off needs, never less (run r34).

Open in 1.3
~~~~~~~~~~~

- The bench hits the one-clock window of the pending-map defect about once
  in 20 takeovers. At a seamless boundary a COMMIT in the window is refused
  anyway (the path is in SWITCH), so only STATUS and RELEASE show it there.
  An ALLOC in the window is not judged, since its right answer depends on
  the side of the takeover it lands on, and a drain to ``EN = 0``, which
  ends in IDLE, is not covered. The section's timing does not follow the
  seed.
- Everything listed as open in 1.2 below stands.

Release 1.2
-----------

Release 1.2 is release 1.1 with a new rule for the cycles that a downstream
drain takes (review finding N4). A drain slot takes a cycle in which
``ds_in`` transfers no byte, and a drain debt in stage 0 lowers
``ds_in_ready`` only when the input leaves fewer than 16 such cycles in any
256, and then in at most one cycle in 16 ("Dundalk-IMA interface",
Reconfiguration; "Dundalk-IMA plan", Free cycles for drains). In 1.1 the
input was low in every second cycle for as long as a downstream path
drained, which left the 15 other paths of the direction 340 Mb/s together
for up to about 3 ms. Everything else that the ports and registers show is
that of 1.1: no byte is lost, repeated or reordered, the added latency is 9
cycles for every byte, drain slots included, and the upstream direction is
unchanged.

Both blocks were built and signed off from a clean checkout of commit
8917b6b with an empty build folder, in one call of ``make signoff
SIGNOFF_FLAGS=--record`` (run r28): ``SIGNOFF PASS ima`` and ``SIGNOFF PASS
ima-eco``, with the project's own scripts passing. That build was lost with
its machine, so the release bars ran on a rebuild of the same flow inputs
from a fresh clone of commit 5acd055 (run r29): ``SIGNOFF PASS ima`` and
``SIGNOFF PASS ima-eco`` with ``--release``, each ``record`` check equal to
run r28's figures. The kit's extra DRC rules and density rules ran to the
end on both blocks' layouts, rebuilt once more from the same flow inputs
(run r32, after a first try had been stopped before the end, run r31): both
DRC variants end ``SIGNOFF FAIL`` on the density minima alone, 198 markers
in the 13 rules that 1.0 failed, which the chip must fill ("Dundalk-IMA
integration notes", Fill and density), and none of the 862 rules of the
main deck and the extra rules has a marker. The kit's antenna
deck without its driver credit found no marker on either block (run r32).
Release 1.2 is declared on these runs.

What changed
~~~~~~~~~~~~

- Stage 0 of the downstream pipeline keeps a drain debt: plus one in each
  cycle with room while a path drains, minus 16 for each control slot, with
  ready low after a cycle whose debt reaches 241. Paths that wait at their
  codeword boundary are served ahead of draining paths.
- The interface states the new rule, the window over which idle cycles are
  counted, the drain bounds for one path and for paths draining together,
  and the remaining exception under a full input.
- The bench has four more runs, in the sign-off configuration's extra bench
  since ``design.json`` holds the twelve runs that the sign-off command
  takes: ``drain_shared`` (sources locked to their rates, a path drains at
  ``I = 255``, ``D = 511`` beside the others), ``drain_full`` (the other
  paths offer a byte in every cycle, review case R3 under the new rule),
  ``drain_many`` (two and 16 paths draining together under both kinds of
  input) and ``rises`` (a rise from ``D = 7`` and an upstream switch inside
  the old map's start-up, added for mutants 1 and 20). Each checks every
  byte of every path at the outputs against the reference model.
- The protocol models have a slot model of stage 0 (Dundalk-IMA protocol
  models, Slot model), with nine passing runs, two runs that must report a
  failing statement, and ten seeded faults.

The plan was reviewed against the requirements before the RTL changed
(Dundalk-IMA design review, D1 to D6). The slot model then found that the
plan's turn rule for draining paths fails with three paths, and that a path
waiting at its boundary can take three slots, not one (D7 and D8). Both are
corrected in the plan and the interface: the bound for one path of ``k``
draining together is now ``16 * ((3k - 2) * N_j + 3k) + 244`` cycles, where
it was given with ``2k - 1``, and a waiting path adds up to 48 cycles to the
bounds, where it was given as 16. The RTL did not change for them.

Drain figures
~~~~~~~~~~~~~

From the bench at ``I = 255``, ``D = 511`` (run r30, both simulators):

==================================  ==========================  ==========================
Run                                 ``ds_in_ready`` low for     Drain (cycles)
                                    the drain
==================================  ==========================  ==========================
``drain_shared``                    0 cycles                    48,752 (bound 49,012)
``drain_full``                      3,047 cycles (one in 16.1)  48,984 (bound 49,012)
==================================  ==========================  ==========================

Figures
~~~~~~~

Release 1.1 (run r25) against release 1.2 (runs r28 and r29):

=========================================  ============  ============
Figure                                     r25 (1.1)     r28/r29 (1.2)
=========================================  ============  ============
Cells at the floorplan, with scan          1.595 mm2     1.596 mm2
Utilization at the floorplan               53.7%         53.7%
Cells after synthesis                      67,793        67,924
Logic cells                                64,894        65,291
Placed cells                               105,871       101,462
Registers                                  16,802        16,820
Setup slack, slow corner (``ima``)         +1.291 ns     +1.315 ns
Hold slack, slow corner (``ima``)          +0.275 ns     +0.266 ns
Hold slack, fast corner (``ima``)          +0.097 ns     +0.092 ns
Setup slack, slow corner (``ima-eco``)     +1.019 ns     +0.971 ns
Hold slack, slow corner (``ima-eco``)      +0.265 ns     +0.337 ns
Hold slack, fast corner (``ima-eco``)      +0.105 ns     +0.112 ns
Port skew                                  0.055 ns      0.095 ns
Power on the workload (``ima``)            57.8 mW       56.8 mW
Power on the workload (``ima-eco``)        58.7 mW       57.8 mW
Static IR drop                             1.09 mV       1.30 mV
Wire length                                9.33 m        9.28 m
ECO cells added, removed or resized        0             1,401 (1.35%)
ECO wire capacitance, slow and fast        1549/1217 pF  1547/1216 pF
Coverage, lines and branches               99.59/98.64%  99.59/98.66%
Mutants caught, all and control            27/30, 18/20  28/30, 18/20
CI time                                    1,216 s       790 s
=========================================  ============  ============

The mutant figures of 1.2 are those of run r30, with the extra bench runs
and the run ``rises``; run r28 caught 26 and 18 before ``rises`` was added,
and the release bars, which count ``design.json``'s runs alone, count 26 and 17 (run
r29). The CI time of 1.2 is that of the landing of commit 5acd055; 1.1's
was taken on a fresh clone on another machine.

Hold at the fast corner of ``ima`` lost 5 ps: its worst path is a scan hop
between two path-configuration registers whose capture clock comes 111 ps
after the launch clock, repaired by the flow to its own 0.1 ns margin and
read 8 ps under it by sign-off, as in 1.1. On the kit update the frozen
layout held hold by 0.047 ns in the ECO's timing, under the ECO's margin of
0.05 ns, so the ECO added 1,387 hold buffers and removed 14 cells, with
every frozen cell locked (1.35% of the instances, limit 10%). Setup of
``ima-eco`` lost 48 ps: its worst path runs from the downstream stage-0 path
register to the context store's read enable, +1.335 ns on the released kit,
and the kit update takes 0.36 ns of it (run r29).

Open in 1.2
~~~~~~~~~~~

- Under an input that leaves fewer than 16 idle cycles in 256,
  ``ds_in_ready`` is still lowered for a drain, in at most one cycle in 16,
  because a drain slot needs a cycle that no input byte uses. The other
  paths keep 15 cycles in 16 (637.5 Mb/s).
- The slot model checks the turn limit of three with three and four
  draining paths, not more (design review D7).
- The sign-off command counts ``design.json``'s runs alone at the release bars,
  where it counts 26 of 30 and 17 of 20 mutants. Mutants 8, 29, 99 and 106
  (1.1's 105) survive the whole bench, with the readings of 1.1 below;
  equivalence runs of 29 and 106 on the whole design with a budget of
  5,400 s ended without an answer (run r33).
- With random two-state start values, four bench runs fail on the
  unchanged RTL. A probe traced it to the clock-gated entries of the context
  store and the page table, whose asynchronous reset an event-driven
  simulator runs only on an edge; the cells' reset is level-sensitive, so
  the failure is taken as the simulation's start (run r30). No gate-level
  run from random values was made.
- Both blocks break the density minima of 1.0, with 198 markers each in
  the same 13 rules (run r32), so the DRC variants end ``SIGNOFF FAIL`` on
  them alone; the chip fills over the block.
- Utilization (53.7%), even ``D`` with odd ``I``, the upstream filler
  assumption and the density minima stand as in 1.1.

Release 1.1
-----------

Release 1.1 is release 1.0 with less cell area on the same frozen outline,
closed again on both kits. What the ports and registers show is that of
1.0 ("Dundalk-IMA interface"): every stream keeps an active and a pending
configuration, the pool is 128 pages of 1 KB in the eight SRAMs, every
setting that 1.0 accepts is accepted, each direction takes one byte in and
sends one out per cycle, and the added latency is 9 cycles. Full scan and the
clock gates on context and table writes stay.

Both blocks were built and signed off from a clean checkout of commit
7daf80c with an empty build folder, in one call of ``make signoff
SIGNOFF_FLAGS=--record`` (run r25): ``SIGNOFF PASS ima`` and ``SIGNOFF PASS
ima-eco``, with the project's own scripts passing. On the same build both
passed the sign-off command's release bars (``--release``, run r26), with
every figure equal to run r25's.

What changed
~~~~~~~~~~~~

- The context store keeps each field only in the states that use it. In
  SWITCH the old map's switch-only fields sit in the bits of the other
  record that the old map does not use, and the records, super-block counts
  and byte counts have the widths that the largest settings need
  (Dundalk-IMA plan, Context store; run r23).
- The page table compares each entry only with the lookup keys and the map
  event of its bank's direction, and takes the owner's direction from the
  bank (plan, Page table and allocator; run r24).
- Synthesis runs at high effort (run r22).
- The placed-layout picture shows the placed cells.

The changes were reviewed against the requirements and the changed plan
(Dundalk-IMA design review, A1 to A10; none needed an RTL change), and the
message model now holds bank directions and ``BANK_DIR`` writes
(Dundalk-IMA protocol models).

Figures
~~~~~~~

Release 1.0 (run r19) against release 1.1 (run r25):

=========================================  ============  ============
Figure                                     r19 (1.0)     r25 (1.1)
=========================================  ============  ============
Cells at the floorplan, with scan          1.784 mm2     1.595 mm2
Utilization at the floorplan               55.6%         53.7%
Cells after synthesis                      81,724        67,793
Logic cells                                77,123        64,894
Placed cells                               123,410       105,871
Registers                                  18,067        16,802
Setup slack, slow corner (``ima``)         +0.897 ns     +1.291 ns
Hold slack, slow corner (``ima``)          +0.278 ns     +0.275 ns
Hold slack, fast corner (``ima``)          +0.103 ns     +0.097 ns
Setup slack, slow corner (``ima-eco``)     +0.382 ns     +1.019 ns
Hold slack, slow corner (``ima-eco``)      +0.265 ns     +0.265 ns
Hold slack, fast corner (``ima-eco``)      +0.097 ns     +0.105 ns
Port skew                                  0.081 ns      0.055 ns
Power on the workload (``ima``)            58.0 mW       57.8 mW
Power on the workload (``ima-eco``)        59.1 mW       58.7 mW
Static IR drop                             1.04 mV       1.09 mV
Wire length                                10.86 m       9.33 m
ECO cells added, removed or resized        0             0
ECO wire capacitance, slow and fast        1914/1504 pF  1549/1217 pF
Coverage, lines and branches               99.58/98.57%  99.59/98.64%
Mutants caught, all and control            28/30, 18/20  27/30, 18/20
=========================================  ============  ============

Setup slack grew on both kits. Hold at the fast corner lost 6 ps on
``ima``: its worst path is a scan hop between two context entries, which
the flow repairs to its own 0.1 ns margin and sign-off reads 3 ps under it
(run r25).

Open in 1.1
~~~~~~~~~~~

- Starting utilization: 53.7% at the floorplan against 52% +- 1, after
  three attempts (runs r22 to r24). Flip-flops are 1.07 mm2 of the 1.59 mm2
  of cells with their scan share, and 10,714 of them hold the two maps that
  a path keeps through a switch. Listed in ``signoff/pending``
  (``utilization``).
- Five mutants survive within the bars (27 of 30 and 18 of 20 caught): 8,
  29, 99 and 105 as in 1.0 (below), and 24, the reset of a page-table
  entry's owner tag. An entry leaves reset free. The owner of a free entry
  is compared by lookups, which want an active or old entry, and by map
  events and releases, which leave a free entry free, and the allocator
  writes it before the entry leaves the free state, so its reset value is
  never seen. This is a reading of the RTL, not a proof.
- The kit's extra DRC rules and density rules ran on the 1.0 layouts only
  (run r21); they did not run on the 1.1 layouts, since each DRC variant
  takes 3.5 to 4 hours and does not fit beside a release run in 48 GB. The
  block still carries no fill.
- Every other item of 1.0 below stays as it was.

Checked and not checked for 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release runs (run r26) left out the kit's extra DRC rules and did not
  check density, as the sign-off command does for a release of over 10,000
  cells; both notes stand in their ``drc`` check.
- The kit's antenna deck without its driver credit found no marker on the
  1.1 GDS of ``ima`` or of ``ima-eco`` (run r26, ``make antenna-strict``).
- CI passed in 1,216 s on a fresh clone of commit b42e66f (10 passed,
  0 failed, 1 listed miss), and in 1,205 s on commit 7daf80c beside the
  recorded sign-off run; 1.0 took 1,029 to 1,033 s.
- The hand-off views were rebuilt with ``make`` on the build of run r25
  (3 minutes).
- Mutant 24 was not run through the equivalence checker.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
