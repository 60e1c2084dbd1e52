// Page table

module ima_ptab #(
    parameter PAGES     = 128,
    parameter PAGE_BITS = $clog2(PAGES)
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_mode,

    input  wire [19:0]            lookup_path,
    input  wire [3:0]             lookup_parity,
    input  wire [4*PAGE_BITS-1:0] lookup_page,
    input  wire [7:0]             lookup_state,
    output wire [3:0]             lookup_found,
    output wire [4*PAGE_BITS-1:0] lookup_physical_page,

    input  wire [1:0]             event_valid,
    input  wire [9:0]             event_path,
    input  wire [5:0]             event_operation,

    input  wire [PAGE_BITS-1:0]   entry_index,
    output wire [PAGE_BITS+7:0]   entry_read_data,
    input  wire                   entry_write,
    input  wire [PAGE_BITS+7:0]   entry_write_data,
    input  wire                   release_valid,
    input  wire [4:0]             release_path,
    input  wire [7:0]             bank_direction,

    output reg  [47:0]            bank_free_count
);

    localparam integer PAGES_PER_BANK = PAGES / 8;
    localparam integer SLOT_BITS      = PAGE_BITS - 3;

    localparam FREE    = 2'd0;
    localparam PENDING = 2'd1;
    localparam ACTIVE  = 2'd2;
    localparam OLD     = 2'd3;

    localparam SWITCH_START = 3'd1;
    localparam DRAIN_START  = 3'd2;
    localparam SWITCH_END   = 3'd3;
    localparam RESTART      = 3'd4;
    localparam DISCARD      = 3'd5;

    wire [2*PAGES-1:0]         entry_state;
    wire [5*PAGES-1:0]         entry_owner;
    wire [PAGES-1:0]           entry_parity;
    wire [PAGE_BITS*PAGES-1:0] entry_page;
    wire [PAGES-1:0]           entry_free;

    // State after one map event of the entry's path
    function [1:0] event_state;
        input [1:0] state;
        input [2:0] operation;
        begin
            event_state = state;
            case (operation)
                SWITCH_START: begin
                    if (state == ACTIVE) begin
                        event_state = OLD;
                    end else if (state == PENDING) begin
                        event_state = ACTIVE;
                    end
                end
                DRAIN_START: begin
                    if (state == ACTIVE) begin
                        event_state = OLD;
                    end
                end
                SWITCH_END: begin
                    if (state == OLD) begin
                        event_state = FREE;
                    end
                end
                RESTART: begin
                    if (state == OLD) begin
                        event_state = FREE;
                    end else if (state == PENDING) begin
                        event_state = ACTIVE;
                    end
                end
                DISCARD: begin
                    if (state == ACTIVE || state == OLD) begin
                        event_state = FREE;
                    end
                end
                default: begin
                    event_state = state;
                end
            endcase
        end
    endfunction

    // Keep the state behind one clock gate and the rest behind a second one,
    // which only the allocator's write opens, so that those bits need no hold mux.
    genvar entry;
    generate
        for (entry = 0; entry < PAGES; entry = entry + 1) begin : gen_entry
            reg  [1:0]           state;
            reg  [3:0]           owner_tag;
            reg                  parity;
            reg  [PAGE_BITS-1:0] page;
            reg  [1:0]           next_state;
            wire                 state_clk;
            wire                 key_clk;

            localparam [PAGE_BITS-1:0] INDEX = entry;
            localparam integer         BANK  = entry / PAGES_PER_BANK;

            // Take the owner's direction from its bank, which holds pages of that direction only
            wire       upstream        = bank_direction[BANK];
            wire [4:0] owner           = {upstream, owner_tag};

            // Take the map event of the bank's direction, the only one that can name the owner
            wire       own_event       = upstream ? event_valid[1] : event_valid[0];
            wire [4:0] own_event_path  = upstream ? event_path[9:5] : event_path[4:0];
            wire [2:0] own_operation   = upstream ? event_operation[5:3] : event_operation[2:0];

            wire write_hit    = entry_write && entry_index == INDEX;
            wire event_hit    = own_event && owner == own_event_path;
            wire release_hit  = release_valid && owner == release_path;
            wire state_enable = write_hit || event_hit || release_hit;

            // Apply the map event and release
            always @(*) begin
                next_state = state;
                if (event_hit) begin
                    next_state = event_state(next_state, own_operation);
                end
                if (release_hit && next_state == PENDING) begin
                    next_state = FREE;
                end
            end

            ima_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (state_enable),
                .test_enable (scan_mode),
                .gated_clk   (state_clk)
            );

            ima_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (write_hit),
                .test_enable (scan_mode),
                .gated_clk   (key_clk)
            );

            // Write the allocator's entry or the new state
            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= FREE;
                end else if (write_hit) begin
                    state <= entry_write_data[PAGE_BITS+7:PAGE_BITS+6];
                end else begin
                    state <= next_state;
                end
            end

            always @(posedge key_clk or negedge rst_n) begin
                if (!rst_n) begin
                    owner_tag <= 4'd0;
                    parity    <= 1'b0;
                    page      <= {PAGE_BITS{1'b0}};
                end else begin
                    owner_tag <= entry_write_data[PAGE_BITS+4:PAGE_BITS+1];
                    parity    <= entry_write_data[PAGE_BITS];
                    page      <= entry_write_data[PAGE_BITS-1:0];
                end
            end

            assign entry_state[2*entry+:2]                = state;
            assign entry_owner[5*entry+:5]                = owner;
            assign entry_parity[entry]                    = parity;
            assign entry_page[PAGE_BITS*entry+:PAGE_BITS] = page;
            assign entry_free[entry]                      = state == FREE;
        end
    endgenerate

    // Match each entry against the write key and the read key of its bank's direction only. The
    // allocator places a map only in banks of its path's direction, and a bank that holds a page
    // that is not free never changes direction, so no other port can match the entry.
    genvar kind;
    genvar bank_index;
    generate
        for (kind = 0; kind < 2; kind = kind + 1) begin : gen_kind
            wire [7:0]           bank_found;
            wire [8*SLOT_BITS-1:0] bank_slot;

            for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : gen_bank
                localparam integer DOWN = kind;
                localparam integer UP   = kind + 2;

                wire                 upstream   = bank_direction[bank_index];
                wire [4:0]           key_path   = upstream ? lookup_path[5*UP+:5] : lookup_path[5*DOWN+:5];
                wire                 key_parity = upstream ? lookup_parity[UP] : lookup_parity[DOWN];
                wire [PAGE_BITS-1:0] key_page   = upstream ? lookup_page[PAGE_BITS*UP+:PAGE_BITS]
                                                           : lookup_page[PAGE_BITS*DOWN+:PAGE_BITS];
                wire [1:0]           key_state  = upstream ? lookup_state[2*UP+:2] : lookup_state[2*DOWN+:2];
                wire [PAGES_PER_BANK-1:0] match;
                reg  [SLOT_BITS-1:0] slot;
                integer              index;

                for (entry = 0; entry < PAGES_PER_BANK; entry = entry + 1) begin : gen_match
                    localparam integer PAGE = bank_index * PAGES_PER_BANK + entry;

                    assign match[entry] = entry_state[2*PAGE+:2] == key_state
                                       && entry_owner[5*PAGE+:5] == key_path
                                       && entry_parity[PAGE] == key_parity
                                       && entry_page[PAGE_BITS*PAGE+:PAGE_BITS] == key_page;
                end

                // Encode the matching entry, of which there is at most one
                always @(*) begin
                    slot = {SLOT_BITS{1'b0}};
                    for (index = 0; index < PAGES_PER_BANK; index = index + 1) begin
                        if (match[index]) begin
                            slot = slot | index[SLOT_BITS-1:0];
                        end
                    end
                end

                assign bank_found[bank_index]                  = |match;
                assign bank_slot[SLOT_BITS*bank_index+:SLOT_BITS] = slot;
            end
        end
    endgenerate

    // Collect each port's result from the banks of its direction
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : gen_lookup
            wire [7:0]           own_banks = (port >= 2) ? bank_direction : ~bank_direction;
            wire [7:0]           hit       = (port % 2 == 0) ? gen_kind[0].bank_found & own_banks
                                                             : gen_kind[1].bank_found & own_banks;
            wire [8*SLOT_BITS-1:0] slots   = (port % 2 == 0) ? gen_kind[0].bank_slot : gen_kind[1].bank_slot;
            reg  [PAGE_BITS-1:0] physical_page;
            integer              bank;

            always @(*) begin
                physical_page = {PAGE_BITS{1'b0}};
                for (bank = 0; bank < 8; bank = bank + 1) begin
                    if (hit[bank]) begin
                        physical_page = physical_page | {bank[2:0], slots[SLOT_BITS*bank+:SLOT_BITS]};
                    end
                end
            end

            assign lookup_found[port] = |hit;
            assign lookup_physical_page[PAGE_BITS*port+:PAGE_BITS] = physical_page;
        end
    endgenerate

    // Read port for the allocator
    assign entry_read_data = {entry_state[2*entry_index+:2],
                              entry_owner[5*entry_index+:5],
                              entry_parity[entry_index],
                              entry_page[PAGE_BITS*entry_index+:PAGE_BITS]};

    // Count free pages of each bank
    localparam [5:0] BANK_PAGES = PAGES_PER_BANK[5:0];

    reg [47:0] free_total;
    integer    bank;
    integer    slot;

    always @(*) begin
        free_total = 48'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (slot = 0; slot < PAGES_PER_BANK; slot = slot + 1) begin
                free_total[6*bank+:6] = free_total[6*bank+:6] + {5'd0, entry_free[bank*PAGES_PER_BANK+slot]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_free_count <= {8{BANK_PAGES}};
        end else begin
            bank_free_count <= free_total;
        end
    end

endmodule
