Dundalk-IMA protocol models
===========================

The reconfiguration protocol and the byte pipeline of Dundalk-IMA are
model-checked in Murphi. Two models cover them.
The message model (``model/ima_messages.m``) holds the commands, the path
states, the page table and the register crossing with both resets. The
pipeline model (``model/ima_pipeline.m``) runs one direction cycle by cycle
through stages 0 to 8 of Dundalk-IMA plan, Pipeline, with every table the
stages read and write. Both are small on purpose: two paths, a few pages and
codewords of one block are enough for their requests to meet.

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
``make -C model clean``         removes ``build/model``
==============================  ==============================================

Each run copies the model into ``build/model``, sets its constants there,
generates the checker, compiles it with ``cc -O2 -mcx16 -pthread`` and runs
it. The log of a run is ``build/model/NAME.log`` and ends with the
counterexample trace when the run fails. Model runs use four threads, fault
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

The message model has two paths of one direction and a pool of four pages.
Every configuration has ``I = 2`` and ``Q = 1``, so a codeword is one block of
two bytes and branch 1 is the only stored branch. A path is configured OFF
(``EN = 0``), SHALLOW (``M = 1``) or DEEP (``M = 2``). Pages hold two bytes,
so SHALLOW needs one page and DEEP two, and two paths with three maps each can
run out of pages. SHALLOW to DEEP and SHALLOW to SHALLOW are seamless
switches, every other change is a drain and restart.

The core side contains the register commands (PCFG write, ALLOC, RELEASE,
COMMIT, DISCARD), the path contexts with their stored byte counts, the page
table with its map events, input bytes, boundary control slots, drain slots
and the core reset. The register crossing contains the APB front end, the
four-phase request and acknowledge handshake, the core's reset flag and its
acknowledge, the busy level, the APB reset and the crossing data in flip-flops
without reset. Every synchronizer is a copy of its source signal that can
happen at any time, so a pulse that is shorter than the synchronizer can be
missed, as in the hardware. A message that its receiver does not expect in its
present state stops the run with an error.

The product of both halves is too large to check (it had not finished after
30 minutes and 29 million states), so the model is run in two halves that
share one file. In the commands half (``CHECK_COMMANDS``) a register
access is a single step that starts only when the previous one has ended. In
the crossing half (``CHECK_CROSSING``) an access either ends at once or waits
for the pipe, and has no effect on the paths. Core resets happen in both
halves, APB resets only in the crossing half.

====================  ========================================================
Half                  Check
====================  ========================================================
commands              no pending map is allocated while its path waits or
                      drains
commands              no lookup matches two entries (path, parity, virtual
                      page and state)
commands              every map owns exactly its pages, each virtual page
                      once, and no other page
commands              a commit is outstanding exactly in WAIT and DRAIN, and
                      activates the configuration it committed
commands              an old map is freed only when it holds no byte (DISCARD
                      excepted)
commands              a drain takes at most ``I * M * (I - 1)`` drain slots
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

The message model leaves out the bank masks and their checks (code 3), the
RESULT codes, the drop counters, ``DISCARDED``, register reads, more than two
paths, block lengths other than 2 and codewords of more than one block.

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
registers. The ring slots, spaces and virtual addresses are those of
Dundalk-IMA plan, Interleaver addressing, computed for any ``I`` and ``M``.

Path 0 has ``I = 3`` and switches between ``M = 1`` and ``M = 2``. A commit to
``M = 2`` is a seamless switch and a commit back to ``M = 1`` a drain and
restart, and the model alternates them without end. Path 1 has ``I = 2`` and
``M = 1``. In every cycle the input brings a byte of path 0, a byte of path 1
or nothing, and a cycle without a byte issues a drain or boundary slot when
path 0 needs one.

A byte is the identity of its input slot. To keep the state space finite the
model follows one byte at a time: any input byte of path 0 can be chosen as
the watched byte, and all other bytes are alike. Because the choice is free,
a byte that is lost, repeated, sent early or sent late is the watched byte in
some run, and the checks below find it there.

====================  ========================================================
Check                 Meaning
====================  ========================================================
data                  the watched byte leaves exactly in its due slot and in
                      no other slot, and a fill byte is sent only where the
                      due byte would precede the path's start
order                 a branch sends its bytes in the order they were
                      written, never more bytes than it holds
ownership             the read and the write of one stage 5 never meet in
                      one bank
lookups               each lookup matches exactly one page-table entry, and
                      no read hits an SRAM location that its map never wrote
byte counts           no byte leaves a map whose count is zero, an old map is
                      freed only when empty, and a drain ends within
                      ``I * M * (I - 1)`` drain slots
no deadlock           path 0 can always return to RUN (liveness, in the
                      reconfiguration run)
====================  ========================================================

The pipeline model leaves out the output buffer and its back-pressure, the
input ready (including the low ready in every second cycle while a path
drains), the other direction, DISCARD, the commit in IDLE and the
allocator's bank masks. A commit is taken only while stages 1 to 5 hold no
slot of path 0, which stands for the allocator's walk, so a commit merged into
the stage 1 write-back of the same path is not checked. In the two-path run
path 1 has at most one slot in flight. Path 1 bytes meet a reconfiguring
path 0 in no run, and ``I = 4`` runs without reconfiguration, because both
are too large. The first had not finished after 10 minutes and
69 million states, the second takes about 19 million states and three
minutes for ``I = 4`` alone.

Results
-------

The runs below are what ``make -C model`` checks. Times are wall-clock times
of the checker alone with four threads, on a shared 15-core machine. The
whole target took 5 min 42 s including generation and compilation.

==========================  ================================================  ===========  ======
Run                         Configuration                                     States       Time
==========================  ================================================  ===========  ======
messages_commands           two paths, four pages, commands half              485,181      40 s
messages_crossing           crossing half                                     8,627        < 1 s
pipeline_reconfigure        downstream, path 0 alone, ``I = 3``, M 1 and 2,   2,863,564    59 s
                            with liveness
pipeline_upstream           as above, upstream, without liveness              2,694,476    21 s
pipeline_two_paths          downstream, paths 0 and 1, no reconfiguration,    10,479,904   122 s
                            at most one path 1 slot in flight
pipeline_pairs              downstream, path 0 alone, ``I = 4``, ``M = 1``    500,840      5 s
pipeline_pairs_upstream     as above, upstream                                512,440      7 s
==========================  ================================================  ===========  ======

Every run passes with the decisions below. ``make -C model faults`` reports
the expected error in all 21 fault runs (7 min 24 s with one thread).

Decisions
---------

These rules are left open by the documents, or had to change for the models
to pass. Each is a proposal for the specification.

The model ends a seamless switch at the first block with
``sw = M_new * (I - 1)``. Ended at ``M_old * (I - 1)`` with nothing more, a
slot of branch ``s`` between ``M_old * (I - 1)`` and ``M_new * s`` would find
the path in RUN and send a fill byte from the young new map where a bubble is
due. The specification keeps the earlier end, which frees the old pages as
soon as they are empty, and marks a map that a switch started so that it
sends bubbles, not fill bytes, until its age reaches each branch's delay. Both
give the same output slots.

The commit is applied by the first slot of the path that finds it in WAIT at
branch 0. That is either the path's next byte, which then goes into the new
map or is dropped when the path drains, or a boundary slot issued in a cycle
without an input byte. Control slots are issued from the context as it stood
before the cycle's write-back, so a drain or boundary slot can reach stage 1
after its path has moved on. Stage 1 then drops it.

The byte prefetched for the first slot after a boundary is the same under
both kinds of change, because at ``sw = 0`` both read the old map with the old
pointers. The last slot of the old codeword therefore needs no knowledge of
the commit, and its lookup uses the state ACTIVE because the map event has not
yet been applied. When a drain ends, the slot that ends it prefetches for
branch 0 of block 0 of the new configuration.

A drain ends with the slot that sends the last stored byte. A drain of an
empty map ends with its first drain slot, which sends nothing. A drain slot
sends nothing at a branch with ``s = 0``. Where the old map was younger than
the branch's delay the model sends a fill byte, as a seamless switch would;
the specification makes that slot a bubble, since a drain sends stored bytes
only. The data and order checks do not depend on that choice.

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
    start. The slot of ``b5`` (block 1, branch 1) must carry ``b1``. Read at
    stage 1, the prefetch register still holds fill, because ``b4`` has not
    yet fetched ``b1``.

``FAULT_NO_FORWARD`` (data)
    ``I = 3``, ``D = 4``, ``b0`` to ``b4`` at full rate. The slot of ``b4``
    must carry ``b1``, which ``b3`` fetched one cycle earlier. The same case
    shows the order check when the data checks are off.

``FAULT_FORWARD_ANY_PATH`` (data)
    ``b0`` to ``b3`` of path 0 (``I = 3``, ``D = 4``), one byte of path 1
    (``I = 2``, ``D = 3``), then ``b4``. The slot of ``b4`` must carry
    ``b1``, not the fill fetched by the path 1 byte.

``EVENT_STAGE = 1`` (read of a location never written)
    ``I = 3``, ``D = 4``: ``b0``, five idle cycles, ``b1`` and ``b2``, a
    seamless commit to ``D = 7``, then ``b3`` to ``b7`` at full rate. ``b2``
    must leave in the slot of ``b8`` on the old schedule. With the event one
    stage early, the write of ``b2`` goes to the new map.

``EVENT_STAGE = 3`` (lookup finds no entry)
    As above up to ``b3``. The slot of ``b4`` must carry ``b1`` from the old
    map, which ``b3`` fetches just after it has crossed the boundary.

``FAULT_NEW_MAP_SWAPS_BANKS`` (ownership)
    As above, with the new map's even space in the bank of the old odd space
    and its odd space in the bank of the old even space. ``b4`` writes the
    new odd ring and reads the old even ring in one bank. ALLOC must refuse
    such masks with code 3.

``FAULT_PAIR_ROLES_AS_DOWNSTREAM`` (data)
    ``I = 4``, ``D = 5`` upstream, ``b0`` to ``b6``. The slot of ``b6`` must
    carry ``b2``. With the downstream pair roles it carries ``b4``, ten slots
    early.

``FAULT_NO_BUBBLES`` (byte count)
    ``I = 3``, ``D = 4`` with a seamless commit to ``D = 7`` at the first
    boundary, full rate. Branch ``s`` must show ``(M_new - M_old) * s``
    bubbles and no byte twice.

``FAULT_SWITCH_ENDS_WITH_OLD_MAP`` (data)
    As above for nine bytes. The slot of block 2, branch 2 must be a bubble,
    not 0x00.

``FAULT_NO_DRAIN_SLOTS`` (liveness)
    A drain must end within ``2 * M * (I - 1) * I`` cycles plus the pipeline
    depth while the input is busy.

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
