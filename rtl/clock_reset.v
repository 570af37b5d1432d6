// Clock roots, dividers and reset sequencing
//
// A test mux in front of each tree root selects scan_clk under test_mode. Two divider
// flops on the clk_core root make clk_half and clk_qtr, and copies of them on the
// clk_core tree give half_phase and qtr_phase, so no data path starts at the root.
// Each change of the synchronized rst_n clears the dividers once, a clear in each
// clk_qtr period of the reset keeps them in step with their copies, and all three
// domains leave reset together on the third clk_qtr edge after the last clear.
module clock_reset (
    input  wire clk_core,
    input  wire clk_rx,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire rst_n,
    input  wire s_axi_aresetn,
    output wire core_clk,
    output wire half_clk,
    output wire qtr_clk,
    output wire rx_clk,
    output wire half_phase,
    output wire qtr_phase,
    output wire qtr_phase_half,
    output wire core_rst_n,
    output wire half_rst_n,
    output wire qtr_rst_n,
    output wire axi_rst_n
);

    wire core_sync_n;
    wire half_divided;
    wire qtr_divided;
    wire scan_delay1;
    wire scan_delay2;
    wire scan_delay3;
    wire scan_delay4;
    wire scan_matched;

    reg  reset_seen;
    reg  reset_seen_prev;
    reg  divider_clear;
    reg  half_divider;
    reg  qtr_divider;
    reg  half_copy;
    reg  qtr_copy;
    reg  half_phase_reg;
    reg  qtr_phase_reg;
    reg  [1:0] qtr_edges;
    reg  release_n;
    reg  qtr_next_half;
    reg  core_rst_n_reg;
    reg  half_rst_n_reg;
    reg  qtr_rst_n_reg;
    reg  qtr_phase_half_reg;

    wire clear_next;
    wire half_copy_next;
    wire qtr_copy_next;
    wire half_phase_next;
    wire qtr_phase_next;
    wire release_next;

    // core and receive roots
    clock_mux u_core_mux (
        .clk0   (clk_core),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (core_clk)
    );

    clock_mux u_rx_mux (
        .clk0   (clk_rx),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (rx_clk)
    );

    // rst_n synchronizer
    sync_2ff u_core_sync (
        .clk         (core_clk),
        .reset_n_in  (rst_n),
        .reset_n_out (core_sync_n)
    );

    // The synchronizer asserts asynchronously, so only this flop samples it and the
    // logic below works from its output.
    always @(posedge core_clk) begin
        reset_seen <= core_sync_n;
        reset_seen_prev <= reset_seen;
    end

    // Clear the dividers once after each change of reset_seen, and in reset also in
    // every cycle that their copies end at the last state of a clk_qtr period, where
    // the next state is the cleared one. To dividers in step with their copies that
    // clear changes nothing, and the divided clocks run on through the reset. Dividers
    // that powered up out of step are brought into step by it while rst_n is still
    // low, by holding a divided clock one clk_core period longer in its state, so
    // half_phase marks the clk_half edges before s_axi_aresetn can release the AXI
    // slave. A power-up with rst_n low gives no change of reset_seen to clear on.
    assign clear_next = (reset_seen ^ reset_seen_prev) | (~reset_seen & half_copy_next & ~qtr_copy_next);

    always @(posedge core_clk) begin
        divider_clear <= clear_next;
    end

    // divider flops on the root
    always @(posedge core_clk) begin
        half_divider <= ~half_divider & ~divider_clear;
        qtr_divider <= (half_divider ? qtr_divider : ~qtr_divider) & ~divider_clear;
    end

    BUFx2_ASAP7_75t_R u_half_buf (
        .A (half_divider),
        .Y (half_divided)
    );

    BUFx2_ASAP7_75t_R u_qtr_buf (
        .A (qtr_divider),
        .Y (qtr_divided)
    );

    // Shift mode takes scan_clk from the core root through cells standing in for the
    // divider flop and its buffer, so both modes see the same offset between trees.
    BUFx2_ASAP7_75t_R u_scan_delay0 (
        .A (core_clk),
        .Y (scan_delay1)
    );

    BUFx2_ASAP7_75t_R u_scan_delay1 (
        .A (scan_delay1),
        .Y (scan_delay2)
    );

    BUFx2_ASAP7_75t_R u_scan_delay2 (
        .A (scan_delay2),
        .Y (scan_delay3)
    );

    BUFx2_ASAP7_75t_R u_scan_delay3 (
        .A (scan_delay3),
        .Y (scan_delay4)
    );

    BUFx2_ASAP7_75t_R u_scan_delay4 (
        .A (scan_delay4),
        .Y (scan_matched)
    );

    // divided roots
    clock_mux u_half_mux (
        .clk0   (half_divided),
        .clk1   (scan_matched),
        .select (test_mode),
        .clk    (half_clk)
    );

    clock_mux u_qtr_mux (
        .clk0   (qtr_divided),
        .clk1   (scan_matched),
        .select (test_mode),
        .clk    (qtr_clk)
    );

    // divider copies and phase flags
    assign half_copy_next = ~half_copy & ~divider_clear;
    assign qtr_copy_next = (half_copy ? qtr_copy : ~qtr_copy) & ~divider_clear;

    // A flag must stay low in a clear cycle, because the clear holds off the edge that
    // the next state alone would announce.
    assign half_phase_next = ~half_copy_next & ~clear_next;
    assign qtr_phase_next = ~half_copy_next & ~qtr_copy_next & ~clear_next;

    always @(posedge core_clk) begin
        half_copy <= half_copy_next;
        qtr_copy <= qtr_copy_next;
        half_phase_reg <= half_phase_next;
        qtr_phase_reg <= qtr_phase_next;
    end

    assign half_phase = half_phase_reg;
    assign qtr_phase = qtr_phase_reg;

    // clk_qtr edges since the last clear
    always @(posedge core_clk) begin
        if (divider_clear) begin
            qtr_edges <= 2'd0;
        end else if (qtr_phase_reg && (qtr_edges != 2'd2)) begin
            qtr_edges <= qtr_edges + 2'd1;
        end
    end

    // Release is raised in the clk_core cycle that ends on the third clk_qtr edge after
    // the last clear, so every domain has seen reset on two of its own edges by then.
    assign release_next = reset_seen & ~divider_clear & (release_n | (qtr_phase_next & (qtr_edges == 2'd2)));

    // Whatever the divided domains sample from here changes only on clk_core edges that
    // are not clk_half edges. A divided clock edge comes one delta after the clk_core
    // flops update in zero-delay simulation, so this keeps RTL and gates in step.
    always @(posedge core_clk) begin
        if (!half_phase_reg) begin
            release_n <= release_next;
            qtr_next_half <= qtr_copy_next;
        end
    end

    // domain resets
    always @(posedge core_clk) begin
        core_rst_n_reg <= release_n;
    end

    always @(posedge half_clk) begin
        half_rst_n_reg <= release_n;
        qtr_phase_half_reg <= qtr_next_half;
    end

    always @(posedge qtr_clk) begin
        qtr_rst_n_reg <= release_n;
    end

    assign core_rst_n = core_rst_n_reg;
    assign half_rst_n = half_rst_n_reg;
    assign qtr_rst_n = qtr_rst_n_reg;
    assign qtr_phase_half = qtr_phase_half_reg;

    // s_axi_aresetn synchronizer
    sync_2ff u_axi_sync (
        .clk         (half_clk),
        .reset_n_in  (s_axi_aresetn),
        .reset_n_out (axi_rst_n)
    );

endmodule
