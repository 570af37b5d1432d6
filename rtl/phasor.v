// Unit phasor from the vectoring directions, one stage behind the vectoring.
// Stage k replays micro-rotations 2k and 2k+1 in the opposite sense, starting
// from (39797, 0), so (px, py) ends near 65536 (cos, sin) of the sample angle.
// As in the vectoring, a stage takes its second rotation's operands from the
// stage inputs in carry-save form and runs one carry-propagate add. The last
// stage also forms -(p >>> 2) directly as (3 - p) >>> 2 for a folded sample,
// and forces u = 0 for a zero sample.
module phasor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] directions,
    input  wire        fold,
    input  wire        zero,
    output reg  [15:0] phasor_i,
    output reg  [15:0] phasor_q
);

    // carry-save step of three 18-bit operands, the free carry LSB takes one more bit
    function [35:0] compress;
        input [17:0] a;
        input [17:0] b;
        input [17:0] c;
        input lsb;
        begin
            compress[17:0] = a ^ b ^ c;
            compress[35:18] = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), lsb};
        end
    endfunction

    // stage inputs, stage k reads slice k; slice 0 is the start value
    wire [143:0] px_pipe;
    wire [143:0] py_pipe;

    assign px_pipe[17:0] = 18'd39797;
    assign py_pipe[17:0] = 18'd0;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : phasor_stage
            localparam SHIFT_A = 2 * k;
            localparam SHIFT_B = 2 * k + 1;

            wire signed [17:0] px_in = px_pipe[18*k +: 18];
            wire signed [17:0] py_in = py_pipe[18*k +: 18];
            wire dir_a = directions[2*k];
            wire dir_b = directions[2*k+1];

            // rotation a as px_a = px + px_term + px_carry and py_a = py + py_term + py_carry
            wire signed [17:0] px_shift_a = px_in >>> SHIFT_A;
            wire signed [17:0] py_shift_a = py_in >>> SHIFT_A;
            wire signed [17:0] px_term = dir_a ? ~py_shift_a : py_shift_a;
            wire signed [17:0] py_term = dir_a ? px_shift_a : ~px_shift_a;
            wire px_carry = dir_a;
            wire py_carry = ~dir_a;

            // p_a >>> b = (p >>> b) + (p_term >>> b) + carry out of the low b bits
            wire [SHIFT_B:0] px_low = {1'b0, px_in[SHIFT_B-1:0]} + {1'b0, px_term[SHIFT_B-1:0]} + {{SHIFT_B{1'b0}}, px_carry};
            wire [SHIFT_B:0] py_low = {1'b0, py_in[SHIFT_B-1:0]} + {1'b0, py_term[SHIFT_B-1:0]} + {{SHIFT_B{1'b0}}, py_carry};
            wire px_low_carry = px_low[SHIFT_B];
            wire py_low_carry = py_low[SHIFT_B];

            // rotation b adds or subtracts, a subtraction as complements plus carries
            wire [17:0] px_shift_b = px_in >>> SHIFT_B;
            wire [17:0] py_shift_b = py_in >>> SHIFT_B;
            wire [17:0] px_term_shift_b = px_term >>> SHIFT_B;
            wire [17:0] py_term_shift_b = py_term >>> SHIFT_B;
            wire [17:0] px_add_a = py_shift_b ^ {18{dir_b}};
            wire [17:0] px_add_b = py_term_shift_b ^ {18{dir_b}};
            wire px_add_carry = py_low_carry ^ dir_b;
            wire [17:0] py_add_a = px_shift_b ^ {18{~dir_b}};
            wire [17:0] py_add_b = px_term_shift_b ^ {18{~dir_b}};
            wire py_add_carry = px_low_carry ^ ~dir_b;

            wire [35:0] px_save = compress(px_in, px_term, px_add_a, px_carry);
            wire [35:0] px_last = compress(px_save[17:0], px_save[35:18], px_add_b, px_add_carry);
            wire [35:0] py_save = compress(py_in, py_term, py_add_a, py_carry);
            wire [35:0] py_last = compress(py_save[17:0], py_save[35:18], py_add_b, py_add_carry);

            if (k < 7) begin : rotate
                wire [17:0] px_b = px_last[17:0] + px_last[35:18] + {17'd0, dir_b};
                wire [17:0] py_b = py_last[17:0] + py_last[35:18] + {17'd0, ~dir_b};

                reg [17:0] px_out;
                reg [17:0] py_out;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        px_out <= 18'd0;
                        py_out <= 18'd0;
                    end else begin
                        px_out <= px_b;
                        py_out <= py_b;
                    end
                end

                assign px_pipe[18*(k+1) +: 18] = px_out;
                assign py_pipe[18*(k+1) +: 18] = py_out;
            end else begin : finish
                // p and 3 - p from the same operands, 3 - p as complements plus 4
                wire [17:0] px_end = px_last[17:0] + px_last[35:18] + {17'd0, dir_b};
                wire [17:0] py_end = py_last[17:0] + py_last[35:18] + {17'd0, ~dir_b};

                wire [35:0] px_negate_save = compress(~px_in, ~px_term, ~px_add_a, ~px_carry);
                wire [35:0] px_negate_fold = compress(px_negate_save[17:0], px_negate_save[35:18], ~px_add_b, ~px_add_carry);
                wire [35:0] px_negate_last = compress(px_negate_fold[17:0], px_negate_fold[35:18], 18'd4, 1'b0);
                wire [17:0] px_negate = px_negate_last[17:0] + px_negate_last[35:18] + {17'd0, ~dir_b};

                wire [35:0] py_negate_save = compress(~py_in, ~py_term, ~py_add_a, ~py_carry);
                wire [35:0] py_negate_fold = compress(py_negate_save[17:0], py_negate_save[35:18], ~py_add_b, ~py_add_carry);
                wire [35:0] py_negate_last = compress(py_negate_fold[17:0], py_negate_fold[35:18], 18'd4, 1'b0);
                wire [17:0] py_negate = py_negate_last[17:0] + py_negate_last[35:18] + {17'd0, dir_b};

                always @(posedge clk) begin
                    if (!rst_n) begin
                        phasor_i <= 16'd0;
                        phasor_q <= 16'd0;
                    end else if (zero) begin
                        phasor_i <= 16'd0;
                        phasor_q <= 16'd0;
                    end else begin
                        phasor_i <= fold ? px_negate[17:2] : px_end[17:2];
                        phasor_q <= fold ? py_negate[17:2] : py_end[17:2];
                    end
                end
            end
        end
    endgenerate

endmodule
