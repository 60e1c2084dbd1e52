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
    input  wire [28:0]  command_config,
    input  wire [11:0]  command_longest,

    output wire         command_done,
    output wire         command_refused,
    output wire [17:0]  command_discarded,

    output reg  [1:0]   depart,
    output reg          drop,
    output reg          event_valid,
    output reg  [2:0]   event_operation,

    output reg          write_enable,
    output reg  [7:0]   write_length,
    output reg  [7:0]   write_branch,
    output reg  [11:0]  write_ring_last,
    output reg  [11:0]  write_delay,
    output reg  [11:0]  write_ring,
    output reg  [10:0]  write_top,

    output reg          read_enable,
    output reg  [2:0]   read_state,
    output reg  [7:0]   read_length,
    output reg  [7:0]   read_branch,
    output reg  [11:0]  read_age,
    output reg  [11:0]  read_delay,
    output reg  [11:0]  read_ring_last,
    output reg  [11:0]  read_ring,
    output reg  [10:0]  read_top,
    output reg  [11:0]  read_old_age,
    output reg  [11:0]  read_old_delay,
    output reg  [11:0]  read_old_ring_last,
    output reg  [11:0]  read_old_ring,
    output reg  [10:0]  read_old_top,

    output wire [47:0]  path_state,
    output wire [15:0]  path_empty,
    output wire [463:0] path_config,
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

    // Pack the context fields into one entry
    localparam CONTEXT_BITS = 241;

    wire [CONTEXT_BITS*16-1:0] contexts;
    wire [CONTEXT_BITS-1:0]    slot_context = contexts[CONTEXT_BITS*slot_path +: CONTEXT_BITS];

    wire [2:0]  state;
    wire [28:0] active_config;
    wire        at_boundary;
    wire        pending_seamless;
    wire [11:0] longest;
    wire [28:0] pending_config;
    wire [11:0] pending_longest;
    wire [7:0]  branch;
    wire [7:0]  block;
    wire [11:0] ring;
    wire [10:0] top;
    wire [11:0] age;
    wire [11:0] delay;
    wire        switched;
    wire [11:0] old_depth;
    wire [11:0] old_longest;
    wire [11:0] old_ring;
    wire [10:0] old_top;
    wire [11:0] old_age;
    wire [11:0] old_delay;
    wire        old_switched;
    wire [17:0] count;

    // Read the slot's context
    assign {state, active_config, at_boundary, pending_seamless, longest, pending_config, pending_longest,
            branch, block, ring, top, age, delay, switched,
            old_depth, old_longest, old_ring, old_top, old_age, old_delay, old_switched,
            count} = slot_context;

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

    // Find the last slot of each map's rings
    wire [7:0]  length        = active_config[7:0];
    wire [11:0] depth         = active_config[19:8];
    wire        length_even   = ~length[0];
    wire [11:0] pending_depth = pending_config[19:8];
    wire [11:0] ring_last     = longest + (length_even ? depth : 12'd0);
    wire [11:0] old_ring_last = old_longest + (length_even ? old_depth : 12'd0);
    wire [11:0] pending_last  = pending_longest + (length_even ? pending_depth : 12'd0);

    // Apply a waiting commit at the first slot of the next codeword. A byte or a service slot does it,
    // never the byte that ends a codeword, so the state always passes through WAIT.
    wire boundary     = state_wait & at_boundary & (slot_byte | slot_service);
    wire switch_start = boundary & pending_seamless;
    wire drain_start  = boundary & ~pending_seamless;

    // Skip SWITCH when the old map holds nothing
    wire [2:0]  switch_state = (longest == 12'd0) ? STATE_RUN : STATE_SWITCH;

    // Move the active map aside and start the new one
    wire [2:0]  work_state         = switch_start ? switch_state : (drain_start ? STATE_DRAIN : state);
    wire [28:0] work_config        = switch_start ? pending_config : active_config;
    wire [11:0] work_longest       = switch_start ? pending_longest : longest;
    wire [11:0] work_ring          = switch_start ? 12'd0 : ring;
    wire [10:0] work_top           = switch_start ? 11'd0 : top;
    wire [11:0] work_age           = boundary ? 12'd0 : age;
    wire [11:0] work_delay         = switch_start ? ((DIRECTION == 1) ? pending_longest : 12'd0) : delay;
    wire        work_switched      = switch_start | switched;
    wire [11:0] work_ring_last     = switch_start ? pending_last : ring_last;
    wire [11:0] work_old_depth     = boundary ? depth : old_depth;
    wire [11:0] work_old_longest   = boundary ? longest : old_longest;
    wire [11:0] work_old_ring      = boundary ? ring : old_ring;
    wire [10:0] work_old_top       = boundary ? top : old_top;
    wire [11:0] work_old_age       = boundary ? age : old_age;
    wire [11:0] work_old_delay     = boundary ? delay : old_delay;
    wire        work_old_switched  = boundary ? switched : old_switched;
    wire [11:0] work_old_ring_last = boundary ? ring_last : old_ring_last;

    // Decode the working configuration
    wire [7:0]  work_length  = work_config[7:0];
    wire [11:0] work_depth   = work_config[19:8];
    wire [7:0]  work_blocks  = work_config[27:20];
    wire [7:0]  last_branch  = work_length - 8'd1;
    wire [7:0]  start_branch = (DIRECTION == 1) ? last_branch : 8'd0;

    wire work_run    = (work_state == STATE_RUN) | (work_state == STATE_WAIT) | (work_state == STATE_SWITCH);
    wire work_switch = (work_state == STATE_SWITCH);
    wire work_drain  = (work_state == STATE_DRAIN);

    // Decide what the slot sends. A map made by a seamless switch sends bubbles, not fill bytes,
    // in the slots that it never received, and a drain sends stored bytes only.
    wire old_due     = (work_switch | work_drain) & (work_age < work_old_delay);
    wire old_real    = (work_old_age >= work_old_delay);
    wire active_real = (work_age >= work_delay);
    wire delay_zero  = (work_delay == 12'd0);

    reg [1:0] due_kind;

    always @* begin
        if (old_due) begin
            if (old_real) begin
                due_kind = DEPART_STORED;
            end else if (work_old_switched | work_drain) begin
                due_kind = DEPART_NONE;
            end else begin
                due_kind = DEPART_FILL;
            end
        end else if (work_drain) begin
            due_kind = DEPART_NONE;
        end else if (delay_zero) begin
            due_kind = DEPART_PASS;
        end else if (active_real) begin
            due_kind = DEPART_STORED;
        end else if (work_switched) begin
            due_kind = DEPART_NONE;
        end else begin
            due_kind = DEPART_FILL;
        end
    end

    // Choose the slot's actions
    wire byte_run    = slot_byte & work_run;
    wire drain_step  = slot_service & state_drain & ~count_zero;
    wire advance     = byte_run | drain_step;
    wire store       = byte_run & ~delay_zero;
    wire leaves      = (due_kind == DEPART_STORED);
    wire drained     = slot_service & state_drain & (count_zero | (count_one & leaves));
    wire commit_idle = slot_commit & state_idle;
    wire commit_run  = slot_commit & state_run;
    wire discard     = slot_discard & ~state_idle;
    wire restart     = drained | commit_idle;
    wire dropped     = slot_byte & ~work_run;

    // Step to the path's next slot
    wire block_end    = (DIRECTION == 1) ? (branch == 8'd0) : (branch == last_branch);
    wire codeword_end = block_end & (block == work_blocks - 8'd1);

    wire [7:0]  stepped_branch  = (DIRECTION == 1) ? branch - 8'd1 : branch + 8'd1;
    wire [7:0]  step_branch     = block_end ? start_branch : stepped_branch;
    wire [7:0]  step_block      = ~block_end ? block : (codeword_end ? 8'd0 : block + 8'd1);
    wire [11:0] step_ring       = ~block_end ? work_ring : ((work_ring == work_ring_last) ? 12'd0 : work_ring + 12'd1);
    wire [10:0] step_top        = ~block_end ? work_top : ((work_top == work_ring_last[11:1]) ? 11'd0 : work_top + 11'd1);
    wire [11:0] step_age        = (block_end & (work_age != work_longest)) ? work_age + 12'd1 : work_age;
    wire [11:0] stepped_delay   = (DIRECTION == 1) ? work_delay - work_depth : work_delay + work_depth;
    wire [11:0] block_delay     = (DIRECTION == 1) ? work_longest : 12'd0;
    wire [11:0] step_delay      = block_end ? block_delay : stepped_delay;

    wire [11:0] step_old_ring     = ~block_end ? work_old_ring : ((work_old_ring == work_old_ring_last) ? 12'd0 : work_old_ring + 12'd1);
    wire [10:0] step_old_top      = ~block_end ? work_old_top : ((work_old_top == work_old_ring_last[11:1]) ? 11'd0 : work_old_top + 11'd1);
    wire [11:0] step_old_age      = (block_end & (work_old_age != work_old_longest)) ? work_old_age + 12'd1 : work_old_age;
    wire [11:0] stepped_old_delay = (DIRECTION == 1) ? work_old_delay - work_old_depth : work_old_delay + work_old_depth;
    wire [11:0] block_old_delay   = (DIRECTION == 1) ? work_old_longest : 12'd0;
    wire [11:0] step_old_delay    = block_end ? block_old_delay : stepped_old_delay;

    // Count stored bytes
    wire [17:0] count_up   = count + 18'd1;
    wire [17:0] count_down = count - 18'd1;
    wire [17:0] step_count = (store & ~leaves) ? count_up : ((leaves & ~store) ? count_down : count);

    // End the switch once the old map has sent its last byte
    wire switch_end = byte_run & work_switch & block_end & (step_age == work_old_longest);

    // Classify a commit in RUN when it is taken
    wire [7:0]  command_length   = command_config[7:0];
    wire [11:0] command_depth    = command_config[19:8];
    wire        command_enable   = command_config[28];
    wire        command_seamless = command_enable & (command_length == length) & (command_depth >= depth);

    // Select the configuration that starts empty
    wire [28:0] start_config  = slot_commit ? command_config : pending_config;
    wire [11:0] start_longest = slot_commit ? command_longest : pending_longest;
    wire [7:0]  start_length  = start_config[7:0];
    wire        start_enable  = start_config[28];

    // Build the next context
    reg [2:0]  next_state;
    reg [28:0] next_config;
    reg        next_at_boundary;
    reg        next_pending_seamless;
    reg [11:0] next_longest;
    reg [28:0] next_pending_config;
    reg [11:0] next_pending_longest;
    reg [7:0]  next_branch;
    reg [7:0]  next_block;
    reg [11:0] next_ring;
    reg [10:0] next_top;
    reg [11:0] next_age;
    reg [11:0] next_delay;
    reg        next_switched;
    reg [11:0] next_old_depth;
    reg [11:0] next_old_longest;
    reg [11:0] next_old_ring;
    reg [10:0] next_old_top;
    reg [11:0] next_old_age;
    reg [11:0] next_old_delay;
    reg        next_old_switched;
    reg [17:0] next_count;
    reg        next_event_valid;
    reg [2:0]  next_event_operation;

    always @* begin
        next_state            = work_state;
        next_config           = work_config;
        next_at_boundary      = at_boundary;
        next_pending_seamless = pending_seamless;
        next_longest          = work_longest;
        next_pending_config   = pending_config;
        next_pending_longest  = pending_longest;
        next_branch           = branch;
        next_block            = block;
        next_ring             = work_ring;
        next_top              = work_top;
        next_age              = work_age;
        next_delay            = work_delay;
        next_switched         = work_switched;
        next_old_depth        = work_old_depth;
        next_old_longest      = work_old_longest;
        next_old_ring         = work_old_ring;
        next_old_top          = work_old_top;
        next_old_age          = work_old_age;
        next_old_delay        = work_old_delay;
        next_old_switched     = work_old_switched;
        next_count            = count;
        next_event_valid      = boundary;
        next_event_operation  = switch_start ? EVENT_SWITCH : (drain_start ? EVENT_DRAIN : 3'd0);

        // Step both maps
        if (advance) begin
            next_at_boundary = codeword_end;
            next_branch      = step_branch;
            next_block       = step_block;
            next_ring        = step_ring;
            next_top         = step_top;
            next_age         = step_age;
            next_delay       = step_delay;
            next_old_ring    = step_old_ring;
            next_old_top     = step_old_top;
            next_old_age     = step_old_age;
            next_old_delay   = step_old_delay;
            next_count       = step_count;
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
            next_pending_config   = command_config;
            next_pending_longest  = command_longest;
            next_pending_seamless = command_seamless;
        end

        // Start a configuration empty at branch 0 of block 0
        if (restart) begin
            next_state           = start_enable ? STATE_RUN : STATE_IDLE;
            next_config          = start_config;
            next_at_boundary     = 1'b1;
            next_longest         = start_longest;
            next_pending_config  = start_config;
            next_pending_longest = start_longest;
            next_branch          = (DIRECTION == 1) ? start_length - 8'd1 : 8'd0;
            next_block           = 8'd0;
            next_ring            = 12'd0;
            next_top             = 11'd0;
            next_age             = 12'd0;
            next_delay           = (DIRECTION == 1) ? start_longest : 12'd0;
            next_switched        = 1'b0;
            next_count           = 18'd0;
            next_event_valid     = 1'b1;
            next_event_operation = EVENT_RESTART;
        end

        // Drop every stored byte
        if (discard) begin
            next_state           = STATE_IDLE;
            next_config          = 29'd0;
            next_longest         = 12'd0;
            next_switched        = 1'b0;
            next_count           = 18'd0;
            next_event_valid     = 1'b1;
            next_event_operation = EVENT_DISCARD;
        end
    end

    wire [CONTEXT_BITS-1:0] next_context = {next_state, next_config, next_at_boundary, next_pending_seamless, next_longest,
                                            next_pending_config, next_pending_longest,
                                            next_branch, next_block, next_ring, next_top, next_age, next_delay, next_switched,
                                            next_old_depth, next_old_longest, next_old_ring, next_old_top, next_old_age,
                                            next_old_delay, next_old_switched,
                                            next_count};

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
            wire       entry_at_boundary = entry[CONTEXT_BITS-33];

            assign path_state[3*path+2:3*path]     = entry_state;
            assign path_config[29*path+28:29*path] = entry[CONTEXT_BITS-4:CONTEXT_BITS-32];
            assign path_empty[path]                = (entry[17:0] == 18'd0);
            assign path_service[path]              = (entry_state == STATE_DRAIN) | ((entry_state == STATE_WAIT) & entry_at_boundary);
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
            read_enable     <= advance & ~drained;
        end
    end

    always @(posedge clk) begin
        write_length       <= work_length;
        write_branch       <= branch;
        write_ring_last    <= work_ring_last;
        write_delay        <= work_delay;
        write_ring         <= work_ring;
        write_top          <= work_top;
        read_state         <= next_state;
        read_length        <= next_config[7:0];
        read_branch        <= next_branch;
        read_age           <= next_age;
        read_delay         <= next_delay;
        read_ring_last     <= work_ring_last;
        read_ring          <= next_ring;
        read_top           <= next_top;
        read_old_age       <= next_old_age;
        read_old_delay     <= next_old_delay;
        read_old_ring_last <= work_old_ring_last;
        read_old_ring      <= next_old_ring;
        read_old_top       <= next_old_top;
    end

endmodule
