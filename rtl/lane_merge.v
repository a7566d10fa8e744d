// Merge of the two stored lists, WIDTH entries a cycle, under the tile's operator.
// Each list streams from the banks through its prefetch into a window, and the
// loop compares A[p] with B[WIDTH-1-p] on the anti-diagonal of the two windows
// to find how far the merge path advances in each list. A tie on that diagonal
// also takes its B partner, so a matching pair is never split between cycles.
// The rest of the comparison triangle orders the taken entries, and two more
// stages sum the matches and apply the operator. The doc ID compares behind
// the triangle are made a cycle early, on every pair a shift can bring up.
module lane_merge #(
    parameter WIDTH = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                start,
    input  wire [1:0]          start_op,
    input  wire [1:0]          a_first,
    input  wire [10:0]         a_end,
    input  wire [1:0]          b_first,
    input  wire [10:0]         b_end,
    output wire                reading,
    output reg  [3:0]          bank_ce,
    output reg  [23:0]         bank_addr,
    input  wire [1023:0]       bank_data,
    output reg  [64*WIDTH-1:0] result_entry,
    output reg  [WIDTH-1:0]    result_keep,
    output reg                 result_last
);

    // A prefetch slot is held for four cycles from read to pop, and a list
    // consumes up to WIDTH/4 words a cycle, so WIDTH slots keep it fed. Width 1
    // gets two to ride over bank clashes.
    localparam PREFETCH = (WIDTH < 2) ? 2 : WIDTH;

    genvar p;
    genvar q;
    genvar k;

    // Operator of the running tile
    reg [1:0] op;

    always @(posedge clk) begin
        if (!rst_n) begin
            op <= 2'd0;
        end else if (start) begin
            op <= start_op;
        end
    end

    // Prefetch and bank reads
    wire         a_request;
    wire [1:0]   a_bank;
    wire [5:0]   a_row;
    wire [2:0]   a_reserved;
    wire         a_grant;
    wire         a_pop;
    wire         a_word_valid;
    wire [255:0] a_word;
    wire [1:0]   a_first_stay;
    wire [1:0]   a_first_move;
    wire [2:0]   a_word_entries;
    wire         a_exhausted;
    wire         a_issued_all;

    wire         b_request;
    wire [1:0]   b_bank;
    wire [5:0]   b_row;
    wire [2:0]   b_reserved;
    wire         b_grant;
    wire         b_pop;
    wire         b_word_valid;
    wire [255:0] b_word;
    wire [1:0]   b_first_stay;
    wire [1:0]   b_first_move;
    wire [2:0]   b_word_entries;
    wire         b_exhausted;
    wire         b_issued_all;

    lane_prefetch #(
        .DEPTH  (PREFETCH),
        .LIST_B (0)
    ) u_prefetch_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .list_first   (a_first),
        .list_end     (a_end),
        .request      (a_request),
        .request_bank (a_bank),
        .request_row  (a_row),
        .reserved     (a_reserved),
        .grant        (a_grant),
        .bank_data    (bank_data),
        .pop          (a_pop),
        .head_valid   (a_word_valid),
        .head_data    (a_word),
        .head_first_stay (a_first_stay),
        .head_first_move (a_first_move),
        .head_entries (a_word_entries),
        .exhausted    (a_exhausted),
        .issued_all   (a_issued_all)
    );

    lane_prefetch #(
        .DEPTH  (PREFETCH),
        .LIST_B (1)
    ) u_prefetch_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .list_first   (b_first),
        .list_end     (b_end),
        .request      (b_request),
        .request_bank (b_bank),
        .request_row  (b_row),
        .reserved     (b_reserved),
        .grant        (b_grant),
        .bank_data    (bank_data),
        .pop          (b_pop),
        .head_valid   (b_word_valid),
        .head_data    (b_word),
        .head_first_stay (b_first_stay),
        .head_first_move (b_first_move),
        .head_entries (b_word_entries),
        .exhausted    (b_exhausted),
        .issued_all   (b_issued_all)
    );

    // On a bank clash the list with fewer words reserved reads first
    wire clash;
    wire a_wins;

    assign clash = a_request & b_request & (a_bank == b_bank);
    assign a_wins = (a_reserved <= b_reserved);
    assign a_grant = a_request & ~(clash & ~a_wins);
    assign b_grant = b_request & ~(clash & a_wins);

    integer bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_ce[bank] = (a_grant & (a_bank == bank[1:0])) | (b_grant & (b_bank == bank[1:0]));
            bank_addr[6*bank +: 6] = (a_grant & (a_bank == bank[1:0])) ? a_row : b_row;
        end
    end

    assign reading = ~(a_issued_all & b_issued_all);

    // Windows
    wire [WIDTH-1:0]    a_take;
    wire [WIDTH-1:0]    b_take;
    wire [64*WIDTH-1:0] a_entry;
    wire [64*WIDTH-1:0] b_entry;
    wire [WIDTH-1:0]    a_valid;
    wire [WIDTH-1:0]    b_valid;
    wire                a_empty;
    wire                b_empty;
    wire [64*WIDTH-1:0] a_ahead_id;
    wire [64*WIDTH-1:0] b_ahead_id;

    lane_window #(
        .WIDTH (WIDTH)
    ) u_window_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (start),
        .word_valid   (a_word_valid),
        .word_data    (a_word),
        .first_stay   (a_first_stay),
        .first_move   (a_first_move),
        .word_entries (a_word_entries),
        .take         (a_take),
        .word_pop     (a_pop),
        .head_entry   (a_entry),
        .head_valid   (a_valid),
        .ahead_id     (a_ahead_id),
        .empty        (a_empty)
    );

    lane_window #(
        .WIDTH (WIDTH)
    ) u_window_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (start),
        .word_valid   (b_word_valid),
        .word_data    (b_word),
        .first_stay   (b_first_stay),
        .first_move   (b_first_move),
        .word_entries (b_word_entries),
        .take         (b_take),
        .word_pop     (b_pop),
        .head_entry   (b_entry),
        .head_valid   (b_valid),
        .ahead_id     (b_ahead_id),
        .empty        (b_empty)
    );

    // Loop control
    reg run;

    wire finish;
    wire stall;
    wire advance;

    assign finish = run & a_exhausted & b_exhausted & a_empty & b_empty;
    assign stall = (~a_valid[WIDTH-1] & ~a_exhausted) | (~b_valid[WIDTH-1] & ~b_exhausted);
    assign advance = run & ~stall;

    always @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (start) begin
            run <= 1'b1;
        end else if (finish) begin
            run <= 1'b0;
        end
    end

    // Doc IDs are compared a cycle ahead to keep the 32-bit compares out of
    // the loop. After a shift by s the window head is sources s to s+WIDTH-1,
    // so we compare every source pair that some pair of shifts can bring into
    // the triangle, and the registered shifts pick the right ones next cycle.
    localparam AHEAD = 2 * WIDTH;
    localparam PAIRS = (WIDTH + 1) * (WIDTH + 1);

    wire [WIDTH:0]   a_shift;
    wire [WIDTH:0]   b_shift;
    reg  [PAIRS-1:0] shift_pair;

    assign a_shift[0] = ~a_take[0];
    assign a_shift[WIDTH] = a_take[WIDTH-1];
    assign b_shift[0] = ~b_take[0];
    assign b_shift[WIDTH] = b_take[WIDTH-1];

    generate
        for (p = 1; p < WIDTH; p = p + 1) begin : g_shift
            assign a_shift[p] = a_take[p-1] & ~a_take[p];
            assign b_shift[p] = b_take[p-1] & ~b_take[p];
        end
    endgenerate

    // Both shifts as one one-hot pair
    integer u;
    integer v;

    always @(posedge clk) begin
        for (u = 0; u <= WIDTH; u = u + 1) begin
            for (v = 0; v <= WIDTH; v = v + 1) begin
                shift_pair[(WIDTH+1)*u+v] <= a_shift[u] & b_shift[v];
            end
        end
    end

    generate
        for (p = 0; p < AHEAD; p = p + 1) begin : g_ahead_a
            for (q = 0; q < AHEAD; q = q + 1) begin : g_ahead_b
                if (p + q < 3 * WIDTH) begin : g_compare
                    reg below_q;
                    reg same_q;

                    always @(posedge clk) begin
                        below_q <= (a_ahead_id[32*p +: 32] < b_ahead_id[32*q +: 32]);
                        same_q <= (a_ahead_id[32*p +: 32] == b_ahead_id[32*q +: 32]);
                    end
                end
            end
        end
    endgenerate

    // Comparison triangle p + q < WIDTH, le[p][q] = A[p] <= B[q], where an
    // empty place compares above every entry. Its anti-diagonal decides the takes.
    wire le [0:WIDTH-1][0:WIDTH-1];
    wire ge [0:WIDTH-1][0:WIDTH-1];

    genvar m;
    genvar n;

    generate
        for (p = 0; p < WIDTH; p = p + 1) begin : g_row
            for (q = 0; q < WIDTH; q = q + 1) begin : g_column
                if (p + q < WIDTH) begin : g_pair
                    wire [PAIRS-1:0] below_terms;
                    wire [PAIRS-1:0] same_terms;
                    wire             below;
                    wire             same;

                    for (m = 0; m <= WIDTH; m = m + 1) begin : g_shift_a
                        for (n = 0; n <= WIDTH; n = n + 1) begin : g_shift_b
                            assign below_terms[(WIDTH+1)*m+n] = shift_pair[(WIDTH+1)*m+n] & g_ahead_a[m+p].g_ahead_b[n+q].g_compare.below_q;
                            assign same_terms[(WIDTH+1)*m+n] = shift_pair[(WIDTH+1)*m+n] & g_ahead_a[m+p].g_ahead_b[n+q].g_compare.same_q;
                        end
                    end

                    assign below = |below_terms;
                    assign same = |same_terms;
                    assign le[p][q] = ~b_valid[q] | (a_valid[p] & (below | same));
                    assign ge[p][q] = ~a_valid[p] | (b_valid[q] & ~below);
                end else begin : g_unused
                    assign le[p][q] = 1'b0;
                    assign ge[p][q] = 1'b0;
                end
            end
        end

        for (p = 0; p < WIDTH; p = p + 1) begin : g_take
            assign a_take[p] = advance & a_valid[p] & le[p][WIDTH-1-p];
            assign b_take[p] = advance & b_valid[p] & ge[WIDTH-1-p][p];
        end
    endgenerate

    // Taken entries in merge order, A first on a tie. Element k comes from the
    // one point (p, k - p) of its anti-diagonal that lies on the merge path.
    wire [63:0]   order_entry [0:WIDTH];
    wire [WIDTH:0] order_from_a;
    wire [WIDTH:0] order_valid;

    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : g_order
            wire [k:0] on_path;
            wire [k:0] pick_a;

            for (p = 0; p <= k; p = p + 1) begin : g_point
                wire after_a;
                wire after_b;

                if (p == 0) begin : g_first_a
                    assign after_a = 1'b1;
                end else begin : g_next_a
                    assign after_a = le[p-1][k-p];
                end

                if (p == k) begin : g_first_b
                    assign after_b = 1'b1;
                end else begin : g_next_b
                    assign after_b = ~le[p][k-p-1];
                end

                assign on_path[p] = after_a & after_b;
                assign pick_a[p] = le[p][k-p];
            end

            reg [63:0] entry;
            reg        from_a;
            reg        taken;

            integer x;

            always @(*) begin
                entry = 64'd0;
                from_a = 1'b0;
                taken = 1'b0;
                for (x = 0; x <= k; x = x + 1) begin
                    if (on_path[x]) begin
                        entry = entry | (pick_a[x] ? a_entry[64*x +: 64] : b_entry[64*(k-x) +: 64]);
                        from_a = from_a | pick_a[x];
                        taken = taken | (pick_a[x] ? a_take[x] : b_take[k-x]);
                    end
                end
            end

            assign order_entry[k] = entry;
            assign order_from_a[k] = from_a;
            assign order_valid[k] = taken;
        end
    endgenerate

    // A tie on the anti-diagonal takes one entry more: the last B taken
    wire [WIDTH-1:0] b_last_taken;
    wire [WIDTH-1:0] tie_taken;

    generate
        for (q = 0; q < WIDTH - 1; q = q + 1) begin : g_last_b
            assign b_last_taken[q] = b_take[q] & ~b_take[q+1];
        end

        for (p = 0; p < WIDTH; p = p + 1) begin : g_tie
            assign tie_taken[p] = a_take[p] & b_take[WIDTH-1-p];
        end
    endgenerate

    assign b_last_taken[WIDTH-1] = b_take[WIDTH-1];

    reg [63:0] extra_entry;

    integer t;

    always @(*) begin
        extra_entry = 64'd0;
        for (t = 0; t < WIDTH; t = t + 1) begin
            if (b_last_taken[t]) begin
                extra_entry = extra_entry | b_entry[64*t +: 64];
            end
        end
    end

    assign order_entry[WIDTH] = extra_entry;
    assign order_from_a[WIDTH] = 1'b0;
    assign order_valid[WIDTH] = |tie_taken;

    // Stage 2: ordered entries
    reg [63:0]    ordered [0:WIDTH];
    reg [WIDTH:0] ordered_from_a;
    reg [WIDTH:0] ordered_valid;
    reg           ordered_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            ordered_valid <= {(WIDTH+1){1'b0}};
            ordered_last <= 1'b0;
        end else begin
            ordered_valid <= order_valid;
            ordered_last <= finish;
        end
    end

    generate
        for (k = 0; k <= WIDTH; k = k + 1) begin : g_ordered
            always @(posedge clk) begin
                ordered[k] <= order_entry[k];
                ordered_from_a[k] <= order_from_a[k];
            end
        end
    endgenerate

    // Matches, sums and the operator
    reg [63:0]      combined [0:WIDTH-1];
    reg [WIDTH-1:0] keep;

    integer r;

    reg        match;
    reg        partner;
    reg [16:0] tf_sum;
    reg [16:0] impact_sum;

    always @(*) begin
        partner = 1'b0;
        for (r = 0; r < WIDTH; r = r + 1) begin
            match = ordered_valid[r+1] & ordered_from_a[r] & ~ordered_from_a[r+1] & (ordered[r][31:0] == ordered[r+1][31:0]);
            tf_sum = {1'b0, ordered[r][47:32]} + {1'b0, ordered[r+1][47:32]};
            impact_sum = {1'b0, ordered[r][63:48]} + {1'b0, ordered[r+1][63:48]};
            combined[r] = ordered[r];
            if (match) begin
                combined[r][47:32] = tf_sum[16] ? 16'hFFFF : tf_sum[15:0];
                combined[r][63:48] = impact_sum[16] ? 16'hFFFF : impact_sum[15:0];
            end
            case (op)
                2'd1: keep[r] = ordered_valid[r] & ~partner;
                2'd2: keep[r] = ordered_valid[r] & ordered_from_a[r] & ~match;
                default: keep[r] = match;
            endcase
            partner = match;
        end
    end

    // Stage 3: results to the result banks
    always @(posedge clk) begin
        if (!rst_n) begin
            result_keep <= {WIDTH{1'b0}};
            result_last <= 1'b0;
        end else begin
            result_keep <= keep;
            result_last <= ordered_last;
        end
    end

    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : g_result
            always @(posedge clk) begin
                result_entry[64*k +: 64] <= combined[k];
            end
        end
    endgenerate

endmodule
