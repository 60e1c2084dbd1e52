// Ring and virtual address generator

module ima_agen #(
    parameter PAGES = 128
) (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        write_enable,
    input  wire                        write_old,
    input  wire [7:0]                  write_length,
    input  wire [11:0]                 write_size,
    input  wire [8:0]                  write_arrival,
    input  wire [8:0]                  write_departure,
    input  wire [10:0]                 write_lag,
    input  wire [10:0]                 write_pointer,
    input  wire                        write_flip,

    input  wire                        read_enable,
    input  wire                        read_old,
    input  wire [7:0]                  read_length,
    input  wire [11:0]                 read_size,
    input  wire [8:0]                  read_arrival,
    input  wire [8:0]                  read_departure,
    input  wire [10:0]                 read_lag,
    input  wire [10:0]                 read_pointer,
    input  wire                        read_flip,

    output reg                         write_lookup_valid,
    output reg                         write_lookup_old,
    output reg                         write_lookup_parity,
    output reg  [$clog2(PAGES)-1:0]    write_lookup_page,
    output reg  [16-$clog2(PAGES):0]   write_lookup_offset,

    output reg                         read_wanted,
    output reg                         read_lookup_valid,
    output reg                         read_lookup_old,
    output reg                         read_lookup_parity,
    output reg  [$clog2(PAGES)-1:0]    read_lookup_page,
    output reg  [16-$clog2(PAGES):0]   read_lookup_offset
);

    localparam PAGE_BITS   = $clog2(PAGES);
    localparam OFFSET_BITS = 17 - PAGE_BITS;

    // Place an access in its ring: {first, parity, ring start index[6:0]}
    /* verilator lint_off UNUSEDSIGNAL */
    function [8:0] place;
        input [7:0] length;
        input [8:0] arrival;
        input [8:0] departure;
        reg   [8:0] mirror;
        reg   [8:0] ring;
        reg         lower;
        reg         first;
        begin
            mirror = {length, 1'b0} - arrival;
            lower  = (arrival < mirror);
            ring   = lower ? arrival : mirror;
            first  = (departure < mirror) | ((departure == mirror) & lower);
            place  = {first, ring[0], ring[7:1] - {6'd0, ~ring[0]}};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Place the write: the first member writes the pointer's slot, the second one lag slots ahead
    wire [8:0]  write_place = place(write_length, write_arrival, write_departure);
    wire        write_first = write_place[8];
    wire [11:0] write_ahead = {1'b0, write_pointer} + {1'b0, write_lag} + 12'd1;
    wire [11:0] write_wrap  = write_ahead - write_size;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] write_slot  = write_first ? {1'b0, write_pointer} : ((write_ahead >= write_size) ? write_wrap : write_ahead);
    /* verilator lint_on UNUSEDSIGNAL */

    // Place the read: the first member reads lag slots behind the pointer, the second one the slot after it
    wire [8:0]  read_place  = place(read_length, read_arrival, read_departure);
    wire        read_first  = read_place[8];
    wire [11:0] read_behind = {1'b0, read_pointer} - {1'b0, read_lag};
    wire [11:0] read_next   = {1'b0, read_pointer} + 12'd1;
    wire [11:0] read_back   = (read_pointer >= read_lag) ? read_behind : read_behind + read_size;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] read_slot   = read_first ? read_back : ((read_next == read_size) ? 12'd0 : read_next);
    /* verilator lint_on UNUSEDSIGNAL */

    // Register stage 2
    reg        stage2_write_valid;
    reg        stage2_write_old;
    reg        stage2_write_parity;
    reg [6:0]  stage2_write_index;
    reg [11:0] stage2_write_size;
    reg [10:0] stage2_write_slot;
    reg        stage2_read_valid;
    reg        stage2_read_old;
    reg        stage2_read_parity;
    reg [6:0]  stage2_read_index;
    reg [11:0] stage2_read_size;
    reg [10:0] stage2_read_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_write_valid <= 1'b0;
            stage2_read_valid  <= 1'b0;
        end else begin
            stage2_write_valid <= write_enable;
            stage2_read_valid  <= read_enable;
        end
    end

    always @(posedge clk) begin
        stage2_write_old    <= write_old;
        stage2_write_parity <= write_place[7] ^ write_flip;
        stage2_write_index  <= write_place[6:0];
        stage2_write_size   <= write_size;
        stage2_write_slot   <= write_slot[10:0];
        stage2_read_old     <= read_old;
        stage2_read_parity  <= read_place[7] ^ read_flip;
        stage2_read_index   <= read_place[6:0];
        stage2_read_size    <= read_size;
        stage2_read_slot    <= read_slot[10:0];
    end

    // Form the virtual addresses
    wire [18:0] write_address = {12'd0, stage2_write_index} * {7'd0, stage2_write_size} + {8'd0, stage2_write_slot};
    wire [18:0] read_address  = {12'd0, stage2_read_index} * {7'd0, stage2_read_size} + {8'd0, stage2_read_slot};

    // Register the lookup keys. An address beyond the pool is never looked up.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lookup_valid <= 1'b0;
            read_wanted        <= 1'b0;
            read_lookup_valid  <= 1'b0;
        end else begin
            write_lookup_valid <= stage2_write_valid & (write_address[18:17] == 2'd0);
            read_wanted        <= stage2_read_valid;
            read_lookup_valid  <= stage2_read_valid & (read_address[18:17] == 2'd0);
        end
    end

    always @(posedge clk) begin
        write_lookup_old    <= stage2_write_old;
        write_lookup_parity <= stage2_write_parity;
        write_lookup_page   <= write_address[16:OFFSET_BITS];
        write_lookup_offset <= write_address[OFFSET_BITS-1:0];
        read_lookup_old     <= stage2_read_old;
        read_lookup_parity  <= stage2_read_parity;
        read_lookup_page    <= read_address[16:OFFSET_BITS];
        read_lookup_offset  <= read_address[OFFSET_BITS-1:0];
    end

endmodule
