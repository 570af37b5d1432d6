// MAC lane: one conjugate complex product a cycle, added into its bank entry
//
// Stage A is the scheduler's issue register: it reads the bank word and selects the two
// terms. Stage B multiplies and takes the bank word, stage C adds the product, shifted
// right by 11, to both 32-bit fields, and stage D drives the bank's write port. A word
// read at the end of A is written at the end of D, three cycles later.
module mac_lane #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    // stage A
    input  wire         a_issue,
    input  wire [4:0]   a_row,
    input  wire [4:0]   a_col,
    input  wire [1:0]   a_bank,
    input  wire [6:0]   a_addr,
    input  wire [883:0] terms,
    input  wire [31:0]  ref_sample,

    // banks
    input  wire [255:0] bank_rdata,
    output wire         busy,
    output reg          wr_valid,
    output reg  [1:0]   wr_bank,
    output reg  [6:0]   wr_addr,
    output reg  [63:0]  wr_data
);

    wire lane_clk;

    reg          b_valid;
    reg  [1:0]   b_bank;
    reg  [6:0]   b_addr;
    reg  [33:0]  b_row_term;
    reg  [33:0]  b_col_term;

    reg          c_valid;
    reg  [1:0]   c_bank;
    reg  [6:0]   c_addr;
    reg  [23:0]  c_product_re;
    reg  [23:0]  c_product_im;
    reg  [63:0]  c_word;

    // lane clock
    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gclk        (lane_clk)
    );

    // rows of this lane
    function [25:0] lane_rows;
        input integer unused;
        integer r;
        integer owner;
        begin
            lane_rows = 26'd0;
            for (r = 0; r < 26; r = r + 1) begin
                if (LANES == 3) begin
                    case (r % 6)
                        0, 5:    owner = 0;
                        1, 4:    owner = 1;
                        default: owner = 2;
                    endcase
                end else if (LANES == 2) begin
                    case (r % 4)
                        1, 2:    owner = 1;
                        default: owner = 0;
                    endcase
                end else begin
                    owner = 0;
                end
                if (owner == LANE) begin
                    lane_rows[r] = 1'b1;
                end
            end
        end
    endfunction

    localparam [25:0] ROWS = lane_rows(0);

    // Operand select. The row term comes only from the lane's own rows, so that mux is
    // narrower than the column mux, where col 26 takes the reference sample.
    reg  [33:0]  row_term;
    integer      r;

    always @(*) begin
        row_term = 34'd0;
        for (r = 0; r < 26; r = r + 1) begin
            if (ROWS[r] && (a_row == r)) begin
                row_term = terms[r * 34 +: 34];
            end
        end
    end

    wire [33:0]  ref_term = {ref_sample[31], ref_sample[31:16], ref_sample[15], ref_sample[15:0]};
    wire [917:0] col_terms = {ref_term, terms};
    wire [33:0]  col_term = col_terms[a_col * 34 +: 34];

    // conj(a) b with three products: re = br (ar - ai) + ai (br + bi), im = br (ar - ai) + ar (bi - br)
    wire signed [16:0] a_re = b_row_term[16:0];
    wire signed [16:0] a_im = b_row_term[33:17];
    wire signed [16:0] b_re = b_col_term[16:0];
    wire signed [16:0] b_im = b_col_term[33:17];
    wire signed [17:0] a_diff = a_re - a_im;
    wire signed [17:0] b_diff = b_im - b_re;
    wire signed [17:0] b_sum = b_re + b_im;
    wire signed [34:0] common = b_re * a_diff;
    wire signed [34:0] re_part = a_im * b_sum;
    wire signed [34:0] im_part = a_re * b_diff;
    wire signed [35:0] dot_re = common + re_part;
    wire signed [35:0] dot_im = common + im_part;

    // bank word of stage B, from the banks this lane owns
    wire [63:0] bank_word;

    generate
        if (LANES == 3) begin : g_one_bank
            assign bank_word = bank_rdata[LANE * 64 +: 64];
        end else if (LANES == 2) begin : g_two_banks
            assign bank_word = b_bank[0] ? bank_rdata[(2 * LANE + 1) * 64 +: 64] : bank_rdata[2 * LANE * 64 +: 64];
        end else begin : g_three_banks
            assign bank_word = bank_rdata[b_bank * 64 +: 64];
        end
    endgenerate

    // accumulate
    wire [31:0] sum_re = c_word[31:0] + {{8{c_product_re[23]}}, c_product_re};
    wire [31:0] sum_im = c_word[63:32] + {{8{c_product_im[23]}}, c_product_im};

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_bank <= 2'd0;
            b_addr <= 7'd0;
            b_row_term <= 34'd0;
            b_col_term <= 34'd0;
            c_valid <= 1'b0;
            c_bank <= 2'd0;
            c_addr <= 7'd0;
            c_product_re <= 24'd0;
            c_product_im <= 24'd0;
            c_word <= 64'd0;
            wr_valid <= 1'b0;
            wr_bank <= 2'd0;
            wr_addr <= 7'd0;
            wr_data <= 64'd0;
        end else begin
            b_valid <= a_issue;
            if (a_issue) begin
                b_bank <= a_bank;
                b_addr <= a_addr;
                b_row_term <= row_term;
                b_col_term <= col_term;
            end

            c_valid <= b_valid;
            if (b_valid) begin
                c_bank <= b_bank;
                c_addr <= b_addr;
                c_product_re <= dot_re[34:11];
                c_product_im <= dot_im[34:11];
                c_word <= bank_word;
            end

            wr_valid <= c_valid;
            if (c_valid) begin
                wr_bank <= c_bank;
                wr_addr <= c_addr;
                wr_data <= {sum_im, sum_re};
            end
        end
    end

    assign busy = b_valid | c_valid | wr_valid;

endmodule
