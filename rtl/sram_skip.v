// Skip table memory: one fakeram7_128x64, doc IDs in the low half of each word
module sram_skip (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    wire [63:0] word;

    // The macro is held idle during scan shift
    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable & ~(test_mode & scan_en)),
        .we_in   (write),
        .addr_in (address),
        .wd_in   ({32'd0, write_data}),
        .rd_out  (word)
    );

    assign read_data = word[31:0];

    wire unused_word_bits = ^word[63:32];

endmodule
