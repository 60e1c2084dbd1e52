Dundalk-IMA protocol models
===========================

The reconfiguration protocol and the byte pipeline of Dundalk-IMA are
model-checked in Murphi. Three models cover them.
The message model (``model/ima_messages.m``) holds the commands, the path
states, the page table with its banks and ``BANK_DIR``, and the register
crossing with both resets. The pipeline model (``model/ima_pipeline.m``) runs
one direction cycle by cycle through stages 0 to 8 of Dundalk-IMA plan,
Pipeline, with every table the stages read and write. Both are small on
purpose: two paths, a few pages and codewords of one block are enough for
their requests to meet. The slot model (``model/ima_slots.m``) holds the
control slot issue and the drain debt of stage 0 (Dundalk-IMA plan, Free
cycles for drains).

Running the models
------------------

The checker is Rumur (Debian package ``rumur``). Install it once with
``apt-get install -y rumur``. The make targets install nothing and stop with a
message when ``rumur`` is missing. From the top of the repository,
``make model`` runs the first target below.

==============================  ==============================================
Command                         What it does
==============================  ==============================================
``make -C model``               runs every model configuration and fails if
                                one of them reports an error
``make -C model faults``        runs every seeded fault and fails if one of
                                them is not found
``make -C model clean``         removes the build folder
==============================  ==============================================

Each run copies the model into the build folder, sets its constants there,
generates the checker, compiles it with ``cc -O2 -mcx16 -pthread`` and runs
it. The build folder is ``build/model`` unless you set ``MODEL_BUILD`` to an
absolute path, for example
``MODEL_BUILD=/var/cache/ima-model make -C model``. The log of a run is
``NAME.log`` in the build folder and ends with the counterexample trace when
the run fails. Model runs use four threads, fault
runs one, which gives the shortest trace and the same trace every time.

The seeded faults are constants named ``FAULT_...`` at the top of each model,
all ``false`` in the checked model. To repeat one by hand, set it on a copy
and run the checker, for example for the allocation in DRAIN:

.. code-block:: sh

   mkdir -p build/model
   sed 's/^  FAULT_ALLOC_WHILE_DRAIN: false;/  FAULT_ALLOC_WHILE_DRAIN: true;/' \
       model/ima_messages.m > build/model/fault.m
   rumur --threads 1 --output build/model/fault.c build/model/fault.m
   cc -O2 -mcx16 -pthread -o build/model/fault build/model/fault.c
   build/model/fault

The script ``model/check.sh`` lists every configuration and fault with the
constants it sets, so you can copy a line from it.

Message model
-------------

The message model has two paths and a pool of four pages in two banks. A path
number is ``{direction, tag}``, and the bank is the top bit of the page
number. The constant ``DIRECTIONS`` places the paths, and ``make -C model``
checks the commands half with both values:

==================  ================================  ==========================
``DIRECTIONS``      Paths                             ``BANK_DIR`` after reset
==================  ================================  ==========================
2 (default)         path 0 downstream and path 1      bank 0 downstream and
                    upstream, with tags of no bits    bank 1 upstream, as 0xF0
                                                      does for eight banks
1                   paths 0 and 1 downstream, with    both banks downstream
                    tags 0 and 1
==================  ================================  ==========================

Every configuration has ``I = 2`` and ``Q = 1``, so a codeword is one block of
two bytes and branch 1 is the only stored branch. A path is configured OFF
(``EN = 0``), SHALLOW (``D = 3``) or DEEP (``D = 5``), so branch 1 is delayed
by one or two blocks. A map holds ``(D + 1) / 2`` bytes and pages hold two
bytes, so SHALLOW needs one page and DEEP two, and a bank of two pages holds
one DEEP map. SHALLOW to DEEP and SHALLOW to SHALLOW are seamless switches,
every other change is a drain and restart. A switch ends at the old map's end,
and the drain is the downstream one, with drain slots.

With two directions each path fills its own bank. A path with three maps
needs more pages than its bank has, and gets them only from a bank that a
``BANK_DIR`` write has given to its direction, which in turn needs the other
path to hold no page there. With one direction both paths compete for all
four pages, and two paths with three maps each can run out of them. Their
entries lie in the same banks, so the page table tells them apart by the tag
alone. A ``BANK_DIR`` write there can only give a free bank to the upstream
direction, which has no path, and so only takes pages away.

The core side contains the register commands (PCFG write, ``BANK_DIR`` write,
ALLOC, RELEASE, COMMIT, DISCARD), the path contexts with their stored byte
counts, the page table with its map events, input bytes, boundary control
slots, drain slots and the core reset. The register crossing contains the APB
front end, the four-phase request and acknowledge handshake, the core's reset
flag and its acknowledge, the busy level, the APB reset and the crossing data
in flip-flops without reset. Every synchronizer is a copy of its source signal
that can happen at any time, so a pulse that is shorter than the synchronizer
can be missed, as in the hardware. A message that its receiver does not expect
in its present state stops the run with an error.

ALLOC takes the odd-ring mask, one bit a bank. It is refused with code 3 when
the mask names a bank of the other direction, and with code 4 when the mask's
banks have too few free pages. It claims the lowest-numbered free pages of
those banks, and a map that needs no page succeeds with any mask. A
``BANK_DIR`` write is refused (code 1) when it would move a bank that holds a
page that is not free. The page table matches a lookup key or a map event as
the hardware does, by the owner's tag and the direction of the entry's bank.
The checks below use the full path number, which the model keeps in every
entry. With two directions every tag is 0, so only the one-direction run can
find a page table that ignores the tag. Such a page table passes the
two-direction run and fails the one-direction run at the lookup check, or at
"every map owns exactly its pages" when the lookup check is left out.

The product of both halves is too large to check (it had not finished after
30 minutes and 29 million states), so the model is run in two halves that
share one file. In the commands half (``CHECK_COMMANDS``) a register
access is a single step that starts only when the previous one has ended. In
the crossing half (``CHECK_CROSSING``) an access either ends at once or waits
for the pipe, and has no effect on the paths, so it runs with two directions
only. The commands half runs with both, and with every check below. Core
resets happen in both halves, APB resets only in the crossing half.

====================  ========================================================
Half                  Check
====================  ========================================================
commands              no pending map is allocated while its path waits or
                      drains
commands              no lookup matches two entries (path, parity, virtual
                      page and state)
commands              every map owns exactly its pages, each virtual page
                      once, and no other page
commands              a page that is not free lies in a bank of its owner's
                      direction
commands              a lookup in the banks of its key's direction finds
                      exactly the active and old entries that a search of
                      all entries by full path number finds
commands              a commit is outstanding exactly in WAIT and DRAIN, and
                      activates the configuration it committed
commands              an old map is freed only when it holds no byte (DISCARD
                      excepted)
commands              a drain takes at most ``(D - 1) * (I - 1)`` drain
                      slots
crossing              the core performs an access at most once, and only with
                      the data that the front end loaded
crossing              an access ending with OKAY was performed on the running
                      core
crossing              an access ending with ``apb_pslverr`` after a core reset
                      was not performed on the running core, and never is
                      later
commands (liveness)   every path can reach RUN or IDLE again
crossing (liveness)   every APB access ends, and the crossing can return to
                      idle
====================  ========================================================

Rumur's liveness properties ask that a state with the property can be reached
from every state. A reset or a DISCARD would always get there, so every state
has a calm copy in which neither can happen any more, and the properties must
hold from the calm copies as well. The checker's deadlock detection is on.

The message model leaves out the even-ring mask with its overlap and parity
checks (code 3), the RESULT codes, the drop counters, ``DISCARDED``, register
reads and the upstream drain (the upstream path drains in drain slots, as
downstream). It also leaves out more than two paths, so no run has two paths
of one direction beside a path of the other, block lengths other than 2 and
codewords of more than one block. A path number carries its direction, so the
paths are a range and not a scalarset, and the checker does not fold the two
downstream paths of the one-direction run together. That run therefore has
about twice the 468,237 states that the model had with interchangeable paths
and no banks, and is the longest message run. The two-direction run has fewer
states than either, because each direction fills only its own bank until a
``BANK_DIR`` write moves a free bank.

Pipeline model
--------------

The pipeline model is one direction, with the stages of Dundalk-IMA plan,
Pipeline. Stage 0 takes an input byte or issues a control slot, stage 1
reads, updates and writes back the path's context, stage 2 computes ring, slot
and virtual address, stage 3 looks up the page table, stage 4 holds the bank
request, stage 5 writes and reads the SRAM, stage 6 captures, stage 7 selects
the departing byte and stage 8 sends it and writes the path's prefetch
register. A map event is applied at the end of its slot's stage 2, after the
stage 3 lookups of the same cycle. The only bypass is the forward of the
prefetched byte from stage 8 to stage 7. The pipeline never stalls. The tables
are the path contexts, the page table (state, owner, parity and virtual page
of each page), two SRAM banks of four pages of four bytes, and the prefetch
registers.

The addressing is that of Dundalk-IMA plan, Interleaver addressing, computed
for any odd ``D``. A context keeps for each of its maps the framed position,
the super-block count (saturating above the largest lag), the ring pointer and
the flip bit. Every map is framed from its own first slot. Stage 1 passes the
map, its depth, framed position, pointer and flip to stage 2, which derives
the arrival position, departure position and lag of the byte from closed
forms, then the ring, the first or second member, the slot, the space (the
ring's parity plus the flip) and the virtual address. The running sums are not
modelled, because ``model/addressing/rings.py`` checks them against the same
closed forms. A read finds a real byte by the super-block count, the lag and
the map's starting position, as in the plan.

Path 0 has ``I = 3`` and switches between ``D = 5`` and ``D = 11``, the
smallest pair with the same remainder modulo ``I`` in which both maps store
bytes (``D = 1`` to ``D = 7`` has no old map). A commit to ``D = 11`` is a
seamless switch and a commit back to ``D = 5`` a drain and restart, and the
model alternates them without end. Downstream the path starts at ``D = 5``.
Upstream it starts at ``D = 11``, so that it also drains a map that started
empty. The chain run switches from ``D = 5`` to ``D = 5`` again and again,
which is the only run in which an old map can have a flip of 1. The wide run
switches upstream between ``D = 7`` and ``D = 13``, where a new byte is
written in the cycle that reads the old map for the next slot (see below).
Path 1 has ``I = 2`` and ``D = 3``. The pair runs have ``I = 4`` and
``D = 5``, where ring 3 has its first member at the later arrival position
(``a = 5``). In every cycle the input brings a byte of path 0, a byte of
path 1 or nothing, and downstream a cycle without a byte issues a drain or
boundary slot when path 0 needs one.

Upstream, the bytes of path 0 come from a far-end interleaver inside the
model. It delays byte ``n`` of its input by ``(D - 1) * (n mod I)`` slots,
switches and drains at the same codeword boundary as the path, and sends a
filler byte in every slot in which neither depth has a byte for its branch.
Its drain lasts ``span_old`` slots, in which its source is stopped, and it
then restarts empty. The far end counts the watched byte down to the slot in
which it sends it and to the slot ``span`` later in which the path must send
it, so the due slot does not depend on the pipeline's rules. A slot of path 0
is one input byte, and the path takes every byte, fillers included.

A byte is the identity of its input slot. To keep the state space finite the
model follows one byte at a time: any input byte of path 0 (upstream, any
byte of the far end's input) can be chosen as the watched byte, and all other
bytes are alike. Because the choice is free, a byte that is lost, repeated,
sent early or sent late is the watched byte in some run, and the checks below
find it there.

====================  ========================================================
Check                 Meaning
====================  ========================================================
data                  the watched byte leaves exactly in its due slot and in
                      no other slot, no filler byte leaves, and the fill
                      byte is sent exactly where the due byte would precede
                      the path's start (a downstream drain slot sends a
                      bubble there)
order                 a branch sends its bytes in the order they were
                      written, never more bytes than it holds
ownership             the read and the write of one stage 5 never meet in
                      one bank
lookups               each lookup matches exactly one page-table entry, and
                      no read hits an SRAM location that its map never wrote
byte counts           no byte leaves a map whose count is zero, an old map is
                      freed only when empty, and a drain ends within
                      ``(D - 1) * (I - 1)`` slots
no deadlock           path 0 can always return to RUN (liveness, in the
                      progress run)
====================  ========================================================

The due slot downstream, the branch of every slot for the order check and
the slots that must carry fill are derived from the slot count since the
path's start alone, not from the context.

The pipeline model leaves out the output buffer and its back-pressure, the
input ready (including the low ready in every second cycle while a path
drains), the other direction, DISCARD, the commit in IDLE and the
allocator's bank masks. A commit is taken only while stages 1 to 5 hold no
slot of path 0, which stands for the allocator's walk, so a commit merged into
the stage 1 write-back of the same path is not checked. Upstream the commit
also waits for stage 0 to hold no byte of path 0 and for the far end to be in
RUN, so that both count the same boundary. In the two-path run path 1 has at
most one slot in flight. Path 1 bytes meet a reconfiguring path 0 in no run,
``I = 4`` runs without reconfiguration, and the liveness property and the
two-path run have no watched byte, because each is too large otherwise. The
downstream run with the watched byte and liveness took 9.6 million states and
6 min 20 s, and the two-path run with the watched byte had not finished after
6 minutes and 22 million states. The two-path run still checks fill bytes,
ownership, lookups and byte counts, and the forward across paths is found by
its seeded fault. With ``I = 3`` and ``D = 5`` or ``11`` a new upstream byte
arrives only on far-end branch 0, and the next slot then has no delay, so no
new-map write is followed by an old-map read. The wide run reaches that case,
and only there does the upstream flip meet the bank rule. The chain run is
downstream only, and no downstream run drains a map that started empty, so a
downstream drain slot whose due byte precedes the path's start is not
reached.

Slot model
----------

The slot model (``model/ima_slots.m``) is the control slot issue of stage 0
in the downstream direction, cycle by cycle as the RTL does it: the
registered room test (``credit``), the input's ready with its three reasons,
the drain debt, the command handshake, and the registered service pick with
its pointer. Path contexts are reduced to what stage 0 sees (IDLE, RUN,
WAIT with the boundary flag, DRAIN with the drain slots still needed), and
stage 1 applies each slot one cycle after it is issued, so a new state shows
two cycles after the slot that causes it, as in the RTL.

In every cycle the source offers no byte, a byte of a path outside the model
or of a running or draining path (taken, and dropped for a draining path), or
the byte of a waiting path that ends its codeword or applies its boundary.
Commands arrive at any time, for a path outside the model or as the one
commit of each modelled path, optionally at its boundary. Each path needs
``DRAIN_p`` drain slots after its boundary (0 for a seamless switch). With
``BACKPRESSURE`` the output buffer is a flag that a slot entering a buffer
with room may set and a slot leaving a full buffer clears, which covers every
sequence of the real count of 16.

The scaling keeps the rule and shrinks the numbers. The share is
``1 / SHARE`` (``SHARE`` stands for 16), the window is ``WINDOW`` cycles with
room (for 256), and the limit is ``T = WINDOW - WINDOW / SHARE + 1`` (for
241). The path ring has ``PATHS`` entries (for 16). The runs use
``SHARE = 4`` with ``WINDOW = 8`` (``T = 7``) or ``WINDOW = 16``
(``T = 13``).

=========================================  =====================================================
Check                                      Meaning
=========================================  =====================================================
ready is low for the debt under the        the debt never reaches ``T`` while every
window input                               ``WINDOW`` consecutive cycles with room hold at least
                                           ``WINDOW / SHARE`` without an input transfer
                                           (``INPUT_WINDOW``)
two cycles with room of SHARE              under any input, ready is low for the debt in at most
                                           one of ``SHARE`` consecutive cycles with room
SHARE * C >= n - T                         over the ``n`` cycles with room since the debt
                                           started, and the debt is at least ``n - SHARE * C``
drain bound for all paths, for one path    the watched path takes its last drain slot within
                                           ``SHARE * (N_1 + ... + N_k + 3k + X) + T + 3`` and
                                           ``SHARE * ((2k - 1) * N_j + 3k + X) + T + 3`` cycles
                                           with room after its boundary slot, where ``X`` counts
                                           the commands and the paths served at their boundary
                                           meanwhile
turn rule                                  between two slots of a draining path every other
                                           draining path gets at most ``TURN_LIMIT`` (2 in the
                                           plan)
a drain slot goes ahead of a path at its   while a path waits at its boundary, at most one slot
boundary                                   (the pick already registered) goes to a path that was
                                           not waiting in the cycle before
a path at its boundary takes at most       from the cycle a path waits at its boundary, it gets
WAIT_SLOT_LIMIT control slots              at most ``WAIT_SLOT_LIMIT`` control slots (3 in the
                                           plan), counting every slot picked while it waited,
                                           also those that reach it after its boundary
a slot enters a full output buffer         control slots use the registered room test
=========================================  =====================================================

The model checks one watched path at a time for the bounds and the turn rule,
and the start state chooses it, so every path is checked. The count
``n - SHARE * C`` restarts from zero whenever it would fall below zero, which
checks every later start as well.

==========================  ========================================================  ===========  ======
Run                         Configuration                                             States       Time
==========================  ========================================================  ===========  ======
slots_window                window input, ``WINDOW = 8``, paths draining 2 and 2      590,096      28 s
                            slots, one command, back-pressure
slots_window_wide           window input, ``WINDOW = 16`` (``T = 13``), one path      439,054      4 s
                            draining 2 slots, two commands
slots_backpressure          any input, back-pressure, paths draining 2 and 2          1,317,258    52 s
                            slots, one command, bounds and turn rule
slots_seamless              three paths draining 3 and 2 slots and switching          2,625,006    51 s
                            seamlessly, no back-pressure, bounds
slots_three_paths           three paths draining 2, 1 and 1 slots, bounds, turn       1,329,058    25 s
                            rule with ``TURN_LIMIT = 3``
slots_four_paths            four paths draining 2, 1, 1 and 1 slots, bounds, turn     63,115,281   1,301 s
                            rule with ``TURN_LIMIT = 3`` (8 GB address space)
slots_turns_plan            as slots_three_paths with the plan's turn rule            miss         2 s
                            (``TURN_LIMIT = 2``), must report it
slots_turns_plan_four       as slots_four_paths with the plan's turn rule             miss         18 s
                            (``TURN_LIMIT = 2``), must report it
slots_wait_three_paths      as slots_three_paths, slot count of a waiting path with   226,917      5 s
                            ``WAIT_SLOT_LIMIT = 3``, no bounds or turn rule
slots_wait_backpressure     as slots_backpressure, slot count with                    159,004      6 s
                            ``WAIT_SLOT_LIMIT = 3``, no bounds or turn rule
slots_wait_seamless         as slots_seamless, slot count with                        294,394      7 s
                            ``WAIT_SLOT_LIMIT = 3``, no bounds
slots_wait_limit_two        as slots_wait_three_paths with ``WAIT_SLOT_LIMIT = 2``,   miss         0 s
                            must report it
==========================  ========================================================  ===========  ======

The slot runs were timed with four threads, in the same run as the
Results below.

The run ``slots_turns_plan`` must report that a turn limit of two fails, and
it fails the target when it stops doing so. The plan first gave that limit.
It holds with two draining paths and fails with three. A slot for a path at
its boundary sets the pointer to that path's index plus one, which can skip
a draining path, so that path waits while another draining path gets three
slots. In the shortest case path 1 starts to drain with its own byte at its
boundary and path 0 with a service slot, and then path 2 reaches its
boundary. Path 0 takes a drain slot, path 2 takes two slots and sets the
pointer to 0, past path 1, and path 0 takes two more, all before path 1 has
had a slot. The plan now gives a limit of three, which
``slots_three_paths`` checks with three paths and ``slots_four_paths`` with
four, and derives the bound for one of ``k`` paths from it. With four paths
the limit of two fails as well, and ``slots_turns_plan_four`` must report
it. More than four draining paths were not checked. The model's bound checks passed in every run.

The drain bounds still hold with the waiting-path term removed
(``WAIT_COST = 0``) in the ``slots_seamless`` configuration, because their
``3k`` term leaves room for a few more slots. They cannot tell whether a path
at its boundary costs one control slot or three, so the model counts those
slots directly. A path at its boundary shows WAIT until its first slot has
passed stage 1, so the registered pick can name it in the next two free
cycles as well. The count takes every slot picked while the path waited,
also those that reach it after its boundary has been applied. A seamless
path sends nothing in them, and a draining path takes them as drain slots.

The count never exceeds three, in the ``slots_wait`` runs and in every other
slot run, where ``WAIT_SLOT_LIMIT`` keeps its value of 3. A limit of two
fails, and ``slots_wait_limit_two`` must report it. In the shortest case
path 0 is committed at its boundary while no other path needs a slot, and
the three cycles after its WAIT state shows are free and have room. The
first slot applies the boundary at stage 1, and the picks for the second and
third were registered while the path still showed WAIT. The plan's count of
up to three slots, two of which send nothing, is therefore exact, and so are
the 48 cycles of the drains that a waiting path costs at full size.

The seeded faults are run by ``make -C model faults``:

==============================  ===================================  ================================================
Run                             Fault                                Found by
==============================  ===================================  ================================================
slots_command_pays_nothing      a command pays no debt (review D1)   ready low for the debt under the window input
slots_debt_without_room         debt rises without room (D2)         two cycles with room of ``SHARE``
slots_unregistered_room         room test of this cycle (D3)         a slot enters a full output buffer
slots_limit_high                limit ``T + 1``                      ``SHARE * C >= n - T``
slots_limit_low                 limit ``T - 1``                      ready low for the debt under the window input
slots_short_payment             payment of ``SHARE - 2``             ready low for the debt under the window input
slots_debt_kept                 debt kept when the drain ends        ready low for the debt under the window input
slots_drains_first              drains picked with waiting paths     a drain slot goes ahead of a path at its
                                (D4)                                 boundary
slots_pointer_fixed             pointer stays at path 0              turn rule
slots_wait_shown_late           the pick sees WAIT one cycle longer  a path at its boundary takes at most
                                (D8)                                 ``WAIT_SLOT_LIMIT`` control slots
==============================  ===================================  ================================================

The slot model leaves out the bytes and their content, the pipeline behind
stage 0, the literal RTL (the rule is written again from it, not taken from
it), the upstream direction, discards, and paths that commit more than once.
A byte of a running path never brings it to its boundary. Instead the commit
says whether the path is already at its boundary. The room flag allows more
sequences than a buffer of 16 entries, so a pass covers the real buffer, but
a failure would need checking without back-pressure.

Results
-------

The runs below are what ``make -C model`` checks. Times are wall-clock times
of the checker alone with four threads, on a shared 15-core machine. They add
up to 12 min 13 s, and the whole target, with generation and compilation,
took 15 min 39 s. With the slot model's runs added it took 19 min 38 s, and
with ``slots_four_paths`` and ``slots_turns_plan_four`` 36 minutes, on another
machine of 15 cores, which also gave those two runs' times in the table.

==========================  ================================================  ===========  ======
Run                         Configuration                                     States       Time
==========================  ================================================  ===========  ======
messages_commands           commands half, a path of each direction, four     306,633      38 s
                            pages in two banks
messages_same_direction     as messages_commands, both paths downstream       962,737      126 s
                            (``DIRECTIONS = 1``), sharing both banks
messages_crossing           crossing half                                     8,627        1 s
pipeline_reconfigure        downstream, path 0 alone, ``I = 3``, D 5 and 11   10,002,176   109 s
pipeline_progress           as above, with liveness, no watched byte          917,378      28 s
pipeline_chain              as pipeline_reconfigure, D 5 to 5 at every        4,504,547    50 s
                            commit
pipeline_upstream           as pipeline_reconfigure, upstream, with the far   14,064,601   169 s
                            end, starting at ``D = 11``
pipeline_upstream_wide      as pipeline_upstream, D 7 and 13, starting at     14,008,821   160 s
                            ``D = 7``
pipeline_two_paths          downstream, paths 0 and 1, no reconfiguration,    3,453,184    44 s
                            at most one path 1 slot in flight, no watched
                            byte
pipeline_pairs              downstream, path 0 alone, ``I = 4``, ``D = 5``    263,528      4 s
pipeline_pairs_upstream     as above, upstream                                331,112      4 s
==========================  ================================================  ===========  ======

Every run passes with the decisions below. ``make -C model faults`` reports
the expected error in all 39 fault runs of the message, pipeline and slot
models (12 min 37 s with one thread, including generation and
compilation).

Decisions
---------

These rules are left open by the documents, or had to change for the models
to pass. Each is a proposal for the specification.

A flip of 1 needs a boundary in an odd slot of the old map, and so an odd
codeword length ``Q * I``. With an odd ``I`` both spaces hold ``(I - 1) / 2``
rings, so ALLOC can size the even and odd parts without knowing the flip,
which is set only at the boundary.

The new map of an upstream switch must keep the switch's rules until its end
of start-up, not drop them at the old map's end. Between the two, the far end
still sends filler bytes, some on the branch with no delay, and the new map
has no byte due. Without the rules, the path would pass those fillers to the
output and read new-map slots that were never written. The plan keeps the
classification in the new map after the switch ends at the old map's end;
the model frees the old map at its end and stays in SWITCH, with the new
map's rules, until the end of start-up. The bytes sent are the same; only
the state that ``STATUS`` would show differs, and the model has no
``STATUS``.

Upstream the old map keeps its write side as well as its read side, because
old bytes keep arriving until the old map's end. For the test "arrived before
``t0``" the model records the old map's framed position at the boundary,
counts its super-blocks since then, and compares the lag and arrival position
of the due byte with them, like the real-byte test.

The commit is applied by the first slot of the path that finds it in WAIT at
branch 0. That is either the path's next byte, which then goes into the new
map (downstream, dropped when the path drains) or is classified by the far
end's schedule (upstream), or a boundary slot issued in a cycle without an
input byte. Control slots are issued from the context as it stood before the
cycle's write-back, so a drain or boundary slot can reach stage 1 after its
path has moved on. Stage 1 then drops it.

The byte prefetched for the first slot after a boundary is the same under
both kinds of change, because every byte due there arrived before the
boundary and lies in the old map with the old pointer, or has no delay. The last slot of the
old codeword therefore needs no knowledge of the commit, and its lookup uses
the state ACTIVE because the map event has not yet been applied. When a drain
ends, the slot that ends it prefetches for the first slot of the new
configuration.

A downstream drain ends with the slot that sends the last stored byte, and a
drain of an empty map with its first drain slot, which sends nothing. A drain
slot sends nothing at a position with no delay. An upstream drain ends after
exactly ``span_old`` slots.

Map events are applied at the end of the causing slot's stage 2. At the end
of stage 1 the slot just ahead looks up the new map, and at the end of stage 3
the causing slot's own lookups miss. Both were seeded and found.

The register side clears its "pending map allocated" flag when a commit is
taken. A DISCARD taken in WAIT or DRAIN sets it again, because the committed
map stays as the pending map. ``STATUS`` bit 3 is that flag or the states WAIT
and DRAIN. ALLOC is refused in WAIT and DRAIN by the state alone, since the
flag is clear there.

A write to ``PCFG`` is refused (code 1) while the path has a pending map,
allocated or committed. Otherwise a DISCARD in WAIT leaves a pending map that
does not fit ``PCFG``.

A DISCARD is checked against the path state again when its control slot
reaches stage 1. When the drain has ended in the meantime, it discards the new
configuration. It is refused only in IDLE.

The register crossing needs four rules that the plan does not state. The
synchronizer that brings the core's reset flag into the ``apb_clk`` domain is
set asynchronously by ``rst_n``, so the front end knows of a core reset at
once and only the release passes through the synchronizer. The core clears its
flag only when it sees the front end's reset acknowledge high and the request
low, and it takes requests only while the flag is clear. The front end gives
the flag priority over the acknowledge, answers every access with
``apb_pslverr`` while it sees the flag, and holds the request low until the
flag has fallen. After an APB reset the front end waits a fixed number of
``apb_clk`` cycles, long enough for every synchronizer in both directions to
pass its new value, and then until a synchronized core busy level reads low,
before it loads the crossing data for the next access. At the planned clocks
six ``apb_clk`` cycles cover two ``clk`` cycles of request synchronizer, the
cycle in which the core takes a request and three ``apb_clk`` cycles of busy
synchronizer. The model stands for this wait by a step that is enabled only
once those synchronizers agree with their sources. The core side ignores
a reset acknowledge while its flag is clear, which happens when an APB reset
falls into the flag handshake.

Counterexamples
---------------

Each seeded fault below is a case for the testbench. The pipeline cases give
the input bytes of one path in the order they are accepted (``b0``, ``b1``,
and so on from the path's start), in consecutive cycles unless a gap is
named. The check that fires is given in parentheses.

Pipeline model:

``FAULT_PREFETCH_AT_STAGE_1`` (data, review O1)
    ``I = 4``, ``D = 5`` downstream, ``b0`` to ``b5`` at full rate from the
    start. The slot of ``b5`` must carry ``b1``. Read at stage 1, the prefetch
    register still holds fill, because ``b4`` has not yet fetched ``b1``.

``FAULT_NO_FORWARD`` (data)
    ``I = 3``, ``D = 5``, ``b0`` to ``b5`` at full rate. The slot of ``b5``
    must carry ``b1``, which ``b4`` fetched one cycle earlier. The same case
    shows the order check when the data checks are off.

``FAULT_FORWARD_ANY_PATH`` (data)
    ``b0`` to ``b4`` of path 0 (``I = 3``, ``D = 5``), one byte of path 1
    (``I = 2``, ``D = 3``), then ``b5``. The slot of ``b5`` must carry
    ``b1``, not the fill fetched by the path 1 byte.

``EVENT_STAGE = 1`` (lookup finds no entry)
    ``I = 3``, ``D = 5`` downstream: ``b0``, a commit to ``D = 11`` with
    ``b1``, ``b2`` to ``b7`` at full rate, five idle cycles, ``b8``, then
    ``b9`` with a commit back to ``D = 5``. With the event one stage early, the slot just
    ahead of the causing slot looks up a state that its pages have left.

``EVENT_STAGE = 3`` (lookup finds no entry)
    ``b0`` to ``b6``, five idle cycles, ``b7``, a seamless commit with
    ``b8``, then ``b9``. The first slot of the new codeword writes the new
    map and reads the old one, and both lookups miss until the event is
    applied.

``FAULT_NEW_MAP_SWAPS_BANKS`` (ownership)
    ``b0``, five idle cycles, ``b1``, and ``b2`` with a seamless commit, then
    ``b3`` and ``b4``. The new map's even space is in the bank of the old odd
    space and its odd space in the bank of the old even space, and ``b4``
    writes the new even space and reads the old odd space in one bank. ALLOC
    must refuse such masks with code 3.

``FAULT_NO_PARITY_FLIP`` (ownership)
    The same bytes with the masks that ALLOC accepts. The boundary is slot 3
    of the old map, so the new map has a flip of 1. Without it, ``b4``
    writes ring 1 of the new map into the odd space while the old odd space
    is read for slot 5. Upstream the case needs ``D = 7`` to ``D = 13``:
    ``b0``, six idle cycles, ``b1`` with the commit, then ``b2`` to ``b6``.
    ``b6`` goes into the new map's even space in the cycle that reads the
    old even space for slot 7.

``FAULT_FLIP_NOT_ACCUMULATED`` (ownership)
    ``D = 5`` to ``D = 5`` twice: ``b0``, five idle cycles, ``b1``, ``b2``
    with a commit, ``b3`` to ``b10`` at full rate, five idle cycles, ``b11``,
    ``b12`` with a commit, then ``b13``. Both boundaries are odd slots of
    their old maps (3 and 9), so the third map has a flip of 0. Taken from
    the boundary slot alone it is 1, and ``b13`` writes the space that the
    second map reads in the same cycle.

``FAULT_RING_ROLE_BY_ARRIVAL`` (data)
    ``I = 4``, ``D = 5`` downstream, ``b0`` to ``b15`` at full rate with
    ``b13`` watched. ``b13`` arrives at position 5 of ring 3, where it is the
    first member although it arrives after its partner at position 3. Taken
    as the second member by its arrival, it is sent in a slot that is not its
    own.

``FAULT_NO_BUBBLES`` (byte count)
    ``I = 3``, ``D = 5``, a seamless commit with ``b1``, then ``b2`` to
    ``b5``. A slot whose old byte arrived after the boundary and whose new
    byte is not yet due must be a bubble, not a read of the old map.

``FAULT_SWITCHED_MAP_SENDS_FILL`` (data)
    As above for nine bytes. After the switch ends at the old map's end, a
    slot of the new map that has no real byte must still be a bubble, not
    0x00.

``FAULT_NO_DRAIN_SLOTS`` (liveness)
    A drain must end within ``2 * (D - 1) * (I - 1)`` cycles plus the
    pipeline depth while the input is busy.

``FAULT_FILLER_INTO_NEW_MAP`` (order)
    ``I = 3``, ``D = 5`` upstream, a commit to ``D = 11`` at the start, then
    22 bytes at full rate from the far end, whose input byte ``b1`` is
    watched. The fillers of the switch are written into the new map and
    counted, so the watched byte leaves with fillers of its branch still
    queued ahead of it. The testbench sees this as a byte count that never
    returns to zero and as old pages that are never freed after the next
    drain.

``FAULT_SWITCH_ENDS_WITH_OLD_MAP`` (read of a location never written)
    Upstream, a commit to ``D = 11`` at the start and 12 bytes at full rate.
    The switch's rules end at the old map's end (slot 11), and
    slot 11 reads the new map, which holds no byte before its end of start-up
    (slot 23).

``FAULT_UPSTREAM_DRAIN_BUBBLES`` (data)
    Upstream, the path started at ``D = 11``, a commit to ``D = 5`` with
    ``b0``, then ``b1`` and ``b2``. The drain starts at slot 0, and the due
    byte of the slot of ``b2`` came before the map started empty, so that
    slot must carry the fill byte, as in RUN, not a bubble.

Message model:

``FAULT_ALLOC_WHILE_DRAIN`` (no pending map while draining, review L2)
    Run a path, commit ``EN = 0``, hold the source at the boundary and issue
    ALLOC while ``STATUS`` shows DRAIN. It must end with code 1 and leave
    ``FREE_LO`` and ``FREE_HI`` unchanged.

``FAULT_CONFIG_WRITE_WHILE_COMMITTED`` (every map owns exactly its pages)
    ALLOC and COMMIT a map on a running path, write ``PCFG`` with ``EN = 0``
    in WAIT, then DISCARD. The write must be refused.

``FAULT_SWITCH_KEEPS_ACTIVE`` (no lookup matches two entries)
    After any seamless switch the old map's entries must have left the state
    ACTIVE. The testbench sees this only through the data.

``FAULT_RESTART_BEFORE_EMPTY`` (old map freed with bytes)
    A drain must send every stored byte before the path restarts.

``FAULT_NO_DRAIN_SLOTS`` (deadlock)
    As for the pipeline model.

``FAULT_MOVE_BANK_IN_USE`` (page in a bank of its owner's direction)
    Write ``PCFG`` of a downstream path and ALLOC it with the odd-ring mask
    of bank 0, then write ``BANK_DIR`` with bank 0 upstream (0xF1). The
    write must end with code 1 and path field 0, and ``BANK_DIR`` must still
    read 0xF0. With ``CHECK_PAGE_OWNERS = false`` the lookup check finds the
    same fault once the map is active: COMMIT the path from IDLE before the
    write, and its lookups then miss its own entries, while an upstream path
    with the same tag would match them.

``FAULT_TAKE_REQUEST_AFTER_RESET`` (performed after ``apb_pslverr``, review L3)
    A PCFG write waits for the core, and a short ``rst_n`` pulse follows. The
    access must end with ``apb_pslverr`` and ``PCFG`` must read 0
    afterwards. With the fault the core takes the old request once it has
    cleared its flag.

``FAULT_FLAG_SYNCHRONIZED_ONLY`` (OKAY on a cleared core, review L3)
    A PCFG write has completed in the core and its acknowledge is crossing
    when ``rst_n`` pulses. The access must end with ``apb_pslverr``.

``FAULT_NO_SETTLE_AFTER_APB_RESET`` (unexpected acknowledge)
    ``apb_rst_n`` pulses after the core has seen a write request. An access
    in the first APB cycle after the reset must get its own response (write,
    then read back), not the acknowledge of the abandoned write.

``FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE`` (liveness)
    Two ``rst_n`` pulses, the second within the flag handshake of the first.
    Accesses must end with OKAY again afterwards.
