-- Dundalk-IMA stage 0 control slots, downstream

const
  PATHS: 2;

  -- Drain slots that each path needs after its boundary, 0 for a seamless switch
  DRAIN_0: 2;
  DRAIN_1: 2;
  DRAIN_2: 0;
  DRAIN_3: 0;

  -- Commands to paths outside the model
  COMMANDS: 1;

  -- Window and share, scaled from 256 cycles and one cycle in 16
  WINDOW: 8;
  SHARE: 4;
  T: WINDOW - WINDOW / SHARE + 1;
  LIMIT: T;

  -- Input that leaves WINDOW / SHARE free cycles in every WINDOW cycles with room
  INPUT_WINDOW: false;
  BACKPRESSURE: true;

  -- Control slots that a path at its boundary costs in the drain bounds
  WAIT_COST: 1;
  -- Slots that a draining path can give each other draining path between two of its own
  TURN_LIMIT: 2;
  -- Factor of N_j in the bound for one path of k
  PATH_FACTOR: 2;
  -- Control slots that a path at its boundary can take before they stop coming
  WAIT_SLOT_LIMIT: 3;
  CHECK_BOUNDS: true;
  CHECK_PATH_BOUND: true;
  CHECK_TURNS: true;

  -- Seeded faults, all off in the checked model
  FAULT_COMMAND_PAYS_NOTHING: false;
  FAULT_DEBT_WITHOUT_ROOM: false;
  FAULT_UNREGISTERED_ROOM: false;
  FAULT_SHORT_PAYMENT: false;
  FAULT_DEBT_KEPT: false;
  FAULT_DRAINS_FIRST: false;
  FAULT_POINTER_FIXED: false;
  FAULT_WAIT_SHOWN_LATE: false;

  FREE: WINDOW / SHARE;
  MAX_DRAIN: 4;
  MAX_COUNT: 255;
  CLAMP: 0;

type
  PathId: 0..PATHS-1;
  Tag: 0..PATHS;
  Debt: 0..T+1;
  Drain: 0..MAX_DRAIN;
  Count: 0..MAX_COUNT;
  Age: 0..WINDOW-1;
  FreeIndex: 1..FREE;
  Excess: -CLAMP..T+1;
  Turns: 0..TURN_LIMIT;
  WaitSlots: 0..WAIT_SLOT_LIMIT+1;

  PathState: enum {IDLE, RUN, WAIT, DRAIN};
  Phase: enum {COMMAND_IDLE, COMMAND_ARMED, COMMAND_ISSUED};
  Kind: enum {SLOT_BYTE, SLOT_COMMIT, SLOT_OTHER, SLOT_SERVICE};
  Level: enum {ROOM, FULL};

  Context: record
    state: PathState;
    at_boundary: boolean;
    seamless: boolean;
    remaining: Drain;
    committed: boolean;
  end;

  Slot: record
    valid: boolean;
    kind: Kind;
    path: Tag;
    last: boolean;
  end;

  Watch: record
    active: boolean;
    elapsed: Count;
    commands: Count;
    waits: Count;
    waiting_drains: 0..1;
    served: boolean;
    turns: array[PathId] of Turns;
  end;

var
  level: Level;
  credit: boolean;
  in_ready: boolean;
  throttle_phase: boolean;
  draining: boolean;
  drain_debt: Debt;
  command_valid: boolean;
  command_phase: Phase;
  command_path: Tag;
  commands_left: 0..COMMANDS;
  service_pointer: PathId;
  service_pick: PathId;
  service_any: boolean;
  stage0: Slot;
  context: array[PathId] of Context;

  -- Observers
  free_age: array[FreeIndex] of Age;
  since_due: 0..SHARE-1;
  excess: Excess;
  freed_when_full: boolean;
  watch: array[PathId] of Watch;
  was_waiting: array[PathId] of boolean;
  -- Whether the registered pick names a path that waited when it was made
  pick_waiting: boolean;
  wait_slots: array[PathId] of WaitSlots;
  -- Path whose drain is timed; every choice is checked
  watched: PathId;

function drain_of(p: PathId): Drain;
begin
  switch p
  case 0: return DRAIN_0;
  case 1: return DRAIN_1;
  case 2: return DRAIN_2;
  else return DRAIN_3;
  end;
end;

function drainers(): Count;
var k: Count;
begin
  k := 0;
  for p: PathId do
    if drain_of(p) > 0 then k := k + 1; end;
  end;
  return k;
end;

function drain_sum(): Count;
var n: Count;
begin
  n := 0;
  for p: PathId do
    n := n + drain_of(p);
  end;
  return n;
end;

function service(p: PathId): boolean;
begin
  return context[p].state = DRAIN | context[p].state = WAIT & context[p].at_boundary;
end;

function waiting(p: PathId): boolean;
begin
  return service(p) & context[p].state != DRAIN;
end;

function any_waiting(): boolean;
begin
  return exists p: PathId do waiting(p) end;
end;

function any_service(): boolean;
begin
  return exists p: PathId do service(p) end;
end;

function any_draining(): boolean;
begin
  return exists p: PathId do context[p].state = DRAIN end;
end;

-- Waiting as the pick sees it
function shown_waiting(p: PathId): boolean;
begin
  return waiting(p) | FAULT_WAIT_SHOWN_LATE & was_waiting[p];
end;

-- Find the first wanted path from the pointer on, 0 when there is none
function service_offset(): PathId;
var
  wanted: boolean;
  q: PathId;
  offset: PathId;
begin
  offset := 0;
  for i := PATHS - 1 to 0 by -1 do
    q := (service_pointer + i) % PATHS;
    if (exists r: PathId do shown_waiting(r) end) & !FAULT_DRAINS_FIRST then
      wanted := shown_waiting(q);
    else
      wanted := service(q);
    end;
    if wanted then
      offset := i;
    end;
  end;
  return offset;
end;

-- Stage 1: apply the slot to its path's context
procedure stage1(slot: Slot);
var
  p: PathId;
  bound: 0..10000;
begin
  if !slot.valid then
    return;
  end;

  -- Count commands inside every running drain
  if slot.kind = SLOT_COMMIT | slot.kind = SLOT_OTHER then
    for j: PathId do
      if watch[j].active & watch[j].commands < MAX_COUNT then
        watch[j].commands := watch[j].commands + 1;
      end;
    end;
  end;
  if slot.kind = SLOT_OTHER | slot.path = PATHS then
    return;
  end;

  p := slot.path;
  alias c: context[p] do
    switch slot.kind
    case SLOT_COMMIT:
      if c.state = RUN then
        c.state := WAIT;
      end;

    case SLOT_BYTE:
      if c.state = WAIT & c.at_boundary then
        if c.seamless then
          c.state := RUN;
          c.at_boundary := false;
        else
          c.state := DRAIN;
          c.remaining := drain_of(p);
          watch[p].active := CHECK_BOUNDS & p = watched;
          watch[p].elapsed := 0;
        end;
      elsif c.state = WAIT then
        c.at_boundary := true;
      end;

    case SLOT_SERVICE:
      if c.state = WAIT & c.at_boundary then
        -- Every path at its boundary served by a slot counts once in each running drain
        for j: PathId do
          if watch[j].active & watch[j].waits < MAX_COUNT then
            watch[j].waits := watch[j].waits + 1;
          end;
        end;
        if c.seamless then
          c.state := RUN;
        else
          c.state := DRAIN;
          c.remaining := drain_of(p);
          watch[p].active := CHECK_BOUNDS & p = watched;
          watch[p].elapsed := 0;
        end;
      elsif c.state = DRAIN then
        c.remaining := c.remaining - 1;
        if c.remaining = 0 then
          -- Check the drain bounds at its last drain slot
          bound := SHARE * (drain_sum() + 3 * drainers() + watch[p].commands
                            + WAIT_COST * watch[p].waits) + T + 3;
          if watch[p].elapsed > bound then
            error "drain bound for all paths exceeded";
          end;
          bound := SHARE * ((PATH_FACTOR * drainers() - 1) * drain_of(p)
                            + 3 * drainers() + watch[p].commands
                            + WAIT_COST * watch[p].waits) + T + 3;
          if CHECK_PATH_BOUND & watch[p].elapsed > bound then
            error "drain bound for one path exceeded";
          end;
          c.state := RUN;
          c.at_boundary := false;
          watch[p].active := false;
          watch[p].elapsed := 0;
          watch[p].commands := 0;
          watch[p].waits := 0;
        end;
      end;

    else
    end;
  end;
end;

ruleset first: PathId do
startstate
begin
  watched := first;
  level := ROOM;
  credit := true;
  in_ready := true;
  throttle_phase := false;
  draining := false;
  drain_debt := 0;
  command_valid := false;
  command_phase := COMMAND_IDLE;
  command_path := PATHS;
  commands_left := COMMANDS;
  service_pointer := 0;
  service_pick := 0;
  service_any := false;
  pick_waiting := false;
  stage0.valid := false;
  stage0.kind := SLOT_BYTE;
  stage0.path := PATHS;
  stage0.last := false;
  for p: PathId do
    context[p].state := RUN;
    context[p].at_boundary := false;
    context[p].seamless := drain_of(p) = 0;
    context[p].remaining := 0;
    context[p].committed := false;
    watch[p].active := false;
    watch[p].elapsed := 0;
    watch[p].commands := 0;
    watch[p].waits := 0;
    watch[p].waiting_drains := 0;
    watch[p].served := false;
    was_waiting[p] := false;
    wait_slots[p] := 0;
    for q: PathId do
      watch[p].turns[q] := 0;
    end;
  end;

  -- The cycles before the start count as free
  for i: FreeIndex do
    free_age[i] := i - 1;
  end;
  since_due := SHARE - 1;
  excess := 0;
  freed_when_full := false;
end;
end;

-- One clock cycle. offer 0 is no byte, offer 1 a byte of a path outside the
-- model or of a path that runs or drains, offer 2 + p the byte of waiting path
-- p that ends its codeword or, at the boundary, starts the next one. leaves is
-- the slots that leave the buffer, grows whether a slot entering a buffer with
-- room fills it. raise p commits path p, raise PATHS + p commits path p at its
-- boundary, raise 2 * PATHS brings a command for a path outside the model.
ruleset offer: 0..PATHS+1; leaves: 0..1; grows: boolean; raise: 0..2*PATHS+1 do
  rule "cycle"
    (BACKPRESSURE | leaves = 0 & !grows)
    & !(INPUT_WINDOW & offer != 0 & in_ready & free_age[FREE] > WINDOW - 2)
    & (offer < 2 | context[offer - 2].state = WAIT)
    & (raise = 2 * PATHS + 1
       | !command_valid & command_phase = COMMAND_IDLE
         & (raise = 2 * PATHS & commands_left > 0
            | raise < 2 * PATHS & context[raise % PATHS].state = RUN
              & !context[raise % PATHS].committed))
  ==>
  var
    in_valid: boolean;
    input_transfer: boolean;
    command_armed: boolean;
    command_waiting: boolean;
    control_ready: boolean;
    room_now: boolean;
    issue_control: boolean;
    slot_enters: boolean;
    need_free: boolean;
    raised: Debt;
    paid: Debt;
    held: Debt;
    debt_next: Debt;
    debt_due: boolean;
    level_next: Level;
    room_next: boolean;
    pick_next: PathId;
    slot: Slot;
    taken: boolean;
    rise: -100..100;
    offset: PathId;
    offset_waiting: boolean;
    wanted_any: boolean;
    draining_any: boolean;
    served: PathId;
    served_draining: boolean;
  begin
    in_valid := offer != 0;

    -- Stage 0 handshake and control slot issue
    command_armed := command_phase = COMMAND_ARMED;
    command_waiting := command_valid & command_phase != COMMAND_ISSUED;
    control_ready := command_armed | service_any;
    input_transfer := in_valid & in_ready;
    room_now := credit | leaves > 0;
    if FAULT_UNREGISTERED_ROOM then
      issue_control := !input_transfer & room_now & control_ready;
    else
      issue_control := !input_transfer & credit & control_ready;
    end;
    slot_enters := input_transfer | issue_control;
    need_free := command_waiting | any_waiting();
    offset := service_offset();
    offset_waiting := shown_waiting((service_pointer + offset) % PATHS);
    wanted_any := any_service();
    draining_any := any_draining();

    -- Drain debt
    raised := (drain_debt + 1 > T + 1) ? T + 1 : drain_debt + 1;
    if FAULT_SHORT_PAYMENT then
      paid := (raised > SHARE - 1) ? raised - (SHARE - 1) : 0;
    else
      paid := (raised > SHARE) ? raised - SHARE : 0;
    end;
    held := (raised > LIMIT) ? LIMIT : raised;
    if !draining then
      debt_next := FAULT_DEBT_KEPT ? drain_debt : 0;
    elsif !credit then
      debt_next := FAULT_DEBT_WITHOUT_ROOM ? held : drain_debt;
    elsif issue_control & !(FAULT_COMMAND_PAYS_NOTHING & command_armed) then
      debt_next := paid;
    else
      debt_next := held;
    end;
    debt_due := debt_next = LIMIT;

    -- Output buffer
    if level = FULL then
      if slot_enters & leaves = 0 then
        error "output buffer overflows";
      end;
      level_next := (slot_enters | leaves = 0) ? FULL : ROOM;
    else
      level_next := (slot_enters & leaves = 0 & grows) ? FULL : ROOM;
    end;
    room_next := level_next != FULL;

    -- Checks on this cycle
    if slot_enters & level = FULL then
      error "a slot enters a full output buffer";
    end;
    if freed_when_full & !credit then
      error "an entry freed in a full buffer is not given to the input";
    end;
    if INPUT_WINDOW & drain_debt = LIMIT then
      error "ready is low for the debt under the window input";
    end;
    if credit then
      if drain_debt = LIMIT then
        if since_due < SHARE - 1 then
          error "ready is low for the debt in two cycles with room of SHARE";
        end;
        since_due := 0;
      elsif since_due < SHARE - 1 then
        since_due := since_due + 1;
      end;
    end;
    if drain_debt > T then
      error "debt above T";
    end;

    -- Control slots issued while both draining, in turn
    served := service_pick;
    if issue_control & !command_armed then
      served_draining := context[served].state = DRAIN;
      for j: PathId do
        if j = watched & context[j].state = DRAIN & j != served & served_draining then
          if CHECK_TURNS & watch[j].turns[served] = TURN_LIMIT then
            error "turn rule: a draining path gets too many slots between two of another";
          end;
          if watch[j].turns[served] < TURN_LIMIT then
            watch[j].turns[served] := watch[j].turns[served] + 1;
          end;
        end;
        if j = watched & waiting(j) & !watch[j].served & !was_waiting[served] then
          if watch[j].waiting_drains = 1 then
            error "a drain slot goes ahead of a path at its boundary";
          end;
          watch[j].waiting_drains := 1;
        end;
      end;
      for q: PathId do
        watch[served].turns[q] := 0;
      end;
      watch[served].served := served = watched & waiting(served);
    end;

    -- Slots picked for a path while it waited
    if issue_control & !command_armed & pick_waiting
       & wait_slots[served] <= WAIT_SLOT_LIMIT then
      wait_slots[served] := wait_slots[served] + 1;
    end;
    -- Clear the count once neither the state nor the registered pick can add a slot
    for j: PathId do
      if !waiting(j) & !(pick_waiting & service_pick = j) then
        wait_slots[j] := 0;
      end;
    end;

    for j: PathId do
      if context[j].state != DRAIN then
        for q: PathId do
          watch[j].turns[q] := 0;
        end;
      end;
      if !waiting(j) then
        watch[j].waiting_drains := 0;
        watch[j].served := false;
      end;
      was_waiting[j] := waiting(j);
    end;

    -- Debt against slots since the debt started
    if !draining then
      excess := 0;
    elsif credit then
      rise := excess + 1;
      if issue_control then
        rise := rise - SHARE;
      end;
      if rise > T then
        error "SHARE * C >= n - T fails";
      end;
      excess := (rise < -CLAMP) ? -CLAMP : rise;
    end;
    if excess > debt_next then
      error "debt below n - SHARE * C";
    end;

    -- Window of the input
    if INPUT_WINDOW & credit then
      if input_transfer then
        for i: FreeIndex do
          if free_age[i] < WINDOW - 1 then
            free_age[i] := free_age[i] + 1;
          end;
        end;
      else
        for i := FREE to 2 by -1 do
          free_age[i] := (free_age[i - 1] < WINDOW - 1) ? free_age[i - 1] + 1 : WINDOW - 1;
        end;
        free_age[1] := 0;
      end;
    end;

    -- Stage 1, from the slot that stage 0 holds
    slot := stage0;
    taken := slot.valid & (slot.kind = SLOT_COMMIT | slot.kind = SLOT_OTHER);
    stage1(slot);

    -- Count cycles with room in running drains
    for j: PathId do
      if watch[j].active & credit then
        if watch[j].elapsed = MAX_COUNT then
          error "drain counter overflows";
        end;
        watch[j].elapsed := watch[j].elapsed + 1;
      end;
    end;

    -- Registers of stage 0
    pick_next := (service_pointer + offset) % PATHS;
    if issue_control & !command_armed then
      service_pointer := FAULT_POINTER_FIXED ? 0 : (served + 1) % PATHS;
    end;
    service_pick := pick_next;
    pick_waiting := offset_waiting;
    service_any := wanted_any;
    draining := draining_any;
    drain_debt := debt_next;
    freed_when_full := !credit & leaves > 0;
    level := level_next;
    credit := room_next;
    in_ready := room_next & !(need_free & !throttle_phase) & !debt_due;
    throttle_phase := !throttle_phase;

    stage0.valid := slot_enters;
    if input_transfer then
      stage0.kind := SLOT_BYTE;
      if offer = 1 then
        stage0.path := PATHS;
        stage0.last := false;
      else
        stage0.path := offer - 2;
        stage0.last := true;
      end;
    elsif issue_control & command_armed then
      stage0.kind := (command_path = PATHS) ? SLOT_OTHER : SLOT_COMMIT;
      stage0.path := command_path;
      stage0.last := false;
    elsif issue_control then
      stage0.kind := SLOT_SERVICE;
      stage0.path := served;
      stage0.last := false;
    else
      stage0.kind := SLOT_BYTE;
      stage0.path := PATHS;
      stage0.last := false;
    end;

    -- Command handshake; the interface drops valid with the taken pulse
    switch command_phase
    case COMMAND_IDLE:
      if command_valid then
        command_phase := COMMAND_ARMED;
      end;
    case COMMAND_ARMED:
      if issue_control then
        command_phase := COMMAND_ISSUED;
      end;
    else
      if taken then
        command_phase := COMMAND_IDLE;
      end;
    end;
    if taken then
      command_valid := false;
    end;
    if raise = 2 * PATHS then
      command_valid := true;
      command_path := PATHS;
      commands_left := commands_left - 1;
    elsif raise < 2 * PATHS then
      command_valid := true;
      command_path := raise % PATHS;
      context[raise % PATHS].committed := true;
      context[raise % PATHS].at_boundary := raise >= PATHS;
    end;
  end;
end;

invariant "a path at its boundary takes at most WAIT_SLOT_LIMIT control slots"
  forall p: PathId do wait_slots[p] <= WAIT_SLOT_LIMIT end;
