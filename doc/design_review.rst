Dundalk-IMA design review
=========================

The plan was reviewed before design work by reading concrete cases through it:
ordinary operation, limits and mode changes, and budgets. A second review of
the plan added cases R1 to R5, and a review of the changed plan for general
depths and the upstream far end (Dundalk-IMA plan, Interleaver addressing
and Reconfiguration per output slot) added N1 to N12. A review of the
release 1.1 changes for area (Dundalk-IMA plan, Cell area, Context store and
Page table and allocator) added A1 to A10. A review of the release 1.2
drain rule (Dundalk-IMA plan, Free cycles for drains) added D1 to D6, and
the slot model of that rule (Dundalk-IMA protocol models, Slot model)
added D7 and D8. Each
row gives the
failing case, its severity,
the fix or the reason for none, and the bench run, model property or flow run
that covers it. A row whose cover says "open" is not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - One path at full rate, ``I = 4``, ``D = 5``: byte (2,2) reads its
       departing byte from the context at stage 1 before byte (2,1) has read
       it from the SRAM, so one byte is lost and an older one sent twice.
     - blocking
     - The prefetched byte lives in a per-path register at the output end,
       read at stage 7 and written at stage 8, with a forward from 8 to 7.
     - bench run review, case O1 to O3 (downstream ``I = 4``, ``D = 5`` at full
       rate, every byte compared); protocol case 1 in the same run
   * - O2
     - Zero-delay branches used memory: upstream ``I = 5``, branch 4 shares a
       ring with branch 0 and meets its prefetch in one bank; ``D = 1``,
       ``I = 8`` sends bytes of the previous block.
     - major
     - Branches with no delay pass straight through; ``D = 1`` owns no pages;
       ``L = M * I`` for even ``I`` and ``M * (I - 1)`` for odd ``I``.
     - bench run review, cases O1 to O3 (upstream ``I = 5`` at full rate) and
       O2 (``I = 8``, ``D = 1`` allocates no page and passes every byte
       straight through)
   * - O3
     - Upstream ``I = 5``, ``M = 1``: with the pair's first branch taken as
       the one of delay ``M * j``, branch 3 writes slot 0 in block 0 and
       branch 1 overwrites it in block 1.
     - major
     - The first branch of a pair is the earlier byte of the block in both
       directions.
     - bench run review, case O1 to O3 (upstream ``I = 5``, ``M = 1`` at full
       rate); protocol case 7 in the same run (upstream ``I = 4``, ``D = 5``)
   * - O4
     - ``PAGES = 128``, downstream 17 + 17 pages and upstream 33 + 33: ten
       banks by parity class, only eight by the bank rule.
     - major
     - Parity is chosen per path, by the bank masks of each allocation.
     - bench run review, case O4 (``BANK_DIR`` 0xF8, downstream 17 + 17 and
       upstream 33 + 33 pages at full rate)
   * - L1
     - ``I = 16``, ``D`` from 33 to 17 at full load: old bytes cannot all
       leave, leave after newer ones, and a stopped line blocks the path.
     - blocking
     - A rise of ``D`` at the same ``I`` is seamless; any other change drains
       and restarts; a discard frees the map of a stopped line.
     - bench run review, cases L1 (``D`` from 33 to 17 at full load, and a
       discard in mid-drain); bench run reconfig (drains, and discards of a
       line stopped in SWITCH and in WAIT)
   * - L2
     - A pending map allocated during a drain shares the draining map's
       generation bit, so two entries match one lookup.
     - major
     - Entries carry a state (free, pending, active, old); allocation is
       refused while the path drains; a pending map can be released.
     - bench run review, case L2 (``ALLOC`` and ``RELEASE`` refused while the
       path drains); bench run reconfig, drain to a lower ``D``; bench run
       review, protocol case 11
   * - L3
     - A 1 ns ``rst_n`` pulse during an APB wait state: the core performs the
       write after its reset, and the APB side reports OKAY on a cleared core
       or an error for a write that took effect.
     - major
     - After reset the core side takes no request until it has seen it low;
       its reset flag stays set until the APB side has acknowledged it.
     - bench run reset, cases of 1 ns core reset pulses during APB wait states
       (after 1 to 8 wait states of a ``BANK_DIR`` write and 3 to 18 of an
       ``ALLOC``) and during the first write after an APB reset (after 1 to 6
       wait states); bench run review, protocol cases 16, 17 and 19
   * - L4
     - ``PAGES = 64``: 32 paths with ``I = 4``, ``D = 5`` need 64 pages, so no
       pending map can be allocated.
     - major
     - ``PAGES`` is 128; 64 still builds and the plan states its limit.
     - bench run review, case L4 (32 paths with ``I = 4``, ``D = 5`` hold 64
       pages, the whole pool at ``PAGES = 64``, then ``D`` rises seamlessly on
       every fourth path, whose pending maps take further pages)
   * - B1
     - Four associative lookups over 128 entries come to about 18,000 cells;
       the design is near 36,000 cells, not 31,000.
     - major
     - The cell count is measured at 128 and 256 pages and recorded.
     - synthesis runs r01 and r02 (cell counts at 128 and 256 pages)
   * - B2
     - 31,000 cells at 63.5 um2 give 0.75 to 1.0 mm2, so 3.6 mm x 2.4 mm is
       over 52% utilization.
     - minor
     - The outline is derived from the synthesized scan netlist's area.
     - synthesis run r01 and the outline derived from its scan netlist's cell
       area (Dundalk-IMA plan, Budgets)
   * - B3
     - ``A_DIN`` and ``A_BM`` need about 1.1 ns of hold at the slow corner
       against a 0.6 ns shortest path from the request register.
     - minor
     - Budget 1.2 ns slow and 0.5 ns fast on every SRAM input; clock the
       SRAMs early or buffer ahead of the bank port's fan-out.
     - flow run r11: the SRAM clocks lead the registers by 0.89 to 0.95 ns
       (slow) and 0.38 to 0.44 ns (fast), and sign-off hold slack is
       +0.116 ns fast and +0.354 ns slow over every endpoint
   * - B4
     - A ``ds_in_ready`` computed from ``ds_out_ready`` in the same cycle has
       1.41 ns for 3.4 mm of wire.
     - minor
     - Every ready output comes from a register; the output buffer holds 16
       bytes.
     - bench run review, case B4 (inputs flipped between clock edges); in every
       run, ready and valid are checked to change only at clock edges; bench
       run backpressure (output stalls of up to 300 cycles)
   * - R1
     - ``I = 255``, ``D = 32`` on all 32 paths fits the pool (125,984 bytes),
       but only ``D - 1`` multiples of ``I`` are accepted.
     - major
     - Fixed for every odd ``D``: the register takes ``D``, and rings over
       super-blocks of ``2I`` slots store it with ``I - 1`` bytes of
       overhead. Not fixed for an even ``D`` with an odd ``I``, which is
       refused: three placements were tried (plan, Open points).
     - model/addressing (every odd ``D`` below 80 with ``I`` below 64, both
       directions); bench runs pool (``I = 255``, ``D = 31`` on all 32 paths
       filling the pool; ``I = 255``, ``D = 32`` and the other even depths
       refused), depths and switches. Even ``D`` with odd ``I``: open,
       model/even_depth
   * - R2
     - Upstream ``I = N = 3``, ``M`` from 1 to 2 at block 10: the far end's
       bubbles are missing from the input, so the deinterleaver takes ``c9``
       as branch 1.
     - major
     - The far end sends a filler byte in every slot it leaves empty, so the
       branch count stays in step. Each arriving byte is classified by the far
       end's schedule into old, new and filler; each branch changes with the
       first byte sent at the new depth; an upstream drain takes the far
       end's drain slots.
     - bench run switches: R2 on the nearest legal case, ``I = N = 3``, ``D``
       from 5 to 11 at block 10 (``D = 4`` is even and refused), rises and
       drains through a far-end interleaver model, every codeword checked at
       ``us_out``; ``+break=filler`` (a far end without fillers) fails it;
       case N4, a second rise while the first still owes bubbles, which
       found a filler passed on the branch with no delay (fixed in the RTL);
       model runs pipeline_upstream and pipeline_upstream_wide
   * - R3
     - A downstream path drains 8,000 bytes while the other paths keep
       ``ds_in_valid`` high in every cycle: the drain never gets a slot.
     - major
     - Release 1.0 lowered the input's ready in every second cycle while a
       path drained. Since release 1.2 a drain debt lowers it in at most one
       cycle in 16, which bounds the drain (finding N4).
     - bench run review, case R3 (a path with 1,080 stored bytes drains while
       the other paths keep the input full, within the bound of the interface
       since release 1.2); protocol cases 10 and 15 in the same run; bench
       run drain_full
   * - R4
     - ``apb_rst_n`` falls just before the core samples a request: the APB
       side's address and data clear bit by bit and the core may write
       another register.
     - major
     - The crossing's address, data, direction and read data sit in
       flip-flops without reset that load only while both sides are idle.
     - bench run reset, APB resets at 18 points of a ``PCFG`` write and at 7
       points of the first write after an APB reset, each followed by a read of
       ``PCFG``, then a comparison of every register; bench run review,
       protocol case 18
   * - R5
     - Downstream ``I = 64``, ``D`` from 577 to 641: the rule "same banks per
       parity" refuses it with banks 2 and 3 empty, and a map with a new
       ``I`` can never be allocated when the old map uses both banks.
     - major
     - A rise of ``D`` only keeps the new even space out of the old odd banks
       and the reverse; a change that drains has no rule against the old
       map's banks.
     - bench run review, case R5 (``I = 64``, ``D`` from 577 to 641: refused
       masks, too few pages, then the allocation and the switch)
   * - N1
     - Odd ``I`` and odd ``Q``: a seamless switch starting in an odd slot of
       the old map (``I = 5``, ``Q = 1``, ``D`` from 3 to 13, boundary at slot
       15) frames the new map with the parities the other way round, so the
       new map's write and the old map's read of one cycle meet in one bank.
     - blocking
     - Each map carries a parity flip, the parity of its first slot in the old
       map added to the old map's own; the space of an access is the ring's
       parity plus the flip.
     - bench run switches, case N1 (the switch at slot 35 with each new part
       in a bank of the old part of the same parity, both directions; a copy
       of the design without the flip fails it); model run pipeline_chain
       and the seeded fault without the flip
   * - N2
     - The plan applied map events between stages 2 and 3, so the slot ahead
       of a switch, looking up in stage 4, would see the new table.
     - blocking
     - Text only: the RTL applies events at the end of the causing slot's
       stage 3, after the earlier slots' stage 4 lookups; the plan now says so.
     - bench runs reconfig and switches (switches with bytes of one path
       back to back)
   * - N3
     - Upstream ``I = 5``, ``D`` from 3 to 13: old bytes still arrive after
       the boundary and need the old map's write side; a saturating count
       cannot reach the old map's end; the "arrived before the boundary"
       test needs the boundary's position.
     - major
     - The old map keeps its write side upstream, a count since the boundary
       that does not saturate before its end, and the boundary's position.
     - bench run switches (upstream rise ``I = 5``, ``D`` 3 to 13, and
       drains)
   * - N4
     - A downstream drain lowers the direction's input to one byte in two
       cycles for up to 3 ms (``I = 255``, ``D = 511``), and the stated
       drain bound fails when two paths drain together.
     - major
     - Fixed in release 1.2: drain slots take the cycles in which the input
       transfers no byte, and a drain debt lowers ready only when the input
       leaves fewer than 16 such cycles in 256, then in at most one cycle in
       16 (plan, Free cycles for drains). The interface gives the bounds for
       one path and for paths draining together.
     - bench runs drain_shared (ready never low for the drain while the
       draining path's share is idle), drain_full and drain_many (two and 16
       paths, both kinds of input, each within its bound); slot model runs
       slots_window, slots_window_wide, slots_backpressure, slots_seamless
       and slots_three_paths
   * - N5
     - Even ``D`` with odd ``I`` above 1 is still refused, the R1 setting
       ``I = 255``, ``D = 32`` included.
     - major
     - Not fixed; see R1.
     - bench run pool (refusals); open
   * - N6
     - A ``BANK_DIR`` write can give a bank that holds pages of one direction
       to the other.
     - major
     - The RTL already refuses a write that moves a bank holding a page that
       is not free (code 1); the interface now states it.
     - bench run apb, case N6
   * - N7
     - After an upstream drain the read for the new configuration's first
       slot is made in the last drain slot, which reads the old map or
       nothing.
     - major
     - What a slot sends is decided when the slot itself passes stage 1,
       from its own map; the read only supplies a stored byte. The plan
       states it.
     - bench run switches (upstream drains and restarts, the first slots of
       the new configuration checked as fill bytes)
   * - N8
     - The added context may take the frozen outline well above 52%.
     - major
     - Measured: 81,724 cells and 1.759 mm2 with scan flip-flops at
       synthesis, 55.6% at the floorplan (run r19). Listed in
       signoff/pending (``utilization``); the outline is not moved.
     - flow runs r15 and r19
   * - N9
     - Upstream rise ``I = 5``, ``D`` from 3 to 13: the output has 40
       consecutive bubbles, not the 20 that the interface's downstream rule
       gives.
     - minor
     - The interface gives the upstream count,
       ``(D_new - D_old) * (I - 1)`` bubbles from ``t0 + span_old``.
     - bench run switches (the model's bubbles)
   * - N10
     - ``I = 1`` with an even ``D`` is promised but the inverse search fails
       for it.
     - minor
     - A map that stores nothing skips the search and takes any ``D`` in
       range.
     - bench run depths (``I = 1``, ``D`` = 2, 7 and 4096)
   * - N11
     - At ``I = 255`` the pool holds ``D = 31`` on all 32 paths, not the 33
       that ``(I - 1)(D - 1)/2`` would allow, and a full pool leaves no room
       for a pending map.
     - minor
     - The interface states the limits and that a full pool needs a
       ``DISCARD`` before a reconfiguration.
     - bench run pool (code 4 with the pool full); bench run depths (one
       path at ``I = 255``: ``D = 511`` fits, 517 refused with code 4)
   * - N12
     - Stale text: the 29-bit configuration with ``M``, the open points, the
       storage overhead, the page count's width.
     - minor
     - Text updated.
     - none needed
   * - A1
     - Seamless rise, ``I = 255``, ``D`` from 3583 to 4093, ``Q = 3``: in
       SWITCH the old map needs the boundary position ``a0`` (255
       downstream, 268 upstream) and a count of super-blocks since the
       boundary, and the field table gave neither a place; the old map's
       offset was not defined.
     - medium
     - No change to the RTL: ``a0`` is the new map's starting position and
       the count is the new map's ``K``; the offset is one bit, 0 or ``I``,
       since ``-I`` and ``+I`` are equal modulo ``2I``. The plan says so.
     - bench run switches (seamless rises in both directions under
       traffic, every byte compared with the model)
   * - A2
     - The area table's column of other logic did not add up to its total
       (0.237 against 0.241 mm2).
     - medium
     - The table is generated by ``make area`` from the unrounded sums.
     - ``make area``
   * - A3
     - If ``DISCARDED`` were a running total, two discards of 70,000 bytes
       would not fit in 17 bits.
     - medium
     - It holds the count of the last discard, as the interface gives it;
       the plan says so.
     - bench runs apb and random (``DISCARDED`` read after each discard and
       compared with the model)
   * - A4
     - A ``BANK_DIR`` write between the two walks of an ``ALLOC`` would
       let pages be claimed in a bank of the other direction, which the
       lookups by bank direction would then miss.
     - low
     - The register map takes no other request while a command runs; the
       plan says so.
     - protocol model: message model, invariant "a page that is not free
       lies in a bank of its owner's direction" with ``BANK_DIR`` writes
       among the commands, and its seeded fault
   * - A5
     - With a 4-bit owner, a ``RELEASE`` of downstream path 5 would free
       the pending pages of upstream path 5 as well.
     - low
     - The release compares the owner with its direction bit taken from the
       bank; the plan says so.
     - protocol model: message model, whose two paths have the same tag in
       different directions and whose releases and map events match the tag
       and the bank's direction, under "every map owns exactly its pages"
   * - A6
     - The largest ``Qs`` was given as 2039 and as 2038, and the old map's
       end and the new map's end of start-up were mixed up.
     - minor
     - Text corrected: 2038 for a map that stores, 2039 at ``D = 4096``.
     - none needed
   * - A7
     - The 20 upstream bits were called the old map's start values; they are
       the pending map's.
     - minor
     - Text corrected.
     - none needed
   * - A8
     - The 10,714 context flip-flops did not follow from the entries
       (10,448).
     - minor
     - The plan gives the 266 stage 1 output registers.
     - none needed
   * - A9
     - The release 1.0 figures named no run and did not match run r19's
       flat area.
     - minor
     - The plan names the commit and runs, and gives the flat area.
     - none needed
   * - A10
     - The Units table named "ages", which no field is called.
     - minor
     - Text corrected.
     - none needed
   * - D1
     - A command that takes an idle cycle paid no debt: under an input that
       leaves exactly one idle cycle in 16, 15 such commands during a drain
       made ready low for the drain.
     - high
     - Every control slot, a command included, pays 16 of the debt.
     - slot model run slots_window (ready never low for the debt under the
       stated input, with a command); its seeded fault
       slots_command_pays_nothing
   * - D2
     - The debt rose in cycles in which the output buffer had no room, so a
       stretch of back-pressure left it near its limit and later short
       stretches lowered ready. Under steady back-pressure the other paths
       kept 87.6% of the output, not 15 in 16.
     - high
     - The debt rises only in cycles with room, and the window, the share
       and the bounds count only those cycles.
     - slot model run slots_backpressure (ready low for the debt in at most
       one cycle with room in the share); seeded fault
       slots_debt_without_room
   * - D3
     - The plan did not say which room test a control slot uses. Read as the
       buffer's room in that cycle, the drains could take every freed entry
       and keep the input shut.
     - medium
     - A control slot uses the registered room test that sets ready; the
       plan says so and names the buffer as a reason for low ready.
     - slot model run slots_backpressure (no slot enters a full buffer);
       seeded fault slots_unregistered_room
   * - D4
     - A path at its boundary waited in turn behind draining paths, 15 to 30
       cycles with ready low in every second one.
     - medium
     - Paths at their boundary are served ahead of draining paths.
     - bench run drain_many (16 paths reach their boundaries together, low
       cycles at each boundary at most two); slot model run slots_three_paths
       and seeded fault slots_drains_first
   * - D5
     - The reason given for ``16 S >= n - T`` was wrong, and the inequality
       failed once commands took forced cycles.
     - low
     - Stated as ``16 C >= n - T`` for all control slots ``C``, over the
       cycles with room.
     - slot model runs slots_backpressure, slots_seamless and
       slots_three_paths (``SHARE * C >= n - T`` and the drain bounds); seeded
       faults slots_limit_high and slots_limit_low
   * - D6
     - "Reaches ``T``" could be read as an edge; the control slot kinds and
       "waiting paths" were used unevenly; the user's window appeared only
       in a proof.
     - low
     - Text corrected; the window is stated in the interface.
     - none needed
   * - D7
     - The plan's turn rule, that between two slots of a draining path every
       other draining path gets at most two, fails with three draining paths:
       a slot for a path at its boundary sets the pointer past that path and
       can skip a draining path.
     - medium
     - The plan gives at most three, and the bound for one path of ``k``
       follows from it, ``16 * ((3k - 2) * N_j + 3k) + T + 3``; the RTL is
       unchanged. The bench still checks the tighter ``(2k - 1)`` form.
     - slot model runs slots_three_paths and slots_four_paths (three and
       four paths; more were not checked); run slots_turns_plan reports the
       limit of two failing
   * - D8
     - A path that waits at its boundary shows WAIT until its first slot has
       passed stage 1, so the registered pick can give it up to three slots,
       two of which send nothing. The plan counted one.
     - low
     - The plan and the interface count up to three slots and 48 cycles for
       each waiting path; the RTL is unchanged.
     - slot model runs slots_wait_three_paths, slots_wait_backpressure and
       slots_wait_seamless (at most three); slots_wait_limit_two reports two
       failing; seeded fault slots_wait_shown_late
