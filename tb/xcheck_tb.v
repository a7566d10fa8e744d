// Four-state check: no control output of chamoli_pmu is unknown once the
// resets have acted. Every input is driven to a known value, the memories
// start unknown, and the registers start unknown as Icarus gives them.
`timescale 1ns/1ps
module xcheck_tb;

    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg test_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg skip_reset = 1'b0;
    integer cycle;
    integer errors = 0;

    wire s_axis_a_tready;
    wire s_axis_b_tready;
    wire [255:0] m_axis_tdata;
    wire [31:0] m_axis_tkeep;
    wire m_axis_tuser;
    wire m_axis_tlast;
    wire m_axis_tvalid;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [65:0] scan_out;
    wire test_frame;

    always #0.5 core_clk = ~core_clk;
    always #2.5 reg_clk = ~reg_clk;
    always #1.0 test_clk = ~test_clk;

    chamoli_pmu dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .s_axis_a_tdata  (256'd0),
        .s_axis_a_tkeep  (32'd0),
        .s_axis_a_tuser  (1'b0),
        .s_axis_a_tlast  (1'b0),
        .s_axis_a_tvalid (1'b0),
        .s_axis_a_tready (s_axis_a_tready),
        .s_axis_b_tdata  (256'd0),
        .s_axis_b_tkeep  (32'd0),
        .s_axis_b_tuser  (1'b0),
        .s_axis_b_tlast  (1'b0),
        .s_axis_b_tvalid (1'b0),
        .s_axis_b_tready (s_axis_b_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (1'b1),
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .reg_req         (1'b0),
        .reg_we          (1'b0),
        .reg_addr        (8'd0),
        .reg_wdata       (32'd0),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .test_clk        (test_clk),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (66'd0),
        .scan_out        (scan_out),
        .test_frame      (test_frame)
    );

    // control outputs, one bit each
    wire [6:0] control = {s_axis_a_tready, s_axis_b_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, reg_ack, test_frame};

    initial begin
        // +no_reset never asserts either reset, to show the check failing
        if ($test$plusargs("no_reset"))
            skip_reset = 1'b1;
        if (skip_reset) begin
            core_rst_n = 1'b1;
            reg_rst_n = 1'b1;
        end
        #40;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle > 60 && ^control === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("XCHECK unknown control output at time %0t: tready_a/b tvalid tlast tuser ack frame = %b", $time, control);
            end
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
        $finish;
    end

endmodule
