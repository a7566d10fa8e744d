// Entry window of one list for the merge loop.
// The window holds the next WIDTH + 3 entries of the list, and its first WIDTH
// entries are what the merge compares. Each cycle it drops the entries the
// merge took and appends the next prefetched word behind the remaining ones,
// skipping the entries before the list start in its first word. Everything
// except the final one-hot select is prepared from registers, because the
// shift amount arrives late from the merge loop.
module lane_window #(
    parameter WIDTH = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                clear,
    input  wire                word_valid,
    input  wire [255:0]        word_data,
    input  wire [1:0]          first_stay,
    input  wire [1:0]          first_move,
    input  wire [2:0]          word_entries,
    input  wire [WIDTH-1:0]    take,
    output wire                word_pop,
    output wire [64*WIDTH-1:0] head_entry,
    output wire [WIDTH-1:0]    head_valid,
    output wire [64*WIDTH-1:0] ahead_id,
    output wire                empty
);

    localparam DEPTH = WIDTH + 3;
    localparam SOURCES = DEPTH + WIDTH;

    genvar k;
    genvar c;
    genvar j;
    genvar e;

    reg  [63:0]      entry [0:DEPTH-1];
    reg  [DEPTH-1:0] valid;
    reg  [3:0]       fill;
    reg  [3:0]       rotation;

    // Shift amount as one-hot
    wire [WIDTH:0] shift;

    assign shift[0] = ~take[0];
    assign shift[WIDTH] = take[WIDTH-1];

    generate
        for (c = 1; c < WIDTH; c = c + 1) begin : g_shift
            assign shift[c] = take[c-1] & ~take[c];
        end
    endgenerate

    // Valid flags with zeros above the window
    wire [SOURCES+3:0] valid_wide;

    assign valid_wide = {{(WIDTH+4){1'b0}}, valid};

    // Entries before the shift: held ones, then the appended word
    wire [3:0] fill_after_append;

    assign fill_after_append = fill + {1'b0, word_entries};

    // Entries 1 to 4 as 0 to 3
    wire [1:0] entries_select;

    assign entries_select = word_entries[1:0] - 2'd1;

    wire [63:0]        source [0:SOURCES-1];
    wire [SOURCES-1:0] source_valid_hold;
    wire [SOURCES-1:0] source_valid_append;

    generate
        for (j = 0; j < SOURCES; j = j + 1) begin : g_source
            localparam integer PLACE = j % 4;

            // Word entry PLACE + rotation lands here
            reg [63:0] word_entry;

            integer i;

            always @(*) begin
                word_entry = 64'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (rotation[(i - PLACE + 4) % 4]) begin
                        word_entry = word_entry | word_data[64*i +: 64];
                    end
                end
            end

            // Position j is valid after an append when j - entries < fill
            wire [3:0] below;

            for (e = 1; e <= 4; e = e + 1) begin : g_below
                if (j >= e) begin : g_inside
                    assign below[e-1] = valid_wide[j-e];
                end else begin : g_before
                    assign below[e-1] = 1'b1;
                end
            end

            assign source_valid_append[j] = below[entries_select];

            if (j < DEPTH) begin : g_held
                assign source[j] = valid[j] ? entry[j] : word_entry;
                assign source_valid_hold[j] = valid[j];
            end else begin : g_word
                assign source[j] = word_entry;
                assign source_valid_hold[j] = 1'b0;
            end
        end
    endgenerate

    // The word fits after a shift by c when place DEPTH + c - entries is free.
    // For each shift amount the next valid flags and fill are prepared here,
    // so the late one-hot shift only selects among them.
    wire [WIDTH:0] append_at;
    wire [3:0]     fill_at [0:WIDTH];

    generate
        for (c = 0; c <= WIDTH; c = c + 1) begin : g_fits
            localparam [3:0] STEP = c;

            wire [3:0] taken;

            assign taken = {valid_wide[DEPTH+c-4], valid_wide[DEPTH+c-3], valid_wide[DEPTH+c-2], valid_wide[DEPTH+c-1]};
            assign append_at[c] = word_valid & ~taken[entries_select];
            assign fill_at[c] = append_at[c] ? fill_after_append - STEP : fill - STEP;
        end
    endgenerate

    // Fitting is monotone in the shift, so the pop is the take bit at the
    // smallest shift that fits
    wire [WIDTH:0] fit_edge;

    assign fit_edge[0] = append_at[0];

    generate
        for (c = 1; c <= WIDTH; c = c + 1) begin : g_edge
            assign fit_edge[c] = append_at[c] & ~append_at[c-1] & take[c-1];
        end
    endgenerate

    assign word_pop = |fit_edge;

    // Word rotation for the next cycle, one-hot: the head word's first entry
    // less the fill, both taken at each shift amount. The head advances
    // exactly when the word fits, which is append_at at the shift taken.
    wire [1:0] rotation_at [0:WIDTH];

    generate
        for (c = 0; c <= WIDTH; c = c + 1) begin : g_rotation
            wire [1:0] first_at;

            assign first_at = append_at[c] ? first_move : first_stay;
            assign rotation_at[c] = (!rst_n || clear) ? first_at : first_at - fill_at[c][1:0];
        end
    endgenerate

    // Shifted window
    reg [63:0]      entry_next [0:DEPTH-1];
    reg [DEPTH-1:0] valid_next;
    reg [3:0]       fill_next;

    integer n;
    integer m;
    integer f;

    always @(*) begin
        for (n = 0; n < DEPTH; n = n + 1) begin
            entry_next[n] = 64'd0;
            valid_next[n] = 1'b0;
            for (m = 0; m <= WIDTH; m = m + 1) begin
                if (shift[m]) begin
                    entry_next[n] = entry_next[n] | source[n+m];
                    valid_next[n] = valid_next[n] | (append_at[m] ? source_valid_append[n+m] : source_valid_hold[n+m]);
                end
            end
        end
    end

    always @(*) begin
        fill_next = 4'd0;
        for (f = 0; f <= WIDTH; f = f + 1) begin
            if (shift[f]) begin
                fill_next = fill_next | fill_at[f];
            end
        end
    end

    reg [3:0] rotation_next;

    integer r;

    always @(*) begin
        rotation_next = 4'd0;
        for (r = 0; r <= WIDTH; r = r + 1) begin
            if (shift[r]) begin
                rotation_next = rotation_next | (4'd1 << rotation_at[r]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            valid <= {DEPTH{1'b0}};
            fill <= 4'd0;
        end else begin
            valid <= valid_next;
            fill <= fill_next;
        end
    end

    always @(posedge clk) begin
        rotation <= rotation_next;
    end

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            always @(posedge clk) begin
                entry[k] <= entry_next[k];
            end
        end
    endgenerate

    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : g_head
            assign head_entry[64*k +: 64] = entry[k];
        end
    endgenerate

    // Doc IDs of the first 2 * WIDTH sources, from which the next window's
    // head entries are picked by the shift
    generate
        for (k = 0; k < 2 * WIDTH; k = k + 1) begin : g_ahead
            assign ahead_id[32*k +: 32] = source[k][31:0];
        end
    endgenerate

    assign head_valid = valid[WIDTH-1:0];
    assign empty = ~valid[0];

endmodule
