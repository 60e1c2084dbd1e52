-- Dundalk-IMA commands, maps and register crossing

const
  PATHS: 2;
  BANKS: 2;
  PAGES: 4;

  -- 2 gives a path of each direction, 1 two downstream paths that share
  -- both banks
  DIRECTIONS: 2;

  -- With two directions bank 1 is upstream, as 0xF0 gives the upper half
  -- of the banks
  BANK_DIR_RESET: DIRECTIONS = 2 ? 2 : 0;

  -- The full product of both halves is too large to check
  CHECK_COMMANDS: true;
  CHECK_CROSSING: false;

  -- Off only to show that the lookup check finds a moved bank on its own
  CHECK_PAGE_OWNERS: true;

  -- Seeded faults, all off in the checked model
  FAULT_ALLOC_WHILE_DRAIN: false;
  FAULT_TAKE_REQUEST_AFTER_RESET: false;
  FAULT_NO_SETTLE_AFTER_APB_RESET: false;
  FAULT_FLAG_SYNCHRONIZED_ONLY: false;
  FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE: false;
  FAULT_SWITCH_KEEPS_ACTIVE: false;
  FAULT_RESTART_BEFORE_EMPTY: false;
  FAULT_NO_DRAIN_SLOTS: false;
  FAULT_CONFIG_WRITE_WHILE_COMMITTED: false;
  FAULT_MOVE_BANK_IN_USE: false;

type
  -- A path number is {direction, tag}, with direction 0 downstream
  Path: 0..PATHS-1;
  PathTag: 0..PATHS/DIRECTIONS-1;
  Direction: 0..1;
  Page: 0..PAGES-1;
  PageCount: 0..PAGES;

  -- The bank is the top bit of the page number. A bank set has bit b for
  -- bank b, as BANK_DIR and the ALLOC masks do.
  Bank: 0..BANKS-1;
  BankSet: 0..(1 << BANKS)-1;

  -- Every configuration has I = 2 and Q = 1, so a codeword is one block of
  -- two bytes and branch 1 is the only stored branch. SHALLOW is D = 3 and
  -- DEEP is D = 5, a delay of one and two blocks. A map holds (D + 1) / 2
  -- bytes in pages of two bytes, which gives DEEP a second page.
  Config: enum {OFF, SHALLOW, DEEP};
  Delay: 0..2;
  Branch: 0..1;
  PathState: enum {IDLE, RUN, WAIT, SWITCHING, DRAIN};

  EntryState: enum {FREE, PENDING, ACTIVE, OLD};
  VirtualPage: 0..1;
  Entry: record
    state: EntryState;
    owner: Path;
    vpage: VirtualPage;
  end;

  Context: record
    state: PathState;
    active: Config;
    branch: Branch;
    stored: Delay;
    old: Config;
    old_stored: Delay;
    since: Delay;
    next: Config;
    drain_slots: 0..4;
  end;

  Operation: enum {WRITE_PCFG, WRITE_BANK_DIR, ALLOC, RELEASE, COMMIT,
                   DISCARD};
  Response: enum {OKAY, REFUSED};
  Tag: scalarset(4);
  Front: enum {FRONT_IDLE, FRONT_REQUEST, FRONT_RELEASE, FRONT_RESET_ACK,
               FRONT_SETTLE};
  Core: enum {CORE_IDLE, CORE_BUSY, CORE_COMMAND, CORE_DONE};
  Answer: enum {OPEN, ANSWERED, ANSWERED_RESET, ABANDONED};

var
  -- Core: page table, path contexts and register state
  table: array[Page] of Entry;
  bank_dir: BankSet;
  context: array[Path] of Context;
  pcfg: array[Path] of Config;
  pending: array[Path] of boolean;

  -- APB bus and front end (apb_clk)
  bus_active: boolean;
  bus_tag: Tag;
  front: Front;
  acknowledge_seen: boolean;
  reset_flag_seen: boolean;
  busy_seen: boolean;

  -- Crossing data, flip-flops without reset
  forward_tag: Tag;
  backward_tag: Tag;
  backward_response: Response;

  -- Core side of the crossing (clk)
  core_in_reset: boolean;
  core: Core;
  request_seen: boolean;
  reset_flag: boolean;
  reset_acknowledge_seen: boolean;
  acknowledge_was_low: boolean;
  command_operation: Operation;
  command_path: Path;
  command_config: Config;

  -- Checker state
  taken_tag: Tag;
  performed: array[Tag] of 0..1;
  live: array[Tag] of boolean;
  answer: array[Tag] of Answer;
  promised: array[Path] of Config;
  calm: boolean;

-- Configuration properties

-- Delay of branch 1 in blocks, (D - 1) / 2
function delay(c: Config): Delay;
begin
  switch c
  case OFF: return 0;
  case SHALLOW: return 1;
  else return 2;
  end;
end;

function pages_needed(c: Config): PageCount;
begin
  switch c
  case OFF: return 0;
  case SHALLOW: return 1;
  else return 2;
  end;
end;

function seamless(source: Config; target: Config): boolean;
begin
  return source != OFF & target != OFF & delay(target) >= delay(source);
end;

-- Paths and banks

function direction(p: Path): Direction;
begin
  return p / (PATHS / DIRECTIONS);
end;

function path_tag(p: Path): PathTag;
begin
  return p % (PATHS / DIRECTIONS);
end;

function bank_of(page: Page): Bank;
begin
  return page / (PAGES / BANKS);
end;

function in_set(b: Bank; banks: BankSet): boolean;
begin
  return ((banks >> b) & 1) = 1;
end;

function bank_direction(b: Bank): Direction;
begin
  return (bank_dir >> b) & 1;
end;

-- The entry holds only its owner's tag and takes the direction from its
-- bank, so this is how the page table matches a key or an event of path p
function entry_matches(page: Page; p: Path): boolean;
begin
  return bank_direction(bank_of(page)) = direction(p)
         & path_tag(table[page].owner) = path_tag(p);
end;

-- Page table

function map_pages(p: Path; s: EntryState): PageCount;
var n: PageCount;
begin
  n := 0;
  for page: Page do
    if table[page].state = s then
      if table[page].owner = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_pages(banks: BankSet): PageCount;
var n: PageCount;
begin
  n := 0;
  for page: Page do
    if table[page].state = FREE & in_set(bank_of(page), banks) then
      n := n + 1;
    end;
  end;
  return n;
end;

function banks_of_direction(banks: BankSet; d: Direction): boolean;
begin
  for b: Bank do
    if in_set(b, banks) & bank_direction(b) != d then
      return false;
    end;
  end;
  return true;
end;

-- Does a BANK_DIR write of value move a bank that holds a page in use
function moves_held_bank(value: BankSet): boolean;
begin
  for page: Page do
    if table[page].state != FREE
       & in_set(bank_of(page), value) != in_set(bank_of(page), bank_dir) then
      return true;
    end;
  end;
  return false;
end;

procedure free_entry(page: Page);
begin
  undefine table[page];
  table[page].state := FREE;
end;

procedure move_map(p: Path; source: EntryState; target: EntryState);
begin
  for page: Page do
    if table[page].state = source then
      if entry_matches(page, p) then
        if target = FREE then
          free_entry(page);
        else
          table[page].state := target;
        end;
      end;
    end;
  end;
end;

-- Claim the lowest-numbered free pages of the banks, one a virtual page
procedure claim(p: Path; c: Config; banks: BankSet);
var claimed: PageCount;
begin
  claimed := 0;
  for page: Page do
    if table[page].state = FREE & in_set(bank_of(page), banks)
       & claimed < pages_needed(c) then
      table[page].state := PENDING;
      table[page].owner := p;
      table[page].vpage := claimed;
      claimed := claimed + 1;
    end;
  end;
end;

-- Map events

procedure event_switch(p: Path);
begin
  if map_pages(p, OLD) != 0 then
    error "seamless switch while an old map is still present";
  end;
  if !FAULT_SWITCH_KEEPS_ACTIVE then
    move_map(p, ACTIVE, OLD);
  end;
  move_map(p, PENDING, ACTIVE);
end;

procedure event_drain(p: Path);
begin
  if map_pages(p, OLD) != 0 then
    error "drain starts while an old map is still present";
  end;
  move_map(p, ACTIVE, OLD);
end;

procedure event_switch_end(p: Path);
begin
  if context[p].old_stored != 0 then
    error "old map freed while it still holds bytes";
  end;
  move_map(p, OLD, FREE);
end;

procedure event_restart(p: Path);
begin
  if context[p].state = DRAIN then
    if context[p].old_stored != 0 then
      error "old map freed while it still holds bytes";
    end;
  end;
  move_map(p, OLD, FREE);
  move_map(p, PENDING, ACTIVE);
end;

procedure event_discard(p: Path);
begin
  move_map(p, ACTIVE, FREE);
  move_map(p, OLD, FREE);
end;

-- Path contexts

procedure make_idle(p: Path);
begin
  undefine context[p];
  context[p].state := IDLE;
  context[p].active := OFF;
end;

procedure start_path(p: Path; c: Config);
begin
  if c = OFF then
    make_idle(p);
  else
    undefine context[p];
    context[p].state := RUN;
    context[p].active := c;
    context[p].branch := 0;
    context[p].stored := 0;
  end;
end;

procedure activate(p: Path; c: Config);
begin
  if promised[p] != c then
    error "committed configuration lost";
  end;
  undefine promised[p];
  start_path(p, c);
end;

-- Apply the commit at a codeword boundary
procedure cross_boundary(p: Path);
begin
  alias x: context[p] do
    x.old := x.active;
    x.old_stored := x.stored;
    x.since := 0;
    if seamless(x.active, x.next) then
      if promised[p] != x.next then
        error "committed configuration lost";
      end;
      undefine promised[p];
      event_switch(p);
      x.state := SWITCHING;
      x.active := x.next;
      x.stored := 0;
      undefine x.next;
    else
      event_drain(p);
      x.state := DRAIN;
      undefine x.stored;
      x.drain_slots := 0;
    end;
  end;
end;

-- A byte in RUN, or in WAIT inside a codeword
procedure run_byte(p: Path);
begin
  alias x: context[p] do
    if x.branch = 0 then
      x.branch := 1;
    else
      if x.stored < delay(x.active) then
        x.stored := x.stored + 1;
      end;
      x.branch := 0;
    end;
  end;
end;

-- A byte during a seamless switch: read the old map, the new map or nothing
procedure switch_byte(p: Path);
begin
  alias x: context[p] do
    if x.branch = 0 then
      x.branch := 1;
    else
      if x.since < delay(x.old) then
        if x.old_stored = delay(x.old) - x.since then
          x.old_stored := x.old_stored - 1;
        end;
      end;
      if x.stored < delay(x.active) then
        x.stored := x.stored + 1;
      end;
      x.branch := 0;
      x.since := x.since + 1;

      -- End at the old map's end
      if x.since = delay(x.old) then
        event_switch_end(p);
        x.state := RUN;
        undefine x.old;
        undefine x.old_stored;
        undefine x.since;
      end;
    end;
  end;
end;

-- Core reset

procedure reset_core();
begin
  for p: Path do
    make_idle(p);
    pcfg[p] := OFF;
    pending[p] := false;
    undefine promised[p];
  end;
  for page: Page do
    free_entry(page);
  end;
  bank_dir := BANK_DIR_RESET;

  core := CORE_IDLE;
  undefine command_operation;
  undefine command_path;
  undefine command_config;
  undefine taken_tag;
  request_seen := false;
  reset_flag := true;
  reset_acknowledge_seen := false;
  if FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE then
    reset_acknowledge_seen := true;
    acknowledge_was_low := false;
  end;

  -- Clear the effect of every access
  for t: Tag do
    if !isundefined(live[t]) then
      live[t] := false;
    end;
  end;
end;

startstate
begin
  bus_active := false;
  undefine bus_tag;
  front := FRONT_IDLE;
  acknowledge_seen := false;
  reset_flag_seen := !FAULT_FLAG_SYNCHRONIZED_ONLY;
  busy_seen := false;

  undefine live;
  undefine performed;
  undefine answer;
  core_in_reset := false;
  calm := false;
  undefine acknowledge_was_low;
  reset_core();

  -- No reset on the crossing data
  undefine forward_tag;
  undefine backward_tag;
  undefine backward_response;
end;

-- Resets

-- rst_n also sets the front end's copy of the reset flag at once, so only
-- the release of the flag passes through the synchronizer.
rule "core reset asserts"
  !calm & !core_in_reset
==>
begin
  core_in_reset := true;
  reset_core();
  if !FAULT_FLAG_SYNCHRONIZED_ONLY then
    reset_flag_seen := true;
  end;
end;

rule "core reset ends"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "APB reset"
  CHECK_CROSSING & !calm
==>
begin
  if bus_active then
    answer[bus_tag] := ABANDONED;
    bus_active := false;
  end;
  acknowledge_seen := false;
  busy_seen := false;
  if FAULT_NO_SETTLE_AFTER_APB_RESET then
    front := FRONT_IDLE;
  else
    front := FRONT_SETTLE;
  end;
end;

-- APB master

function tag_in_use(t: Tag): boolean;
begin
  return (!isundefined(bus_tag) & t = bus_tag)
         | (!isundefined(forward_tag) & t = forward_tag)
         | (!isundefined(backward_tag) & t = backward_tag)
         | (!isundefined(taken_tag) & t = taken_tag);
end;

ruleset t: Tag do
  rule "APB access starts"
    CHECK_CROSSING & !bus_active & !tag_in_use(t)
  ==>
  begin
    bus_tag := t;
    bus_active := true;
    performed[t] := 0;
    live[t] := false;
    answer[t] := OPEN;

    -- Forget accesses that the core can no longer reach
    for u: Tag do
      if u != t & (isundefined(forward_tag) | u != forward_tag) then
        undefine performed[u];
        undefine live[u];
        undefine answer[u];
      end;
    end;
  end;
end;

-- Front end

rule "front end sends request"
  CHECK_CROSSING & front = FRONT_IDLE & bus_active
  & !reset_flag_seen & !acknowledge_seen
==>
begin
  forward_tag := bus_tag;
  front := FRONT_REQUEST;
end;

rule "front end answers from the acknowledge"
  CHECK_CROSSING & front = FRONT_REQUEST & acknowledge_seen & !reset_flag_seen
==>
begin
  if backward_tag != bus_tag then
    error "response belongs to another access";
  end;
  if performed[bus_tag] != 1 then
    error "access answered without being performed";
  end;
  if backward_response = OKAY then
    if !live[bus_tag] then
      error "OKAY for an access that a core reset had already cleared";
    end;
  end;
  answer[bus_tag] := ANSWERED;
  bus_active := false;
  front := FRONT_RELEASE;
end;

-- The front end answers without wait states while the core flags reset
rule "front end sees core reset"
  CHECK_CROSSING & reset_flag_seen
  & (front = FRONT_IDLE | front = FRONT_REQUEST | front = FRONT_RELEASE)
==>
begin
  if front = FRONT_REQUEST then
    if live[bus_tag] then
      error "pslverr for an access performed on the running core";
    end;
    answer[bus_tag] := ANSWERED_RESET;
    bus_active := false;
  end;
  front := FRONT_RESET_ACK;
end;

rule "front end refuses while core flags reset"
  CHECK_CROSSING & front = FRONT_RESET_ACK & bus_active
==>
begin
  if live[bus_tag] then
    error "pslverr for an access performed on the running core";
  end;
  answer[bus_tag] := ANSWERED_RESET;
  bus_active := false;
end;

rule "front end ends reset handshake"
  CHECK_CROSSING & front = FRONT_RESET_ACK & !reset_flag_seen
==>
begin
  front := FRONT_IDLE;
end;

rule "front end sees acknowledge low"
  CHECK_CROSSING & front = FRONT_RELEASE
  & !acknowledge_seen & !reset_flag_seen
==>
begin
  front := FRONT_IDLE;
end;

-- Stands for a fixed wait in which every synchronizer in both directions
-- passes its new value, followed by the core's busy level reading low.
rule "front end settles after APB reset"
  CHECK_CROSSING & front = FRONT_SETTLE
  & !request_seen & !reset_acknowledge_seen
  & core = CORE_IDLE & !busy_seen & !acknowledge_seen
==>
begin
  front := FRONT_IDLE;
end;

-- Synchronizers into apb_clk

rule "front end samples acknowledge"
  CHECK_CROSSING & acknowledge_seen != (core = CORE_DONE)
==>
begin
  acknowledge_seen := !acknowledge_seen;
  if acknowledge_seen then
    switch front
    case FRONT_REQUEST, FRONT_SETTLE:
    else
      error "acknowledge rises while the front end has no request";
    end;
  end;
end;

rule "front end samples core reset flag"
  CHECK_CROSSING & reset_flag_seen != reset_flag
==>
begin
  reset_flag_seen := reset_flag;
end;

rule "front end samples core busy"
  CHECK_CROSSING & busy_seen != (core != CORE_IDLE)
==>
begin
  busy_seen := !busy_seen;
end;

-- Synchronizers into clk

rule "core samples request"
  CHECK_CROSSING & !core_in_reset
  & request_seen != (front = FRONT_REQUEST)
==>
begin
  request_seen := !request_seen;
  if request_seen & core != CORE_IDLE then
    error "request rises while the core is still busy";
  end;
end;

rule "core samples reset acknowledge"
  CHECK_CROSSING & !core_in_reset
  & reset_acknowledge_seen != (front = FRONT_RESET_ACK)
==>
begin
  reset_acknowledge_seen := !reset_acknowledge_seen;
  if FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE & !reset_acknowledge_seen then
    acknowledge_was_low := true;
  end;
end;

-- Core side of the crossing

-- The flag stays set until the request has been seen low, so a request
-- that was raised before the core reset is never taken after it.
rule "core clears reset flag"
  CHECK_CROSSING & !core_in_reset & reset_flag & reset_acknowledge_seen
  & (!request_seen | FAULT_TAKE_REQUEST_AFTER_RESET)
  & (!FAULT_FLAG_NEEDS_FRESH_ACKNOWLEDGE | acknowledge_was_low)
==>
begin
  reset_flag := false;
end;

rule "core takes request"
  CHECK_CROSSING & !core_in_reset
  & core = CORE_IDLE & request_seen & !reset_flag
==>
begin
  core := CORE_BUSY;
  taken_tag := forward_tag;
end;

rule "core drops acknowledge"
  CHECK_CROSSING & !core_in_reset & core = CORE_DONE & !request_seen
==>
begin
  core := CORE_IDLE;
  undefine taken_tag;
end;

-- Register commands, checked and applied by the core. The bank set is the
-- value of a BANK_DIR write and the odd-ring mask of an ALLOC.
procedure execute(p: Path; o: Operation; c: Config; banks: BankSet;
                  var response: Response; var to_pipe: boolean);
begin
  response := OKAY;
  to_pipe := false;
  alias x: context[p] do
    switch o
    case WRITE_PCFG:
      if pending[p]
         | (!FAULT_CONFIG_WRITE_WHILE_COMMITTED
            & (x.state = WAIT | x.state = DRAIN)) then
        response := REFUSED;
      else
        pcfg[p] := c;
      end;

    case WRITE_BANK_DIR:
      if moves_held_bank(banks) & !FAULT_MOVE_BANK_IN_USE then
        response := REFUSED;
      else
        bank_dir := banks;
      end;

    case ALLOC:
      if pending[p] | x.state = WAIT
         | (x.state = DRAIN & !FAULT_ALLOC_WHILE_DRAIN) then
        response := REFUSED;
      elsif pages_needed(pcfg[p]) = 0 then
        -- A map that needs no page succeeds with any masks
        pending[p] := true;
      elsif !banks_of_direction(banks, direction(p)) then
        response := REFUSED;
      elsif free_pages(banks) < pages_needed(pcfg[p]) then
        response := REFUSED;
      else
        claim(p, pcfg[p], banks);
        pending[p] := true;
      end;

    case RELEASE:
      if !pending[p] | x.state = WAIT | x.state = DRAIN then
        response := REFUSED;
      else
        move_map(p, PENDING, FREE);
        pending[p] := false;
      end;

    case COMMIT:
      if !pending[p] | !(x.state = IDLE | x.state = RUN) then
        response := REFUSED;
      else
        to_pipe := true;
      end;

    case DISCARD:
      if x.state = IDLE then
        response := REFUSED;
      else
        to_pipe := true;
      end;
    end;
  end;

  if to_pipe then
    command_operation := o;
    command_path := p;
    command_config := pcfg[p];
  end;
end;

-- Register data that an operation ignores is zero, and BANK_DIR has path 0
function register_data(p: Path; o: Operation; c: Config;
                       banks: BankSet): boolean;
begin
  return (o = WRITE_PCFG | c = OFF)
         & (o = WRITE_BANK_DIR | o = ALLOC | banks = 0)
         & (o != WRITE_BANK_DIR | p = 0);
end;

-- Without the crossing, a command starts only when the previous one ended
ruleset p: Path; o: Operation; c: Config; banks: BankSet do
  rule "register access"
    !CHECK_CROSSING & !core_in_reset & core = CORE_IDLE
    & register_data(p, o, c, banks) & !(calm & o = DISCARD)
  ==>
  var
    response: Response;
    to_pipe: boolean;
  begin
    execute(p, o, c, banks, response, to_pipe);
    if to_pipe then
      core := CORE_COMMAND;
    end;
  end;
end;

-- Without the commands, an access either ends at once or waits for the pipe
ruleset p: Path; o: Operation; c: Config; banks: BankSet do
  rule "core performs access"
    CHECK_CROSSING & !core_in_reset & core = CORE_BUSY
    & (CHECK_COMMANDS & register_data(p, o, c, banks)
       | !CHECK_COMMANDS & (o = WRITE_PCFG | o = COMMIT) & c = OFF
         & banks = 0)
    & !(calm & o = DISCARD)
  ==>
  var
    response: Response;
    to_pipe: boolean;
  begin
    if forward_tag != taken_tag then
      error "crossing data changed while the core used it";
    end;
    if performed[forward_tag] != 0 then
      error "access performed twice";
    end;
    if answer[forward_tag] = ANSWERED_RESET then
      error "access performed after it was answered with pslverr";
    end;
    performed[forward_tag] := 1;
    live[forward_tag] := true;

    if CHECK_COMMANDS then
      execute(p, o, c, banks, response, to_pipe);
    else
      response := OKAY;
      to_pipe := o = COMMIT;
      if to_pipe then
        command_operation := o;
      end;
    end;

    if to_pipe then
      core := CORE_COMMAND;
    else
      backward_tag := forward_tag;
      backward_response := response;
      core := CORE_DONE;
    end;
  end;
end;

-- The pipe checks the path state again when it takes a command
rule "pipe takes command"
  !core_in_reset & core = CORE_COMMAND
==>
var
  p: Path;
  response: Response;
begin
  response := OKAY;
  if CHECK_COMMANDS then
    p := command_path;
    switch command_operation
    case COMMIT:
      switch context[p].state
      case RUN:
        context[p].state := WAIT;
        context[p].next := command_config;
        pending[p] := false;
        promised[p] := command_config;
      case IDLE:
        pending[p] := false;
        promised[p] := command_config;
        event_restart(p);
        activate(p, command_config);
      else
        error "commit reaches a path that left IDLE and RUN";
      end;

    case DISCARD:
      switch context[p].state
      case IDLE:
        response := REFUSED;
      case WAIT, DRAIN:
        event_discard(p);
        pending[p] := true;
        undefine promised[p];
        make_idle(p);
      else
        event_discard(p);
        make_idle(p);
      end;

    else
      error "unexpected command for the pipe";
    end;
  end;

  undefine command_operation;
  undefine command_path;
  undefine command_config;
  if CHECK_CROSSING then
    backward_tag := taken_tag;
    backward_response := response;
    core := CORE_DONE;
  else
    core := CORE_IDLE;
  end;
end;

-- Byte pipeline, one slot at a time

ruleset p: Path do
  rule "byte arrives"
    !core_in_reset
    & (context[p].state = RUN | context[p].state = WAIT
       | context[p].state = SWITCHING)
  ==>
  begin
    switch context[p].state
    case RUN:
      run_byte(p);
    case WAIT:
      if context[p].branch = 0 then
        -- The first byte of a codeword applies the commit, then goes to the
        -- new map, or is dropped when the path drains.
        cross_boundary(p);
        if context[p].state = SWITCHING then
          switch_byte(p);
        end;
      else
        run_byte(p);
      end;
    case SWITCHING:
      switch_byte(p);
    end;
  end;

  rule "control slot at the boundary"
    !core_in_reset & context[p].state = WAIT & context[p].branch = 0
  ==>
  begin
    cross_boundary(p);
  end;

  rule "drain slot"
    !core_in_reset & context[p].state = DRAIN & !FAULT_NO_DRAIN_SLOTS
  ==>
  begin
    alias x: context[p] do
      x.drain_slots := x.drain_slots + 1;
      if x.drain_slots > 2 * delay(x.old) then
        error "drain takes more than (D - 1) * (I - 1) slots";
      end;

      if x.old_stored != 0 then
        if x.branch = 0 then
          x.branch := 1;
        else
          if x.old_stored = delay(x.old) - x.since then
            x.old_stored := x.old_stored - 1;
          end;
          x.branch := 0;
          x.since := x.since + 1;
        end;
      end;

      if x.old_stored = 0 | FAULT_RESTART_BEFORE_EMPTY then
        event_restart(p);
        activate(p, x.next);
      end;
    end;
  end;
end;

-- Invariants

function lookup_count_ok(): boolean;
var count: array[Path] of array[VirtualPage] of array[EntryState] of PageCount;
begin
  for p: Path do
    for v: VirtualPage do
      for s: EntryState do
        count[p][v][s] := 0;
      end;
    end;
  end;
  for page: Page do
    alias e: table[page] do
      if e.state = ACTIVE | e.state = OLD then
        if count[e.owner][e.vpage][e.state] != 0 then
          return false;
        end;
        count[e.owner][e.vpage][e.state] := 1;
      end;
    end;
  end;
  return true;
end;

function expected_pages(p: Path; s: EntryState): PageCount;
begin
  alias x: context[p] do
    switch s
    case PENDING:
      if pending[p] then
        return pages_needed(pcfg[p]);
      elsif x.state = WAIT | x.state = DRAIN then
        return pages_needed(x.next);
      else
        return 0;
      end;
    case ACTIVE:
      if x.state = DRAIN then
        return 0;
      else
        return pages_needed(x.active);
      end;
    case OLD:
      if x.state = SWITCHING | x.state = DRAIN then
        return pages_needed(x.old);
      else
        return 0;
      end;
    else
      return 0;
    end;
  end;
end;

function maps_match_table(): boolean;
var count: array[Path] of array[VirtualPage] of array[EntryState] of PageCount;
begin
  for p: Path do
    for v: VirtualPage do
      for s: EntryState do
        count[p][v][s] := 0;
      end;
    end;
  end;
  for page: Page do
    alias e: table[page] do
      if e.state != FREE then
        alias n: count[e.owner][e.vpage][e.state] do
          n := n + 1;
        end;
      end;
    end;
  end;
  for p: Path do
    for s: EntryState do
      if s != FREE then
        for v: VirtualPage do
          if count[p][v][s] != (v < expected_pages(p, s) ? 1 : 0) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function owners_in_their_banks(): boolean;
begin
  for page: Page do
    if table[page].state != FREE then
      if bank_direction(bank_of(page)) != direction(table[page].owner) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Keys differ from entries only in the path, so compare each entry that a
-- lookup can want with each path as the page table matches it and by the
-- full path number
function lookups_by_bank_ok(): boolean;
begin
  for page: Page do
    alias e: table[page] do
      if e.state = ACTIVE | e.state = OLD then
        for p: Path do
          if entry_matches(page, p) != (e.owner = p) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no pending map is allocated while its path waits or drains"
  forall p: Path do
    (context[p].state = WAIT | context[p].state = DRAIN) -> !pending[p]
  end;

invariant "no lookup matches two entries"
  lookup_count_ok();

invariant "every map owns exactly its pages"
  !CHECK_PAGE_OWNERS | maps_match_table();

invariant "a page that is not free lies in a bank of its owner's direction"
  !CHECK_PAGE_OWNERS | owners_in_their_banks();

invariant "a lookup in its direction's banks finds what a full search finds"
  lookups_by_bank_ok();

invariant "a commit is outstanding exactly in WAIT and DRAIN"
  forall p: Path do
    (context[p].state = WAIT | context[p].state = DRAIN)
      = !isundefined(promised[p])
  end;

invariant "IDLE has no active configuration"
  forall p: Path do
    (context[p].state = IDLE) = (context[p].active = OFF)
  end;

-- Progress

-- Every state has a calm copy, in which no reset and no discard can happen,
-- so the liveness properties below must hold without their help.
rule "no more resets or discards"
  !calm & !core_in_reset
==>
begin
  calm := true;
end;

ruleset p: Path do
  liveness "every path can reach RUN or IDLE again"
    context[p].state = RUN | context[p].state = IDLE;
end;

liveness "every APB access ends"
  !bus_active;

liveness "the crossing can return to idle"
  front = FRONT_IDLE & core = CORE_IDLE;
