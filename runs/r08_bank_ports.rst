r08, r09: bank ports held at their SRAMs
========================================

Cause
-----

The SRAM read leaves under 2 ns after the macro's 9.5 ns access time, and
the plan wants the capture register against the macro with nothing in
front of it. In r07 the placer had moved the capture registers of the south
banks far up into the channel, so the read carried the wire (r06, r07).

Fix
---

``macros.tcl`` now puts every cell named after a bank port (its 64 capture
registers, ``read_done``, the capture clock gate and the ties of the SRAM's
unused test pins, 275 cells a bank) into an inclusive region 30.24 um deep
along its SRAM's pin edge, just outside the 20 um halo. Other cells may
still use the region. The wire moves to the next stage, from the capture
register to the lane and bank select, which has the whole cycle.

That alone (r08) brought the reads to +0.83 ns but made a new worst path:
the first flip-flop of chain 0 was now a capture register of bank 4, 1 mm
from ``scan_in[0]``, and the functional budget of the scan ports was still
the shift one of 10 ns::

    scan_in[0] (in)           10.000 external   10.227 ^
    input8511/X (sg13g2_buf_8)  load 0.293 pF    0.807  11.034 ^
    gen_bank[4].u_bank.read_data[1]$_DFF_P_/SCD         11.119 ^
    slack (VIOLATED)                                     -0.026

For r09 the stitching starts each chain's first band at the end nearer to
its ``scan_in`` pin, and the scan ports take the framer side's 4.1 ns in
functional mode, where their values do not matter.

Figures
-------

=======================  ==========  ==========  ==========
Figure                   r07         r08         r09
=======================  ==========  ==========  ==========
Setup WNS, slow          +0.605 ns   -0.026 ns   +1.357 ns
Setup TNS, slow          0           -0.026 ns   0
Worst SRAM read          +0.605 ns   +0.83 ns    +1.357 ns
Worst logic path         +1.13 ns    +1.13 ns    +1.894 ns
Hold WNS, fast           -0.172 ns   -0.191 ns   -0.169 ns
Placed instances         85,876      85,967      85,597
Cell area (no SRAMs)     1.547 mm2   1.547 mm2   1.549 mm2
Global overflow          0.0989      0.0973      0.0971
=======================  ==========  ==========  ==========

r09 synthesized 70,325 cells from the RTL of that moment.

Worst paths of r09 at the slow corner
-------------------------------------

=====================================================  ========  ===========
Path                                                   Slack     Cells
=====================================================  ========  ===========
``gen_bank[6]`` ``A_DOUT[59]`` to                      +1.357    one buffer
``gen_bank[6].u_bank.read_data[59]``
``u_ds_pipe.u_ctx.read_old_delay[2]`` to               +1.894    61
``u_ds_pipe.u_agen.stage2_read_slot[10]``
``us_in_valid`` (5.9 ns budget) to                      +1.968    19
``u_us_pipe.in_ready``
``gen_bank[7].u_bank.read_data[18]`` to                +4.121    26
``u_ds_pipe.prefetch[6][2]`` (stage 7)
=====================================================  ========  ===========

The SRAM read now reads::

    gen_bank[6].u_bank.u_sram.u_macro/A_DOUT[59]   9.489   9.489 ^
    rebuffer12217/X (sg13g2_buf_8)                 0.168   9.657 ^
    gen_bank[6].u_bank.read_data[59]$_DFF_P_/D     0.045   9.702 ^
    slack (MET)                                            1.357

The deepest logic is stage 1 into stage 2 of each pipeline: the context's
age or old delay is compared with the branch delay, and the read slot is
formed through a ripple carry chain of about 15 ``a21o``, ``nand2`` and
``o21ai`` links. It meets with 1.9 ns but holds the most logic of any path
(61 cells, 9.2 ns); a carry-lookahead sum there, or the comparison moved
back into stage 1, would leave more for the clock tree and routing.

Hold at the fast corner misses by up to 0.17 ns, all on the SRAMs'
``A_DIN`` and ``A_ADDR`` pins, before any clock tree or hold repair; the
plan budgets 0.5 ns there.

A trial global route of the r09 placement (not part of the flow) ends with
one gcell edge over by one track; 1.3% of the die is above what detailed
routing can fill, the tightest spot at (2003, 1714) um in the page table.

The checks after global placement and the floorplan check passed; the equivalence
check proved the placed netlist equal to the RTL in 49 s.
