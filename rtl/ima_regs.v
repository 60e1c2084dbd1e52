// Register map and commands

module ima_regs #(
    parameter PAGES = 128
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         reg_request,
    input  wire         reg_write,
    input  wire [11:2]  reg_address,
    // Bits [30:29] are reserved in every writable register
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          reg_done,
    output reg          reg_error,
    output reg  [31:0]  reg_read_data,

    output reg          ds_command_valid,
    output reg  [3:0]   ds_command_path,
    output reg  [1:0]   ds_command_operation,
    output wire [114:0] ds_command_config,
    input  wire         ds_command_taken,
    input  wire         ds_command_refused,
    input  wire [17:0]  ds_command_discarded,
    input  wire [47:0]  ds_path_state,
    input  wire [15:0]  ds_path_empty,
    input  wire [479:0] ds_path_config,
    input  wire         ds_drop_pulse,

    output reg          us_command_valid,
    output reg  [3:0]   us_command_path,
    output reg  [1:0]   us_command_operation,
    output wire [114:0] us_command_config,
    input  wire         us_command_taken,
    input  wire         us_command_refused,
    input  wire [17:0]  us_command_discarded,
    input  wire [47:0]  us_path_state,
    input  wire [15:0]  us_path_empty,
    input  wire [479:0] us_path_config,
    input  wire         us_drop_pulse,

    output reg          alloc_start,
    output reg  [2:0]   alloc_operation,
    output reg  [4:0]   alloc_path,
    output reg  [29:0]  alloc_config,
    output reg  [29:0]  alloc_active_config,
    output reg          alloc_seamless,
    output reg  [7:0]   alloc_even_mask,
    output reg  [7:0]   alloc_odd_mask,
    input  wire         alloc_done,
    input  wire [2:0]   alloc_result,
    output reg  [7:0]   bank_direction,
    input  wire [47:0]  bank_free_count
);

    localparam [31:0]  ID_VALUE       = 32'h494D4101;
    localparam integer PAGES_PER_BANK = PAGES / 8;
    localparam [5:0]   BANK_PAGES     = PAGES_PER_BANK[5:0];

    // Word addresses of the global registers
    localparam [9:0] ID_WORD       = 10'h000;
    localparam [9:0] BANK_DIR_WORD = 10'h001;
    localparam [9:0] FREE_LO_WORD  = 10'h002;
    localparam [9:0] FREE_HI_WORD  = 10'h003;
    localparam [9:0] DROP_DS_WORD  = 10'h004;
    localparam [9:0] DROP_US_WORD  = 10'h005;
    localparam [9:0] RESULT_WORD   = 10'h006;

    // Registers of a path block
    localparam [1:0] PCFG_OFFSET   = 2'd0;
    localparam [1:0] ACFG_OFFSET   = 2'd1;
    localparam [1:0] CMD_OFFSET    = 2'd2;

    // Commands
    localparam [2:0] ALLOC   = 3'd1;
    localparam [2:0] RELEASE = 3'd2;
    localparam [2:0] COMMIT  = 3'd3;
    localparam [2:0] DISCARD = 3'd4;

    // Result codes
    localparam [2:0] DONE       = 3'd0;
    localparam [2:0] REFUSED    = 3'd1;
    localparam [2:0] BAD_CONFIG = 3'd2;
    localparam [2:0] BAD_ACCESS = 3'd5;

    // Path states
    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] RUN    = 3'd1;
    localparam [2:0] WAIT   = 3'd2;
    localparam [2:0] SWITCH = 3'd3;
    localparam [2:0] DRAIN  = 3'd4;

    // Sequencer
    localparam [1:0] READY      = 2'd0;
    localparam [1:0] ALLOCATING = 2'd1;
    localparam [1:0] COMMANDING = 2'd2;
    localparam [1:0] DERIVING   = 2'd3;

    reg [1:0]   sequence_state;
    wire [959:0] pending_config;
    reg [31:0]  pending_allocated;
    wire [575:0] discarded_count;
    reg [15:0]  drop_downstream;
    reg [15:0]  drop_upstream;
    reg [2:0]   result_code;
    reg [4:0]   result_path;
    reg [95:0]  previous_state;
    reg         discard_hold;
    reg [4:0]   discard_hold_path;
    reg [4:0]   command_owner;
    reg [2:0]   command_kind;
    reg         depth_start;

    // Join both directions, path p being {direction, tag}
    wire [95:0]  path_state  = {us_path_state, ds_path_state};
    wire [31:0]  path_empty  = {us_path_empty, ds_path_empty};
    wire [959:0] path_config = {us_path_config, ds_path_config};

    // Decode the word address
    wire [9:0] word          = reg_address;
    wire       in_path_block = word[9:7] == 3'b001;
    wire       in_discarded  = word[9:5] == 5'b01000;
    wire [4:0] path          = in_discarded ? word[4:0] : word[6:2];
    wire [1:0] path_offset   = word[1:0];
    wire       per_path      = in_path_block || in_discarded;

    // Select the addressed path
    wire [2:0]  state_of_path   = path_state[3*path+:3];
    wire        empty_of_path   = path_empty[path];
    wire [29:0] active_of_path  = path_config[30*path+:30];
    wire [29:0] pending_of_path = pending_config[30*path+:30];
    // A pending map that becomes active in this clock is no longer pending,
    // so that every reader sees the state and the pending bit of one clock
    wire [31:0] map_activated;
    wire [31:0] pending_now     = pending_allocated & ~map_activated;
    wire        allocated       = pending_now[path];
    wire [17:0] discarded       = discarded_count[18*path+:18];

    // Split the command word
    wire [2:0] operation = reg_write_data[2:0];
    wire [7:0] even_mask = reg_write_data[15:8];
    wire [7:0] odd_mask  = reg_write_data[23:16];

    // Detect a seamless change on a running path. The depth unit adds the
    // test of D modulo I before the allocator starts.
    wire running  = state_of_path == RUN || state_of_path == SWITCH;
    wire seamless = active_of_path[29] && pending_of_path[29]
                 && active_of_path[7:0] == pending_of_path[7:0]
                 && pending_of_path[20:8] >= active_of_path[20:8]
                 && running;

    // Check the ranges of the pending configuration
    wire pending_in_range = pending_of_path[7:0] != 8'd0 && pending_of_path[28:21] != 8'd0
                         && pending_of_path[20:8] != 13'd0 && pending_of_path[20:8] <= 13'd4096;

    // Refuse a command that the path state does not allow
    reg command_refused;
    always @(*) begin
        case (operation)
            ALLOC: begin
                command_refused = allocated || state_of_path == WAIT || state_of_path == DRAIN;
            end
            RELEASE: begin
                command_refused = !allocated || state_of_path == WAIT || state_of_path == DRAIN;
            end
            COMMIT: begin
                command_refused = !allocated || (state_of_path != IDLE && state_of_path != RUN);
            end
            DISCARD: begin
                command_refused = state_of_path == IDLE;
            end
            default: begin
                command_refused = 1'b0;
            end
        endcase
    end

    wire command_known = operation == ALLOC || operation == RELEASE || operation == COMMIT || operation == DISCARD;

    // Find banks that still hold pages
    reg [7:0] occupied_banks;
    integer   bank;
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            occupied_banks[bank] = bank_free_count[6*bank+:6] != BANK_PAGES;
        end
    end

    wire owner_change_refused = |((reg_write_data[7:0] ^ bank_direction) & occupied_banks);

    // Read any register
    reg        read_ok;
    reg [31:0] read_value;
    always @(*) begin
        read_ok    = 1'b1;
        read_value = 32'd0;
        if (in_path_block) begin
            case (path_offset)
                PCFG_OFFSET: begin
                    read_value = {pending_of_path[29], 2'd0, pending_of_path[28:0]};
                end
                ACFG_OFFSET: begin
                    read_value = {active_of_path[29], 2'd0, active_of_path[28:0]};
                end
                CMD_OFFSET: begin
                    read_value = 32'd0;
                end
                default: begin
                    read_value = {27'd0, empty_of_path, allocated, state_of_path};
                end
            endcase
        end else if (in_discarded) begin
            read_value = {14'd0, discarded};
        end else begin
            case (word)
                ID_WORD: begin
                    read_value = ID_VALUE;
                end
                BANK_DIR_WORD: begin
                    read_value = {24'd0, bank_direction};
                end
                FREE_LO_WORD: begin
                    read_value = {2'd0, bank_free_count[23:18], 2'd0, bank_free_count[17:12],
                                  2'd0, bank_free_count[11:6], 2'd0, bank_free_count[5:0]};
                end
                FREE_HI_WORD: begin
                    read_value = {2'd0, bank_free_count[47:42], 2'd0, bank_free_count[41:36],
                                  2'd0, bank_free_count[35:30], 2'd0, bank_free_count[29:24]};
                end
                DROP_DS_WORD: begin
                    read_value = {16'd0, drop_downstream};
                end
                DROP_US_WORD: begin
                    read_value = {16'd0, drop_upstream};
                end
                RESULT_WORD: begin
                    read_value = {19'd0, result_path, 5'd0, result_code};
                end
                default: begin
                    read_ok = 1'b0;
                end
            endcase
        end
    end

    // Sort a write by target
    wire write_bank_dir = !per_path && word == BANK_DIR_WORD;
    wire write_drop_ds  = !per_path && word == DROP_DS_WORD;
    wire write_drop_us  = !per_path && word == DROP_US_WORD;
    wire write_pcfg     = in_path_block && path_offset == PCFG_OFFSET;
    wire write_cmd      = in_path_block && path_offset == CMD_OFFSET;
    wire write_allowed  = write_bank_dir || write_drop_ds || write_drop_us || write_pcfg || write_cmd;

    wire ready_request  = sequence_state == READY && reg_request;
    wire clear_drop_ds  = ready_request && reg_write && write_drop_ds;
    wire clear_drop_us  = ready_request && reg_write && write_drop_us;

    // Answer of the direction that holds the command
    wire        command_upstream = command_owner[4];
    wire        command_taken    = command_upstream ? us_command_taken : ds_command_taken;
    wire        command_blocked  = command_upstream ? us_command_refused : ds_command_refused;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] command_count    = command_upstream ? us_command_discarded : ds_command_discarded;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        command_finished = sequence_state == COMMANDING && command_taken;
    wire        discard_accepted = command_finished && !command_blocked && command_kind == DISCARD;

    // Store each path's configuration and discard count in its own registers.
    // A store through a variable part-select is written out by synthesis in a
    // form that the sign-off simulator evaluates wrongly.
    wire pcfg_store    = sequence_state == READY && reg_request && reg_write
                      && write_allowed && !write_bank_dir && write_pcfg && !allocated;
    wire discard_store = sequence_state == COMMANDING && command_taken && !command_blocked && command_kind == DISCARD;

    genvar stored;
    generate
        for (stored = 0; stored < 32; stored = stored + 1) begin : g_path_store
            localparam [4:0] PATH = stored;
            reg [29:0] config_q;
            // Keep 17 bits, since a path never holds the whole pool
            reg [16:0] discarded_q;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    config_q    <= 30'd0;
                    discarded_q <= 17'd0;
                end else begin
                    if (pcfg_store && path == PATH) begin
                        config_q <= {reg_write_data[31], reg_write_data[28:0]};
                    end
                    if (discard_store && command_owner == PATH) begin
                        discarded_q <= command_count[16:0];
                    end
                end
            end
            assign pending_config[30*stored+:30]  = config_q;
            assign discarded_count[18*stored+:18] = {1'b0, discarded_q};
        end
    endgenerate

    // Derive the depth constants of the configuration in alloc_config
    wire        depth_done;
    wire        depth_ok;
    wire        depth_same_class;
    wire [8:0]  depth_remainder;
    wire [11:0] depth_quotient;
    wire [8:0]  depth_inverse;
    wire [12:0] depth_base;
    wire [11:0] span_quotient;
    wire [8:0]  span_remainder;
    wire [8:0]  start_position;
    wire [11:0] start_lag;

    ima_depth u_depth (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (depth_start),
        .direction       (alloc_path[4]),
        .length          (alloc_config[7:0]),
        .depth           (alloc_config[20:8]),
        .other_depth     (alloc_active_config[20:8]),
        .done            (depth_done),
        .ok              (depth_ok),
        .same_class      (depth_same_class),
        .depth_remainder (depth_remainder),
        .depth_quotient  (depth_quotient),
        .inverse         (depth_inverse),
        .base            (depth_base),
        .span_quotient   (span_quotient),
        .span_remainder  (span_remainder),
        .start_position  (start_position),
        .start_lag       (start_lag)
    );

    wire map_enabled = alloc_config[29];
    wire map_stores  = map_enabled && alloc_config[7:0] > 8'd1 && alloc_config[20:8] > 13'd1;

    // Build the record of a commit. Both pipes see it and only the one with
    // command_valid takes it.
    wire [114:0] command_record = {map_enabled ? start_lag : 12'd0,
                                   map_enabled ? start_position : 9'd0,
                                   span_remainder,
                                   span_quotient,
                                   map_enabled ? depth_base : 13'd0,
                                   map_enabled ? depth_inverse : 9'd0,
                                   depth_quotient,
                                   depth_remainder,
                                   alloc_config};

    assign ds_command_config = command_record;
    assign us_command_config = command_record;

    wire [2:0]  owner_state      = path_state[3*command_owner+:3];

    // Watch for the pending map becoming active at a boundary or a drain end,
    // in the clock in which path_state shows the new state
    reg [31:0] activated;
    reg [2:0]  state_before;
    reg [2:0]  state_now;
    reg        leaves_wait;
    reg        discarding;
    integer    index;
    always @(*) begin
        activated = 32'd0;
        for (index = 0; index < 32; index = index + 1) begin
            state_before = previous_state[3*index+:3];
            state_now    = path_state[3*index+:3];
            leaves_wait  = (state_before == WAIT && state_now != WAIT && state_now != DRAIN)
                        || (state_before == DRAIN && state_now != DRAIN);
            discarding   = (discard_hold && discard_hold_path == index[4:0])
                        || (discard_accepted && command_owner == index[4:0]);
            if (leaves_wait && !(state_now == IDLE && discarding)) begin
                activated[index] = 1'b1;
            end
        end
    end
    assign map_activated = activated;

    // Track the pending map of every path
    reg [31:0] allocated_clear;
    reg [31:0] allocated_set;
    always @(*) begin
        allocated_clear = map_activated;
        allocated_set   = 32'd0;

        // Apply command outcomes
        if (sequence_state == ALLOCATING && alloc_done && alloc_result == DONE) begin
            if (command_kind == ALLOC) begin
                allocated_set[command_owner] = 1'b1;
            end else begin
                allocated_clear[command_owner] = 1'b1;
            end
        end
        if (command_finished && !command_blocked && command_kind == COMMIT && owner_state == IDLE) begin
            allocated_clear[command_owner] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_state       <= READY;
            reg_done             <= 1'b0;
            reg_error            <= 1'b0;
            reg_read_data        <= 32'd0;
            ds_command_valid     <= 1'b0;
            ds_command_path      <= 4'd0;
            ds_command_operation <= 2'd0;
            us_command_valid     <= 1'b0;
            us_command_path      <= 4'd0;
            us_command_operation <= 2'd0;
            alloc_start          <= 1'b0;
            alloc_operation      <= 3'd0;
            alloc_path           <= 5'd0;
            alloc_config         <= 30'd0;
            alloc_active_config  <= 30'd0;
            alloc_seamless       <= 1'b0;
            alloc_even_mask      <= 8'd0;
            alloc_odd_mask       <= 8'd0;
            bank_direction       <= 8'hF0;
            pending_allocated    <= 32'd0;
            drop_downstream      <= 16'd0;
            drop_upstream        <= 16'd0;
            result_code          <= DONE;
            result_path          <= 5'd0;
            previous_state       <= 96'd0;
            discard_hold         <= 1'b0;
            discard_hold_path    <= 5'd0;
            command_owner        <= 5'd0;
            command_kind         <= 3'd0;
            depth_start          <= 1'b0;
        end else begin
            reg_done          <= 1'b0;
            alloc_start       <= 1'b0;
            depth_start       <= 1'b0;
            previous_state    <= path_state;
            pending_allocated <= (pending_allocated & ~allocated_clear) | allocated_set;

            // Count dropped bytes up to saturation
            if (clear_drop_ds) begin
                drop_downstream <= {15'd0, ds_drop_pulse};
            end else if (ds_drop_pulse && drop_downstream != 16'hFFFF) begin
                drop_downstream <= drop_downstream + 16'd1;
            end
            if (clear_drop_us) begin
                drop_upstream <= {15'd0, us_drop_pulse};
            end else if (us_drop_pulse && drop_upstream != 16'hFFFF) begin
                drop_upstream <= drop_upstream + 16'd1;
            end

            // Forget a discard once its path is seen idle
            if (discard_hold && previous_state[3*discard_hold_path+:3] == IDLE) begin
                discard_hold <= 1'b0;
            end
            if (discard_accepted) begin
                discard_hold      <= 1'b1;
                discard_hold_path <= command_owner;
            end

            case (sequence_state)
                READY: begin
                    if (reg_request) begin
                        reg_read_data <= 32'd0;
                        reg_error     <= 1'b0;
                        reg_done      <= 1'b1;
                        command_owner <= path;
                        command_kind  <= operation;

                        if (!reg_write) begin
                            // Read
                            if (read_ok) begin
                                reg_read_data <= read_value;
                            end else begin
                                reg_error   <= 1'b1;
                                result_code <= BAD_ACCESS;
                                result_path <= per_path ? path : 5'd0;
                            end
                        end else if (!write_allowed) begin
                            // Write to a read-only or missing register
                            reg_error   <= 1'b1;
                            result_code <= BAD_ACCESS;
                            result_path <= per_path ? path : 5'd0;
                        end else if (write_bank_dir) begin
                            if (owner_change_refused) begin
                                reg_error   <= 1'b1;
                                result_code <= REFUSED;
                                result_path <= 5'd0;
                            end else begin
                                bank_direction <= reg_write_data[7:0];
                            end
                        end else if (write_pcfg) begin
                            if (allocated) begin
                                reg_error   <= 1'b1;
                                result_code <= REFUSED;
                                result_path <= path;
                            end
                        end else if (write_cmd) begin
                            result_path <= path;
                            if (!command_known) begin
                                reg_error   <= 1'b1;
                                result_code <= BAD_ACCESS;
                            end else if (command_refused) begin
                                reg_error   <= 1'b1;
                                result_code <= REFUSED;
                            end else if (operation == ALLOC && !pending_in_range) begin
                                reg_error   <= 1'b1;
                                result_code <= BAD_CONFIG;
                            end else if (operation != DISCARD) begin
                                // Derive the depth constants for an allocation or a commit, and
                                // hand a release to the allocator at once
                                reg_done            <= 1'b0;
                                alloc_start         <= operation == RELEASE;
                                depth_start         <= operation != RELEASE;
                                alloc_operation     <= operation;
                                alloc_path          <= path;
                                alloc_config        <= pending_of_path;
                                alloc_active_config <= active_of_path;
                                alloc_seamless      <= seamless;
                                alloc_even_mask     <= even_mask;
                                alloc_odd_mask      <= odd_mask;
                                sequence_state      <= operation == RELEASE ? ALLOCATING : DERIVING;
                            end else begin
                                // Hand a discard to the path's pipe
                                reg_done <= 1'b0;
                                if (path[4]) begin
                                    us_command_valid     <= 1'b1;
                                    us_command_path      <= path[3:0];
                                    us_command_operation <= 2'd2;
                                end else begin
                                    ds_command_valid     <= 1'b1;
                                    ds_command_path      <= path[3:0];
                                    ds_command_operation <= 2'd2;
                                end
                                sequence_state <= COMMANDING;
                            end
                        end
                    end
                end

                // Refuse a map that cannot be stored, else go on to the allocator or the pipe
                DERIVING: begin
                    if (depth_done) begin
                        if (command_kind == ALLOC) begin
                            if (map_stores && !depth_ok) begin
                                reg_done       <= 1'b1;
                                reg_error      <= 1'b1;
                                result_code    <= BAD_CONFIG;
                                sequence_state <= READY;
                            end else begin
                                alloc_start    <= 1'b1;
                                alloc_seamless <= alloc_seamless && depth_same_class;
                                sequence_state <= ALLOCATING;
                            end
                        end else begin
                            if (alloc_path[4]) begin
                                us_command_valid     <= 1'b1;
                                us_command_path      <= alloc_path[3:0];
                                us_command_operation <= 2'd1;
                            end else begin
                                ds_command_valid     <= 1'b1;
                                ds_command_path      <= alloc_path[3:0];
                                ds_command_operation <= 2'd1;
                            end
                            sequence_state <= COMMANDING;
                        end
                    end
                end

                ALLOCATING: begin
                    if (alloc_done) begin
                        reg_done       <= 1'b1;
                        reg_error      <= alloc_result != DONE;
                        result_code    <= alloc_result;
                        sequence_state <= READY;
                    end
                end

                default: begin
                    if (command_taken) begin
                        ds_command_valid <= 1'b0;
                        us_command_valid <= 1'b0;
                        reg_done         <= 1'b1;
                        reg_error        <= command_blocked;
                        result_code      <= command_blocked ? REFUSED : DONE;
                        sequence_state <= READY;
                    end
                end
            endcase
        end
    end

endmodule
