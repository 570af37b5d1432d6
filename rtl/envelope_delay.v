// Envelope and valid delay matched to the sample path, with taps for the datapath
module envelope_delay (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [9:0] tx_env,
    input  wire       tx_valid,
    output wire [9:0] envelope,
    output wire       dac_valid_next,
    output wire [9:0] dac_env,
    output wire       dac_valid
);

    // stage 0 is the input register and the last stage the output register
    localparam STAGES = 18;

    wire [11*STAGES-1:0] delay_pipe;

    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : delay_stage
            wire [10:0] stage_in;
            reg [10:0] stage_out;

            if (k == 0) begin : first
                assign stage_in = {tx_valid, tx_env};
            end else begin : next
                assign stage_in = delay_pipe[11*k-1 -: 11];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    stage_out <= 11'd0;
                end else begin
                    stage_out <= stage_in;
                end
            end

            assign delay_pipe[11*k +: 11] = stage_out;
        end
    endgenerate

    // tap beside the magnitude and phasor outputs
    assign envelope = delay_pipe[11*9 +: 10];

    // valid of the sample entering the output register
    assign dac_valid_next = delay_pipe[11*(STAGES-1)-1];

    // output register
    assign dac_env = delay_pipe[11*(STAGES-1) +: 10];
    assign dac_valid = delay_pipe[11*STAGES-1];

endmodule
