# Dundalk-IMA

Dundalk-IMA is the interleaver memory allocator of an eight-line VDSL2 access
chip. It interleaves the downstream bytes and deinterleaves the upstream bytes
of 16 paths a direction (8 lines x 2 latency paths) with the G.993.2
triangular convolutional interleaver, in one 128 KB pool of eight 2048x64
single-port SRAMs that firmware allocates in pages over APB3. It is built in
IHP SG13G2 at 85 MHz and is one flat block, `ima`, delivered twice: on the
released kit, and re-closed by ECO on the kit update (`ima-eco`).

![Routed layout](doc/layout.png)

Release 1.3 mends two defects of the RTL and two of the flow in release
1.2: a COMMIT or RELEASE in the clock in which a pending map became active
was taken, the first APB accesses after power-up were refused when `rst_n`
rose first, the LEF abstract covered the process monitor's keep-out, and
the ECO timed the kit update on nominal wires (release notes, Release 1.3).
From a clean checkout of commit 42c3f5a with an empty build folder, one
call of `make signoff SIGNOFF_FLAGS=--record` rebuilt both blocks from
synthesis and ended `SIGNOFF PASS ima` and `SIGNOFF PASS ima-eco`, and the
project's own scripts passed (run r34). On the same build both passed the
release bars (`--release`, run r35) with every recorded figure equal. The
kit's extra DRC rules and density rules ran to the end on both 1.3 layouts
(run r36): both end `SIGNOFF FAIL` on the density minima alone, which the
chip must fill, and no other rule has a marker. Release 1.3 is declared. What 1.3 changes, what it
leaves open and what 1.2, 1.1 and 1.0 contained are in the release notes
(`doc/release_notes.rst`) and below.

## Targets and results

Figures come from run r34, the recorded sign-off of release 1.3 from a
clean checkout of commit 42c3f5a, and run r35, the release runs on the same
build (records in `runs/`). The column "1.2" gives
runs r28 to r30 for comparison. Later commits change documents, run records
and the README, which no stage of the flow reads.

| Target (specification) | Limit | Measured | 1.2 | Run |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +0.713 ns, TNS 0 | +1.315 ns | r34 `ima` |
| Hold, fast corner, 50 ps uncertainty | >= 0 | +0.091 ns (slow +0.300 ns) | +0.092 ns | r34 `ima` |
| Port budgets: framer 4.1 ns, modem 5.9 ns, APB 8.0 ns | met in `func` | met; port skew 0.081 ns | met; 0.095 ns | r34 `ima` |
| Throughput, each direction | 680 Mb/s | 680.04 Mb/s both ways | the same | bench `workload`, r34 |
| Throughput beside a downstream drain (`I = 255`, `D = 511`) | one byte a cycle a direction | ready low for the drain in 0 cycles while the draining path's share is idle (drain 48,752 cycles); in 3,047 of 48,984 cycles (one in 16.08) under a full input | the same | bench runs drain_shared, drain_full, r30 |
| Added latency, input register to output register | <= 10 cycles, the same for every allocation | 9 cycles in every run, spread 0 | the same | bench, r34 |
| Depths | every `D` co-prime with `I` | every odd `D`, and every `D` at `I = 1`; even `D` with odd `I` refused | the same | bench runs pool, depths, switches, r34 |
| Starting utilization | 52% | 53.7% at the floorplan (listed miss) | 53.7% | floorplan check, r34 |
| Static IR drop per rail | <= 36 mV (3%) | 1.18 mV (0.10%) at 56.6 mW (estimate) | 1.30 mV at 56.8 mW | r34 `ima` |
| North-east keep-out 300 um x 300 um | no cells, no Metal1-5, no grid | empty in the layout, and free in both blocks' abstracts | empty in the layout, covered in the abstract | floorplan check, r34 |
| Signals Metal1-5; grid Metal5 and TopMetal1 | no other layer | as limited | as limited | routing check, r34 |
| Cells (planned 31,000; sign-off bar 1.5 x 62,000) | <= 93,000 logic cells | 65,232 logic cells; 67,846 synthesized | 65,291; 67,924 | r34 `size` |
| DRC and LVS (IHP, no waiver) | clean | clean (main deck, r34); the extra rules no marker, density minima only, the chip's to fill (r36) | the same (r29, r32) | r34, r36 |
| Coverage, lines and branches | >= 90% | 99.59% and 98.84% (99.6% and 98.8% by `design.json`'s runs alone) | 99.59% and 98.66% | r34 `coverage` |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 with the extra bench runs (r34); 26 and 17 by `design.json`'s runs alone, which bind at a release (r35) | 28 and 18; 26 and 17 | r34, r35 `mutants` |
| ECO: no banned cell | none | none (banned-cell check) | none | r34 |
| ECO: instances added, removed or resized | <= 10% | 4.22% (4,538 buffers added: 653 for setup, 3,884 for hold) | 1.35% | r34 `ima-eco` (`frozen`, goal) |
| ECO: macros, pins and outline | unchanged | unchanged (logic, clock tree, placement, pins, pin order, outline kept) | unchanged | r34 `ima-eco` (`frozen`) |
| ECO: setup and hold on the updated kit | >= 0 | setup +0.510 ns, hold +0.120 ns | +0.971 ns, +0.112 ns | r34 `ima-eco` |

The die is 3948.00 um x 2642.22 um, fixed at the RTL freeze (flow guide,
Outline). The RTL changed after the freeze (review cases R1 and R2, and
releases 1.1 to 1.3), under the freeze rule, and the outline stayed. Both
1.3 blocks come from a new run from synthesis; no ECO script or metal patch
of an earlier layout is kept, and `ima-eco` is `flow/eco.tcl` run on the
1.3 layout. The placed picture of the same flow
is `doc/placed.png`; both pictures are drawn by `flow/picture.tcl` from the
flow's DEF.

## What is open

- The bench hits the one-clock window of the pending-map defect about once
  in 20 map takeovers of the `switches` run (192 takeovers). At a seamless
  boundary a COMMIT in that window is refused anyway, so only STATUS and
  RELEASE show it there; an ALLOC in the window is not judged, since its
  right answer depends on the side of the takeover that it lands on; a
  drain to `EN = 0`, which ends in IDLE, is not covered; and the section's
  timing does not follow the seed.
- The ECO's timing reads setup about 0.47 ns below sign-off's on the same
  layout (about 0.10 ns from the extraction, 0.37 ns from the timing, run
  r34), so it repairs more than sign-off needs (4.22% of the instances
  against the limit of 10%). The cause in the timing was not traced.
- Under a downstream input that leaves fewer than 16 idle cycles in 256,
  `ds_in_ready` is still lowered for a drain, in at most one cycle in 16, so
  the other paths keep 15 cycles in 16 (637.5 Mb/s) while a downstream path
  drains (interface, Reconfiguration). A drain slot needs a cycle that no
  input byte uses, so this exception stays.
- An even `D` with an odd `I` above 1 is refused, although G.993.2 allows
  it (review case R1 with `I = 255`, `D = 32`, and review finding N5).
  Three placements were tried (plan, Open points; `model/even_depth`); the
  row `even_depth` of `signoff/pending` lists them.
- Utilization on the frozen outline is 53.7% at the floorplan, against
  52% +- 1 (row `utilization` of `signoff/pending`), in 1.2 as in 1.1.
  Release 1.1 took it from 55.6% in three attempts (runs r22 to r24:
  synthesis settings, the context store, the page table); what is left is
  mostly the flip-flops of the two maps that a path holds through a switch.
  The outline was not moved.
- Upstream, the block assumes that the far end sends a filler byte in every
  slot that its interleaver leaves empty during a change of depth (interface,
  Reconfiguration).
- The slot model checks the turn limit of three (another draining path's
  slots between two of one path) with three and with four draining paths
  (63 million states for four); more than four were not checked (design
  review D7).
- The sign-off command takes at most twelve bench runs from `design.json`,
  and leaves the extra bench runs of `signoff/ima.toml` (`drain_shared`,
  `drain_full`, `drain_many`, `rises`) out of the coverage and mutant
  figures that bind at the release bars. At the release bars (run r29) it therefore
  counts 26 of 30 and 17 of 20 mutants; with the extra runs it counts 28 of
  30 and 18 of 20 (run r30 on commit 1e6ec04). The extra runs pass in both
  simulators (`make bench`; CI runs them in the sign-off command's bench
  check).
- Four mutants survive the whole bench: 8, 29 and 99 as in 1.1, and 106,
  which is 1.1's 105 under the new draw. Their reasons (release notes) are
  readings of the RTL; equivalence runs of 8, 29 and 105 against the RTL
  ended without an answer (runs r18 and r27), and so did 29 and 106 on the
  1.2 RTL with a budget of 5,400 s (run r33); 99 changes only an order
  that the interface leaves free.
- With two-state start values drawn at random, four bench runs fail on
  the unchanged RTL. A probe traced this to the clock-gated entries of the
  context store and the page table: an event-driven simulator runs their
  asynchronous reset only on an edge, and a random start can give none. The
  cells' reset is level-sensitive, so this is taken as the simulation's
  start, not the RTL's (run r30); no gate-level run from random values was
  made.
- The kit's density rules fail on the block alone (198 markers on each
  1.3 block, run r36, and on each 1.2 block, runs r31 and r32, and 195 on each 1.0 block, runs r20 and r21; all
  minima, none of them a maximum, in 13 rules;
  the DRC variants `-D variant=-drc` and `-D variant=-eco-drc` therefore end
  `SIGNOFF FAIL`, on these rules alone): the block carries no fill, and its
  global densities on 1.2 are Activ 31.7%, Metal1 27.0%, Metal2 19.0%,
  Metal3 21.7%, Metal4 22.4%, Metal5 8.8%, TopMetal1 10.4% and TopMetal2 0%
  against minima of 35% (25% for the top metals), and its 800 um windows
  go down to 2.7% on Metal5 (run r32). The chip must fill over the block ("Dundalk-IMA
  integration notes", Fill and density); the block's parasitics hold no fill.
- `SIGNOFF_PARALLEL=1` runs out of memory on a 48 GB machine (run r19). A
  release run beside a DRC variant left under 2 GB free at the release
  run's layout checks (run r20); the two DRC variants side by side took
  42 GB (run r21). Each DRC variant took 3.5 to 4 hours in run r21 and
  95 and 115 minutes side by side on the current machine (run r32;
  `make signoff-drc`).

The kit's extra DRC rules ran to the end on both blocks' 1.3 layouts
(run r36), 1.2 layouts (run r32) and 1.0 layouts (run r21) in the DRC variants (`make
signoff-drc` runs them): none of the 862
rules of the main deck and the extra rules, the latch-up rules LU.a to LU.d1
included, found a marker on `ima` or on `ima-eco`. The kit's SRAM is a
black box to these decks, not checked inside.

Checked beyond the sign-off command: the kit's antenna deck without its
driver credit, as sign-off's notes on IHP give it, found no marker on the
1.3 GDS of `ima` or of `ima-eco` (`make antenna-strict`, run r35), as on
both blocks of 1.2 (run r32), 1.1 (run r26) and 1.0 (run r20). CI (`bash
tests/ci.sh` through `.ci/run`, empty HOME, `CI=true`) passed in 788 s on a
fresh clone of commit ccd3097 (11 passed, 0 failed, 1 listed miss of the
row `utilization`); on 1.2 it took 790 s at the landing of commit 5acd055,
and on 1.1 1,216 s on another machine. Its longest steps are the sign-off
command's function checks (mostly mutants) and the flow through placement.
No bench case was moved out of it.

## Using it

| Document | Contents |
|---|---|
| `doc/release_notes.rst` | what releases 1.3, 1.2, 1.1 and 1.0 contain, their known limitations and open items |
| `doc/interface.rst` | ports, registers, commands, reconfiguration and resets |
| `doc/plan.rst` | addressing, pipeline, units, clocks, floorplan and budgets |
| `doc/design_review.rst` | the review findings with their fixes and covers |
| `doc/models.rst` | the protocol models and what they found |
| `doc/integration.rst` | the hand-off views and how to place, feed, time and test the block |
| `flow/README.rst` | the implementation flow and its derivations |
| `tools/README.rst` | the tools, their versions and which runs each step |
| `model/even_depth/README.rst` | the three placements tried for an even `D` with an odd `I` |
| `runs/` | one table of the runs and a record of each run that decided something |

The test command, which CI runs through `.ci/run`, is

    bash tests/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its checks, the scan shift and reset
checks, the early constraint check, the equivalence check, the updated
kit's views with their bad cases, and the floorplan, abstract, constraint,
banned-cell and ECO-rules checks on their bad cases (`make check-cases`),
and ends with
`N passed, N failed`. A failing step, or an item of the project's own
checks, whose key stands in `signoff/pending` is reported as a listed miss.

`make` (the target `all`) builds both blocks' hand-off views: GDS, netlist,
LEF abstract, pin table, SPEF at each corner, SDC of both modes and Liberty
of each mode at each corner. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `handoff`, `handoff-eco`, `kit-update` (the
updated kit's views), `eco` (the ECO on the kit update), `signoff` (the
whole sign-off of `ima` and `ima-eco` and the project's own checks;
`SIGNOFF_PARALLEL=1` runs both at once), `area` (cell area by unit and
kind, from a synthesis that keeps the units apart), `bench`, `model` (the protocol and
ring models, outside CI), `check-cases` (the checks on bad inputs),
`antenna-strict` (the kit's antenna deck without its driver credit, on both
blocks' GDS, about 80 minutes each, outside CI; `antenna-strict-case`, its
bad case, runs in CI), `signoff-drc` (the kit's extra DRC rules and density
rules on both blocks through the sign-off command, 1.5 to 2 hours each in
run r32 and about 3.5 in run r21,
outside CI; it ends `SIGNOFF FAIL` on the density minima, which are the
chip's).

## Tools needed

- The sign-off command `signoff` (only `SIGNOFF PASS` is signed off).
- The synthesis, layout, simulation and equivalence tools of `tools/`
  (see `tools/README.rst`), OpenROAD-flow-scripts with the `ihp-sg13g2`
  platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3,
  and Rumur for `make model`.
