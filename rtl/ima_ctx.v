// Path context store

module ima_ctx #(
    parameter DIRECTION = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         slot_valid,
    input  wire [1:0]   slot_kind,
    input  wire [3:0]   slot_path,
    input  wire [114:0] command_config,

    output wire         command_done,
    output wire         command_refused,
    output wire [17:0]  command_discarded,

    output reg  [1:0]   depart,
    output reg          drop,
    output reg          event_valid,
    output reg  [2:0]   event_operation,

    output reg          write_enable,
    output reg          write_old,
    output reg  [7:0]   write_length,
    output reg  [11:0]  write_size,
    output reg  [8:0]   write_arrival,
    output reg  [8:0]   write_departure,
    output reg  [10:0]  write_lag,
    output reg  [10:0]  write_pointer,
    output reg          write_flip,

    output reg          read_enable,
    output reg          read_old,
    output reg  [7:0]   read_length,
    output reg  [11:0]  read_size,
    output reg  [8:0]   read_arrival,
    output reg  [8:0]   read_departure,
    output reg  [10:0]  read_lag,
    output reg  [10:0]  read_pointer,
    output reg          read_flip,

    output wire [47:0]  path_state,
    output wire [15:0]  path_empty,
    output wire [479:0] path_config,
    output wire [15:0]  path_service
);

    localparam [1:0] SLOT_BYTE    = 2'd0;
    localparam [1:0] SLOT_COMMIT  = 2'd1;
    localparam [1:0] SLOT_DISCARD = 2'd2;
    localparam [1:0] SLOT_SERVICE = 2'd3;

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_RUN    = 3'd1;
    localparam [2:0] STATE_WAIT   = 3'd2;
    localparam [2:0] STATE_SWITCH = 3'd3;
    localparam [2:0] STATE_DRAIN  = 3'd4;

    localparam [1:0] DEPART_NONE   = 2'd0;
    localparam [1:0] DEPART_PASS   = 2'd1;
    localparam [1:0] DEPART_STORED = 2'd2;
    localparam [1:0] DEPART_FILL   = 2'd3;

    localparam [2:0] EVENT_SWITCH     = 3'd1;
    localparam [2:0] EVENT_DRAIN      = 3'd2;
    localparam [2:0] EVENT_SWITCH_END = 3'd3;
    localparam [2:0] EVENT_RESTART    = 3'd4;
    localparam [2:0] EVENT_DISCARD    = 3'd5;

    localparam        UPSTREAM  = (DIRECTION == 1);
    // Saturate the super-block counts at 2047, above the largest lag of 2039
    localparam [11:0] SATURATED = 12'h7FF;

    // Pack the context fields into one entry. The upstream-only fields sit at the bottom and are not
    // stored downstream, where they would be constant registers.
    localparam EXTRA_BITS   = 31;
    localparam FULL_BITS    = 311 + EXTRA_BITS;
    localparam DROP_BITS    = UPSTREAM ? 0 : EXTRA_BITS;
    localparam CONTEXT_BITS = FULL_BITS - DROP_BITS;
    localparam ACTIVE_LOW   = CONTEXT_BITS - 94;
    localparam COUNT_LOW    = EXTRA_BITS - DROP_BITS;

    // Store a configuration record without the bits that no setting sets: the quotient of D by 2I has
    // 11 bits whenever the map stores, the base is used modulo 2^11, and the span quotient
    // (I - 1)(D - 1) / 2I stays below 2048.
    /* verilator lint_off UNUSEDSIGNAL */
    function [89:0] pack_record;
        input [93:0] record;
        begin
            pack_record = {record[93:85], record[83:73], record[70:51], record[49:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [93:0] unpack_record;
        input [89:0] packed_record;
        begin
            unpack_record = {packed_record[89:81], 1'b0, packed_record[80:70], 2'b00, packed_record[69:50], 1'b0,
                             packed_record[49:0]};
        end
    endfunction

    wire [CONTEXT_BITS*16-1:0] contexts;
    wire [CONTEXT_BITS-1:0]    slot_context = contexts[CONTEXT_BITS*slot_path +: CONTEXT_BITS];
    wire [FULL_BITS-1:0]       slot_full;

    generate
        if (UPSTREAM) begin : gen_full_upstream
            assign slot_full = slot_context;
        end else begin : gen_full_downstream
            assign slot_full = {slot_context, {EXTRA_BITS{1'b0}}};
        end
    endgenerate

    wire [2:0]   state;
    wire         at_boundary;
    wire [93:0]  active_config;
    wire         pending_seamless;
    wire [93:0]  other_config;
    wire         switched;
    wire [7:0]   branch;
    wire [7:0]   block;
    wire [8:0]   position;
    wire [11:0]  superblock;
    wire [10:0]  pointer;
    wire [8:0]   write_departure_now;
    wire [10:0]  write_lag_now;
    wire [8:0]   read_arrival_now;
    wire [10:0]  read_lag_now;
    wire [11:0]  old_superblock;
    wire [10:0]  old_pointer;
    wire [8:0]   old_read_arrival;
    wire [10:0]  old_read_lag;
    wire         old_offset;
    wire         old_switched;
    wire         flip;
    wire         old_flip;
    wire [17:0]  count;
    wire [8:0]   old_write_departure;
    wire [10:0]  old_write_lag;
    wire [8:0]   other_first_arrival;
    wire [11:0]  other_first_lag;

    // Read the slot's context
    wire [89:0]  active_packed;
    wire [89:0]  other_packed;
    wire [10:0]  superblock_stored;
    wire [10:0]  old_superblock_stored;
    wire [16:0]  count_stored;
    wire [30:0]  extra_stored;

    assign {state, at_boundary, active_packed, pending_seamless, other_packed, switched, branch, block,
            position, superblock_stored, pointer, write_departure_now, write_lag_now, read_arrival_now, read_lag_now,
            old_superblock_stored, old_read_arrival, flip, count_stored, extra_stored} = slot_full;

    assign active_config   = unpack_record(active_packed);
    assign superblock      = {1'b0, superblock_stored};
    assign old_superblock  = {1'b0, old_superblock_stored};
    assign count           = {1'b0, count_stored};

    // In SWITCH the other record is the old map's, whose I, Q and EN are the active map's and whose start
    // values are spent, so those bits hold the old map's switch-only fields. A commit is refused in SWITCH,
    // so no pending record needs them then. Downstream the old map has no write side, so its quotient of D
    // by 2I holds the old map's read lag as well.
    wire         in_switch    = (state == STATE_SWITCH);
    wire [93:0]  other_stored = unpack_record(other_packed);
    wire [13:0]  other_spare  = {other_stored[26:21], other_stored[7:0]};

    assign other_config        = in_switch ? {other_stored[93:30], active_config[29:21], other_stored[20:8], active_config[7:0]}
                                           : other_stored;
    assign old_pointer         = other_spare[10:0];
    assign old_flip            = other_spare[11];
    assign old_switched        = other_spare[12];
    assign old_offset          = other_spare[13];
    assign old_read_lag        = UPSTREAM ? extra_stored[30:20] : other_stored[49:39];
    assign old_write_departure = extra_stored[19:11];
    assign old_write_lag       = extra_stored[10:0];
    assign other_first_arrival = extra_stored[19:11];
    assign other_first_lag     = {1'b0, extra_stored[10:0]};

    // Field access to a configuration record. Each function reads one field of the record.
    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] field_length;
        input [93:0] record;
        begin
            field_length = record[7:0];
        end
    endfunction

    function [12:0] field_depth;
        input [93:0] record;
        begin
            field_depth = record[20:8];
        end
    endfunction

    function [8:0] field_depth_mod;
        input [93:0] record;
        begin
            field_depth_mod = record[38:30];
        end
    endfunction

    function [10:0] field_depth_div;
        input [93:0] record;
        begin
            field_depth_div = record[49:39];
        end
    endfunction

    function [8:0] field_inverse;
        input [93:0] record;
        begin
            field_inverse = record[59:51];
        end
    endfunction

    function [10:0] field_base;
        input [93:0] record;
        begin
            field_base = record[70:60];
        end
    endfunction

    function [11:0] field_span_div;
        input [93:0] record;
        begin
            field_span_div = record[84:73];
        end
    endfunction

    function [8:0] field_span_mod;
        input [93:0] record;
        begin
            field_span_mod = record[93:85];
        end
    endfunction

    // Ring size S = (D + 1) / 2
    function [11:0] ring_size;
        input [93:0] record;
        begin
            ring_size = record[20:9] + 12'd1;
        end
    endfunction

    // Branch step F = E mod I
    function [7:0] inverse_mod;
        input [93:0] record;
        reg   [8:0]  inverse;
        reg   [8:0]  length;
        begin
            inverse     = record[59:51];
            length      = {1'b0, record[7:0]};
            inverse_mod = (inverse >= length) ? inverse[7:0] - length[7:0] : inverse[7:0];
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // Framed start position of a map: 0 downstream, D mod 2I upstream
    /* verilator lint_off UNUSEDSIGNAL */
    function [8:0] start_position;
        input [93:0] record;
        begin
            start_position = UPSTREAM ? record[38:30] : 9'd0;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Add two framed positions modulo 2I: {carry, sum}
    function [9:0] add_position;
        input [8:0] left;
        input [8:0] right;
        input [7:0] length;
        reg   [9:0] sum;
        reg   [9:0] span;
        begin
            sum          = {1'b0, left} + {1'b0, right};
            span         = {1'b0, length, 1'b0};
            add_position = (sum >= span) ? {1'b1, sum[8:0] - span[8:0]} : {1'b0, sum[8:0]};
        end
    endfunction

    // Step (a, p, q) by one position with running sums: {a, p, q}
    function [28:0] step_side;
        input [8:0]  arrival;
        input [8:0]  departure;
        input [10:0] lag;
        input [8:0]  step_arrival;
        input [8:0]  step_departure;
        input [7:0]  step_branch;
        input [10:0] base;
        input [7:0]  length;
        input [10:0] half;
        reg   [9:0]  arrival_sum;
        reg   [9:0]  departure_sum;
        reg   [8:0]  branch_from;
        reg   [8:0]  branch_now;
        reg   [8:0]  branch_sum;
        reg   [9:0]  span;
        reg          arrival_wrap;
        reg          departure_wrap;
        reg          branch_wrap;
        reg   [10:0] lag_next;
        begin
            span           = {1'b0, length, 1'b0};
            arrival_sum    = {1'b0, arrival} + {1'b0, step_arrival};
            departure_sum  = {1'b0, departure} + {1'b0, step_departure};
            arrival_wrap   = (arrival_sum >= span);
            departure_wrap = (departure_sum >= span);
            branch_from    = UPSTREAM ? ((departure == 9'd0) ? span[8:0] - 9'd1 : departure - 9'd1) : arrival;
            branch_now     = (branch_from >= {1'b0, length}) ? branch_from - {1'b0, length} : branch_from;
            branch_sum     = branch_now + {1'b0, step_branch};
            branch_wrap    = (branch_sum >= {1'b0, length});
            lag_next       = lag + base + {10'd0, departure_wrap} - {10'd0, arrival_wrap};
            if (branch_wrap) begin
                lag_next = UPSTREAM ? lag_next + half : lag_next - half;
            end
            step_side = {arrival_wrap ? arrival_sum[8:0] - span[8:0] : arrival_sum[8:0],
                         departure_wrap ? departure_sum[8:0] - span[8:0] : departure_sum[8:0],
                         lag_next};
        end
    endfunction

    // Compare two (super-block, position) marks
    function earlier;
        input [12:0] left_block;
        input [8:0]  left_position;
        input [12:0] right_block;
        input [8:0]  right_position;
        begin
            earlier = (left_block < right_block) | ((left_block == right_block) & (left_position < right_position));
        end
    endfunction

    // Tell a real byte from one that arrived earlier its map started
    function real_byte;
        input [11:0] block_count;
        input [8:0]  framed;
        input [8:0]  arrival;
        input [10:0] lag;
        input        started_by_switch;
        input [93:0] record;
        reg   [9:0]  startup;
        reg   [12:0] startup_block;
        begin
            startup       = add_position(field_depth_mod(record), field_span_mod(record), field_length(record));
            startup_block = {1'b0, field_span_div(record)} + {12'd0, startup[9]};
            if (UPSTREAM & started_by_switch) begin
                real_byte = ~earlier({1'b0, block_count}, framed, startup_block, startup[8:0]);
            end else begin
                real_byte = ({1'b0, block_count} > {2'b0, lag})
                          | (({1'b0, block_count} == {2'b0, lag}) & (arrival >= start_position(record)));
            end
        end
    endfunction

    // Tell a byte sent at a map's depth from a far-end filler, by its departure
    function sent_at_depth;
        input [11:0] block_count;
        input [8:0]  departure;
        input [10:0] lag;
        input        started_by_switch;
        input [93:0] record;
        reg   [9:0]  startup;
        reg   [12:0] startup_block;
        begin
            startup       = add_position(field_depth_mod(record), field_span_mod(record), field_length(record));
            startup_block = {1'b0, field_span_div(record)} + {12'd0, startup[9]};
            sent_at_depth = ~started_by_switch
                          | ~earlier({1'b0, block_count} + {2'b0, lag}, departure, startup_block, startup[8:0]);
        end
    endfunction

    // Choose what a slot sends: {from the old map, kind}
    function [2:0] choose;
        input       mode_switch;
        input       mode_drain;
        input       pass;
        input       delay_free;
        input       active_real;
        input       old_due;
        input       old_real;
        input       active_switched;
        input       old_started_by_switch;
        begin
            if (pass & (~UPSTREAM | delay_free)) begin
                choose = {1'b0, mode_drain ? DEPART_NONE : DEPART_PASS};
            end else if (pass) begin
                // Send an upstream byte with no delay only when it is due as an old or a new byte, because
                // it is a filler otherwise. Its arrival and departure are equal, so the read tests apply. An
                // old map that a switch started has fillers of its own until its end of start-up.
                choose = {1'b0, ((mode_switch & old_due & old_real) | active_real) ? DEPART_PASS : DEPART_NONE};
            end else if (mode_switch & old_due) begin
                choose = old_real ? {1'b1, DEPART_STORED} : {1'b0, old_started_by_switch ? DEPART_NONE : DEPART_FILL};
            end else if (active_real) begin
                choose = {1'b0, DEPART_STORED};
            end else if (active_switched | (mode_drain & ~UPSTREAM)) begin
                choose = {1'b0, DEPART_NONE};
            end else begin
                choose = {1'b0, DEPART_FILL};
            end
        end
    endfunction

    // Classify the slot
    wire slot_byte    = slot_valid & (slot_kind == SLOT_BYTE);
    wire slot_commit  = slot_valid & (slot_kind == SLOT_COMMIT);
    wire slot_discard = slot_valid & (slot_kind == SLOT_DISCARD);
    wire slot_service = slot_valid & (slot_kind == SLOT_SERVICE);

    // Decode the state and the byte count
    wire state_idle  = (state == STATE_IDLE);
    wire state_run   = (state == STATE_RUN);
    wire state_wait  = (state == STATE_WAIT);
    wire state_drain = (state == STATE_DRAIN);
    wire count_zero  = (count == 18'd0);
    wire count_one   = (count == 18'd1);

    // Find the span of the active map
    wire span_zero = (field_span_div(active_config) == 12'd0) & (field_span_mod(active_config) == 9'd0);

    // Apply a waiting commit at the first slot of the next codeword. A byte or a service slot does it,
    // never the byte that ends a codeword, so the state always passes through WAIT.
    wire boundary     = state_wait & at_boundary & (slot_byte | slot_service);
    wire switch_start = boundary & pending_seamless;
    wire drain_start  = boundary & ~pending_seamless;

    // Start the pending map at once when an upstream drain has nothing to wait for
    wire instant_start = drain_start & UPSTREAM & span_zero;
    wire fresh_start   = switch_start | instant_start;

    // Starting values of the pending map
    wire [114:0] pending_record  = {other_first_lag, other_first_arrival, other_config};
    wire [9:0]   pending_startup = add_position(field_depth_mod(other_config), field_span_mod(other_config), field_length(other_config));

    wire [8:0]  fresh_position  = start_position(other_config);
    wire [8:0]  fresh_departure = UPSTREAM ? pending_startup[8:0] : 9'd0;
    wire [10:0] fresh_write_lag = UPSTREAM ? other_config[83:73] + {10'd0, pending_startup[9]} : 11'd0;
    wire [8:0]  fresh_arrival   = UPSTREAM ? pending_record[102:94] : 9'd0;
    wire [10:0] fresh_read_lag  = UPSTREAM ? pending_record[113:103] : 11'd0;

    // Give the old map an offset of 0 or I from the new framing
    wire old_offset_start = (position != fresh_position);

    // Move the active map aside and start the new one
    wire [2:0]  switch_state = span_zero ? STATE_RUN : STATE_SWITCH;
    wire [2:0]  instant_state = other_config[29] ? STATE_RUN : STATE_IDLE;

    wire [2:0]  work_state            = switch_start ? switch_state : (instant_start ? instant_state : (drain_start ? STATE_DRAIN : state));
    wire [93:0] work_config           = fresh_start ? other_config : active_config;
    wire [93:0] work_other            = switch_start ? active_config : other_config;
    wire        work_switched         = switch_start | (switched & ~instant_start);
    wire [8:0]  work_position         = fresh_start ? fresh_position : position;
    wire [11:0] work_superblock       = fresh_start ? 12'd0 : superblock;
    wire [10:0] work_pointer          = fresh_start ? 11'd0 : pointer;
    wire [8:0]  work_write_departure  = fresh_start ? fresh_departure : write_departure_now;
    wire [10:0] work_write_lag        = fresh_start ? fresh_write_lag : write_lag_now;
    wire [8:0]  work_read_arrival     = fresh_start ? fresh_arrival : read_arrival_now;
    wire [10:0] work_read_lag         = fresh_start ? fresh_read_lag : read_lag_now;
    wire        work_old_offset       = switch_start ? old_offset_start : old_offset;
    wire        work_old_switched     = switch_start ? switched : old_switched;
    wire        work_old_flip         = switch_start ? flip : old_flip;
    wire [10:0] work_old_pointer      = switch_start ? pointer : old_pointer;
    wire [8:0]  work_old_read_arrival = switch_start ? read_arrival_now : (drain_start ? position : old_read_arrival);
    wire [10:0] work_old_read_lag     = switch_start ? read_lag_now : old_read_lag;
    wire [8:0]  work_old_departure    = switch_start ? write_departure_now : old_write_departure;
    wire [10:0] work_old_write_lag    = switch_start ? write_lag_now : old_write_lag;
    wire [11:0] work_old_superblock   = switch_start ? superblock : (drain_start ? 12'd0 : old_superblock);
    wire [17:0] work_count            = instant_start ? 18'd0 : count;

    wire work_run    = (work_state == STATE_RUN) | (work_state == STATE_WAIT) | (work_state == STATE_SWITCH);
    wire work_switch = (work_state == STATE_SWITCH);
    wire work_drain  = (work_state == STATE_DRAIN);
    wire work_takes  = work_run | (work_drain & UPSTREAM);

    // Decode the working configurations
    wire [7:0]  length       = field_length(work_config);
    wire [8:0]  length_wide  = {1'b0, length};
    wire [8:0]  span         = {length, 1'b0};
    wire [11:0] size         = ring_size(work_config);
    wire [10:0] half         = work_config[19:9];
    wire [8:0]  depth_mod    = field_depth_mod(work_config);
    wire [8:0]  inverse      = field_inverse(work_config);
    wire [7:0]  branch_step  = inverse_mod(work_config);
    wire [10:0] depth_div    = field_depth_div(work_config);
    wire [10:0] base         = field_base(work_config);
    wire        stores       = (inverse != 9'd0);
    wire [7:0]  blocks       = work_config[28:21];
    wire [11:0] old_size     = ring_size(work_other);
    wire [10:0] old_half     = work_other[19:9];
    wire [8:0]  old_depth_mod = field_depth_mod(work_other);
    wire [8:0]  old_inverse  = field_inverse(work_other);
    wire [7:0]  old_branch_step = inverse_mod(work_other);
    wire [10:0] old_depth_div = field_depth_div(work_other);
    wire [10:0] old_base     = field_base(work_other);

    // Find the old map's framed position from the new map's
    wire [8:0]  old_offset_shift = work_old_offset ? length_wide : 9'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  old_position_sum = add_position(work_position, old_offset_shift, length);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  old_position     = old_position_sum[8:0];
    wire        old_upper        = work_old_offset & (work_position >= length_wide);

    // Keep the parity of every live map on one origin. A new map that starts I slots into the old map's
    // super-block sees the parities the other way round when I is odd, so it flips its spaces.
    wire        work_flip        = switch_start ? (flip ^ (old_offset_start & length[0])) : (instant_start ? 1'b0 : flip);

    // Step the active map
    wire        wrap          = (work_position == span - 9'd1);
    wire [8:0]  step_position = wrap ? 9'd0 : work_position + 9'd1;
    wire [11:0] step_superblock = (wrap & (work_superblock != SATURATED)) ? work_superblock + 12'd1 : work_superblock;
    wire [10:0] pointer_next  = work_pointer + 11'd1;
    wire [10:0] step_pointer  = ~wrap ? work_pointer : (({1'b0, pointer_next} == size) ? 11'd0 : pointer_next);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] write_stepped = UPSTREAM
        ? step_side(work_position, work_write_departure, work_write_lag, 9'd1, inverse, branch_step, base, length, half)
        : step_side(work_position, work_write_departure, work_write_lag, 9'd1, depth_mod, 8'd1, depth_div, length, half);
    wire [28:0] read_stepped = UPSTREAM
        ? step_side(work_read_arrival, work_position, work_read_lag, depth_mod, 9'd1, 8'd1, 11'd0 - depth_div, length, half)
        : step_side(work_read_arrival, work_position, work_read_lag, inverse, 9'd1, branch_step, base, length, half);

    /* verilator lint_on UNUSEDSIGNAL */

    wire [8:0]  step_write_departure = write_stepped[19:11];
    wire [10:0] step_write_lag       = write_stepped[10:0];
    wire [8:0]  step_read_arrival    = read_stepped[28:20];
    wire [10:0] step_read_lag        = read_stepped[10:0];

    // Step the old map
    wire        old_wrap          = (old_position == span - 9'd1);
    wire [8:0]  step_old_position = old_wrap ? 9'd0 : old_position + 9'd1;
    wire        old_count_wrap    = work_drain ? wrap : old_wrap;
    wire [11:0] step_old_superblock = (old_count_wrap & (work_old_superblock != SATURATED)) ? work_old_superblock + 12'd1 : work_old_superblock;
    wire [10:0] old_pointer_next  = work_old_pointer + 11'd1;
    wire [10:0] step_old_pointer  = ~old_wrap ? work_old_pointer : (({1'b0, old_pointer_next} == old_size) ? 11'd0 : old_pointer_next);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] old_read_stepped = UPSTREAM
        ? step_side(work_old_read_arrival, old_position, work_old_read_lag, old_depth_mod, 9'd1, 8'd1, 11'd0 - old_depth_div, length, old_half)
        : step_side(work_old_read_arrival, old_position, work_old_read_lag, old_inverse, 9'd1, old_branch_step, old_base, length, old_half);
    wire [28:0] old_write_stepped =
          step_side(old_position, work_old_departure, work_old_write_lag, 9'd1, old_inverse, old_branch_step, old_base, length, old_half);

    /* verilator lint_on UNUSEDSIGNAL */

    wire [8:0]  step_old_read_arrival = old_read_stepped[28:20];
    wire [10:0] step_old_read_lag     = old_read_stepped[10:0];
    wire [8:0]  step_old_departure    = old_write_stepped[19:11];
    wire [10:0] step_old_write_lag    = old_write_stepped[10:0];

    // Find the old map's end in the new framing, and an upstream drain's end in the old framing
    wire [9:0]  old_end_sum   = add_position(start_position(work_config), field_span_mod(work_other), length);
    wire [12:0] old_end_block = {1'b0, field_span_div(work_other)} + {12'd0, old_end_sum[9]};
    wire [8:0]  old_end       = old_end_sum[8:0];

    wire [9:0]  drain_end_sum   = add_position(work_old_read_arrival, field_span_mod(work_config), length);
    wire [12:0] drain_end_block = {1'b0, field_span_div(work_config)} + {12'd0, drain_end_sum[9]};
    wire [8:0]  drain_end       = drain_end_sum[8:0];

    // Decide what the slot itself sends
    wire pass_now = ~stores | (work_position == 9'd0) | (work_position == length_wide);

    // A downstream drain reads only bytes that arrived before the boundary, by the count of super-blocks
    // since the boundary and the boundary's position, which it keeps in the old map's fields.
    wire drain_due_now   = ({1'b0, work_old_superblock} < ({2'b0, work_read_lag} + {12'd0, work_read_arrival < work_old_read_arrival}));
    wire drain_keeps_now = UPSTREAM | ~work_drain | drain_due_now;
    wire active_real_now = drain_keeps_now & real_byte(work_superblock, work_position, work_read_arrival, work_read_lag, work_switched, work_config);
    wire old_real_now    = real_byte(work_old_superblock, old_position, work_old_read_arrival, work_old_read_lag, work_old_switched, work_other);
    wire old_due_now     = UPSTREAM
        ? earlier({1'b0, work_superblock}, work_position, old_end_block, old_end)
        : ({1'b0, work_superblock} + {12'd0, old_upper}) < ({2'b0, work_old_read_lag} + {12'd0, work_old_offset & (work_old_read_arrival < length_wide)});

    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] due_now  = choose(work_switch, work_drain, pass_now, ~stores, active_real_now, old_due_now, old_real_now, work_switched, work_old_switched);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0] due_kind = due_now[1:0];

    // Classify the arriving byte and pick the map it is written to
    wire stored_now = stores & ~pass_now;

    wire old_departure_upper = work_old_offset & (work_old_departure < length_wide);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] old_departure_sum     = add_position(work_old_departure, old_offset_shift, length);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0] old_departure_shifted = old_departure_sum[8:0];
    wire sent_old = work_switch & UPSTREAM
                  & earlier({1'b0, work_superblock} + {2'b0, work_old_write_lag} + {12'd0, old_upper}, old_departure_shifted,
                           old_end_block + {12'd0, old_departure_upper}, old_end)
                  & sent_at_depth(work_old_superblock, work_old_departure, work_old_write_lag, work_old_switched, work_other);
    wire sent_new = sent_at_depth(work_superblock, work_write_departure, work_write_lag, work_switched, work_config);
    wire sent_drain = earlier({1'b0, work_old_superblock} + {2'b0, work_write_lag}, work_write_departure, drain_end_block, drain_end);

    // Choose the slot's actions
    wire byte_run    = slot_byte & work_takes;
    wire drain_step  = slot_service & state_drain & ~count_zero & ~UPSTREAM;
    wire advance     = byte_run | drain_step;
    wire store_old   = byte_run & stored_now & (UPSTREAM ? (work_drain ? (sent_new & sent_drain) : sent_old) : 1'b0);
    wire store_new   = byte_run & stored_now & ~work_drain & ~sent_old & (UPSTREAM ? sent_new : 1'b1);
    wire store       = store_old | store_new;
    wire leaves      = (due_kind == DEPART_STORED);
    wire drained     = slot_service & state_drain & ~UPSTREAM & (count_zero | (count_one & leaves));
    wire commit_idle = slot_commit & state_idle;
    wire commit_run  = slot_commit & state_run;
    wire discard     = slot_discard & ~state_idle;
    wire dropped     = slot_byte & ~work_takes;

    // End the switch or the upstream drain at the old map's end
    wire switch_end = byte_run & work_switch & (step_superblock == old_end_block[11:0]) & ~old_end_block[12] & (step_position == old_end);
    wire drain_end_reached = byte_run & work_drain & UPSTREAM & ({1'b0, step_old_superblock} == drain_end_block) & (step_position == drain_end);
    wire restart     = drained | commit_idle | drain_end_reached;

    // Count the codeword
    wire block_end    = (branch == length - 8'd1);
    wire codeword_end = block_end & (block == blocks - 8'd1);

    wire [7:0] step_branch = block_end ? 8'd0 : branch + 8'd1;
    wire [7:0] step_block  = ~block_end ? block : (codeword_end ? 8'd0 : block + 8'd1);

    // Count stored bytes
    wire [17:0] count_up   = work_count + 18'd1;
    wire [17:0] count_down = work_count - 18'd1;
    wire [17:0] step_count = (store & ~leaves) ? count_up : ((leaves & ~store) ? count_down : work_count);

    // Classify a commit in RUN when it is taken
    wire [7:0]  command_length   = command_config[7:0];
    wire [12:0] command_depth    = command_config[20:8];
    wire        command_enable   = command_config[29];
    wire [8:0]  command_depth_mod = command_config[38:30];
    wire [8:0]  active_depth_mod = field_depth_mod(active_config);
    wire [8:0]  command_residue  = (command_depth_mod >= {1'b0, command_length}) ? command_depth_mod - {1'b0, command_length} : command_depth_mod;
    wire [8:0]  active_residue   = (active_depth_mod >= {1'b0, command_length}) ? active_depth_mod - {1'b0, command_length} : active_depth_mod;
    wire        command_seamless = command_enable & active_config[29] & (command_length == field_length(active_config))
                                 & (command_depth >= field_depth(active_config)) & (command_residue == active_residue);

    // Select the configuration that starts empty
    wire [114:0] start_record = slot_commit ? command_config : pending_record;
    wire [9:0]   start_sum    = add_position(start_record[38:30], start_record[93:85], start_record[7:0]);

    // Build the next context
    reg [2:0]   next_state;
    reg         next_at_boundary;
    reg [93:0]  next_config;
    reg         next_pending_seamless;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [114:0] next_other;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         next_switched;
    reg [7:0]   next_branch;
    reg [7:0]   next_block;
    reg [8:0]   next_position;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [11:0]  next_superblock;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [10:0]  next_pointer;
    reg [8:0]   next_write_departure;
    reg [10:0]  next_write_lag;
    reg [8:0]   next_read_arrival;
    reg [10:0]  next_read_lag;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [11:0]  next_old_superblock;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [10:0]  next_old_pointer;
    reg [8:0]   next_old_read_arrival;
    reg [10:0]  next_old_read_lag;
    reg         next_old_offset;
    reg         next_old_switched;
    reg         next_flip;
    reg         next_old_flip;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [17:0]  next_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [8:0]   next_old_departure;
    reg [10:0]  next_old_write_lag;
    reg         next_event_valid;
    reg [2:0]   next_event_operation;

    always @* begin
        next_state            = work_state;
        next_at_boundary      = at_boundary;
        next_config           = work_config;
        next_pending_seamless = pending_seamless;
        next_other            = {other_first_lag, other_first_arrival, work_other};
        next_switched         = work_switched;
        next_branch           = branch;
        next_block            = block;
        next_position         = work_position;
        next_superblock       = work_superblock;
        next_pointer          = work_pointer;
        next_write_departure  = work_write_departure;
        next_write_lag        = work_write_lag;
        next_read_arrival     = work_read_arrival;
        next_read_lag         = work_read_lag;
        next_old_superblock   = work_old_superblock;
        next_old_pointer      = work_old_pointer;
        next_old_read_arrival = work_old_read_arrival;
        next_old_read_lag     = work_old_read_lag;
        next_old_offset       = work_old_offset;
        next_old_switched     = work_old_switched;
        next_flip             = work_flip;
        next_old_flip         = work_old_flip;
        next_count            = work_count;
        next_old_departure    = work_old_departure;
        next_old_write_lag    = work_old_write_lag;
        next_event_valid      = boundary;
        next_event_operation  = switch_start ? EVENT_SWITCH : (instant_start ? EVENT_RESTART : (drain_start ? EVENT_DRAIN : 3'd0));

        // Step both maps
        if (advance) begin
            next_at_boundary     = codeword_end;
            next_branch          = step_branch;
            next_block           = step_block;
            next_position        = step_position;
            next_superblock      = step_superblock;
            next_pointer         = step_pointer;
            next_write_departure = step_write_departure;
            next_write_lag       = step_write_lag;
            next_read_arrival    = step_read_arrival;
            next_read_lag        = step_read_lag;
            next_old_superblock  = step_old_superblock;
            next_count           = step_count;
            if (work_switch) begin
                next_old_pointer      = step_old_pointer;
                next_old_read_arrival = step_old_read_arrival;
                next_old_read_lag     = step_old_read_lag;
                next_old_departure    = step_old_departure;
                next_old_write_lag    = step_old_write_lag;
            end
        end

        // End the switch
        if (switch_end) begin
            next_state           = STATE_RUN;
            next_event_valid     = 1'b1;
            next_event_operation = EVENT_SWITCH_END;
        end

        // Hold a commit until the codeword ends
        if (commit_run) begin
            next_state            = STATE_WAIT;
            next_other            = command_config;
            next_pending_seamless = command_seamless;
        end

        // Start a configuration empty at the first slot of a codeword
        if (restart) begin
            next_state           = start_record[29] ? STATE_RUN : STATE_IDLE;
            next_at_boundary     = 1'b1;
            next_config          = start_record[93:0];
            next_other           = start_record;
            next_switched        = 1'b0;
            next_branch          = 8'd0;
            next_block           = 8'd0;
            next_position        = UPSTREAM ? start_record[38:30] : 9'd0;
            next_superblock      = 12'd0;
            next_pointer         = 11'd0;
            next_write_departure = UPSTREAM ? start_sum[8:0] : 9'd0;
            next_write_lag       = UPSTREAM ? start_record[83:73] + {10'd0, start_sum[9]} : 11'd0;
            next_read_arrival    = UPSTREAM ? start_record[102:94] : 9'd0;
            next_read_lag        = UPSTREAM ? start_record[113:103] : 11'd0;
            next_flip            = 1'b0;
            next_count           = 18'd0;
            next_event_valid     = 1'b1;
            next_event_operation = EVENT_RESTART;
        end

        // Drop every stored byte
        if (discard) begin
            next_state           = STATE_IDLE;
            next_config          = 94'd0;
            next_switched        = 1'b0;
            next_count           = 18'd0;
            next_event_valid     = 1'b1;
            next_event_operation = EVENT_DISCARD;
        end
    end

    // Decide the prefetch for the path's next slot from the stepped context
    wire next_switch = (next_state == STATE_SWITCH);
    wire next_drain  = (next_state == STATE_DRAIN);
    wire pass_next   = ~stores | (step_position == 9'd0) | (step_position == length_wide);

    wire drain_due_next   = ({1'b0, step_old_superblock} < ({2'b0, step_read_lag} + {12'd0, step_read_arrival < work_old_read_arrival}));
    wire drain_keeps_next = UPSTREAM | ~next_drain | drain_due_next;
    wire active_real_next = drain_keeps_next & real_byte(step_superblock, step_position, step_read_arrival, step_read_lag, work_switched, work_config);
    wire old_real_next    = real_byte(step_old_superblock, step_old_position, step_old_read_arrival, step_old_read_lag, work_old_switched, work_other);
    wire old_upper_next   = work_old_offset & (step_position >= length_wide);
    wire old_due_next     = UPSTREAM
        ? earlier({1'b0, step_superblock}, step_position, old_end_block, old_end)
        : ({1'b0, step_superblock} + {12'd0, old_upper_next}) < ({2'b0, step_old_read_lag} + {12'd0, work_old_offset & (step_old_read_arrival < length_wide)});

    wire [2:0] due_next = choose(next_switch, next_drain, pass_next, ~stores, active_real_next, old_due_next, old_real_next, work_switched, work_old_switched);
    wire       prefetch = advance & ~restart & ~discard & (due_next[1:0] == DEPART_STORED);
    wire       prefetch_old = due_next[2];

    localparam [EXTRA_BITS-1:0] NO_EXTRA = {EXTRA_BITS{1'b0}};

    // Put the old map's switch-only fields into the other record's free bits
    wire        next_in_switch    = (next_state == STATE_SWITCH);
    wire [16:0] next_spare        = {3'b000, next_old_offset, next_old_switched, next_old_flip, next_old_pointer};
    wire [10:0] next_quotient     = (next_in_switch & ~UPSTREAM) ? next_old_read_lag : next_other[49:39];
    wire [93:0] next_other_stored = next_in_switch ? {next_other[93:50], next_quotient, next_other[38:30], next_spare[16:8],
                                                      next_other[20:8], next_spare[7:0]}
                                                   : {next_other[93:50], next_quotient, next_other[38:0]};
    wire [30:0] next_extra        = {next_old_read_lag, next_in_switch ? {next_old_departure, next_old_write_lag}
                                                                       : {next_other[102:94], next_other[113:103]}};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [FULL_BITS-1:0] next_full = {next_state, next_at_boundary, pack_record(next_config), next_pending_seamless,
                                      pack_record(next_other_stored), next_switched, next_branch, next_block,
                                      next_position, next_superblock[10:0], next_pointer, next_write_departure, next_write_lag,
                                      next_read_arrival, next_read_lag,
                                      next_old_superblock[10:0], next_old_read_arrival,
                                      next_flip, next_count[16:0], UPSTREAM ? next_extra : NO_EXTRA};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [CONTEXT_BITS-1:0] next_context = next_full[FULL_BITS-1:DROP_BITS];

    // Write back through one clock gate per entry
    genvar path;
    generate
        for (path = 0; path < 16; path = path + 1) begin : gen_entry
            wire                    entry_clk;
            reg  [CONTEXT_BITS-1:0] entry;

            ima_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_valid & (slot_path == path)),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= {CONTEXT_BITS{1'b0}};
                end else begin
                    entry <= next_context;
                end
            end

            assign contexts[CONTEXT_BITS*path+CONTEXT_BITS-1:CONTEXT_BITS*path] = entry;

            // Report status from the entry
            wire [2:0] entry_state       = entry[CONTEXT_BITS-1:CONTEXT_BITS-3];
            wire       entry_at_boundary = entry[CONTEXT_BITS-4];

            assign path_state[3*path+2:3*path]     = entry_state;
            assign path_config[30*path+29:30*path] = entry[ACTIVE_LOW+29:ACTIVE_LOW];
            assign path_empty[path]                = (entry[COUNT_LOW+16:COUNT_LOW] == 17'd0);
            assign path_service[path]              = ((entry_state == STATE_DRAIN) & ~UPSTREAM) | ((entry_state == STATE_WAIT) & entry_at_boundary);
        end
    endgenerate

    // End commands in stage 1, so that the new state shows from the next cycle
    assign command_done      = slot_commit | slot_discard;
    assign command_refused   = (slot_commit & ~(state_idle | state_run)) | (slot_discard & state_idle);
    assign command_discarded = discard ? count : 18'd0;

    // Register the stage 1 results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            depart          <= DEPART_NONE;
            drop            <= 1'b0;
            event_valid     <= 1'b0;
            event_operation <= 3'd0;
            write_enable    <= 1'b0;
            read_enable     <= 1'b0;
        end else begin
            depart          <= advance ? due_kind : DEPART_NONE;
            drop            <= dropped;
            event_valid     <= next_event_valid;
            event_operation <= next_event_operation;
            write_enable    <= store;
            read_enable     <= prefetch;
        end
    end

    // Write an upstream old byte to the old map's fields in a switch, and to the drained map's own in a drain
    wire store_other = store_old & work_switch;

    always @(posedge clk) begin
        write_old       <= store_old;
        write_length    <= length;
        write_size      <= store_other ? old_size : size;
        write_arrival   <= store_other ? old_position : work_position;
        write_departure <= store_other ? work_old_departure : work_write_departure;
        write_lag       <= store_other ? work_old_write_lag : work_write_lag;
        write_pointer   <= store_other ? work_old_pointer : work_pointer;
        write_flip      <= store_other ? work_old_flip : work_flip;
        read_old        <= prefetch_old | next_drain;
        read_length     <= length;
        read_size       <= prefetch_old ? old_size : size;
        read_arrival    <= prefetch_old ? step_old_read_arrival : step_read_arrival;
        read_departure  <= prefetch_old ? step_old_position : step_position;
        read_lag        <= prefetch_old ? step_old_read_lag : step_read_lag;
        read_pointer    <= prefetch_old ? step_old_pointer : step_pointer;
        read_flip       <= prefetch_old ? work_old_flip : next_flip;
    end

endmodule
