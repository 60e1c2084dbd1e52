r03, r04: first placement of the complete RTL
=============================================

The flow had been brought up on a stand-in top with the block's ports, the
eight SRAMs and 787 flip-flops. r03 is the first run on the complete RTL at
``PAGES`` = 128, from synthesis to detailed placement, with the outline
derived in the flow guide (3958.56 um x 2649.78 um, 52.2% at the
floorplan). r04 repeats it after the output loads went from 50 fF to
55 fF on the APB and scan ports and the shift constraints were rewritten
with one budget for every port.

Timing is read at the slow corner with the functional constraints, ideal
clocks, 5% derates and 0.35 ns of setup uncertainty, on wires estimated
from the placement.

=======================  ==========  ==========
Figure                   r03         r04
=======================  ==========  ==========
Setup WNS, slow          +0.416 ns   +0.544 ns
Setup TNS, slow          0           0
Hold WNS, fast           -0.194 ns   -0.189 ns
Placed instances         85,774      85,788
Cell area (no SRAMs)     1.545 mm2   1.546 mm2
Utilization              52.9%       53.0%
Global overflow          0.0989      0.0996
Placement violations     0           0
=======================  ==========  ==========

The target of -0.59 ns is met with room. The worst paths are the SRAM reads
into the bank capture registers, where the macro's 9.47 ns clock-to-data
(with derate) leaves about 1.9 ns, as the plan's budget says::

    gen_bank[6].u_bank.u_sram.u_macro/A_DOUT[47]   9.470   9.470 ^
    max_cap30919/X (sg13g2_buf_2)                  0.296   9.766 ^
    rebuffer12128/Y (sg13g2_inv_2)                 0.379  10.145 v
    rebuffer12129/Y (sg13g2_inv_4)                 0.332  10.477 ^
    gen_bank[6].u_bank.read_data[47]$_DFF_P_/D     0.101  10.578 ^
    library setup time                            -0.421
    slack (MET)                                             0.416

The capture registers sit along the SRAMs' pin edges, but repair puts a
buffer on every ``A_DOUT`` pin for its 64 fF limit. Holding the registers
closer is left for the clock tree stage, where the SRAM clocks are to run
early anyway. The worst path inside the logic is stage 1 into stage 2,
from the context store's age into the address generator, at +0.51 ns.

Hold is not repaired before the clock tree; the fast-corner misses of
0.19 ns are on short paths into the SRAMs' inputs.

The checks after global placement passed in both modes: constraints read
without a message, ``check_setup`` clean, every input but the two resets
with a delay, the eight SRAMs fixed, on the grid and apart, every supply pin
on its net, and both grids in one piece. The floorplan check passed on the
placed design, with eight chains of 2,034 or 2,035 flip-flops on ``clk`` and
87 on ``apb_clk``. ``scan_en`` reaches its 14,334 pins through 2,667 buffers
with a largest fan-out of 8.

Equivalence
-----------

The equivalence check proved the r03 placed netlist equal to the RTL in
90 s, with registers free, ``scan_en`` held at 0, both clocks listed and the
eight SRAMs compared at their pins. The reference holds x where
``ima_pipe.v`` reads ``buffer_data`` and ``buffer_tag`` with an index that
can pass their 15 entries, so an x of the RTL may take any value that
serves. Glitches on clocks and resets are not looked at with two clocks.

Early sign-off
--------------

``signoff run signoff/ima.toml --early`` on the r03 DEF passed ``lock``,
``exceptions`` and ``constrained`` and failed ``sdc`` on entries that the
project file lacks: no ``[[timing.port]]`` gives a driver or a load for any
port, nor budgets for the scan ports in ``func`` or for any port in
``shift``::

    fail driver/func: apb_clk, clk: driven by sg13g2_buf_8, and no
      [[timing.port]] gives its driver
    fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 20)
    fail input_delay/shift: ... no [[timing.port]] gives input_ns

These need entries in ``signoff/ima.toml``; the constraints themselves were
accepted. Not run here: routing, the clock tree and hold repair.
