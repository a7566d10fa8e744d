// Reset synchronizer: asserts at once, releases on the second clock edge.
// Its two flops have an asynchronous clear and stay out of the scan chains.
// In test mode the pin drives the domain's reset directly.
module reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
