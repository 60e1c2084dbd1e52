-- Dundalk-IMA byte pipeline, one direction

const
  -- 0 interleaves (downstream), 1 deinterleaves (upstream)
  DIRECTION: 0;

  -- Path 0 switches between the two depths, path 1 keeps SECOND_DEPTH
  BLOCK_0: 3;
  BLOCK_1: 2;
  LOW_DEPTH: 5;
  HIGH_DEPTH: 11;
  FIRST_DEPTH: 5;
  SECOND_DEPTH: 3;
  RECONFIGURE: true;

  -- Bytes of path 1: 0 never, 1 one slot in flight at most, 2 any cycle
  SECOND_PATH: 0;
  CHECK_LIVENESS: true;
  WATCH: true;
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
  FAULT_RING_ROLE_BY_ARRIVAL: false;
  FAULT_NO_BUBBLES: false;
  FAULT_NO_DRAIN_SLOTS: false;
  FAULT_SWITCHED_MAP_SENDS_FILL: false;
  FAULT_NEW_MAP_SWAPS_BANKS: false;
  FAULT_FILLER_INTO_NEW_MAP: false;
  FAULT_SWITCH_ENDS_WITH_OLD_MAP: false;
  FAULT_NO_PARITY_FLIP: false;
  FAULT_FLIP_NOT_ACCUMULATED: false;
  FAULT_UPSTREAM_DRAIN_BUBBLES: false;

  MAX_BLOCK: 3;
  MAX_DEPTH: 11;
  MAX_SPAN: (MAX_DEPTH - 1) * (MAX_BLOCK - 1);
  MAX_AGE: (2 * MAX_BLOCK - 1 + MAX_SPAN) / (2 * MAX_BLOCK) + 1;
  PAGES: BANKS * BANK_PAGES;

type
  PathId: 0..1;
  Branch: 0..MAX_BLOCK-1;
  Position: 0..2*MAX_BLOCK-1;
  Depth: 1..MAX_DEPTH;
  Pointer: 0..(MAX_DEPTH+1)/2-1;
  RingSize: 1..(MAX_DEPTH+1)/2;
  Blocks: 0..MAX_AGE;
  Later: 0..2*MAX_AGE;
  Slots: 0..MAX_SPAN;
  Page: 0..PAGES-1;
  Bank: 0..BANKS-1;
  Offset: 0..PAGE_BYTES-1;
  VirtualPage: 0..VIRTUAL_PAGES-1;
  Parity: 0..1;
  StageIndex: 0..8;

  PathState: enum {RUN, WAIT, SWITCHING, DRAIN};
  Symbol: enum {OTHER, WATCHED, FILLER, FILL, NOTHING};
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

  -- A memory access: map and framed position at stage 1, virtual address at
  -- stage 2, physical page at stage 3
  Access: record
    map: MapState;
    depth: Depth;
    position: Position;
    pointer: Pointer;
    flip: Parity;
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
    write_branch: Branch;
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

  -- One map's framing: position in the super-block, super-block count
  -- (saturating), ring pointer and parity flip
  Context: record
    state: PathState;
    branch: Branch;
    depth: Depth;
    start: Position;
    position: Position;
    blocks: Blocks;
    pointer: Pointer;
    flip: Parity;
    fill: boolean;
    count: Slots;
    old_depth: Depth;
    old_start: Position;
    old_position: Position;
    old_blocks: Blocks;
    old_pointer: Pointer;
    old_flip: Parity;
    old_fill: boolean;
    old_count: Slots;
    since: Blocks;
    boundary: Position;
    next_depth: Depth;
    due: Due;
  end;

  -- Far-end interleaver of path 0 (upstream only)
  FarEnd: record
    state: PathState;
    depth: Depth;
    old_depth: Depth;
    next_depth: Depth;
    phase: Branch;
    since: Slots;
    hold: Slots;
    due: Slots;
  end;

var
  stage: array[StageIndex] of Slot;
  context: array[PathId] of Context;
  table: array[Page] of Entry;
  memory: array[Page] of array[Offset] of Symbol;
  prefetched: array[PathId] of Symbol;
  far: FarEnd;

  -- Checker state: one watched byte a path, and the branch queues
  watched_in_flight: array[PathId] of boolean;
  watched_due: array[PathId] of Slots;
  rank_branch: array[PathId] of Branch;
  rank: array[PathId] of Slots;
  queued: array[PathId] of array[Branch] of Slots;
  start_depth: array[PathId] of Depth;
  since_start: array[PathId] of Slots;
  phase: array[PathId] of Branch;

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

function span(p: PathId; d: Depth): Slots;
begin
  return (d - 1) * last_branch(p);
end;

function seamless(p: PathId; old: Depth; new: Depth): boolean;
begin
  return new >= old & (new - old) % (last_branch(p) + 1) = 0;
end;

function next_of(d: Depth): Depth;
begin
  return (d = LOW_DEPTH) ? HIGH_DEPTH : LOW_DEPTH;
end;

-- D^-1 modulo 2I
function inverse(p: PathId; d: Depth): Position;
var i: 1..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  for e: Position do
    if (d * e) % (2 * i) = 1 then
      return e;
    end;
  end;
  error "depth is not co-prime with the block length";
end;

function start_position(p: PathId; d: Depth): Position;
begin
  if DIRECTION = 0 then
    return 0;
  else
    return d % (2 * (last_branch(p) + 1));
  end;
end;

function passes(p: PathId; w: Position): boolean;
begin
  return w % (last_branch(p) + 1) = 0;
end;

-- Delay in slots of the byte that arrives (write) or departs (read) at w
function delay_at(p: PathId; d: Depth; w: Position; is_write: boolean): Slots;
var
  i: 1..MAX_BLOCK;
  j: Branch;
begin
  i := last_branch(p) + 1;
  if DIRECTION = 0 then
    if is_write then
      j := w % i;
    else
      j := (inverse(p, d) * w) % (2 * i) % i;
    end;
    return (d - 1) * j;
  else
    if is_write then
      j := (w * inverse(p, d) + i - 1) % i;
    else
      j := (w + i - 1) % i;
    end;
    return (d - 1) * (i - 1 - j);
  end;
end;

-- Framed arrival position a of that byte
function arrival_at(p: PathId; d: Depth; w: Position; is_write: boolean)
  : Position;
var i: 1..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if is_write then
    return w;
  elsif DIRECTION = 0 then
    return (inverse(p, d) * w) % (2 * i);
  else
    return (w + (2 * i - 1) * delay_at(p, d, w, false)) % (2 * i);
  end;
end;

-- Lag q in super-blocks, and framed departure position p
function lag_at(p: PathId; d: Depth; w: Position; is_write: boolean): Blocks;
begin
  return (arrival_at(p, d, w, is_write) + delay_at(p, d, w, is_write))
         / (2 * (last_branch(p) + 1));
end;

function departure_at(p: PathId; d: Depth; w: Position; is_write: boolean)
  : Position;
begin
  return (arrival_at(p, d, w, is_write) + delay_at(p, d, w, is_write))
         % (2 * (last_branch(p) + 1));
end;

function ring_size(d: Depth): RingSize;
begin
  return (d + 1) / 2;
end;

procedure place(p: PathId; var x: Access; is_write: boolean);
var
  i: 1..MAX_BLOCK;
  s: RingSize;
  a: Position;
  e: Position;
  q: Blocks;
  r: Branch;
  first: boolean;
  slot: Pointer;
begin
  i := last_branch(p) + 1;
  s := ring_size(x.depth);
  a := arrival_at(p, x.depth, x.position, is_write);
  e := departure_at(p, x.depth, x.position, is_write);
  q := lag_at(p, x.depth, x.position, is_write);
  r := (a < 2 * i - a) ? a : 2 * i - a;
  if FAULT_RING_ROLE_BY_ARRIVAL then
    first := a < i;
  else
    first := e < 2 * i - a | e = 2 * i - a & a < i;
  end;

  if first & is_write then
    slot := x.pointer;
  elsif first then
    slot := (x.pointer + s * MAX_AGE - q) % s;
  elsif is_write then
    slot := (x.pointer + 1 + q) % s;
  else
    slot := (x.pointer + 1) % s;
  end;

  x.parity := (r + x.flip) % 2;
  x.vpage := (((r - 1) / 2) * s + slot) / PAGE_BYTES;
  x.offset := (((r - 1) / 2) * s + slot) % PAGE_BYTES;
  undefine x.depth;
  undefine x.position;
  undefine x.pointer;
  undefine x.flip;
end;

function space_bytes(p: PathId; d: Depth; parity: Parity): Slots;
var n: Slots;
begin
  n := 0;
  for r: Position do
    if r >= 1 & r <= last_branch(p) & r % 2 = parity & d > 1 then
      n := n + ring_size(d);
    end;
  end;
  return n;
end;

-- A read finds a real byte when it arrived after its map started
function is_real(p: PathId; d: Depth; s: Position; w: Position; k: Blocks)
  : boolean;
var
  a: Position;
  q: Blocks;
begin
  a := arrival_at(p, d, w, false);
  q := lag_at(p, d, w, false);
  return k > q | k = q & a >= s;
end;

-- Super-block and framed position a number of slots after w
function later_block(p: PathId; w: Position; slots: Slots): Blocks;
begin
  return (w + slots) / (2 * (last_branch(p) + 1));
end;

function later_position(p: PathId; w: Position; slots: Slots): Position;
begin
  return (w + slots) % (2 * (last_branch(p) + 1));
end;

function before(k: Later; w: Position; end_k: Blocks; end_w: Position)
  : boolean;
begin
  return k < end_k | k = end_k & w < end_w;
end;

-- Page table

function bank_of(page: Page): Bank;
begin
  return page / BANK_PAGES;
end;

-- Claim the lowest free pages of a bank and forget their old contents
procedure claim(p: PathId; d: Depth; parity: Parity; bank: Bank;
                state: MapState);
var
  pages: 0..VIRTUAL_PAGES;
  needed: 0..VIRTUAL_PAGES;
begin
  needed := (space_bytes(p, d, parity) + PAGE_BYTES - 1) / PAGE_BYTES;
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

function has_old(p: PathId): boolean;
begin
  return !isundefined(context[p].old_depth);
end;

-- Old map's end: the slot span_old after the boundary
function before_old_end(p: PathId; k: Later; w: Position): boolean;
begin
  alias x: context[p] do
    return before(k, w,
                  later_block(p, x.boundary, span(p, x.old_depth)),
                  later_position(p, x.boundary, span(p, x.old_depth)));
  end;
end;

-- End of start-up of a map that an upstream switch started
function before_startup_end(p: PathId; k: Later; w: Position): boolean;
begin
  alias x: context[p] do
    return before(k, w, later_block(p, x.start, span(p, x.depth)),
                  later_position(p, x.start, span(p, x.depth)));
  end;
end;

-- Downstream: the old map's due byte arrived before the boundary
function old_byte_due(p: PathId): boolean;
var
  a: Position;
  q: Blocks;
begin
  alias x: context[p] do
    a := arrival_at(p, x.old_depth, x.old_position, false);
    q := lag_at(p, x.old_depth, x.old_position, false);
    return x.since < q | x.since = q & a < x.boundary;
  end;
end;

function read_active(p: PathId): Due;
begin
  alias x: context[p] do
    if is_real(p, x.depth, x.start, x.position, x.blocks) then
      return DUE_ACTIVE;
    elsif x.fill | FAULT_SWITCHED_MAP_SENDS_FILL then
      return DUE_FILL;
    else
      return DUE_BUBBLE;
    end;
  end;
end;

function read_old(p: PathId; young: Due): Due;
begin
  alias x: context[p] do
    if is_real(p, x.old_depth, x.old_start, x.old_position, x.old_blocks) then
      return DUE_OLD;
    else
      return young;
    end;
  end;
end;

-- Decide how the byte of the path's next position is to be fetched
function next_due(p: PathId): Due;
begin
  alias x: context[p] do
    switch x.state
    case RUN, WAIT:
      if passes(p, x.position) then
        return DUE_PASS;
      end;
      return read_active(p);

    case SWITCHING:
      if DIRECTION = 0 then
        if passes(p, x.position) then
          return DUE_PASS;
        elsif old_byte_due(p) then
          return read_old(p, x.old_fill ? DUE_FILL : DUE_BUBBLE);
        elsif is_real(p, x.depth, x.start, x.position, x.blocks) then
          return DUE_ACTIVE;
        elsif FAULT_NO_BUBBLES then
          return DUE_OLD;
        else
          return DUE_BUBBLE;
        end;
      end;
      if has_old(p) then
        if before_old_end(p, x.since, x.old_position) then
          if passes(p, x.old_position) then
            return DUE_PASS;
          end;
          return read_old(p, x.old_fill ? DUE_FILL : DUE_BUBBLE);
        end;
      end;
      if before_startup_end(p, x.blocks, x.position) then
        return DUE_BUBBLE;
      elsif passes(p, x.position) then
        return DUE_PASS;
      else
        return read_active(p);
      end;

    else
      if passes(p, x.old_position) then
        return DUE_PASS;
      elsif DIRECTION = 0 & !old_byte_due(p) then
        return DUE_BUBBLE;
      elsif DIRECTION = 1 & x.old_fill & !FAULT_UPSTREAM_DRAIN_BUBBLES then
        return read_old(p, DUE_FILL);
      else
        return read_old(p, DUE_BUBBLE);
      end;
    end;
  end;
end;

procedure prefetch(p: PathId; var slot: Slot);
begin
  alias x: context[p] do
    x.due := next_due(p);
    slot.prefetch := x.due != DUE_PASS;
    switch x.due
    case DUE_ACTIVE:
      slot.read.map := ACTIVE;
      slot.read.depth := x.depth;
      slot.read.position := x.position;
      slot.read.pointer := x.pointer;
      slot.read.flip := x.flip;
    case DUE_OLD:
      slot.read.map := OLD;
      slot.read.depth := x.old_depth;
      slot.read.position := x.old_position;
      slot.read.pointer := x.old_pointer;
      slot.read.flip := x.old_flip;
    case DUE_FILL:
      slot.fetched := FILL;
    case DUE_BUBBLE:
      slot.fetched := NOTHING;
    else
    end;
  end;
end;

-- Branch of the byte that departs (or arrives) in the path's slot t, from
-- t mod I alone
function departing_branch(p: PathId; t: Branch): Branch;
var i: 1..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if DIRECTION = 0 then
    return (t * inverse(p, start_depth[p])) % i;
  else
    return (t + start_depth[p] - 1) % i;
  end;
end;

function arriving_branch(p: PathId; t: Branch): Branch;
var i: 1..MAX_BLOCK;
begin
  i := last_branch(p) + 1;
  if DIRECTION = 0 then
    return t;
  else
    return (t * inverse(p, start_depth[p])) % i;
  end;
end;

function departing_delay(p: PathId; t: Branch): Slots;
begin
  if DIRECTION = 0 then
    return (start_depth[p] - 1) * departing_branch(p, t);
  else
    return (start_depth[p] - 1)
           * (last_branch(p) - departing_branch(p, t));
  end;
end;

-- The slot takes the path's next position and its prefetched byte
procedure take_position(p: PathId; var slot: Slot);
var w: Position;
begin
  alias x: context[p] do
    w := (x.state = DRAIN) ? x.old_position : x.position;
    if x.due = DUE_PASS & !passes(p, w)
       | passes(p, w) & x.due != DUE_PASS & x.due != DUE_BUBBLE then
      error "prefetched byte belongs to another position";
    end;
    slot.own := x.due;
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
  end;

  -- Checker: branches, fill and the downstream due slot, by slot count
  slot.branch := departing_branch(p, phase[p]);
  slot.write_branch := arriving_branch(p, phase[p]);
  slot.fill_allowed := since_start[p] < departing_delay(p, phase[p]);
  phase[p] := (phase[p] + 1) % (last_branch(p) + 1);
  if since_start[p] < MAX_SPAN then
    since_start[p] := since_start[p] + 1;
  end;
  if DIRECTION = 0 & !isundefined(watched_due[p]) then
    watched_due[p] := watched_due[p] - 1;
    if watched_due[p] = 0 then
      slot.expect_watched := true;
      undefine watched_due[p];
    end;
  end;
end;

procedure store(p: PathId; var slot: Slot; map: MapState);
begin
  alias x: context[p] do
    slot.write.map := map;
    slot.stored := true;
    if map = ACTIVE then
      slot.write.depth := x.depth;
      slot.write.position := x.position;
      slot.write.pointer := x.pointer;
      slot.write.flip := x.flip;
      x.count := x.count + 1;
    else
      slot.write.depth := x.old_depth;
      slot.write.position := x.old_position;
      slot.write.pointer := x.old_pointer;
      slot.write.flip := x.old_flip;
      x.old_count := x.old_count + 1;
    end;
  end;
end;

-- Upstream: classify the arriving byte by when it departs
function old_byte(p: PathId): boolean;
begin
  alias x: context[p] do
    return before_old_end(p,
             x.since + lag_at(p, x.old_depth, x.old_position, true),
             departure_at(p, x.old_depth, x.old_position, true));
  end;
end;

function new_byte(p: PathId): boolean;
begin
  alias x: context[p] do
    return !before_startup_end(p,
              x.blocks + lag_at(p, x.depth, x.position, true),
              departure_at(p, x.depth, x.position, true));
  end;
end;

procedure write_byte(p: PathId; var slot: Slot);
var w: Position;
begin
  alias x: context[p] do
    w := (x.state = DRAIN) ? x.old_position : x.position;
    if passes(p, w) then
      if DIRECTION = 0 & slot.symbol = WATCHED then
        slot.expect_watched := true;
      end;
      return;
    end;

    if DIRECTION = 1 & (x.state = SWITCHING | x.state = DRAIN) then
      if has_old(p) then
        if old_byte(p) then
          store(p, slot, OLD);
          return;
        end;
      end;
      if x.state = SWITCHING then
        if new_byte(p) | FAULT_FILLER_INTO_NEW_MAP then
          store(p, slot, ACTIVE);
        end;
      end;
      return;
    end;

    store(p, slot, ACTIVE);
    if DIRECTION = 0 & slot.symbol = WATCHED then
      watched_due[p] := delay_at(p, x.depth, x.position, true);
    end;
  end;
end;

procedure restart(p: PathId; var slot: Slot);
begin
  if !isundefined(watched_due[p]) & DIRECTION = 0 then
    error "drain ends with a byte still stored";
  end;
  alias x: context[p] do
    if x.old_count != 0 then
      error "old map freed while it still holds bytes";
    end;
    slot.event := EVENT_RESTART;
    start_depth[p] := x.next_depth;
    since_start[p] := 0;
    phase[p] := 0;
    x.state := RUN;
    x.branch := 0;
    x.depth := x.next_depth;
    x.start := start_position(p, x.depth);
    x.position := x.start;
    x.blocks := 0;
    x.pointer := 0;
    x.flip := 0;
    x.fill := true;
    x.count := 0;
    undefine x.old_depth;
    undefine x.old_start;
    undefine x.old_position;
    undefine x.old_blocks;
    undefine x.old_pointer;
    undefine x.old_flip;
    undefine x.old_fill;
    undefine x.old_count;
    undefine x.since;
    undefine x.boundary;
    undefine x.next_depth;
  end;
end;

procedure free_old(p: PathId; var slot: Slot);
begin
  alias x: context[p] do
    if x.old_count != 0 then
      error "old map freed while it still holds bytes";
    end;
    slot.event := EVENT_SWITCH_END;
    undefine x.old_depth;
    undefine x.old_start;
    undefine x.old_position;
    undefine x.old_blocks;
    undefine x.old_pointer;
    undefine x.old_flip;
    undefine x.old_fill;
    undefine x.old_count;
    undefine x.since;
    undefine x.boundary;
  end;
end;

-- Step one map's framing on by one slot
procedure step(p: PathId; d: Depth; var w: Position; var k: Blocks;
               var c: Pointer; var wrapped: boolean);
begin
  wrapped := w = 2 * last_branch(p) + 1;
  if wrapped then
    w := 0;
    c := (c + 1) % ring_size(d);
    if k < MAX_AGE then
      k := k + 1;
    end;
  else
    w := w + 1;
  end;
end;

-- Step to the next position and end a switch or an upstream drain
procedure advance(p: PathId; var slot: Slot);
var
  wrapped: boolean;
  old_end: boolean;
begin
  alias x: context[p] do
    x.branch := (x.branch + 1) % (last_branch(p) + 1);
    if x.state != DRAIN then
      step(p, x.depth, x.position, x.blocks, x.pointer, wrapped);
    end;
    if !has_old(p) then
      if x.state = SWITCHING
         & !before_startup_end(p, x.blocks, x.position) then
        x.state := RUN;
      end;
      return;
    end;

    step(p, x.old_depth, x.old_position, x.old_blocks, x.old_pointer,
         wrapped);
    if wrapped & x.since < MAX_AGE then
      x.since := x.since + 1;
    end;
    old_end := !before_old_end(p, x.since, x.old_position);

    switch x.state
    case SWITCHING:
      if old_end then
        free_old(p, slot);
        if DIRECTION = 0 | FAULT_SWITCH_ENDS_WITH_OLD_MAP
           | !before_startup_end(p, x.blocks, x.position) then
          x.state := RUN;
        end;
      end;
    case DRAIN:
      if old_end then
        if DIRECTION = 1 then
          restart(p, slot);
        else
          error "drain takes more than (D - 1) * (I - 1) slots";
        end;
      end;
    else
    end;
  end;
end;

-- Apply a commit at the codeword boundary
procedure cross_boundary(p: PathId; var slot: Slot);
begin
  alias x: context[p] do
    x.old_depth := x.depth;
    x.old_start := x.start;
    x.old_position := x.position;
    x.old_blocks := x.blocks;
    x.old_pointer := x.pointer;
    x.old_flip := x.flip;
    x.old_fill := x.fill;
    x.old_count := x.count;
    x.since := 0;
    x.boundary := x.position;
    if x.due = DUE_ACTIVE then
      x.due := DUE_OLD;
    end;
    if seamless(p, x.depth, x.next_depth) then
      slot.event := EVENT_SWITCH;
      x.state := SWITCHING;
      -- Frame the new map from its own first slot, and flip its spaces
      -- when that slot is odd in the old map's count
      if FAULT_NO_PARITY_FLIP then
        x.flip := 0;
      elsif FAULT_FLIP_NOT_ACCUMULATED then
        x.flip := (x.old_position + x.old_start) % 2;
      else
        x.flip := (x.old_position + x.old_start + x.old_flip) % 2;
      end;
      x.depth := x.next_depth;
      x.start := start_position(p, x.depth);
      x.position := x.start;
      x.blocks := 0;
      x.pointer := 0;
      x.fill := false;
      x.count := 0;
      undefine x.next_depth;
    else
      slot.event := EVENT_DRAIN;
      x.state := DRAIN;
      undefine x.depth;
      undefine x.start;
      undefine x.position;
      undefine x.blocks;
      undefine x.pointer;
      undefine x.flip;
      undefine x.fill;
      undefine x.count;
    end;
  end;
end;

procedure stage_one(var slot: Slot; register: Symbol);
var p: PathId;
begin
  p := slot.path;
  slot.event := NO_EVENT;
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
    if context[p].state = DRAIN & DIRECTION = 0 then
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

-- Far end (stage 0, upstream): a G.993.2 interleaver that sends a filler
-- byte in every slot that it leaves empty

function far_delay(d: Depth; j: Branch): Slots;
begin
  return (d - 1) * j;
end;

-- The far end takes no source byte in the slots of its drain, including a
-- drain that a commit of this cycle starts
function far_takes(commit: boolean): boolean;
begin
  if far.state = DRAIN then
    return false;
  elsif (commit | !isundefined(far.next_depth)) & far.phase = 0 then
    return seamless(0, far.depth, next_of(far.depth));
  else
    return true;
  end;
end;

procedure far_slot(take: boolean; var slot: Slot);
var j: Branch;
begin
  alias f: far do
    -- Apply a commit at the far end's codeword boundary
    if f.state = RUN & !isundefined(f.next_depth) & f.phase = 0 then
      f.old_depth := f.depth;
      f.since := 0;
      if seamless(0, f.depth, f.next_depth) then
        f.state := SWITCHING;
        f.depth := f.next_depth;
        undefine f.next_depth;
      else
        f.state := DRAIN;
      end;
    end;

    -- Count down the watched byte, at the far end and to its due slot
    slot.symbol := OTHER;
    if !isundefined(f.hold) then
      f.hold := f.hold - 1;
      if f.hold = 0 then
        slot.symbol := WATCHED;
        undefine f.hold;
      end;
    end;
    if !isundefined(f.due) then
      f.due := f.due - 1;
      if f.due = 0 then
        slot.expect_watched := true;
        undefine f.due;
      end;
    end;

    -- Take the source byte of this slot
    if take then
      if f.state = DRAIN then
        error "far end takes a byte while it drains";
      end;
      f.due := span(0, f.depth);
      if f.phase = 0 then
        slot.symbol := WATCHED;
      else
        f.hold := far_delay(f.depth, f.phase);
      end;
    end;

    -- A slot whose branch has no byte at either depth carries a filler
    j := (f.phase * inverse(0, f.depth)) % BLOCK_0;
    switch f.state
    case SWITCHING:
      if f.since >= far_delay(f.old_depth, j)
         & f.since < far_delay(f.depth, j) then
        if slot.symbol = WATCHED then
          error "far end sends its watched byte as a filler";
        end;
        slot.symbol := FILLER;
      end;
    case DRAIN:
      if f.since >= far_delay(f.old_depth, j) then
        if slot.symbol = WATCHED then
          error "far end sends its watched byte as a filler";
        end;
        slot.symbol := FILLER;
      end;
    else
    end;

    -- Step on; a drain restarts empty after span_old slots
    f.phase := (f.phase + 1) % BLOCK_0;
    if f.state = SWITCHING | f.state = DRAIN then
      f.since := f.since + 1;
      if f.state = SWITCHING & f.since = span(0, f.depth) then
        f.state := RUN;
        undefine f.old_depth;
        undefine f.since;
      elsif f.state = DRAIN & f.since = span(0, f.old_depth) then
        f.state := RUN;
        f.depth := f.next_depth;
        f.phase := 0;
        undefine f.old_depth;
        undefine f.next_depth;
        undefine f.since;
      end;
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
      watched_in_flight[p] := false;
    end;
    return;
  end;
  b := slot.branch;

  if slot.out = FILLER then
    error "data: a filler byte is sent";
  end;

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

  -- Data: fill exactly where the due byte would precede the path's start
  if slot.out = FILL & !slot.fill_allowed & CHECK_FILL then
    error "data: fill byte sent by a path that has run longer";
  end;

  -- A downstream drain slot sends a bubble there instead
  if slot.out != FILL & slot.fill_allowed & slot.kind = BYTE
     & CHECK_FILL then
    error "data: no fill byte where the due byte precedes the path's start";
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
        rank_branch[p] := slot.write_branch;
        rank[p] := queued[p][slot.write_branch];
      end;
    end;
    queued[p][slot.write_branch] := queued[p][slot.write_branch] + 1;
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

-- Stages 1 to 5 (and stage 0 upstream, whose byte the far end has sent)
function path_busy(p: PathId): boolean;
begin
  for i: StageIndex do
    if i <= 5 & (i >= 1 | DIRECTION = 1) & !empty(i) then
      if stage[i].path = p then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure start_path(p: PathId; d: Depth; even_bank: Bank; odd_bank: Bank);
begin
  undefine context[p];
  context[p].state := RUN;
  context[p].branch := 0;
  context[p].depth := d;
  context[p].start := start_position(p, d);
  context[p].position := context[p].start;
  context[p].blocks := 0;
  context[p].pointer := 0;
  context[p].flip := 0;
  context[p].fill := true;
  context[p].count := 0;
  start_depth[p] := d;
  since_start[p] := 0;
  phase[p] := 0;
  context[p].due := next_due(p);
  if space_bytes(p, d, 0) > 0 then
    claim(p, d, 0, even_bank, ACTIVE);
  end;
  if space_bytes(p, d, 1) > 0 then
    claim(p, d, 1, odd_bank, ACTIVE);
  end;
  prefetched[p] := FILL;
  watched_in_flight[p] := false;
  undefine watched_due[p];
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
  undefine far;
  for page: Page do
    undefine table[page];
    table[page].state := FREE;
  end;
  start_path(0, FIRST_DEPTH, 0, 1);
  start_path(1, SECOND_DEPTH, 1, 1);
  if DIRECTION = 1 then
    far.state := RUN;
    far.depth := FIRST_DEPTH;
    far.phase := 0;
  end;
end;

-- One clock cycle: every stage works on its slot, then all slots move on.
-- Arrival 0 is a cycle without an input byte, 1 and 2 bring a byte of path
-- 0 (2 the watched one, upstream the far end's watched input), 3 a byte of
-- path 1. Path 1 is never watched, so every watched byte in memory belongs
-- to path 0.
ruleset arrival: 0..3; commit: boolean do
  rule "clock"
    (arrival != 2 | WATCH & !watched_in_flight[0]
                    & (DIRECTION = 0 | far_takes(commit)))
    & (arrival != 3 | SECOND_PATH = 2 | SECOND_PATH = 1 & !in_flight(1))
    & (!commit | RECONFIGURE & context[0].state = RUN & !path_busy(0)
                 & (DIRECTION = 0 | far.state = RUN))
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
    issue_drain := context[0].state = DRAIN & DIRECTION = 0
                   & !FAULT_NO_DRAIN_SLOTS;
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
         & !stage[1].prefetch & !stage[1].expect_watched then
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
        x.next_depth := next_of(x.depth);
        claim(0, x.next_depth, 0, even_bank, PENDING);
        claim(0, x.next_depth, 1, 1 - even_bank, PENDING);
        x.state := WAIT;
        if DIRECTION = 1 then
          far.next_depth := x.next_depth;
        end;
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
      stage[0].expect_watched := false;
      if p = 0 & DIRECTION = 1 then
        far_slot(arrival = 2, stage[0]);
        if arrival = 2 then
          watched_in_flight[0] := true;
        end;
      elsif arrival = 2 then
        stage[0].symbol := WATCHED;
        watched_in_flight[p] := true;
      else
        stage[0].symbol := OTHER;
      end;
    elsif issue_drain then
      stage[0].kind := DRAIN_SLOT;
      stage[0].path := 0;
      stage[0].expect_watched := false;
    elsif issue_boundary then
      stage[0].kind := BOUNDARY_SLOT;
      stage[0].path := 0;
      stage[0].expect_watched := false;
    end;
  end;
end;

-- Progress

liveness "path 0 can always return to RUN"
  !CHECK_LIVENESS | context[0].state = RUN;
