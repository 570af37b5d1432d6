// Coefficient solver: Gauss-Seidel sweeps with diagonal load, table build and table load
//
// After reset we write the identity into both buffers of the coefficient RAM. A solve
// copies its starting set into the working buffer and then runs each row as 28 operations
// through one complex multiply-accumulate pipeline, fed by the bank read port and the RAM,
// one operation every two cycles. A serial divider finishes row i while row i+1
// accumulates. At the end the working buffer becomes current, we write the shadow table
// from it and hold the load request until the region table acknowledges.
module solver (
    input  wire         clk_qtr,
    input  wire         qtr_rst_n,
    input  wire         scan_en,

    // solve handshake and snapshot
    input  wire         solve_req,
    input  wire [111:0] snap_threshold,
    input  wire [23:0]  snap_lambda,
    input  wire [3:0]   snap_sweeps,
    output reg          solve_ack,
    output reg          solver_ready,
    output reg          identity_start,

    // bank read port
    output reg          sol_bank_req,
    output reg  [4:0]   sol_row,
    output reg  [4:0]   sol_col,
    input  wire [63:0]  sol_bank_data,

    // coefficient readback
    input  wire         coef_rd_req,
    input  wire [4:0]   coef_rd_index,
    output reg          coef_rd_ack,
    output reg  [27:0]  coef_rd_data,

    // coefficient RAM
    output reg          coef_ce,
    output reg          coef_we,
    output reg  [5:0]   coef_addr,
    output reg  [27:0]  coef_wdata,
    input  wire [27:0]  coef_rdata,

    // shadow table
    output reg          tbl_wr_en,
    output reg  [5:0]   tbl_wr_addr,
    output reg  [35:0]  tbl_wr_data,
    output reg          tbl_load_req,
    input  wire         tbl_load_ack
);

    localparam [3:0] ST_FILL        = 4'd0;
    localparam [3:0] ST_IDLE        = 4'd1;
    localparam [3:0] ST_COPY        = 4'd2;
    localparam [3:0] ST_SWEEP       = 4'd3;
    localparam [3:0] ST_SWEEP_DRAIN = 4'd4;
    localparam [3:0] ST_FLIP        = 4'd5;
    localparam [3:0] ST_THRESHOLD   = 4'd6;
    localparam [3:0] ST_BUILD       = 4'd7;
    localparam [3:0] ST_BUILD_DRAIN = 4'd8;
    localparam [3:0] ST_LOAD        = 4'd9;
    localparam [3:0] ST_LOAD_END    = 4'd10;
    localparam [3:0] ST_DONE        = 4'd11;

    // operation fields
    localparam OP_VALID       = 0;
    localparam OP_DIAG        = 1;
    localparam OP_ACC         = 2;
    localparam OP_SUB         = 3;
    localparam OP_CONJ        = 4;
    localparam OP_FIRST       = 5;
    localparam OP_LAST        = 6;
    localparam OP_ENTRY       = 7;
    localparam OP_SUPPLY      = 8;
    localparam OP_A_BANK      = 9;
    localparam OP_A_LAMBDA    = 10;
    localparam OP_A_THRESHOLD = 11;
    localparam OP_B_CONST     = 12;
    localparam OP_B_ONE       = 13;
    localparam OP_INDEX       = 14;
    localparam OP_WIDTH       = 19;

    localparam [27:0] COEF_IDENTITY = {14'd4096, 14'd0};

    wire        gclk;

    reg  [3:0]  state;
    reg  [6:0]  count;
    reg         slot;
    reg  [4:0]  row;
    reg  [4:0]  op_count;
    reg  [4:0]  column;
    reg  [3:0]  sweep_count;
    reg         cur_buf;
    reg         coef_valid;
    reg  [111:0] stored_threshold;
    reg         load_ack_sync;

    reg  [OP_WIDTH-1:0] op_d0;
    reg  [OP_WIDTH-1:0] op_d1;
    reg  [OP_WIDTH-1:0] op_d2;
    reg  [OP_WIDTH-1:0] op_d3;
    reg  [OP_WIDTH-1:0] op_d4;
    reg  [OP_WIDTH-1:0] op_d5;
    reg  [OP_WIDTH-1:0] op_d6;

    reg  [4:0]  bank_row;
    reg  [4:0]  bank_col;
    reg  signed [31:0] operand_a_re;
    reg  signed [31:0] operand_a_im;
    reg  signed [13:0] operand_b_1;
    reg  signed [13:0] operand_b_2;
    reg  signed [45:0] product_1;
    reg  signed [45:0] product_2;
    reg  signed [46:0] partial;
    reg  signed [51:0] acc_re;
    reg  signed [51:0] acc_im;
    reg  [31:0] diag_load;
    reg  [17:0] slope_re;
    reg  [17:0] slope_im;

    reg         writeback_pending;
    reg  [4:0]  writeback_row;
    reg  [27:0] writeback_data;
    reg  [4:0]  divider_row;

    reg         readback_issued;
    reg         readback_wait;

    wire        work_buf = ~cur_buf;

    // clock gate
    wire gate_enable = ~qtr_rst_n
                     | (state != ST_IDLE)
                     | solve_req
                     | coef_rd_req
                     | coef_rd_ack
                     | readback_issued
                     | readback_wait
                     | coef_ce;

    clock_gate u_clock_gate (
        .clk(clk_qtr),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    // start decision
    wire use_identity = ~coef_valid | (stored_threshold != snap_threshold);

    // sweep position
    wire row_last_op = (op_count == 5'd27);
    wire row_last = (row == 5'd25);
    wire sweep_last = ((sweep_count + 4'd1) == snap_sweeps);
    wire column_below = (column < row);
    wire [4:0] row_next = row_last ? 5'd0 : row + 5'd1;
    wire [4:0] column_next = (column == 5'd25) ? 5'd0 : column + 5'd1;

    // copy position
    wire [4:0] copy_word = count[6:2];
    wire [1:0] copy_phase = count[1:0];

    // Each row takes p, its diagonal and the load term first and the column solved just
    // before it last, so the division of row i can overlap the products of row i+1.
    reg  [OP_WIDTH-1:0] sweep_op;
    reg  [4:0]  sweep_row;
    reg  [4:0]  sweep_col;
    reg         sweep_ram_read;
    reg  [5:0]  sweep_ram_addr;

    always @* begin
        sweep_op = {OP_WIDTH{1'b0}};
        sweep_op[OP_VALID] = 1'b1;
        sweep_op[OP_INDEX +: 5] = row;
        sweep_row = row;
        sweep_col = row;
        sweep_ram_read = 1'b0;
        sweep_ram_addr = {work_buf, column};
        if (op_count == 5'd0) begin
            sweep_op[OP_ACC] = 1'b1;
            sweep_op[OP_FIRST] = 1'b1;
            sweep_op[OP_A_BANK] = 1'b1;
            sweep_op[OP_B_CONST] = 1'b1;
            sweep_op[OP_B_ONE] = 1'b1;
            sweep_col = 5'd26;
        end else if (op_count == 5'd1) begin
            sweep_op[OP_DIAG] = 1'b1;
            sweep_op[OP_A_BANK] = 1'b1;
        end else if (op_count == 5'd2) begin
            sweep_op[OP_ACC] = 1'b1;
            sweep_op[OP_A_LAMBDA] = 1'b1;
            sweep_op[OP_B_CONST] = identity_start;
            sweep_op[OP_B_ONE] = (row == 5'd0);
            sweep_ram_read = ~identity_start;
            sweep_ram_addr = {cur_buf, row};
        end else begin
            sweep_op[OP_ACC] = 1'b1;
            sweep_op[OP_SUB] = 1'b1;
            sweep_op[OP_CONJ] = column_below;
            sweep_op[OP_LAST] = row_last_op;
            sweep_op[OP_A_BANK] = 1'b1;
            sweep_ram_read = 1'b1;
            sweep_row = column_below ? column : row;
            sweep_col = column_below ? row : column;
        end
    end

    // table build operation
    reg  [OP_WIDTH-1:0] build_op;

    always @* begin
        build_op = {OP_WIDTH{1'b0}};
        build_op[OP_VALID] = 1'b1;
        build_op[OP_INDEX +: 5] = count[4:0];
        if (count[4:3] == 2'd3) begin
            build_op[OP_SUPPLY] = 1'b1;
            build_op[OP_FIRST] = 1'b1;
        end else begin
            build_op[OP_ENTRY] = 1'b1;
            build_op[OP_ACC] = 1'b1;
            build_op[OP_A_THRESHOLD] = 1'b1;
            build_op[OP_FIRST] = (count[2:0] == 3'd0);
        end
    end

    wire sweep_issue = (state == ST_SWEEP) & ~slot;
    wire build_issue = (state == ST_BUILD) & ~slot;

    // sequencer RAM access
    reg         seq_ram_access;
    reg         seq_ram_write;
    reg  [5:0]  seq_ram_addr;
    reg  [27:0] seq_ram_wdata;

    always @* begin
        seq_ram_access = 1'b0;
        seq_ram_write = 1'b0;
        seq_ram_addr = {cur_buf, copy_word};
        seq_ram_wdata = 28'd0;
        case (state)
            ST_FILL: begin
                seq_ram_access = 1'b1;
                seq_ram_write = 1'b1;
                seq_ram_addr = count[5:0];
                seq_ram_wdata = (count[4:0] == 5'd0) ? COEF_IDENTITY : 28'd0;
            end
            ST_COPY: begin
                if (copy_phase == 2'd0) begin
                    seq_ram_access = ~identity_start;
                end
                if (copy_phase == 2'd2) begin
                    seq_ram_access = 1'b1;
                    seq_ram_write = 1'b1;
                    seq_ram_addr = {work_buf, copy_word};
                    if (identity_start) begin
                        seq_ram_wdata = (copy_word == 5'd0) ? COEF_IDENTITY : 28'd0;
                    end else begin
                        seq_ram_wdata = coef_rdata;
                    end
                end
            end
            ST_SWEEP: begin
                seq_ram_access = sweep_issue & sweep_ram_read;
                seq_ram_addr = sweep_ram_addr;
            end
            ST_BUILD: begin
                seq_ram_access = build_issue;
                seq_ram_addr = {cur_buf, count[4:0]};
            end
            default: begin
                seq_ram_access = 1'b0;
            end
        endcase
    end

    // RAM priority: sequencer, then write-back, then readback
    wire readback_request = coef_rd_req & solver_ready & ~coef_rd_ack & ~readback_issued & ~readback_wait;
    wire writeback_issue = writeback_pending & ~seq_ram_access;
    wire readback_issue = readback_request & ~seq_ram_access & ~writeback_pending;

    // pipeline state
    wire pipe_busy = op_d0[OP_VALID] | op_d1[OP_VALID] | op_d2[OP_VALID] | op_d3[OP_VALID]
                   | op_d4[OP_VALID] | op_d5[OP_VALID] | op_d6[OP_VALID];

    wire divider_start = op_d6[OP_VALID] & op_d6[OP_LAST];
    wire divider_busy;
    wire divider_done;
    wire [13:0] quotient_re;
    wire [13:0] quotient_im;

    wire sweeps_drained = ~pipe_busy & ~divider_busy & ~divider_done & ~writeback_pending;

    // control
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            state <= ST_FILL;
            count <= 7'd0;
            slot <= 1'b0;
            row <= 5'd0;
            op_count <= 5'd0;
            column <= 5'd0;
            sweep_count <= 4'd0;
            cur_buf <= 1'b0;
            coef_valid <= 1'b0;
            stored_threshold <= 112'd0;
            solver_ready <= 1'b0;
            identity_start <= 1'b0;
            solve_ack <= 1'b0;
            sol_bank_req <= 1'b0;
            tbl_load_req <= 1'b0;
            load_ack_sync <= 1'b0;
        end else begin
            load_ack_sync <= tbl_load_ack;
            slot <= ~slot;
            case (state)
                ST_FILL: begin
                    count <= count + 7'd1;
                    if (count == 7'd63) begin
                        solver_ready <= 1'b1;
                        state <= ST_IDLE;
                    end
                end

                ST_IDLE: begin
                    if (solve_req) begin
                        identity_start <= use_identity;
                        sol_bank_req <= 1'b1;
                        count <= 7'd0;
                        state <= ST_COPY;
                    end
                end

                ST_COPY: begin
                    count <= count + 7'd1;
                    if (count == 7'd103) begin
                        slot <= 1'b0;
                        row <= 5'd0;
                        op_count <= 5'd0;
                        sweep_count <= 4'd0;
                        if (snap_sweeps == 4'd0) begin
                            state <= ST_FLIP;
                        end else begin
                            state <= ST_SWEEP;
                        end
                    end
                end

                ST_SWEEP: begin
                    if (sweep_issue) begin
                        op_count <= op_count + 5'd1;
                        if (op_count == 5'd2) begin
                            column <= row_next;
                        end else begin
                            column <= column_next;
                        end
                        if (row_last_op) begin
                            op_count <= 5'd0;
                            row <= row_next;
                            if (row_last) begin
                                sweep_count <= sweep_count + 4'd1;
                                if (sweep_last) begin
                                    state <= ST_SWEEP_DRAIN;
                                end
                            end
                        end
                    end
                end

                ST_SWEEP_DRAIN: begin
                    if (sweeps_drained) begin
                        state <= ST_FLIP;
                    end
                end

                ST_FLIP: begin
                    cur_buf <= ~cur_buf;
                    stored_threshold <= snap_threshold;
                    coef_valid <= 1'b1;
                    sol_bank_req <= 1'b0;
                    count <= 7'd0;
                    state <= ST_THRESHOLD;
                end

                ST_THRESHOLD: begin
                    count <= count + 7'd1;
                    if (count == 7'd6) begin
                        count <= 7'd0;
                        slot <= 1'b0;
                        state <= ST_BUILD;
                    end
                end

                ST_BUILD: begin
                    if (build_issue) begin
                        count <= count + 7'd1;
                        if (count == 7'd25) begin
                            state <= ST_BUILD_DRAIN;
                        end
                    end
                end

                ST_BUILD_DRAIN: begin
                    if (~pipe_busy) begin
                        tbl_load_req <= 1'b1;
                        state <= ST_LOAD;
                    end
                end

                ST_LOAD: begin
                    if (load_ack_sync) begin
                        tbl_load_req <= 1'b0;
                        state <= ST_LOAD_END;
                    end
                end

                ST_LOAD_END: begin
                    if (~load_ack_sync) begin
                        solve_ack <= 1'b1;
                        state <= ST_DONE;
                    end
                end

                ST_DONE: begin
                    if (~solve_req) begin
                        solve_ack <= 1'b0;
                        state <= ST_IDLE;
                    end
                end

                default: begin
                    state <= ST_FILL;
                    count <= 7'd0;
                    solver_ready <= 1'b0;
                end
            endcase
        end
    end

    // issue and pipeline: the bank address goes out one cycle after the RAM address, so
    // both reads land on the same edge
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            op_d0 <= {OP_WIDTH{1'b0}};
            op_d1 <= {OP_WIDTH{1'b0}};
            op_d2 <= {OP_WIDTH{1'b0}};
            op_d3 <= {OP_WIDTH{1'b0}};
            op_d4 <= {OP_WIDTH{1'b0}};
            op_d5 <= {OP_WIDTH{1'b0}};
            op_d6 <= {OP_WIDTH{1'b0}};
            bank_row <= 5'd0;
            bank_col <= 5'd0;
            sol_row <= 5'd0;
            sol_col <= 5'd0;
        end else begin
            if (sweep_issue) begin
                op_d0 <= sweep_op;
                bank_row <= sweep_row;
                bank_col <= sweep_col;
            end else if (build_issue) begin
                op_d0 <= build_op;
            end else begin
                op_d0 <= {OP_WIDTH{1'b0}};
            end
            if (op_d0[OP_VALID] & op_d0[OP_A_BANK]) begin
                sol_row <= bank_row;
                sol_col <= bank_col;
            end
            op_d1 <= op_d0;
            op_d2 <= op_d1;
            op_d3 <= op_d2;
            op_d4 <= op_d3;
            op_d5 <= op_d4;
            op_d6 <= op_d5;
        end
    end

    // RAM port
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            coef_ce <= 1'b0;
            coef_we <= 1'b0;
            coef_addr <= 6'd0;
            coef_wdata <= 28'd0;
        end else if (seq_ram_access) begin
            coef_ce <= 1'b1;
            coef_we <= seq_ram_write;
            coef_addr <= seq_ram_addr;
            coef_wdata <= seq_ram_wdata;
        end else if (writeback_pending) begin
            coef_ce <= 1'b1;
            coef_we <= 1'b1;
            coef_addr <= {work_buf, writeback_row};
            coef_wdata <= writeback_data;
        end else if (readback_issue) begin
            coef_ce <= 1'b1;
            coef_we <= 1'b0;
            coef_addr <= {cur_buf, coef_rd_index};
        end else begin
            coef_ce <= 1'b0;
            coef_we <= 1'b0;
        end
    end

    // readback
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            readback_issued <= 1'b0;
            readback_wait <= 1'b0;
            coef_rd_ack <= 1'b0;
            coef_rd_data <= 28'd0;
        end else begin
            readback_issued <= readback_issue;
            readback_wait <= readback_issued;
            if (readback_wait) begin
                coef_rd_data <= coef_rdata;
                coef_rd_ack <= 1'b1;
            end else if (~coef_rd_req) begin
                coef_rd_ack <= 1'b0;
            end
        end
    end

    // operand stage
    reg  [15:0] threshold_select;

    always @* begin
        case (op_d1[OP_INDEX +: 3])
            3'd1: threshold_select = stored_threshold[15:0];
            3'd2: threshold_select = stored_threshold[31:16];
            3'd3: threshold_select = stored_threshold[47:32];
            3'd4: threshold_select = stored_threshold[63:48];
            3'd5: threshold_select = stored_threshold[79:64];
            3'd6: threshold_select = stored_threshold[95:80];
            3'd7: threshold_select = stored_threshold[111:96];
            default: threshold_select = 16'd0;
        endcase
    end

    // The b operands hold (re, im) in the first product cycle and swap to (im, re) for
    // the second, which keeps a multiplexer out of the multiplier path. A diagonal entry
    // has a zero imaginary part, so its operand takes lambda for D = R_ii.re + lambda.
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            operand_a_re <= 32'sd0;
            operand_a_im <= 32'sd0;
            operand_b_1 <= 14'sd0;
            operand_b_2 <= 14'sd0;
        end else if (op_d1[OP_VALID]) begin
            if (op_d1[OP_A_LAMBDA]) begin
                operand_a_re <= {8'd0, snap_lambda};
                operand_a_im <= 32'sd0;
            end else if (op_d1[OP_A_THRESHOLD]) begin
                operand_a_re <= {16'd0, threshold_select};
                operand_a_im <= 32'sd0;
            end else if (op_d1[OP_DIAG]) begin
                operand_a_re <= sol_bank_data[31:0];
                operand_a_im <= {8'd0, snap_lambda};
            end else begin
                operand_a_re <= sol_bank_data[31:0];
                operand_a_im <= sol_bank_data[63:32];
            end
            if (op_d1[OP_B_CONST]) begin
                operand_b_1 <= op_d1[OP_B_ONE] ? 14'sd4096 : 14'sd0;
                operand_b_2 <= 14'sd0;
            end else begin
                operand_b_1 <= coef_rdata[27:14];
                operand_b_2 <= coef_rdata[13:0];
            end
        end else if (op_d2[OP_VALID]) begin
            operand_b_1 <= operand_b_2;
            operand_b_2 <= operand_b_1;
        end
    end

    // products: a.re b.re and a.im b.im first, then a.re b.im and a.im b.re
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            product_1 <= 46'sd0;
            product_2 <= 46'sd0;
        end else begin
            product_1 <= operand_a_re * operand_b_1;
            product_2 <= operand_a_im * operand_b_2;
        end
    end

    // partial sum: the real part is p1 - p2 and the imaginary part p1 + p2, swapped by a conjugate
    wire partial_real_phase = op_d3[OP_VALID];
    wire partial_minus = partial_real_phase ^ (partial_real_phase ? op_d3[OP_CONJ] : op_d4[OP_CONJ]);

    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            partial <= 47'sd0;
        end else if (partial_minus) begin
            partial <= product_1 - product_2;
        end else begin
            partial <= product_1 + product_2;
        end
    end

    // accumulate
    wire acc_real_phase = op_d4[OP_VALID];
    wire acc_imag_phase = op_d5[OP_VALID];
    wire [OP_WIDTH-1:0] acc_op = acc_real_phase ? op_d4 : op_d5;
    wire signed [51:0] acc_base = acc_op[OP_FIRST] ? 52'sd0 : (acc_real_phase ? acc_re : acc_im);
    wire signed [51:0] partial_wide = {{5{partial[46]}}, partial};
    wire signed [51:0] acc_next = acc_op[OP_SUB] ? (acc_base - partial_wide) : (acc_base + partial_wide);

    // in the second product cycle operand_b_2 holds the real part
    wire [17:0] slope_add_re = {{4{operand_b_2[13]}}, operand_b_2};
    wire [17:0] slope_add_im = {{4{operand_b_1[13]}}, operand_b_1};

    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            acc_re <= 52'sd0;
            acc_im <= 52'sd0;
            diag_load <= 32'd0;
            slope_re <= 18'd0;
            slope_im <= 18'd0;
        end else begin
            if (acc_real_phase & op_d4[OP_ACC]) begin
                acc_re <= acc_next;
            end
            if (acc_imag_phase & op_d5[OP_ACC]) begin
                acc_im <= acc_next;
            end
            if (op_d3[OP_VALID] & op_d3[OP_DIAG]) begin
                diag_load <= operand_a_re + operand_a_im;
            end
            if (op_d3[OP_VALID] & (op_d3[OP_ENTRY] | op_d3[OP_SUPPLY])) begin
                slope_re <= (op_d3[OP_FIRST] ? 18'd0 : slope_re) + slope_add_re;
                slope_im <= (op_d3[OP_FIRST] ? 18'd0 : slope_im) + slope_add_im;
            end
        end
    end

    // divider and write-back
    solver_divider u_divider (
        .clk(gclk),
        .rst_n(qtr_rst_n),
        .start(divider_start),
        .numerator_re(acc_re),
        .numerator_im(acc_im),
        .denominator(diag_load),
        .busy(divider_busy),
        .done(divider_done),
        .quotient_re(quotient_re),
        .quotient_im(quotient_im)
    );

    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            divider_row <= 5'd0;
            writeback_pending <= 1'b0;
            writeback_row <= 5'd0;
            writeback_data <= 28'd0;
        end else begin
            if (divider_start) begin
                divider_row <= op_d6[OP_INDEX +: 5];
            end
            if (writeback_issue) begin
                writeback_pending <= 1'b0;
            end
            if (divider_done) begin
                writeback_pending <= 1'b1;
                writeback_row <= divider_row;
                writeback_data <= {quotient_re, quotient_im};
            end
        end
    end

    // Intercept a = sat_18((2048 - A) >>> 12). |A| is at most 7 x 8191 x 65535 < 2^32, so
    // 33 bits of the accumulator hold 2048 - A exactly.
    wire [32:0] intercept_re_full = 33'd2048 - acc_re[32:0];
    wire [32:0] intercept_im_full = 33'd2048 - acc_im[32:0];
    wire [20:0] intercept_re_shift = intercept_re_full[32:12];
    wire [20:0] intercept_im_shift = intercept_im_full[32:12];
    wire intercept_re_fits = (intercept_re_shift[20:17] == {4{intercept_re_shift[17]}});
    wire intercept_im_fits = (intercept_im_shift[20:17] == {4{intercept_im_shift[17]}});
    wire [17:0] intercept_re_limit = {intercept_re_shift[20], {17{~intercept_re_shift[20]}}};
    wire [17:0] intercept_im_limit = {intercept_im_shift[20], {17{~intercept_im_shift[20]}}};
    wire [17:0] intercept_re = intercept_re_fits ? intercept_re_shift[17:0] : intercept_re_limit;
    wire [17:0] intercept_im = intercept_im_fits ? intercept_im_shift[17:0] : intercept_im_limit;

    // shadow addresses: a_mj at 8 + 2(8m + j), b_mj next, c24 and c25 at 56 and 57
    wire [5:0] slope_addr = {op_d5[OP_INDEX +: 5], 1'b1} + 6'd8;
    wire [5:0] intercept_addr = {op_d6[OP_INDEX +: 5], 1'b0} + 6'd8;
    wire [5:0] supply_addr = {5'b11100, op_d5[OP_INDEX]};

    reg  [15:0] threshold_write;

    always @* begin
        case (count[2:0])
            3'd0: threshold_write = stored_threshold[15:0];
            3'd1: threshold_write = stored_threshold[31:16];
            3'd2: threshold_write = stored_threshold[47:32];
            3'd3: threshold_write = stored_threshold[63:48];
            3'd4: threshold_write = stored_threshold[79:64];
            3'd5: threshold_write = stored_threshold[95:80];
            default: threshold_write = stored_threshold[111:96];
        endcase
    end

    // shadow writes
    always @(posedge gclk) begin
        if (!qtr_rst_n) begin
            tbl_wr_en <= 1'b0;
            tbl_wr_addr <= 6'd0;
            tbl_wr_data <= 36'd0;
        end else if (state == ST_THRESHOLD) begin
            tbl_wr_en <= 1'b1;
            tbl_wr_addr <= count[5:0];
            tbl_wr_data <= {20'd0, threshold_write};
        end else if (op_d5[OP_VALID] & op_d5[OP_ENTRY]) begin
            tbl_wr_en <= 1'b1;
            tbl_wr_addr <= slope_addr;
            tbl_wr_data <= {slope_re, slope_im};
        end else if (op_d5[OP_VALID] & op_d5[OP_SUPPLY]) begin
            tbl_wr_en <= 1'b1;
            tbl_wr_addr <= supply_addr;
            tbl_wr_data <= {8'd0, slope_re[13:0], slope_im[13:0]};
        end else if (op_d6[OP_VALID] & op_d6[OP_ENTRY]) begin
            tbl_wr_en <= 1'b1;
            tbl_wr_addr <= intercept_addr;
            tbl_wr_data <= {intercept_re, intercept_im};
        end else begin
            tbl_wr_en <= 1'b0;
        end
    end

endmodule
