// Serial rounded divider for one complex coefficient, real and imaginary in parallel
module solver_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [51:0] numerator_re,
    input  wire [51:0] numerator_im,
    input  wire [31:0] denominator,
    output reg         busy,
    output reg         done,
    output wire [13:0] quotient_re,
    output wire [13:0] quotient_im
);

    reg  [51:0] remainder_re;
    reg  [51:0] remainder_im;
    reg  [43:0] divisor;
    reg  [3:0]  step;
    reg         negative_re;
    reg         negative_im;
    reg  [12:0] magnitude_re;
    reg  [12:0] magnitude_im;

    // |n| + floor(d / 2) in one adder: the negation's +1 enters as a carry through bit 0
    wire [51:0] flipped_re = numerator_re ^ {52{numerator_re[51]}};
    wire [51:0] flipped_im = numerator_im ^ {52{numerator_im[51]}};
    wire [52:0] rounded_re_wide = {flipped_re, 1'b1} + {21'd0, denominator[31:1], numerator_re[51]};
    wire [52:0] rounded_im_wide = {flipped_im, 1'b1} + {21'd0, denominator[31:1], numerator_im[51]};
    wire [51:0] rounded_re = rounded_re_wide[52:1];
    wire [51:0] rounded_im = rounded_im_wide[52:1];

    // trial subtraction of the denominator << step
    wire [52:0] difference_re = {1'b0, remainder_re} - {9'd0, divisor};
    wire [52:0] difference_im = {1'b0, remainder_im} - {9'd0, divisor};
    wire        fits_re = ~difference_re[52];
    wire        fits_im = ~difference_im[52];

    // We keep the full remainder width and run only 13 steps. A quotient of 8192 or more
    // then sets every step's bit, which is exactly the clamp to 8191.
    always @(posedge clk) begin
        if (!rst_n) begin
            remainder_re <= 52'd0;
            remainder_im <= 52'd0;
            divisor <= 44'd0;
            step <= 4'd0;
            negative_re <= 1'b0;
            negative_im <= 1'b0;
            magnitude_re <= 13'd0;
            magnitude_im <= 13'd0;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            remainder_re <= rounded_re;
            remainder_im <= rounded_im;
            divisor <= {denominator, 12'd0};
            step <= 4'd12;
            negative_re <= numerator_re[51];
            negative_im <= numerator_im[51];
            magnitude_re <= 13'd0;
            magnitude_im <= 13'd0;
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            divisor <= {1'b0, divisor[43:1]};
            step <= step - 4'd1;
            magnitude_re <= {magnitude_re[11:0], fits_re};
            magnitude_im <= {magnitude_im[11:0], fits_im};
            if (fits_re) begin
                remainder_re <= difference_re[51:0];
            end
            if (fits_im) begin
                remainder_im <= difference_im[51:0];
            end
            if (step == 4'd0) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end else begin
            done <= 1'b0;
        end
    end

    // sign
    assign quotient_re = negative_re ? (~{1'b0, magnitude_re} + 14'd1) : {1'b0, magnitude_re};
    assign quotient_im = negative_im ? (~{1'b0, magnitude_im} + 14'd1) : {1'b0, magnitude_im};

endmodule
