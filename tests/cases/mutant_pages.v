// Page allocator and page table

module ima_pages #(
    parameter PAGES     = 128,
    parameter PAGE_BITS = $clog2(PAGES)
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_mode,

    input  wire                   alloc_start,
    input  wire [2:0]             alloc_operation,
    input  wire [4:0]             alloc_path,
    input  wire [29:0]            alloc_config,
    input  wire [29:0]            alloc_active_config,
    input  wire                   alloc_seamless,
    input  wire [7:0]             alloc_even_mask,
    input  wire [7:0]             alloc_odd_mask,
    output wire                   alloc_done,
    output wire [2:0]             alloc_result,
    input  wire [7:0]             bank_direction,
    output wire [47:0]            bank_free_count,

    input  wire [19:0]            lookup_path,
    input  wire [3:0]             lookup_parity,
    input  wire [4*PAGE_BITS-1:0] lookup_page,
    input  wire [3:0]             lookup_old,
    output wire [3:0]             lookup_found,
    output wire [4*PAGE_BITS-1:0] lookup_physical_page,

    input  wire [1:0]             event_valid,
    input  wire [9:0]             event_path,
    input  wire [5:0]             event_operation
);

    // Look up active or old pages only, as both pipes do. Their lookup state is {1, old}.
    wire [7:0] lookup_state = {1'b1, lookup_old[3], 1'b1, lookup_old[2], 1'b1, lookup_old[1], 1'b1, lookup_old[0]};

    // Connect the table port as ima does
    wire [PAGE_BITS-1:0] entry_index;
    wire [PAGE_BITS+7:0] entry_read_data;
    wire                 entry_write;
    wire [PAGE_BITS+7:0] entry_write_data;
    wire                 release_valid;
    wire [4:0]           release_path;

    ima_alloc #(
        .PAGES (PAGES)
    ) u_alloc (
        .clk                 (clk),
        .rst_n               (rst_n),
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

    ima_ptab #(
        .PAGES (PAGES)
    ) u_ptab (
        .clk                  (clk),
        .rst_n                (rst_n),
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

endmodule
