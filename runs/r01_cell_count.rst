r01, r02: cell count at PAGES 128 and 256
=========================================

The first synthesis of the complete RTL was run at both sizes of the page
table, as the plan asks, to set ``PAGES`` and the outline. Both runs use the
functional constraints, the slow corner, the kit's technology LEF and the
register policy ``keep``. Buffers and ties are counted apart because
sign-off's size check leaves them out.

========================================  ===============  ===============
Figure                                    PAGES = 128      PAGES = 256
========================================  ===============  ===============
All cells (SRAMs included)                70,178           101,091
Without buffers, ties and SRAMs           64,222           91,197
Registers                                 14,333           16,512
Buffers                                   5,946            9,884
Cell area, all                            1.2348 mm2       1.6204 mm2
Cell area without buffers and ties        1.1797 mm2       1.5288 mm2
Cell area after the scan swap             1.4428 mm2       1.8601 mm2
========================================  ===============  ===============

Both sizes are about twice the planned 31,000 to 36,000 cells. Sign-off
allows 1.5 times the 62,000 of the limits file, 93,000 logic cells, which
256 pages only just meets. ``PAGES`` stays at 128.

A synthesis with the units' hierarchy kept (72,768 cells without the SRAMs,
a little more than flat) shows where the cells are at PAGES = 128, buffers
included:

=====================  =======  ==========
Unit                   Cells    Area (mm2)
=====================  =======  ==========
``ima_ptab``           30,270   0.370
``ima_ctx`` (two)      18,735   0.503
``ima_regs``           9,501    0.160
``ima_pipe`` (two)     4,683    0.085
``ima_agen`` (two)     3,119    0.039
``ima_alloc``          2,935    0.035
``ima_xbar``           1,672    0.025
``ima_bank`` (eight)   819      0.028
others                 1,034    0.016
=====================  =======  ==========

The page table alone is 30,000 cells against the estimate of 18,000, and
the two context stores hold 8,130 of the 14,333 registers (16 paths of 254
bits in each direction). The register map holds another 1,857.

The report of the synthesis run shows the stage 1 path from
``u_ds_pipe.s0_path`` through the context read and update to
``u_ds_pipe.u_ctx.read_old_delay`` at -3.18 ns, but that figure is taken
with ideal clocks and unbuffered nets of up to 18 loads. Placement repairs
those nets and the path meets (r03).
