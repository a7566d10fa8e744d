// The distributor takes one tile at a time: it loads the tile's boundaries
// from the splitter, starts each lane as soon as that lane reports idle, and
// feeds both lists through their fanouts. A lane gets no beat before the
// cycle after its tile_start has left the tap. The tile is over once every
// lane has had its last beat of both lists.
module distributor (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [1:0]    tile_op,
    input  wire          split_valid,
    input  wire [95:0]   split_boundary,
    input  wire [2:0]    split_boundary_valid,
    output wire          split_taken,
    input  wire          a_valid,
    output wire          a_ready,
    input  wire [255:0]  a_data,
    input  wire [3:0]    a_keep,
    input  wire          a_last,
    input  wire          b_valid,
    output wire          b_ready,
    input  wire [255:0]  b_data,
    input  wire [3:0]    b_keep,
    input  wire          b_last,
    output reg  [3:0]    lane_tile_start,
    output reg  [7:0]    lane_tile_op,
    input  wire [3:0]    lane_idle,
    output wire [1023:0] ld_a_data,
    output wire [15:0]   ld_a_mask,
    output wire [3:0]    ld_a_last,
    output wire [3:0]    ld_a_valid,
    input  wire [3:0]    ld_a_ready,
    output wire [1023:0] ld_b_data,
    output wire [15:0]   ld_b_mask,
    output wire [3:0]    ld_b_last,
    output wire [3:0]    ld_b_valid,
    input  wire [3:0]    ld_b_ready
);

    reg        tile_loaded;
    reg [95:0] boundary;
    reg [2:0]  boundary_valid;
    reg [1:0]  op;

    wire [3:0] done_a;
    wire [3:0] done_b;

    // Tile load and end
    wire tile_over = tile_loaded & (&done_a) & (&done_b);

    assign split_taken = ~tile_loaded & split_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_loaded <= 1'b0;
        end else if (split_taken) begin
            tile_loaded <= 1'b1;
        end else if (tile_over) begin
            tile_loaded <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (split_taken) begin
            boundary <= split_boundary;
            boundary_valid <= split_boundary_valid;
            op <= tile_op;
        end
    end

    // Lane start: tile_start and lane_idle cross the band through a flop at
    // each end. A lane is started again only after its idle has been seen
    // low, because the idle we sample trails our own tile_start.
    reg [3:0] start_request;
    reg [3:0] started;
    reg [3:0] start_seen;
    reg [3:0] idle_dropped;
    reg [3:0] idle_tap;
    reg [3:0] idle_centre;

    wire [3:0] start_now = {4{tile_loaded}} & ~started & idle_centre & idle_dropped;

    always @(posedge clk) begin
        idle_tap <= lane_idle;
        idle_centre <= idle_tap;
    end

    // Each lane's operator flop loads only with that lane's start, so the
    // four copies stay apart and each is steady while its lane reads it
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane_op
            always @(posedge clk) begin
                if (start_request[k]) begin
                    lane_tile_op[2*k +: 2] <= op;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            start_request <= 4'b0000;
            lane_tile_start <= 4'b0000;
            started <= 4'b0000;
            start_seen <= 4'b0000;
            idle_dropped <= 4'b0000;
        end else begin
            start_request <= start_now;
            lane_tile_start <= start_request;
            if (split_taken) begin
                started <= 4'b0000;
                start_seen <= 4'b0000;
            end else begin
                started <= started | start_now;
                start_seen <= started;
            end
            idle_dropped <= (idle_dropped & ~start_now) | ~idle_centre;
        end
    end

    // List paths
    list_fanout u_fanout_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .boundary       (boundary),
        .boundary_valid (boundary_valid),
        .tile_loaded    (tile_loaded),
        .new_tile       (split_taken),
        .lane_started   (start_seen),
        .done           (done_a),
        .in_valid       (a_valid),
        .in_ready       (a_ready),
        .in_data        (a_data),
        .in_keep        (a_keep),
        .in_last        (a_last),
        .ld_data        (ld_a_data),
        .ld_mask        (ld_a_mask),
        .ld_last        (ld_a_last),
        .ld_valid       (ld_a_valid),
        .ld_ready       (ld_a_ready)
    );

    list_fanout u_fanout_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .boundary       (boundary),
        .boundary_valid (boundary_valid),
        .tile_loaded    (tile_loaded),
        .new_tile       (split_taken),
        .lane_started   (start_seen),
        .done           (done_b),
        .in_valid       (b_valid),
        .in_ready       (b_ready),
        .in_data        (b_data),
        .in_keep        (b_keep),
        .in_last        (b_last),
        .ld_data        (ld_b_data),
        .ld_mask        (ld_b_mask),
        .ld_last        (ld_b_last),
        .ld_valid       (ld_b_valid),
        .ld_ready       (ld_b_ready)
    );

endmodule
