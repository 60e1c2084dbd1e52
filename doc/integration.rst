Dundalk-IMA integration notes
=============================

Dundalk-IMA is delivered as one hardened block, ``ima``, for the VDSL2 access
chip. These notes cover what you need to place it, feed it, time it and test
it at the chip level. The ports and their behaviour are specified in
"Dundalk-IMA interface", and the floorplan and budgets in "Dundalk-IMA plan".

Views
-----

Two blocks are handed over: the block closed on the released kit, and the
same block re-closed by ECO on the kit update. ``make handoff`` builds every
view of the first from its routed database into ``build/flow/handoff``, and
``make handoff-eco`` those of the second into ``build/flow/eco/handoff``,
with the updated kit's extraction rules. Each timing model is written in a
session of its own, with one corner's libraries loaded, so that no corner's
delays reach another corner's model.

==========================  ===============================================
File                        Contents
==========================  ===============================================
``ima.gds``                 layout, SRAMs merged, pin labels on their layers
``ima.lef``                 abstract: outline, pins, supply pins on
                            TopMetal1, Metal1 to TopMetal1 blocked over the
                            die
``ima.v``                   routed netlist (cells of the IHP SG13G2 kit and
                            eight ``RM_IHPSG13_1P_2048x64_c2_bm_bist``)
``ima.spef``                parasitics extracted with the kit's nominal rules
``ima_func.sdc``            functional constraints, flat, behind the built
                            clock trees
``ima_shift.sdc``           scan shift constraints, flat
``ima_func_slow.lib``       timing model, 1.08 V 125 C
``ima_func_typ.lib``        timing model, 1.20 V 25 C
``ima_func_fast.lib``       timing model, 1.32 V -40 C (SRAM at -55 C)
==========================  ===============================================

The timing models hold the functional mode only. They are written without
the port drivers, because a model counts the clock port's driver into every
arc; the chip's own drivers come on top. Exceptions with ``-through`` or
``-to`` are left out of the models, so a model can be tighter than the block.
Only the nominal parasitics are delivered; sign-off extracts the slow and
fast corners itself. The ECO's parasitics carry the update's added
capacitance (15.0% more over all nets of the same layout).

Outline and pins
----------------

The block is 3948.00 um x 2642.22 um. The outline was fixed at the RTL freeze
and does not change in an ECO.

==========================  ===============================================
Edge                        Pins
==========================  ===============================================
West, Metal3                framer side: ``ds_in_*``, ``us_out_*``
East, Metal3                modem side: ``us_in_*``, ``ds_out_*``
South, Metal2               APB, ``clk``, ``apb_clk``, resets, scan, inside
                            the gap between the two middle SRAMs of the
                            south strip
==========================  ===============================================

Keep the 300 um x 300 um square at the north-east corner free for the chip's
process monitor. The block has no cells, no Metal1 to Metal5 and no grid
there.

Power
-----

The block's grid ends in ``VDD`` and ``VSS`` straps on TopMetal1, 4 um wide
every 75.6 um, running north to south. Connect them from TopMetal2, which the
block leaves to the chip. The static drop was judged with the supply fed
every 500 um along each strap; feed at least that densely. Metal5 straps
cross every SRAM and join its supply pins.

Clocks and resets
-----------------

``clk`` runs at 85 MHz (11.764 ns) and ``apb_clk`` at up to 50 MHz (20 ns);
the two are asynchronous. Drive each with ``sg13g2_buf_8`` or stronger. The
port budgets count from the mean clock arrival at the block's registers, and
the flat SDC names the register clock pin that stands for it. Both resets are
asynchronous in assertion and synchronized inside the block.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0
to 6 are clocked by ``clk``, chain 7 by ``apb_clk``. In shift mode
``scan_mode`` and ``scan_en`` are high and the clocks run at 25 MHz (40 ns).
``scan_mode`` also bypasses the reset synchronizers and enables every clock
gate. Hold both low in functional mode. The SRAMs' built-in self-test ports
are tied off.

Known limits
------------

The block accepts only depths with ``D - 1`` a multiple of ``I``, and the
upstream deinterleaver does not step past the far end's empty slots during a
switch or a drain. Both are open points of "Dundalk-IMA plan".
