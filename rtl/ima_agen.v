// Ring and virtual address generator

module ima_agen #(
    parameter DIRECTION = 0,
    parameter PAGES     = 128
) (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        write_enable,
    input  wire [7:0]                  write_length,
    input  wire [7:0]                  write_branch,
    input  wire [11:0]                 write_ring_last,
    input  wire [11:0]                 write_delay,
    input  wire [11:0]                 write_ring,
    input  wire [10:0]                 write_top,

    input  wire                        read_enable,
    input  wire [2:0]                  read_state,
    input  wire [7:0]                  read_length,
    input  wire [7:0]                  read_branch,
    input  wire [11:0]                 read_age,
    input  wire [11:0]                 read_delay,
    input  wire [11:0]                 read_ring_last,
    input  wire [11:0]                 read_ring,
    input  wire [10:0]                 read_top,
    input  wire [11:0]                 read_old_age,
    input  wire [11:0]                 read_old_delay,
    input  wire [11:0]                 read_old_ring_last,
    input  wire [11:0]                 read_old_ring,
    input  wire [10:0]                 read_old_top,

    output reg                         write_lookup_valid,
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

    localparam [2:0] STATE_RUN    = 3'd1;
    localparam [2:0] STATE_WAIT   = 3'd2;
    localparam [2:0] STATE_SWITCH = 3'd3;
    localparam [2:0] STATE_DRAIN  = 3'd4;

    // Place a stored branch: {first, top, parity, index[5:0]}
    function [8:0] place;
        input [7:0] length;
        input [7:0] branch;
        reg   [7:0] span;
        reg   [7:0] mirror;
        reg   [6:0] ring;
        reg         lower;
        reg         single;
        reg         first;
        begin
            span   = length[0] ? length - 8'd1 : length;
            mirror = span - branch;
            lower  = (branch < mirror);
            single = (branch == mirror);
            ring   = lower ? branch[6:0] : mirror[6:0];
            first  = (DIRECTION == 1) ? (~lower & ~single) : lower;
            place  = {first, single, ring[0], ring[6:1] - {5'd0, ~length[0] & ~ring[0]}};
        end
    endfunction

    // Step a ring pointer by one slot
    function [11:0] step;
        input [11:0] pointer;
        input [11:0] last;
        begin
            step = (pointer == last) ? 12'd0 : pointer + 12'd1;
        end
    endfunction

    // Subtract a delay from a ring pointer
    function [11:0] behind;
        input [11:0] pointer;
        input [11:0] delay;
        input [11:0] last;
        reg   [12:0] difference;
        reg   [11:0] wrapped;
        begin
            difference = {1'b0, pointer} - {1'b0, delay};
            wrapped    = difference[11:0] + last + 12'd1;
            behind     = difference[12] ? wrapped : difference[11:0];
        end
    endfunction

    // Add a delay and one slot to a ring pointer
    function [11:0] ahead;
        input [11:0] pointer;
        input [11:0] delay;
        input [11:0] last;
        reg   [12:0] sum;
        reg   [11:0] wrapped;
        begin
            sum     = {1'b0, pointer} + {1'b0, delay} + 13'd1;
            wrapped = sum[11:0] - last - 12'd1;
            ahead   = (sum > {1'b0, last}) ? wrapped : sum[11:0];
        end
    endfunction

    // Decide the read of the next slot
    wire old_due     = ((read_state == STATE_SWITCH) | (read_state == STATE_DRAIN)) & (read_age < read_old_delay);
    wire read_old    = read_enable & old_due & (read_old_age >= read_old_delay);
    wire active_map  = (read_state == STATE_RUN) | (read_state == STATE_WAIT) | (read_state == STATE_SWITCH);
    wire read_active = read_enable & ~old_due & active_map & (read_delay != 12'd0) & (read_age >= read_delay);

    // Place the write
    wire [8:0]  write_place  = place(write_length, write_branch);
    wire        write_first  = write_place[8];
    wire        write_single = write_place[7];

    wire [11:0] write_slot = write_single ? {1'b0, write_top}
                           : (write_first ? write_ring : ahead(write_ring, write_delay, write_ring_last));

    // Place the read in both maps
    wire [8:0]  read_place  = place(read_length, read_branch);
    wire        read_first  = read_place[8];
    wire        read_single = read_place[7];

    wire [11:0] read_top_last     = {1'b0, read_ring_last[11:1]};
    wire [11:0] read_old_top_last = {1'b0, read_old_ring_last[11:1]};

    wire [11:0] active_slot = read_single ? step({1'b0, read_top}, read_top_last)
                            : (read_first ? behind(read_ring, read_delay, read_ring_last) : step(read_ring, read_ring_last));
    wire [11:0] old_slot    = read_single ? step({1'b0, read_old_top}, read_old_top_last)
                            : (read_first ? behind(read_old_ring, read_old_delay, read_old_ring_last) : step(read_old_ring, read_old_ring_last));

    // Register stage 2
    reg        stage2_write_valid;
    reg        stage2_write_parity;
    reg [5:0]  stage2_write_index;
    reg [11:0] stage2_write_size;
    reg [11:0] stage2_write_slot;
    reg        stage2_read_valid;
    reg        stage2_read_old;
    reg        stage2_read_parity;
    reg [5:0]  stage2_read_index;
    reg [11:0] stage2_read_size;
    reg [11:0] stage2_read_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_write_valid <= 1'b0;
            stage2_read_valid  <= 1'b0;
        end else begin
            stage2_write_valid <= write_enable;
            stage2_read_valid  <= read_old | read_active;
        end
    end

    always @(posedge clk) begin
        stage2_write_parity <= write_place[6];
        stage2_write_index  <= write_place[5:0];
        stage2_write_size   <= write_ring_last + 12'd1;
        stage2_write_slot   <= write_slot;
        stage2_read_old     <= read_old;
        stage2_read_parity  <= read_place[6];
        stage2_read_index   <= read_place[5:0];
        stage2_read_size    <= (read_old ? read_old_ring_last : read_ring_last) + 12'd1;
        stage2_read_slot    <= read_old ? old_slot : active_slot;
    end

    // Form the virtual addresses
    wire [17:0] write_address = {12'd0, stage2_write_index} * {6'd0, stage2_write_size} + {6'd0, stage2_write_slot};
    wire [17:0] read_address  = {12'd0, stage2_read_index} * {6'd0, stage2_read_size} + {6'd0, stage2_read_slot};

    // Register the lookup keys. An address beyond the pool is never looked up.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lookup_valid <= 1'b0;
            read_wanted        <= 1'b0;
            read_lookup_valid  <= 1'b0;
        end else begin
            write_lookup_valid <= stage2_write_valid & ~write_address[17];
            read_wanted        <= stage2_read_valid;
            read_lookup_valid  <= stage2_read_valid & ~read_address[17];
        end
    end

    always @(posedge clk) begin
        write_lookup_parity <= stage2_write_parity;
        write_lookup_page   <= write_address[16:OFFSET_BITS];
        write_lookup_offset <= write_address[OFFSET_BITS-1:0];
        read_lookup_old     <= stage2_read_old;
        read_lookup_parity  <= stage2_read_parity;
        read_lookup_page    <= read_address[16:OFFSET_BITS];
        read_lookup_offset  <= read_address[OFFSET_BITS-1:0];
    end

endmodule
