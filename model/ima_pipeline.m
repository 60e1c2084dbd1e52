-- Dundalk-IMA byte pipeline, one direction

const
  -- 0 interleaves (downstream), 1 deinterleaves (upstream)
  DIRECTION: 0;

  -- Path 0 switches between the two depths, path 1 keeps LOW_DEPTH
  BLOCK_0: 3;
  BLOCK_1: 2;
  LOW_DEPTH: 1;
  HIGH_DEPTH: 2;
  RECONFIGURE: true;

  -- Bytes of path 1: 0 never, 1 one slot in flight at most, 2 any cycle
  SECOND_PATH: 0;
  CHECK_LIVENESS: true;
  CHECK_DATA: true;
  CHECK_FILL: true;

  PAGE_BYTES: 4;
  BANK_PAGES: 4;
  BANKS: 2;
  VIRTUAL_PAGES: 2;

  -- Stage whose slot applies its map event, at the end of that stage
  EVENT_STAGE: 2;

  -- Seeded faults, all off in the checked model
  FAULT_PREFETCH_AT_STAGE_1: false;
  FAULT_NO_FORWARD: false;
  FAULT_FORWARD_ANY_PATH: false;
  FAULT_PAIR_ROLES_AS_DOWNSTREAM: false;
  FAULT_NO_BUBBLES: false;
  FAULT_NO_DRAIN_SLOTS: false;
  FAULT_SWITCH_ENDS_WITH_OLD_MAP: false;
  FAULT_NEW_MAP_SWAPS_BANKS: false;

  MAX_BLOCK: 3;
  MAX_L: 6;
  PAGES: BANKS * BANK_PAGES;

type
  PathId: 0..1;
  Branch: 0..MAX_BLOCK-1;
  Depth: 1..HIGH_DEPTH;
  Pointer: 0..MAX_L;
  Blocks: 0..MAX_L;
  Count: 0..MAX_L * MAX_BLOCK;
  Page: 0..PAGES-1;
  Bank: 0..BANKS-1;
  Offset: 0..PAGE_BYTES-1;
  VirtualPage: 0..VIRTUAL_PAGES-1;
  Parity: 0..1;
  StageIndex: 0..8;

  PathState: enum {RUN, WAIT, SWITCHING, DRAIN};
  Symbol: enum {OTHER, WATCHED, FILL, NOTHING};
  Due: enum {DUE_PASS, DUE_ACTIVE, DUE_OLD, DUE_FILL, DUE_BUBBLE, DUE_NONE};
  Kind: enum {BYTE, DRAIN_SLOT, BOUNDARY_SLOT};
  Event: enum {NO_EVENT, EVENT_SWITCH, EVENT_DRAIN, EVENT_SWITCH_END,
               EVENT_RESTART};
  MapState: enum {FREE, PENDING, ACTIVE, OLD};

  Entry: record
    state: MapState;
    owner: PathId;
    parity: Parity;
    vpage: VirtualPage;
  end;

  -- A memory access: map and ring position at stage 1, virtual address at
  -- stage 2, physical page at stage 3
  Access: record
    map: MapState;
    s: Branch;
    depth: Depth;
    pointer: Pointer;
    half_pointer: Pointer;
    parity: Parity;
    vpage: VirtualPage;
    offset: Offset;
    page: Page;
  end;

  Slot: record
    kind: Kind;
    path: PathId;
    symbol: Symbol;
    branch: Branch;
    own: Due;
    early: Symbol;
    expect_watched: boolean;
    fill_allowed: boolean;
    stored: boolean;
    event: Event;
    write: Access;
    read: Access;
    prefetch: boolean;
    fetched: Symbol;
    out: Symbol;
  end;

  Context: record
    state: PathState;
    depth: Depth;
    branch: Branch;
    pointer: Pointer;
    half_pointer: Pointer;
    age: Blocks;
    count: Count;
    old_depth: Depth;
    old_pointer: Pointer;
    old_half_pointer: Pointer;
    old_age: Blocks;
    old_count: Count;
    since: Blocks;
    next_depth: Depth;
    due: Due;
  end;

var
  stage: array[StageIndex] of Slot;
  context: array[PathId] of Context;
  table: array[Page] of Entry;
  memory: array[Page] of array[Offset] of Symbol;
  prefetched: array[PathId] of Symbol;

  -- Checker state: one watched byte a path, and the branch queues
  watched_in_flight: array[PathId] of boolean;
  watched_branch: array[PathId] of Branch;
  watched_blocks: array[PathId] of Blocks;
  rank_branch: array[PathId] of Branch;
  rank: array[PathId] of Count;
  queued: array[PathId] of array[Branch] of Count;
  start_depth: array[PathId] of Depth;
  since_start: array[PathId] of Blocks;

-- Interleaver addressing

-- I - 1, which fits the branch range
function last_branch(p: PathId): Branch;
begin
  if p = 0 then
    return BLOCK_0 - 1;
  else
    return BLOCK_1 - 1;
  end;
end;

function stored_index(p: PathId; j: Branch): Branch;
begin
  if DIRECTION = 0 then
    return j;
  else
    return last_branch(p) - j;
  end;
end;

function ring_total(p: PathId; m: Depth): Pointer;
var i: 0..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if i % 2 = 0 then
    return m * i;
  else
    return m * (i - 1);
  end;
end;

function ring_of(p: PathId; s: Branch): Branch;
var i: 0..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if i % 2 = 0 then
    return (s < i - s) ? s : i - s;
  elsif s = i - 1 then
    return 0;
  else
    return (s < i - 1 - s) ? s : i - 1 - s;
  end;
end;

function top_ring(p: PathId): Branch;
begin
  return (last_branch(p) + 1) / 2;
end;

-- Stored index of the earlier branch of a ring's pair
function first_of_ring(p: PathId; r: Branch): Branch;
var i: 0..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if DIRECTION = 0 | FAULT_PAIR_ROLES_AS_DOWNSTREAM then
    return r;
  elsif i % 2 = 0 then
    return i - r;
  else
    return i - 1 - r;
  end;
end;

-- Ring start within its space, in units of L + 1
function ring_base(p: PathId; r: Branch): Branch;
begin
  if r % 2 = 0 & (last_branch(p) + 1) % 2 = 0 then
    return r / 2 - 1;
  else
    return r / 2;
  end;
end;

function ring_slot(p: PathId; a: Access; is_write: boolean): Pointer;
var
  l: Pointer;
  r: Branch;
  first: Branch;
  d1: Pointer;
begin
  l := ring_total(p, a.depth);
  r := ring_of(p, a.s);
  if r = top_ring(p) then
    if is_write then
      return a.half_pointer;
    else
      return (a.half_pointer + 1) % (l / 2 + 1);
    end;
  end;

  -- The lone ring 0 of an odd I behaves as a first branch with d1 = L
  if r = 0 then
    first := a.s;
    d1 := l;
  else
    first := first_of_ring(p, r);
    d1 := a.depth * first;
  end;
  if a.s = first then
    if is_write then
      return a.pointer;
    else
      return (a.pointer + l + 1 - d1) % (l + 1);
    end;
  else
    if is_write then
      return (a.pointer + l + 1 - d1) % (l + 1);
    else
      return (a.pointer + 1) % (l + 1);
    end;
  end;
end;

procedure place(p: PathId; var a: Access; is_write: boolean);
var
  r: Branch;
  address: 0..MAX_L * MAX_BLOCK;
begin
  r := ring_of(p, a.s);
  address := ring_base(p, r) * (ring_total(p, a.depth) + 1)
             + ring_slot(p, a, is_write);
  a.parity := r % 2;
  a.vpage := address / PAGE_BYTES;
  a.offset := address % PAGE_BYTES;
  undefine a.s;
  undefine a.depth;
  undefine a.pointer;
  undefine a.half_pointer;
end;

function space_bytes(p: PathId; m: Depth; parity: Parity): Count;
var
  n: Count;
  l: Pointer;
begin
  n := 0;
  l := ring_total(p, m);
  for r: Branch do
    if r <= top_ring(p) & r % 2 = parity then
      if r = top_ring(p) then
        n := n + l / 2 + 1;
      elsif r > 0 | (last_branch(p) + 1) % 2 = 1 then
        n := n + l + 1;
      end;
    end;
  end;
  return n;
end;

-- Page table

function bank_of(page: Page): Bank;
begin
  return page / BANK_PAGES;
end;

-- Claim the lowest free pages of a bank and forget their old contents
procedure claim(p: PathId; m: Depth; parity: Parity; bank: Bank;
                state: MapState);
var
  pages: 0..VIRTUAL_PAGES;
  needed: 0..VIRTUAL_PAGES;
begin
  needed := (space_bytes(p, m, parity) + PAGE_BYTES - 1) / PAGE_BYTES;
  pages := 0;
  for page: Page do
    if bank_of(page) = bank & table[page].state = FREE & pages < needed then
      table[page].state := state;
      table[page].owner := p;
      table[page].parity := parity;
      table[page].vpage := pages;
      undefine memory[page];
      pages := pages + 1;
    end;
  end;
  if pages != needed then
    error "allocation finds too few free pages";
  end;
end;

procedure move_map(p: PathId; source: MapState; target: MapState);
begin
  for page: Page do
    if table[page].state = source then
      if table[page].owner = p then
        if target = FREE then
          undefine table[page];
          table[page].state := FREE;
        else
          table[page].state := target;
        end;
      end;
    end;
  end;
end;

procedure apply_event(p: PathId; e: Event);
begin
  switch e
  case EVENT_SWITCH:
    move_map(p, ACTIVE, OLD);
    move_map(p, PENDING, ACTIVE);
  case EVENT_DRAIN:
    move_map(p, ACTIVE, OLD);
  case EVENT_SWITCH_END:
    move_map(p, OLD, FREE);
  case EVENT_RESTART:
    move_map(p, OLD, FREE);
    move_map(p, PENDING, ACTIVE);
  else
  end;
end;

procedure look_up(p: PathId; var a: Access);
var found: 0..PAGES;
begin
  found := 0;
  for page: Page do
    if table[page].state = a.map then
      if table[page].owner = p & table[page].parity = a.parity
         & table[page].vpage = a.vpage then
        found := found + 1;
        a.page := page;
      end;
    end;
  end;
  if found = 0 then
    error "lookup finds no entry";
  end;
  if found > 1 then
    error "lookup matches two entries";
  end;
  undefine a.map;
  undefine a.parity;
  undefine a.vpage;
end;

-- Path contexts (stage 1)

-- Decide how the byte of the path's next position is to be fetched
function next_due(p: PathId): Due;
var s: Branch;
begin
  alias x: context[p] do
    s := stored_index(p, x.branch);
    if s = 0 then
      return DUE_PASS;
    end;
    switch x.state
    case RUN, WAIT:
      return (x.age >= x.depth * s) ? DUE_ACTIVE : DUE_FILL;
    case SWITCHING:
      if x.since < x.old_depth * s
         | FAULT_NO_BUBBLES & x.since < x.depth * s then
        return (x.old_age >= x.old_depth * s) ? DUE_OLD : DUE_FILL;
      elsif x.since >= x.depth * s then
        return DUE_ACTIVE;
      else
        return DUE_BUBBLE;
      end;
    else
      if x.since < x.old_depth * s then
        return (x.old_age >= x.old_depth * s) ? DUE_OLD : DUE_FILL;
      else
        return DUE_BUBBLE;
      end;
    end;
  end;
end;

procedure prefetch(p: PathId; var slot: Slot);
var s: Branch;
begin
  alias x: context[p] do
    x.due := next_due(p);
    s := stored_index(p, x.branch);
    slot.prefetch := x.due != DUE_PASS;
    switch x.due
    case DUE_ACTIVE:
      slot.read.map := ACTIVE;
      slot.read.s := s;
      slot.read.depth := x.depth;
      slot.read.pointer := x.pointer;
      slot.read.half_pointer := x.half_pointer;
    case DUE_OLD:
      slot.read.map := OLD;
      slot.read.s := s;
      slot.read.depth := x.old_depth;
      slot.read.pointer := x.old_pointer;
      slot.read.half_pointer := x.old_half_pointer;
    case DUE_FILL:
      slot.fetched := FILL;
    case DUE_BUBBLE:
      slot.fetched := NOTHING;
    else
    end;
  end;
end;

-- The slot takes the path's next position and its prefetched byte
procedure take_position(p: PathId; var slot: Slot);
begin
  alias x: context[p] do
    slot.branch := x.branch;
    slot.own := x.due;
    slot.fill_allowed :=
      since_start[p] < start_depth[p] * stored_index(p, x.branch);
    if (stored_index(p, x.branch) = 0) != (x.due = DUE_PASS) then
      error "prefetched byte belongs to another position";
    end;
    switch x.due
    case DUE_ACTIVE:
      if x.count = 0 then
        error "a byte leaves a map that holds none";
      end;
      x.count := x.count - 1;
    case DUE_OLD:
      if x.old_count = 0 then
        error "a byte leaves a map that holds none";
      end;
      x.old_count := x.old_count - 1;
    else
    end;

    if !isundefined(watched_branch[p]) then
      if watched_branch[p] = x.branch then
        watched_blocks[p] := watched_blocks[p] - 1;
        if watched_blocks[p] = 0 then
          slot.expect_watched := true;
          undefine watched_branch[p];
          undefine watched_blocks[p];
        end;
      end;
    end;
  end;
end;

procedure write_byte(p: PathId; var slot: Slot);
var s: Branch;
begin
  alias x: context[p] do
    s := stored_index(p, x.branch);
    if s = 0 then
      if slot.symbol = WATCHED then
        slot.expect_watched := true;
      end;
    else
      slot.write.map := ACTIVE;
      slot.write.s := s;
      slot.write.depth := x.depth;
      slot.write.pointer := x.pointer;
      slot.write.half_pointer := x.half_pointer;
      slot.stored := true;
      x.count := x.count + 1;
      if slot.symbol = WATCHED then
        watched_branch[p] := x.branch;
        watched_blocks[p] := x.depth * s;
      end;
    end;
  end;
end;

procedure restart(p: PathId; var slot: Slot);
begin
  if !isundefined(watched_branch[p]) then
    error "drain ends with a byte still stored";
  end;
  alias x: context[p] do
    slot.event := EVENT_RESTART;
    start_depth[p] := x.next_depth;
    since_start[p] := 0;
    x.state := RUN;
    x.depth := x.next_depth;
    x.branch := 0;
    x.pointer := 0;
    x.half_pointer := 0;
    x.age := 0;
    x.count := 0;
    undefine x.old_depth;
    undefine x.old_pointer;
    undefine x.old_half_pointer;
    undefine x.old_age;
    undefine x.old_count;
    undefine x.since;
    undefine x.next_depth;
  end;
end;

-- Step to the next position and end a switch after its last bubble
procedure advance(p: PathId; var slot: Slot);
var last: Blocks;
begin
  alias x: context[p] do
    if x.branch < last_branch(p) then
      x.branch := x.branch + 1;
    else
      x.branch := 0;
      last := last_branch(p);
      if since_start[p] < HIGH_DEPTH * last then
        since_start[p] := since_start[p] + 1;
      end;
      if x.state != DRAIN then
        x.pointer := (x.pointer + 1) % (ring_total(p, x.depth) + 1);
        x.half_pointer := (x.half_pointer + 1)
                          % (ring_total(p, x.depth) / 2 + 1);
        if x.age < x.depth * last then
          x.age := x.age + 1;
        end;
      end;
      if x.state = SWITCHING | x.state = DRAIN then
        x.old_pointer := (x.old_pointer + 1)
                         % (ring_total(p, x.old_depth) + 1);
        x.old_half_pointer := (x.old_half_pointer + 1)
                              % (ring_total(p, x.old_depth) / 2 + 1);
        if x.old_age < x.old_depth * last then
          x.old_age := x.old_age + 1;
        end;
        x.since := x.since + 1;
        if x.state = DRAIN & x.since > x.old_depth * last then
          error "drain takes more than I * M * (I - 1) slots";
        end;
      end;
      if x.state = SWITCHING
         & x.since = (FAULT_SWITCH_ENDS_WITH_OLD_MAP ? x.old_depth : x.depth)
                     * last then
        if x.old_count != 0 then
          error "old map freed while it still holds bytes";
        end;
        slot.event := EVENT_SWITCH_END;
        x.state := RUN;
        undefine x.old_depth;
        undefine x.old_pointer;
        undefine x.old_half_pointer;
        undefine x.old_age;
        undefine x.old_count;
        undefine x.since;
      end;
    end;
  end;
end;

-- Apply a commit at the codeword boundary
procedure cross_boundary(p: PathId; var slot: Slot);
begin
  alias x: context[p] do
    x.old_depth := x.depth;
    x.old_pointer := x.pointer;
    x.old_half_pointer := x.half_pointer;
    x.old_age := x.age;
    x.old_count := x.count;
    x.since := 0;
    if x.due = DUE_ACTIVE then
      x.due := DUE_OLD;
    end;
    if x.next_depth >= x.depth then
      slot.event := EVENT_SWITCH;
      x.state := SWITCHING;
      x.depth := x.next_depth;
      x.pointer := 0;
      x.half_pointer := 0;
      x.age := 0;
      x.count := 0;
      undefine x.next_depth;
    else
      slot.event := EVENT_DRAIN;
      x.state := DRAIN;
      undefine x.depth;
      undefine x.pointer;
      undefine x.half_pointer;
      undefine x.age;
      undefine x.count;
    end;
  end;
end;

procedure stage_one(var slot: Slot; register: Symbol);
var p: PathId;
begin
  p := slot.path;
  slot.event := NO_EVENT;
  slot.expect_watched := false;
  slot.stored := false;
  slot.prefetch := false;
  slot.own := DUE_NONE;
  if FAULT_PREFETCH_AT_STAGE_1 then
    slot.early := register;
  end;

  switch slot.kind
  case BYTE:
    if context[p].state = WAIT & context[p].branch = 0 then
      cross_boundary(p, slot);
    end;
    if context[p].state = DRAIN then
      -- Dropped and counted, no position
      if slot.symbol = WATCHED then
        watched_in_flight[p] := false;
      end;
      undefine slot.symbol;
    else
      take_position(p, slot);
      write_byte(p, slot);
      advance(p, slot);
      prefetch(p, slot);
    end;

  case BOUNDARY_SLOT:
    if context[p].state = WAIT & context[p].branch = 0 then
      cross_boundary(p, slot);
    end;

  case DRAIN_SLOT:
    -- A drain slot issued before the drain ended finds the path running
    if context[p].state = DRAIN then
      if context[p].old_count = 0 then
        restart(p, slot);
      else
        take_position(p, slot);
        if slot.own = DUE_PASS then
          slot.own := DUE_NONE;
        end;
        if context[p].old_count = 0 then
          restart(p, slot);
        else
          advance(p, slot);
        end;
      end;
      prefetch(p, slot);
    end;
  end;
end;

-- Output checks (stage 8)

procedure check_departure(slot: Slot);
var
  p: PathId;
  b: Branch;
begin
  p := slot.path;
  if slot.own = DUE_NONE then
    if slot.expect_watched then
      if CHECK_DATA then
        error "data: the due byte is not sent";
      end;
    end;
    return;
  end;
  b := slot.branch;

  -- Order: a branch sends its bytes in the order they were written
  if slot.out = OTHER | slot.out = WATCHED then
    if slot.own = DUE_ACTIVE | slot.own = DUE_OLD then
      if queued[p][b] = 0 then
        error "order: a branch sends a byte that it does not hold";
      end;
      queued[p][b] := queued[p][b] - 1;
      if !isundefined(rank_branch[p]) then
        if rank_branch[p] = b then
          if rank[p] = 0 then
            if slot.out != WATCHED then
              error "order: a later byte leaves before the watched byte";
            end;
            undefine rank_branch[p];
            undefine rank[p];
          else
            if slot.out = WATCHED then
              error "order: the watched byte leaves before an earlier byte";
            end;
            rank[p] := rank[p] - 1;
          end;
        end;
      end;
    end;
  end;

  -- Data: fill only where the due byte would precede the path's start
  if slot.out = FILL & !slot.fill_allowed & CHECK_FILL then
    error "data: fill byte sent by a path that has run longer";
  end;

  -- Data: the watched byte leaves exactly at its due slot
  if slot.expect_watched then
    if slot.out != WATCHED & CHECK_DATA then
      error "data: the due byte is not sent";
    end;
    watched_in_flight[p] := false;

    -- Stale copies in memory can no longer be sent by a correct pipeline
    for page: Page do
      for offset: Offset do
        if !isundefined(memory[page][offset]) then
          if memory[page][offset] = WATCHED then
            memory[page][offset] := OTHER;
          end;
        end;
      end;
    end;
  elsif slot.out = WATCHED & CHECK_DATA then
    error "data: a byte is sent in a slot that is not its own";
  end;

  if slot.stored then
    if !isundefined(slot.symbol) then
      if slot.symbol = WATCHED then
        rank_branch[p] := b;
        rank[p] := queued[p][b];
      end;
    end;
    queued[p][b] := queued[p][b] + 1;
  end;
end;

function empty(i: StageIndex): boolean;
begin
  return isundefined(stage[i].kind);
end;

function in_flight(p: PathId): boolean;
begin
  for i: StageIndex do
    if !empty(i) then
      if stage[i].path = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function path_busy(p: PathId): boolean;
begin
  for i: StageIndex do
    if i >= 1 & i <= 5 & !empty(i) then
      if stage[i].path = p then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure start_path(p: PathId; m: Depth; even_bank: Bank; odd_bank: Bank);
begin
  undefine context[p];
  context[p].state := RUN;
  context[p].depth := m;
  context[p].branch := 0;
  context[p].pointer := 0;
  context[p].half_pointer := 0;
  context[p].age := 0;
  context[p].count := 0;
  context[p].due := next_due(p);
  if space_bytes(p, m, 0) > 0 then
    claim(p, m, 0, even_bank, ACTIVE);
  end;
  if space_bytes(p, m, 1) > 0 then
    claim(p, m, 1, odd_bank, ACTIVE);
  end;
  prefetched[p] := FILL;
  start_depth[p] := m;
  since_start[p] := 0;
  watched_in_flight[p] := false;
  undefine watched_branch[p];
  undefine watched_blocks[p];
  undefine rank_branch[p];
  undefine rank[p];
  for b: Branch do
    queued[p][b] := 0;
  end;
end;

startstate
begin
  undefine stage;
  undefine memory;
  for page: Page do
    undefine table[page];
    table[page].state := FREE;
  end;
  start_path(0, LOW_DEPTH, 0, 1);
  start_path(1, LOW_DEPTH, 1, 1);
end;

-- One clock cycle: every stage works on its slot, then all slots move on.
-- Arrival 0 is a cycle without an input byte, 1 and 2 bring a byte of path
-- 0 (2 the watched one), 3 a byte of path 1. Path 1 is never watched, so
-- every watched byte in memory belongs to path 0.
ruleset arrival: 0..3; commit: boolean do
  rule "clock"
    (arrival != 2 | !watched_in_flight[0])
    & (arrival != 3 | SECOND_PATH = 2 | SECOND_PATH = 1 & !in_flight(1))
    & (!commit | RECONFIGURE & context[0].state = RUN & !path_busy(0))
  ==>
  var
    register: array[PathId] of Symbol;
    value: Symbol;
    p: PathId;
    even_bank: Bank;
    issue_drain: boolean;
    issue_boundary: boolean;
  begin
    register := prefetched;

    -- The issue logic sees the context before this cycle's write-back
    issue_drain := context[0].state = DRAIN & !FAULT_NO_DRAIN_SLOTS;
    issue_boundary := context[0].state = WAIT & context[0].branch = 0;

    -- Stage 7: select the departing byte, forwarding from stage 8
    if !empty(7) then
      alias x: stage[7] do
        switch x.own
        case DUE_PASS:
          x.out := x.symbol;
        case DUE_NONE:
          x.out := NOTHING;
        else
          if FAULT_PREFETCH_AT_STAGE_1 then
            value := x.early;
          elsif !FAULT_NO_FORWARD & !empty(8)
                & (stage[8].path = x.path | FAULT_FORWARD_ANY_PATH)
                & stage[8].prefetch then
            value := stage[8].fetched;
          else
            value := register[x.path];
          end;
          x.out := value;
        end;
        undefine x.early;
      end;
    end;

    -- Stage 8: send the byte and keep the byte prefetched for the next slot
    if !empty(8) then
      alias x: stage[8] do
        check_departure(x);
        if x.prefetch then
          prefetched[x.path] := x.fetched;
        end;
      end;
    end;

    -- Stage 5: SRAM write and read
    if !empty(5) then
      alias x: stage[5] do
        if !isundefined(x.write.page) & !isundefined(x.read.page) then
          if bank_of(x.write.page) = bank_of(x.read.page) then
            error "ownership: read and write of one cycle in one bank";
          end;
        end;
        if !isundefined(x.read.page) then
          if isundefined(memory[x.read.page][x.read.offset]) then
            error "read of a location that was never written";
          end;
          x.fetched := memory[x.read.page][x.read.offset];
        end;
        if !isundefined(x.write.page) then
          memory[x.write.page][x.write.offset] := x.symbol;
        end;
        undefine x.write;
        undefine x.read;
        if !isundefined(x.symbol) then
          if x.own != DUE_PASS & x.symbol != WATCHED then
            undefine x.symbol;
          end;
        end;
      end;
    end;

    -- Stage 3: page-table lookups of the write and the read
    if !empty(3) then
      alias x: stage[3] do
        if !isundefined(x.write.map) then
          look_up(x.path, x.write);
        end;
        if !isundefined(x.read.map) then
          look_up(x.path, x.read);
        end;
      end;
    end;
    if EVENT_STAGE = 3 & !empty(3) then
      apply_event(stage[3].path, stage[3].event);
      undefine stage[3].event;
    end;

    -- Stage 2: ring, slot and virtual address
    if !empty(2) then
      alias x: stage[2] do
        if !isundefined(x.write.map) then
          place(x.path, x.write, true);
        end;
        if !isundefined(x.read.map) then
          place(x.path, x.read, false);
        end;
      end;
    end;
    if EVENT_STAGE = 2 & !empty(2) then
      apply_event(stage[2].path, stage[2].event);
      undefine stage[2].event;
    end;

    -- Stage 1: context read, update and write-back
    if !empty(1) then
      stage_one(stage[1], register[stage[1].path]);
      if stage[1].own = DUE_NONE & stage[1].event = NO_EVENT
         & !stage[1].prefetch then
        undefine stage[1];
      end;
    end;
    if EVENT_STAGE = 1 & !empty(1) then
      apply_event(stage[1].path, stage[1].event);
      undefine stage[1].event;
    end;

    -- Commit in RUN: allocate the pending map, then wait for the boundary.
    -- The rule takes it only while stages 1 to 5 hold no slot of the path,
    -- which stands for the allocator's walk: it outlasts every slot that
    -- could still read a page freed by the previous reconfiguration.
    if commit then
      alias x: context[0] do
        even_bank := FAULT_NEW_MAP_SWAPS_BANKS ? 1 : 0;
        x.next_depth := (x.depth = LOW_DEPTH) ? HIGH_DEPTH : LOW_DEPTH;
        claim(0, x.next_depth, 0, even_bank, PENDING);
        claim(0, x.next_depth, 1, 1 - even_bank, PENDING);
        x.state := WAIT;
      end;
    end;

    -- Move every slot on one stage
    for i := 8 to 1 by -1 do
      stage[i] := stage[i - 1];
    end;
    undefine stage[0];

    -- Stage 0: input byte, or a control slot in a cycle without one
    if arrival != 0 then
      p := (arrival <= 2) ? 0 : 1;
      stage[0].kind := BYTE;
      stage[0].path := p;
      if arrival = 2 then
        stage[0].symbol := WATCHED;
        watched_in_flight[p] := true;
      else
        stage[0].symbol := OTHER;
      end;
    elsif issue_drain then
      stage[0].kind := DRAIN_SLOT;
      stage[0].path := 0;
    elsif issue_boundary then
      stage[0].kind := BOUNDARY_SLOT;
      stage[0].path := 0;
    end;
  end;
end;

-- Progress

liveness "path 0 can always return to RUN"
  !CHECK_LIVENESS | context[0].state = RUN;
