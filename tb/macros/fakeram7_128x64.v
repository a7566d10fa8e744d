// Behavioural model of the kit's fakeram7_128x64 macro (128 words of 64 bits).
// Read before write; rd_out holds while ce_in is low.
module fakeram7_128x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
