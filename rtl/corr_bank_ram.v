// Correlation bank wrapper, 128 words of 64 bits with separate write and read ports
module corr_bank_ram (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .rclk      (rclk),
        .wen_in    (we),
        .ren_in    (re),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
