// Coefficient RAM wrapper, two buffers of 32 words of {I[13:0], Q[13:0]}
module coef_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [27:0] wdata,
    output wire [27:0] rdata
);

    fakeram7_64x28 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
