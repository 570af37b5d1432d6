// Vectoring CORDIC of the transmit sample, two micro-rotations a cycle.
// The sample is folded into the right half-plane and rotated onto the x axis in
// eight stages, each of which records its two directions for the phasor unit.
// A stage runs only one carry-propagate add: the second rotation's operands are
// taken from the stage inputs in carry-save form, both of its outcomes are
// summed, and the sign of the first rotation's y picks one. The magnitude is
// scaled by 1/K in the cycle after the last rotation, while the phasor finishes.
module cordic_vector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] tx_i,
    input  wire [15:0] tx_q,
    input  wire        tx_valid,
    output reg  [15:0] magnitude,
    output wire [15:0] phasor_i,
    output wire [15:0] phasor_q,
    output reg  [15:0] sample_i,
    output reg  [15:0] sample_q
);

    // carry-save step of three 21-bit operands, the free carry LSB takes one more bit
    function [41:0] compress;
        input [20:0] a;
        input [20:0] b;
        input [20:0] c;
        input lsb;
        begin
            compress[20:0] = a ^ b ^ c;
            compress[41:21] = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), lsb};
        end
    endfunction

    function [71:0] compress36;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            compress36[35:0] = a ^ b ^ c;
            compress36[71:36] = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
        end
    endfunction

    // input register
    reg [15:0] in_i;
    reg [15:0] in_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_i <= 16'd0;
            in_q <= 16'd0;
        end else begin
            in_i <= tx_valid ? tx_i : 16'd0;
            in_q <= tx_valid ? tx_q : 16'd0;
        end
    end

    // fold and micro-rotation 0
    // x1 = 8 (alpha I + beta Q) and y1 = 8 (gamma I + delta Q), each sign a
    // function of the fold and of direction 0.
    wire sign_i = in_i[15];
    wire sign_q = in_q[15];
    wire q_zero = (in_q == 16'd0);
    wire dir_0 = sign_i ? (sign_q | q_zero) : ~sign_q;
    wire beta_plus = sign_i ^ dir_0;

    wire [17:0] i_wide = {{2{in_i[15]}}, in_i};
    wire [17:0] q_wide = {{2{in_q[15]}}, in_q};
    wire [17:0] alpha_i = sign_i ? ~i_wide : i_wide;
    wire [17:0] beta_q = beta_plus ? q_wide : ~q_wide;
    wire [17:0] gamma_i = beta_plus ? ~i_wide : i_wide;
    wire [17:0] delta_q = sign_i ? ~q_wide : q_wide;
    wire alpha_carry = sign_i;
    wire beta_carry = ~beta_plus;
    wire gamma_carry = beta_plus;
    wire delta_carry = sign_i;

    // micro-rotation 1 from x1 / 8 and y1 / 8 without their sums
    wire [41:0] y_1_save = compress({{3{gamma_i[17]}}, gamma_i}, {{3{delta_q[17]}}, delta_q}, {20'd0, delta_carry}, gamma_carry);
    wire [20:0] y_1_coarse = y_1_save[20:0] + y_1_save[41:21];
    wire dir_1 = ~y_1_coarse[20];

    // x2 / 4 = 2 x1 / 8 +- y1 / 8 and y2 / 4 = 2 y1 / 8 -+ x1 / 8
    wire [20:0] alpha_i_double = {{2{alpha_i[17]}}, alpha_i, 1'b0};
    wire [20:0] beta_q_double = {{2{beta_q[17]}}, beta_q, 1'b0};
    wire [20:0] gamma_i_double = {{2{gamma_i[17]}}, gamma_i, 1'b0};
    wire [20:0] delta_q_double = {{2{delta_q[17]}}, delta_q, 1'b0};
    wire [20:0] alpha_i_single = {{3{alpha_i[17]}}, alpha_i};
    wire [20:0] beta_q_single = {{3{beta_q[17]}}, beta_q};
    wire [20:0] gamma_i_single = {{3{gamma_i[17]}}, gamma_i};
    wire [20:0] delta_q_single = {{3{delta_q[17]}}, delta_q};

    // constant parts of the four sums
    wire [20:0] x_plus_constant = {18'd0, 2'b00 + {1'b0, alpha_carry} + {1'b0, beta_carry}, 1'b0} + {19'd0, 2'b00 + {1'b0, gamma_carry} + {1'b0, delta_carry}};
    wire [20:0] x_minus_constant = {18'd0, 2'b00 + {1'b0, alpha_carry} + {1'b0, beta_carry}, 1'b0} + {19'd0, 2'b10 - {1'b0, gamma_carry} - {1'b0, delta_carry}};
    wire [20:0] y_minus_constant = {18'd0, 2'b00 + {1'b0, gamma_carry} + {1'b0, delta_carry}, 1'b0} + {19'd0, 2'b10 - {1'b0, alpha_carry} - {1'b0, beta_carry}};
    wire [20:0] y_plus_constant = {18'd0, 2'b00 + {1'b0, gamma_carry} + {1'b0, delta_carry}, 1'b0} + {19'd0, 2'b00 + {1'b0, alpha_carry} + {1'b0, beta_carry}};

    wire [41:0] x_2_plus_save = compress(alpha_i_double, beta_q_double, gamma_i_single, 1'b0);
    wire [41:0] x_2_plus_fold = compress(x_2_plus_save[20:0], x_2_plus_save[41:21], delta_q_single, 1'b0);
    wire [41:0] x_2_plus_last = compress(x_2_plus_fold[20:0], x_2_plus_fold[41:21], x_plus_constant, 1'b0);
    wire [20:0] x_2_plus = x_2_plus_last[20:0] + x_2_plus_last[41:21];

    wire [41:0] x_2_minus_save = compress(alpha_i_double, beta_q_double, ~gamma_i_single, 1'b0);
    wire [41:0] x_2_minus_fold = compress(x_2_minus_save[20:0], x_2_minus_save[41:21], ~delta_q_single, 1'b0);
    wire [41:0] x_2_minus_last = compress(x_2_minus_fold[20:0], x_2_minus_fold[41:21], x_minus_constant, 1'b0);
    wire [20:0] x_2_minus = x_2_minus_last[20:0] + x_2_minus_last[41:21];

    wire [41:0] y_2_minus_save = compress(gamma_i_double, delta_q_double, ~alpha_i_single, 1'b0);
    wire [41:0] y_2_minus_fold = compress(y_2_minus_save[20:0], y_2_minus_save[41:21], ~beta_q_single, 1'b0);
    wire [41:0] y_2_minus_last = compress(y_2_minus_fold[20:0], y_2_minus_fold[41:21], y_minus_constant, 1'b0);
    wire [20:0] y_2_minus = y_2_minus_last[20:0] + y_2_minus_last[41:21];

    wire [41:0] y_2_plus_save = compress(gamma_i_double, delta_q_double, alpha_i_single, 1'b0);
    wire [41:0] y_2_plus_fold = compress(y_2_plus_save[20:0], y_2_plus_save[41:21], beta_q_single, 1'b0);
    wire [41:0] y_2_plus_last = compress(y_2_plus_fold[20:0], y_2_plus_fold[41:21], y_plus_constant, 1'b0);
    wire [20:0] y_2_plus = y_2_plus_last[20:0] + y_2_plus_last[41:21];

    wire [20:0] x_2 = dir_1 ? {x_2_plus[18:0], 2'b00} : {x_2_minus[18:0], 2'b00};
    wire [20:0] y_2 = dir_1 ? {y_2_minus[18:0], 2'b00} : {y_2_plus[18:0], 2'b00};

    // stage outputs, stage k at [21k +: 21] and [2k +: 2]
    wire [167:0] x_pipe;
    wire [167:0] y_pipe;
    wire [15:0] directions;
    wire [7:0] fold_pipe;
    wire [7:0] zero_pipe;
    wire [255:0] sample_pipe;

    // stage 0 register
    // The zero flags reset high, so the reset bubble leaves the phasor unit as
    // u = 0, exactly like a stream of zero samples.
    reg [20:0] x_stage0;
    reg [20:0] y_stage0;
    reg [1:0] dir_stage0;
    reg fold_stage0;
    reg zero_stage0;
    reg [31:0] sample_stage0;

    always @(posedge clk) begin
        if (!rst_n) begin
            x_stage0 <= 21'd0;
            y_stage0 <= 21'd0;
            dir_stage0 <= 2'b00;
            fold_stage0 <= 1'b0;
            zero_stage0 <= 1'b1;
            sample_stage0 <= 32'd0;
        end else begin
            x_stage0 <= x_2;
            y_stage0 <= y_2;
            dir_stage0 <= {dir_1, dir_0};
            fold_stage0 <= sign_i;
            zero_stage0 <= q_zero & (in_i == 16'd0);
            sample_stage0 <= {in_i, in_q};
        end
    end

    assign x_pipe[20:0] = x_stage0;
    assign y_pipe[20:0] = y_stage0;
    assign directions[1:0] = dir_stage0;
    assign fold_pipe[0] = fold_stage0;
    assign zero_pipe[0] = zero_stage0;
    assign sample_pipe[31:0] = sample_stage0;

    // stages 1 to 7, micro-rotations a = 2k and b = 2k+1
    genvar k;
    generate
        for (k = 1; k < 8; k = k + 1) begin : vector_stage
            localparam SHIFT_A = 2 * k;
            localparam SHIFT_B = 2 * k + 1;

            wire signed [20:0] x_in = x_pipe[21*k-1 -: 21];
            wire signed [20:0] y_in = y_pipe[21*k-1 -: 21];

            // rotation a as x_a = x + x_term + x_carry and y_a = y + y_term + y_carry
            wire dir_a = ~y_in[20];
            wire signed [20:0] x_shift_a = x_in >>> SHIFT_A;
            wire signed [20:0] y_shift_a = y_in >>> SHIFT_A;
            wire signed [20:0] x_term = dir_a ? y_shift_a : ~y_shift_a;
            wire signed [20:0] y_term = dir_a ? ~x_shift_a : x_shift_a;
            wire x_carry = ~dir_a;
            wire y_carry = dir_a;

            wire [20:0] y_a = y_in + y_term + {20'd0, y_carry};
            wire dir_b = ~y_a[20];

            // x_a >>> b = (x >>> b) + (x_term >>> b) + carry out of the low b bits
            wire [SHIFT_B:0] x_low = {1'b0, x_in[SHIFT_B-1:0]} + {1'b0, x_term[SHIFT_B-1:0]} + {{SHIFT_B{1'b0}}, x_carry};
            wire [SHIFT_B:0] y_low = {1'b0, y_in[SHIFT_B-1:0]} + {1'b0, y_term[SHIFT_B-1:0]} + {{SHIFT_B{1'b0}}, y_carry};
            wire x_low_carry = x_low[SHIFT_B];
            wire y_low_carry = y_low[SHIFT_B];
            wire [20:0] x_shift_b = x_in >>> SHIFT_B;
            wire [20:0] y_shift_b = y_in >>> SHIFT_B;
            wire [20:0] x_term_shift_b = x_term >>> SHIFT_B;
            wire [20:0] y_term_shift_b = y_term >>> SHIFT_B;

            // both outcomes of rotation b, a negated sum as complements plus carries
            wire [41:0] x_plus_save = compress(x_in, x_term, y_shift_b, x_carry);
            wire [41:0] x_plus_last = compress(x_plus_save[20:0], x_plus_save[41:21], y_term_shift_b, y_low_carry);
            wire [20:0] x_plus = x_plus_last[20:0] + x_plus_last[41:21];

            wire [41:0] x_minus_save = compress(x_in, x_term, ~y_shift_b, x_carry);
            wire [41:0] x_minus_last = compress(x_minus_save[20:0], x_minus_save[41:21], ~y_term_shift_b, ~y_low_carry);
            wire [20:0] x_minus = x_minus_last[20:0] + x_minus_last[41:21] + 21'd1;

            wire [41:0] y_minus_save = compress(y_in, y_term, ~x_shift_b, y_carry);
            wire [41:0] y_minus_last = compress(y_minus_save[20:0], y_minus_save[41:21], ~x_term_shift_b, ~x_low_carry);
            wire [20:0] y_minus = y_minus_last[20:0] + y_minus_last[41:21] + 21'd1;

            wire [41:0] y_plus_save = compress(y_in, y_term, x_shift_b, y_carry);
            wire [41:0] y_plus_last = compress(y_plus_save[20:0], y_plus_save[41:21], x_term_shift_b, x_low_carry);
            wire [20:0] y_plus = y_plus_last[20:0] + y_plus_last[41:21];

            reg [20:0] x_out;
            reg [20:0] y_out;
            reg [1:0] dir_out;
            reg fold_out;
            reg zero_out;
            reg [31:0] sample_out;

            always @(posedge clk) begin
                if (!rst_n) begin
                    x_out <= 21'd0;
                    y_out <= 21'd0;
                    dir_out <= 2'b00;
                    fold_out <= 1'b0;
                    zero_out <= 1'b1;
                    sample_out <= 32'd0;
                end else begin
                    x_out <= dir_b ? x_plus : x_minus;
                    y_out <= dir_b ? y_minus : y_plus;
                    dir_out <= {dir_b, dir_a};
                    fold_out <= fold_pipe[k-1];
                    zero_out <= zero_pipe[k-1];
                    sample_out <= sample_pipe[32*k-1 -: 32];
                end
            end

            assign x_pipe[21*k +: 21] = x_out;
            assign y_pipe[21*k +: 21] = y_out;
            assign directions[2*k +: 2] = dir_out;
            assign fold_pipe[k] = fold_out;
            assign zero_pipe[k] = zero_out;
            assign sample_pipe[32*k +: 32] = sample_out;
        end
    endgenerate

    // magnitude scaling by round(2^16 / K) = 39797, bits 15 12 11 9 8 6 5 4 2 0
    wire [35:0] x_last = {15'd0, x_pipe[167:147]};
    wire [71:0] scale_level1a = compress36(x_last << 15, x_last << 12, x_last << 11);
    wire [71:0] scale_level1b = compress36(x_last << 9, x_last << 8, x_last << 6);
    wire [71:0] scale_level1c = compress36(x_last << 5, x_last << 4, x_last << 2);
    wire [71:0] scale_level2a = compress36(scale_level1a[35:0], scale_level1a[71:36], scale_level1b[35:0]);
    wire [71:0] scale_level2b = compress36(scale_level1b[71:36], scale_level1c[35:0], scale_level1c[71:36]);
    wire [71:0] scale_level3 = compress36(scale_level2a[35:0], scale_level2a[71:36], scale_level2b[35:0]);
    wire [71:0] scale_level4 = compress36(scale_level3[35:0], scale_level3[71:36], scale_level2b[71:36]);
    wire [71:0] scale_level5 = compress36(scale_level4[35:0], scale_level4[71:36], x_last);
    wire [35:0] x_scaled = scale_level5[35:0] + scale_level5[71:36];

    always @(posedge clk) begin
        if (!rst_n) begin
            magnitude <= 16'd0;
            sample_i <= 16'd0;
            sample_q <= 16'd0;
        end else begin
            magnitude <= x_scaled[34:19];
            sample_i <= sample_pipe[255:240];
            sample_q <= sample_pipe[239:224];
        end
    end

    // phasor from the recorded directions
    phasor u_phasor (
        .clk        (clk),
        .rst_n      (rst_n),
        .directions (directions),
        .fold       (fold_pipe[7]),
        .zero       (zero_pipe[7]),
        .phasor_i   (phasor_i),
        .phasor_q   (phasor_q)
    );

endmodule
