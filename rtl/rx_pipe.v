// Receive bus pass-through, two clk_rx stages, no reset
module rx_pipe (
    input  wire         rx_clk,
    input  wire [128:0] rx_in,
    output wire [128:0] rx_out
);

    reg [128:0] stage1;
    reg [128:0] stage2;

    always @(posedge rx_clk) begin
        stage1 <= rx_in;
        stage2 <= stage1;
    end

    assign rx_out = stage2;

endmodule
