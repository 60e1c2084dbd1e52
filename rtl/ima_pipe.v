// Byte pipeline of one direction

module ima_pipe #(
    parameter DIRECTION = 0,
    parameter PAGES     = 128
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_mode,

    input  wire                        in_valid,
    output reg                         in_ready,
    input  wire [7:0]                  in_data,
    input  wire [3:0]                  in_tag,
    output reg                         out_valid,
    input  wire                        out_ready,
    output reg  [7:0]                  out_data,
    output reg  [3:0]                  out_tag,

    input  wire                        command_valid,
    input  wire [3:0]                  command_path,
    input  wire [1:0]                  command_operation,
    input  wire [114:0]                command_config,
    output wire                        command_taken,
    output wire                        command_refused,
    output wire [17:0]                 command_discarded,
    output wire [47:0]                 path_state,
    output wire [15:0]                 path_empty,
    output wire [479:0]                path_config,
    output wire                        drop_pulse,

    output wire [4:0]                  write_lookup_path,
    output wire                        write_lookup_parity,
    output wire [$clog2(PAGES)-1:0]    write_lookup_page,
    output wire [1:0]                  write_lookup_state,
    input  wire                        write_found,
    input  wire [$clog2(PAGES)-1:0]    write_physical_page,
    output wire [4:0]                  read_lookup_path,
    output wire                        read_lookup_parity,
    output wire [$clog2(PAGES)-1:0]    read_lookup_page,
    output wire [1:0]                  read_lookup_state,
    input  wire                        read_found,
    input  wire [$clog2(PAGES)-1:0]    read_physical_page,

    output wire                        event_valid,
    output wire [4:0]                  event_path,
    output wire [2:0]                  event_operation,

    output wire                        write_request_valid,
    output wire [2:0]                  write_request_bank,
    output wire [10:0]                 write_request_word,
    output wire [2:0]                  write_request_lane,
    output wire [7:0]                  write_request_data,
    output wire                        read_request_valid,
    output wire [2:0]                  read_request_bank,
    output wire [10:0]                 read_request_word,
    output wire [2:0]                  read_request_lane,
    input  wire [63:0]                 read_response_data
);

    localparam PAGE_BITS   = $clog2(PAGES);
    localparam OFFSET_BITS = 17 - PAGE_BITS;

    localparam [1:0] SLOT_BYTE    = 2'd0;
    localparam [1:0] SLOT_COMMIT  = 2'd1;
    localparam [1:0] SLOT_DISCARD = 2'd2;
    localparam [1:0] SLOT_SERVICE = 2'd3;

    localparam [1:0] DEPART_NONE   = 2'd0;
    localparam [1:0] DEPART_PASS   = 2'd1;
    localparam [1:0] DEPART_STORED = 2'd2;

    localparam [1:0] COMMAND_IDLE   = 2'd0;
    localparam [1:0] COMMAND_ARMED  = 2'd1;
    localparam [1:0] COMMAND_ISSUED = 2'd2;

    localparam [1:0] OPERATION_DISCARD = 2'd2;

    localparam [0:0] DIRECTION_BIT = DIRECTION;

    // Track the command. It is armed one cycle after command_valid rises.
    reg [1:0] command_phase;

    wire command_armed   = (command_phase == COMMAND_ARMED);
    wire command_waiting = command_valid & (command_phase != COMMAND_ISSUED);

    // Find the draining paths. Only downstream drains take service slots.
    wire [15:0] path_service;
    wire [15:0] path_draining;
    genvar      path;

    generate
        for (path = 0; path < 16; path = path + 1) begin : gen_draining
            assign path_draining[path] = (DIRECTION == 0) && (path_state[3*path +: 3] == 3'd4);
        end
    endgenerate

    // Pick a path that needs a service slot in turn, a path at its boundary before a draining one
    wire [15:0] path_waiting    = path_service & ~path_draining;
    wire [15:0] service_wanted  = (|path_waiting) ? path_waiting : path_service;
    wire [31:0] service_doubled = {service_wanted, service_wanted};
    reg  [3:0]  service_pointer;
    reg  [3:0]  service_offset;
    reg  [3:0]  service_pick;
    reg         service_any;
    wire [15:0] service_rotated = service_doubled[{1'b0, service_pointer} +: 16];
    integer     index;

    always @* begin
        service_offset = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (service_rotated[index]) begin
                service_offset = index[3:0];
            end
        end
    end

    // Offer a control slot for a free cycle
    wire [1:0] control_kind = command_armed ? ((command_operation == OPERATION_DISCARD) ? SLOT_DISCARD : SLOT_COMMIT) : SLOT_SERVICE;
    wire [3:0] control_path = command_armed ? command_path : service_pick;
    wire       control_ready = command_armed | service_any;

    // Count credits for the output buffer
    reg        credit;
    reg        throttle_phase;
    reg  [4:0] occupancy;
    reg        stage7_valid;
    reg  [1:0] stage7_depart;

    wire input_transfer  = in_valid & in_ready;
    wire issue_control   = ~input_transfer & credit & control_ready;
    wire slot_enters     = input_transfer | issue_control;
    wire slot_vanishes   = stage7_valid & (stage7_depart == DEPART_NONE);
    wire output_transfer = out_valid & out_ready;

    // Commands and paths at a boundary lower ready in every second cycle; drains use the debt below
    wire need_free = command_waiting | (|path_waiting);

    // Count the drain debt over cycles with room: +1 a cycle while a path drains, -16 a control slot.
    // Ready is low after every cycle that ends at the limit.
    localparam [7:0] DEBT_LIMIT = 8'd241;

    reg        draining;
    reg  [7:0] drain_debt;

    wire [7:0] debt_raised = drain_debt + 8'd1;
    wire [7:0] debt_paid   = (debt_raised > 8'd16) ? (debt_raised - 8'd16) : 8'd0;
    wire [7:0] debt_held   = (debt_raised > DEBT_LIMIT) ? DEBT_LIMIT : debt_raised;
    wire [7:0] debt_next   = ~draining ? 8'd0 : (~credit ? drain_debt : (issue_control ? debt_paid : debt_held));
    wire       debt_due    = (debt_next == DEBT_LIMIT);

    // Keep at most 16 slots between the input and the output pins, so the buffer can never overflow
    wire [4:0] occupancy_next = occupancy + {4'd0, slot_enters} - {4'd0, slot_vanishes} - {4'd0, output_transfer};
    wire       room_next      = (occupancy_next < 5'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy       <= 5'd0;
            credit          <= 1'b0;
            throttle_phase  <= 1'b0;
            in_ready        <= 1'b0;
            draining        <= 1'b0;
            drain_debt      <= 8'd0;
            command_phase   <= COMMAND_IDLE;
            service_pointer <= 4'd0;
            service_pick    <= 4'd0;
            service_any     <= 1'b0;
        end else begin
            occupancy      <= occupancy_next;
            credit         <= room_next;
            throttle_phase <= ~throttle_phase;
            in_ready       <= room_next & ~(need_free & ~throttle_phase) & ~debt_due;
            draining       <= |path_draining;
            drain_debt     <= debt_next;
            service_any    <= |path_service;
            service_pick   <= service_pointer + service_offset;
            if (issue_control & ~command_armed) begin
                service_pointer <= service_pick + 4'd1;
            end
            case (command_phase)
                COMMAND_IDLE: begin
                    if (command_valid) begin
                        command_phase <= COMMAND_ARMED;
                    end
                end
                COMMAND_ARMED: begin
                    if (issue_control) begin
                        command_phase <= COMMAND_ISSUED;
                    end
                end
                default: begin
                    if (command_taken) begin
                        command_phase <= COMMAND_IDLE;
                    end
                end
            endcase
        end
    end

    // Load stage 0 with a byte or a control slot
    reg       stage0_valid;
    reg [1:0] stage0_kind;
    reg [3:0] stage0_path;
    reg [7:0] stage0_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_kind  <= SLOT_BYTE;
            stage0_path  <= 4'd0;
        end else begin
            stage0_valid <= slot_enters;
            stage0_kind  <= input_transfer ? SLOT_BYTE : control_kind;
            stage0_path  <= input_transfer ? in_tag : control_path;
        end
    end

    always @(posedge clk) begin
        stage0_data <= in_data;
    end

    // Update the path context in stage 1
    wire [1:0]  ctx_depart;
    wire        ctx_event_valid;
    wire [2:0]  ctx_event_operation;
    wire        ctx_write_enable;
    wire        ctx_write_old;
    wire [7:0]  ctx_write_length;
    wire [11:0] ctx_write_size;
    wire [8:0]  ctx_write_arrival;
    wire [8:0]  ctx_write_departure;
    wire [10:0] ctx_write_lag;
    wire [10:0] ctx_write_pointer;
    wire        ctx_write_flip;
    wire        ctx_read_enable;
    wire        ctx_read_old;
    wire [7:0]  ctx_read_length;
    wire [11:0] ctx_read_size;
    wire [8:0]  ctx_read_arrival;
    wire [8:0]  ctx_read_departure;
    wire [10:0] ctx_read_lag;
    wire [10:0] ctx_read_pointer;
    wire        ctx_read_flip;

    ima_ctx #(
        .DIRECTION (DIRECTION)
    ) u_ctx (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .slot_valid        (stage0_valid),
        .slot_kind         (stage0_kind),
        .slot_path         (stage0_path),
        .command_config    (command_config),
        .depart            (ctx_depart),
        .drop              (drop_pulse),
        .event_valid       (ctx_event_valid),
        .event_operation   (ctx_event_operation),
        .command_done      (command_taken),
        .command_refused   (command_refused),
        .command_discarded (command_discarded),
        .write_enable      (ctx_write_enable),
        .write_old         (ctx_write_old),
        .write_length      (ctx_write_length),
        .write_size        (ctx_write_size),
        .write_arrival     (ctx_write_arrival),
        .write_departure   (ctx_write_departure),
        .write_lag         (ctx_write_lag),
        .write_pointer     (ctx_write_pointer),
        .write_flip        (ctx_write_flip),
        .read_enable       (ctx_read_enable),
        .read_old          (ctx_read_old),
        .read_length       (ctx_read_length),
        .read_size         (ctx_read_size),
        .read_arrival      (ctx_read_arrival),
        .read_departure    (ctx_read_departure),
        .read_lag          (ctx_read_lag),
        .read_pointer      (ctx_read_pointer),
        .read_flip         (ctx_read_flip),
        .path_state        (path_state),
        .path_empty        (path_empty),
        .path_config       (path_config),
        .path_service      (path_service)
    );

    reg       stage1_valid;
    reg [3:0] stage1_path;
    reg [7:0] stage1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid;
        end
    end

    always @(posedge clk) begin
        stage1_path <= stage0_path;
        stage1_data <= stage0_data;
    end

    // Generate addresses in stages 2 and 3
    wire                   agen_write_valid;
    wire                   agen_write_old;
    wire                   agen_write_parity;
    wire [PAGE_BITS-1:0]   agen_write_page;
    wire [OFFSET_BITS-1:0] agen_write_offset;
    wire                   agen_read_wanted;
    wire                   agen_read_valid;
    wire                   agen_read_old;
    wire                   agen_read_parity;
    wire [PAGE_BITS-1:0]   agen_read_page;
    wire [OFFSET_BITS-1:0] agen_read_offset;

    ima_agen #(
        .PAGES (PAGES)
    ) u_agen (
        .clk                 (clk),
        .rst_n               (rst_n),
        .write_enable        (ctx_write_enable),
        .write_old           (ctx_write_old),
        .write_length        (ctx_write_length),
        .write_size          (ctx_write_size),
        .write_arrival       (ctx_write_arrival),
        .write_departure     (ctx_write_departure),
        .write_lag           (ctx_write_lag),
        .write_pointer       (ctx_write_pointer),
        .write_flip          (ctx_write_flip),
        .read_enable         (ctx_read_enable),
        .read_old            (ctx_read_old),
        .read_length         (ctx_read_length),
        .read_size           (ctx_read_size),
        .read_arrival        (ctx_read_arrival),
        .read_departure      (ctx_read_departure),
        .read_lag            (ctx_read_lag),
        .read_pointer        (ctx_read_pointer),
        .read_flip           (ctx_read_flip),
        .write_lookup_valid  (agen_write_valid),
        .write_lookup_old    (agen_write_old),
        .write_lookup_parity (agen_write_parity),
        .write_lookup_page   (agen_write_page),
        .write_lookup_offset (agen_write_offset),
        .read_wanted         (agen_read_wanted),
        .read_lookup_valid   (agen_read_valid),
        .read_lookup_old     (agen_read_old),
        .read_lookup_parity  (agen_read_parity),
        .read_lookup_page    (agen_read_page),
        .read_lookup_offset  (agen_read_offset)
    );

    reg       stage2_valid;
    reg [3:0] stage2_path;
    reg [7:0] stage2_data;
    reg [1:0] stage2_depart;
    reg       stage2_event_valid;
    reg [2:0] stage2_event_operation;
    reg       stage3_valid;
    reg [3:0] stage3_path;
    reg [7:0] stage3_data;
    reg [1:0] stage3_depart;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid           <= 1'b0;
            stage2_depart          <= DEPART_NONE;
            stage2_event_valid     <= 1'b0;
            stage2_event_operation <= 3'd0;
            stage3_valid           <= 1'b0;
            stage3_depart          <= DEPART_NONE;
        end else begin
            stage2_valid           <= stage1_valid;
            stage2_depart          <= ctx_depart;
            stage2_event_valid     <= ctx_event_valid;
            stage2_event_operation <= ctx_event_operation;
            stage3_valid           <= stage2_valid;
            stage3_depart          <= stage2_depart;
        end
    end

    always @(posedge clk) begin
        stage2_path <= stage1_path;
        stage2_data <= stage1_data;
        stage3_path <= stage2_path;
        stage3_data <= stage2_data;
    end

    // Send map events from stage 2, so that they act before the slot's own lookups
    assign event_valid     = stage2_event_valid;
    assign event_path      = {DIRECTION_BIT, stage2_path};
    assign event_operation = stage2_event_operation;

    // Look up pages in stage 3
    assign write_lookup_path   = {DIRECTION_BIT, stage3_path};
    assign write_lookup_parity = agen_write_parity;
    assign write_lookup_page   = agen_write_page;
    assign write_lookup_state  = {1'b1, agen_write_old};
    assign read_lookup_path    = {DIRECTION_BIT, stage3_path};
    assign read_lookup_parity  = agen_read_parity;
    assign read_lookup_page    = agen_read_page;
    assign read_lookup_state   = {1'b1, agen_read_old};

    // Register bank requests in stage 4
    reg                   stage4_valid;
    reg [3:0]             stage4_path;
    reg [7:0]             stage4_data;
    reg [1:0]             stage4_depart;
    reg                   stage4_write_valid;
    reg [PAGE_BITS-1:0]   stage4_write_page;
    reg [OFFSET_BITS-1:0] stage4_write_offset;
    reg                   stage4_read_wanted;
    reg                   stage4_read_valid;
    reg [PAGE_BITS-1:0]   stage4_read_page;
    reg [OFFSET_BITS-1:0] stage4_read_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid       <= 1'b0;
            stage4_depart      <= DEPART_NONE;
            stage4_write_valid <= 1'b0;
            stage4_read_wanted <= 1'b0;
            stage4_read_valid  <= 1'b0;
        end else begin
            stage4_valid       <= stage3_valid;
            stage4_depart      <= stage3_depart;
            stage4_write_valid <= agen_write_valid & write_found;
            stage4_read_wanted <= agen_read_wanted;
            stage4_read_valid  <= agen_read_valid & read_found;
        end
    end

    always @(posedge clk) begin
        stage4_path         <= stage3_path;
        stage4_data         <= stage3_data;
        stage4_write_page   <= write_physical_page;
        stage4_write_offset <= agen_write_offset;
        stage4_read_page    <= read_physical_page;
        stage4_read_offset  <= agen_read_offset;
    end

    assign write_request_valid = stage4_write_valid;
    assign write_request_bank  = stage4_write_page[PAGE_BITS-1:PAGE_BITS-3];
    assign write_request_word  = {stage4_write_page[PAGE_BITS-4:0], stage4_write_offset[OFFSET_BITS-1:3]};
    assign write_request_lane  = stage4_write_offset[2:0];
    assign write_request_data  = stage4_data;
    assign read_request_valid  = stage4_read_valid;
    assign read_request_bank   = stage4_read_page[PAGE_BITS-1:PAGE_BITS-3];
    assign read_request_word   = {stage4_read_page[PAGE_BITS-4:0], stage4_read_offset[OFFSET_BITS-1:3]};
    assign read_request_lane   = stage4_read_offset[2:0];

    // Carry the slot to its read data
    reg       stage5_valid;
    reg [3:0] stage5_path;
    reg [7:0] stage5_data;
    reg [1:0] stage5_depart;
    reg       stage5_read_wanted;
    reg       stage5_read_valid;
    reg [2:0] stage5_lane;
    reg       stage6_valid;
    reg [3:0] stage6_path;
    reg [7:0] stage6_data;
    reg [1:0] stage6_depart;
    reg       stage6_read_wanted;
    reg       stage6_read_valid;
    reg [2:0] stage6_lane;
    reg [3:0] stage7_path;
    reg [7:0] stage7_data;
    reg       stage7_read_wanted;
    reg       stage7_read_valid;
    reg [2:0] stage7_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid       <= 1'b0;
            stage5_depart      <= DEPART_NONE;
            stage5_read_wanted <= 1'b0;
            stage5_read_valid  <= 1'b0;
            stage6_valid       <= 1'b0;
            stage6_depart      <= DEPART_NONE;
            stage6_read_wanted <= 1'b0;
            stage6_read_valid  <= 1'b0;
            stage7_valid       <= 1'b0;
            stage7_depart      <= DEPART_NONE;
            stage7_read_wanted <= 1'b0;
            stage7_read_valid  <= 1'b0;
        end else begin
            stage5_valid       <= stage4_valid;
            stage5_depart      <= stage4_depart;
            stage5_read_wanted <= stage4_read_wanted;
            stage5_read_valid  <= stage4_read_valid;
            stage6_valid       <= stage5_valid;
            stage6_depart      <= stage5_depart;
            stage6_read_wanted <= stage5_read_wanted;
            stage6_read_valid  <= stage5_read_valid;
            stage7_valid       <= stage6_valid;
            stage7_depart      <= stage6_depart;
            stage7_read_wanted <= stage6_read_wanted;
            stage7_read_valid  <= stage6_read_valid;
        end
    end

    always @(posedge clk) begin
        stage5_path <= stage4_path;
        stage5_data <= stage4_data;
        stage5_lane <= stage4_read_offset[2:0];
        stage6_path <= stage5_path;
        stage6_data <= stage5_data;
        stage6_lane <= stage5_lane;
        stage7_path <= stage6_path;
        stage7_data <= stage6_data;
        stage7_lane <= stage6_lane;
    end

    // Keep the prefetched byte of every path
    reg  [7:0] prefetch [0:15];
    wire [7:0] response_byte = read_response_data[8*stage7_lane +: 8];
    wire [7:0] prefetched    = prefetch[stage7_path];

    // Write the prefetch register in the stage that reads it, so that the path's next slot needs no forward.
    // A read that missed in the page table leaves the fill byte.
    always @(posedge clk) begin
        if (stage7_read_wanted) begin
            prefetch[stage7_path] <= stage7_read_valid ? response_byte : 8'h00;
        end
    end

    // Choose the departing byte
    wire       departs     = stage7_valid & (stage7_depart != DEPART_NONE);
    wire [7:0] depart_byte = (stage7_depart == DEPART_PASS) ? stage7_data : ((stage7_depart == DEPART_STORED) ? prefetched : 8'h00);

    // Buffer the output in the output register and 15 entries behind it
    reg [7:0] buffer_data [0:14];
    reg [3:0] buffer_tag  [0:14];
    reg [3:0] buffer_read;
    reg [3:0] buffer_write;
    reg [3:0] buffer_count;

    wire head_free    = ~out_valid | output_transfer;
    wire buffer_empty = (buffer_count == 4'd0);
    wire buffer_pop   = head_free & ~buffer_empty;
    wire buffer_push  = departs & ~(head_free & buffer_empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_data     <= 8'h00;
            out_tag      <= 4'd0;
            buffer_read  <= 4'd0;
            buffer_write <= 4'd0;
            buffer_count <= 4'd0;
        end else begin
            if (head_free) begin
                if (~buffer_empty) begin
                    out_valid <= 1'b1;
                    out_data  <= buffer_data[buffer_read];
                    out_tag   <= buffer_tag[buffer_read];
                end else begin
                    out_valid <= departs;
                    out_data  <= depart_byte;
                    out_tag   <= stage7_path;
                end
            end
            if (buffer_pop) begin
                buffer_read <= (buffer_read == 4'd14) ? 4'd0 : buffer_read + 4'd1;
            end
            if (buffer_push) begin
                buffer_write <= (buffer_write == 4'd14) ? 4'd0 : buffer_write + 4'd1;
            end
            buffer_count <= buffer_count + {3'd0, buffer_push} - {3'd0, buffer_pop};
        end
    end

    always @(posedge clk) begin
        if (buffer_push) begin
            buffer_data[buffer_write] <= depart_byte;
            buffer_tag[buffer_write]  <= stage7_path;
        end
    end

endmodule
