// AXI4-Lite slave with the configuration, control and status registers
//
// An address and its write data are registered before they act, and every ready and
// valid output comes from flops, so no port-to-port path crosses the block. While the
// adaptation side is not ready, AWREADY and ARREADY wait one cycle to look at the
// address, so START writes and COEF reads can be held back while the rest is served.
// COEF reads run a request and acknowledge handshake with the solver on clk_qtr.
module axi_regs #(
    parameter LANES = 2
) (
    input  wire         half_clk,
    input  wire         axi_rst_n,
    input  wire         half_rst_n,
    input  wire         scan_en,

    // AXI4-Lite slave
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // configuration
    output wire [111:0] cfg_threshold,
    output wire [23:0]  cfg_lambda,
    output wire [4:0]   cfg_loop_delay,
    output wire [3:0]   cfg_sweeps,
    output wire         start_pulse,

    // adaptation status
    input  wire         adapt_busy,
    input  wire [2:0]   adapt_phase,
    input  wire [2:0]   adapt_result,
    input  wire [23:0]  acc_cycles,
    input  wire         solver_ready,
    input  wire         identity_start,

    // coefficient readback
    output wire         coef_rd_req,
    output wire [4:0]   coef_rd_index,
    input  wire         coef_rd_ack,
    input  wire [27:0]  coef_rd_data
);

    localparam [7:0] LANES_ID = LANES;
    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // write channel state
    reg         aw_held;
    reg  [9:0]  aw_word;
    reg         aw_peek;
    reg         w_held;
    reg  [23:0] w_data;
    reg  [2:0]  w_strb;
    reg         b_valid;
    reg  [1:0]  b_resp;
    reg         start_reg;
    reg         start_ignored;

    // read channel state
    reg         ar_held;
    reg  [9:0]  ar_word;
    reg         ar_peek;
    reg         coef_wait;
    reg         coef_owned;
    reg         r_valid;
    reg  [1:0]  r_resp;
    reg  [31:0] r_data;

    // readback handshake, shared with the rst_n side
    reg         coef_req;
    reg  [4:0]  coef_index;

    reg         ready_reg;

    // configuration bank
    reg  [23:0] lambda;
    reg  [4:0]  loop_delay;
    reg  [3:0]  sweeps;
    wire [15:0] threshold [0:6];
    wire        bank_clk;

    // handshakes
    wire aw_accept = s_axi_awvalid & s_axi_awready;
    wire w_accept = s_axi_wvalid & s_axi_wready;
    wire ar_accept = s_axi_arvalid & s_axi_arready;
    wire b_done = b_valid & s_axi_bready;
    wire r_done = r_valid & s_axi_rready;

    wire ready_now = half_rst_n & solver_ready;

    // address look-ahead for the held-back accesses
    wire aw_port_control = (s_axi_awaddr[11:2] == 10'd1);
    wire held_start = w_held & w_data[0] & w_strb[0];
    wire ar_port_coef = (s_axi_araddr[11:8] == 4'h1) & (s_axi_araddr[7:2] <= 6'd25);

    assign s_axi_awready = axi_rst_n & ~aw_held & ~b_valid & (ready_reg | aw_peek);
    assign s_axi_wready = axi_rst_n & ~w_held & ~b_valid;
    assign s_axi_arready = axi_rst_n & ~ar_held & ~r_valid & (ready_reg | ar_peek);
    assign s_axi_bvalid = axi_rst_n & b_valid;
    assign s_axi_bresp = b_resp;
    assign s_axi_rvalid = axi_rst_n & r_valid;
    assign s_axi_rresp = r_resp;
    assign s_axi_rdata = r_data;

    // READY seen from the slave
    always @(posedge half_clk) begin
        ready_reg <= ready_now;
    end

    // A peek is taken from an address still waiting on the port, and the master must
    // hold it there, so it is still valid in the next cycle.
    always @(posedge half_clk) begin
        if (!axi_rst_n) begin
            aw_peek <= 1'b0;
            ar_peek <= 1'b0;
        end else begin
            aw_peek <= s_axi_awvalid & ~aw_accept & (~aw_port_control | (w_held & ~held_start));
            ar_peek <= s_axi_arvalid & ~ar_accept & ~ar_port_coef;
        end
    end

    // write decode
    wire write_go = aw_held & w_held;
    wire write_control = (aw_word == 10'd1);
    wire write_status = (aw_word == 10'd2);
    wire write_threshold = (aw_word >= 10'd4) & (aw_word <= 10'd10);
    wire write_lambda = (aw_word == 10'd12);
    wire write_loop_delay = (aw_word == 10'd13);
    wire write_sweeps = (aw_word == 10'd14);
    wire write_read_only = (aw_word == 10'd0) | (aw_word == 10'd15) | ((aw_word >= 10'd64) & (aw_word <= 10'd89));
    wire write_listed = write_control | write_status | write_threshold | write_lambda | write_loop_delay | write_sweeps | write_read_only;
    wire write_start = write_go & write_control & w_data[0] & w_strb[0];
    wire [23:0] byte_mask = {{8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

    // write channel
    always @(posedge half_clk) begin
        if (!axi_rst_n) begin
            aw_held <= 1'b0;
            aw_word <= 10'd0;
            w_held <= 1'b0;
            w_data <= 24'd0;
            w_strb <= 3'd0;
            b_valid <= 1'b0;
            b_resp <= RESP_OKAY;
        end else begin
            if (aw_accept) begin
                aw_held <= 1'b1;
                aw_word <= s_axi_awaddr[11:2];
            end
            if (w_accept) begin
                w_held <= 1'b1;
                w_data <= s_axi_wdata[23:0];
                w_strb <= s_axi_wstrb[2:0];
            end
            if (write_go) begin
                aw_held <= 1'b0;
                w_held <= 1'b0;
                b_valid <= 1'b1;
                if (!write_listed || (write_start && !ready_now)) begin
                    b_resp <= RESP_SLVERR;
                end else begin
                    b_resp <= RESP_OKAY;
                end
            end else if (b_done) begin
                b_valid <= 1'b0;
            end
        end
    end

    // START and START_IGNORED
    always @(posedge half_clk) begin
        if (!axi_rst_n) begin
            start_reg <= 1'b0;
            start_ignored <= 1'b0;
        end else begin
            start_reg <= write_start & ready_now & ~adapt_busy;
            if (write_start && ready_now && adapt_busy) begin
                start_ignored <= 1'b1;
            end else if (write_go && write_status && w_strb[1] && w_data[12]) begin
                start_ignored <= 1'b0;
            end
        end
    end

    assign start_pulse = start_reg;

    // configuration bank behind its clock gate
    wire bank_write = write_go & (write_threshold | write_lambda | write_loop_delay | write_sweeps);

    clock_gate u_bank_gate (
        .clk         (half_clk),
        .enable      (bank_write | ~axi_rst_n),
        .test_enable (scan_en),
        .gclk        (bank_clk)
    );

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : thresholds
            reg [15:0] value;

            always @(posedge bank_clk) begin
                if (!axi_rst_n) begin
                    value <= 16'h1000 * (k + 1);
                end else if (write_go && (aw_word == 10'd4 + k)) begin
                    value <= (value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
                end
            end

            assign threshold[k] = value;
            assign cfg_threshold[16 * k +: 16] = value;
        end
    endgenerate

    always @(posedge bank_clk) begin
        if (!axi_rst_n) begin
            lambda <= 24'h000400;
            loop_delay <= 5'd0;
            sweeps <= 4'd4;
        end else if (write_go) begin
            if (write_lambda) begin
                lambda <= (lambda & ~byte_mask[23:0]) | (w_data[23:0] & byte_mask[23:0]);
            end
            if (write_loop_delay) begin
                loop_delay <= (loop_delay & ~byte_mask[4:0]) | (w_data[4:0] & byte_mask[4:0]);
            end
            if (write_sweeps) begin
                sweeps <= (sweeps & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
            end
        end
    end

    assign cfg_lambda = lambda;
    assign cfg_loop_delay = loop_delay;
    assign cfg_sweeps = sweeps;

    // read decode
    wire read_go = ar_held & ~coef_wait & ~r_valid;
    wire read_coef = (ar_word >= 10'd64) & (ar_word <= 10'd89);
    wire [31:0] status_word = {18'd0, identity_start, start_ignored, 1'b0, adapt_result, 3'd0, adapt_phase, ready_reg, adapt_busy};
    reg  [31:0] read_word;
    reg         read_listed;

    always @(*) begin
        read_listed = 1'b1;
        case (ar_word)
            10'd0:   read_word = {16'hAB0D, 8'h01, LANES_ID};
            10'd1:   read_word = 32'd0;
            10'd2:   read_word = status_word;
            10'd4:   read_word = {16'd0, threshold[0]};
            10'd5:   read_word = {16'd0, threshold[1]};
            10'd6:   read_word = {16'd0, threshold[2]};
            10'd7:   read_word = {16'd0, threshold[3]};
            10'd8:   read_word = {16'd0, threshold[4]};
            10'd9:   read_word = {16'd0, threshold[5]};
            10'd10:  read_word = {16'd0, threshold[6]};
            10'd12:  read_word = {8'd0, lambda};
            10'd13:  read_word = {27'd0, loop_delay};
            10'd14:  read_word = {28'd0, sweeps};
            10'd15:  read_word = {8'd0, acc_cycles};
            default: begin
                read_word = 32'd0;
                read_listed = 1'b0;
            end
        endcase
    end

    // sign-extended I low, Q high
    wire [13:0] coef_i = coef_rd_data[27:14];
    wire [13:0] coef_q = coef_rd_data[13:0];
    wire [31:0] coef_word = {{2{coef_q[13]}}, coef_q, {2{coef_i[13]}}, coef_i};

    wire coef_issue = coef_wait & ~coef_owned & ~coef_req & ~coef_rd_ack & half_rst_n;
    wire coef_answer = coef_wait & coef_owned & coef_req & coef_rd_ack & half_rst_n;
    wire coef_abort = coef_wait & ~half_rst_n;

    // read channel
    always @(posedge half_clk) begin
        if (!axi_rst_n) begin
            ar_held <= 1'b0;
            ar_word <= 10'd0;
            coef_wait <= 1'b0;
            coef_owned <= 1'b0;
            r_valid <= 1'b0;
            r_resp <= RESP_OKAY;
            r_data <= 32'd0;
        end else begin
            if (ar_accept) begin
                ar_held <= 1'b1;
                ar_word <= s_axi_araddr[11:2];
            end
            if (read_go && read_coef) begin
                coef_wait <= 1'b1;
            end else if (read_go) begin
                ar_held <= 1'b0;
                r_valid <= 1'b1;
                r_data <= read_word;
                r_resp <= read_listed ? RESP_OKAY : RESP_SLVERR;
            end else if (coef_abort) begin
                ar_held <= 1'b0;
                coef_wait <= 1'b0;
                coef_owned <= 1'b0;
                r_valid <= 1'b1;
                r_data <= 32'd0;
                r_resp <= RESP_SLVERR;
            end else if (coef_answer) begin
                ar_held <= 1'b0;
                coef_wait <= 1'b0;
                coef_owned <= 1'b0;
                r_valid <= 1'b1;
                r_data <= coef_word;
                r_resp <= RESP_OKAY;
            end else if (coef_issue) begin
                coef_owned <= 1'b1;
            end else if (r_done) begin
                r_valid <= 1'b0;
            end
        end
    end

    // The request is reset by rst_n and not by s_axi_aresetn, because the solver must
    // see it held until its acknowledge. A read dropped by s_axi_aresetn finishes here
    // unowned, and the next COEF read waits for it.
    always @(posedge half_clk) begin
        if (!half_rst_n) begin
            coef_req <= 1'b0;
            coef_index <= 5'd0;
        end else if (coef_req && coef_rd_ack) begin
            coef_req <= 1'b0;
        end else if (coef_issue) begin
            coef_req <= 1'b1;
            coef_index <= ar_word[4:0];
        end
    end

    assign coef_rd_req = coef_req;
    assign coef_rd_index = coef_index;

endmodule
