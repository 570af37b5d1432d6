// Phase of clk_half and clk_qtr against clk_core from the power-up reset on, through
// resets and after a scan shift
`timescale 1ns/1ps

module divider_phase_tb;

    localparam integer MIN_RESET_EDGES = 32;
    // half_phase is judged from this many clk_core edges into a reset that follows a
    // random state: the synchronizer, the clear and one clk_qtr period are at most
    // eight. The AXI slave may leave its reset from edge 16 on, with rst_n still low.
    localparam integer PHASE_CHECK_EDGES = 12;
    localparam integer AXI_RELEASE_EDGES = 16;
    localparam integer MAX_ERRORS = 20;

    reg          clk_core = 1'b0;
    reg          clk_rx = 1'b0;
    reg          scan_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          s_axi_aresetn = 1'b0;
    wire         half_phase;
    reg  [15:0]  tx_i = 16'd0;
    reg  [15:0]  tx_q = 16'd0;
    reg  [9:0]   tx_env = 10'd0;
    reg          tx_valid = 1'b0;
    wire [15:0]  dac_i;
    wire [15:0]  dac_q;
    wire [9:0]   dac_env;
    wire         dac_valid;
    reg  [11:0]  fb_i = 12'd0;
    reg  [11:0]  fb_q = 12'd0;
    reg          fb_valid = 1'b0;
    reg  [11:0]  s_axi_awaddr = 12'd0;
    reg          s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg  [3:0]   s_axi_wstrb = 4'd0;
    reg          s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    reg          s_axi_bready = 1'b0;
    reg  [11:0]  s_axi_araddr = 12'd0;
    reg          s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    reg          s_axi_rready = 1'b0;
    reg  [128:0] rx_in = 129'd0;
    wire [128:0] rx_out;
    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    abalone_dpd dut (
        .clk_core(clk_core),
        .clk_rx(clk_rx),
        .scan_clk(scan_clk),
        .rst_n(rst_n),
        .s_axi_aresetn(s_axi_aresetn),
        .half_phase(half_phase),
        .tx_i(tx_i),
        .tx_q(tx_q),
        .tx_env(tx_env),
        .tx_valid(tx_valid),
        .dac_i(dac_i),
        .dac_q(dac_q),
        .dac_env(dac_env),
        .dac_valid(dac_valid),
        .fb_i(fb_i),
        .fb_q(fb_q),
        .fb_valid(fb_valid),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .rx_in(rx_in),
        .rx_out(rx_out),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // probes
    // The script writes these assignments: the divided clocks at a register clock
    // pin inside each domain, and the three domain resets.
    wire half_leaf;
    wire qtr_leaf;
    wire core_release;
    wire half_release;
    wire qtr_release;
    wire half_divider_state;
    wire half_copy_state;
    wire qtr_divider_state;
    wire qtr_copy_state;
    wire reset_seen_state;
    wire reset_seen_prev_state;
    `include "probes.svh"

    integer  errors = 0;
    integer  edge_count = 0;
    realtime core_rise_time = -1.0;
    realtime scan_rise_time = -1.0;
    realtime scan_fall_time = -1.0;
    realtime mode_switch_time = -1.0;
    reg      core_running = 1'b1;
    integer  mode_switch_edges = 0;

    task report_error;
        input string message;
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS) begin
                $display("ERROR at %0.3f ns, clk_core edge %0d: %0s", $realtime, edge_count, message);
            end
        end
    endtask

    // clk_core
    // The bench knows each rising edge before it drives it, so a monitor that wakes
    // in the same time step can compare against it without a race.
    always begin
        #0.444;
        if (core_running) begin
            core_rise_time = $realtime;
            edge_count = edge_count + 1;
            clk_core = 1'b1;
        end
        #0.445;
        clk_core = 1'b0;
    end

    always begin
        #0.509 clk_rx = 1'b1;
        #0.50825 clk_rx = 1'b0;
    end

    // divided clocks change only on a rising clock edge
    // Changes before the first edge are the random start settling.
    always @(half_leaf) begin
        if ($realtime == mode_switch_time) begin
            mode_switch_edges = mode_switch_edges + 1;
        end else if (edge_count > 0 && !test_mode && $realtime != core_rise_time) begin
            report_error("clk_half changed away from a clk_core rising edge");
        end else if (test_mode && $realtime != scan_rise_time && $realtime != scan_fall_time) begin
            report_error("clk_half changed away from a scan_clk edge in shift mode");
        end
    end

    always @(qtr_leaf) begin
        if ($realtime == mode_switch_time) begin
            mode_switch_edges = mode_switch_edges + 1;
        end else if (edge_count > 0 && !test_mode && $realtime != core_rise_time) begin
            report_error("clk_qtr changed away from a clk_core rising edge");
        end else if (test_mode && $realtime != scan_rise_time && $realtime != scan_fall_time) begin
            report_error("clk_qtr changed away from a scan_clk edge in shift mode");
        end
    end

    // rising edges, by clk_core edge
    integer half_rise_edge = -1;
    integer qtr_rise_edge = -1;
    integer scan_rises = 0;
    integer half_scan_rises = 0;
    integer qtr_scan_rises = 0;

    always @(posedge half_leaf) begin
        if ($realtime != mode_switch_time) begin
            if (!test_mode) begin
                half_rise_edge = edge_count;
            end else begin
                half_scan_rises = half_scan_rises + 1;
            end
        end
    end

    always @(posedge qtr_leaf) begin
        if ($realtime != mode_switch_time) begin
            if (!test_mode) begin
                qtr_rise_edge = edge_count;
            end else begin
                qtr_scan_rises = qtr_scan_rises + 1;
            end
        end
    end

    // checks in the middle of each clk_core cycle
    reg     phase_checking = 1'b0;
    reg     announced = 1'b0;
    reg     announced_valid = 1'b0;
    reg     steady = 1'b0;
    reg     judging = 1'b1;
    reg     half_rose;
    reg     qtr_rose;
    integer last_half_rise = 0;
    integer last_qtr_rise = 0;
    integer half_rises_checked = 0;
    integer qtr_rises_checked = 0;
    integer announcements_checked = 0;
    reg     previous_core_release = 1'b0;
    reg     previous_half_release = 1'b0;
    reg     previous_qtr_release = 1'b0;
    integer rst_n_rise_edge = 0;
    integer release_offset = -1;
    integer releases = 0;
    reg     core_rose;
    reg     half_release_rose;
    reg     qtr_release_rose;

    // the random start
    // Dividers in step with their copies or not, and whether the flops that see
    // rst_n change in the first edges, which clears the dividers on its own. A start
    // out of step without that change is the hard one.
    integer out_of_step_start = -1;
    reg     reset_seen_changed = 1'b0;
    reg [3:0] start_state;

    initial begin
        #0.2;
        reset_seen_changed = reset_seen_changed | (reset_seen_state != reset_seen_prev_state);
    end

    always @(negedge clk_core) begin
        if (edge_count >= 1 && edge_count <= 4) begin
            reset_seen_changed = reset_seen_changed | (reset_seen_state != reset_seen_prev_state);
        end
        if (edge_count == 1 && out_of_step_start < 0) begin
            out_of_step_start = (half_divider_state != half_copy_state || qtr_divider_state != qtr_copy_state) ? 1 : 0;
            start_state = {half_divider_state, half_copy_state, qtr_divider_state, qtr_copy_state};
        end
        if (edge_count == 4 && out_of_step_start >= 0) begin
            $display("start: clk_half divider %0d and copy %0d, clk_qtr divider %0d and copy %0d after edge 1, reset_seen %0s in edges 0 to 4: %0s",
                     start_state[3], start_state[2], start_state[1], start_state[0],
                     reset_seen_changed ? "changed" : "steady",
                     !out_of_step_start ? "in step" : reset_seen_changed ? "out of step" : "out of step, no clear on rst_n");
        end
        if (core_running && !test_mode) begin
            half_rose = (half_rise_edge == edge_count);
            qtr_rose = (qtr_rise_edge == edge_count);

            // every clk_qtr rising edge is a clk_half rising edge
            if (qtr_rose && !half_rose) begin
                report_error("clk_qtr rose on an edge where clk_half did not");
            end

            // half_phase is high in exactly the cycles that end on a clk_half rising edge
            if (phase_checking && announced_valid) begin
                announcements_checked = announcements_checked + 1;
                if (half_rose && !announced) begin
                    report_error("clk_half rose at the end of a cycle in which half_phase was low");
                end
                if (!half_rose && announced) begin
                    report_error("half_phase was high but clk_half did not rise at the end of the cycle");
                end
            end
            announced = half_phase;
            announced_valid = phase_checking;

            // out of reset, clk_half rises every second and clk_qtr every fourth edge
            if (steady) begin
                if (half_rose) begin
                    half_rises_checked = half_rises_checked + 1;
                    if (edge_count - last_half_rise != 2) begin
                        report_error("clk_half period is not two clk_core periods");
                    end
                end else if (edge_count - last_half_rise >= 2) begin
                    report_error("clk_half missed its edge");
                end
                if (qtr_rose) begin
                    qtr_rises_checked = qtr_rises_checked + 1;
                    if (edge_count - last_qtr_rise != 4) begin
                        report_error("clk_qtr period is not four clk_core periods");
                    end
                end else if (edge_count - last_qtr_rise >= 4) begin
                    report_error("clk_qtr missed its edge");
                end
            end
            if (half_rose) begin
                last_half_rise = edge_count;
            end
            if (qtr_rose) begin
                last_qtr_rise = edge_count;
            end

            // all three domains leave reset on one clk_qtr rising edge, at a fixed offset from rst_n
            core_rose = core_release && !previous_core_release;
            half_release_rose = half_release && !previous_half_release;
            qtr_release_rose = qtr_release && !previous_qtr_release;
            if (judging && rst_n && (core_rose || half_release_rose || qtr_release_rose)) begin
                releases = releases + 1;
                if (!(core_rose && half_release_rose && qtr_release_rose)) begin
                    report_error("the three domain resets were not released on one clk_core edge");
                end
                if (!qtr_rose) begin
                    report_error("the domain resets were released on an edge that is not a clk_qtr rising edge");
                end
                if (release_offset < 0) begin
                    release_offset = edge_count - rst_n_rise_edge;
                end else if (edge_count - rst_n_rise_edge != release_offset) begin
                    report_error("the domain resets left reset at another offset from rst_n than before");
                end
                $display("domains released on clk_core edge %0d, %0d edges after rst_n rose, on a clk_qtr rising edge: %0s",
                         edge_count, edge_count - rst_n_rise_edge, qtr_rose ? "yes" : "no");
                steady = 1'b1;
            end
            previous_core_release = core_release;
            previous_half_release = half_release;
            previous_qtr_release = qtr_release;
        end
    end

    // stimulus
    task wait_edges;
        input integer count;
        begin
            repeat (count) begin
                @(negedge clk_core);
            end
        end
    endtask

    // Changes rst_n in the middle of the cycle that follows an edge of the given
    // number modulo 4, so successive resets meet every phase of clk_qtr.
    task wait_phase;
        input integer phase;
        begin
            @(negedge clk_core);
            while (edge_count % 4 != phase) begin
                @(negedge clk_core);
            end
        end
    endtask

    task release_reset;
        begin
            rst_n = 1'b1;
            rst_n_rise_edge = edge_count;
        end
    endtask

    task reset_episode;
        input integer assert_phase;
        input integer hold_edges;
        begin
            wait_phase(assert_phase);
            rst_n = 1'b0;
            steady = 1'b0;
            wait_edges(hold_edges);
            release_reset;
            $display("rst_n low for %0d clk_core edges, released after edge %0d (phase %0d of clk_qtr's four)",
                     hold_edges, edge_count, edge_count % 4);
            wait_edges(64);
        end
    endtask

    integer cycle;
    integer expected_releases;
    integer shift_cycles;

    initial begin
        if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
            shift_cycles = 200;
        end

        // power-up reset
        // The dividers may start out of step with their copies. half_phase is judged
        // while rst_n is still low, since the AXI slave serves from its own reset on.
        wait_edges(PHASE_CHECK_EDGES);
        phase_checking = 1'b1;
        wait_edges(AXI_RELEASE_EDGES - PHASE_CHECK_EDGES);
        s_axi_aresetn = 1'b1;
        wait_edges(MIN_RESET_EDGES);
        release_reset;
        $display("power-up: rst_n released after edge %0d", edge_count);
        wait_edges(64);

        // second and further resets at the minimum length, one for each release phase
        reset_episode(1, MIN_RESET_EDGES);
        reset_episode(2, MIN_RESET_EDGES);
        reset_episode(3, MIN_RESET_EDGES);
        reset_episode(0, MIN_RESET_EDGES + 4);

        // scan shift episode
        // The functional clocks stop low and test_mode switches while every clock is
        // low. A mux switch can itself give a divided root an edge, so changes at that
        // instant are counted and not judged.
        @(negedge clk_core);
        core_running = 1'b0;
        judging = 1'b0;
        phase_checking = 1'b0;
        announced_valid = 1'b0;
        steady = 1'b0;
        #2;
        mode_switch_time = $realtime;
        test_mode = 1'b1;
        #2 scan_en = 1'b1;
        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            #2 scan_in = $random;
            #3;
            scan_rise_time = $realtime;
            scan_rises = scan_rises + 1;
            scan_clk = 1'b1;
            #5;
            scan_fall_time = $realtime;
            scan_clk = 1'b0;
        end
        #2 scan_en = 1'b0;
        #2;
        mode_switch_time = $realtime;
        test_mode = 1'b0;
        #2;
        core_running = 1'b1;
        $display("shift: %0d scan_clk cycles, clk_half rose %0d and clk_qtr %0d times", shift_cycles,
                 half_scan_rises, qtr_scan_rises);
        if (half_scan_rises != scan_rises || qtr_scan_rises != scan_rises) begin
            report_error("in shift mode the divided roots did not follow scan_clk edge for edge");
        end

        // reset after the shift
        // The shift scrambled the divider copies and the reset sequencer, so the
        // domain resets are judged again from rst_n, and half_phase from the same
        // number of edges into the reset as at power-up.
        wait_edges(10);
        wait_phase(2);
        rst_n = 1'b0;
        judging = 1'b1;
        wait_edges(PHASE_CHECK_EDGES);
        phase_checking = 1'b1;
        wait_edges(MIN_RESET_EDGES - PHASE_CHECK_EDGES);
        release_reset;
        $display("after shift: rst_n low for %0d clk_core edges, released after edge %0d (phase %0d)",
                 MIN_RESET_EDGES, edge_count, edge_count % 4);
        wait_edges(64);
        reset_episode(3, MIN_RESET_EDGES);

        // summary
        expected_releases = 7;
        if (releases != expected_releases) begin
            report_error("the domain resets were not released once after every rst_n");
        end
        $display("%0d half_phase cycles, %0d clk_half and %0d clk_qtr steady periods checked, %0d releases at offset %0d, %0d divided-root changes at mode switches",
                 announcements_checked, half_rises_checked, qtr_rises_checked, releases, release_offset, mode_switch_edges);
        if (out_of_step_start < 0) begin
            report_error("the start state of the dividers was not read");
        end
        if (errors == 0 && announcements_checked > 0 && half_rises_checked > 0 && qtr_rises_checked > 0) begin
            $display("DIVIDER PHASE PASS");
        end else begin
            $display("DIVIDER PHASE FAIL: %0d errors", errors);
        end
        $finish(0);
    end

    // watchdog
    initial begin
        #100000;
        $display("DIVIDER PHASE FAIL: watchdog");
        $finish(0);
    end

endmodule
