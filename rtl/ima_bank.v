// Bank port next to its SRAM

module ima_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        enable,
    input  wire        write,
    input  wire [10:0] word,
    input  wire [2:0]  lane,
    input  wire [7:0]  write_data,
    output reg  [63:0] read_data
);

    // Keep the SRAM off during scan shift
    wire access = enable & ~scan_en;

    // Spread the byte over the lanes and mask all but one
    wire [63:0] lane_data = {8{write_data}};
    wire [63:0] lane_mask;

    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : gen_lane
            assign lane_mask[8*byte_lane+7:8*byte_lane] = {8{lane == byte_lane}};
        end
    endgenerate

    wire [63:0] sram_data;

    ima_sram u_sram (
        .clk        (clk),
        .enable     (access),
        .write      (write),
        .address    (word),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (sram_data)
    );

    // Open the capture clock in the cycle after a read
    reg read_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= access & ~write;
        end
    end

    wire capture_clk;

    ima_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_mode),
        .gated_clk   (capture_clk)
    );

    // Capture at the macro with no logic in front
    always @(posedge capture_clk) begin
        read_data <= sram_data;
    end

endmodule
