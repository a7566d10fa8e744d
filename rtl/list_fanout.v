// One list's path from the tile sequencer to the four lanes. Each beat is
// registered together with the comparison of its doc IDs against the three
// boundaries, then sent in one cycle to every lane that has entries in it
// or whose range ends there. Every lane has its own two-entry tap, so a lane
// that stalls holds the beat here without a ready path back to the centre.
module list_fanout (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [95:0]   boundary,
    input  wire [2:0]    boundary_valid,
    input  wire          tile_loaded,
    input  wire          new_tile,
    input  wire [3:0]    lane_started,
    output reg  [3:0]    done,
    input  wire          in_valid,
    output wire          in_ready,
    input  wire [255:0]  in_data,
    input  wire [3:0]    in_keep,
    input  wire          in_last,
    output wire [1023:0] ld_data,
    output wire [15:0]   ld_mask,
    output wire [3:0]    ld_last,
    output wire [3:0]    ld_valid,
    input  wire [3:0]    ld_ready
);

    reg          stage_valid;
    reg [255:0]  stage_data;
    reg [3:0]    stage_keep;
    reg          stage_last;
    reg [11:0]   stage_above;

    wire [3:0] tap_ready;
    wire [3:0] want;
    wire [3:0] lane_last;
    wire [15:0] lane_mask;

    // Boundary compare
    wire [11:0] above;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            for (j = 0; j < 3; j = j + 1) begin : g_boundary
                assign above[3*i+j] = boundary_valid[j] & (in_data[64*i +: 32] >= boundary[32*j +: 32]);
            end
        end
    endgenerate

    // Lane of each entry: the number of boundaries at or below its doc ID
    wire [7:0] lane_of;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane_of
            assign lane_of[2*i +: 2] = {1'b0, stage_above[3*i]} + {1'b0, stage_above[3*i+1]} + {1'b0, stage_above[3*i+2]};
        end
    endgenerate

    // Per-lane masks and last flags
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_lane
            localparam [1:0] LANE = j;
            wire [3:0] mine;
            wire [3:0] later;

            for (i = 0; i < 4; i = i + 1) begin : g_slot
                assign mine[i] = stage_keep[i] & (lane_of[2*i +: 2] == LANE);
                if (j < 3) begin : g_later
                    assign later[i] = stage_keep[i] & (lane_of[2*i +: 2] > LANE);
                end else begin : g_last_lane
                    assign later[i] = 1'b0;
                end
            end

            assign lane_mask[4*j +: 4] = mine;
            assign lane_last[j] = stage_last | (|later);
            assign want[j] = ~done[j] & ((|mine) | lane_last[j]);
        end
    endgenerate

    wire [3:0] lane_ok = ~want | (tap_ready & lane_started);
    wire advance = stage_valid & (&lane_ok);

    // Once the list's last beat is in, the list waits for the next tile,
    // whose beats must not meet this tile's boundaries
    reg closed;

    assign in_ready = tile_loaded & ~closed & (~stage_valid | advance);

    always @(posedge clk) begin
        if (!rst_n) begin
            closed <= 1'b0;
        end else if (new_tile) begin
            closed <= 1'b0;
        end else if (in_valid & in_ready & in_last) begin
            closed <= 1'b1;
        end
    end

    // Stage register
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (in_ready) begin
            stage_valid <= in_valid;
        end else if (advance) begin
            stage_valid <= 1'b0;
        end
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (in_valid & in_ready),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= in_data;
        stage_keep <= in_keep;
        stage_last <= in_last;
        stage_above <= above;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 4'b0000;
        end else if (new_tile) begin
            done <= 4'b0000;
        end else if (advance) begin
            done <= done | (want & lane_last);
        end
    end

    // Lane taps
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_tap
            skid_buffer #(
                .WIDTH(261)
            ) u_tap (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (advance & want[j]),
                .in_ready  (tap_ready[j]),
                .in_data   ({lane_last[j], lane_mask[4*j +: 4], stage_data}),
                .out_valid (ld_valid[j]),
                .out_ready (ld_ready[j]),
                .out_data  ({ld_last[j], ld_mask[4*j +: 4], ld_data[256*j +: 256]})
            );
        end
    endgenerate

endmodule
