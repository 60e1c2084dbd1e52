// Bank crossbar

module ima_xbar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   request_valid,
    input  wire [11:0]  request_bank,
    input  wire [43:0]  request_word,
    input  wire [11:0]  request_lane,
    input  wire [15:0]  request_write_data,
    output wire [127:0] response_data,

    output reg  [7:0]   bank_enable,
    output reg  [7:0]   bank_write,
    output reg  [87:0]  bank_word,
    output reg  [23:0]  bank_lane,
    output reg  [63:0]  bank_write_data,
    input  wire [511:0] bank_read_data
);

    // Route the writes (requests 0 and 2) and the reads (1 and 3). No two requests of one cycle share a bank.
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            wire [3:0] hit;

            assign hit[0] = request_valid[0] & (request_bank[2:0] == bank);
            assign hit[1] = request_valid[1] & (request_bank[5:3] == bank);
            assign hit[2] = request_valid[2] & (request_bank[8:6] == bank);
            assign hit[3] = request_valid[3] & (request_bank[11:9] == bank);

            wire [10:0] word = ({11{hit[0]}} & request_word[10:0])
                             | ({11{hit[1]}} & request_word[21:11])
                             | ({11{hit[2]}} & request_word[32:22])
                             | ({11{hit[3]}} & request_word[43:33]);

            wire [2:0] lane = ({3{hit[0]}} & request_lane[2:0])
                            | ({3{hit[1]}} & request_lane[5:3])
                            | ({3{hit[2]}} & request_lane[8:6])
                            | ({3{hit[3]}} & request_lane[11:9]);

            wire [7:0] data = hit[2] ? request_write_data[15:8] : request_write_data[7:0];

            // Register the request in the middle of the die
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable[bank] <= 1'b0;
                    bank_write[bank]  <= 1'b0;
                end else begin
                    bank_enable[bank] <= |hit;
                    bank_write[bank]  <= hit[0] | hit[2];
                end
            end

            always @(posedge clk) begin
                bank_word[11*bank+10:11*bank]    <= word;
                bank_lane[3*bank+2:3*bank]       <= lane;
                bank_write_data[8*bank+7:8*bank] <= data;
            end
        end
    endgenerate

    // Follow each direction's read bank to its capture register
    reg [2:0] downstream_bank [0:2];
    reg [2:0] upstream_bank   [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            downstream_bank[0] <= 3'd0;
            downstream_bank[1] <= 3'd0;
            downstream_bank[2] <= 3'd0;
            upstream_bank[0]   <= 3'd0;
            upstream_bank[1]   <= 3'd0;
            upstream_bank[2]   <= 3'd0;
        end else begin
            downstream_bank[0] <= request_bank[5:3];
            downstream_bank[1] <= downstream_bank[0];
            downstream_bank[2] <= downstream_bank[1];
            upstream_bank[0]   <= request_bank[11:9];
            upstream_bank[1]   <= upstream_bank[0];
            upstream_bank[2]   <= upstream_bank[1];
        end
    end

    assign response_data[63:0]   = bank_read_data[64*downstream_bank[2] +: 64];
    assign response_data[127:64] = bank_read_data[64*upstream_bank[2] +: 64];

endmodule
