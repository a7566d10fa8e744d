// Merge lane: stores one range of a tile's two lists, merges them MERGE_WIDTH
// entries a cycle and returns the result packet on the drain port.
// Tiles move through three stages (load, merge, drain). The next tile may load
// as soon as the merge has read the list banks, and a merge starts once its
// lists are loaded and the result banks hold nothing of the previous tile.
// MERGE_WIDTH may be 1 to 4.
module merge_lane #(
    parameter MERGE_WIDTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   tile_op,
    input  wire         tile_start,
    output reg          lane_idle,
    output wire         lane_overflow,
    input  wire [255:0] ld_a_data,
    input  wire [3:0]   ld_a_mask,
    input  wire         ld_a_last,
    input  wire         ld_a_valid,
    output wire         ld_a_ready,
    input  wire [255:0] ld_b_data,
    input  wire [3:0]   ld_b_mask,
    input  wire         ld_b_last,
    input  wire         ld_b_valid,
    output wire         ld_b_ready,
    output wire [255:0] dr_data,
    output wire [3:0]   dr_mask,
    output wire         dr_last,
    output wire         dr_valid,
    input  wire         dr_ready,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [10:0]  scan_out
);

    genvar b;

    // Chains are stitched by the flow
    assign scan_out = 11'd0;

    // Reset is registered once here
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Tile hand-over
    wire         load_active;
    wire         loaded;
    wire [1:0]   loaded_op;
    wire         loaded_overflow;
    wire [1:0]   a_first;
    wire [10:0]  a_end;
    wire [1:0]   b_first;
    wire [10:0]  b_end;
    wire         merge_reading;
    wire         result_free;
    wire         tile_accept;
    wire         merge_start;

    assign tile_accept = tile_start & lane_idle;
    assign merge_start = loaded & result_free;

    always @(posedge clk) begin
        if (!reset_n) begin
            lane_idle <= 1'b0;
        end else begin
            lane_idle <= ~tile_accept & ~load_active & ~loaded & ~merge_start & ~merge_reading;
        end
    end

    // List banks
    wire [3:0]    load_ce;
    wire [23:0]   load_addr;
    wire [1023:0] load_wd;
    wire [3:0]    merge_ce;
    wire [23:0]   merge_addr;
    wire [1023:0] list_data;

    lane_load u_load (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .start         (tile_accept),
        .start_op      (tile_op),
        .release_tile  (merge_start),
        .a_data        (ld_a_data),
        .a_mask        (ld_a_mask),
        .a_last        (ld_a_last),
        .a_valid       (ld_a_valid),
        .a_ready       (ld_a_ready),
        .b_data        (ld_b_data),
        .b_mask        (ld_b_mask),
        .b_last        (ld_b_last),
        .b_valid       (ld_b_valid),
        .b_ready       (ld_b_ready),
        .bank_ce       (load_ce),
        .bank_addr     (load_addr),
        .bank_wd       (load_wd),
        .active        (load_active),
        .loaded        (loaded),
        .tile_op       (loaded_op),
        .tile_overflow (loaded_overflow),
        .a_first       (a_first),
        .a_end         (a_end),
        .b_first       (b_first),
        .b_end         (b_end)
    );

    // Load writes and merge reads never overlap, so a bank takes whichever asks
    wire [3:0]  list_ce;
    wire [23:0] list_addr;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_list
            assign list_ce[b] = load_ce[b] | merge_ce[b];
            assign list_addr[6*b +: 6] = load_ce[b] ? load_addr[6*b +: 6] : merge_addr[6*b +: 6];
        end
    endgenerate

    sram_list u_bank0 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (list_ce[0]),
        .we        (load_ce[0]),
        .addr      (list_addr[5:0]),
        .wd        (load_wd[255:0]),
        .rd        (list_data[255:0])
    );

    sram_list u_bank1 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (list_ce[1]),
        .we        (load_ce[1]),
        .addr      (list_addr[11:6]),
        .wd        (load_wd[511:256]),
        .rd        (list_data[511:256])
    );

    sram_list u_bank2 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (list_ce[2]),
        .we        (load_ce[2]),
        .addr      (list_addr[17:12]),
        .wd        (load_wd[767:512]),
        .rd        (list_data[767:512])
    );

    sram_list u_bank3 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (list_ce[3]),
        .we        (load_ce[3]),
        .addr      (list_addr[23:18]),
        .wd        (load_wd[1023:768]),
        .rd        (list_data[1023:768])
    );

    // Merge
    wire [64*MERGE_WIDTH-1:0] result_entry;
    wire [MERGE_WIDTH-1:0]    result_keep;
    wire                      result_last;

    lane_merge #(
        .WIDTH (MERGE_WIDTH)
    ) u_merge (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .start        (merge_start),
        .start_op     (loaded_op),
        .a_first      (a_first),
        .a_end        (a_end),
        .b_first      (b_first),
        .b_end        (b_end),
        .reading      (merge_reading),
        .bank_ce      (merge_ce),
        .bank_addr    (merge_addr),
        .bank_data    (list_data),
        .result_entry (result_entry),
        .result_keep  (result_keep),
        .result_last  (result_last)
    );

    // Result banks and drain
    wire [1:0]   result_ce;
    wire [1:0]   result_we;
    wire [15:0]  result_addr;
    wire [255:0] result_wd;
    wire [255:0] result_data;

    lane_result #(
        .WIDTH (MERGE_WIDTH)
    ) u_result (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .start          (merge_start),
        .start_overflow (loaded_overflow),
        .result_entry   (result_entry),
        .result_keep    (result_keep),
        .result_last    (result_last),
        .bank_ce        (result_ce),
        .bank_we        (result_we),
        .bank_addr      (result_addr),
        .bank_wd        (result_wd),
        .bank_data      (result_data),
        .dr_data        (dr_data),
        .dr_mask        (dr_mask),
        .dr_last        (dr_last),
        .dr_valid       (dr_valid),
        .dr_ready       (dr_ready),
        .lane_overflow  (lane_overflow),
        .free           (result_free)
    );

    sram_result u_result0 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (result_ce[0]),
        .we        (result_we[0]),
        .addr      (result_addr[7:0]),
        .wd        (result_wd[127:0]),
        .rd        (result_data[127:0])
    );

    sram_result u_result1 (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (result_ce[1]),
        .we        (result_we[1]),
        .addr      (result_addr[15:8]),
        .wd        (result_wd[255:128]),
        .rd        (result_data[255:128])
    );

endmodule
