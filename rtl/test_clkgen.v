// Test clocks of the five scan groups. A one-hot ring on test_clk counts
// the five 2 ns slots of a frame and rests in slot 0 in mission mode, and
// each group clock is test_clk through its own clock gate: group k pulses in
// slot k in shift, and every group in slot 0 in capture. Six clock muxes
// select these clocks in test mode and the functional clocks otherwise.
module test_clkgen (
    input  wire       test_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       core_clk,
    input  wire       reg_clk,
    output wire       test_frame,
    output wire       clk_core_top,
    output wire       clk_reg_top,
    output wire [3:0] clk_lane
);

    reg [4:0] slot;
    reg       frame_shift;
    reg [4:0] enable;

    wire [4:0] group_clk;

    // Slot ring
    always @(posedge test_clk) begin
        if (!test_mode) begin
            slot <= 5'b00001;
        end else begin
            slot <= {slot[3:0], slot[4]};
        end
    end

    // test_frame is 1 in slot 0, which is where the ring rests in mission mode
    assign test_frame = slot[0] | ~test_mode;

    // Gate enables for the next slot. They and the frame's mode change on the
    // falling edge, because scan_en must be sampled after group 4's last shift
    // pulse has risen and still decide the next frame's slot-0 pulses. A change
    // of scan_en therefore never adds or drops a pulse.
    always @(negedge test_clk) begin
        if (!test_mode) begin
            frame_shift <= 1'b0;
            enable <= 5'b00000;
        end else if (slot[4]) begin
            frame_shift <= scan_en;
            enable <= scan_en ? 5'b00001 : 5'b11111;
        end else begin
            enable <= {5{frame_shift}} & {slot[3:0], 1'b0};
        end
    end

    // Group clock gates, with the test enable tied low because scan_en must not open them
    clock_gate u_group_gate0 (
        .clk         (test_clk),
        .enable      (enable[0]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[0])
    );

    clock_gate u_group_gate1 (
        .clk         (test_clk),
        .enable      (enable[1]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[1])
    );

    clock_gate u_group_gate2 (
        .clk         (test_clk),
        .enable      (enable[2]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[2])
    );

    clock_gate u_group_gate3 (
        .clk         (test_clk),
        .enable      (enable[3]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[3])
    );

    clock_gate u_group_gate4 (
        .clk         (test_clk),
        .enable      (enable[4]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[4])
    );

    // Clock muxes: group 0 clocks the top's registers of both domains
    clock_mux u_clk_mux_core (
        .clk_func    (core_clk),
        .clk_test    (group_clk[0]),
        .select_test (test_mode),
        .clk_out     (clk_core_top)
    );

    clock_mux u_clk_mux_reg (
        .clk_func    (reg_clk),
        .clk_test    (group_clk[0]),
        .select_test (test_mode),
        .clk_out     (clk_reg_top)
    );

    clock_mux u_clk_mux_lane0 (
        .clk_func    (core_clk),
        .clk_test    (group_clk[1]),
        .select_test (test_mode),
        .clk_out     (clk_lane[0])
    );

    clock_mux u_clk_mux_lane1 (
        .clk_func    (core_clk),
        .clk_test    (group_clk[2]),
        .select_test (test_mode),
        .clk_out     (clk_lane[1])
    );

    clock_mux u_clk_mux_lane2 (
        .clk_func    (core_clk),
        .clk_test    (group_clk[3]),
        .select_test (test_mode),
        .clk_out     (clk_lane[2])
    );

    clock_mux u_clk_mux_lane3 (
        .clk_func    (core_clk),
        .clk_test    (group_clk[4]),
        .select_test (test_mode),
        .clk_out     (clk_lane[3])
    );

endmodule
