r06, r07: the byte path RTL changes under the flow
==================================================

The RTL of the byte path changed twice after r04 (``ima_agen``,
``ima_ctx``, ``ima_xbar`` and ``ima_pipe`` at 16:40 and 16:45, ``ima_ctx``
again at 16:47). Each change gave synthesis a new input, so synthesis, the
floorplan and placement ran again without being asked; the outline did not
move. A second placement of the r06 floorplan gave the same figures to the
last digit, so the spread below comes from the netlists, not from the
placer.

=======================  ==========  ==========
Figure                   r06         r07
=======================  ==========  ==========
Cells after synthesis    70,178      70,262
Setup WNS, slow          +0.858 ns   +0.605 ns
Setup TNS, slow          0           0
Hold WNS, fast           -0.170 ns   -0.172 ns
Placed instances         85,663      85,876
Cell area (no SRAMs)     1.548 mm2   1.547 mm2
Global overflow          0.0994      0.0989
=======================  ==========  ==========

In r07 the worst path was again an SRAM read, with 0.17 pF of wire between
the macro and its capture register::

    gen_bank[5].u_bank.u_sram.u_macro/A_DOUT[29]   9.517   9.517 ^
    max_cap30201/X (sg13g2_buf_2)  load 0.172 pF   0.479   9.996 ^
    rebuffer11613/X (sg13g2_buf_2)                 0.476  10.472 ^
    gen_bank[5].u_bank.read_data[29]$_DFF_P_/D     0.000  10.472 ^
    slack (MET)                                             0.605

The placer had drawn the capture registers of the south banks up to about
0.9 mm towards the pipelines that read them, against the plan, which wants
them at the macro. r08 and r09 deal with that. The equivalence check proved the
r07 netlist equal to the RTL.
