// Simulation model of the kit macro fakeram7_64x28, pins as in its LEF and Liberty
module fakeram7_64x28 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output reg  [27:0] rd_out
);

    reg [27:0] mem [0:63];

    // A write returns the old word, and rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
