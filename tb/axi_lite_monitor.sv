// AXI4-Lite protocol checker on the master side of the slave port
`timescale 1ns/1ps
module axi_lite_monitor (
    input  logic        clk_core,
    input  logic        half_phase,
    input  logic        enable,
    input  logic        aresetn,
    input  logic [11:0] awaddr,
    input  logic        awvalid,
    input  logic        awready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [11:0] araddr,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    input  logic        rready
);

    // previous samples
    logic        started = 1'b0;
    logic        previous_hp = 1'b0;
    logic        previous_reset = 1'b0;
    logic [69:0] previous_slave = '0;
    logic [78:0] previous_master = '0;
    logic        pending_aw = 1'b0;
    logic        pending_w = 1'b0;
    logic        pending_ar = 1'b0;
    int          writes_open = 0;
    int          reads_open = 0;
    logic        held_aw = 1'b0;
    logic        held_w = 1'b0;
    logic        held_ar = 1'b0;
    logic        held_b = 1'b0;
    logic        held_r = 1'b0;
    logic [11:0] held_awaddr = '0;
    logic [35:0] held_wbeat = '0;
    logic [11:0] held_araddr = '0;
    logic [1:0]  held_bresp = '0;
    logic [33:0] held_rbeat = '0;
    int          reset_edges = 0;
    longint      samples = 0;

    wire [69:0] slave_now = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata, 29'd0};
    wire [78:0] master_now = {awaddr, awvalid, wdata, wstrb, wvalid, bready, araddr, arvalid, rready, 14'd0};

    task automatic fail(input string message);
        $display("BENCH FAIL axi at %0t ps: %s", $time, message);
        $finish;
    endtask

    always @(negedge clk_core) begin
        samples = samples + 1;
        if (enable && started) begin
            // change points
            if (slave_now != previous_slave && !previous_hp && !previous_reset && aresetn)
                fail($sformatf("slave outputs changed on a clk_core edge that is no clk_half edge (%h -> %h)",
                               previous_slave, slave_now));
            if (master_now != previous_master && !half_phase && !previous_reset && aresetn)
                fail("master outputs changed outside a half_phase cycle");
        end

        if (!aresetn) begin
            pending_aw = 1'b0;
            pending_w = 1'b0;
            pending_ar = 1'b0;
            writes_open = 0;
            reads_open = 0;
            held_aw = 1'b0;
            held_w = 1'b0;
            held_ar = 1'b0;
            held_b = 1'b0;
            held_r = 1'b0;
        end

        if (enable && half_phase) begin
            if (!aresetn) begin
                reset_edges = reset_edges + 1;
                if (reset_edges > 2 && (awready || arready))
                    fail("AWREADY or ARREADY high while s_axi_aresetn is held");
                if (reset_edges > 2 && (bvalid || rvalid))
                    fail("BVALID or RVALID high while s_axi_aresetn is held");
            end else begin
                reset_edges = 0;

                // master holds a request until it is taken
                if (held_aw && !(awvalid && awaddr == held_awaddr))
                    fail("AWVALID dropped or AWADDR changed before AWREADY");
                if (held_w && !(wvalid && {wdata, wstrb} == held_wbeat))
                    fail("WVALID dropped or W payload changed before WREADY");
                if (held_ar && !(arvalid && araddr == held_araddr))
                    fail("ARVALID dropped or ARADDR changed before ARREADY");

                // slave holds a response until it is taken
                if (held_b && !(bvalid && bresp == held_bresp))
                    fail("BVALID dropped or BRESP changed before BREADY");
                if (held_r && !(rvalid && {rdata, rresp} == held_rbeat))
                    fail("RVALID dropped or R payload changed before RREADY");

                // responses only for requests
                if (bvalid && writes_open == 0)
                    fail("BVALID without an accepted write");
                if (rvalid && reads_open == 0)
                    fail("RVALID without an accepted read");

                // handshakes at the clk_half edge that ends this cycle
                if (awvalid && awready) begin
                    if (pending_aw)
                        fail("second AW accepted before its write completed");
                    pending_aw = 1'b1;
                end
                if (wvalid && wready) begin
                    if (pending_w)
                        fail("second W accepted before its write completed");
                    pending_w = 1'b1;
                end
                if (bvalid && bready)
                    writes_open = writes_open - 1;
                if (pending_aw && pending_w) begin
                    pending_aw = 1'b0;
                    pending_w = 1'b0;
                    writes_open = writes_open + 1;
                end
                if (rvalid && rready)
                    reads_open = reads_open - 1;
                if (arvalid && arready)
                    reads_open = reads_open + 1;
                if (writes_open > 1 || reads_open > 1)
                    fail("more than one transfer outstanding on a channel");

                held_aw = awvalid && !awready;
                held_w = wvalid && !wready;
                held_ar = arvalid && !arready;
                held_b = bvalid && !bready;
                held_r = rvalid && !rready;
                held_awaddr = awaddr;
                held_wbeat = {wdata, wstrb};
                held_araddr = araddr;
                held_bresp = bresp;
                held_rbeat = {rdata, rresp};
            end
        end

        previous_hp = half_phase;
        previous_reset = !aresetn;
        previous_slave = slave_now;
        previous_master = master_now;
        started = enable;
    end

endmodule
