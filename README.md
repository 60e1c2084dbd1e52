# Dundalk-IMA

Dundalk-IMA is the interleaver memory allocator of an eight-line VDSL2 access
chip. It interleaves the downstream bytes and deinterleaves the upstream bytes
of 16 paths a direction (8 lines x 2 latency paths) with the G.993.2
triangular convolutional interleaver, in one 128 KB pool of eight 2048x64
single-port SRAMs that firmware allocates in pages over APB3. It is built in
IHP SG13G2 at 85 MHz and is one flat block, `ima`.

![Routed layout](doc/layout.png)

The RTL is frozen at commit 93997cd: from there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit message. The outline was fixed from the freeze netlist.

The block on the released kit is **signed off**: the whole sign-off run r14
ended `SIGNOFF PASS ima`, and the project's own scripts passed. The ECO
block on the kit update is **signed off** as well: `SIGNOFF PASS ima-eco` in
the same run, with no cell changed. See "What is open" for the rest.

## Targets and results

Figures come from run r14 (records in `runs/`): the frozen RTL of commit
93997cd through the layout flow of commit f66c704, and the ECO stage and
sign-off configuration of commit b6ffae9 and later. Later commits change
only documents, records, the hand-off views and make targets around them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.35 ns uncertainty | 11.764 ns, setup slack >= 0 | +2.268 ns, TNS 0 | r14 sign-off |
| Hold, fast corner, 50 ps uncertainty | >= 0 | +0.086 ns (slow +0.292 ns) | r14 sign-off |
| Port budgets: framer 4.1 ns, modem 5.9 ns, APB 8.0 ns | met in `func` | met; port skew 0.092 ns | r14 sign-off |
| Throughput, each direction | 680 Mb/s | 680.04 Mb/s both ways | bench `workload`, r14 |
| Added latency, input register to output register | <= 10 cycles, the same for every allocation | 9 cycles in every run, spread 0 | bench, r14 |
| Starting utilization | 52% | 52.2% at the floorplan, 53.0% placed | floorplan check, r14 |
| Static IR drop per rail | <= 36 mV (3%) | 0.91 mV (0.08%) at 57.7 mW | r14 sign-off |
| North-east keep-out 300 um x 300 um | no cells, no Metal1-5, no grid | empty | floorplan check, r14 |
| Signals Metal1-5; grid Metal5 and TopMetal1 | no other layer | as limited | routing check, r14 |
| Cells (planned 31,000; sign-off bar 1.5 x 62,000) | <= 93,000 logic cells | 61,335 logic cells; 66,398 synthesized | r14 sign-off (`size`) |
| DRC and LVS (IHP, no waiver) | clean | clean (extra rules and density not run) | r14 sign-off |
| Coverage, lines and branches | >= 90% | 99.28% and 98.26% | r14 sign-off `coverage` |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | r14 sign-off `mutants` |
| ECO: no banned cell | none | none (banned-cell check) | r14 |
| ECO: instances added, removed or resized | <= 10% | 0 of 92,296 (0%) | r14 `ima-eco` (`frozen`, goal) |
| ECO: macros, pins and outline | unchanged | unchanged (logic, clock tree, placement, pins, pin order, outline kept) | r14 `ima-eco` (`frozen`) |
| ECO: setup and hold on the updated kit | >= 0 | setup +1.490 ns, hold +0.100 ns | r14 `ima-eco` |

The die is 3948.00 um x 2642.22 um and the core 3927.84 um x 2619.54 um,
derived in the flow guide (Outline) from the freeze netlist's 1.4148 mm2 of
cells with scan flip-flops and 3.9331 mm2 of SRAM at 52%. The placed picture
of the same flow is `doc/placed.png`; both pictures are drawn by
`flow/picture.tcl` from the flow's DEF.

## What is open

- The ECO sign-off takes the updated rules with the same corner spread
  (capacitance times 1.12 slow and 0.88 fast) that sign-off gives the
  released kit's nominal rules; the project writes those corner rules itself.
- Depths with `D - 1` not a multiple of `I` are refused, although G.993.2
  allows every `D` co-prime with `I` (review case R1, plan "Open points").
- The upstream deinterleaver does not yet step past the far end's empty
  slots during a switch or a drain (review case R2).
- Six mutants survive within the bars: 7 (`stage7_read_valid` stuck at 1,
  no input sequence found), 25 (page bit 6 of entry 94, which no legal map
  reaches by the bank count), 95 (a read enable without reset, seen only
  with `scan_mode` high), 98 (upstream service order, which the
  specification leaves free), 104 and 105 (allocator and register-map
  loads that nothing reads before they are loaded again). The reasons are
  readings of the RTL, not proofs. The bench case that kills mutant 27
  hits its cycle only with the present clock phases and crossing latency.
- The kit's extra DRC rules and metal density were not run. The kit's
  stricter antenna deck ran on the layout before the port-buffer fix only
  (no marker).
- The hand-off views carry nominal parasitics only; the timing models hold
  the functional mode.

## Using it

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, commands, reconfiguration and resets |
| `doc/plan.rst` | addressing, pipeline, units, clocks, floorplan and budgets |
| `doc/design_review.rst` | the review findings with their fixes and covers |
| `doc/models.rst` | the protocol models and what they found |
| `doc/integration.rst` | the hand-off views and how to place, feed, time and test the block |
| `flow/README.rst` | the implementation flow and its derivations |
| `tools/README.rst` | the tools, their versions and which runs each step |
| `runs/` | one table of the runs and a record of each run that decided something |

The test command, which CI runs through `.ci/run`, is

    bash tests/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its checks, the scan shift and reset
checks, the early constraint check, the equivalence check, and the updated
kit's views with their bad cases, and ends with
`N passed, N failed`. A failing step whose key stands in `signoff/pending` is
reported as a listed miss.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC),
`kit-update` (the updated kit's views), `eco` (the ECO on the kit update),
`signoff` (the whole sign-off of `ima` and `ima-eco` and the project's own
checks), `bench`, `model` (the protocol models, outside CI), `check-cases`
(the checks on bad inputs).

## Tools needed

- The sign-off command `signoff` (only `SIGNOFF PASS` is signed off).
- The synthesis, layout, simulation and equivalence tools of `tools/`
  (see `tools/README.rst`), OpenROAD-flow-scripts with the `ihp-sg13g2`
  platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and
  Rumur for `make model`.
