// Capture unit: 1,024 reference and feedback slots into the four capture macros
//
// Once armed, the first clk_core cycle with dac_valid high is slot 0. Reference slots come
// from the DAC stream, feedback slots D cycles later from the fb port register, each with
// the envelope of its reference slot. Two slots make one macro word. The corr_engine reads
// the macros back through this unit once the capture is done.
//
// Every register that a clk_half flop or macro samples (the writers, the handshake levels
// and the read select) changes only on clk_core edges that fall between two clk_half edges,
// so it holds for a whole clk_half period. In zero-delay simulation a divided clock edge
// comes a delta after the clk_core flops update, and this keeps RTL, gates and silicon in step.
module capture_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         half_phase,
    input  wire         scan_en,

    // handshake with the corr_engine
    input  wire         cap_arm,
    input  wire [4:0]   cap_loop_delay,
    output reg          cap_armed,
    output reg          cap_done,
    output reg          cap_abort,

    // reference stream, as on the DAC ports
    input  wire [15:0]  dac_i,
    input  wire [15:0]  dac_q,
    input  wire [9:0]   dac_env,
    input  wire         dac_valid,

    // feedback stream, straight from the ports
    input  wire [11:0]  fb_i,
    input  wire [11:0]  fb_q,
    input  wire         fb_valid,

    // read port of the corr_engine
    input  wire         cap_rd_en,
    input  wire [8:0]   cap_rd_addr,
    output wire [63:0]  cap_rd_ref,
    output wire [63:0]  cap_rd_fb,

    // u_cap_ref0
    output wire         ref0_ce,
    output wire         ref0_we,
    output wire [7:0]   ref0_addr,
    output wire [63:0]  ref0_wdata,
    input  wire [63:0]  ref0_rdata,

    // u_cap_ref1
    output wire         ref1_ce,
    output wire         ref1_we,
    output wire [7:0]   ref1_addr,
    output wire [63:0]  ref1_wdata,
    input  wire [63:0]  ref1_rdata,

    // u_cap_fb0
    output wire         fb0_ce,
    output wire         fb0_we,
    output wire [7:0]   fb0_addr,
    output wire [63:0]  fb0_wdata,
    input  wire [63:0]  fb0_rdata,

    // u_cap_fb1
    output wire         fb1_ce,
    output wire         fb1_we,
    output wire [7:0]   fb1_addr,
    output wire [63:0]  fb1_wdata,
    input  wire [63:0]  fb1_rdata
);

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_ARMED = 3'd1;
    localparam [2:0] ST_RUN   = 3'd2;
    localparam [2:0] ST_DONE  = 3'd3;
    localparam [2:0] ST_ABORT = 3'd4;

    reg  [2:0]   state;
    reg  [4:0]   delay;
    reg  [10:0]  ref_count;
    reg  [10:0]  fb_count;
    reg  [4:0]   fb_wait;
    reg          ref_pair_new;
    reg          fb_pair_new;
    reg          ref_we;
    reg          fb_we;
    reg  [8:0]   ref_waddr;
    reg  [8:0]   fb_waddr;
    reg          rd_select;

    reg  [23:0]  fb_in;
    reg          fb_in_valid;
    reg  [255:0] env_line;
    reg  [31:0]  ref_low;
    reg  [63:0]  ref_pair;
    reg  [31:0]  fb_low;
    reg  [63:0]  fb_pair;
    reg  [63:0]  ref_wdata;
    reg  [63:0]  fb_wdata;

    wire         data_clk;

    // Launch edge for everything the clk_half side samples: the clk_core edge in the
    // middle of a clk_half period.
    wire launch = ~half_phase;

    // stream state
    wire running = (state == ST_RUN);
    wire ref_open = (state == ST_ARMED) | (running & ~ref_count[10]);
    wire ref_take = ref_open & dac_valid;
    wire ref_gap = running & ~ref_count[10] & ~dac_valid;
    wire fb_open = running & (fb_wait == 5'd0) & ~fb_count[10];
    wire fb_take = fb_open & fb_in_valid;
    wire fb_gap = fb_open & ~fb_in_valid;
    wire gap = ref_gap | fb_gap;
    wire streams_done = ref_count[10] & fb_count[10] & ~ref_pair_new & ~fb_pair_new;
    wire release_arm = launch & ~cap_arm;

    // slot words
    wire [31:0] ref_slot = {dac_q, dac_i};
    wire [7:0]  env_delayed = env_line[delay * 8 +: 8];
    wire [31:0] fb_slot = {env_delayed, fb_in};

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            delay <= 5'd0;
            ref_count <= 11'd0;
            fb_count <= 11'd0;
            fb_wait <= 5'd0;
            cap_armed <= 1'b0;
            cap_done <= 1'b0;
            cap_abort <= 1'b0;
        end else if (release_arm) begin
            state <= ST_IDLE;
            cap_armed <= 1'b0;
            cap_done <= 1'b0;
            cap_abort <= 1'b0;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (launch & cap_arm) begin
                        state <= ST_ARMED;
                        delay <= cap_loop_delay;
                        ref_count <= 11'd0;
                        fb_count <= 11'd0;
                        cap_armed <= 1'b1;
                    end
                end

                ST_ARMED: begin
                    if (dac_valid) begin
                        state <= ST_RUN;
                        ref_count <= 11'd1;
                        fb_wait <= delay;
                    end
                end

                ST_RUN: begin
                    if (ref_take) begin
                        ref_count <= ref_count + 11'd1;
                    end
                    if (fb_wait != 5'd0) begin
                        fb_wait <= fb_wait - 5'd1;
                    end
                    if (fb_take) begin
                        fb_count <= fb_count + 11'd1;
                    end
                    if (gap) begin
                        state <= ST_ABORT;
                    end else if (launch & streams_done) begin
                        state <= ST_DONE;
                        cap_done <= 1'b1;
                    end
                end

                ST_ABORT: begin
                    if (launch) begin
                        cap_abort <= 1'b1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Slot pairs wait in ref_pair and fb_pair until the next launch edge, which comes
    // within two cycles, before the next pair completes.
    always @(posedge clk) begin
        if (!rst_n) begin
            ref_pair_new <= 1'b0;
            fb_pair_new <= 1'b0;
        end else if (release_arm | gap | (state == ST_ABORT)) begin
            ref_pair_new <= 1'b0;
            fb_pair_new <= 1'b0;
        end else begin
            if (ref_take & ref_count[0]) begin
                ref_pair_new <= 1'b1;
            end else if (launch) begin
                ref_pair_new <= 1'b0;
            end
            if (fb_take & fb_count[0]) begin
                fb_pair_new <= 1'b1;
            end else if (launch) begin
                fb_pair_new <= 1'b0;
            end
        end
    end

    // writers and read select
    always @(posedge clk) begin
        if (!rst_n) begin
            ref_we <= 1'b0;
            fb_we <= 1'b0;
            ref_waddr <= 9'd0;
            fb_waddr <= 9'd0;
            rd_select <= 1'b0;
        end else if (launch) begin
            ref_we <= ref_pair_new & cap_arm & ~gap;
            fb_we <= fb_pair_new & cap_arm & ~gap;
            if (state == ST_IDLE) begin
                ref_waddr <= 9'h1FF;
                fb_waddr <= 9'h1FF;
            end else begin
                if (ref_pair_new) begin
                    ref_waddr <= ref_waddr + 9'd1;
                end
                if (fb_pair_new) begin
                    fb_waddr <= fb_waddr + 9'd1;
                end
            end
            rd_select <= cap_rd_addr[8];
        end
    end

    // capture writer clock
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      ((state != ST_IDLE) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    // fb port register, envelope delay and slot pairs
    always @(posedge data_clk) begin
        if (!rst_n) begin
            fb_in <= 24'd0;
            fb_in_valid <= 1'b0;
            env_line <= 256'd0;
            ref_low <= 32'd0;
            ref_pair <= 64'd0;
            fb_low <= 32'd0;
            fb_pair <= 64'd0;
            ref_wdata <= 64'd0;
            fb_wdata <= 64'd0;
        end else begin
            fb_in <= {fb_q, fb_i};
            fb_in_valid <= fb_valid;
            env_line <= {env_line[247:0], dac_env[9:2]};
            if (ref_take & ~ref_count[0]) begin
                ref_low <= ref_slot;
            end
            if (ref_take & ref_count[0]) begin
                ref_pair <= {ref_slot, ref_low};
            end
            if (fb_take & ~fb_count[0]) begin
                fb_low <= fb_slot;
            end
            if (fb_take & fb_count[0]) begin
                fb_pair <= {fb_slot, fb_low};
            end
            if (launch & ref_pair_new) begin
                ref_wdata <= ref_pair;
            end
            if (launch & fb_pair_new) begin
                fb_wdata <= fb_pair;
            end
        end
    end

    // macro ports, writes during the capture and reads afterwards
    assign ref0_we = ref_we & ~ref_waddr[8];
    assign ref1_we = ref_we & ref_waddr[8];
    assign ref0_ce = ref0_we | (cap_rd_en & ~cap_rd_addr[8]);
    assign ref1_ce = ref1_we | (cap_rd_en & cap_rd_addr[8]);
    assign ref0_addr = ref_we ? ref_waddr[7:0] : cap_rd_addr[7:0];
    assign ref1_addr = ref0_addr;
    assign ref0_wdata = ref_wdata;
    assign ref1_wdata = ref_wdata;

    assign fb0_we = fb_we & ~fb_waddr[8];
    assign fb1_we = fb_we & fb_waddr[8];
    assign fb0_ce = fb0_we | (cap_rd_en & ~cap_rd_addr[8]);
    assign fb1_ce = fb1_we | (cap_rd_en & cap_rd_addr[8]);
    assign fb0_addr = fb_we ? fb_waddr[7:0] : cap_rd_addr[7:0];
    assign fb1_addr = fb0_addr;
    assign fb0_wdata = fb_wdata;
    assign fb1_wdata = fb_wdata;

    assign cap_rd_ref = rd_select ? ref1_rdata : ref0_rdata;
    assign cap_rd_fb = rd_select ? fb1_rdata : fb0_rdata;

endmodule
