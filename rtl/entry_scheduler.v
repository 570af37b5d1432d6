// Entry scheduler of one MAC lane
//
// The issue register (stage A of the lane) walks the lane's active entries in bank order,
// one a cycle: the next active column of the row, col 26 (p) last, then the diagonal of the
// next active row. With no entry left in the slot the lane reports done, and at the buffer
// swap it jumps to the first active row of the new slot without a bubble.
module entry_scheduler #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        block_start,
    input  wire        swap,
    input  wire [25:0] cur_mask,
    input  wire [25:0] next_mask,
    output wire        done,
    output reg         issue,
    output reg  [4:0]  row,
    output reg  [4:0]  col,
    output reg  [1:0]  bank,
    output reg  [6:0]  addr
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

    // lowest set bit, with a found flag in bit 5
    function [5:0] lowest;
        input [26:0] bits;
        integer k;
        begin
            lowest = 6'd0;
            for (k = 26; k >= 0; k = k - 1) begin
                if (bits[k]) begin
                    lowest = {1'b1, k[4:0]};
                end
            end
        end
    endfunction

    localparam [25:0] ROWS = lane_rows(0);

    reg         placed;

    wire [26:0] later_cols = {1'b1, cur_mask} & ~((27'd2 << col) - 27'd1);
    wire [25:0] later_rows = ROWS & cur_mask & ~((26'd2 << row) - 26'd1);
    wire [5:0]  next_col = lowest(later_cols);
    wire [5:0]  next_row = lowest({1'b0, later_rows});
    wire [5:0]  first_row = lowest({1'b0, ROWS & next_mask});

    // candidate for the issue register
    wire        more = placed & (next_col[5] | next_row[5]);
    wire [4:0]  cand_row = ~more ? first_row[4:0] : (next_col[5] ? row : next_row[4:0]);
    wire [4:0]  cand_col = ~more ? first_row[4:0] : (next_col[5] ? next_col[4:0] : next_row[4:0]);
    wire        cand_valid = ~more ? first_row[5] : 1'b1;
    wire        load = ~more ? swap : 1'b1;
    wire [1:0]  cand_bank;
    wire [6:0]  cand_addr;

    entry_map #(
        .LANES (LANES)
    ) u_map (
        .row  (cand_row),
        .col  (cand_col),
        .bank (cand_bank),
        .addr (cand_addr)
    );

    assign done = ~more;

    always @(posedge clk) begin
        if (!rst_n) begin
            placed <= 1'b0;
            issue <= 1'b0;
            row <= 5'd0;
            col <= 5'd0;
            bank <= 2'd0;
            addr <= 7'd0;
        end else if (block_start) begin
            placed <= 1'b0;
            issue <= 1'b0;
        end else if (load) begin
            placed <= cand_valid;
            issue <= cand_valid;
            if (cand_valid) begin
                row <= cand_row;
                col <= cand_col;
                bank <= cand_bank;
                addr <= cand_addr;
            end
        end else begin
            issue <= 1'b0;
        end
    end

endmodule
