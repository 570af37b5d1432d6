// Simulation model of the kit macro fakeregfile_128x64, pins as in its LEF and Liberty
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire [6:0]  raddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Both ports update through nonblocking assignments, so a read on the edge that
    // writes the same word returns the old word. rdata_out holds while ren_in is low.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
