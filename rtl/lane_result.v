// Result store of the lane: packs the merge's kept entries two to a word into
// the two result banks, word w in row w/2 of bank w mod 2, and then drains the
// tile's packet, one row of both banks (four entries) a beat. Drain reads are
// issued only when the three-beat output queue is sure to have room when the
// data arrive two cycles later.
module lane_result #(
    parameter WIDTH = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                start,
    input  wire                start_overflow,
    input  wire [64*WIDTH-1:0] result_entry,
    input  wire [WIDTH-1:0]    result_keep,
    input  wire                result_last,
    output reg  [1:0]          bank_ce,
    output reg  [1:0]          bank_we,
    output reg  [15:0]         bank_addr,
    output reg  [255:0]        bank_wd,
    input  wire [255:0]        bank_data,
    output wire [255:0]        dr_data,
    output wire [3:0]          dr_mask,
    output wire                dr_last,
    output wire                dr_valid,
    input  wire                dr_ready,
    output wire                lane_overflow,
    output wire                free
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] COLLECT = 2'd1;
    localparam [1:0] FLUSH = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    genvar k;

    reg  [1:0]  state;
    reg         overflow;
    reg  [10:0] result_count;
    reg  [8:0]  word_count;
    reg  [63:0] leftover;
    reg         leftover_valid;
    reg  [8:0]  beat_total;
    reg  [8:0]  beat_issued;

    wire pop;
    wire pop_last;

    // Compaction of the kept entries
    reg [63:0] compact [0:WIDTH-1];
    reg [2:0]  kept;

    integer e;
    integer j;
    integer p;
    integer q;

    reg [2:0] rank;

    always @(*) begin
        for (j = 0; j < WIDTH; j = j + 1) begin
            compact[j] = 64'd0;
        end
        rank = 3'd0;
        for (e = 0; e < WIDTH; e = e + 1) begin
            for (j = 0; j < WIDTH; j = j + 1) begin
                if (result_keep[e] && rank == j[2:0]) begin
                    compact[j] = compact[j] | result_entry[64*e +: 64];
                end
            end
            rank = rank + {2'd0, result_keep[e]};
        end
        kept = rank;
    end

    // Leftover entry first, then this cycle's entries
    reg [63:0] stream [0:4];

    always @(*) begin
        for (p = 0; p < 5; p = p + 1) begin
            stream[p] = 64'd0;
        end
        for (p = 0; p < WIDTH; p = p + 1) begin
            if (leftover_valid) begin
                stream[p+1] = compact[p];
            end else begin
                stream[p] = compact[p];
            end
        end
        if (leftover_valid) begin
            stream[0] = leftover;
        end
    end

    wire [2:0] total;
    wire [1:0] words;
    wire       flush_half;

    assign total = kept + {2'd0, leftover_valid};
    assign flush_half = (state == FLUSH) & leftover_valid;
    assign words = flush_half ? 2'd1 : ((state == COLLECT) ? total[2:1] : 2'd0);

    reg [63:0] leftover_next;

    always @(*) begin
        leftover_next = 64'd0;
        for (q = 0; q < 5; q = q + 1) begin
            if (total == q[2:0] + 3'd1) begin
                leftover_next = stream[q];
            end
        end
    end

    // Bank requests: result words while collecting, rows of both banks while draining
    wire [8:0] second_word;
    wire       drain_issue;
    wire       drain_read;

    assign second_word = word_count + 9'd1;

    always @(*) begin
        bank_ce = 2'b00;
        bank_we = 2'b00;
        bank_addr = {2{beat_issued[7:0]}};
        bank_wd = {stream[3], stream[2], stream[1], stream[0]};
        if (words != 2'd0) begin
            bank_ce[word_count[0]] = 1'b1;
            bank_we[word_count[0]] = 1'b1;
            if (word_count[0]) begin
                bank_addr[15:8] = word_count[8:1];
                bank_wd[255:128] = {stream[1], stream[0]};
            end else begin
                bank_addr[7:0] = word_count[8:1];
                bank_wd[127:0] = {stream[1], stream[0]};
            end
        end
        if (words == 2'd2) begin
            bank_ce[second_word[0]] = 1'b1;
            bank_we[second_word[0]] = 1'b1;
            if (second_word[0]) begin
                bank_addr[15:8] = second_word[8:1];
                bank_wd[255:128] = {stream[3], stream[2]};
            end else begin
                bank_addr[7:0] = second_word[8:1];
                bank_wd[127:0] = {stream[3], stream[2]};
            end
        end
        if (drain_read) begin
            bank_ce = 2'b11;
        end
    end

    // Tile state
    wire [8:0] rows;

    assign rows = result_count[10:2] + {8'd0, |result_count[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            overflow <= 1'b0;
            result_count <= 11'd0;
            word_count <= 9'd0;
            leftover_valid <= 1'b0;
            beat_total <= 9'd0;
            beat_issued <= 9'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= COLLECT;
                        overflow <= start_overflow;
                        result_count <= 11'd0;
                        word_count <= 9'd0;
                        leftover_valid <= 1'b0;
                    end
                end
                COLLECT: begin
                    result_count <= result_count + {8'd0, kept};
                    word_count <= word_count + {7'd0, words};
                    leftover_valid <= total[0];
                    if (result_last) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    word_count <= word_count + {7'd0, words};
                    leftover_valid <= 1'b0;
                    beat_total <= (rows == 9'd0) ? 9'd1 : rows;
                    beat_issued <= 9'd0;
                    state <= DRAIN;
                end
                default: begin
                    if (drain_issue) begin
                        beat_issued <= beat_issued + 9'd1;
                    end
                    if (pop_last) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == COLLECT && total[0]) begin
            leftover <= leftover_next;
        end
    end

    assign free = (state == IDLE);

    // Drain reads in flight: request register, then macro output
    reg [2:0] queue_valid;
    reg       tag1_valid;
    reg [3:0] tag1_mask;
    reg       tag1_last;
    reg       tag2_valid;
    reg [3:0] tag2_mask;
    reg       tag2_last;

    wire [1:0] occupancy;
    wire [1:0] after_pop;
    wire [2:0] committed;
    wire       room_kept;
    wire       room_popped;
    wire       final_beat;
    wire [3:0] final_mask;

    // dr_ready comes from the port, so it only picks between the two room
    // checks
    assign occupancy = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, queue_valid[2]};
    assign after_pop = occupancy - {1'b0, pop};
    assign committed = {1'b0, occupancy} + {2'd0, tag1_valid} + {2'd0, tag2_valid};
    assign room_kept = (committed <= 3'd2);
    assign room_popped = (committed <= 3'd3);
    assign drain_issue = (state == DRAIN) & (beat_issued != beat_total) & (pop ? room_popped : room_kept);
    assign drain_read = drain_issue & (result_count != 11'd0);
    assign final_beat = (beat_issued == beat_total - 9'd1);

    assign final_mask = (result_count == 11'd0) ? 4'b0000 :
                        (result_count[1:0] == 2'd1) ? 4'b0001 :
                        (result_count[1:0] == 2'd2) ? 4'b0011 :
                        (result_count[1:0] == 2'd3) ? 4'b0111 : 4'b1111;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= drain_issue;
            tag2_valid <= tag1_valid;
        end
    end

    always @(posedge clk) begin
        tag1_mask <= final_beat ? final_mask : 4'b1111;
        tag1_last <= final_beat;
        tag2_mask <= tag1_mask;
        tag2_last <= tag1_last;
    end

    // Output queue: slot 0 drives the drain port
    wire [255:0] slot_data [0:2];
    reg  [3:0]   slot_mask [0:2];
    reg         slot_last [0:2];
    reg         head_overflow;

    wire [2:0] shift_in;
    wire [2:0] land_in;

    assign pop = queue_valid[0] & dr_ready;
    assign pop_last = pop & slot_last[0];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_slot
            localparam [1:0] INDEX = k;
            localparam NEXT = (k < 2) ? k + 1 : k;

            wire slot_clk;

            if (k < 2) begin : g_shift
                assign shift_in[k] = pop & queue_valid[k+1];
            end else begin : g_tail
                assign shift_in[k] = 1'b0;
            end

            assign land_in[k] = tag2_valid & (after_pop == INDEX);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (shift_in[k] | land_in[k]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [255:0] data;

            always @(posedge slot_clk) begin
                data <= shift_in[k] ? slot_data[NEXT] : bank_data;
            end

            assign slot_data[k] = data;

            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_valid[k] <= 1'b0;
                    slot_mask[k] <= 4'd0;
                    slot_last[k] <= 1'b0;
                end else begin
                    queue_valid[k] <= ({1'b0, after_pop} + {2'd0, tag2_valid}) > {1'b0, INDEX};
                    if (shift_in[k]) begin
                        slot_mask[k] <= slot_mask[NEXT];
                        slot_last[k] <= slot_last[NEXT];
                    end else if (land_in[k]) begin
                        slot_mask[k] <= tag2_mask;
                        slot_last[k] <= tag2_last;
                    end else if (k == 0 && pop) begin
                        slot_mask[k] <= 4'd0;
                        slot_last[k] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            head_overflow <= 1'b0;
        end else if (shift_in[0]) begin
            head_overflow <= overflow & slot_last[1];
        end else if (land_in[0]) begin
            head_overflow <= overflow & tag2_last;
        end else if (pop) begin
            head_overflow <= 1'b0;
        end
    end

    assign dr_data = slot_data[0];
    assign dr_mask = slot_mask[0];
    assign dr_last = slot_last[0];
    assign dr_valid = queue_valid[0];
    assign lane_overflow = head_overflow;

endmodule
