# Dundalk-IMA

Dundalk-IMA is the interleaver memory allocator of an eight-line VDSL2 access
chip. It interleaves the downstream bytes and deinterleaves the upstream bytes
of 16 paths a direction (8 lines x 2 latency paths) with the G.993.2
triangular convolutional interleaver, in one 128 KB pool of eight 2048x64
single-port SRAMs that firmware allocates in pages over APB3. It is built in
IHP SG13G2 at 85 MHz and is one flat block, `ima`.

![Routed layout](doc/layout.png)

The design is **not signed off**: see "What is open" below.

## Targets and results

Figures come from commit 2339058 (layout flow) with the RTL of commit 1e748f6,
as built and judged in run r12 (records in `runs/`); later commits change only
comments, documents and scripts around them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +2.225 ns, TNS 0 | r12 sign-off |
| Hold, fast corner, 50 ps uncertainty | >= 0 | +0.086 ns (slow +0.291 ns) | r12 sign-off |
| Port budgets: framer 4.1 ns, modem 5.9 ns, APB 8.0 ns | met in `func` | met; port skew 0.102 ns | r12 sign-off |
| Throughput, each direction | 680 Mb/s | 680.04 Mb/s both ways | bench `workload`, r12 |
| Added latency, input register to output register | <= 10 cycles, the same for every allocation | 9 cycles in every run, spread 0 | bench, r12 |
| Starting utilization | 52% | 52.2% at the floorplan, 53.8% routed | r10, r12 |
| Static IR drop per rail | <= 36 mV (3%) | 1.07 mV (0.09%) at 56.7 mW | r12 sign-off |
| North-east keep-out 300 um x 300 um | no cells, no Metal1-5, no grid | empty | floorplan check, r12 |
| Signals Metal1-5; grid Metal5 and TopMetal1 | no other layer | as limited | routing check, r12 |
| Cells (planned 31,000; sign-off bar 1.5 x 62,000) | <= 93,000 logic cells | 61,083 logic cells, 66,533 synthesized | r12 sign-off (`size`) |
| DRC and LVS (IHP, no waiver) | clean | clean (extra rules and density not run) | r12 sign-off |
| Coverage, lines and branches | >= 90% | 99.28% and 98.25% | sign-off `coverage` |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off `mutants` |
| ECO on the kit update | no banned cell, <= 10% changed | not started | -- |

The die is 3958.56 um x 2649.78 um and the core 3938.4 um x 2627.1 um. The
placed picture of the same flow is `doc/placed.png`; both pictures are drawn
by `flow/picture.tcl` from the flow's DEF and scaled down.

## What is open

- The design is not signed off. The whole sign-off run r12 ended
  `SIGNOFF OPEN` with 29 checks passed and one open: `record`, because
  `runs/signoff.csv` has no row yet. A whole run with `make signoff
  SIGNOFF_FLAGS=--record` writes it. `signoff/pending` lists it.
- Depths with `D - 1` not a multiple of `I` are refused, although G.993.2
  allows every `D` co-prime with `I` (review case R1, plan "Open points").
- The upstream deinterleaver does not yet step past the far end's empty
  slots during a switch or a drain (review case R2).
- The register map carries no mutants: synthesis writes its indexed stores in
  a form the sign-off command's simulator evaluates wrongly, so it is kept
  out of the draw with that reason in `signoff/ima.toml`.
- The RTL freeze (and with it the frozen outline), the kit update and its
  ECO, the `ima-eco` variant and the hand-off views (LEF, Liberty, SPEF, SDC
  as make targets) are not done yet. The kit's extra DRC rules and metal
  density were not run.

## Using it

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, commands, reconfiguration and resets |
| `doc/plan.rst` | addressing, pipeline, units, clocks, floorplan and budgets |
| `doc/design_review.rst` | the review findings with their fixes and covers |
| `doc/models.rst` | the protocol models and what they found |
| `flow/README.rst` | the implementation flow and its derivations |
| `tools/README.rst` | the tools, their versions and which runs each step |
| `runs/` | one table of the runs and a record of each run that decided something |

The test command, which CI runs through `.ci/run`, is

    bash tests/ci.sh

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through placement with its checks, the scan shift and reset checks, the
early constraint check and the equivalence check, and ends with
`N passed, N failed`. A failing step whose key stands in `signoff/pending` is
reported as a listed miss.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`signoff` (the whole sign-off command and the project's own checks),
`bench`, `model` (the protocol models, outside CI), `check-cases` (the
checks on bad inputs).

## Tools needed

- The sign-off command `signoff` (only `SIGNOFF PASS` is signed off).
- The synthesis, layout, simulation and equivalence tools of `tools/`
  (see `tools/README.rst`), OpenROAD-flow-scripts with the `ihp-sg13g2`
  platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and
  Rumur for `make model`.
