# Dundalk-IMA

Dundalk-IMA is the interleaver memory allocator of an eight-line VDSL2 access
chip. It interleaves the downstream bytes and deinterleaves the upstream bytes
of 16 paths a direction (8 lines x 2 latency paths) with the G.993.2
triangular convolutional interleaver, in one 128 KB pool of eight 2048x64
single-port SRAMs that firmware allocates in pages over APB3. It is built in
IHP SG13G2 at 85 MHz and is one flat block, `ima`, delivered twice: on the
released kit, and re-closed by ECO on the kit update (`ima-eco`).

![Routed layout](doc/layout.png)

This is **release 1.0**. Both blocks are **signed off** at the release
bars: on a build from a clean checkout of commit 9a4f4f1 with an empty build
folder (`make all`), `signoff run signoff/ima.toml --release` ended
`SIGNOFF PASS ima` and the same with `-D variant=-eco` ended
`SIGNOFF PASS ima-eco` (run r20), with every figure equal to the recorded
run r19 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
99b9d8c, whose RTL and flow are those of 9a4f4f1). What 1.0 contains, its
known limitations and what is left open are in the release notes
(`doc/release_notes.rst`) and below.

## Targets and results

Figures come from run r19 (records in `runs/`) on commit 99b9d8c; the
release runs of run r20 on commit 9a4f4f1 gave every figure again, and
run r21 ran the kit's extra DRC rules and density rules on that build. Later
commits change documents, run records and the README, and add the strict
antenna check (`make antenna-strict`) and the DRC variants' target (`make
signoff-drc`), which change no stage of the flow.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +0.897 ns, TNS 0 | r19 `ima` |
| Hold, fast corner, 50 ps uncertainty | >= 0 | +0.103 ns (slow +0.278 ns) | r19 `ima` |
| Port budgets: framer 4.1 ns, modem 5.9 ns, APB 8.0 ns | met in `func` | met; port skew 0.081 ns | r19 `ima` |
| Throughput, each direction | 680 Mb/s | 680.04 Mb/s both ways | bench `workload`, r19 |
| Added latency, input register to output register | <= 10 cycles, the same for every allocation | 9 cycles in every run, spread 0 | bench, r19 |
| Depths | every `D` co-prime with `I` | every odd `D`, and every `D` at `I = 1`; even `D` with odd `I` refused | bench runs pool, depths, switches, r19 |
| Starting utilization | 52% | 55.6% at the floorplan, 57.2% placed (listed miss) | floorplan check, r19 |
| Static IR drop per rail | <= 36 mV (3%) | 1.04 mV (0.09%) at 58.0 mW (estimate) | r19 `ima` |
| North-east keep-out 300 um x 300 um | no cells, no Metal1-5, no grid | empty | floorplan check, r19 |
| Signals Metal1-5; grid Metal5 and TopMetal1 | no other layer | as limited | routing check, r19 |
| Cells (planned 31,000; sign-off bar 1.5 x 62,000) | <= 93,000 logic cells | 77,123 logic cells; 81,724 synthesized (+25.7% logic on r14, in the context stores: run record r19) | r19 `size` |
| DRC and LVS (IHP, no waiver) | clean | clean (main deck); kit's extra rules: no marker on either block (all 862 rules of the main deck and extra rules, run r21); density: 195 minimum-density markers on each block, the chip's to fill (runs r20, r21) | r19, r21 |
| Coverage, lines and branches | >= 90% | 99.58% and 98.57% | r19 `coverage` |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r19 `mutants` |
| ECO: no banned cell | none | none (banned-cell check) | r19 |
| ECO: instances added, removed or resized | <= 10% | 0 of 123,410 (0.0%) | r19 `ima-eco` (`frozen`, goal) |
| ECO: macros, pins and outline | unchanged | unchanged (logic, clock tree, placement, pins, pin order, outline kept) | r19 `ima-eco` (`frozen`) |
| ECO: setup and hold on the updated kit | >= 0 | setup +0.382 ns, hold +0.097 ns | r19 `ima-eco` |

The die is 3948.00 um x 2642.22 um, fixed at the RTL freeze (flow guide,
Outline). The RTL changed after the freeze for review cases R1 and R2, under
the freeze rule, and the outline stayed. The placed picture of the same flow
is `doc/placed.png`; both pictures are drawn by `flow/picture.tcl` from the
flow's DEF.

## What is open

- An even `D` with an odd `I` above 1 is refused, although G.993.2 allows
  it (review case R1 with `I = 255`, `D = 32`, and review finding N5).
  Three placements were tried (plan, Open points; `model/even_depth`); the
  row `even_depth` of `signoff/pending` lists them.
- Utilization on the frozen outline is 55.6% at the floorplan, against
  52% +- 1: the general-depth context of review cases R1 and R2 came after
  the outline was frozen, and the outline was not moved (row `utilization`
  of `signoff/pending`; runs r15 and r17).
- While a downstream path drains, the direction's input takes one byte in
  two cycles (review finding N4, not fixed; stated in the interface).
- Upstream, the block assumes that the far end sends a filler byte in every
  slot that its interleaver leaves empty during a change of depth (interface,
  Reconfiguration).
- Four mutants survive within the bars (28 of 30 and 18 of 20 caught in run
  r19): 8, 29, 99 and 105. The reasons (release notes) are readings of the
  RTL; equivalence runs of 8, 29 and 105 against the RTL ended without an
  answer (run r18), and 99 changes only an order that the interface leaves
  free.
- The kit's density rules fail on the block alone (runs r20 and r21: 195
  markers on each block, all minima, none of them a maximum, in 13 rules;
  the DRC variants `-D variant=-drc` and `-D variant=-eco-drc` therefore end
  `SIGNOFF FAIL`, on these rules alone): the block carries no fill, and its
  global densities are Activ 32.1%, Metal1 27.9%, Metal2 19.6%, Metal3
  22.5%, Metal4 23.2%, Metal5 9.5%, TopMetal1 10.4% and TopMetal2 0%
  against minima of 35% (25% for the top metals), with 800 um windows down to
  2.4% on Metal5. The chip must fill over the block ("Dundalk-IMA
  integration notes", Fill and density); the block's parasitics hold no fill.
- `SIGNOFF_PARALLEL=1` runs out of memory on a 48 GB machine (run r19). A
  release run beside a DRC variant left under 2 GB free at the release
  run's layout checks (run r20); the two DRC variants side by side took
  42 GB (run r21). Each DRC variant takes 3.5 to 4 hours (`make signoff-drc`).

The kit's extra DRC rules ran to the end on both blocks' release layouts
in the DRC variants (run r21; `make signoff-drc` runs them): none of the 862 rules of
the main deck and the extra rules, the latch-up rules LU.a to LU.d1
included, found a marker on `ima` or on `ima-eco`. The kit's SRAM is a
black box to these decks, not checked inside.

Checked beyond the sign-off command: the kit's antenna deck without its
driver credit, as sign-off's notes on IHP give it, found no marker on either
block's GDS (`make antenna-strict`, run r20). CI (`bash tests/ci.sh`
through `.ci/run`, fresh clone, empty HOME, `CI=true`) passed in 1,029 s
at the landing of commit 72e3c2f, and in 1,033 s (10 passed, 0 failed,
3 listed misses of the row `utilization`) on a fresh clone of commit
655f595; no bench case was moved out of it.

## Using it

| Document | Contents |
|---|---|
| `doc/release_notes.rst` | what release 1.0 contains, its known limitations and open items |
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
checks, the early constraint check, the equivalence check, and the updated
kit's views with their bad cases, and ends with
`N passed, N failed`. A failing step, or an item of the project's own
checks, whose key stands in `signoff/pending` is reported as a listed miss.

`make` (the target `all`) builds both blocks' hand-off views: GDS, netlist,
LEF abstract, pin table, SPEF at each corner, SDC of both modes and Liberty
of each mode at each corner. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `handoff`, `handoff-eco`, `kit-update` (the
updated kit's views), `eco` (the ECO on the kit update), `signoff` (the
whole sign-off of `ima` and `ima-eco` and the project's own checks;
`SIGNOFF_PARALLEL=1` runs both at once), `bench`, `model` (the protocol and
ring models, outside CI), `check-cases` (the checks on bad inputs),
`antenna-strict` (the kit's antenna deck without its driver credit, on both
blocks' GDS, about 80 minutes each, outside CI; `antenna-strict-case`, its
bad case, runs in CI), `signoff-drc` (the kit's extra DRC rules and density
rules on both blocks through the sign-off command, about 3.5 hours each,
outside CI; it ends `SIGNOFF FAIL` on the density minima, which are the
chip's).

## Tools needed

- The sign-off command `signoff` (only `SIGNOFF PASS` is signed off).
- The synthesis, layout, simulation and equivalence tools of `tools/`
  (see `tools/README.rst`), OpenROAD-flow-scripts with the `ihp-sg13g2`
  platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3,
  and Rumur for `make model`.
