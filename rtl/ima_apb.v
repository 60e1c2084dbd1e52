// APB3 slave front end

module ima_apb (
    input  wire        apb_clk,
    input  wire        apb_rst_n,

    input  wire [11:0] paddr,
    input  wire        psel,
    // A transfer starts on psel and ends on the registered pready
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         access_start,
    output wire        access_write,
    output wire [11:2] access_address,
    output wire [31:0] access_write_data,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_read_data,
    input  wire        core_available
);

    localparam IDLE    = 2'd0;
    localparam WAIT    = 2'd1;
    localparam RESPOND = 2'd2;

    reg [1:0] state;

    // The master holds address and data until pready, so they pass straight through
    assign access_write      = pwrite;
    assign access_address    = paddr[11:2];
    assign access_write_data = pwdata;

    // A transfer is taken on psel alone, so that an access phase whose setup
    // phase fell into the reset is still answered.
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            state        <= IDLE;
            access_start <= 1'b0;
            prdata       <= 32'd0;
            pready       <= 1'b0;
            pslverr      <= 1'b0;
        end else begin
            access_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (psel) begin
                        if (paddr[1:0] != 2'b00 || !core_available) begin
                            prdata  <= 32'd0;
                            pready  <= 1'b1;
                            pslverr <= 1'b1;
                            state   <= RESPOND;
                        end else begin
                            access_start <= 1'b1;
                            state        <= WAIT;
                        end
                    end
                end

                WAIT: begin
                    if (access_done) begin
                        if (access_error) begin
                            prdata <= 32'd0;
                        end else begin
                            prdata <= access_read_data;
                        end
                        pready  <= 1'b1;
                        pslverr <= access_error;
                        state   <= RESPOND;
                    end
                end

                default: begin
                    pready  <= 1'b0;
                    pslverr <= 1'b0;
                    state   <= IDLE;
                end
            endcase
        end
    end

endmodule
