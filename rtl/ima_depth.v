// Depth constants of a configuration

module ima_depth (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        direction,
    input  wire [7:0]  length,
    input  wire [12:0] depth,
    input  wire [12:0] other_depth,
    output reg         done,
    output reg         ok,
    output reg         same_class,
    output reg  [8:0]  depth_remainder,
    output reg  [11:0] depth_quotient,
    output reg  [8:0]  inverse,
    output reg  [12:0] base,
    output reg  [11:0] span_quotient,
    output reg  [8:0]  span_remainder,
    output reg  [8:0]  start_position,
    output reg  [11:0] start_lag
);

    localparam [3:0] IDLE           = 4'd0;
    localparam [3:0] DEPTH_DIVIDE   = 4'd1;
    localparam [3:0] OTHER_DIVIDE   = 4'd2;
    localparam [3:0] SPAN_MULTIPLY  = 4'd3;
    localparam [3:0] SPAN_DIVIDE    = 4'd4;
    localparam [3:0] SEARCH         = 4'd5;
    localparam [3:0] BASE_MULTIPLY  = 4'd6;
    localparam [3:0] BASE_DIVIDE    = 4'd7;
    localparam [3:0] START_MULTIPLY = 4'd8;
    localparam [3:0] START_DIVIDE   = 4'd9;

    localparam [4:0] DIVIDE_STEPS   = 5'd20;
    localparam [4:0] MULTIPLY_STEPS = 5'd8;

    reg [3:0]  state;
    reg [4:0]  count;
    reg [28:0] work;

    wire [9:0]  modulus = {1'b0, length, 1'b0};
    wire [11:0] factor  = depth[11:0] - 12'd1;
    wire        stores  = length > 8'd1 && depth > 13'd1;

    // Divide work[19:0] by 2I, one quotient bit a step
    wire [9:0]  shifted     = work[28:19];
    wire        fits        = shifted >= modulus;
    wire [8:0]  difference  = shifted[8:0] - modulus[8:0];
    wire [28:0] divide_next = {fits ? difference : shifted[8:0], work[18:0], fits};
    wire [8:0]  remainder   = work[28:20];
    wire [11:0] quotient    = work[11:0];

    // Multiply D - 1 by work[7:0], one bit a step
    wire [12:0] partial       = {1'b0, work[19:8]} + (work[0] ? {1'b0, factor} : 13'd0);
    wire [28:0] multiply_next = {9'd0, partial, work[7:1]};

    // Reduce a value below 2I modulo I
    function [8:0] fold;
        input [8:0] value;
        input [7:0] limit;
        begin
            fold = value >= {1'b0, limit} ? value - {1'b0, limit} : value;
        end
    endfunction

    // Step k * D mod 2I over odd k only, because E is odd whenever it exists
    wire [9:0] twice      = {depth_remainder, 1'b0};
    wire [9:0] stride     = twice >= modulus ? twice - modulus : twice;
    wire [9:0] sum        = work[9:0] + stride;
    wire [9:0] next_value = sum >= modulus ? sum - modulus : sum;

    // Find the branch of the first departure upstream and its delay
    wire [8:0] branch       = fold(depth_remainder - 9'd1, length);
    wire [8:0] branch_delay = {1'b0, length} - 9'd1 - branch;

    // Take the base from the quotient of (D - 1) * F alone. Its remainder plus
    // E - 1 is either 0 or 2I, because the whole sum divides by 2I.
    wire [11:0] base_size = quotient + {11'd0, remainder != 9'd0 || inverse != 9'd1};

    // Place the start of the read side from the branch delay divided by 2I
    wire       start_wraps = depth_remainder < remainder;
    wire [8:0] position    = depth_remainder - remainder + (start_wraps ? modulus[8:0] : 9'd0);

    // Read the inputs in every step, so they must hold from start to done
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            count           <= 5'd0;
            work            <= 29'd0;
            done            <= 1'b0;
            ok              <= 1'b0;
            same_class      <= 1'b0;
            depth_remainder <= 9'd0;
            depth_quotient  <= 12'd0;
            inverse         <= 9'd0;
            base            <= 13'd0;
            span_quotient   <= 12'd0;
            span_remainder  <= 9'd0;
            start_position  <= 9'd0;
            start_lag       <= 12'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        ok             <= 1'b0;
                        inverse        <= 9'd0;
                        base           <= 13'd0;
                        start_position <= 9'd0;
                        start_lag      <= 12'd0;
                        work           <= {16'd0, depth};
                        count          <= DIVIDE_STEPS;
                        state          <= DEPTH_DIVIDE;
                    end
                end

                // Split D by 2I
                DEPTH_DIVIDE: begin
                    if (count != 5'd0) begin
                        work  <= divide_next;
                        count <= count - 5'd1;
                    end else begin
                        depth_remainder <= remainder;
                        depth_quotient  <= quotient;
                        work            <= {16'd0, other_depth};
                        count           <= DIVIDE_STEPS;
                        state           <= OTHER_DIVIDE;
                    end
                end

                // Compare the remainders of both depths modulo I
                OTHER_DIVIDE: begin
                    if (count != 5'd0) begin
                        work  <= divide_next;
                        count <= count - 5'd1;
                    end else begin
                        same_class <= fold(remainder, length) == fold(depth_remainder, length);
                        work       <= {21'd0, length - 8'd1};
                        count      <= MULTIPLY_STEPS;
                        state      <= SPAN_MULTIPLY;
                    end
                end

                SPAN_MULTIPLY: begin
                    if (count != 5'd0) begin
                        work  <= multiply_next;
                        count <= count - 5'd1;
                    end else begin
                        count <= DIVIDE_STEPS;
                        state <= SPAN_DIVIDE;
                    end
                end

                SPAN_DIVIDE: begin
                    if (count != 5'd0) begin
                        work  <= divide_next;
                        count <= count - 5'd1;
                    end else begin
                        span_remainder <= remainder;
                        span_quotient  <= quotient;
                        if (stores) begin
                            work    <= {20'd0, depth_remainder};
                            inverse <= 9'd1;
                            state   <= SEARCH;
                        end else begin
                            ok    <= 1'b1;
                            done  <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end

                // Find E with E * D = 1 mod 2I. The sequence returns to D mod 2I
                // without passing 1 when D and 2I share a factor.
                SEARCH: begin
                    if (work[9:0] == 10'd1) begin
                        work  <= {20'd0, fold(inverse, length)};
                        count <= MULTIPLY_STEPS;
                        state <= BASE_MULTIPLY;
                    end else if (next_value == {1'b0, depth_remainder}) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end else begin
                        work[9:0] <= next_value;
                        inverse   <= inverse + 9'd2;
                    end
                end

                BASE_MULTIPLY: begin
                    if (count != 5'd0) begin
                        work  <= multiply_next;
                        count <= count - 5'd1;
                    end else begin
                        count <= DIVIDE_STEPS;
                        state <= BASE_DIVIDE;
                    end
                end

                // Take the base positive downstream and negative upstream
                BASE_DIVIDE: begin
                    if (count != 5'd0) begin
                        work  <= divide_next;
                        count <= count - 5'd1;
                    end else if (direction) begin
                        base  <= 13'd0 - {1'b0, base_size};
                        work  <= {20'd0, branch_delay};
                        count <= MULTIPLY_STEPS;
                        state <= START_MULTIPLY;
                    end else begin
                        base  <= {1'b0, base_size};
                        ok    <= 1'b1;
                        done  <= 1'b1;
                        state <= IDLE;
                    end
                end

                START_MULTIPLY: begin
                    if (count != 5'd0) begin
                        work  <= multiply_next;
                        count <= count - 5'd1;
                    end else begin
                        count <= DIVIDE_STEPS;
                        state <= START_DIVIDE;
                    end
                end

                START_DIVIDE: begin
                    if (count != 5'd0) begin
                        work  <= divide_next;
                        count <= count - 5'd1;
                    end else begin
                        start_position <= position;
                        start_lag      <= quotient + {11'd0, start_wraps};
                        ok             <= 1'b1;
                        done           <= 1'b1;
                        state          <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
