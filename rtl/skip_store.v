// Skip store: writes each skip entry's doc ID into its list's skip table,
// one entry a cycle, in the half of the table given by the tile parity
module skip_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         start,
    input  wire         parity,
    input  wire         a_valid,
    input  wire [3:0]   a_keep,
    input  wire [255:0] a_data,
    output wire         a_done,
    input  wire         b_valid,
    input  wire [3:0]   b_keep,
    input  wire [255:0] b_data,
    output wire         b_done,
    output wire         busy,
    input  wire         read_enable,
    input  wire [5:0]   read_index_a,
    input  wire [5:0]   read_index_b,
    output wire [31:0]  read_data_a,
    output wire [31:0]  read_data_b
);

    reg [1:0]  slot_a;
    reg [1:0]  slot_b;
    reg [5:0]  index_a;
    reg [5:0]  index_b;
    reg        write_a;
    reg        write_b;
    reg [6:0]  address_a;
    reg [6:0]  address_b;
    reg [31:0] doc_a;
    reg [31:0] doc_b;

    // Last present entry of the beat
    assign a_done = a_valid & ((slot_a == 2'd3) | ~a_keep[slot_a + 2'd1]);
    assign b_done = b_valid & ((slot_b == 2'd3) | ~b_keep[slot_b + 2'd1]);
    assign busy = write_a | write_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_a <= 1'b0;
            write_b <= 1'b0;
        end else begin
            write_a <= a_valid;
            write_b <= b_valid;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            slot_a <= 2'd0;
            index_a <= 6'd0;
        end else if (a_valid) begin
            slot_a <= a_done ? 2'd0 : slot_a + 2'd1;
            index_a <= index_a + 6'd1;
        end
        if (start) begin
            slot_b <= 2'd0;
            index_b <= 6'd0;
        end else if (b_valid) begin
            slot_b <= b_done ? 2'd0 : slot_b + 2'd1;
            index_b <= index_b + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (a_valid) begin
            address_a <= {parity, index_a};
            doc_a <= a_data[64*slot_a +: 32];
        end
        if (b_valid) begin
            address_b <= {parity, index_b};
            doc_b <= b_data[64*slot_b +: 32];
        end
    end

    // Reads come from the splitter only while no write is under way
    sram_skip u_sram_a (
        .clk        (clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (write_a | read_enable),
        .write      (write_a),
        .address    (write_a ? address_a : {parity, read_index_a}),
        .write_data (doc_a),
        .read_data  (read_data_a)
    );

    sram_skip u_sram_b (
        .clk        (clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (write_b | read_enable),
        .write      (write_b),
        .address    (write_b ? address_b : {parity, read_index_b}),
        .write_data (doc_b),
        .read_data  (read_data_b)
    );

endmodule
