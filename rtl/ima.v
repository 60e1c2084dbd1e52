// Interleaver memory allocator

module ima #(
    parameter PAGES = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_clk,
    input  wire        apb_rst_n,

    input  wire        ds_in_valid,
    output wire        ds_in_ready,
    input  wire [7:0]  ds_in_data,
    input  wire [3:0]  ds_in_tag,
    output wire        ds_out_valid,
    input  wire        ds_out_ready,
    output wire [7:0]  ds_out_data,
    output wire [3:0]  ds_out_tag,

    input  wire        us_in_valid,
    output wire        us_in_ready,
    input  wire [7:0]  us_in_data,
    input  wire [3:0]  us_in_tag,
    output wire        us_out_valid,
    input  wire        us_out_ready,
    output wire [7:0]  us_out_data,
    output wire [3:0]  us_out_tag,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam PAGE_BITS = $clog2(PAGES);

    // Reset synchronizers
    wire core_rst_n;
    wire apb_side_rst_n;

    ima_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    ima_reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n     (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (apb_side_rst_n)
    );

    // APB front end
    wire        access_start;
    wire        access_write;
    wire [11:2] access_address;
    wire [31:0] access_write_data;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_read_data;
    wire        core_available;

    ima_apb u_apb (
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_side_rst_n),
        .paddr             (apb_paddr),
        .psel              (apb_psel),
        .penable           (apb_penable),
        .pwrite            (apb_pwrite),
        .pwdata            (apb_pwdata),
        .prdata            (apb_prdata),
        .pready            (apb_pready),
        .pslverr           (apb_pslverr),
        .access_start      (access_start),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data),
        .core_available    (core_available)
    );

    // Register crossing
    wire        reg_request;
    wire        reg_write;
    wire [11:2] reg_address;
    wire [31:0] reg_write_data;
    wire        reg_done;
    wire        reg_error;
    wire [31:0] reg_read_data;

    ima_apb_cdc u_apb_cdc (
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_side_rst_n),
        .access_start      (access_start),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data),
        .core_available    (core_available),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .reg_request       (reg_request),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_done          (reg_done),
        .reg_error         (reg_error),
        .reg_read_data     (reg_read_data)
    );

    // Path commands and status
    wire         ds_command_valid;
    wire [3:0]   ds_command_path;
    wire [1:0]   ds_command_operation;
    wire [114:0] ds_command_config;
    wire         ds_command_taken;
    wire         ds_command_refused;
    wire [17:0]  ds_command_discarded;
    wire [47:0]  ds_path_state;
    wire [15:0]  ds_path_empty;
    wire [479:0] ds_path_config;
    wire         ds_drop_pulse;

    wire         us_command_valid;
    wire [3:0]   us_command_path;
    wire [1:0]   us_command_operation;
    wire [114:0] us_command_config;
    wire         us_command_taken;
    wire         us_command_refused;
    wire [17:0]  us_command_discarded;
    wire [47:0]  us_path_state;
    wire [15:0]  us_path_empty;
    wire [479:0] us_path_config;
    wire         us_drop_pulse;

    // Allocator requests
    wire         alloc_start;
    wire [2:0]   alloc_operation;
    wire [4:0]   alloc_path;
    wire [29:0]  alloc_config;
    wire [29:0]  alloc_active_config;
    wire         alloc_seamless;
    wire [7:0]   alloc_even_mask;
    wire [7:0]   alloc_odd_mask;
    wire         alloc_done;
    wire [2:0]   alloc_result;
    wire [7:0]   bank_direction;
    wire [47:0]  bank_free_count;

    ima_regs #(
        .PAGES (PAGES)
    ) u_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .reg_request          (reg_request),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_done             (reg_done),
        .reg_error            (reg_error),
        .reg_read_data        (reg_read_data),
        .ds_command_valid     (ds_command_valid),
        .ds_command_path      (ds_command_path),
        .ds_command_operation (ds_command_operation),
        .ds_command_config    (ds_command_config),
        .ds_command_taken     (ds_command_taken),
        .ds_command_refused   (ds_command_refused),
        .ds_command_discarded (ds_command_discarded),
        .ds_path_state        (ds_path_state),
        .ds_path_empty        (ds_path_empty),
        .ds_path_config       (ds_path_config),
        .ds_drop_pulse        (ds_drop_pulse),
        .us_command_valid     (us_command_valid),
        .us_command_path      (us_command_path),
        .us_command_operation (us_command_operation),
        .us_command_config    (us_command_config),
        .us_command_taken     (us_command_taken),
        .us_command_refused   (us_command_refused),
        .us_command_discarded (us_command_discarded),
        .us_path_state        (us_path_state),
        .us_path_empty        (us_path_empty),
        .us_path_config       (us_path_config),
        .us_drop_pulse        (us_drop_pulse),
        .alloc_start          (alloc_start),
        .alloc_operation      (alloc_operation),
        .alloc_path           (alloc_path),
        .alloc_config         (alloc_config),
        .alloc_active_config  (alloc_active_config),
        .alloc_seamless       (alloc_seamless),
        .alloc_even_mask      (alloc_even_mask),
        .alloc_odd_mask       (alloc_odd_mask),
        .alloc_done           (alloc_done),
        .alloc_result         (alloc_result),
        .bank_direction       (bank_direction),
        .bank_free_count      (bank_free_count)
    );

    // Page table access for the allocator
    wire [PAGE_BITS-1:0]  entry_index;
    wire [PAGE_BITS+7:0]  entry_read_data;
    wire                  entry_write;
    wire [PAGE_BITS+7:0]  entry_write_data;
    wire                  release_valid;
    wire [4:0]            release_path;

    ima_alloc #(
        .PAGES (PAGES)
    ) u_alloc (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .alloc_start         (alloc_start),
        .alloc_operation     (alloc_operation),
        .alloc_path          (alloc_path),
        .alloc_config        (alloc_config),
        .alloc_active_config (alloc_active_config),
        .alloc_seamless      (alloc_seamless),
        .alloc_even_mask     (alloc_even_mask),
        .alloc_odd_mask      (alloc_odd_mask),
        .alloc_done          (alloc_done),
        .alloc_result        (alloc_result),
        .bank_direction      (bank_direction),
        .bank_free_count     (bank_free_count),
        .entry_index         (entry_index),
        .entry_read_data     (entry_read_data),
        .entry_write         (entry_write),
        .entry_write_data    (entry_write_data),
        .release_valid       (release_valid),
        .release_path        (release_path)
    );

    // Page table lookups: 0 downstream write, 1 downstream read, 2 upstream write, 3 upstream read
    wire [19:0]            lookup_path;
    wire [3:0]             lookup_parity;
    wire [4*PAGE_BITS-1:0] lookup_page;
    wire [7:0]             lookup_state;
    wire [3:0]             lookup_found;
    wire [4*PAGE_BITS-1:0] lookup_physical_page;
    wire [1:0]             event_valid;
    wire [9:0]             event_path;
    wire [5:0]             event_operation;

    ima_ptab #(
        .PAGES (PAGES)
    ) u_ptab (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_mode            (scan_mode),
        .lookup_path          (lookup_path),
        .lookup_parity        (lookup_parity),
        .lookup_page          (lookup_page),
        .lookup_state         (lookup_state),
        .lookup_found         (lookup_found),
        .lookup_physical_page (lookup_physical_page),
        .event_valid          (event_valid),
        .event_path           (event_path),
        .event_operation      (event_operation),
        .entry_index          (entry_index),
        .entry_read_data      (entry_read_data),
        .entry_write          (entry_write),
        .entry_write_data     (entry_write_data),
        .release_valid        (release_valid),
        .release_path         (release_path),
        .bank_direction       (bank_direction),
        .bank_free_count      (bank_free_count)
    );

    // Bank requests: 0 downstream write, 1 downstream read, 2 upstream write, 3 upstream read
    wire [3:0]   request_valid;
    wire [11:0]  request_bank;
    wire [43:0]  request_word;
    wire [11:0]  request_lane;
    wire [15:0]  request_write_data;
    wire [127:0] response_data;

    // Downstream interleaver
    ima_pipe #(
        .DIRECTION (0),
        .PAGES     (PAGES)
    ) u_ds_pipe (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_mode              (scan_mode),
        .in_valid               (ds_in_valid),
        .in_ready               (ds_in_ready),
        .in_data                (ds_in_data),
        .in_tag                 (ds_in_tag),
        .out_valid              (ds_out_valid),
        .out_ready              (ds_out_ready),
        .out_data               (ds_out_data),
        .out_tag                (ds_out_tag),
        .command_valid          (ds_command_valid),
        .command_path           (ds_command_path),
        .command_operation      (ds_command_operation),
        .command_config         (ds_command_config),
        .command_taken          (ds_command_taken),
        .command_refused        (ds_command_refused),
        .command_discarded      (ds_command_discarded),
        .path_state             (ds_path_state),
        .path_empty             (ds_path_empty),
        .path_config            (ds_path_config),
        .drop_pulse             (ds_drop_pulse),
        .write_lookup_path      (lookup_path[4:0]),
        .write_lookup_parity    (lookup_parity[0]),
        .write_lookup_page      (lookup_page[PAGE_BITS-1:0]),
        .write_lookup_state     (lookup_state[1:0]),
        .write_found            (lookup_found[0]),
        .write_physical_page    (lookup_physical_page[PAGE_BITS-1:0]),
        .read_lookup_path       (lookup_path[9:5]),
        .read_lookup_parity     (lookup_parity[1]),
        .read_lookup_page       (lookup_page[2*PAGE_BITS-1:PAGE_BITS]),
        .read_lookup_state      (lookup_state[3:2]),
        .read_found             (lookup_found[1]),
        .read_physical_page     (lookup_physical_page[2*PAGE_BITS-1:PAGE_BITS]),
        .event_valid            (event_valid[0]),
        .event_path             (event_path[4:0]),
        .event_operation        (event_operation[2:0]),
        .write_request_valid    (request_valid[0]),
        .write_request_bank     (request_bank[2:0]),
        .write_request_word     (request_word[10:0]),
        .write_request_lane     (request_lane[2:0]),
        .write_request_data     (request_write_data[7:0]),
        .read_request_valid     (request_valid[1]),
        .read_request_bank      (request_bank[5:3]),
        .read_request_word      (request_word[21:11]),
        .read_request_lane      (request_lane[5:3]),
        .read_response_data     (response_data[63:0])
    );

    // Upstream deinterleaver
    ima_pipe #(
        .DIRECTION (1),
        .PAGES     (PAGES)
    ) u_us_pipe (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_mode              (scan_mode),
        .in_valid               (us_in_valid),
        .in_ready               (us_in_ready),
        .in_data                (us_in_data),
        .in_tag                 (us_in_tag),
        .out_valid              (us_out_valid),
        .out_ready              (us_out_ready),
        .out_data               (us_out_data),
        .out_tag                (us_out_tag),
        .command_valid          (us_command_valid),
        .command_path           (us_command_path),
        .command_operation      (us_command_operation),
        .command_config         (us_command_config),
        .command_taken          (us_command_taken),
        .command_refused        (us_command_refused),
        .command_discarded      (us_command_discarded),
        .path_state             (us_path_state),
        .path_empty             (us_path_empty),
        .path_config            (us_path_config),
        .drop_pulse             (us_drop_pulse),
        .write_lookup_path      (lookup_path[14:10]),
        .write_lookup_parity    (lookup_parity[2]),
        .write_lookup_page      (lookup_page[3*PAGE_BITS-1:2*PAGE_BITS]),
        .write_lookup_state     (lookup_state[5:4]),
        .write_found            (lookup_found[2]),
        .write_physical_page    (lookup_physical_page[3*PAGE_BITS-1:2*PAGE_BITS]),
        .read_lookup_path       (lookup_path[19:15]),
        .read_lookup_parity     (lookup_parity[3]),
        .read_lookup_page       (lookup_page[4*PAGE_BITS-1:3*PAGE_BITS]),
        .read_lookup_state      (lookup_state[7:6]),
        .read_found             (lookup_found[3]),
        .read_physical_page     (lookup_physical_page[4*PAGE_BITS-1:3*PAGE_BITS]),
        .event_valid            (event_valid[1]),
        .event_path             (event_path[9:5]),
        .event_operation        (event_operation[5:3]),
        .write_request_valid    (request_valid[2]),
        .write_request_bank     (request_bank[8:6]),
        .write_request_word     (request_word[32:22]),
        .write_request_lane     (request_lane[8:6]),
        .write_request_data     (request_write_data[15:8]),
        .read_request_valid     (request_valid[3]),
        .read_request_bank      (request_bank[11:9]),
        .read_request_word      (request_word[43:33]),
        .read_request_lane      (request_lane[11:9]),
        .read_response_data     (response_data[127:64])
    );

    // Bank crossbar
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [87:0]  bank_word;
    wire [23:0]  bank_lane;
    wire [63:0]  bank_write_data;
    wire [511:0] bank_read_data;

    ima_xbar u_xbar (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .request_valid      (request_valid),
        .request_bank       (request_bank),
        .request_word       (request_word),
        .request_lane       (request_lane),
        .request_write_data (request_write_data),
        .response_data      (response_data),
        .bank_enable        (bank_enable),
        .bank_write         (bank_write),
        .bank_word          (bank_word),
        .bank_lane          (bank_lane),
        .bank_write_data    (bank_write_data),
        .bank_read_data     (bank_read_data)
    );

    // Bank ports, each next to its SRAM
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            ima_bank u_bank (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .scan_mode  (scan_mode),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .word       (bank_word[11*bank+10:11*bank]),
                .lane       (bank_lane[3*bank+2:3*bank]),
                .write_data (bank_write_data[8*bank+7:8*bank]),
                .read_data  (bank_read_data[64*bank+63:64*bank])
            );
        end
    endgenerate

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
