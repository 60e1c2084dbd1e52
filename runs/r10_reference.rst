r10: reference placement, RTL of 17:03
======================================

The page table RTL changed at 17:03 and synthesis came out 4,800 cells
smaller. The flow ran from synthesis to the placed picture in 1 min 51 s
and the equivalence check proved the placed netlist equal to the RTL. This is the run that
the flow guide's figures and picture refer to until the next change.

=========================  ===========  ===========
Figure                     r09          r10
=========================  ===========  ===========
Cells after synthesis      70,325       65,767
Registers                  14,333       14,332
Scan netlist area          -            1.409 mm2
Utilization, floorplan     52.2%        51.9%
Utilization, placed        53.0%        52.6%
Setup WNS, slow            +1.357 ns    +1.157 ns
Setup TNS, slow            0            0
Hold WNS, fast             -0.169 ns    -0.168 ns
Placed instances           85,597       80,272
Cell area (no SRAMs)       1.549 mm2    1.514 mm2
Global overflow            0.0971       0.0999
=========================  ===========  ===========

The outline was not derived again: the floorplan check allows 51% to 53%
at the floorplan, and the smaller netlist gives 51.9%. The outline script
now asks for 3946.08 um x 2642.22 um; the outline is to be frozen with the
RTL.

The three worst paths at the slow corner:

==================================================  ========  =============
Path                                                Slack     Cells
==================================================  ========  =============
``us_in_valid`` (5.9 ns outside) to                 +1.157    19, 1.2 mm
``u_us_pipe.in_ready``                                        of wire
``gen_bank[7]`` ``A_DOUT[57]`` to                   +1.299    one buffer
``gen_bank[7].u_bank.read_data[57]``
``u_us_pipe.u_ctx.read_old_delay[1]`` to            +1.589    about 60
``u_us_pipe.u_agen.stage2_read_slot[11]``
==================================================  ========  =============

The first goes from the east edge to the upstream pipeline's registered
ready, which the placer put near the west end where the upstream output
leaves::

    us_in_valid (in)            5.900 outside           5.912 v
    input8040/X (sg13g2_buf_8)                          6.024 v
    rebuffer27621/X (sg13g2_buf_4)  load 0.166 pF       6.421 ^
    load_slew29256/X (sg13g2_buf_4) load 0.249 pF       7.040 ^
    _070474_/Y (sg13g2_nand2_2)                         7.733 v
    ... 13 gates of credit arithmetic ...
    u_us_pipe.in_ready$_DFF_PP0_/D                      9.874 ^
    slack (MET)                                         1.157

All three meet with more than 1.1 ns before the clock tree; none calls for a
change of RTL at this stage.
