// Correlation engine: adaptation sequencer, correlation accumulation and bank ports
//
// A START that passes the checks snapshots the thresholds, lambda, loop delay and sweeps
// and arms the capture unit. After the capture the four banks are cleared while the term
// builder makes slot 0, and the LANES MAC lanes then accumulate the 1,024 slots, one entry
// a cycle each, swapping term buffers with no bubble when every lane has finished a slot.
// During the solve the solver owns the banks' read ports.
module corr_engine #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // registers
    input  wire         start_pulse,
    input  wire [111:0] cfg_threshold,
    input  wire [23:0]  cfg_lambda,
    input  wire [4:0]   cfg_loop_delay,
    input  wire [3:0]   cfg_sweeps,
    output wire         adapt_busy,
    output wire [2:0]   adapt_phase,
    output reg  [2:0]   adapt_result,
    output reg  [23:0]  acc_cycles,

    // capture unit
    output reg          cap_arm,
    output wire [4:0]   cap_loop_delay,
    input  wire         cap_armed,
    input  wire         cap_done,
    input  wire         cap_abort,
    output wire         cap_rd_en,
    output wire [8:0]   cap_rd_addr,
    input  wire [63:0]  cap_rd_ref,
    input  wire [63:0]  cap_rd_fb,

    // solver
    output reg          solve_req,
    output reg  [111:0] snap_threshold,
    output reg  [23:0]  snap_lambda,
    output reg  [3:0]   snap_sweeps,
    input  wire         solve_ack,
    input  wire         sol_bank_req,
    input  wire [4:0]   sol_row,
    input  wire [4:0]   sol_col,
    output wire [63:0]  sol_bank_data,

    // banks u_bank0 to u_bank3, bank b in the b-th field
    output wire [3:0]   bank_we,
    output wire [27:0]  bank_waddr,
    output wire [255:0] bank_wdata,
    output wire [3:0]   bank_re,
    output wire [27:0]  bank_raddr,
    input  wire [255:0] bank_rdata
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_ARM     = 3'd1;
    localparam [2:0] ST_CAPTURE = 3'd2;
    localparam [2:0] ST_DRAIN   = 3'd3;
    localparam [2:0] ST_CLEAR   = 3'd4;
    localparam [2:0] ST_ACC     = 3'd5;
    localparam [2:0] ST_SOLVE   = 3'd6;

    localparam [2:0] RESULT_NONE      = 3'd0;
    localparam [2:0] RESULT_DONE      = 3'd1;
    localparam [2:0] RESULT_THRESHOLD = 3'd2;
    localparam [2:0] RESULT_LAMBDA    = 3'd3;
    localparam [2:0] RESULT_ABORT     = 3'd4;

    reg  [2:0]   state;
    reg  [4:0]   snap_loop_delay;
    reg          armed_seen;
    reg          done_seen;
    reg          abort_seen;
    reg  [6:0]   clear_addr;

    wire         clear_clk;
    wire         clearing = (state == ST_CLEAR);
    wire         solving = (state == ST_SOLVE);
    wire         block_start = (state == ST_CAPTURE) & ~abort_seen & done_seen;

    // threshold order
    wire [5:0] ordered;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_order
            assign ordered[g] = (cfg_threshold[g * 16 +: 16] < cfg_threshold[g * 16 + 16 +: 16]);
        end
    endgenerate

    wire increasing = &ordered;

    // capture status, sampled once so that one flop per level faces clk_core
    always @(posedge clk) begin
        if (!rst_n) begin
            armed_seen <= 1'b0;
            done_seen <= 1'b0;
            abort_seen <= 1'b0;
        end else begin
            armed_seen <= cap_armed;
            done_seen <= cap_done;
            abort_seen <= cap_abort;
        end
    end

    // term builder
    wire         next_ready;
    wire         block_built;
    wire [883:0] cur_terms;
    wire [31:0]  cur_ref;
    wire [25:0]  cur_mask;
    wire [25:0]  next_mask;
    wire         swap;

    term_builder u_builder (
        .clk         (clk),
        .rst_n       (rst_n),
        .block_start (block_start),
        .threshold   (snap_threshold),
        .swap        (swap),
        .next_ready  (next_ready),
        .block_built (block_built),
        .cap_rd_en   (cap_rd_en),
        .cap_rd_addr (cap_rd_addr),
        .cap_rd_ref  (cap_rd_ref),
        .cap_rd_fb   (cap_rd_fb),
        .cur_terms   (cur_terms),
        .cur_ref     (cur_ref),
        .cur_mask    (cur_mask),
        .next_mask   (next_mask)
    );

    // schedulers and lanes
    wire [LANES-1:0]    lane_done;
    wire [LANES-1:0]    lane_issue;
    wire [LANES-1:0]    lane_busy;
    wire [5*LANES-1:0]  lane_row;
    wire [5*LANES-1:0]  lane_col;
    wire [2*LANES-1:0]  lane_bank;
    wire [7*LANES-1:0]  lane_addr;
    wire [LANES-1:0]    lane_wr_valid;
    wire [2*LANES-1:0]  lane_wr_bank;
    wire [7*LANES-1:0]  lane_wr_addr;
    wire [64*LANES-1:0] lane_wr_data;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            entry_scheduler #(
                .LANES (LANES),
                .LANE  (g)
            ) u_sched (
                .clk         (clk),
                .rst_n       (rst_n),
                .block_start (block_start),
                .swap        (swap),
                .cur_mask    (cur_mask),
                .next_mask   (next_mask),
                .done        (lane_done[g]),
                .issue       (lane_issue[g]),
                .row         (lane_row[5 * g +: 5]),
                .col         (lane_col[5 * g +: 5]),
                .bank        (lane_bank[2 * g +: 2]),
                .addr        (lane_addr[7 * g +: 7])
            );

            mac_lane #(
                .LANES (LANES),
                .LANE  (g)
            ) u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .enable     (state == ST_ACC),
                .a_issue    (lane_issue[g]),
                .a_row      (lane_row[5 * g +: 5]),
                .a_col      (lane_col[5 * g +: 5]),
                .a_bank     (lane_bank[2 * g +: 2]),
                .a_addr     (lane_addr[7 * g +: 7]),
                .terms      (cur_terms),
                .ref_sample (cur_ref),
                .bank_rdata (bank_rdata),
                .busy       (lane_busy[g]),
                .wr_valid   (lane_wr_valid[g]),
                .wr_bank    (lane_wr_bank[2 * g +: 2]),
                .wr_addr    (lane_wr_addr[7 * g +: 7]),
                .wr_data    (lane_wr_data[64 * g +: 64])
            );
        end
    endgenerate

    // No hazard check: with this row split a lane reads an entry again at least five
    // cycles after its last read of it, for every pair of region patterns and even with an
    // instant term builder, and the write lands three cycles after the read.
    assign swap = (state == ST_ACC) & next_ready & (&lane_done);

    wire acc_finished = block_built & (&lane_done) & ~(|lane_issue) & ~(|lane_busy);

    // bank clear
    clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (clearing | ~rst_n),
        .test_enable (scan_en),
        .gclk        (clear_clk)
    );

    always @(posedge clear_clk) begin
        if (!rst_n) begin
            clear_addr <= 7'd0;
        end else begin
            clear_addr <= clear_addr + 7'd1;
        end
    end

    // solver's entry
    wire [1:0] sol_bank;
    wire [6:0] sol_addr;

    entry_map #(
        .LANES (LANES)
    ) u_sol_map (
        .row  (sol_row),
        .col  (sol_col),
        .bank (sol_bank),
        .addr (sol_addr)
    );

    assign sol_bank_data = bank_rdata[sol_bank * 64 +: 64];

    // bank ports; the owner of bank b is the only lane that maps entries to it
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            localparam integer OWNER = (LANES == 1) ? 0 : ((LANES == 2) ? (g / 2) : g);

            if (((LANES == 1) || (LANES == 3)) && (g == 3)) begin : g_spare
                assign bank_we[g] = clearing;
                assign bank_waddr[7 * g +: 7] = clear_addr;
                assign bank_wdata[64 * g +: 64] = 64'd0;
                assign bank_re[g] = solving & sol_bank_req & (sol_bank == g);
                assign bank_raddr[7 * g +: 7] = sol_addr;
            end else begin : g_owned
                wire lane_write = lane_wr_valid[OWNER] & (lane_wr_bank[2 * OWNER +: 2] == g);
                wire lane_read = lane_issue[OWNER] & (lane_bank[2 * OWNER +: 2] == g);

                assign bank_we[g] = clearing | lane_write;
                assign bank_waddr[7 * g +: 7] = clearing ? clear_addr : lane_wr_addr[7 * OWNER +: 7];
                assign bank_wdata[64 * g +: 64] = clearing ? 64'd0 : lane_wr_data[64 * OWNER +: 64];
                assign bank_re[g] = solving ? (sol_bank_req & (sol_bank == g)) : lane_read;
                assign bank_raddr[7 * g +: 7] = solving ? sol_addr : lane_addr[7 * OWNER +: 7];
            end
        end
    endgenerate

    // sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            adapt_result <= RESULT_NONE;
            cap_arm <= 1'b0;
            solve_req <= 1'b0;
            snap_threshold <= 112'd0;
            snap_lambda <= 24'd0;
            snap_loop_delay <= 5'd0;
            snap_sweeps <= 4'd0;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (start_pulse) begin
                        if (~increasing) begin
                            adapt_result <= RESULT_THRESHOLD;
                        end else if (cfg_lambda == 24'd0) begin
                            adapt_result <= RESULT_LAMBDA;
                        end else begin
                            adapt_result <= RESULT_NONE;
                            snap_threshold <= cfg_threshold;
                            snap_lambda <= cfg_lambda;
                            snap_loop_delay <= cfg_loop_delay;
                            snap_sweeps <= cfg_sweeps;
                            cap_arm <= 1'b1;
                            state <= ST_ARM;
                        end
                    end
                end

                ST_ARM: begin
                    if (abort_seen) begin
                        cap_arm <= 1'b0;
                        state <= ST_DRAIN;
                    end else if (armed_seen) begin
                        state <= ST_CAPTURE;
                    end
                end

                ST_CAPTURE: begin
                    if (abort_seen) begin
                        cap_arm <= 1'b0;
                        state <= ST_DRAIN;
                    end else if (done_seen) begin
                        cap_arm <= 1'b0;
                        state <= ST_CLEAR;
                    end
                end

                // The capture unit holds its levels until it sees cap_arm low, so a new
                // START waits for them to fall.
                ST_DRAIN: begin
                    if (~armed_seen & ~done_seen & ~abort_seen) begin
                        adapt_result <= RESULT_ABORT;
                        state <= ST_IDLE;
                    end
                end

                ST_CLEAR: begin
                    if (clear_addr == 7'd127) begin
                        state <= ST_ACC;
                    end
                end

                // Raise solve_req only once the solver has dropped the last acknowledge.
                ST_ACC: begin
                    if (acc_finished & ~solve_ack) begin
                        solve_req <= 1'b1;
                        state <= ST_SOLVE;
                    end
                end

                ST_SOLVE: begin
                    if (solve_ack) begin
                        solve_req <= 1'b0;
                        adapt_result <= RESULT_DONE;
                        state <= ST_IDLE;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // block length, from the cycle after the clear to the last bank write
    always @(posedge clk) begin
        if (!rst_n) begin
            acc_cycles <= 24'd0;
        end else if (block_start) begin
            acc_cycles <= 24'd0;
        end else if ((state == ST_ACC) & ~acc_finished) begin
            acc_cycles <= acc_cycles + 24'd1;
        end
    end

    assign adapt_busy = (state != ST_IDLE);
    assign adapt_phase = ((state == ST_CAPTURE) | (state == ST_DRAIN)) ? 3'd1 :
                         ((state == ST_CLEAR) | (state == ST_ACC)) ? 3'd2 :
                         solving ? 3'd3 : 3'd0;
    assign cap_loop_delay = snap_loop_delay;

endmodule
