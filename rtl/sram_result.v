// Result bank: one fakeram_256x128 behind a request register.
// The macro inputs come straight from the register, and ce_in is held low
// during scan shift so that shifting never accesses the macro.
module sram_result (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wd,
    output wire [127:0] rd
);

    reg         ce_q;
    reg         we_q;
    reg [7:0]   addr_q;
    reg [127:0] wd_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ce_q <= 1'b0;
        end else begin
            ce_q <= ce;
        end
    end

    always @(posedge clk) begin
        we_q <= we;
        addr_q <= addr;
        wd_q <= wd;
    end

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce_q & ~(test_mode & scan_en)),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wd_q),
        .rd_out  (rd)
    );

endmodule
