// Term builder: the 26 basis terms of each captured slot, one slot ahead of the lanes
//
// A serial CORDIC takes the magnitude and phasor of the slot's feedback, one micro-rotation
// a cycle, with the same function as the real-time path. One multiplier then forms the
// seven ramps and the two supply terms, a component a cycle, into the next buffer while the
// lanes work from the current one. Taps 1 and 2 of a slot are tap 0 of the two slots before,
// so a swap shifts the current buffer's taps and takes tap 0 and the supply terms from the
// next buffer. A build takes 40 cycles from the swap to ready.
module term_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         block_start,
    input  wire [111:0] threshold,
    input  wire         swap,
    output wire         next_ready,
    output wire         block_built,

    // capture read port
    output reg          cap_rd_en,
    output reg  [8:0]   cap_rd_addr,
    input  wire [63:0]  cap_rd_ref,
    input  wire [63:0]  cap_rd_fb,

    // current buffer, term i in bits [34i+33:34i] as {im, re}
    output wire [883:0] cur_terms,
    output wire [31:0]  cur_ref,
    output wire [25:0]  cur_mask,
    output wire [25:0]  next_mask
);

    localparam [3:0] ST_IDLE   = 4'd0;
    localparam [3:0] ST_READ   = 4'd1;
    localparam [3:0] ST_LATCH  = 4'd2;
    localparam [3:0] ST_FOLD   = 4'd3;
    localparam [3:0] ST_VECTOR = 4'd4;
    localparam [3:0] ST_SCALE  = 4'd5;
    localparam [3:0] ST_REGION = 4'd6;
    localparam [3:0] ST_TERMS  = 4'd7;
    localparam [3:0] ST_READY  = 4'd8;

    localparam signed [16:0] RECIP_GAIN = 17'sd39797;

    reg  [3:0]         state;
    reg  [10:0]        slot;
    reg  [4:0]         step;

    // slot in progress
    reg  signed [20:0] vec_x;
    reg  signed [20:0] vec_y;
    reg  signed [17:0] pha_x;
    reg  signed [17:0] pha_y;
    reg                fold;
    reg                zero;
    reg  [15:0]        magnitude;
    reg  signed [15:0] unit_re;
    reg  signed [15:0] unit_im;
    reg  [7:0]         envelope;
    reg  [2:0]         next_region;
    reg  [33:0]        next_linear;
    reg  [305:0]       next_products;
    reg  [31:0]        next_ref;

    // current buffer
    reg  [271:0]       cur_tap0;
    reg  [271:0]       cur_tap1;
    reg  [271:0]       cur_tap2;
    reg  [67:0]        cur_supply;
    reg  [31:0]        cur_ref_word;
    reg  [2:0]         cur_region0;
    reg  [2:0]         cur_region1;
    reg  [2:0]         cur_region2;

    // active terms of one tap in region j: the linear term and ramps 1 to j
    function [7:0] tap_mask;
        input [2:0] region;
        integer t;
        begin
            tap_mask[0] = 1'b1;
            for (t = 1; t < 8; t = t + 1) begin
                tap_mask[t] = (region >= t);
            end
        end
    endfunction

    function [15:0] threshold_at;
        input [111:0] thresholds;
        input [2:0]   index;
        begin
            case (index)
                3'd0:    threshold_at = thresholds[15:0];
                3'd1:    threshold_at = thresholds[31:16];
                3'd2:    threshold_at = thresholds[47:32];
                3'd3:    threshold_at = thresholds[63:48];
                3'd4:    threshold_at = thresholds[79:64];
                3'd5:    threshold_at = thresholds[95:80];
                default: threshold_at = thresholds[111:96];
            endcase
        end
    endfunction

    // captured slot, y16 = fb << 4
    wire [31:0]        fb_slot = slot[0] ? cap_rd_fb[63:32] : cap_rd_fb[31:0];
    wire [31:0]        ref_slot = slot[0] ? cap_rd_ref[63:32] : cap_rd_ref[31:0];
    wire [16:0]        fb_re = {fb_slot[11], fb_slot[11:0], 4'd0};
    wire [16:0]        fb_im = {fb_slot[23], fb_slot[23:12], 4'd0};

    // fold into the right half-plane, three guard bits
    wire signed [20:0] linear_re = {{4{next_linear[16]}}, next_linear[16:0]};
    wire signed [20:0] linear_im = {{4{next_linear[33]}}, next_linear[33:17]};
    wire               fold_next = next_linear[16];
    wire signed [20:0] fold_re = fold_next ? -linear_re : linear_re;
    wire signed [20:0] fold_im = fold_next ? -linear_im : linear_im;

    // micro-rotation, step i shifts by i
    wire               rotate_down = ~vec_y[20];
    wire signed [20:0] vec_x_shift = vec_x >>> step;
    wire signed [20:0] vec_y_shift = vec_y >>> step;
    wire signed [17:0] pha_x_shift = pha_x >>> step;
    wire signed [17:0] pha_y_shift = pha_y >>> step;

    // phasor scaling and zero rule
    wire signed [15:0] pha_x_quarter = pha_x[17:2];
    wire signed [15:0] pha_y_quarter = pha_y[17:2];
    wire signed [15:0] unit_re_next = zero ? 16'sd0 : (fold ? -pha_x_quarter : pha_x_quarter);
    wire signed [15:0] unit_im_next = zero ? 16'sd0 : (fold ? -pha_y_quarter : pha_y_quarter);

    // region against the snapshot thresholds
    wire [6:0] at_or_below;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_compare
            assign at_or_below[k] = (threshold[k * 16 +: 16] <= magnitude);
        end
    endgenerate

    wire [2:0] region_count = at_or_below[0] + at_or_below[1] + at_or_below[2] + at_or_below[3]
                            + at_or_below[4] + at_or_below[5] + at_or_below[6];

    // Steps 0 to 13 make ramps 1 to 7 (re, then im), 14 and 15 term 24, 16 and 17 term 25.
    wire [2:0]  ramp_index = step[3:1];
    wire        ramp_step = (step < 5'd14);
    wire        ramp_active = (ramp_index < next_region);
    wire [16:0] excess = {1'b0, magnitude} - {1'b0, threshold_at(threshold, ramp_index)};
    wire [9:0]  envelope10 = {envelope, 2'b00};
    wire signed [16:0] unit_term = step[0] ? {unit_im[15], unit_im} : {unit_re[15], unit_re};
    wire signed [16:0] linear_term = step[0] ? next_linear[33:17] : next_linear[16:0];

    // shared multiplier
    reg  signed [21:0] mul_a;
    reg  signed [16:0] mul_b;

    always @(*) begin
        if (state == ST_SCALE) begin
            mul_a = {1'b0, vec_x};
            mul_b = RECIP_GAIN;
        end else if (ramp_step) begin
            mul_a = ramp_active ? {5'd0, excess} : 22'sd0;
            mul_b = unit_term;
        end else begin
            mul_a = {12'd0, envelope10};
            mul_b = (step < 5'd16) ? unit_term : linear_term;
        end
    end

    wire signed [38:0] product = mul_a * mul_b;
    wire [16:0] term_value = ramp_step ? product[30:14] : ((step < 5'd16) ? product[25:9] : product[26:10]);

    // build sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            slot <= 11'd0;
            step <= 5'd0;
            cap_rd_en <= 1'b0;
            cap_rd_addr <= 9'd0;
        end else if (block_start) begin
            state <= ST_READ;
            slot <= 11'd0;
            cap_rd_en <= 1'b1;
            cap_rd_addr <= 9'd0;
        end else begin
            case (state)
                ST_READ: begin
                    cap_rd_en <= 1'b0;
                    state <= ST_LATCH;
                end

                ST_LATCH: begin
                    state <= ST_FOLD;
                end

                ST_FOLD: begin
                    step <= 5'd0;
                    state <= ST_VECTOR;
                end

                ST_VECTOR: begin
                    step <= step + 5'd1;
                    if (step == 5'd15) begin
                        state <= ST_SCALE;
                    end
                end

                ST_SCALE: begin
                    state <= ST_REGION;
                end

                ST_REGION: begin
                    step <= 5'd0;
                    state <= ST_TERMS;
                end

                ST_TERMS: begin
                    step <= step + 5'd1;
                    if (step == 5'd17) begin
                        state <= ST_READY;
                    end
                end

                ST_READY: begin
                    if (swap) begin
                        slot <= slot + 11'd1;
                        if (slot == 11'd1023) begin
                            state <= ST_IDLE;
                        end else begin
                            state <= ST_READ;
                            cap_rd_en <= 1'b1;
                            cap_rd_addr <= slot[9:1] + {8'd0, slot[0]};
                        end
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // datapath of the slot in progress
    always @(posedge clk) begin
        if (!rst_n) begin
            vec_x <= 21'sd0;
            vec_y <= 21'sd0;
            pha_x <= 18'sd0;
            pha_y <= 18'sd0;
            fold <= 1'b0;
            zero <= 1'b0;
            magnitude <= 16'd0;
            unit_re <= 16'sd0;
            unit_im <= 16'sd0;
            envelope <= 8'd0;
            next_region <= 3'd0;
            next_linear <= 34'd0;
            next_products <= 306'd0;
            next_ref <= 32'd0;
        end else begin
            case (state)
                ST_LATCH: begin
                    envelope <= fb_slot[31:24];
                    next_linear <= {fb_im, fb_re};
                    next_ref <= ref_slot;
                end

                ST_FOLD: begin
                    vec_x <= {fold_re[17:0], 3'd0};
                    vec_y <= {fold_im[17:0], 3'd0};
                    pha_x <= 18'sd39797;
                    pha_y <= 18'sd0;
                    fold <= fold_next;
                    zero <= (next_linear == 34'd0);
                end

                ST_VECTOR: begin
                    if (rotate_down) begin
                        vec_x <= vec_x + vec_y_shift;
                        vec_y <= vec_y - vec_x_shift;
                        pha_x <= pha_x - pha_y_shift;
                        pha_y <= pha_y + pha_x_shift;
                    end else begin
                        vec_x <= vec_x - vec_y_shift;
                        vec_y <= vec_y + vec_x_shift;
                        pha_x <= pha_x + pha_y_shift;
                        pha_y <= pha_y - pha_x_shift;
                    end
                end

                ST_SCALE: begin
                    magnitude <= product[34:19];
                    unit_re <= unit_re_next;
                    unit_im <= unit_im_next;
                end

                ST_REGION: begin
                    next_region <= region_count;
                end

                ST_TERMS: begin
                    next_products <= {term_value, next_products[305:17]};
                end

                default: begin
                end
            endcase
        end
    end

    // current buffer and tap history; slots before 0 are zero, with the region of r = 0
    wire [2:0] zero_region = (threshold[15:0] == 16'd0) ? 3'd1 : 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_tap0 <= 272'd0;
            cur_tap1 <= 272'd0;
            cur_tap2 <= 272'd0;
            cur_supply <= 68'd0;
            cur_ref_word <= 32'd0;
            cur_region0 <= 3'd0;
            cur_region1 <= 3'd0;
            cur_region2 <= 3'd0;
        end else if (block_start) begin
            cur_tap0 <= 272'd0;
            cur_tap1 <= 272'd0;
            cur_tap2 <= 272'd0;
            cur_supply <= 68'd0;
            cur_ref_word <= 32'd0;
            cur_region0 <= zero_region;
            cur_region1 <= zero_region;
            cur_region2 <= zero_region;
        end else if (swap) begin
            cur_tap2 <= cur_tap1;
            cur_tap1 <= cur_tap0;
            cur_tap0 <= {next_products[237:0], next_linear};
            cur_supply <= next_products[305:238];
            cur_ref_word <= next_ref;
            cur_region2 <= cur_region1;
            cur_region1 <= cur_region0;
            cur_region0 <= next_region;
        end
    end

    assign next_ready = (state == ST_READY);
    assign block_built = slot[10];
    assign cur_terms = {cur_supply, cur_tap2, cur_tap1, cur_tap0};
    assign cur_ref = cur_ref_word;
    assign cur_mask = {2'b11, tap_mask(cur_region2), tap_mask(cur_region1), tap_mask(cur_region0)};
    assign next_mask = {2'b11, tap_mask(cur_region1), tap_mask(cur_region0), tap_mask(next_region)};

endmodule
