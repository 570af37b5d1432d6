// Four-state check of the ports and registers after the minimum resets, from an unknown start
`timescale 1ns/1ps

module reset_xcheck;

    localparam integer LATENCY = 18;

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

    // clocks at the signoff periods
    initial begin
        forever begin
            #0.445 clk_core = 1'b1;
            #0.444 clk_core = 1'b0;
        end
    end

    initial begin
        forever begin
            #0.509 clk_rx = 1'b1;
            #0.508 clk_rx = 1'b0;
        end
    end

    integer errors = 0;
    integer cycle = 0;
    integer rst_low_edges = 0;
    integer axi_low_edges = 0;
    reg     axi_checked = 1'b0;
    reg     core_checked = 1'b0;
    reg     hp_now = 1'b0;

    always @(posedge clk_core) begin
        cycle = cycle + 1;
        if (!rst_n)
            rst_low_edges = rst_low_edges + 1;
        if (hp_now === 1'b1 && !s_axi_aresetn)
            axi_low_edges = axi_low_edges + 1;
        #0.010;
        hp_now = half_phase;
    end

    // unknown control outputs
    always @(negedge clk_core) begin
        if (axi_checked && errors < 20 && ^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                                             s_axi_arready, s_axi_rvalid, s_axi_rresp} === 1'bx) begin
            $display("XCHECK FAIL cycle %0d: AXI control output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                     cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
            errors = errors + 1;
        end
        if (core_checked && errors < 20 && ^{dac_valid, half_phase, dac_i, dac_q, dac_env} === 1'bx) begin
            $display("XCHECK FAIL cycle %0d: half_phase %b dac_valid %b dac_i %h dac_q %h dac_env %h",
                     cycle, half_phase, dac_valid, dac_i, dac_q, dac_env);
            errors = errors + 1;
        end
    end

    task wait_hp;
        begin
            @(posedge clk_core);
            #0.020;
            while (hp_now !== 1'b1) begin
                @(posedge clk_core);
                #0.020;
            end
        end
    endtask

    task axi_read;
        input  [11:0] addr;
        output [31:0] data;
        output [1:0]  resp;
        integer n;
        reg done;
        reg accepted;
        begin
            done = 1'b0;
            accepted = 1'b0;
            n = 0;
            wait_hp;
            s_axi_araddr = addr;
            s_axi_arvalid = 1'b1;
            s_axi_rready = 1'b1;
            while (!done) begin
                @(negedge clk_core);
                if (s_axi_arvalid && s_axi_arready === 1'b1)
                    accepted = 1'b1;
                if (s_axi_rvalid === 1'b1) begin
                    data = s_axi_rdata;
                    resp = s_axi_rresp;
                    done = 1'b1;
                end
                wait_hp;
                if (accepted)
                    s_axi_arvalid = 1'b0;
                n = n + 1;
                if (n > 3000) begin
                    $display("XCHECK FAIL read of %h got no response", addr);
                    errors = errors + 1;
                    data = 32'hx;
                    resp = 2'bxx;
                    done = 1'b1;
                end
            end
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
        end
    endtask

    task expect_reg;
        input [11:0] addr;
        input [31:0] expected;
        input [31:0] mask;
        reg [31:0] data;
        reg [1:0] resp;
        begin
            axi_read(addr, data, resp);
            if (resp !== 2'b00 || ^data === 1'bx || (data & mask) !== (expected & mask)) begin
                $display("XCHECK FAIL register %h reads %h (resp %b), expected %h under mask %h", addr, data, resp,
                         expected, mask);
                errors = errors + 1;
            end
        end
    endtask

    // sample stream and its output 18 cycles on
    reg        streaming = 1'b0;
    reg [15:0] sent_i [0:63];
    reg [15:0] sent_q [0:63];
    reg [9:0]  sent_env [0:63];
    reg        sent_valid [0:63];
    integer    samples_checked = 0;

    always @(posedge clk_core) begin
        #0.015;
        if (streaming) begin
            tx_i = $random;
            tx_q = $random;
            tx_env = $random;
            tx_valid = 1'b1;
        end else begin
            tx_valid = 1'b0;
        end
        sent_i[cycle % 64] = tx_i;
        sent_q[cycle % 64] = tx_q;
        sent_env[cycle % 64] = tx_env;
        sent_valid[cycle % 64] = tx_valid;
    end

    always @(negedge clk_core) begin : output_check
        integer slot;
        slot = (cycle - LATENCY) % 64;
        if (core_checked && cycle > LATENCY + 40 && errors < 20) begin
            if (sent_valid[slot] ? (dac_valid !== 1'b1 || dac_i !== sent_i[slot] || dac_q !== sent_q[slot])
                                 : (dac_valid !== 1'b0 || dac_i !== 16'd0 || dac_q !== 16'd0)) begin
                $display("XCHECK FAIL cycle %0d: tx (%h, %h, valid %b) 18 cycles ago, dac (%h, %h, valid %b)", cycle,
                         sent_i[slot], sent_q[slot], sent_valid[slot], dac_i, dac_q, dac_valid);
                errors = errors + 1;
            end
            if (dac_env !== sent_env[slot]) begin
                $display("XCHECK FAIL cycle %0d: tx_env %h 18 cycles ago, dac_env %h", cycle, sent_env[slot], dac_env);
                errors = errors + 1;
            end
            if (sent_valid[slot])
                samples_checked = samples_checked + 1;
        end
    end

    reg [31:0] status;
    reg [1:0]  resp;
    integer k;
    integer polls;

    initial begin
        #100000;
        $display("XCHECK FAIL watchdog");
        $finish(0);
    end

    initial begin
        // both resets from time zero
        // The divided clocks are unknown until the divider clear on rst_n's release, so
        // rst_n goes first and s_axi_aresetn then gets its 4 clk_half edges on known clocks.
        while (rst_low_edges < 32)
            @(posedge clk_core);
        #0.300;
        rst_n = 1'b1;
        // the domains leave reset 15 clk_core edges after rst_n rises
        repeat (16)
            @(posedge clk_core);
        @(negedge clk_core);
        core_checked = 1'b1;
        while (axi_low_edges < 4)
            @(posedge clk_core);
        #0.300;
        s_axi_aresetn = 1'b1;
        @(negedge clk_core);
        axi_checked = 1'b1;

        // the outputs read zero until the first sample
        // AXI registers at their reset values
        expect_reg(12'h000, 32'hAB0D_0100, 32'hFFFF_FF00);
        for (k = 0; k < 7; k = k + 1)
            expect_reg(12'h010 + 4 * k, 4096 * (k + 1), 32'h0000_FFFF);
        expect_reg(12'h030, 32'h400, 32'h00FF_FFFF);
        expect_reg(12'h034, 32'h0, 32'h1F);
        expect_reg(12'h038, 32'h4, 32'hF);
        expect_reg(12'h03C, 32'h0, 32'h00FF_FFFF);
        polls = 0;
        status = 32'h0;
        while (status[1] !== 1'b1 && polls < 200) begin
            axi_read(12'h008, status, resp);
            polls = polls + 1;
        end
        expect_reg(12'h008, 32'h2, 32'h371F);
        for (k = 0; k < 26; k = k + 1)
            expect_reg(12'h100 + 4 * k, (k == 0) ? 32'h1000 : 32'h0, 32'hFFFF_FFFF);

        // identity table: dac equals tx
        streaming = 1'b1;
        repeat (64) @(posedge clk_core);
        streaming = 1'b0;
        repeat (LATENCY + 4) @(posedge clk_core);
        if (samples_checked < 60) begin
            $display("XCHECK FAIL only %0d samples checked", samples_checked);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d errors", errors);
        $finish(0);
    end

endmodule
