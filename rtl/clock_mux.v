// Static clock select, one kit AND-OR cell on the clock path
module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    wire select_func;

    assign select_func = ~select_test;

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (select_func),
        .B1 (clk_test),
        .B2 (select_test),
        .Y  (clk_out)
    );

endmodule
