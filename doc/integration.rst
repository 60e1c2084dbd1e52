Dundalk-IMA integration notes
=============================

Dundalk-IMA is delivered as one hardened block, ``ima``, for the VDSL2 access
chip. The same layout was closed twice: on the released IHP SG13G2 kit, and
by ECO on the kit update (``ima-eco``), which adds 15% to the capacitance of
Metal1 to Metal5 and changed no cell. These notes cover what you need to
place the block, feed it, time it and test it at the chip level. The ports
and their behaviour are specified in "Dundalk-IMA interface", and the
floorplan and budgets in "Dundalk-IMA plan".

Views
-----

``make handoff`` writes the views of ``ima`` from its routed database into
``build/flow/handoff``, and ``make handoff-eco`` those of ``ima-eco`` into
``build/flow/eco/handoff``. Both folders hold the same files.

========================  ================================================
File                      Contents
========================  ================================================
``ima.gds``               layout, SRAMs merged, pin shapes on their metal
                          layers
``ima.lef``               abstract: outline, pins, supply pins on
                          TopMetal1, Metal1 to TopMetal1 blocked over the
                          die but for the keep-out (below), which the
                          outline on OVERLAP also leaves out
``ima.v``                 routed netlist with every instance of the layout
                          (fillers, decaps and antenna diodes included) and
                          eight ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
``ima_pins.rst``          pin order (below)
``ima_slow.spef``         parasitics of each corner
``ima_typ.spef``
``ima_fast.spef``
``ima_func.sdc``          functional constraints, flat, behind the built
                          clock trees
``ima_shift.sdc``         scan shift constraints, flat
``ima_func_slow.lib``     timing model of each mode at each corner
``ima_func_typ.lib``
``ima_func_fast.lib``
``ima_shift_slow.lib``
``ima_shift_typ.lib``
``ima_shift_fast.lib``
========================  ================================================

The corners are those of sign-off. Each one has its own libraries and its
own extraction rules:

======  =========================  ===============================  ===============================
Corner  Libraries                  Rules of ``ima``                 Rules of ``ima-eco``
======  =========================  ===============================  ===============================
slow    1.08 V, 125 C              kit's rules, capacitance x1.12   updated rules, capacitance x1.12
typ     1.20 V, 25 C               kit's rules                      updated rules
fast    1.32 V, -40 C (SRAM at     kit's rules, capacitance x0.88   updated rules, capacitance x0.88
        -55 C)
======  =========================  ===============================  ===============================

Sign-off extracts the released layout once with the kit's nominal rules and
spreads every capacitance by 1.12 and 0.88 to the slow and fast corners.
The hand-off writes that spread into two rules files of its own
(``build/flow/rc_corners``) and extracts each corner with its file, so each
SPEF carries its corner's capacitance at a unit of 1 pF. The ECO's rules
come from ``make kit-update`` with the same spread, as sign-off reads them.
Via resistances are the technology LEF's, as in sign-off. The second line of
each SPEF names the block, the corner and the rules file. On the r14 layout
this extraction reads about 0.7% more wire capacitance than sign-off's own.

What the views rest on:

- The GDS, abstract, netlist and pin order come from the final routed
  database and its DEF, and the GDS from the same DEF streamed with the
  kit's cells and the SRAM's layout.
- The parasitics are extracted against the SRAM's abstract (its LEF pins
  and obstructions), not its layout, so the capacitance of wires over and
  beside the SRAMs is an estimate.
- The constraints are the ones sign-off reads. Each port budget counts from
  a register clock pin at the mean clock arrival, which the flat SDC names
  as ``-reference_pin``.
- Each timing model is written in a session of its own, with only its
  corner's libraries (the kit's cells and the SRAM's Liberty) loaded, its
  corner's SPEF read and its mode's SDC applied, so that no corner's delays
  reach another corner's model. The library name and its comment state the
  mode, the corner and the SPEF (for example ``ima_shift_fast``).

Timing models
-------------

Every port is registered, so the models hold no combinational arc. The
functional and shift models hold the same arcs. Only the numbers differ,
and the resets' arcs, which end at the reset synchronizers in functional
mode and at every flip-flop through the synchronizer bypass in shift.

===============================================  ==================================================
Arcs                                             Pins
===============================================  ==================================================
setup and hold against ``clk``                   ``ds_in_*``, ``us_in_*``, ``ds_out_ready``,
                                                 ``us_out_ready``, ``scan_in[6:0]``
setup and hold against ``apb_clk``               ``apb_paddr``, ``apb_psel``, ``apb_pwrite``,
                                                 ``apb_pwdata`` but bits 30 and 29, ``scan_in[7]``
clock to output from ``clk``, late and early     ``ds_in_ready``, ``us_in_ready``, ``ds_out_*``,
                                                 ``us_out_valid``, ``us_out_data``,
                                                 ``us_out_tag``, ``scan_out[6:0]``
clock to output from ``apb_clk``, late and       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
early                                            ``scan_out[7]``
setup only (the reset's bound)                   ``rst_n`` against ``clk``, ``apb_rst_n`` against
                                                 ``apb_clk``
insertion delay (least and greatest), minimum    ``clk``, ``apb_clk``
period, minimum pulse width
===============================================  ==================================================

Each clock-to-output arc comes in two timing groups, and the one with an
``sdf_cond`` holds the early times. Because the clock tree inserts about
2.4 ns at the slow corner on the release 1.3 layout (run r34), the hold arcs
of the ``clk`` inputs are positive: there the chip must hold those inputs up
to about 2.2 ns after the clock edge at the block's pin, and ``scan_in`` up
to 2.25 ns (slow functional model of the run r34 build).

The models leave out:

- ``scan_en`` and ``scan_mode``, which each mode holds by case analysis. No
  view times a change of either, and the views have no capture mode, so
  change them only with the clocks stopped.
- ``apb_penable`` and ``apb_pwdata[30:29]``, which the block does not read.
- Hold of ``rst_n`` and ``apb_rst_n``, which the constraints do not check.
- The port drivers of the SDC, because a model would count the clock port's
  driver into every arc. Apply your own drivers to the model's pins.
- Exceptions with ``-to`` or ``-through``. In functional mode the block
  leaves ``scan_out`` untimed, but the model times it, so it is tighter
  there than the block. The bounds between ``clk`` and ``apb_clk`` lie
  inside the block and reach no port.
- Power. The models carry no power or leakage tables.

Outline and pins
----------------

The block is 3948.00 um x 2642.22 um. The outline was fixed at the RTL freeze
and does not change in an ECO. Keep the 300 um x 300 um square at the
north-east corner free for the chip's process monitor. The block has no
cells, no Metal1 to Metal5 and no grid there.

The framer side (``ds_in_*``, ``us_out_*``) sits on the west edge and the
modem side (``us_in_*``, ``ds_out_*``) on the east edge, both on Metal3 at a
7.56 um pitch. APB, clocks, resets and scan sit on the south edge on Metal2
at a 3.84 um pitch, in the gap between the two middle SRAMs of the south
strip. Every pin is 0.2 um x 0.72 um, fixed, on the die's edge. Positions
are the pin centre's y on the west and east edges and its x on the south
edge, from the die's lower-left corner.

.. include:: pin_order.rst

Power
-----

The block's grid ends in ``VDD`` and ``VSS`` straps on TopMetal1, 4 um wide,
running north to south, one of each every 75.6 um. Connect them from
TopMetal2, which the block leaves to the chip. Metal5 straps cross every
SRAM and join its supply pins.

Sign-off judged the static drop with the supply fed at these points, five on
each strap, 500 um apart from the strap's middle. Feed at least that
densely. The drop was 1.18 mV (0.10%) at 56.6 mW in run r34. Both figures are
estimates, because the power is the typical corner's on the bench workload
and the SRAMs enter by their Liberty and abstract.

====  ===================================  ==================================
Net   Straps, x (um)                       Feed points, y (um)
====  ===================================  ==================================
VDD   30.08 to 3129.68                     321.11, 821.11 ... 2321.11
VDD   3205.28 to 3583.28                   321.31, 821.32 ... 2321.32
VDD   3658.88 to 3885.68 (below the        175.85, 675.85 ... 2175.85
      keep-out)
VSS   67.88 to 1579.88, 2411.48 to         321.11, 821.11 ... 2321.11
      3621.08
VSS   1655.48 to 2335.88                   320.90, 820.90 ... 2320.91
VSS   3696.68 to 3923.48 (below the        175.85, 675.85 ... 2175.85
      keep-out)
====  ===================================  ==================================

Clocks and resets
-----------------

``clk`` runs at 85 MHz (11.764 ns) and ``apb_clk`` at up to 50 MHz (20 ns).
The two are asynchronous, and both run at 25 MHz (40 ns) in scan shift.
Drive each with ``sg13g2_buf_8`` or stronger. The port budgets count from
the mean clock arrival at the block's registers, and the flat SDC names the
register clock pin that stands for it.

Both resets are active low, asynchronous in assertion and synchronized
inside the block, each in its own domain. In functional mode ``rst_n`` must
reach its synchronizer within one ``clk`` period (11.764 ns) and
``apb_rst_n`` within one ``apb_clk`` period (20 ns), with no hold check. In
shift ``scan_mode`` bypasses the synchronizers, so hold both resets
inactive while the chains shift. What each reset clears is in "Dundalk-IMA
interface" (Resets).

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. In shift mode
``scan_mode`` and ``scan_en`` are high. ``scan_mode`` also bypasses the
reset synchronizers and enables every clock gate, and ``scan_en`` turns the
SRAMs off. Hold both low in functional mode. The SRAMs' built-in self-test
ports are tied off.

=============  ===========  =======================
Chain          Clock        Flip-flops (r34 layout)
=============  ===========  =======================
0 to 6         ``clk``      2,389 each
7              ``apb_clk``  90
=============  ===========  =======================

The shift models (``ima_shift_*.lib``) time the scan ports against the
40 ns clocks at each corner.

Fill and density
----------------

The block carries no fill: its rows hold the kit's filler cells, and its
GDS has no Activ, GatPoly or metal fill shapes. The kit's density rules
therefore belong to the chip, which must fill over the block. The kit's
density deck, run through the sign-off command on the 1.2 layout of ``ima``
(run r32: 198 markers, every one a minimum; the same markers on ``ima-eco``,
whose global figures differ by 0.04 points at most), measured:

==========  ========  ===============  ===================================
Layer       Global    Kit's global     800 um x 800 um windows under the
                      range            kit's 25% minimum (lowest window)
==========  ========  ===============  ===================================
Activ       31.73%    35% to 55%       none
GatPoly     24.76%    15% or more      (no local rule)
Metal1      27.01%    35% to 60%       25 (18.9%)
Metal2      19.01%    35% to 60%       41 (6.6%)
Metal3      21.65%    35% to 60%       36 (6.9%)
Metal4      22.36%    35% to 60%       34 (5.3%)
Metal5       8.77%    35% to 60%       54 (2.7%)
TopMetal1   10.36%    25% to 70%       (no local rule)
TopMetal2    0.00%    25% to 70%       (no local rule)
==========  ========  ===============  ===================================

On the 1.0 layout (runs r20 and r21) the same 13 rules failed, with 195
markers. On the 1.3 layouts (run r36) the same 13 rules failed with 198
markers, 24 windows on Metal1 and 35 on Metal4, the others as in the table;
the global figures were not read.

The deck measured the block as if it were the whole chip, over its own
outline, so the global figures are the block's share, not the chip's. Over
the block's area the chip must add:

- Activ fill to reach 35% or more of Activ (the block has 31.73%),
- metal fill on Metal1 to Metal5 to bring each to 35% or more globally and
  to 25% or more in every 800 um x 800 um window (the table gives each
  layer's emptiest window),
- TopMetal1 fill to 25% or more (the grid's straps give 10.36%), and
  TopMetal2, which the block does not use, to 25% or more,

each within the kit's fill rules and outside the keep-out of the process
monitor, if the chip's own rules keep fill out of it. The block's timing
views and parasitics hold no fill: fill on Metal1 to Metal5 adds
capacitance to the block's nets, so extract the chip with its fill before
trusting the block's setup margin (+0.713 ns at the slow corner, run r34) to the
last tenth of a nanosecond. Equally, the grid's figures hold no fill on
TopMetal1. None of the density figures above is an estimate: they come from
the GDS, with the SRAMs' own layout merged.

Known limits
------------

The block refuses an even ``D`` with an odd ``I`` above 1, which G.993.2
allows (the open point of "Dundalk-IMA plan"); every other ``D`` co-prime
with ``I`` runs at full rate. The upstream direction expects the far end to
send a filler byte in every slot that its interleaver leaves empty during a
change of depth, and to drain in exactly ``(D - 1) * (I - 1)`` slots, so
that the trellis decoder delivers every line slot on ``us_in``. A downstream
drain takes the cycles in which ``ds_in`` carries no byte. While the framer
leaves at least 16 such cycles in every 256, ``ds_in_ready`` is never lowered
for it; under a fuller input it is low in at most one cycle in 16 until the
drain ends, which at ``I = 255`` and ``D = 511`` takes up to 24.4 ms
("Dundalk-IMA interface", Reconfiguration). The block's starting utilization on its frozen outline is
53.7% in releases 1.1 to 1.3, above the 52% that the outline was sized for.
