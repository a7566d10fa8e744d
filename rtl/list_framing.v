// Framing check of one list. The descriptor fixes every beat of the list:
// the number of skip and posting beats and the entries of the last beat of
// each section, so a beat is correct exactly when its tuser, tlast and keep
// match the expected ones. A wrong beat, or a wrong beat on the other list,
// ends the list with an empty last beat towards the lanes.
module list_framing (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [3:0] skip_beats,
    input  wire [3:0] skip_last_keep,
    input  wire [8:0] post_beats,
    input  wire [3:0] post_last_keep,
    input  wire       stop,
    input  wire       beat_valid,
    input  wire [3:0] beat_keep,
    input  wire       beat_user,
    input  wire       beat_last,
    output wire       beat_pop,
    output wire       error,
    output wire       in_skip,
    output wire       finished,
    output wire       skip_valid,
    input  wire       skip_done,
    output wire       post_valid,
    input  wire       post_ready,
    output wire [3:0] post_keep,
    output wire       post_last
);

    localparam [1:0] SKIP = 2'd0;
    localparam [1:0] POST = 2'd1;
    localparam [1:0] TERM = 2'd2;
    localparam [1:0] DONE = 2'd3;

    reg [1:0] phase;
    reg [8:0] beats_left;
    reg       last_beat;

    wire posting = (phase == POST);
    wire ending = (phase == TERM);
    wire checking = in_skip | posting;

    assign in_skip = (phase == SKIP);
    assign finished = (phase == DONE);

    // Expected beat
    wire [3:0] last_keep = in_skip ? skip_last_keep : post_last_keep;
    wire [3:0] expect_keep = last_beat ? last_keep : 4'b1111;
    wire       mismatch = (beat_user != in_skip) | (beat_last != (posting & last_beat)) | (beat_keep != expect_keep);
    wire       look = beat_valid & checking;
    wire       good = look & ~mismatch & ~stop;

    assign error = look & mismatch;
    assign skip_valid = good & in_skip;
    assign post_valid = (good & posting) | ending;
    assign post_keep = ending ? 4'b0000 : beat_keep;
    assign post_last = ending | beat_last;

    wire post_take = post_valid & post_ready;

    assign beat_pop = skip_done | (post_take & posting);

    // Section counters
    wire [8:0] first_count = (skip_beats != 4'd0) ? {5'd0, skip_beats} : post_beats;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= DONE;
        end else if (start) begin
            phase <= (skip_beats != 4'd0) ? SKIP : POST;
        end else if (stop & checking) begin
            phase <= TERM;
        end else if (skip_done & last_beat) begin
            phase <= POST;
        end else if (post_take & (ending | last_beat)) begin
            phase <= DONE;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            beats_left <= first_count;
            last_beat <= (first_count == 9'd1);
        end else if (skip_done & last_beat) begin
            beats_left <= post_beats;
            last_beat <= (post_beats == 9'd1);
        end else if (skip_done | (post_take & posting)) begin
            beats_left <= beats_left - 9'd1;
            last_beat <= (beats_left == 9'd2);
        end
    end

endmodule
