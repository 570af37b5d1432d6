// Bank and word of one correlation entry (row, col), col 26 standing for p
module entry_map #(
    parameter LANES = 2
) (
    input  wire [4:0] row,
    input  wire [4:0] col,
    output wire [1:0] bank,
    output wire [6:0] addr
);

    // row ownership
    function [1:0] lane_of;
        input integer index;
        begin
            if (LANES == 3) begin
                case (index % 6)
                    0, 5:    lane_of = 0;
                    1, 4:    lane_of = 1;
                    default: lane_of = 2;
                endcase
            end else if (LANES == 2) begin
                case (index % 4)
                    1, 2:    lane_of = 1;
                    default: lane_of = 0;
                endcase
            end else begin
                lane_of = 0;
            end
        end
    endfunction

    // entries of the lane's earlier rows, 27 - r for row r
    function [8:0] row_base;
        input integer index;
        integer r;
        begin
            row_base = 0;
            for (r = 0; r < index; r = r + 1) begin
                if (lane_of(r) == lane_of(index)) begin
                    row_base = row_base + 9'd27 - r[8:0];
                end
            end
        end
    endfunction

    wire [287:0] base_table;
    wire [63:0]  lane_table;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_row
            if (g < 26) begin : g_used
                assign base_table[g * 9 +: 9] = row_base(g);
                assign lane_table[g * 2 +: 2] = lane_of(g);
            end else begin : g_unused
                assign base_table[g * 9 +: 9] = 9'd0;
                assign lane_table[g * 2 +: 2] = 2'd0;
            end
        end
    endgenerate

    // entry number within the lane
    wire [8:0] base = base_table[row * 9 +: 9];
    wire [8:0] entry = base + {4'd0, col} - {4'd0, row};

    wire [1:0] lane = lane_table[row * 2 +: 2];

    generate
        if (LANES == 3) begin : g_three
            assign bank = lane;
        end else if (LANES == 2) begin : g_two
            assign bank = {lane[0], entry[7]};
        end else begin : g_one
            assign bank = entry[8:7];
        end
    endgenerate

    assign addr = entry[6:0];

endmodule
