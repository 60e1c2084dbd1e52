// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 40.0;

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

    // SRAM enables, by instance name in the flat netlist
    wire [7:0] sram_enable = {
        dut.\gen_bank[7].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[6].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[5].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[4].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[3].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[2].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[1].u_bank.u_sram.u_macro .A_MEN,
        dut.\gen_bank[0].u_bank.u_sram.u_macro .A_MEN
    };

    // Chain lengths and patterns
    int length [CHAINS];
    int marker [CHAINS];
    int longest;
    int pattern_length;
    bit pattern [CHAINS][$];

    // Expected scan_in bit of a chain for a shift index
    function automatic bit stimulus(int chain, int index);
        if (index < 0 || index >= pattern_length) begin
            return 1'b0;
        end
        return pattern[chain][index];
    endfunction

    // Build a walking 1, then 0110, then a pseudo-random run, each as long as
    // the longest chain. Marker, phase and seed differ by chain, so that two
    // chains of equal length swapped at their inputs fail.
    task automatic build_patterns();
        bit [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            marker[chain] = 3 + 5 * chain;
            pattern[chain].delete();
            for (int index = 0; index < longest; index++) begin
                pattern[chain].push_back(index == marker[chain]);
            end
            for (int index = 0; index < longest; index++) begin
                pattern[chain].push_back(((index + chain) % 4) inside {1, 2});
            end
            lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
            for (int index = 0; index < longest; index++) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                pattern[chain].push_back(lfsr[0]);
            end
        end
        pattern_length = 3 * longest;
    endtask

    // Clocks, in phase at the shift period
    initial begin
        clk = 1'b0;
        apb_clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2);
            clk = ~clk;
            apb_clk = ~apb_clk;
        end
    end

    // Shift and compare
    int mismatches [CHAINS];
    int first_one [CHAINS];
    int sram_faults;
    int cycles;
    int failures;
    int value;

    initial begin
        // Read the chain lengths
        $timeformat(-9, 0, " ns", 0);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
                $fatal(1, "scan shift: no length for chain %0d (+length%0d=N)", chain, chain);
            end
            length[chain] = value;
            if (value > longest) begin
                longest = value;
            end
        end
        build_patterns();
        cycles = pattern_length + longest;
        $display("scan shift: %0d chains, longest %0d, pattern %0d bits, %0d cycles at %0.1f ns",
                 CHAINS, longest, pattern_length, cycles, PERIOD_NS);

        // Hold shift mode with every functional input idle
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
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
        sram_faults = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            first_one[chain] = -1;
            scan_in[chain] = stimulus(chain, 0);
        end

        // After edge k, scan_out[i] holds the bit shifted in at k - length[i]
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            @(posedge clk);
            if (sram_enable !== 8'd0) begin
                if (sram_faults < 5) begin
                    $display("scan shift: SRAM enable %b at edge %0d", sram_enable, edge_count);
                end
                sram_faults++;
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_one[chain] < 0 && scan_out[chain] === 1'b1) begin
                    first_one[chain] = edge_count;
                end
                if (edge_count >= length[chain]
                    && scan_out[chain] !== stimulus(chain, edge_count - length[chain])) begin
                    if (mismatches[chain] < 3) begin
                        $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b",
                                 chain, edge_count, scan_out[chain],
                                 stimulus(chain, edge_count - length[chain]));
                    end
                    mismatches[chain]++;
                end
                scan_in[chain] = stimulus(chain, edge_count);
            end
            if (edge_count % 1000 == 0) begin
                $display("scan shift: %0d of %0d cycles at %0t", edge_count, cycles, $time);
            end
        end

        // Report every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            measured = first_one[chain] < 0 ? -1 : first_one[chain] - marker[chain];
            $display("scan shift: chain %0d: table %0d, measured %s, %0d mismatches in %0d compared bits",
                     chain, length[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
                     mismatches[chain], cycles - length[chain] + 1);
            if (measured != length[chain] || mismatches[chain] != 0) begin
                failures++;
            end
        end
        $display("scan shift: SRAM enabled at %0d edges", sram_faults);
        if (sram_faults != 0) begin
            failures++;
        end

        if (failures == 0) begin
            $display("scan shift: PASS, %0d chains shifted %0d cycles", CHAINS, cycles);
        end else begin
            $display("scan shift: FAIL, %0d failing checks", failures);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
