// ABALONE-DPD top: real-time predistorter, adaptation path and receive pipe
module abalone_dpd #(
    parameter LANES = 1
) (
    // clocks and resets
    input  wire         clk_core,
    input  wire         clk_rx,
    input  wire         scan_clk,
    input  wire         rst_n,
    input  wire         s_axi_aresetn,
    output wire         half_phase,

    // transmit samples
    input  wire [15:0]  tx_i,
    input  wire [15:0]  tx_q,
    input  wire [9:0]   tx_env,
    input  wire         tx_valid,

    // DAC interface
    output wire [15:0]  dac_i,
    output wire [15:0]  dac_q,
    output wire [9:0]   dac_env,
    output wire         dac_valid,

    // observation receiver
    input  wire [11:0]  fb_i,
    input  wire [11:0]  fb_q,
    input  wire         fb_valid,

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

    // receive bus
    input  wire [128:0] rx_in,
    output wire [128:0] rx_out,

    // scan
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // clocks and resets
    wire         core_clk;
    wire         half_clk;
    wire         qtr_clk;
    wire         rx_clk;
    wire         qtr_phase;
    wire         qtr_phase_half;
    wire         core_rst_n;
    wire         half_rst_n;
    wire         qtr_rst_n;
    wire         axi_rst_n;

    clock_reset u_clock_reset (
        .clk_core       (clk_core),
        .clk_rx         (clk_rx),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .rst_n          (rst_n),
        .s_axi_aresetn  (s_axi_aresetn),
        .core_clk       (core_clk),
        .half_clk       (half_clk),
        .qtr_clk        (qtr_clk),
        .rx_clk         (rx_clk),
        .half_phase     (half_phase),
        .qtr_phase      (qtr_phase),
        .qtr_phase_half (qtr_phase_half),
        .core_rst_n     (core_rst_n),
        .half_rst_n     (half_rst_n),
        .qtr_rst_n      (qtr_rst_n),
        .axi_rst_n      (axi_rst_n)
    );

    // real-time path
    wire [15:0]  magnitude;
    wire [15:0]  phasor_i;
    wire [15:0]  phasor_q;
    wire [15:0]  sample_i;
    wire [15:0]  sample_q;
    wire [9:0]   envelope;
    wire         dac_valid_next;
    wire [2:0]   region0;
    wire [2:0]   region1;
    wire [2:0]   region2;
    wire [111:0] active_thresholds;
    wire [863:0] table_a;
    wire [863:0] table_b;
    wire [55:0]  table_supply;
    wire         tbl_wr_en;
    wire [5:0]   tbl_wr_addr;
    wire [35:0]  tbl_wr_data;
    wire         tbl_load_req;
    wire         tbl_load_ack;

    cordic_vector u_cordic (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .tx_i      (tx_i),
        .tx_q      (tx_q),
        .tx_valid  (tx_valid),
        .magnitude (magnitude),
        .phasor_i  (phasor_i),
        .phasor_q  (phasor_q),
        .sample_i  (sample_i),
        .sample_q  (sample_q)
    );

    envelope_delay u_envelope (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .tx_env    (tx_env),
        .tx_valid  (tx_valid),
        .envelope  (envelope),
        .dac_env        (dac_env),
        .dac_valid      (dac_valid),
        .dac_valid_next (dac_valid_next)
    );

    region_unit u_region (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .magnitude  (magnitude),
        .thresholds (active_thresholds),
        .region0    (region0),
        .region1    (region1),
        .region2    (region2)
    );

    region_table u_table (
        .core_clk     (core_clk),
        .qtr_clk      (qtr_clk),
        .core_rst_n   (core_rst_n),
        .qtr_rst_n    (qtr_rst_n),
        .scan_en      (scan_en),
        .tbl_wr_en    (tbl_wr_en),
        .tbl_wr_addr  (tbl_wr_addr),
        .tbl_wr_data  (tbl_wr_data),
        .tbl_load_req (tbl_load_req),
        .tbl_load_ack (tbl_load_ack),
        .thresholds   (active_thresholds),
        .table_a      (table_a),
        .table_b      (table_b),
        .supply       (table_supply)
    );

    pd_datapath u_datapath (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .phasor_i (phasor_i),
        .phasor_q (phasor_q),
        .sample_i (sample_i),
        .sample_q (sample_q),
        .envelope (envelope),
        .region0  (region0),
        .region1  (region1),
        .region2  (region2),
        .table_a  (table_a),
        .table_b  (table_b),
        .supply         (table_supply),
        .dac_valid_next (dac_valid_next),
        .dac_i    (dac_i),
        .dac_q    (dac_q)
    );

    // register interface
    wire [111:0] cfg_threshold;
    wire [23:0]  cfg_lambda;
    wire [4:0]   cfg_loop_delay;
    wire [3:0]   cfg_sweeps;
    wire         start_pulse;
    wire         adapt_busy;
    wire [2:0]   adapt_phase;
    wire [2:0]   adapt_result;
    wire [23:0]  acc_cycles;
    wire         solver_ready;
    wire         identity_start;
    wire         coef_rd_req;
    wire [4:0]   coef_rd_index;
    wire         coef_rd_ack;
    wire [27:0]  coef_rd_data;

    axi_regs #(
        .LANES (LANES)
    ) u_axi_regs (
        .half_clk       (half_clk),
        .axi_rst_n      (axi_rst_n),
        .half_rst_n     (half_rst_n),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .cfg_threshold  (cfg_threshold),
        .cfg_lambda     (cfg_lambda),
        .cfg_loop_delay (cfg_loop_delay),
        .cfg_sweeps     (cfg_sweeps),
        .start_pulse    (start_pulse),
        .adapt_busy     (adapt_busy),
        .adapt_phase    (adapt_phase),
        .adapt_result   (adapt_result),
        .acc_cycles     (acc_cycles),
        .solver_ready   (solver_ready),
        .identity_start (identity_start),
        .coef_rd_req    (coef_rd_req),
        .coef_rd_index  (coef_rd_index),
        .coef_rd_ack    (coef_rd_ack),
        .coef_rd_data   (coef_rd_data)
    );

    // capture
    wire         cap_arm;
    wire [4:0]   cap_loop_delay;
    wire         cap_armed;
    wire         cap_done;
    wire         cap_abort;
    wire         cap_rd_en;
    wire [8:0]   cap_rd_addr;
    wire [63:0]  cap_rd_ref;
    wire [63:0]  cap_rd_fb;
    wire [3:0]   cap_ce;
    wire [3:0]   cap_we;
    wire [31:0]  cap_addr;
    wire [255:0] cap_wdata;
    wire [255:0] cap_rdata;

    capture_unit u_capture (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .half_phase     (half_phase),
        .scan_en        (scan_en),
        .cap_arm        (cap_arm),
        .cap_loop_delay (cap_loop_delay),
        .cap_armed      (cap_armed),
        .cap_done       (cap_done),
        .cap_abort      (cap_abort),
        .dac_i          (dac_i),
        .dac_q          (dac_q),
        .dac_env        (dac_env),
        .dac_valid      (dac_valid),
        .fb_i           (fb_i),
        .fb_q           (fb_q),
        .fb_valid       (fb_valid),
        .cap_rd_en      (cap_rd_en),
        .cap_rd_addr    (cap_rd_addr),
        .cap_rd_ref     (cap_rd_ref),
        .cap_rd_fb      (cap_rd_fb),
        .ref0_ce        (cap_ce[0]),
        .ref0_we        (cap_we[0]),
        .ref0_addr      (cap_addr[7:0]),
        .ref0_wdata     (cap_wdata[63:0]),
        .ref0_rdata     (cap_rdata[63:0]),
        .ref1_ce        (cap_ce[1]),
        .ref1_we        (cap_we[1]),
        .ref1_addr      (cap_addr[15:8]),
        .ref1_wdata     (cap_wdata[127:64]),
        .ref1_rdata     (cap_rdata[127:64]),
        .fb0_ce         (cap_ce[2]),
        .fb0_we         (cap_we[2]),
        .fb0_addr       (cap_addr[23:16]),
        .fb0_wdata      (cap_wdata[191:128]),
        .fb0_rdata      (cap_rdata[191:128]),
        .fb1_ce         (cap_ce[3]),
        .fb1_we         (cap_we[3]),
        .fb1_addr       (cap_addr[31:24]),
        .fb1_wdata      (cap_wdata[255:192]),
        .fb1_rdata      (cap_rdata[255:192])
    );

    capture_ram u_cap_ref0 (
        .clk   (half_clk),
        .ce    (cap_ce[0]),
        .we    (cap_we[0]),
        .addr  (cap_addr[7:0]),
        .wdata (cap_wdata[63:0]),
        .rdata (cap_rdata[63:0])
    );

    capture_ram u_cap_ref1 (
        .clk   (half_clk),
        .ce    (cap_ce[1]),
        .we    (cap_we[1]),
        .addr  (cap_addr[15:8]),
        .wdata (cap_wdata[127:64]),
        .rdata (cap_rdata[127:64])
    );

    capture_ram u_cap_fb0 (
        .clk   (half_clk),
        .ce    (cap_ce[2]),
        .we    (cap_we[2]),
        .addr  (cap_addr[23:16]),
        .wdata (cap_wdata[191:128]),
        .rdata (cap_rdata[191:128])
    );

    capture_ram u_cap_fb1 (
        .clk   (half_clk),
        .ce    (cap_ce[3]),
        .we    (cap_we[3]),
        .addr  (cap_addr[31:24]),
        .wdata (cap_wdata[255:192]),
        .rdata (cap_rdata[255:192])
    );

    // correlation
    wire         solve_req;
    wire [111:0] snap_threshold;
    wire [23:0]  snap_lambda;
    wire [3:0]   snap_sweeps;
    wire         solve_ack;
    wire         sol_bank_req;
    wire [4:0]   sol_row;
    wire [4:0]   sol_col;
    wire [63:0]  sol_bank_data;
    wire [3:0]   bank_we;
    wire [27:0]  bank_waddr;
    wire [255:0] bank_wdata;
    wire [3:0]   bank_re;
    wire [27:0]  bank_raddr;
    wire [255:0] bank_rdata;

    corr_engine #(
        .LANES (LANES)
    ) u_corr (
        .clk            (half_clk),
        .rst_n          (half_rst_n),
        .scan_en        (scan_en),
        .start_pulse    (start_pulse),
        .cfg_threshold  (cfg_threshold),
        .cfg_lambda     (cfg_lambda),
        .cfg_loop_delay (cfg_loop_delay),
        .cfg_sweeps     (cfg_sweeps),
        .adapt_busy     (adapt_busy),
        .adapt_phase    (adapt_phase),
        .adapt_result   (adapt_result),
        .acc_cycles     (acc_cycles),
        .cap_arm        (cap_arm),
        .cap_loop_delay (cap_loop_delay),
        .cap_armed      (cap_armed),
        .cap_done       (cap_done),
        .cap_abort      (cap_abort),
        .cap_rd_en      (cap_rd_en),
        .cap_rd_addr    (cap_rd_addr),
        .cap_rd_ref     (cap_rd_ref),
        .cap_rd_fb      (cap_rd_fb),
        .solve_req      (solve_req),
        .snap_threshold (snap_threshold),
        .snap_lambda    (snap_lambda),
        .snap_sweeps    (snap_sweeps),
        .solve_ack      (solve_ack),
        .sol_bank_req   (sol_bank_req),
        .sol_row        (sol_row),
        .sol_col        (sol_col),
        .sol_bank_data  (sol_bank_data),
        .bank_we        (bank_we),
        .bank_waddr     (bank_waddr),
        .bank_wdata     (bank_wdata),
        .bank_re        (bank_re),
        .bank_raddr     (bank_raddr),
        .bank_rdata     (bank_rdata)
    );

    corr_bank_ram u_bank0 (
        .wclk  (half_clk),
        .rclk  (half_clk),
        .we    (bank_we[0]),
        .waddr (bank_waddr[6:0]),
        .wdata (bank_wdata[63:0]),
        .re    (bank_re[0]),
        .raddr (bank_raddr[6:0]),
        .rdata (bank_rdata[63:0])
    );

    corr_bank_ram u_bank1 (
        .wclk  (half_clk),
        .rclk  (half_clk),
        .we    (bank_we[1]),
        .waddr (bank_waddr[13:7]),
        .wdata (bank_wdata[127:64]),
        .re    (bank_re[1]),
        .raddr (bank_raddr[13:7]),
        .rdata (bank_rdata[127:64])
    );

    corr_bank_ram u_bank2 (
        .wclk  (half_clk),
        .rclk  (half_clk),
        .we    (bank_we[2]),
        .waddr (bank_waddr[20:14]),
        .wdata (bank_wdata[191:128]),
        .re    (bank_re[2]),
        .raddr (bank_raddr[20:14]),
        .rdata (bank_rdata[191:128])
    );

    corr_bank_ram u_bank3 (
        .wclk  (half_clk),
        .rclk  (half_clk),
        .we    (bank_we[3]),
        .waddr (bank_waddr[27:21]),
        .wdata (bank_wdata[255:192]),
        .re    (bank_re[3]),
        .raddr (bank_raddr[27:21]),
        .rdata (bank_rdata[255:192])
    );

    // solver
    wire         coef_ce;
    wire         coef_we;
    wire [5:0]   coef_addr;
    wire [27:0]  coef_wdata;
    wire [27:0]  coef_rdata;

    solver u_solver (
        .clk_qtr        (qtr_clk),
        .qtr_rst_n      (qtr_rst_n),
        .scan_en        (scan_en),
        .solve_req      (solve_req),
        .snap_threshold (snap_threshold),
        .snap_lambda    (snap_lambda),
        .snap_sweeps    (snap_sweeps),
        .solve_ack      (solve_ack),
        .solver_ready   (solver_ready),
        .identity_start (identity_start),
        .sol_bank_req   (sol_bank_req),
        .sol_row        (sol_row),
        .sol_col        (sol_col),
        .sol_bank_data  (sol_bank_data),
        .coef_rd_req    (coef_rd_req),
        .coef_rd_index  (coef_rd_index),
        .coef_rd_ack    (coef_rd_ack),
        .coef_rd_data   (coef_rd_data),
        .coef_ce        (coef_ce),
        .coef_we        (coef_we),
        .coef_addr      (coef_addr),
        .coef_wdata     (coef_wdata),
        .coef_rdata     (coef_rdata),
        .tbl_wr_en      (tbl_wr_en),
        .tbl_wr_addr    (tbl_wr_addr),
        .tbl_wr_data    (tbl_wr_data),
        .tbl_load_req   (tbl_load_req),
        .tbl_load_ack   (tbl_load_ack)
    );

    coef_ram u_coef (
        .clk   (qtr_clk),
        .ce    (coef_ce),
        .we    (coef_we),
        .addr  (coef_addr),
        .wdata (coef_wdata),
        .rdata (coef_rdata)
    );

    // receive bus
    rx_pipe u_rx_pipe (
        .rx_clk (rx_clk),
        .rx_in  (rx_in),
        .rx_out (rx_out)
    );

    // scan outputs are stitched by the flow
    assign scan_out = 8'b0;

endmodule
