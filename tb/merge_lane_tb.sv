// merge_lane alone: no load beat is taken from the third clk edge of a lane reset on
module merge_lane_tb;
    logic clk = 0;
    logic rst_n = 0;
    logic [1:0] tile_op = 2'd1;
    logic tile_start = 0;
    wire lane_idle, lane_overflow;
    logic [255:0] ld_a_data = 0, ld_b_data = 0;
    logic [3:0] ld_a_mask = 0, ld_b_mask = 0;
    logic ld_a_last = 0, ld_b_last = 0, ld_a_valid = 0, ld_b_valid = 0;
    wire ld_a_ready, ld_b_ready;
    wire [255:0] dr_data;
    wire [3:0] dr_mask;
    wire dr_last, dr_valid;
    wire [10:0] scan_out;

    merge_lane dut (
        .clk(clk), .rst_n(rst_n), .tile_op(tile_op), .tile_start(tile_start),
        .lane_idle(lane_idle), .lane_overflow(lane_overflow),
        .ld_a_data(ld_a_data), .ld_a_mask(ld_a_mask), .ld_a_last(ld_a_last), .ld_a_valid(ld_a_valid), .ld_a_ready(ld_a_ready),
        .ld_b_data(ld_b_data), .ld_b_mask(ld_b_mask), .ld_b_last(ld_b_last), .ld_b_valid(ld_b_valid), .ld_b_ready(ld_b_ready),
        .dr_data(dr_data), .dr_mask(dr_mask), .dr_last(dr_last), .dr_valid(dr_valid), .dr_ready(1'b1),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(11'd0), .scan_out(scan_out));

    always #0.5 clk = ~clk;

    int reset_edges = 0;
    int errors = 0;
    int b_taken = 0;

    always @(posedge clk) begin
        reset_edges <= rst_n ? 0 : reset_edges + 1;
        if (ld_b_valid && ld_b_ready)
            b_taken <= b_taken + 1;
        if (!rst_n && reset_edges >= 2 && ((ld_a_valid && ld_a_ready) || (ld_b_valid && ld_b_ready))) begin
            $error("load beat taken on clk edge %0d of a lane reset", reset_edges + 1);
            errors++;
        end
    end

    initial begin
        #1000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1;
        wait (lane_idle);
        @(negedge clk);
        tile_start = 1;
        @(negedge clk);
        tile_start = 0;

        // Offer list B beats without end, then reset the lane in mid-load
        ld_b_valid = 1;
        ld_b_mask = 4'hF;
        for (int i = 0; i < 12; i++) begin
            for (int e = 0; e < 4; e++)
                ld_b_data[64*e +: 32] = 32'(100 + 4 * b_taken + e);
            @(negedge clk);
        end
        $display("%0d B beats taken before the reset", b_taken);
        rst_n = 0;
        repeat (6) @(negedge clk);
        rst_n = 1;
        ld_b_valid = 0;
        repeat (4) @(negedge clk);
        if (errors == 0 && b_taken > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d beats taken in reset, %0d in all", errors, b_taken);
        $finish;
    end
endmodule
