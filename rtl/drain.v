// The drain reads one result packet from each lane in turn, lane 0 first,
// and packs the entries four to a beat across the lane boundaries. We hold
// the newest full beat back until we know whether more entries follow, so
// the tile's last beat can carry tlast, and after lane 3 the tile is
// flushed in one or two beats. tuser on that beat comes from the tile's
// framing flag, queued here by the tile sequencer, or from a lane overflow.
module drain (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          port_rst_n,
    input  wire          scan_en,
    input  wire [1023:0] dr_data,
    input  wire [15:0]   dr_mask,
    input  wire [3:0]    dr_last,
    input  wire [3:0]    dr_valid,
    output wire [3:0]    dr_ready,
    input  wire [3:0]    lane_overflow,
    output wire [255:0]  m_axis_tdata,
    output wire [31:0]   m_axis_tkeep,
    output wire          m_axis_tuser,
    output wire          m_axis_tlast,
    output wire          m_axis_tvalid,
    input  wire          m_axis_tready,
    input  wire          flag_push,
    input  wire          flag_value,
    output wire          flag_room,
    output wire          overflow_seen,
    output reg           packet_sent,
    output reg           packet_flagged
);

    // Lane taps
    wire [3:0]    tap_valid;
    wire [3:0]    tap_last;
    wire [3:0]    tap_overflow;
    wire [15:0]   tap_mask;
    wire [1023:0] tap_data;
    wire [3:0]    tap_take;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_tap
            skid_buffer #(
                .WIDTH(262)
            ) u_tap (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (dr_valid[j]),
                .in_ready  (dr_ready[j]),
                .in_data   ({lane_overflow[j], dr_last[j], dr_mask[4*j +: 4], dr_data[256*j +: 256]}),
                .out_valid (tap_valid[j]),
                .out_ready (tap_take[j]),
                .out_data  ({tap_overflow[j], tap_last[j], tap_mask[4*j +: 4], tap_data[256*j +: 256]})
            );
        end
    endgenerate

    // Active lane
    reg [1:0] lane;
    reg       flushing;

    wire         beat_valid = tap_valid[lane];
    wire         beat_last = tap_last[lane];
    wire         beat_overflow = tap_overflow[lane];
    wire [3:0]   beat_mask = tap_mask[4*lane +: 4];
    wire [255:0] beat_data = tap_data[256*lane +: 256];

    wire out_ready;
    wire consume = ~flushing & beat_valid & out_ready;

    assign tap_take = {4{consume}} & (4'b0001 << lane);

    // Packing: up to three entries left over, plus the incoming beat
    reg [191:0] rest;
    reg [1:0]   rest_count;
    reg [255:0] held;
    reg         held_valid;
    reg         tile_overflow;

    wire [2:0] count = {2'b00, beat_mask[0]} + {2'b00, beat_mask[1]} + {2'b00, beat_mask[2]} + {2'b00, beat_mask[3]};
    wire [2:0] total = {1'b0, rest_count} + count;
    wire       full = total[2];

    reg [447:0] joined;

    always @(*) begin
        case (rest_count)
            2'd0: joined = {192'd0, beat_data};
            2'd1: joined = {128'd0, beat_data, rest[63:0]};
            2'd2: joined = {64'd0, beat_data, rest[127:0]};
            default: joined = {beat_data, rest};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lane <= 2'd0;
            flushing <= 1'b0;
            rest_count <= 2'd0;
            held_valid <= 1'b0;
            tile_overflow <= 1'b0;
        end else if (consume) begin
            rest_count <= total[1:0];
            if (full) begin
                held_valid <= 1'b1;
            end
            if (beat_last) begin
                lane <= lane + 2'd1;
                flushing <= (lane == 2'd3);
                tile_overflow <= tile_overflow | beat_overflow;
            end
        end else if (flushing & out_ready) begin
            held_valid <= 1'b0;
            if (~held_valid | (rest_count == 2'd0)) begin
                rest_count <= 2'd0;
                flushing <= 1'b0;
                tile_overflow <= 1'b0;
            end
        end
    end

    wire rest_clk;
    wire held_clk;

    clock_gate u_rest_gate (
        .clk         (clk),
        .enable      (consume),
        .test_enable (scan_en),
        .gated_clk   (rest_clk)
    );

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (consume & full),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge rest_clk) begin
        rest <= full ? joined[447:256] : joined[191:0];
    end

    always @(posedge held_clk) begin
        held <= joined[255:0];
    end

    // Output beat: a held beat that more entries follow, or the tile's last
    wire final_beat = flushing & (~held_valid | (rest_count == 2'd0));
    wire emit = (consume & full & held_valid) | (flushing & out_ready);

    reg [3:0] rest_keep;

    always @(*) begin
        case (rest_count)
            2'd0: rest_keep = 4'b0000;
            2'd1: rest_keep = 4'b0001;
            2'd2: rest_keep = 4'b0011;
            default: rest_keep = 4'b0111;
        endcase
    end

    wire         use_rest = flushing & ~held_valid;
    wire [255:0] out_data = use_rest ? {64'd0, rest} : held;
    wire [3:0]   out_keep = use_rest ? rest_keep : 4'b1111;

    // Tile flags, in tile order
    reg  [7:0] flags;
    reg  [2:0] flag_write;
    reg  [2:0] flag_read;
    reg  [3:0] flag_count;

    wire out_flag = final_beat & (flags[flag_read] | tile_overflow);
    wire flag_pop = final_beat & out_ready;

    assign flag_room = ~flag_count[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            flag_write <= 3'd0;
            flag_read <= 3'd0;
            flag_count <= 4'd0;
        end else begin
            if (flag_push) begin
                flag_write <= flag_write + 3'd1;
            end
            if (flag_pop) begin
                flag_read <= flag_read + 3'd1;
            end
            flag_count <= flag_count + {3'd0, flag_push} - {3'd0, flag_pop};
        end
    end

    always @(posedge clk) begin
        if (flag_push) begin
            flags[flag_write] <= flag_value;
        end
    end

    assign overflow_seen = consume & beat_last & beat_overflow;

    // Result stream
    wire         stream_valid;
    wire [3:0]   stream_keep;
    wire         stream_user;
    wire         stream_last;

    skid_buffer #(
        .WIDTH(262)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (emit),
        .in_ready  (out_ready),
        .in_data   ({out_flag, final_beat, out_keep, out_data}),
        .out_valid (stream_valid),
        .out_ready (m_axis_tready),
        .out_data  ({stream_user, stream_last, stream_keep, m_axis_tdata})
    );

    // Side-band outputs are held at 0 between beats, so they are known after reset
    assign m_axis_tvalid = stream_valid & port_rst_n;
    assign m_axis_tuser = stream_user & stream_valid;
    assign m_axis_tlast = stream_last & stream_valid;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_keep
            assign m_axis_tkeep[8*j +: 8] = {8{stream_keep[j] & stream_valid}};
        end
    endgenerate

    // Packet counters follow the port handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            packet_sent <= 1'b0;
            packet_flagged <= 1'b0;
        end else begin
            packet_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
            packet_flagged <= m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser;
        end
    end

endmodule
