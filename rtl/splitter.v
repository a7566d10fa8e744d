// Splitter: finds the three lane boundaries of a tile in its two skip
// tables. Boundary k is the doc ID of rank t = floor((k*N+2)/4) among all N
// skip entries, found by bisection over the number of A entries below it.
// A step reads A[mid] and B[t-1-mid] in one cycle and compares them in the
// next, where a 2:1 select picks one of two next addresses prepared during
// the read, so a boundary takes six steps and a last read, 14 cycles. The
// smaller of the last pair is picked one cycle after its compare.
module splitter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        prepare,
    input  wire [5:0]  count_a,
    input  wire [5:0]  count_b,
    input  wire        go,
    input  wire        cancel,
    output wire        read_enable,
    output wire [5:0]  read_index_a,
    output wire [5:0]  read_index_b,
    input  wire [31:0] read_data_a,
    input  wire [31:0] read_data_b,
    output reg         result_valid,
    input  wire        result_taken,
    output reg  [95:0] boundary,
    output reg  [2:0]  boundary_valid
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] TOTAL  = 3'd1;
    localparam [2:0] RANK   = 3'd2;
    localparam [2:0] RANGE  = 3'd3;
    localparam [2:0] FIRST  = 3'd4;
    localparam [2:0] READY  = 3'd5;
    localparam [2:0] SEARCH = 3'd6;

    reg [2:0] state;
    reg       compare_phase;
    reg [2:0] step;
    reg [1:0] current;

    reg [5:0] entries_a;
    reg [5:0] entries_b;
    reg [6:0] total;
    reg [6:0] rank1;
    reg [6:0] rank2;
    reg [6:0] rank3;

    // Search range of each boundary: A index range, B index range as
    // (low - 1, high), and whether the rank lies past both tables
    reg [20:0] start_low;
    reg [20:0] start_high;
    reg [20:0] start_low_b;
    reg [20:0] start_high_b;
    reg [2:0]  beyond;

    // Search state
    reg [6:0] low;
    reg [6:0] high;
    reg [6:0] mid;
    reg [6:0] low_b;
    reg [6:0] high_b;
    reg [6:0] mid_b;
    reg       converged;
    reg       valid_a;
    reg       valid_b;

    // Next state for "A below B" (upper) and otherwise (lower)
    reg [6:0] up_low;
    reg [6:0] up_high;
    reg [6:0] up_mid;
    reg [6:0] up_low_b;
    reg [6:0] up_high_b;
    reg [6:0] up_mid_b;
    reg [5:0] up_index_a;
    reg [5:0] up_index_b;
    reg       up_converged;
    reg       up_valid_a;
    reg       up_valid_b;
    reg [6:0] dn_low;
    reg [6:0] dn_high;
    reg [6:0] dn_mid;
    reg [6:0] dn_low_b;
    reg [6:0] dn_high_b;
    reg [6:0] dn_mid_b;
    reg [5:0] dn_index_a;
    reg [5:0] dn_index_b;
    reg       dn_converged;
    reg       dn_valid_a;
    reg       dn_valid_b;

    reg [31:0] data_a;
    reg [31:0] data_b;

    // Sequencing
    wire searching = (state == SEARCH);
    wire last_step = (step == 3'd7);
    wire last_boundary = (current == 2'd2);
    wire launch_first = (state == READY) & go & ~cancel;
    wire finish = searching & compare_phase & last_step & last_boundary;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            compare_phase <= 1'b0;
            step <= 3'd0;
            current <= 2'd0;
        end else if (prepare) begin
            state <= TOTAL;
        end else begin
            case (state)
                TOTAL: state <= RANK;
                RANK: state <= RANGE;
                RANGE: state <= FIRST;
                FIRST: state <= READY;
                READY: begin
                    if (go) begin
                        state <= cancel ? IDLE : SEARCH;
                    end
                    compare_phase <= 1'b0;
                    step <= 3'd1;
                    current <= 2'd0;
                end
                SEARCH: begin
                    compare_phase <= ~compare_phase;
                    if (compare_phase) begin
                        step <= last_step ? 3'd1 : step + 3'd1;
                        if (last_step) begin
                            current <= current + 2'd1;
                        end
                        if (finish) begin
                            state <= IDLE;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // Ranks and ranges
    wire [8:0] triple = {2'b00, total} + {1'b0, total, 1'b0} + 9'd2;

    always @(posedge clk) begin
        if (prepare) begin
            entries_a <= count_a;
            entries_b <= count_b;
        end
        total <= {1'b0, entries_a} + {1'b0, entries_b};
        rank1 <= (total + 7'd2) >> 2;
        rank2 <= (total + 7'd1) >> 1;
        rank3 <= triple[8:2];
    end

    wire [20:0] rank_all = {rank3, rank2, rank1};

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_range
            wire [6:0] rank = rank_all[7*k +: 7];
            wire       past = (rank >= total);
            wire       over_b = (rank > {1'b0, entries_b});
            wire       over_a = (rank > {1'b0, entries_a});
            wire [6:0] lowest_a = over_b ? rank - {1'b0, entries_b} : 7'd0;
            wire [6:0] highest_a = over_a ? {1'b0, entries_a} : rank;
            wire [6:0] lowest_b = over_a ? rank - {1'b0, entries_a} : 7'd0;
            wire [6:0] highest_b = over_b ? {1'b0, entries_b} : rank;

            // A rank past both tables gets an empty range so the search idles
            always @(posedge clk) begin
                start_low[7*k +: 7] <= past ? 7'd0 : lowest_a;
                start_high[7*k +: 7] <= past ? 7'd0 : highest_a;
                start_low_b[7*k +: 7] <= past ? 7'h7f : lowest_b - 7'd1;
                start_high_b[7*k +: 7] <= past ? 7'd0 : highest_b;
                beyond[k] <= past;
            end
        end
    endgenerate

    // Candidates, computed in the read cycle
    wire       fresh = (state == FIRST) | (searching & last_step);
    wire       final_read = (step == 3'd6);
    wire [1:0] next_boundary = ((state == FIRST) | last_boundary) ? 2'd0 : current + 2'd1;
    wire [6:0] fresh_low = start_low[7*next_boundary +: 7];
    wire [6:0] fresh_high = start_high[7*next_boundary +: 7];
    wire [6:0] fresh_low_b = start_low_b[7*next_boundary +: 7];
    wire [6:0] fresh_high_b = start_high_b[7*next_boundary +: 7];

    wire [6:0] up_low_next = fresh ? fresh_low : mid + 7'd1;
    wire [6:0] up_high_next = fresh ? fresh_high : high;
    wire [6:0] up_low_b_next = fresh ? fresh_low_b : low_b;
    wire [6:0] up_high_b_next = fresh ? fresh_high_b : mid_b;
    wire [6:0] dn_low_next = fresh ? fresh_low : low;
    wire [6:0] dn_high_next = fresh ? fresh_high : mid;
    wire [6:0] dn_low_b_next = fresh ? fresh_low_b : mid_b;
    wire [6:0] dn_high_b_next = fresh ? fresh_high_b : high_b;

    // The upper A sum folds mid + 1 into the carry to keep one adder deep
    wire [7:0] up_sum = fresh ? {1'b0, fresh_low} + {1'b0, fresh_high}
                              : {1'b0, mid} + {1'b0, high} + 8'd1;
    wire [7:0] dn_sum = {1'b0, dn_low_next} + {1'b0, dn_high_next};
    wire [7:0] up_sum_b = {up_low_b_next[6], up_low_b_next} + {up_high_b_next[6], up_high_b_next};
    wire [7:0] dn_sum_b = {dn_low_b_next[6], dn_low_b_next} + {dn_high_b_next[6], dn_high_b_next};

    always @(posedge clk) begin
        if ((state == FIRST) | (searching & ~compare_phase)) begin
            up_low <= up_low_next;
            up_high <= up_high_next;
            up_mid <= up_sum[7:1];
            up_low_b <= up_low_b_next;
            up_high_b <= up_high_b_next;
            up_mid_b <= up_sum_b[7:1];
            up_index_a <= (final_read & ~fresh) ? up_low_next[5:0] : up_sum[6:1];
            up_index_b <= (final_read & ~fresh) ? up_high_b_next[5:0] : up_sum_b[6:1];
            up_converged <= (up_low_next == up_high_next);
            up_valid_a <= (up_low_next < {1'b0, entries_a});
            up_valid_b <= (up_high_b_next < {1'b0, entries_b});
            dn_low <= dn_low_next;
            dn_high <= dn_high_next;
            dn_mid <= dn_sum[7:1];
            dn_low_b <= dn_low_b_next;
            dn_high_b <= dn_high_b_next;
            dn_mid_b <= dn_sum_b[7:1];
            dn_index_a <= (final_read & ~fresh) ? dn_low_next[5:0] : dn_sum[6:1];
            dn_index_b <= (final_read & ~fresh) ? dn_high_b_next[5:0] : dn_sum_b[6:1];
            dn_converged <= (dn_low_next == dn_high_next);
            dn_valid_a <= (dn_low_next < {1'b0, entries_a});
            dn_valid_b <= (dn_high_b_next < {1'b0, entries_b});
        end
    end

    // Halving drops the low bit of each sum
    wire unused_sum_bits = ^{triple[1:0], up_sum[0], dn_sum[0], up_sum_b[0], dn_sum_b[0]};

    // Compare and select
    wire a_below = (data_a < data_b);
    wire take_up = ~converged & a_below;
    wire launch = launch_first | (searching & compare_phase & ~finish);

    assign read_enable = launch;
    assign read_index_a = take_up ? up_index_a : dn_index_a;
    assign read_index_b = take_up ? up_index_b : dn_index_b;

    always @(posedge clk) begin
        if (launch) begin
            low <= take_up ? up_low : dn_low;
            high <= take_up ? up_high : dn_high;
            mid <= take_up ? up_mid : dn_mid;
            low_b <= take_up ? up_low_b : dn_low_b;
            high_b <= take_up ? up_high_b : dn_high_b;
            mid_b <= take_up ? up_mid_b : dn_mid_b;
            converged <= take_up ? up_converged : dn_converged;
            valid_a <= take_up ? up_valid_a : dn_valid_a;
            valid_b <= take_up ? up_valid_b : dn_valid_b;
        end
    end

    // Read data. The registers load only in the cycle after a read, so they
    // still hold a boundary's last pair in the cycle after its compare, where
    // the pick below uses them.
    reg read_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= launch;
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_a <= read_data_a;
        data_b <= read_data_b;
    end

    // Smaller of the last pair. Only the compare is registered at the
    // settle, and the 32-bit pick follows a cycle later, to keep the compare
    // and the wide select out of one cycle.
    wire settle = searching & compare_phase & last_step;
    wire take_a = valid_a & (~valid_b | a_below);

    reg       settled;
    reg       pick_a;
    reg [1:0] settled_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else begin
            settled <= settle;
        end
    end

    always @(posedge clk) begin
        if (settle) begin
            pick_a <= take_a;
            settled_index <= current;
        end
    end

    always @(posedge clk) begin
        if (settled) begin
            case (settled_index)
                2'd0: boundary[31:0] <= pick_a ? data_a : data_b;
                2'd1: boundary[63:32] <= pick_a ? data_a : data_b;
                2'd2: boundary[95:64] <= pick_a ? data_a : data_b;
            endcase
        end
    end

    wire settled_last = settled & (settled_index == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            boundary_valid <= 3'b000;
        end else begin
            if (settled) begin
                boundary_valid[settled_index] <= ~beyond[settled_index];
            end
            if ((state == READY) & go & cancel) begin
                boundary_valid <= 3'b000;
            end
            if (settled_last | ((state == READY) & go & cancel)) begin
                result_valid <= 1'b1;
            end else if (result_taken) begin
                result_valid <= 1'b0;
            end
        end
    end

endmodule
