// Test clock mux wrapper built from kit cells
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    wire select_n;

    // The kit has no 2:1 mux cell, so an AO22 does the selection.
    // Select is static in both modes, so the inverter is off the clock path.
    INVx1_ASAP7_75t_R u_sel_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk)
    );

endmodule
