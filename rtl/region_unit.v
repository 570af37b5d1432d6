// Regions of the three taps against the active thresholds, recomputed every cycle.
// Taps 1 and 2 keep the magnitudes of the two previous samples, so all three
// regions of one output sample come from the same threshold set. A region is
// the count of thresholds at or below the magnitude.
module region_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  magnitude,
    input  wire [111:0] thresholds,
    output reg  [2:0]   region0,
    output reg  [2:0]   region1,
    output reg  [2:0]   region2
);

    // tap history
    reg [15:0] magnitude_tap1;
    reg [15:0] magnitude_tap2;

    always @(posedge clk) begin
        if (!rst_n) begin
            magnitude_tap1 <= 16'd0;
            magnitude_tap2 <= 16'd0;
        end else begin
            magnitude_tap1 <= magnitude;
            magnitude_tap2 <= magnitude_tap1;
        end
    end

    // threshold compares
    wire [6:0] above0;
    wire [6:0] above1;
    wire [6:0] above2;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : compare
            wire [15:0] threshold = thresholds[16*k +: 16];

            assign above0[k] = (magnitude >= threshold);
            assign above1[k] = (magnitude_tap1 >= threshold);
            assign above2[k] = (magnitude_tap2 >= threshold);
        end
    endgenerate

    // threshold counts
    function [2:0] count_ones;
        input [6:0] bits;
        begin
            count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]}
                       + {2'b00, bits[4]} + {2'b00, bits[5]} + {2'b00, bits[6]};
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            region0 <= 3'd0;
            region1 <= 3'd0;
            region2 <= 3'd0;
        end else begin
            region0 <= count_ones(above0);
            region1 <= count_ones(above1);
            region2 <= count_ones(above2);
        end
    end

endmodule
