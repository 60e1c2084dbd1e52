// Page allocator

module ima_alloc #(
    parameter PAGES     = 128,
    parameter PAGE_BITS = $clog2(PAGES)
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 alloc_start,
    input  wire [2:0]           alloc_operation,
    input  wire [4:0]           alloc_path,
    // The register map checks Q, and the seamless decision arrives ready
    // made in alloc_seamless
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [29:0]          alloc_config,
    input  wire [29:0]          alloc_active_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 alloc_seamless,
    input  wire [7:0]           alloc_even_mask,
    input  wire [7:0]           alloc_odd_mask,
    output reg                  alloc_done,
    output reg  [2:0]           alloc_result,
    input  wire [7:0]           bank_direction,
    input  wire [47:0]          bank_free_count,

    output reg  [PAGE_BITS-1:0] entry_index,
    input  wire [PAGE_BITS+7:0] entry_read_data,
    output reg                  entry_write,
    output reg  [PAGE_BITS+7:0] entry_write_data,
    output reg                  release_valid,
    output reg  [4:0]           release_path
);

    localparam OFFSET_BITS = 17 - PAGE_BITS;
    localparam COUNT_BITS  = PAGE_BITS + 1;

    localparam [19:0]          PAGE_ROUND = (20'd1 << OFFSET_BITS) - 20'd1;
    localparam [PAGE_BITS-1:0] LAST_INDEX = {PAGE_BITS{1'b1}};

    localparam ALLOC   = 3'd1;
    localparam RELEASE = 3'd2;

    localparam DONE         = 3'd0;
    localparam BAD_MASKS    = 3'd3;
    localparam NO_SPACE     = 3'd4;
    localparam BAD_COMMAND  = 3'd5;

    localparam FREE    = 2'd0;
    localparam PENDING = 2'd1;
    localparam ACTIVE  = 2'd2;

    localparam IDLE    = 3'd0;
    localparam SIZE    = 3'd2;
    localparam NEEDS   = 3'd3;
    localparam SCAN    = 3'd4;
    localparam CHECK   = 3'd5;
    localparam CLAIM   = 3'd6;
    localparam FINISH  = 3'd7;

    reg [2:0]            state;
    reg [2:0]            result;
    reg [19:0]           even_size;
    reg [19:0]           odd_size;
    reg [19:0]           even_needs;
    reg [19:0]           odd_needs;
    reg [COUNT_BITS-1:0] even_count;
    reg [COUNT_BITS-1:0] odd_count;
    reg [7:0]            active_even_banks;
    reg [7:0]            active_odd_banks;

    wire [7:0]  block_length = alloc_config[7:0];
    wire [12:0] depth        = alloc_config[20:8];
    wire        enabled      = alloc_config[29];
    wire        stores       = enabled && block_length > 8'd1 && depth > 13'd1;

    // Split the table entry
    wire [1:0]  read_state  = entry_read_data[PAGE_BITS+7:PAGE_BITS+6];
    wire [4:0]  read_owner  = entry_read_data[PAGE_BITS+5:PAGE_BITS+1];
    wire        read_parity = entry_read_data[PAGE_BITS];
    wire [2:0]  read_bank   = entry_index[PAGE_BITS-1:PAGE_BITS-3];

    // Count the rings of each parity and their size (D + 1) / 2
    wire [6:0]  odd_rings  = block_length[7:1];
    wire [6:0]  even_rings = odd_rings - {6'd0, !block_length[0]};
    wire [11:0] ring_size  = depth[12:1] + {11'd0, depth[0]};

    // Sum the free pages of the masked banks
    reg     [COUNT_BITS-1:0] even_free;
    reg     [COUNT_BITS-1:0] odd_free;
    integer                  bank;

    always @(*) begin
        even_free = {COUNT_BITS{1'b0}};
        odd_free  = {COUNT_BITS{1'b0}};
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (alloc_even_mask[bank]) begin
                even_free = even_free + {{(COUNT_BITS-6){1'b0}}, bank_free_count[6*bank+:6]};
            end
            if (alloc_odd_mask[bank]) begin
                odd_free = odd_free + {{(COUNT_BITS-6){1'b0}}, bank_free_count[6*bank+:6]};
            end
        end
    end

    // Check the masks against each other, the directions and the active map
    wire [7:0] used_banks     = alloc_even_mask | alloc_odd_mask;
    wire [7:0] foreign_banks  = alloc_path[4] ? ~bank_direction : bank_direction;
    wire       masks_overlap  = |(alloc_even_mask & alloc_odd_mask);
    wire       masks_foreign  = |(used_banks & foreign_banks);
    wire       parity_clash   = |(alloc_even_mask & active_odd_banks) || |(alloc_odd_mask & active_even_banks);
    wire       space_short    = {{(20-COUNT_BITS){1'b0}}, even_free} < even_needs
                             || {{(20-COUNT_BITS){1'b0}}, odd_free} < odd_needs;

    // Pick the next page to claim
    wire       even_open   = {{(20-COUNT_BITS){1'b0}}, even_count} < even_needs;
    wire       odd_open    = {{(20-COUNT_BITS){1'b0}}, odd_count} < odd_needs;
    wire       claim_even  = read_state == FREE && alloc_even_mask[read_bank] && even_open;
    wire       claim_odd   = read_state == FREE && alloc_odd_mask[read_bank] && odd_open;

    always @(*) begin
        entry_write      = 1'b0;
        entry_write_data = {PENDING, alloc_path, 1'b0, even_count[PAGE_BITS-1:0]};
        if (state == CLAIM) begin
            if (claim_even) begin
                entry_write = 1'b1;
            end else if (claim_odd) begin
                entry_write      = 1'b1;
                entry_write_data = {PENDING, alloc_path, 1'b1, odd_count[PAGE_BITS-1:0]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            result            <= DONE;
            alloc_done        <= 1'b0;
            alloc_result      <= DONE;
            release_valid     <= 1'b0;
            release_path      <= 5'd0;
            entry_index       <= {PAGE_BITS{1'b0}};
            even_size         <= 20'd0;
            odd_size          <= 20'd0;
            even_needs        <= 20'd0;
            odd_needs         <= 20'd0;
            even_count        <= {COUNT_BITS{1'b0}};
            odd_count         <= {COUNT_BITS{1'b0}};
            active_even_banks <= 8'd0;
            active_odd_banks  <= 8'd0;
        end else begin
            alloc_done    <= 1'b0;
            release_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (alloc_start) begin
                        if (alloc_operation == ALLOC) begin
                            state <= SIZE;
                        end else if (alloc_operation == RELEASE) begin
                            release_valid <= 1'b1;
                            release_path  <= alloc_path;
                            result        <= DONE;
                            state         <= FINISH;
                        end else begin
                            result <= BAD_COMMAND;
                            state  <= FINISH;
                        end
                    end
                end

                // Size each space from its ring count
                SIZE: begin
                    even_size <= {13'd0, even_rings} * {8'd0, ring_size};
                    odd_size  <= {13'd0, odd_rings} * {8'd0, ring_size};
                    state     <= NEEDS;
                end

                // Round each space up to whole pages
                NEEDS: begin
                    if (!stores) begin
                        result <= DONE;
                        state  <= FINISH;
                    end else begin
                        even_needs        <= (even_size + PAGE_ROUND) >> OFFSET_BITS;
                        odd_needs         <= (odd_size + PAGE_ROUND) >> OFFSET_BITS;
                        active_even_banks <= 8'd0;
                        active_odd_banks  <= 8'd0;
                        entry_index       <= {PAGE_BITS{1'b0}};
                        if (alloc_seamless) begin
                            state <= SCAN;
                        end else begin
                            state <= CHECK;
                        end
                    end
                end

                // Find the banks of the active map by parity
                SCAN: begin
                    if (read_state == ACTIVE && read_owner == alloc_path) begin
                        if (read_parity) begin
                            active_odd_banks[read_bank] <= 1'b1;
                        end else begin
                            active_even_banks[read_bank] <= 1'b1;
                        end
                    end
                    entry_index <= entry_index + 1'b1;
                    if (entry_index == LAST_INDEX) begin
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    even_count  <= {COUNT_BITS{1'b0}};
                    odd_count   <= {COUNT_BITS{1'b0}};
                    entry_index <= {PAGE_BITS{1'b0}};
                    if (masks_overlap || masks_foreign || parity_clash) begin
                        result <= BAD_MASKS;
                        state  <= FINISH;
                    end else if (space_short) begin
                        result <= NO_SPACE;
                        state  <= FINISH;
                    end else begin
                        state <= CLAIM;
                    end
                end

                // Claim the lowest free pages of the masked banks in order
                CLAIM: begin
                    if (!even_open && !odd_open) begin
                        result <= DONE;
                        state  <= FINISH;
                    end else begin
                        if (claim_even) begin
                            even_count <= even_count + 1'b1;
                        end else if (claim_odd) begin
                            odd_count <= odd_count + 1'b1;
                        end
                        entry_index <= entry_index + 1'b1;
                        if (entry_index == LAST_INDEX) begin
                            result <= DONE;
                            state  <= FINISH;
                        end
                    end
                end

                default: begin
                    alloc_done   <= 1'b1;
                    alloc_result <= result;
                    state        <= IDLE;
                end
            endcase
        end
    end

endmodule
