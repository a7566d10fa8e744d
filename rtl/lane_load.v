// Load of one tile's lists into the four list banks.
// Beats are stored as received, one word per beat with a non-empty mask, and
// each list keeps the offset of its first entry and the end of its last one,
// which is cheaper than realigning the first partial beat. Word j of A goes to
// bank j mod 4, row j/4, and word j of B to bank (j+2) mod 4, row 63 - j/4.
// A word whose place the other list already holds is dropped, freezes its
// list and flags the tile. Every load input is registered at the port first,
// and a B word that meets A's word on one bank waits there a cycle.
module lane_load (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          start,
    input  wire [1:0]    start_op,
    input  wire          release_tile,
    input  wire [255:0]  a_data,
    input  wire [3:0]    a_mask,
    input  wire          a_last,
    input  wire          a_valid,
    output reg           a_ready,
    input  wire [255:0]  b_data,
    input  wire [3:0]    b_mask,
    input  wire          b_last,
    input  wire          b_valid,
    output reg           b_ready,
    output reg  [3:0]    bank_ce,
    output reg  [23:0]   bank_addr,
    output reg  [1023:0] bank_wd,
    output reg           active,
    output reg           loaded,
    output reg  [1:0]    tile_op,
    output reg           tile_overflow,
    output reg  [1:0]    a_first,
    output reg  [10:0]   a_end,
    output reg  [1:0]    b_first,
    output reg  [10:0]   b_end
);

    reg       a_last_seen;
    reg       b_last_seen;
    reg       a_frozen;
    reg       b_frozen;
    reg [8:0] a_words;
    reg [8:0] b_words;

    // Input registers. A beat taken at the port is stored from here in the
    // next cycle, except a B word that meets A's word on one bank, which
    // waits one more cycle. B's ready is dropped ahead for that cycle.
    reg         a_in_valid;
    reg [255:0] a_in_data;
    reg [3:0]   a_in_mask;
    reg         a_in_last;
    reg         b_in_valid;
    reg [255:0] b_in_data;
    reg [3:0]   b_in_mask;
    reg         b_in_last;

    wire a_accept;
    wire b_accept;
    wire b_wait;
    wire a_in_clk;
    wire b_in_clk;

    assign a_accept = a_valid & a_ready;
    assign b_accept = b_valid & b_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_in_valid <= 1'b0;
            b_in_valid <= 1'b0;
        end else begin
            a_in_valid <= a_accept;
            b_in_valid <= b_accept | (b_in_valid & b_wait);
        end
    end

    clock_gate u_a_in_gate (
        .clk         (clk),
        .enable      (a_accept),
        .test_enable (scan_en),
        .gated_clk   (a_in_clk)
    );

    clock_gate u_b_in_gate (
        .clk         (clk),
        .enable      (b_accept),
        .test_enable (scan_en),
        .gated_clk   (b_in_clk)
    );

    always @(posedge a_in_clk) begin
        a_in_data <= a_data;
        a_in_mask <= a_mask;
        a_in_last <= a_last;
    end

    always @(posedge b_in_clk) begin
        b_in_data <= b_data;
        b_in_mask <= b_mask;
        b_in_last <= b_last;
    end

    // Words arriving this cycle
    wire a_word;
    wire b_word;

    assign a_word = a_in_valid & (a_in_mask != 4'd0);
    assign b_word = b_in_valid & (b_in_mask != 4'd0);

    // Place of each arriving word
    wire [1:0] a_bank;
    wire [5:0] a_row;
    wire [1:0] b_bank;
    wire [5:0] b_row;

    assign a_bank = a_words[1:0];
    assign a_row = a_words[7:2];
    assign b_bank = {~b_words[1], b_words[0]};
    assign b_row = ~b_words[7:2];

    // A place is claimed when its word is stored. Two words that claim the
    // same place in one cycle also share a bank, so B's waits and then finds
    // its place taken. The place checks are registered from the next word
    // counts, so the bank selects start from flops.
    reg a_blocked;
    reg b_blocked;

    wire a_drop;
    wire b_drop;
    wire a_store;
    wire b_store;
    wire b_write;

    assign a_drop = a_frozen | a_blocked;
    assign b_drop = b_frozen | b_blocked;
    assign a_store = a_word & ~a_drop;
    assign b_store = b_word & ~b_drop;
    assign b_wait = a_store & b_store & (a_bank == b_bank);
    assign b_write = b_store & ~b_wait;

    wire [8:0] a_words_next;
    wire [8:0] b_words_next;
    wire [8:0] a_opposite_next;
    wire [8:0] b_opposite_next;

    assign a_words_next = start ? 9'd0 : a_words + {8'd0, a_store};
    assign b_words_next = start ? 9'd0 : b_words + {8'd0, b_write};
    assign a_opposite_next = {1'b0, ~a_words_next[7:2], ~a_words_next[1], a_words_next[0]};
    assign b_opposite_next = {1'b0, ~b_words_next[7:2], ~b_words_next[1], b_words_next[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            a_blocked <= 1'b0;
            b_blocked <= 1'b0;
        end else begin
            a_blocked <= a_words_next[8] | (a_opposite_next < b_words_next);
            b_blocked <= b_words_next[8] | (b_opposite_next < a_words_next);
        end
    end

    // Bank write requests. A waiting B word writes its bank in the next cycle,
    // when A's next word goes to the bank after, so the two never clash here.
    integer bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (a_store && a_bank == bank[1:0]) begin
                bank_ce[bank] = 1'b1;
                bank_addr[6*bank +: 6] = a_row;
                bank_wd[256*bank +: 256] = a_in_data;
            end else begin
                bank_ce[bank] = b_write & (b_bank == bank[1:0]);
                bank_addr[6*bank +: 6] = b_row;
                bank_wd[256*bank +: 256] = b_in_data;
            end
        end
    end

    // List shape from the masks of the stored words
    wire [2:0] a_top;
    wire [1:0] a_low;
    wire [2:0] b_top;
    wire [1:0] b_low;

    assign a_top = a_in_mask[3] ? 3'd4 : a_in_mask[2] ? 3'd3 : a_in_mask[1] ? 3'd2 : 3'd1;
    assign a_low = a_in_mask[0] ? 2'd0 : a_in_mask[1] ? 2'd1 : a_in_mask[2] ? 2'd2 : 2'd3;
    assign b_top = b_in_mask[3] ? 3'd4 : b_in_mask[2] ? 3'd3 : b_in_mask[1] ? 3'd2 : 3'd1;
    assign b_low = b_in_mask[0] ? 2'd0 : b_in_mask[1] ? 2'd1 : b_in_mask[2] ? 2'd2 : 2'd3;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            a_words <= 9'd0;
            b_words <= 9'd0;
            a_end <= 11'd0;
            b_end <= 11'd0;
            a_first <= 2'd0;
            b_first <= 2'd0;
        end else begin
            a_words <= a_words_next;
            b_words <= b_words_next;
            if (a_store) begin
                a_end <= {a_words, 2'd0} + {8'd0, a_top};
                if (a_words == 9'd0) begin
                    a_first <= a_low;
                end
            end
            if (b_write) begin
                b_end <= {b_words, 2'd0} + {8'd0, b_top};
                if (b_words == 9'd0) begin
                    b_first <= b_low;
                end
            end
        end
    end

    // Tile state. The ready flops follow the last beats taken at the ports,
    // and the tile is loaded once both last beats have left the input
    // registers. A clash is foreseen from the beats taken now and the banks
    // their words will use, so that no B beat arrives while one waits.
    reg a_closed;
    reg b_closed;

    wire a_closed_next;
    wire b_closed_next;
    wire clash_next;
    wire done;
    wire active_next;

    assign a_closed_next = ~start & (a_closed | (a_accept & a_last));
    assign b_closed_next = ~start & (b_closed | (b_accept & b_last));
    assign clash_next = a_accept & (a_mask != 4'd0) & b_accept & (b_mask != 4'd0) & (a_words_next[1:0] == {~b_words_next[1], b_words_next[0]});
    assign done = active & a_last_seen & b_last_seen;
    assign active_next = start | (active & ~done);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            loaded <= 1'b0;
            a_closed <= 1'b0;
            b_closed <= 1'b0;
            a_last_seen <= 1'b0;
            b_last_seen <= 1'b0;
            a_frozen <= 1'b0;
            b_frozen <= 1'b0;
            tile_op <= 2'd0;
            tile_overflow <= 1'b0;
            a_ready <= 1'b0;
            b_ready <= 1'b0;
        end else begin
            active <= active_next;
            a_closed <= a_closed_next;
            b_closed <= b_closed_next;
            a_last_seen <= ~start & (a_last_seen | (a_in_valid & a_in_last));
            b_last_seen <= ~start & (b_last_seen | (b_in_valid & b_in_last & ~b_wait));
            a_ready <= active_next & ~a_closed_next;
            b_ready <= active_next & ~b_closed_next & ~clash_next;
            if (done) begin
                loaded <= 1'b1;
            end else if (release_tile) begin
                loaded <= 1'b0;
            end
            if (start) begin
                a_frozen <= 1'b0;
                b_frozen <= 1'b0;
                tile_op <= start_op;
                tile_overflow <= 1'b0;
            end else begin
                if (a_word && a_drop) begin
                    a_frozen <= 1'b1;
                    tile_overflow <= 1'b1;
                end
                if (b_word && b_drop) begin
                    b_frozen <= 1'b1;
                    tile_overflow <= 1'b1;
                end
            end
        end
    end

endmodule
