// Register bus clock crossing

module ima_apb_cdc (
    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        access_start,
    input  wire        access_write,
    input  wire [11:2] access_address,
    input  wire [31:0] access_write_data,
    output wire        access_done,
    output wire        access_error,
    output wire [31:0] access_read_data,
    output wire        core_available,

    input  wire        clk,
    input  wire        rst_n,
    output reg         reg_request,
    output reg         reg_write,
    output reg  [11:2] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire        reg_done,
    input  wire        reg_error,
    input  wire [31:0] reg_read_data
);

    // Start nothing after an APB reset before the synchronizers hold samples
    // taken after it. With clk faster than apb_clk, a request that the reset
    // dropped but the core still took then shows as busy in time.
    localparam SETTLE_CYCLES = 2'd2;

    localparam APB_IDLE     = 2'd0;
    localparam APB_REQUEST  = 2'd1;
    localparam APB_RETURN   = 2'd2;

    localparam CORE_FLAGGED = 3'd0;
    localparam CORE_RELEASE = 3'd1;
    localparam CORE_IDLE    = 3'd2;
    localparam CORE_BUSY    = 3'd3;
    localparam CORE_DONE    = 3'd4;

    // APB side handshake
    reg [1:0]  apb_state;
    reg        request;
    reg        reset_ack;
    reg        start_pending;
    reg        failed;
    reg [1:0]  settle_count;
    reg        hold_write;
    reg [11:2] hold_address;
    reg [31:0] hold_write_data;

    // Core side handshake
    reg [2:0]  core_state;
    reg        core_flag;
    reg        core_busy;
    reg        core_done;
    reg        armed;
    reg        hold_error;
    reg [31:0] hold_read_data;

    wire core_flag_sync;
    wire core_busy_sync;
    wire core_done_sync;
    wire request_sync;
    wire reset_ack_sync;

    // Synchronize core status into apb_clk
    ima_sync u_flag_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_flag),
        .q     (core_flag_sync)
    );

    ima_sync u_busy_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_busy),
        .q     (core_busy_sync)
    );

    ima_sync u_done_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_done),
        .q     (core_done_sync)
    );

    // Synchronize request and reset acknowledge into clk
    ima_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    ima_sync u_reset_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reset_ack),
        .q     (reset_ack_sync)
    );

    assign core_available   = !core_flag_sync;
    assign access_read_data = hold_read_data;

    // Start a waiting access once both sides are seen idle, and refuse it at
    // once while the core is flagged, also before the synchronizers have settled.
    wire waiting    = apb_state == APB_IDLE && (start_pending || access_start);
    wire settled    = settle_count == SETTLE_CYCLES;
    wire start_now  = waiting && settled && !core_flag_sync && !core_busy_sync && !core_done_sync;
    wire refuse_now = waiting && core_flag_sync;

    // The answer goes out only once the handshake is back to idle, so the next
    // access always finds the crossing free and raises its request at once.
    wire returned = apb_state == APB_RETURN && !core_busy_sync && !core_done_sync;

    assign access_done  = refuse_now || returned;
    assign access_error = refuse_now || failed || core_flag_sync || hold_error;

    // Run the APB side of the handshake
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state     <= APB_IDLE;
            request       <= 1'b0;
            // An APB side in reset acknowledges the core's reset flag, so
            // that a core that left its reset first is not held flagged
            reset_ack     <= 1'b1;
            start_pending <= 1'b0;
            failed        <= 1'b0;
            settle_count  <= 2'd0;
        end else begin
            // Follow the flag once the synchronizer holds samples taken
            // after the reset
            if (settled) begin
                reset_ack <= core_flag_sync;
            end

            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end

            if (access_start) begin
                start_pending <= 1'b1;
            end

            case (apb_state)
                APB_IDLE: begin
                    if (refuse_now) begin
                        start_pending <= 1'b0;
                    end else if (start_now) begin
                        start_pending <= 1'b0;
                        failed        <= 1'b0;
                        request       <= 1'b1;
                        apb_state     <= APB_REQUEST;
                    end
                end

                // A core reset fails the access, which then still waits for the return
                APB_REQUEST: begin
                    if (core_flag_sync) begin
                        failed    <= 1'b1;
                        request   <= 1'b0;
                        apb_state <= APB_RETURN;
                    end else if (core_done_sync) begin
                        request   <= 1'b0;
                        apb_state <= APB_RETURN;
                    end
                end

                // The core's reset flag stays up until acknowledged, so the
                // error term above still sees a reset during the return
                default: begin
                    if (returned) begin
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // Load the outgoing access only while both sides are idle
    always @(posedge apb_clk) begin
        if (start_now) begin
            hold_write      <= access_write;
            hold_address    <= access_address;
            hold_write_data <= access_write_data;
        end
    end

    // Run the core side of the handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state     <= CORE_FLAGGED;
            core_flag      <= 1'b1;
            core_busy      <= 1'b0;
            core_done      <= 1'b0;
            armed          <= 1'b0;
            reg_request    <= 1'b0;
            reg_write      <= 1'b0;
            reg_address    <= 10'd0;
            reg_write_data <= 32'd0;
        end else begin
            reg_request <= 1'b0;
            case (core_state)
                // After a reset the flag stays up until the APB side has seen it, and
                // no request is taken before that acknowledge has fallen again and
                // the request has been seen low.
                CORE_FLAGGED: begin
                    if (reset_ack_sync) begin
                        core_flag  <= 1'b0;
                        core_state <= CORE_RELEASE;
                    end
                end

                CORE_RELEASE: begin
                    if (!request_sync) begin
                        armed <= 1'b1;
                    end
                    if (!reset_ack_sync && (armed || !request_sync)) begin
                        core_state <= CORE_IDLE;
                    end
                end

                CORE_IDLE: begin
                    if (request_sync) begin
                        reg_request    <= 1'b1;
                        reg_write      <= hold_write;
                        reg_address    <= hold_address;
                        reg_write_data <= hold_write_data;
                        core_busy      <= 1'b1;
                        core_state     <= CORE_BUSY;
                    end
                end

                // An access whose request an APB reset dropped still finishes here
                CORE_BUSY: begin
                    if (reg_done) begin
                        core_done  <= 1'b1;
                        core_state <= CORE_DONE;
                    end
                end

                default: begin
                    if (!request_sync) begin
                        core_done  <= 1'b0;
                        core_busy  <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the answer for the APB side, which reads it after core_done
    always @(posedge clk) begin
        if (core_state == CORE_BUSY && reg_done) begin
            hold_error     <= reg_error;
            hold_read_data <= reg_read_data;
        end
    end

endmodule
