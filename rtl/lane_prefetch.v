// Word prefetch of one list: reads the list's words from the banks in order
// and holds up to DEPTH of them, counting reads in flight, until the window
// takes them.
module lane_prefetch #(
    parameter DEPTH = 2,
    parameter LIST_B = 0
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          start,
    input  wire [1:0]    list_first,
    input  wire [10:0]   list_end,
    output wire          request,
    output wire [1:0]    request_bank,
    output wire [5:0]    request_row,
    output wire [2:0]    reserved,
    input  wire          grant,
    input  wire [1023:0] bank_data,
    input  wire          pop,
    output wire          head_valid,
    output wire [255:0]  head_data,
    output wire [1:0]    head_first_stay,
    output wire [1:0]    head_first_move,
    output wire [2:0]    head_entries,
    output wire          exhausted,
    output wire          issued_all
);

    localparam [2:0] SLOTS = DEPTH[2:0];

    genvar s;

    // List shape
    reg [8:0] words;
    reg [1:0] first;
    reg [2:0] last_top;

    always @(posedge clk) begin
        if (!rst_n) begin
            words <= 9'd0;
            first <= 2'd0;
            last_top <= 3'd4;
        end else if (start) begin
            words <= list_end[10:2] + {8'd0, |list_end[1:0]};
            first <= list_first;
            last_top <= (list_end[1:0] == 2'd0) ? 3'd4 : {1'b0, list_end[1:0]};
        end
    end

    // Read issue. A word is reserved from its read until the window takes it,
    // so the list is exhausted once every word is issued and none is reserved.
    // The read slot is one-hot because it selects the head word for the window.
    reg [8:0]       next_word;
    reg [2:0]       reserved_count;
    reg [1:0]       write_slot;
    reg [DEPTH-1:0] read_slot;
    reg             issued_all_q;
    reg             exhausted_q;

    wire [8:0] issue_word_last;
    wire       final_word;

    assign issue_word_last = words - 9'd1;
    assign final_word = (next_word == issue_word_last);
    assign issued_all = issued_all_q;
    assign exhausted = exhausted_q;
    assign reserved = reserved_count;
    assign request = ~issued_all_q & (reserved_count < SLOTS);

    generate
        if (LIST_B != 0) begin : g_list_b
            assign request_bank = {~next_word[1], next_word[0]};
            assign request_row = ~next_word[7:2];
        end else begin : g_list_a
            assign request_bank = next_word[1:0];
            assign request_row = next_word[7:2];
        end
    endgenerate

    // The pop comes late from the merge loop, so it only selects between
    // precomputed values
    wire [1:0]       write_slot_next;
    wire [DEPTH-1:0] read_slot_next;
    wire [2:0]       reserved_kept;
    wire [2:0]       reserved_popped;

    assign write_slot_next = (write_slot == SLOTS[1:0] - 2'd1) ? 2'd0 : write_slot + 2'd1;
    assign read_slot_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    assign reserved_kept = reserved_count + {2'd0, grant};
    assign reserved_popped = reserved_kept - 3'd1;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            next_word <= 9'd0;
            reserved_count <= 3'd0;
            write_slot <= 2'd0;
            read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (grant) begin
                next_word <= next_word + 9'd1;
                write_slot <= write_slot_next;
            end
            read_slot <= pop ? read_slot_next : read_slot;
            reserved_count <= pop ? reserved_popped : reserved_kept;
        end
    end

    // List state flags for the merge loop, registered from the next state
    // so that the loop's stall and the bank arbiter start from flops
    wire issued_all_next;
    wire empty_kept;
    wire single_kept;

    assign issued_all_next = issued_all_q | (grant & final_word);
    assign empty_kept = (reserved_kept == 3'd0);
    assign single_kept = (reserved_kept == 3'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_all_q <= 1'b1;
            exhausted_q <= 1'b1;
        end else if (start) begin
            issued_all_q <= (list_end == 11'd0);
            exhausted_q <= (list_end == 11'd0);
        end else begin
            issued_all_q <= issued_all_next;
            exhausted_q <= issued_all_next & (pop ? single_kept : empty_kept);
        end
    end

    // Reads in flight: request register, then macro output
    reg       tag1_valid;
    reg [1:0] tag1_slot;
    reg [1:0] tag1_bank;
    reg       tag2_valid;
    reg [1:0] tag2_slot;
    reg [1:0] tag2_bank;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= grant;
            tag2_valid <= tag1_valid;
        end
    end

    always @(posedge clk) begin
        tag1_slot <= write_slot;
        tag1_bank <= request_bank;
        tag2_slot <= tag1_slot;
        tag2_bank <= tag1_bank;
    end

    // Macro output straight into the slot, through one bank select
    wire [255:0] landing;

    assign landing = ({256{tag2_bank == 2'd0}} & bank_data[255:0])
                   | ({256{tag2_bank == 2'd1}} & bank_data[511:256])
                   | ({256{tag2_bank == 2'd2}} & bank_data[767:512])
                   | ({256{tag2_bank == 2'd3}} & bank_data[1023:768]);

    // Word slots
    wire [1:0] issue_first;
    wire [2:0] issue_top;
    wire [2:0] issue_entries;

    assign issue_first = (next_word == 9'd0) ? first : 2'd0;
    assign issue_top = final_word ? last_top : 3'd4;
    assign issue_entries = issue_top - {1'b0, issue_first};

    wire [255:0]     slot_data [0:DEPTH-1];
    reg  [1:0]       slot_first [0:DEPTH-1];
    reg  [2:0]       slot_entries [0:DEPTH-1];
    reg  [DEPTH-1:0] slot_full;
    wire [1:0]       first_next [0:DEPTH-1];
    wire [2:0]       entries_next [0:DEPTH-1];
    wire [DEPTH-1:0] full_kept;
    wire [DEPTH-1:0] slot_head;
    wire [DEPTH-1:0] slot_after_head;

    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
            localparam [1:0] INDEX = s;

            wire issue_here;
            wire land_here;
            wire slot_clk;

            assign issue_here = grant & (write_slot == INDEX);
            assign land_here = tag2_valid & (tag2_slot == INDEX);
            assign slot_head[s] = read_slot[s];
            assign slot_after_head[s] = read_slot_next[s];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (land_here),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [255:0] data;

            always @(posedge slot_clk) begin
                data <= landing;
            end

            assign slot_data[s] = data;
            assign first_next[s] = issue_here ? issue_first : slot_first[s];
            assign entries_next[s] = issue_here ? issue_entries : slot_entries[s];
            assign full_kept[s] = slot_full[s] | land_here;

            always @(posedge clk) begin
                slot_first[s] <= first_next[s];
                slot_entries[s] <= entries_next[s];
            end

            always @(posedge clk) begin
                if (!rst_n || start) begin
                    slot_full[s] <= 1'b0;
                end else begin
                    slot_full[s] <= full_kept[s] & ~(pop & slot_head[s]);
                end
            end
        end
    endgenerate

    // Head word. Its shape and valid flag are registered so that the window's
    // fill arithmetic starts from flops, and the late pop only picks between
    // the current head slot and the next one. The window keeps the first entry
    // of the head word itself, so both candidates for it go out.
    reg [255:0] head_data_mux;
    reg [1:0]   stay_first;
    reg [2:0]   stay_entries;
    reg         stay_full;
    reg [1:0]   move_first;
    reg [2:0]   move_entries;
    reg         move_full;

    integer h;

    always @(*) begin
        head_data_mux = 256'd0;
        stay_first = 2'd0;
        stay_entries = 3'd0;
        stay_full = 1'b0;
        move_first = 2'd0;
        move_entries = 3'd0;
        move_full = 1'b0;
        for (h = 0; h < DEPTH; h = h + 1) begin
            if (slot_head[h]) begin
                head_data_mux = head_data_mux | slot_data[h];
                stay_first = stay_first | first_next[h];
                stay_entries = stay_entries | entries_next[h];
                stay_full = stay_full | full_kept[h];
            end
            if (slot_after_head[h]) begin
                move_first = move_first | first_next[h];
                move_entries = move_entries | entries_next[h];
                move_full = move_full | full_kept[h];
            end
        end
    end

    reg       head_full;
    reg [2:0] head_entries_q;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            head_full <= 1'b0;
        end else begin
            head_full <= pop ? move_full : stay_full;
        end
    end

    always @(posedge clk) begin
        head_entries_q <= pop ? move_entries : stay_entries;
    end

    assign head_valid = head_full;
    assign head_data = head_data_mux;
    assign head_first_stay = stay_first;
    assign head_first_move = move_first;
    assign head_entries = head_entries_q;

endmodule
