Dundalk-IMA interface
=====================

Dundalk-IMA interleaves the downstream byte streams and deinterleaves the
upstream byte streams of eight VDSL2 lines, each with two latency paths. This
page gives everything that can be seen at the ports and in the registers. The
plan (Dundalk-IMA plan) explains how the block does it.

Paths and tags
--------------

Every byte stream carries a 4-bit tag ``{line[2:0], path}``. All 16 tag values
name a path, so there is no unknown tag. A path is one tag in one direction,
which gives 32 paths. The path number used in the register map is
``{direction, tag}``, with direction 0 for downstream and 1 for upstream.

Downstream paths interleave and upstream paths deinterleave. Each path is
configured with:

===============  ===========  ==============================================
Field            Range        Meaning
===============  ===========  ==============================================
``I``            1 to 255     interleaver block length in bytes
``D``            1 to 4096    interleaver depth, co-prime with ``I``
``Q``            1 to 255     blocks in one RS codeword, so ``N = Q * I``
``EN``           0 or 1       path enabled
===============  ===========  ==============================================

Byte ``j`` of a block (``j`` from 0 to ``I - 1``) is delayed by
``(D - 1) * j`` bytes of its path in the interleaver, and by
``(D - 1) * (I - 1 - j)`` bytes in the deinterleaver. A byte is a "tick" of
its path: each byte that enters a path produces the path's next output slot.
G.993.2 allows every ``D`` that is co-prime with ``I``. The block takes every
such ``D`` that is odd, and every ``D`` when ``I = 1``. An even ``D`` with an
odd ``I`` above 1 is refused for an enabled path (see Commands); the design review lists it as
open.

Ports
-----

All byte-stream and APB signals are synchronous to their clock's rising edge.
Every ``*_ready`` output and every ``*_valid`` output comes straight from a
flip-flop.

=====================  ====  =====  ========  ===========================================
Port                   Dir   Width  Clock     Description
=====================  ====  =====  ========  ===========================================
``clk``                in    1      --        core clock, 85 MHz (11.764 ns)
``rst_n``              in    1      async     core reset, active low
``apb_clk``            in    1      --        APB clock, 50 MHz, asynchronous to ``clk``
``apb_rst_n``          in    1      async     APB reset, active low
``ds_in_valid``        in    1      clk       downstream byte from the RS encoders
``ds_in_ready``        out   1      clk
``ds_in_data``         in    8      clk
``ds_in_tag``          in    4      clk
``ds_out_valid``       out   1      clk       interleaved byte to the tone mapper
``ds_out_ready``       in    1      clk
``ds_out_data``        out   8      clk
``ds_out_tag``         out   4      clk
``us_in_valid``        in    1      clk       upstream byte from the trellis decoder
``us_in_ready``        out   1      clk
``us_in_data``         in    8      clk
``us_in_tag``          in    4      clk
``us_out_valid``       out   1      clk       deinterleaved byte to the RS decoders
``us_out_ready``       in    1      clk
``us_out_data``        out   8      clk
``us_out_tag``         out   4      clk
``apb_paddr``          in    12     apb_clk   APB3 slave
``apb_psel``           in    1      apb_clk
``apb_penable``        in    1      apb_clk
``apb_pwrite``         in    1      apb_clk
``apb_pwdata``         in    32     apb_clk
``apb_prdata``         out   32     apb_clk
``apb_pready``         out   1      apb_clk
``apb_pslverr``        out   1      apb_clk
``scan_en``            in    1      --        scan shift enable
``scan_mode``          in    1      --        scan test mode
``scan_in``            in    8      --        scan chain inputs
``scan_out``           out   8      --        scan chain outputs, low in the RTL
=====================  ====  =====  ========  ===========================================

A transfer happens on a rising edge of ``clk`` at which both ``valid`` and
``ready`` are high. A source may lower ``*_in_valid``, or change its byte and
tag, while ``*_in_ready`` is low, because only transfers count.
``*_out_data`` and ``*_out_tag`` hold while
``*_out_valid`` is high and ``*_out_ready`` is low. Hold ``scan_en`` and
``scan_mode`` low in functional mode.

Byte streams
------------

Each direction accepts one byte and delivers one byte per cycle for any legal
allocation, which is 680 Mb/s a direction at 85 MHz. The output tag is the
input tag of the path.

Each accepted byte of an enabled path produces one output slot of the same
path. The slot carries:

- the arriving byte itself, on a branch with no delay (interleaver branch 0,
  deinterleaver branch ``I - 1``, every branch when ``D = 1`` or ``I = 1``);
- the stored byte that is due, on any other branch;
- the fill byte 0x00, when the due byte was never written because the path
  started less than the branch delay ago;
- nothing (a bubble, no output transfer) after a seamless switch, when
  neither the old nor the new map has a byte due in that slot, and in a
  downstream drain slot with no stored byte due (see Reconfiguration).

In an upstream drain the slots follow the same rules as in RUN for the old
map: the stored byte, or the fill byte when the due byte came before the map
started empty. Bytes that the far end sent before its own start are
deinterleaved like any other byte.

Without back-pressure, an output slot leaves a fixed number of cycles after
its input transfer, the same for every byte, path and allocation, and at most
10. Output slots of one direction leave in the order of their input transfers,
except that drain slots (see Reconfiguration) are mixed in between them.
Output back-pressure is absorbed by an output buffer, and ``*_in_ready`` goes
low early enough that no byte is ever lost. ``*_in_ready`` also goes low in
every second cycle while a command or a path at its codeword boundary waits
for a control slot, which costs about one cycle a command and up to two
cycles a boundary, and ``ds_in_ready`` goes low for single cycles when the input leaves a draining
path too few idle cycles (see Reconfiguration).

A byte for a path that is not running (state IDLE, or DRAIN downstream) is accepted and
dropped, and counted in ``DROP_DS`` or ``DROP_US``. It produces no output.

Registers
---------

Registers are 32 bits wide and word aligned. Fields not listed read as zero
and ignore writes. Every access goes to the core side, with wait states, and
takes about ten ``apb_clk`` cycles. ``ALLOC`` and ``COMMIT`` take up to about
650 and 400 ``clk`` cycles more, for the depth's constants and the page-table
walk. ``COMMIT`` and ``DISCARD`` also wait, with wait states, for a cycle in
which their direction's output buffer has room, so under output back-pressure
they last as long as the output stays stalled.

=====================  ======  ====================================================
Address                Access  Register
=====================  ======  ====================================================
0x000                  RO      ``ID``, reads 0x494D4101
0x004                  RW      ``BANK_DIR``, bit b set gives bank b to upstream,
                               reset value 0xF0; a write that moves a bank
                               holding a page that is not free is refused
                               (code 1, path field 0)
0x008                  RO      ``FREE_LO``, free pages of banks 0 to 3, a byte each
0x00C                  RO      ``FREE_HI``, free pages of banks 4 to 7, a byte each
0x010                  RW      ``DROP_DS``, downstream bytes dropped [15:0],
                               saturating; any write clears it
0x014                  RW      ``DROP_US``, the same for upstream
0x018                  RO      ``RESULT``, outcome of the last command:
                               code [2:0], path [12:8]
0x200 + 16 p           RW      ``PCFG(p)``, pending configuration of path p
0x204 + 16 p           RO      ``ACFG(p)``, active configuration of path p
0x208 + 16 p           WO      ``CMD(p)``, command to path p; reads as 0
0x20C + 16 p           RO      ``STATUS(p)``, state of path p
0x400 + 4 p            RO      ``DISCARDED(p)``, bytes dropped by the last
                               discard of path p [17:0]
=====================  ======  ====================================================

``PCFG`` and ``ACFG`` share one layout: ``I`` [7:0], ``D`` [20:8], ``Q``
[28:21], ``EN`` [31]. Reset clears both. A write to ``PCFG`` is refused
(code 1) while the path has a pending map, allocated or committed (WAIT,
DRAIN).

``STATUS`` fields:

===========  ===========================================================
Bits         Meaning
===========  ===========================================================
[2:0]        state: 0 IDLE, 1 RUN, 2 WAIT, 3 SWITCH, 4 DRAIN
[3]          a pending map is allocated, from ``ALLOC`` until it is
             released or becomes active
[4]          the path stores no byte (empty)
===========  ===========================================================

``CMD`` fields: operation [2:0], even-ring bank mask [15:8], odd-ring bank
mask [23:16]. The operations are 1 ALLOC, 2 RELEASE, 3 COMMIT and 4 DISCARD.

``RESULT`` codes: 0 done, 1 refused in this state, 2 bad configuration,
3 bad bank masks, 4 too few free pages, 5 bad operation or address. Where
several codes apply to one command, ``RESULT`` holds the lowest.

An access to an address that is not listed or not word aligned, a write to a
read-only register, a refused write and a refused command end with
``apb_pslverr`` and change nothing but ``RESULT``:

- An unlisted address or a write to a read-only register sets code 5, with
  the path field set to the addressed path in the path blocks (0x200 to
  0x3FF and 0x400 to 0x47F) and to 0 elsewhere.
- A refused ``PCFG`` or ``BANK_DIR`` write sets code 1.
- An unaligned access leaves ``RESULT`` as it was.

An access that succeeds and is not a command also leaves ``RESULT`` as it was.

Path states
-----------

========  ==================================================================
State     Meaning
========  ==================================================================
IDLE      no active configuration, or one with ``EN = 0``; bytes are dropped
RUN       bytes are interleaved with the active configuration and map
WAIT      a commit waits for the next codeword boundary; bytes flow as in RUN
SWITCH    a seamless increase of D is in progress: new bytes go into the new
          map while the old map's bytes leave on the old schedule
DRAIN     the old map's bytes leave; downstream in drain slots while bytes are
          dropped, upstream with the far end's drain slots as they arrive
========  ==================================================================

Commands
--------

A path holds up to three maps: the active one, the old one that still sends
its bytes (SWITCH or DRAIN) and a pending one. The pool has ``PAGES`` pages
of 128 KB / ``PAGES`` each (128 pages of 1 KB in this build), ``PAGES`` / 8 in
each bank. Each map has an even part and an odd part. For ``I > 1`` and
``D > 1`` each part holds rings of ``(D + 1) / 2`` bytes, ``floor(I / 2)``
rings in the odd part and ``floor((I - 1) / 2)`` in the even part, and takes
whole pages. A map therefore stores ``(I - 1) * (D + 1) / 2`` bytes, the
``(I - 1) * (D - 1) / 2`` bytes that G.993.2 needs plus ``I - 1``. For
example ``I = 255``, ``D = 31`` takes 2,032 bytes in each part, two pages
each, so 32 such paths fill all 128 pages and leave no room for a pending
map; a reconfiguration then needs a ``DISCARD`` first. The extra ``I - 1``
bytes and the rounding of each part to pages cost the top of the range: at
``I = 255`` the pool holds ``D = 31`` on all 32 paths, where
``(I - 1) * (D - 1) / 2`` alone would allow ``D = 33``, and one path in the four
banks that a direction owns by reset holds ``D = 511``, where the formula alone
would allow 517. Page counts are computed in full, and a map that needs more
pages than its masks' banks have free is refused with code 4.

``ALLOC`` allocates the pending map for ``PCFG``. It is refused (code 1) while
the path is in DRAIN or WAIT, or already has a pending map. It is refused
(code 2) when ``PCFG`` is out of range (``I``, ``D`` or ``Q`` zero, ``D``
above 4096), and, for a map that stores bytes (``EN = 1``, ``I`` and ``D``
above 1), when ``D`` is not co-prime with ``I`` or is even. A map with
``EN = 0``, ``I = 1`` or ``D = 1`` stores nothing and takes any ``D`` in
range. The bank masks must not overlap, and
every bank in them must belong to the path's direction (code 3). When the
change from ``ACFG`` to ``PCFG`` is a seamless one (see Reconfiguration) and the path is in RUN or SWITCH, no bank in the even mask may
hold odd-ring pages of the active map, and no bank in the odd mask may hold
even-ring pages of the active map (code 3). The even part then takes the
lowest-numbered free pages of the even mask's banks, in bank order, and the
odd part those of the odd mask (code 4 if too few are free; nothing is
allocated). A map that needs no page (``D = 1``, ``I = 1`` or ``EN = 0``)
allocates nothing and succeeds with any masks.

``RELEASE`` frees the pending map. It is refused in WAIT and DRAIN, where the
pending map is already committed, and when there is no pending map.

``COMMIT`` makes ``PCFG`` the next configuration. It is refused unless the
path is in IDLE or RUN and has a pending map (an ``ALLOC`` of a map that needs
no page counts). In IDLE it takes effect at once: ``ACFG`` takes ``PCFG``, the
pending map becomes active and the path starts empty with branch 0 of block 0
(RUN, or IDLE when ``EN = 0``). In RUN the path goes to WAIT, and the change
takes effect at the next codeword boundary of its input: right away if the
path's last byte ended a codeword, else after the byte that ends the current
codeword. The core takes the command in one cycle of the access, and the
change takes effect at the first boundary from that cycle on, so a boundary
that the path reaches during the access may or may not be the one. A byte
that the input accepts after the ``COMMIT`` access has completed and that
starts a codeword is always in the new configuration.

``DISCARD`` drops every stored byte of the path and frees its active and old
maps, puts the byte count into ``DISCARDED``, clears ``ACFG`` and returns the
path to IDLE. The pending map stays, and a commit in WAIT is cancelled. It is
refused in IDLE. Use it for a line that has stopped, whose commit can never
reach a codeword boundary and whose switch can never end.

Reconfiguration
---------------

At the boundary the change is one of two kinds.

A seamless switch is a change with the same ``I``, both enabled, and a new
``D`` that is not lower than the old one and leaves the same remainder when
divided by ``I`` (so ``D_new - D_old`` is a multiple of ``I``). Every slot then
keeps its branch and only its delay grows. The path goes to SWITCH and takes
bytes at full rate. The bytes of the new codeword and every later byte go into
the new map. Bytes written before the boundary leave exactly when the old
configuration would have sent them. In a slot where the old map has no byte
due any more and the new map has none due yet, the path sends nothing (a
bubble). Downstream, a branch whose delay grows by ``x`` slots gets ``x / I``
such bubbles. Upstream, the output has ``(D_new - D_old) * (I - 1)``
consecutive bubbles from slot ``t0 + span_old``, where ``t0`` is the first
slot of the new codeword. A rise that comes while an earlier rise's bubbles
are still owed follows the same rule slot by slot: the old map's byte if it
is due, else the new map's, else nothing. When the last old byte has left, ``span_old = (D_old - 1) * (I - 1)``
slots after the boundary, the old map's pages are freed and the path returns
to RUN.

Every other change is a drain and restart, and the two directions drain
differently.

Downstream, stop the path's source at the codeword boundary first. The path goes to DRAIN, its old map sends its stored
bytes in their old order in drain slots, and bytes that arrive for the path
are dropped and counted. A drain needs at most ``N = (D - 1) * (I - 1)``
drain slots, one for each slot of the old map's schedule that follows the
boundary. A drain slot takes a cycle in which ``ds_in`` transfers no byte. A
cycle that transfers a byte carries no drain slot, even when the byte is
dropped, so a draining path's source should stay stopped.

How often ``ds_in_ready`` is lowered for a drain depends on the idle cycles
that the input leaves:

- If every 256 consecutive cycles hold at least 16 in which no byte is
  offered on ``ds_in`` (one cycle in 16 on average, the share of one of the
  16 paths, which the draining path's stopped source frees), ``ds_in_ready``
  is never lowered for a drain, and every other path's bytes are taken as
  their sources offer them. A byte offered for a draining path counts as
  offered. The window slides: it is any 256 consecutive cycles.
- Under a fuller input, ``ds_in_ready`` is lowered for single cycles, only as
  often as gives the drains together one slot in 16 cycles. It is then low in
  at most one cycle in 16, and the other paths keep at least 15 cycles in 16
  (637.5 Mb/s). This is the one exception to the throughput above, and it
  lasts only while a downstream path drains.

In both cases the drains together get at least ``(n - 244) / 16`` slots in
the first ``n`` cycles of a drain. Paths that drain together take the slots
in turn. The bounds below count the cycles from the one that takes the
path's boundary slot to the one that takes its last drain slot, without
output back-pressure. The last stored byte leaves ``ds_out`` 9 cycles later.

======================  ==================================================
Drain                   Ends within (cycles)
======================  ==================================================
one path                ``16 * N + 244``
path ``j`` of ``k``     ``16 * ((3k - 2) * N_j + 3k) + 244``
all ``k`` together      ``16 * (N_1 + ... + N_k + 3k) + 244``
======================  ==================================================

At ``I = 255`` and ``D = 511`` a drain needs up to 129,540 slots, 2,072,884
cycles (24.4 ms) when the input leaves it one cycle in 16. Each command takes one
of the slots ahead of the drains, which adds 16 cycles to the bounds, and
each path that waits at its boundary takes up to three, which adds up to 48. Under output back-pressure,
``ds_in_ready`` is also low while the output buffer is full, and the window,
the share of one cycle in 16 and the bounds count only the cycles in which
the buffer has room.
When the path is empty the old pages are freed, the
pending map becomes active, ``ACFG`` takes the new configuration and the path
starts empty at branch 0 of block 0 (RUN, or IDLE when ``EN = 0``). From the
cycle after its last drain slot, the path takes its bytes into the new map.

Upstream, the input comes from the far end's G.993.2 interleaver through the
line, whose byte rate does not change during a change of depth. So this block
takes the far end to change depth as its own interleaver does, at the same
codeword boundary, and to send a filler byte in every slot that its
interleaver leaves empty: the bubbles of a seamless switch, and the slots of
its drain in which no stored byte falls due. The trellis decoder delivers the
filler bytes as ordinary transfers on ``us_in``, so every slot of the far end
arrives and the branch count stays in step. In SWITCH, each arriving byte is
classified by the far end's schedule: a byte sent at the old depth goes into
the old map, one sent at the new depth into the new map (each branch changes
with the first byte sent at the new depth), and a filler byte is discarded
without a count. The output then carries the old bytes, bubbles, and the new
bytes, each codeword in order. In an upstream DRAIN the path keeps taking
bytes at full rate for exactly ``span_old`` slots after the boundary, the far
end's drain. Stored bytes arriving in those slots are deinterleaved, filler
bytes are discarded, and no byte is dropped or counted; ``us_in_ready`` is not
lowered for it. The new configuration starts empty with the next byte. Keep
the far end's input running through the drain: the path counts slots, not
time.

Resets
------

``rst_n`` resets the core: all paths go to IDLE, all pages are free,
``BANK_DIR`` is 0xF0, and all other registers are zero. While ``rst_n`` is
low and for two ``clk`` edges after it rises, both ``*_in_ready`` and both
``*_out_valid`` outputs are low, so no transfer happens on either side.
``*_in_ready`` rises with the third ``clk`` edge, so the first byte can be
taken at the fourth.

From the third ``apb_clk`` edge after ``rst_n`` falls until the core reset
ends, an APB access ends without wait states with ``apb_pslverr``. An access
that starts before that edge takes a few wait states and also ends with
``apb_pslverr``. An access that is in flight when the core reset asserts ends
with ``apb_pslverr``, and it either took effect before the reset (and the reset
then cleared it) or did not take effect. The one exception is a reset that
asserts in the last three ``apb_clk`` cycles before ``apb_pready`` rises: the
core has then already performed the access, which may end without
``apb_pslverr``, and the reset clears its effect as it would a moment later.
After the core reset ends, the APB side keeps answering with ``apb_pslverr``
until the crossing has seen the core leave reset, which takes at most six
``apb_clk`` cycles (the core's reset synchronizer, the flag handshake and the
APB side's synchronizer). So ``apb_pslverr`` after a core reset always means that the
access was not performed on the running core.

``apb_rst_n`` resets only the APB front end and its side of the crossing.
Traffic and registers are untouched. An access starts at the first rising
edge of ``apb_clk`` with ``apb_psel`` and ``apb_penable`` both high. An access
still in its setup phase when ``apb_rst_n`` falls is never performed. An access
that has started is abandoned by the bus, and the core performs it exactly as
issued or not at all: it is not performed when the reset clears the request
before the core has taken it, which can happen up to three ``clk`` cycles
after the access started. For an access that starts within four ``apb_clk``
cycles after an earlier APB reset ended, the crossing first settles, and
those three cycles count from the end of the four. No other register ever
changes. The crossing
returns to idle on both sides before it takes the next access. An access in
the first APB cycle after the reset ends is served normally.

The two resets may overlap, as at power-up, and end in either order. Each
side then leaves its reset as described above for that reset alone.

The scan ports do nothing in functional mode. ``scan_mode`` bypasses the reset
synchronizers and enables every clock gate. ``scan_en`` turns the SRAMs off.
