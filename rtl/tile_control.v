// Tile sequencer. While no tile runs, the head descriptor of the tile queue
// is turned into the expected beat counts of both lists. Both inputs then
// open together, and the first beat taken on either input starts the tile
// and pops its descriptor. Each input closes after its tlast
// beat, and the next tile is armed only when both lists have been passed on.
// A framing error ends the tile at once, halts the block and makes both
// inputs discard every beat until CLEAR.
module tile_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire [1:0]  head_op,
    input  wire [10:0] head_length_a,
    input  wire [10:0] head_length_b,
    output wire        pop,
    input  wire        clear,
    output reg         halted,
    output wire        frame_error_a,
    output wire        frame_error_b,
    input  wire        flag_room,
    output wire        tile_end,
    output wire        tile_flag,
    input  wire        a_fire,
    input  wire        a_fire_last,
    output wire        a_accept_next,
    input  wire        a_valid,
    input  wire [3:0]  a_keep,
    input  wire        a_user,
    input  wire        a_last,
    output wire        a_pop,
    input  wire        b_fire,
    input  wire        b_fire_last,
    output wire        b_accept_next,
    input  wire        b_valid,
    input  wire [3:0]  b_keep,
    input  wire        b_user,
    input  wire        b_last,
    output wire        b_pop,
    output wire        discard_next,
    output wire        flush,
    output reg         parity,
    output wire        skip_start,
    output wire        a_skip_valid,
    input  wire        a_skip_done,
    output wire        b_skip_valid,
    input  wire        b_skip_done,
    input  wire        skip_busy,
    output wire        prepare,
    output wire [5:0]  count_a,
    output wire [5:0]  count_b,
    output wire        split_go,
    output wire        split_cancel,
    output wire [1:0]  tile_op,
    output wire        a_post_valid,
    input  wire        a_post_ready,
    output wire [3:0]  a_post_keep,
    output wire        a_post_last,
    output wire        b_post_valid,
    input  wire        b_post_ready,
    output wire [3:0]  b_post_keep,
    output wire        b_post_last
);

    reg idle;
    reg armed;
    reg open_a;
    reg open_b;
    reg tile_error;

    // Expected beats of the next tile, from the head descriptor
    reg [1:0] op;
    reg [5:0] skip_count_a;
    reg [5:0] skip_count_b;
    reg [3:0] skip_beats_a;
    reg [3:0] skip_beats_b;
    reg [3:0] skip_keep_a;
    reg [3:0] skip_keep_b;
    reg [8:0] post_beats_a;
    reg [8:0] post_beats_b;
    reg [3:0] post_keep_a;
    reg [3:0] post_keep_b;

    function [3:0] keep_of;
        input [1:0] remainder;
        begin
            case (remainder)
                2'd1: keep_of = 4'b0001;
                2'd2: keep_of = 4'b0011;
                2'd3: keep_of = 4'b0111;
                default: keep_of = 4'b1111;
            endcase
        end
    endfunction

    // Rounded-up divisions, as a queued length never exceeds 1,920
    wire [5:0] entries_a = head_length_a[10:5] + {5'd0, |head_length_a[4:0]};
    wire [5:0] entries_b = head_length_b[10:5] + {5'd0, |head_length_b[4:0]};
    wire [8:0] words_a = head_length_a[10:2] + {8'd0, |head_length_a[1:0]};
    wire [8:0] words_b = head_length_b[10:2] + {8'd0, |head_length_b[1:0]};
    wire       empty_a = (head_length_a == 11'd0);
    wire       empty_b = (head_length_b == 11'd0);

    always @(posedge clk) begin
        if (idle & ~armed) begin
            op <= head_op;
            skip_count_a <= entries_a;
            skip_count_b <= entries_b;
            skip_beats_a <= entries_a[5:2] + {3'd0, entries_a[1] | entries_a[0]};
            skip_beats_b <= entries_b[5:2] + {3'd0, entries_b[1] | entries_b[0]};
            skip_keep_a <= keep_of(entries_a[1:0]);
            skip_keep_b <= keep_of(entries_b[1:0]);
            post_beats_a <= empty_a ? 9'd1 : words_a;
            post_beats_b <= empty_b ? 9'd1 : words_b;
            post_keep_a <= empty_a ? 4'b0000 : keep_of(head_length_a[1:0]);
            post_keep_b <= empty_b ? 4'b0000 : keep_of(head_length_b[1:0]);
        end
    end

    // Framing of both lists
    wire error_a;
    wire error_b;
    wire finished_a;
    wire finished_b;
    wire in_skip_a;
    wire in_skip_b;
    wire start_now = armed & (a_fire | b_fire);
    wire error_now = error_a | error_b;

    list_framing u_framing_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start_now),
        .skip_beats     (skip_beats_a),
        .skip_last_keep (skip_keep_a),
        .post_beats     (post_beats_a),
        .post_last_keep (post_keep_a),
        .stop           (error_now),
        .beat_valid     (a_valid),
        .beat_keep      (a_keep),
        .beat_user      (a_user),
        .beat_last      (a_last),
        .beat_pop       (a_pop),
        .error          (error_a),
        .in_skip        (in_skip_a),
        .finished       (finished_a),
        .skip_valid     (a_skip_valid),
        .skip_done      (a_skip_done),
        .post_valid     (a_post_valid),
        .post_ready     (a_post_ready),
        .post_keep      (a_post_keep),
        .post_last      (a_post_last)
    );

    list_framing u_framing_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start_now),
        .skip_beats     (skip_beats_b),
        .skip_last_keep (skip_keep_b),
        .post_beats     (post_beats_b),
        .post_last_keep (post_keep_b),
        .stop           (error_now),
        .beat_valid     (b_valid),
        .beat_keep      (b_keep),
        .beat_user      (b_user),
        .beat_last      (b_last),
        .beat_pop       (b_pop),
        .error          (error_b),
        .in_skip        (in_skip_b),
        .finished       (finished_b),
        .skip_valid     (b_skip_valid),
        .skip_done      (b_skip_done),
        .post_valid     (b_post_valid),
        .post_ready     (b_post_ready),
        .post_keep      (b_post_keep),
        .post_last      (b_post_last)
    );

    // Tile sequencing
    wire arm = idle & ~armed & head_valid & ~halted & flag_room & ~clear;
    wire disarm = armed & clear & ~start_now;
    wire halted_next = error_now | (halted & ~clear);

    assign tile_end = ~idle & finished_a & finished_b;
    assign tile_flag = tile_error;
    assign pop = start_now;
    assign frame_error_a = error_a;
    assign frame_error_b = error_b;
    assign discard_next = halted_next;
    assign flush = error_now;

    assign a_accept_next = ~halted_next & (arm | (open_a & ~a_fire_last & ~disarm));
    assign b_accept_next = ~halted_next & (arm | (open_b & ~b_fire_last & ~disarm));

    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
            armed <= 1'b0;
            open_a <= 1'b0;
            open_b <= 1'b0;
            halted <= 1'b0;
            tile_error <= 1'b0;
            parity <= 1'b0;
        end else begin
            open_a <= a_accept_next;
            open_b <= b_accept_next;
            halted <= halted_next;
            if (armed) begin
                armed <= ~(start_now | clear);
            end else begin
                armed <= arm;
            end
            if (start_now) begin
                idle <= 1'b0;
                tile_error <= 1'b0;
                parity <= ~parity;
            end else begin
                if (tile_end) begin
                    idle <= 1'b1;
                end
                if (error_now) begin
                    tile_error <= 1'b1;
                end
            end
        end
    end

    // Towards the skip store, splitter and distributor
    assign skip_start = start_now;
    assign prepare = start_now;
    assign count_a = skip_count_a;
    assign count_b = skip_count_b;
    assign split_go = ~idle & ~in_skip_a & ~in_skip_b & ~skip_busy;
    assign split_cancel = tile_error;
    assign tile_op = op;

endmodule
