Dundalk-IMA plan
================

Dundalk-IMA is the interleaver memory allocator of an eight-line VDSL2 access
chip. It interleaves the downstream bytes and deinterleaves the upstream bytes
of 16 paths a direction in one 128 KB pool of eight 2048x64 single-port SRAMs,
in IHP SG13G2 at 85 MHz. Dundalk-IMA interface gives the ports and registers;
this page says how the block works, how it is floorplanned and clocked, and
where its main sizes and margins come from.

Interleaver addressing
----------------------

A path has block length ``I``, depth ``D`` (co-prime with ``I``) and ``Q``
blocks a codeword. Its slot count ``t`` starts at 0 when the map starts. In
the interleaver, byte ``t`` is on branch ``j = t mod I`` and is delayed by
``(D - 1) * j`` slots, so the byte that departs in slot ``t`` comes from
branch ``t * D^-1 mod I``. In the deinterleaver the byte that arrives in slot
``t`` was byte ``j = t * D^-1 mod I`` of its block at the far end and is
delayed by ``(D - 1) * (I - 1 - j)``, so every byte leaves
``span = (D - 1) * (I - 1)`` slots after it entered the far end's
interleaver. A byte with no delay passes straight to the output and never
touches memory, and a map with ``I = 1`` or ``D = 1`` owns no pages. The block
stores only odd depths for ``I > 1`` (see Open points for even ones).

Super-blocks
~~~~~~~~~~~~

The slots of a map are counted in super-blocks of ``2 * I`` slots: the
framed position ``w`` (0 to ``2I - 1``) and the super-block count ``K``. The
interleaver frames at the map's start (``w = t mod 2I``). The deinterleaver
frames ``D mod 2I`` slots earlier (``w = (t + D) mod 2I``), so its map
starts at ``w = D mod 2I`` in super-block 0. In both directions the
positions ``w = 0`` and ``w = I`` hold the bytes with no delay.

A stored byte is described by three numbers: its framed arrival position
``a``, its framed departure position ``p`` and its lag ``q``, the number of
super-blocks from its arrival to its departure. With ``d`` its delay in
slots, ``a + d = 2I * q + p``. For odd ``D`` every delay is even, so ``a`` and
``p`` have the same parity, and so does the arrival slot itself.

Rings
~~~~~

The bytes that arrive at positions ``w`` and ``2I - w`` of every
super-block share one ring of ``S = (D + 1) / 2`` one-byte slots, for
``w = 1`` to ``I - 1``. Their lags add up to ``(D - 1) / 2``, and their
departure positions to ``2I``, in both directions. The ring's index is
``r = min(a, 2I - a)``, its parity is that of ``r`` (and of ``a``), and
within the path's space of that parity it starts at
``x * S`` with ``x = floor((r - 1) / 2)``. The odd space holds
``floor(I / 2)`` rings and the even space ``floor((I - 1) / 2)``, so a map
needs ``(I - 1) * (D + 1) / 2`` bytes, which is the ``(I - 1)(D - 1)/2`` bytes
in flight plus ``I - 1``, one free slot a ring.

Of the two members of a ring, the *first* is the one whose byte departs no
later in the super-block than the other one's arrives: a member with
positions ``(a, p)`` is first when ``p < 2I - a``, or when ``p = 2I - a`` and
``a < I``. With ``c = K mod S`` the ring pointer of the super-block in which
the access happens:

============  ========================  ========================
Member        Writes slot               Reads slot
============  ========================  ========================
first         ``c``                     ``c - q``
second        ``c + 1 + q``             ``c + 1``
============  ========================  ========================

all modulo ``S``. The first member frees a slot in each super-block, which
the second member fills later in the same super-block, and the second member
reads the slot that the first fills in the next super-block. A slot is never
written before its byte has been read, and the ring pointer is the only
pointer a map has. The virtual address is ``x * S + slot`` in the space of the
ring's parity.

Running sums
~~~~~~~~~~~~

Each map tracks ``(a, p, q)`` twice: for the byte that arrives in the current
slot (the write) and for the byte that departs in the slot after it (the
read). One side of each pair is a plain counter; the other moves by a
constant modulo ``2I``, and ``q`` changes by a constant plus corrections for
the wraps of ``a``, ``p`` and the branch ``j``:

===================  =======  ==========  ===========  ================================
Side                 ``a``    ``p``       ``j``        ``q`` base
===================  =======  ==========  ===========  ================================
interleaver write    ``+1``   ``+D``      ``a mod I``  ``floor(D / 2I)``
interleaver read     ``+E``   ``+1``      ``a mod I``  ``(E + (D-1) * F - 1) / 2I``
deinterleaver write  ``+1``   ``+G``      ``p - 1``    ``(1 - (D-1) * F - G) / 2I``
deinterleaver read   ``+D``   ``+1``      ``p - 1``    ``-floor(D / 2I)``
===================  =======  ==========  ===========  ================================

Here ``E = D^-1 mod 2I``, ``F = D^-1 mod I``, ``G = (1 - (D - 1) * F) mod 2I``,
steps of ``a`` and ``p`` are modulo ``2I`` and ``j`` is taken modulo ``I``. The
branch ``j`` moves by 1 where ``a`` or ``p`` moves by 1, and by ``F``
otherwise. In each step ``q`` gains the base, loses 1 if ``a`` wrapped, gains 1
if ``p`` wrapped, and loses (interleaver) or gains (deinterleaver)
``(D - 1) / 2`` if ``j`` wrapped. The configuration unit derives ``E``,
``F``, ``G``, both bases and the starting values at ``ALLOC``, with a search
for ``E`` (at most ``I`` steps over odd multiples) and a shift-and-subtract
divider, and finds a ``D`` that is not co-prime with ``2I`` by the search's
failure. A map that stores nothing (``I = 1``, ``D = 1`` or ``EN = 0``) takes
any ``D`` in range. The model of
these rules (model/addressing) checks the running sums against the closed
forms and every departing byte against the schedule, for every odd ``D``
below 80 with ``I`` below 64 and for large settings, in both directions.

One-ahead prefetch
~~~~~~~~~~~~~~~~~~

In the cycle that writes the byte of slot ``t``, the block reads the byte that
departs in slot ``t + 1`` and keeps it in the path's prefetch register at the
output end until the path's next byte arrives. The write is in the space of
the parity of ``t`` (its arrival slot) and the read in that of ``t + 1 - d``,
which is the parity of ``t + 1`` because ``d`` is even. The allocator keeps
every map's even and odd spaces in different banks, and each bank serves one
direction, so the four accesses of a cycle never meet in one bank. A slot
whose byte has no delay leaves its bank idle.

The byte read for a slot is a real byte when it arrived after the map
started, that is when the map's super-block count at the read is above
``q``, or equal to it with ``a`` at or after the map's starting position.
Otherwise a path that started empty sends the fill byte 0x00, and a map that a
switch started sends a bubble. The context keeps each map's super-block
count, saturating above the largest lag.

Reconfiguration per output slot
-------------------------------

A seamless switch needs the same ``I``, both maps enabled, a new ``D`` not
lower than the old one, and ``D_new = D_old (mod I)``, so that each slot of
the block keeps its branch and only its delay grows. Any other change is a
drain and restart. Let ``t0`` be the first slot of the new codeword.

The old map keeps its pointer, its super-block count and its read side, and
upstream its write side as well. At the boundary it records the framed
position ``a0`` of ``t0`` and starts a count of super-blocks since ``t0`` that
does not saturate before the old map's *end*, the framed position of slot
``t0 + span_old``, which is ``(a0 + Ps) mod 2I`` in super-block ``Qs`` (plus
the carry of that sum) of the count (``span_old = 2I * Qs + Ps``, derived at
``ALLOC``). A byte arrived before ``t0`` when its super-block in this count,
the count at the read less ``q``, is below 0, or is 0 with ``a`` below ``a0``.

Every map is framed from its own first slot, so a map that a switch starts in
an odd slot of the old map would see the parities the other way round. Each
map therefore carries a flip bit: the parity of its first slot in the old
map's slot count ``t`` (not its framed position), added to the old map's own
flip. The space of an access is the
ring's parity plus the flip, modulo 2. A map started from IDLE or by a restart
has no old map and a flip of 0. A flip of 1 needs a boundary in an odd slot, so an odd
codeword length ``Q * I`` and an odd ``I``, for which both spaces hold
``(I - 1) / 2`` rings; ``ALLOC`` can therefore size the parts before the
flip is known. All live maps of a path then place a byte by
the parity of its arrival slot counted from one origin, and the allocator's
rule for a seamless change (the new even part never in a bank of the old odd
part, and the other way round) keeps the accesses of a cycle apart.

What a slot sends (a stored byte, the arriving byte, the fill byte or a
bubble) is decided when the slot passes stage 1, from the map that the slot
belongs to. The read made in the cycle before only supplies the stored byte.
The first slot after a restart or an IDLE commit therefore sends the fill
byte, or the arriving byte when it has no delay.

Downstream switch. From ``t0`` on, every write goes to the new map. The read
for slot ``t`` goes to the old map when its byte arrived before ``t0``, to the
new map when its byte arrived at or after ``t0``, and nowhere (a bubble)
otherwise. Because the delay of every slot grows, the old map's due bytes all
come first. The switch ends at the old map's end, and its pages are freed.

Upstream switch. The far end switches at the same codeword boundary of its
input, which is slot ``t0`` of this block's input, and fills the slots that it
leaves empty with filler bytes (Dundalk-IMA interface, Reconfiguration). The
byte that arrives in slot ``t`` was sent at the old depth when it departs
before the old map's end, at the new depth when it departs at or after the new
map's end of start-up (the framed position of ``t0 + span_new`` in the new
map), and it is a filler otherwise. An old byte is written to the old map, a
new one to the new map, and a filler to neither. So each branch changes to
the new depth with the first byte that the far end sent at the new depth. The
read for slot ``t`` goes to the old map before the old map's end, to the new
map from the new map's end of start-up, and is a bubble in between. The
switch ends at the old map's end, and the old map's pages are freed. The far
end still sends filler bytes until ``t0 + span_new``, on the branch with no
delay too, so the new map keeps this classification of arriving bytes, and
of its reads, until its end of start-up.

Downstream drain and restart. From ``t0`` on, the path takes only drain
slots, which advance its counters like a byte and write nothing. A drain slot
reads the old map while the old map has a real byte due, and is a bubble
otherwise. The drain ends when the path's count of stored bytes reaches
zero, which takes at most ``N = (D - 1) * (I - 1)`` drain slots, one for each
slot of the old map's schedule after the boundary. Drain slots take the
direction's free cycles, as "Free cycles for drains" below describes. A byte
that arrives for a draining path is dropped and counted, and its cycle
carries no drain slot.

Upstream drain and restart. The far end drains its interleaver in exactly
``span_old`` slots after ``t0``, sending its stored bytes as they fall due and
filler bytes in the other slots, and starts the new configuration empty in
the slot after. The upstream path therefore keeps taking bytes through the
drain: a byte that departs before the old map's end is written to the old
map, a filler is discarded, and each slot reads the old map, or sends the
fill byte or a bubble as in RUN.
At the old map's end the new configuration starts empty with the next byte.
No drain slot is issued and no byte is dropped.

Discard. A control slot for the path frees its active and old maps, counts
its stored bytes into ``DISCARDED`` and returns it to IDLE.

Pipeline
--------

A direction has one pipeline, shared by its 16 paths, that never stalls. A
slot enters it as an input byte or as a control slot, which is issued only
in a cycle in which the input takes no byte. A control slot carries a
command (a commit or a discard), a service slot that applies a waiting
commit at a path's boundary, or a drain slot. Stage 0 decides in each cycle
which of them enters.

======  ============================================================
Stage   Work, ending in the stage's register
======  ============================================================
0       input register; control slot issue
1       context read, update and write-back for the slot's path; what
        the slot sends; byte count; map events
2       ring, parity and slot arithmetic for the write and the read
3       virtual page and offset (ring index times ring size plus slot)
4       page-table lookup; bank request (bank, word, lane, data)
5       bank request register for each bank, next to the crossbar
6       byte fan-out and byte-lane mask at the bank port; SRAM access
7       capture register at the macro
8       bank and lane select; prefetch register; output register
======  ============================================================

The context read, update and write-back happen in stage 1, so a path's next
byte in the next cycle sees the updated context without a bypass. The context
keeps running sums (the positions and lags of both sides, the ring pointer)
so that stage 1 has no multiplier. The prefetch register of a path is read and
written in stage 8, so the next byte of the path, one stage behind, always
finds the byte that its predecessor fetched. Map events travel with the slot
that causes them and take effect in the page table at the end of that slot's
stage 3, so earlier slots, which look up in stage 4 of the same cycle, see the
old states and the slot itself and later ones the new. A
commit is applied by the first slot of the new codeword, a byte or a control
slot, which carries the switch or drain event; its write looks up the new
active map and its read the old map.

The output buffer is the output register and 15 more entries. The input's
ready is registered and counts the slots in flight, so output back-pressure
never stalls the pipeline. The added latency is fixed by the pipeline: an
output slot is valid at the output 8 cycles after its input transfer and
leaves on the 9th edge, within the 10-cycle bound.

Free cycles for drains
~~~~~~~~~~~~~~~~~~~~~~

A drain slot needs an output slot that no input byte uses, so it can only
take a cycle in which the direction's input transfers no byte. Stage 0 issues
a control slot in every such cycle in which one is wanted and the output
buffer has room. The room test is the registered count of slots in flight
that also sets ready, so a cycle with room and with ready low always carries
a control slot. A command comes first, then a service slot for a path that
waits at its codeword boundary, then a drain slot. Among the paths of one
kind the slots go in turn.

The input's ready is lowered for three reasons. The output buffer's room
comes first: ready is low while the slots in flight would fill the buffer. A
command, or a path that waits at its boundary for a service slot, keeps the
rule of release 1.1: ready is low in every second cycle until the slot is
issued. That costs the input about one cycle for a command. A path at its
boundary costs up to two, because its state shows WAIT until its slot has
passed stage 1 (a command has the issued state of its own handshake, a
boundary has none). A drain lowers ready only
when the free cycles that the input leaves fall short of one in 16.

For this, stage 0 keeps a drain debt ``d`` for the downstream direction. It
is 0 while no downstream path drains. In each cycle with room in which some
path drains, ``d`` rises by 1, or falls by 15 (not below 0) when the cycle
carries a control slot of any kind. In a cycle without room ``d`` holds. Ready
is low after every cycle whose new ``d`` is ``T = 241``. That cycle, when it
has room, carries a control slot, so ``d`` never exceeds ``T``.

Three properties follow, where ``n`` counts the cycles with room since the
debt started. The protocol model checks them on a scaled copy (``T`` for a
window ``W`` and a share ``1 / P`` is ``W - W / P + 1``).

- While ``d`` stays above 0, it equals the cycles with room since it was last
  0, less 16 times the control slots issued since. If every 256 consecutive
  cycles with room hold at least 16 in which the input transfers no byte,
  each of those issues a control slot, so ``d`` never exceeds 256 - 16 = 240
  and ready is never lowered for a drain. The window slides: it is any 256
  consecutive cycles with room. Without back-pressure every cycle has room,
  and a cycle in which the source offers no byte is such a cycle. A byte sent
  for a draining path is offered and taken (and dropped), so it does not
  free its cycle.
- Under a fuller input, ``d`` climbs to ``T`` and then falls to ``T - 15``
  with each forced slot, so ready is low for the debt in at most one cycle
  with room in 16, and the other paths keep at least 15 of them in 16
  (637.5 Mb/s without back-pressure).
- ``16 C >= n - T`` for the control slots ``C`` issued in those ``n``
  cycles, since ``d`` is at least ``n - 16 C`` and never above ``T``. The
  debt starts in the third cycle after the cycle that takes the boundary
  slot (stage 1, then the registered state). A path that drains alone
  therefore takes its last drain slot within ``16 N + T + 3`` cycles with
  room of its boundary slot.

The pick for the next cycle is registered and made before the pointer moves
past the path just served, so in consecutive free cycles each draining path
gets two slots in a row, and one when the free cycles are apart. A slot for
a path at its boundary sets the pointer past that path, which can skip a
draining path, so between two slots of a draining path every other draining
path gets at most three. A path can also get up to three slots after its
last one, which find it done and send nothing. ``k`` paths that drain
together therefore all end within ``16 * (N_1 + ... + N_k + 3k) + T + 3``
cycles with room, and path ``j`` within ``16 * ((3k - 2) * N_j + 3k) + T +
3``. Each command takes one control slot, which delays the drains by 16
cycles. A path that waits at its boundary shows WAIT until its first slot
has passed stage 1, so the registered pick can name it in the next two free
cycles as well. It takes up to three control slots, two of which send
nothing, and delays the drains by up to 48 cycles. Commands and waiting
paths are served within two free cycles, ahead of the drains.

The debt is a state of stage 0 alone. It changes no slot's latency, order or
content, and a reset clears it with the rest of the pipeline. The upstream
direction issues no drain slots and keeps no debt.

Context store
-------------

Each direction's context store has one entry a path, written back through
the entry's clock gate in every slot of the path. An entry holds these
fields:

=======================  ====  ====  ==============================================
Field                    DS    US    Held and used
=======================  ====  ====  ==============================================
state                    3     3     always
boundary flag            1     1     the path's last byte ended a codeword
active record            90    90    the active configuration and its constants
seamless flag            1     1     WAIT: the pending change is seamless
other record             90    90    WAIT and DRAIN: the pending record; SWITCH:
                                     the old map's record
switched flag            1     1     the active map was started by a switch
branch and block         16    16    the slot's place in the codeword
position ``w``           9     9     the active map's framed position
super-block count ``K``  11    11    the active map's, saturating at 2047
ring pointer             11    11    the active map's
write side ``p``, ``q``  20    20    the active map's running sums
read side ``a``, ``q``   20    20    the active map's running sums
old count                11    11    SWITCH: the old map's own ``K``; DRAIN:
                                     the super-blocks since the boundary
old read ``a``           9     9     SWITCH: the old map's; DRAIN: the
                                     boundary's framed position
old read ``q``           --    11    SWITCH; downstream it is held in the other
                                     record
flip                     1     1     the active map's
byte count               17    17    always
start or old write       --    20    WAIT and DRAIN: the pending map's ``a0``
                                     and ``q0``; SWITCH: the old map's write
                                     ``p`` and ``q``
Total                    311   342
=======================  ====  ====  ==============================================

A record holds ``{EN, Q, D, I}`` (30 bits), ``D2`` (9), ``Dq`` (11), ``E``
(9), the base (11), ``Qs`` (11) and ``Ps`` (9), 90 bits. It is the commit
record of Internal interfaces without the bits that no setting sets:
``Dq = floor(D / 2I)`` is at most 1024 for ``I > 1`` (a map with ``I = 1``
stores nothing and never reads it), the base moves lags that are kept
modulo 2^11, and ``Qs`` is at most 2038 for a map that stores (``D = 4095``)
and 2039 at ``D = 4096``, which stores nothing.

In SWITCH the other record is the old map's. Its ``I`` is the active map's,
and its ``Q`` and ``EN`` are never read, so those 17 bits hold the old map's
ring pointer (11 bits), its offset, its switched flag and its flip. The
offset tells whether the old map's framed position is the new map's or lies
``I`` from it (``-I`` and ``+I`` are the same modulo ``2I``). The position
``a0`` of the boundary slot is the new map's starting position (0
downstream, ``D_new mod 2I`` upstream), and the count of super-blocks since
the boundary is the new map's ``K``, which starts at 0 there, so neither
needs a field (Reconfiguration per output slot). The pending map's start
values ``a0`` and ``q0`` are used when the switch starts it, so upstream
their 20 bits hold the old map's write side. The downstream old map has no
write side and never reads its ``Dq``, whose 11 bits hold its read lag. A
commit is refused in SWITCH, so no pending record needs these bits then; a
switch always starts from WAIT, in the slot that moves the pending record
into the active one, and a commit in RUN rewrites the whole other record
before anything reads it again. Both context stores together hold 10,714
flip-flops in 1.1 (10,448 in the entries and 266 in their stage 1 output
registers) against 11,818 in 1.0.

The widths follow from the largest settings. A lag is at most
``floor((2I - 1 + (D - 1)(I - 1)) / 2I)`` = 2039 super-blocks. The old map's
end, which ends a switch or an upstream drain, and the new map's end of
start-up each lie at most ``Qs + 1`` = 2039 super-blocks after the boundary.
So a count that saturates at 2047 decides every comparison as an exact one
would. A path never holds the whole pool, because every ring keeps one free
slot, so its byte count fits in 17 bits, and so does ``DISCARDED``, which
holds the count of the path's last discard. The command interface keeps 18
bits for it, with the top bit 0.

Page table and allocator
------------------------

The page table has one entry for each of the ``PAGES`` physical pages: its
state (free, pending, active, old), its owner path, its parity and its virtual
page. Each direction looks up two keys a cycle (path, parity, virtual page and
the state of the map it wants), associatively. The bank is
the physical page's top three bits, and the SRAM word is the page's low bits
with the offset's bits from bit 3 up; offset bits [2:0] select the byte lane.
Page numbers are ``log2(PAGES)`` bits wide, 7 at 128 pages.

An entry that is not free always lies in a bank of its owner's direction:
``ALLOC`` claims pages only in banks of the path's direction, and a write to
``BANK_DIR`` that would move a bank holding a page that is not free is
refused. So each entry is compared only with the write key and the read key
of its bank's direction, chosen once a bank from ``BANK_DIR``, and each
direction's result is collected from its own banks. A lookup wants an active
or old entry, which is never free, so it finds what a search of all entries
would find. For the same reason an entry stores only the 4-bit tag of its
owner and takes the direction bit from its bank, and it takes the map event
of its bank's direction only. A release compares ``release_path`` with that
owner, direction bit included, so it frees only the pending pages of its own
direction. A free entry keeps a stale owner, which no lookup, event or
release can change into anything but free, and the allocator reads the owner
of active entries only. The register map takes no other request while a
command runs, so no ``BANK_DIR`` write falls between the two walks of an
``ALLOC``.

The allocator serves the commands of Dundalk-IMA interface. ``ALLOC`` walks the
table once to find the active map's banks by parity and counts free pages per
bank, checks the masks, and walks it again to claim the pages. ``RELEASE``,
the activation of a pending map and the freeing of an old map change every
entry of one path and one state in a single cycle.

``PAGES`` is 128: 16 pages of 1 KB in each 16 KB SRAM. At 64 pages the 32
paths' least need of one page a parity fills the pool and no pending map can
be allocated, so 64 is not used.

Clocks, resets and test
-----------------------

``clk`` clocks the whole core. ``apb_clk`` clocks the APB front end and its
side of the register crossing, which is a four-phase request and acknowledge
handshake. The address, write data, direction and read data cross in
flip-flops without reset that load only while the handshake is idle on both
sides, so a reset of either side can never change them in flight.

Each domain has its own reset synchronizer, bypassed by ``scan_mode``. The
core side of the crossing, after its reset, takes no request until it has seen
the request low, and signals "core in reset" to the APB side through a
synchronizer until the APB side acknowledges it. Full scan replaces every
flip-flop but the synchronizers' first stages, in eight chains: seven for
``clk`` and one for ``apb_clk``. Clock gates sit on the context entries, the
page-table entries and the capture registers.

Floorplan
---------

=====================  =======================================================
Item                   Value
=====================  =======================================================
SRAM                   784.48 um x 626.70 um each, 3.933 mm2 for eight
Cell area              measured at synthesis (see runs/)
Outline                52% utilization, 3:2, long side east to west
North strip            four SRAMs unrotated along the north edge, west of the
                       300 um x 300 um keep-out at the north-east corner
South strip            four SRAMs mirrored about the x axis along the south
                       edge, with a gap at the middle for the APB, clock,
                       reset and scan pins
Channel                between the strips, holding all logic
Pins                   framer side (``ds_in``, ``us_out``) west, modem side
                       (``ds_out``, ``us_in``) east, APB and the rest south
Layers                 signals on Metal1 to Metal5; grid on Metal5 and
                       TopMetal1; TopMetal2 left to the chip
=====================  =======================================================

Budgets
-------

The SRAM's clock-to-data is 9.05 ns at the slow corner, 9.50 ns with the 5%
derate. That leaves 11.764 - 0.35 - 9.50 = 1.91 ns for the capture register's
setup and the wire to it, so the capture register sits against the macro with
no logic in front of it. SRAM hold at real slews is about 1.2 ns slow and
0.5 ns fast on ``A_DIN``, ``A_BM`` and ``A_ADDR``; the SRAM clock pins are
clocked early, and hold buffers go ahead of the bank port's fan-out.

The SRAM clock pins lead the registers' mean clock arrival by at least
0.8 ns at the slow corner and 0.35 ns at the fast corner. The clock tree
builds this lead as skew, and the flow measures it on every tree. At
placement the SRAM hold at the real slews came to 0.91 ns slow and 0.29 ns
fast, and the shortest path from a bank request register to an SRAM input
took 0.55 ns and 0.18 ns. With the lead, every SRAM input therefore meets
hold by about 0.4 ns slow and 0.2 ns fast before any hold buffer. The read
gains the same time, and the SRAM inputs, with over 6.7 ns of setup slack at
placement, can spare it.

The kit update is planned for from the first synthesis: no delay cell and
no ``sg13g2_buf_1`` is ever used, so hold repairs are made of buffers, and
the update changes only wire capacitance. The ECO times the frozen layout
at each corner on the updated rules that sign-off times that corner on, and
repairs what the update breaks with buffers and sizing alone, every frozen
cell locked in place (flow guide, ECO on the kit update).

The chip around the block sets the port drivers and loads. A byte-stream
output drives a neighbour's ``sg13g2_buf_4`` input (3.5 fF) over at most
100 um of wire at 0.17 fF/um, so it is loaded with 20 fF. APB and scan
outputs run about 300 um through the south channel to the bus bridge and the
test controller, 55 fF. Data inputs are driven by ``sg13g2_buf_4`` and the
clocks by ``sg13g2_buf_8``. In shift mode every scan port has a quarter of the
40 ns period, 10 ns, and in functional mode the scan ports take the framer
side's 4.1 ns.

The outline was fixed at the RTL freeze from the freeze netlist with scan
flip-flops (run r13). The core is (3.933 mm2 of SRAM plus 1.415 mm2 of
cells) / 0.52 = 10.28 mm2, which at 3:2 is 3927.7 um x 2618.5 um. On the
site and row grid the core is 3927.84 um x 2619.54 um, and with the margins
that keep the rows off the pins the die is 3948.00 um x 2642.22 um. The cell
count (66,398 cells at ``PAGES`` = 128) is about twice the estimate of
31,000, so the die is larger than the first guess of 3.75 mm x 2.5 mm.
The general-depth context of review cases R1 and R2 came after the freeze:
81,724 cells and 1.759 mm2 with scan flip-flops (run r19), which the frozen
core takes at 55.6% utilization, above the 52% it was sized for. Most of the
3,733 added flip-flops are the second configuration record a path (pending,
or the old map in a switch or drain) and the old map's running sums.

Cell area
~~~~~~~~~

Release 1.1 recovers cell area on the frozen outline without changing what
the ports and registers show. The table gives the cell area of each group of
units in mm2 with scan flip-flops, from a synthesis that keeps the units
apart (``make area``, which generates it), by kind of cell: flip-flops with
their scan share, AND-OR and multiplexer cells (mostly read multiplexing),
XOR and XNOR cells (arithmetic and comparison), buffers and inverters, and
the rest with the clock gates. Each figure is rounded from the unrounded
sum. All columns but the last are release 1.0 (commit b18cc80, the RTL of
runs r19 and r20), whose flat synthesis had 1.759 mm2 with scan flip-flops;
keeping the units apart added 0.027 mm2. The last column is release 1.1.

=============================  ==========  =====  ======  =====  =====  =====  =======  =======
Unit                           Flip-flops  Flops  AND-OR  XOR    Buf    Other  1.0      1.1
=============================  ==========  =====  ======  =====  =====  =====  =======  =======
Context store, downstream      5,589       0.355  0.036   0.006  0.010  0.036  0.442    0.407
Context store, upstream        6,229       0.396  0.043   0.011  0.016  0.060  0.527    0.481
Page table                     1,968       0.125  0.107   0.008  0.049  0.081  0.369    0.260
Registers and depth unit       1,968       0.125  0.033   0.002  0.020  0.027  0.207    0.203
Pipelines and address units    1,266       0.081  0.014   0.008  0.008  0.022  0.132    0.133
Allocator, crossbar, banks     865         0.055  0.011   0.003  0.006  0.015  0.090    0.091
APB, clock crossing, top       182         0.012  0.002   0.000  0.006  0.001  0.020    0.018
Total                          18,067      1.148  0.246   0.039  0.113  0.241  1.786    1.594
=============================  ==========  =====  ======  =====  =====  =====  =======  =======

Flip-flops are two thirds of the area, and the two context stores hold
11,818 of them. The page table's largest part is its four associative
lookups, each of which compared all 128 entries. Timing buys little: a
synthesis for a 40 ns clock was 1% smaller (run r22). Release 1.1 therefore
changes four things (runs r22 to r24):

- Synthesis runs at high effort, 0.6% smaller.
- The context store keeps each field only in the states that use it, at
  the width that the largest ``I`` and ``D`` need (Context store).
- The page table compares each entry only with the keys of its bank's
  direction (Page table and allocator).
- The register map keeps 17 bits of each ``DISCARDED`` count, the width of
  the byte count.

On the frozen core this gives 53.7% at the floorplan, 1.595 mm2 of cells
with the tie cells below, against 55.6% and 1.784 mm2 in release 1.0. The
target of 52% +- 1 is not met (``signoff/pending``, row ``utilization``).

The floorplan also counts the tie cells that it places, one a tied pin
(3,279 in release 1.0, 0.024 mm2, mostly the SRAMs' BIST inputs and the
reset pins of flip-flops that the RTL leaves without reset). Placement then
shares them.

A flat block has no hierarchy to time across, so flat timing across levels
does not apply.

Units
-----

Every unit is one module in its own file under rtl/. Both directions use the
same ``ima_pipe`` with a ``DIRECTION`` parameter (0 downstream, 1 upstream).

==================  ===========================================================
Module              Job
==================  ===========================================================
``ima``             ports, reset synchronizers, instances, tie-offs
``ima_apb``         APB3 slave in the ``apb_clk`` domain, wait states while a
                    core access is in flight
``ima_apb_cdc``     request and acknowledge handshake between ``apb_clk`` and
                    ``clk``, data held in flip-flops without reset
``ima_regs``        core-side register map, commands, result, drop counters
``ima_depth``       configuration unit: co-prime test and the depth's constants
                    for ``ALLOC`` and ``COMMIT``
``ima_alloc``       page needs, bank-mask checks, page claims and release
``ima_ptab``        page-table entries, two associative lookups a direction,
                    each over the banks of that direction, map events
``ima_pipe``        one a direction: input stage, control slots, stage control,
                    prefetch registers, output buffer and ready
``ima_ctx``         one a direction: 16 path contexts (state, configurations,
                    counters, pointers, super-block counts, byte count)
``ima_agen``        one a direction: ring, slot and virtual address of the
                    write and the read of each slot
``ima_xbar``        routes the four bank requests to the eight banks and the
                    read data back
``ima_bank``        input fan-out, byte-lane mask, read-data capture register
                    next to its SRAM, SRAM off in scan shift
``ima_sram``        SRAM wrapper (BIST port off, ``A_DLY`` tied to 1)
``ima_clock_gate``  clock gate with test enable
``ima_sync``        two-stage synchronizer
``ima_reset_sync``  reset synchronizer with scan bypass
==================  ===========================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

A configuration is held as 30 bits ``{EN, Q[7:0], D[12:0], I[7:0]}``, the
register layout without its gaps. A commit carries it to the pipe as a
115-bit record with the depth's constants from ``ima_depth``:

=========  ========  ========================================================
Bits       Field     Value
=========  ========  ========================================================
[29:0]     config    ``{EN, Q, D, I}``
[38:30]    D2        ``D mod 2I``
[50:39]    Dq        ``floor(D / 2I)``
[59:51]    E         ``D^-1 mod 2I``, 0 for a map that stores nothing
[72:60]    base      signed; base of the read side downstream, of the write
                     side upstream (Interleaver addressing, Running sums)
[84:73]    Qs        ``floor(span / 2I)``
[93:85]    Ps        ``span mod 2I``
[102:94]   a0        upstream: arrival position of the byte due in the map's
                     first slot, else 0
[114:103]  q0        upstream: its lag, else 0
=========  ========  ========================================================

The unit finds ``E`` by stepping ``k * D mod 2I`` over odd ``k`` (at most
``I`` steps) and divides by ``2I`` with a shift-and-subtract divider, which
takes at most about 390 cycles; ``ALLOC`` and ``COMMIT`` each run it once.
Page-table states are 0 free, 1 pending,
2 active and 3 old. All signals are in the ``clk`` domain unless named.

Register bus, from ``ima_apb_cdc`` to ``ima_regs``. ``reg_request`` is a
one-cycle pulse; ``ima_regs`` answers with a one-cycle ``reg_done`` any
number of cycles later, and takes no other request before it.

================  ====  =====================================================
Signal            Dir   Meaning
================  ====  =====================================================
reg_request       in    start of an access
reg_write         in    write when high
reg_address       in    [11:2] word address
reg_write_data    in    [31:0]
reg_done          out   end of the access
reg_error         out   with reg_done: refused, ``apb_pslverr``
reg_read_data     out   [31:0] with reg_done
================  ====  =====================================================

Commands, from ``ima_regs`` to each ``ima_pipe``. ``ima_regs`` checks the
state first; the pipe checks it again when it takes the command and refuses
it if the state has moved.

==================  ====  ===================================================
Signal              Dir   Meaning
==================  ====  ===================================================
command_valid       in    held until command_taken
command_path        in    [3:0] tag
command_operation   in    [1:0]: 1 commit, 2 discard
command_config      in    [114:0] the pending configuration record (commit)
command_taken       out   one cycle: the command was taken
command_refused     out   with command_taken: the state did not allow it
command_discarded   out   [17:0] with command_taken: bytes dropped (discard)
path_state          out   [47:0] 3 bits a path, the STATUS encoding
path_empty          out   [15:0]
path_config         out   [479:0] 30 bits a path, the active configuration
drop_pulse          out   one cycle for each dropped input byte
==================  ====  ===================================================

Every command is taken by a control slot when that slot passes stage 1, and
the new state shows from the next cycle. A commit in IDLE makes the path RUN
(or IDLE when ``EN = 0``), a commit in RUN makes it WAIT, and a discard makes
it IDLE.

Page-table lookups, from each ``ima_pipe`` to ``ima_ptab``, two a direction
(port 0 the write, port 1 the read). The result comes back in the same cycle
and the pipe registers it.

==================  ====  ===================================================
Signal              Dir   Meaning
==================  ====  ===================================================
lookup_path         in    [4:0] ``{direction, tag}``
lookup_parity       in    ring parity
lookup_page         in    [6:0] virtual page (``log2(PAGES)`` bits)
lookup_state        in    [1:0] 2 active or 3 old
found               out   an entry matched
physical_page       out   [6:0] ``{bank[2:0], page in bank}``
==================  ====  ===================================================

Map events, from each ``ima_pipe`` to ``ima_ptab``: ``event_valid``,
``event_path[4:0]`` and ``event_operation[2:0]``, given in the cycle that the
causing slot is in stage 3 and applied at the end of that cycle.

==========  ==================  ============================================
Operation   Cause               Change to the path's entries
==========  ==================  ============================================
1           seamless switch     active to old, then pending to active
2           drain starts        active to old
3           switch ends         old to free
4           restart, commit     old to free, pending to active
            in IDLE
5           discard             active to free, old to free
==========  ==================  ============================================

``ima_alloc`` reaches the entries through a port of its own in ``ima_ptab``:
an index to read one entry, a write of one entry, and ``release_valid`` with
``release_path`` (pending to free).

RTL freeze
----------

The RTL is frozen at the commit that fixed the outline (run r13). From then
on an RTL change needs a reason from a report, a review finding or a failing
test, and the commit message gives it. The outline above, the macro
placement and the pins stay as they are for such a change. Review cases R1
(general depths) and R2 (the upstream far end) were fixed under this rule:
their architecture change was written here first and reviewed again (Dundalk-IMA
design review). The open point below is a known gap of the present RTL.

Open points
-----------

Even depths with an odd ``I``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G.993.2 allows an even ``D`` with an odd ``I`` (``I = 255``, ``D = 32`` on all
32 paths needs 125,984 bytes and would fit the pool), but the block refuses
it. With an even ``D`` the delay ``(D - 1) * j`` is odd for odd ``j``, so the
byte read in a cycle can have the arrival parity of the byte written in it,
and the arrival-parity placement no longer separates the two accesses. Three
placements were tried in model/even_depth, each on every odd ``I`` up to 255
with every even ``D`` up to 64 and some large settings:

=============================  ===========  ======================================
Placement                      Clean        What limits it
=============================  ===========  ======================================
bank by arrival parity and a   23%          fails where ``j -> (j + 1) D^-1 mod I``
bit a branch, two banks                     has a fixed point at an odd ``j``
                                            (``j = 181`` at ``I = 255``,
                                            ``D = 32``); 81,600 bits of tables a
                                            direction
exact slot reuse, two banks    2%           the slot of each byte must be
                                            recorded; slot graph seldom
                                            two-colourable
paired rings over four banks,  82%          runs ``I = 255``, ``D = 32`` in one
a 2-bit label a ring                        page a bank, but two slots of one ring
                                            that differ by a multiple of 4 meet;
                                            labels found by a search, 4,064 bits
                                            a direction
=============================  ===========  ======================================

The third is the nearest to a design: its address arithmetic is correct for
every setting and only the bank choice of 18% of the settings is open. It
needs a bank rule that also uses higher slot bits, and a way to compute the
labels at ``ALLOC``. The design review lists the case as open.
