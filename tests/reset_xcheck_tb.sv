// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD_NS = 11.764;
    localparam real APB_PERIOD_NS = 20.0;
    localparam real APB_PHASE_NS = 3.1;
    localparam int RESET_CYCLES = 10;
    localparam int APB_TIMEOUT = 200;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        apb_clk;
    logic        apb_rst_n;
    logic        ds_in_valid;
    wire         ds_in_ready;
    logic [7:0]  ds_in_data;
    logic [3:0]  ds_in_tag;
    wire         ds_out_valid;
    logic        ds_out_ready;
    wire  [7:0]  ds_out_data;
    wire  [3:0]  ds_out_tag;
    logic        us_in_valid;
    wire         us_in_ready;
    logic [7:0]  us_in_data;
    logic [3:0]  us_in_tag;
    wire         us_out_valid;
    logic        us_out_ready;
    wire  [7:0]  us_out_data;
    wire  [3:0]  us_out_tag;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    ima dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .apb_clk      (apb_clk),
        .apb_rst_n    (apb_rst_n),
        .ds_in_valid  (ds_in_valid),
        .ds_in_ready  (ds_in_ready),
        .ds_in_data   (ds_in_data),
        .ds_in_tag    (ds_in_tag),
        .ds_out_valid (ds_out_valid),
        .ds_out_ready (ds_out_ready),
        .ds_out_data  (ds_out_data),
        .ds_out_tag   (ds_out_tag),
        .us_in_valid  (us_in_valid),
        .us_in_ready  (us_in_ready),
        .us_in_data   (us_in_data),
        .us_in_tag    (us_in_tag),
        .us_out_valid (us_out_valid),
        .us_out_ready (us_out_ready),
        .us_out_data  (us_out_data),
        .us_out_tag   (us_out_tag),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks, asynchronous to each other
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD_NS / 2);
            clk = ~clk;
        end
    end

    initial begin
        apb_clk = 1'b0;
        #(APB_PHASE_NS);
        forever begin
            #(APB_PERIOD_NS / 2);
            apb_clk = ~apb_clk;
        end
    end

    // Checks run from the first clock edge after the resets are asserted
    bit   checking;
    int   core_edges;
    int   core_samples;
    int   apb_samples;
    int   unknown_count;
    int   reset_value_count;
    int   read_faults;
    wire [3:0] core_controls = {ds_in_ready, us_in_ready, ds_out_valid, us_out_valid};
    wire [1:0] apb_controls = {apb_pready, apb_pslverr};

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            core_edges <= core_edges + 1;
        end else begin
            core_edges <= 0;
        end
    end

    // Sample the core outputs between edges
    always @(negedge clk) begin
        if (checking) begin
            core_samples++;
            if ($isunknown(core_controls)) begin
                if (unknown_count < 10) begin
                    $display("reset xcheck: %t: ds_in_ready %b us_in_ready %b ds_out_valid %b us_out_valid %b",
                             $realtime, ds_in_ready, us_in_ready, ds_out_valid, us_out_valid);
                end
                unknown_count++;
            end

            // Hold ready and valid low in reset and for two edges after it
            if ((rst_n !== 1'b1 || core_edges < 2) && core_controls !== 4'b0000) begin
                if (reset_value_count < 10) begin
                    $display("reset xcheck: %t: ready and valid %b, not low, %0d edges after release",
                             $realtime, core_controls, core_edges);
                end
                reset_value_count++;
            end
        end
    end

    // Sample the APB outputs between edges
    always @(negedge apb_clk) begin
        if (checking) begin
            apb_samples++;
            if ($isunknown(apb_controls) || (apb_pready === 1'b1 && $isunknown(apb_prdata))) begin
                if (unknown_count < 10) begin
                    $display("reset xcheck: %t: apb_pready %b apb_pslverr %b apb_prdata %h",
                             $realtime, apb_pready, apb_pslverr, apb_prdata);
                end
                unknown_count++;
            end
        end
    end

    // Read one register and compare what is known of it
    task automatic apb_read(input logic [11:0] address, input bit check_data,
                            input logic [31:0] expected, input bit expect_error);
        int waited;
        logic [31:0] data;
        logic error;
        @(posedge apb_clk);
        #1;
        apb_paddr = address;
        apb_pwrite = 1'b0;
        apb_psel = 1'b1;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        waited = 0;
        forever begin
            @(negedge apb_clk);
            if (apb_pready === 1'b1 || waited >= APB_TIMEOUT) begin
                break;
            end
            waited++;
        end
        data = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (waited >= APB_TIMEOUT) begin
            $display("reset xcheck: read of 0x%03h: no pready in %0d cycles", address, APB_TIMEOUT);
            read_faults++;
        end else if (error !== expect_error || (check_data && data !== expected)) begin
            $display("reset xcheck: read of 0x%03h: data %h pslverr %b, expected %h pslverr %b",
                     address, data, error, check_data ? expected : 32'hx, expect_error);
            read_faults++;
        end else begin
            $display("reset xcheck: read of 0x%03h: data %h pslverr %b after %0d wait cycles",
                     address, data, error, waited);
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        checking = 1'b0;
        core_edges = 0;
        core_samples = 0;
        apb_samples = 0;
        unknown_count = 0;
        reset_value_count = 0;
        read_faults = 0;

        // Hold every input at its idle value, the resets at x
        ds_in_valid = 1'b0;
        ds_in_data = 8'd0;
        ds_in_tag = 4'd0;
        ds_out_ready = 1'b1;
        us_in_valid = 1'b0;
        us_in_data = 8'd0;
        us_in_tag = 4'd0;
        us_out_ready = 1'b1;
        apb_paddr = 12'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'd0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;

        // Assert both resets
        #2;
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        $display("reset xcheck: resets asserted at %t", $realtime);
        @(posedge clk);
        @(posedge apb_clk);
        checking = 1'b1;

        // Release the core reset mid-cycle, the APB reset later
        repeat (RESET_CYCLES) @(negedge clk);
        #2;
        rst_n = 1'b1;
        $display("reset xcheck: rst_n released at %t", $realtime);
        #37;
        apb_rst_n = 1'b1;
        $display("reset xcheck: apb_rst_n released at %t", $realtime);

        // Idle, then read a few registers
        repeat (8) @(posedge apb_clk);
        apb_read(12'h000, 1'b1, 32'h494D_4101, 1'b0);
        apb_read(12'h004, 1'b1, 32'h0000_00F0, 1'b0);
        apb_read(12'h008, 1'b0, 32'h0, 1'b0);
        apb_read(12'h018, 1'b1, 32'h0000_0000, 1'b0);
        apb_read(12'h204, 1'b1, 32'h0000_0000, 1'b0);
        apb_read(12'h20C, 1'b0, 32'h0, 1'b0);
        apb_read(12'h01C, 1'b0, 32'h0, 1'b1);
        apb_read(12'h000, 1'b1, 32'h494D_4101, 1'b0);
        repeat (20) @(posedge apb_clk);

        // Report
        $display("reset xcheck: %0d core samples, %0d APB samples, %0d unknown, %0d ready or valid not low in reset, %0d bad reads",
                 core_samples, apb_samples, unknown_count, reset_value_count, read_faults);
        if (core_samples > 0 && apb_samples > 0 && unknown_count == 0 && reset_value_count == 0 && read_faults == 0) begin
            $display("reset xcheck: PASS");
        end else begin
            $display("reset xcheck: FAIL");
            $error("reset xcheck failed");
        end
        $finish;
    end

endmodule
