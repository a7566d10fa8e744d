// Two-entry register slice with ready and valid from flops. The data
// registers load through clock gates rather than enable muxes, because
// the slice is used for every lane tap and stands for most of the top's flops.
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire take_in = in_valid & in_ready;
    wire take_out = out_valid & out_ready;
    wire main_free = ~out_valid | take_out;
    wire main_load = main_free & (spare_valid | take_in);
    wire spare_load = take_in & ~main_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_free) begin
                out_valid <= spare_valid | take_in;
                spare_valid <= 1'b0;
                in_ready <= 1'b1;
            end else if (take_in) begin
                spare_valid <= 1'b1;
                in_ready <= 1'b0;
            end
        end
    end

    // Data registers
    wire main_clk;
    wire spare_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge main_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule
