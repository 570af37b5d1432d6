// Shadow and active region table with the staged load between them.
// The solver writes the shadow word by word on clk_qtr, each word behind its own
// clock gate, then holds tbl_load_req. On clk_core the active thresholds load on
// edge E and the active a, b, c24 and c25 on edge E + 1, so the first sample
// compared against the new thresholds is also the first to select from the new
// table. tbl_load_ack rises with the table load and falls once the request has.
module region_table (
    input  wire         core_clk,
    input  wire         qtr_clk,
    input  wire         core_rst_n,
    input  wire         qtr_rst_n,
    input  wire         scan_en,
    input  wire         tbl_wr_en,
    input  wire [5:0]   tbl_wr_addr,
    input  wire [35:0]  tbl_wr_data,
    input  wire         tbl_load_req,
    output reg          tbl_load_ack,
    output reg  [111:0] thresholds,
    output reg  [863:0] table_a,
    output reg  [863:0] table_b,
    output reg  [55:0]  supply
);

    // reset values, Tk = 4096 k and the identity table
    localparam [111:0] THRESHOLD_RESET = {16'h7000, 16'h6000, 16'h5000, 16'h4000, 16'h3000, 16'h2000, 16'h1000};
    localparam [35:0] UNIT_GAIN = {18'd4096, 18'd0};
    localparam [863:0] TABLE_B_RESET = {576'd0, {8{UNIT_GAIN}}};

    // shadow thresholds, addresses 0 to 6
    wire [111:0] shadow_thresholds;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : shadow_threshold
            wire word_enable = tbl_wr_en & (tbl_wr_addr == k);
            wire word_clk;
            reg [15:0] value;

            clock_gate u_gate (
                .clk         (qtr_clk),
                .enable      (word_enable | ~qtr_rst_n),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                if (!qtr_rst_n) begin
                    value <= THRESHOLD_RESET[16*k +: 16];
                end else begin
                    value <= tbl_wr_data[15:0];
                end
            end

            assign shadow_thresholds[16*k +: 16] = value;
        end
    endgenerate

    // shadow a and b, entry 8m + j at addresses 8 + 2(8m + j) and the next
    wire [863:0] shadow_a;
    wire [863:0] shadow_b;

    generate
        for (k = 0; k < 24; k = k + 1) begin : shadow_entry
            wire a_enable = tbl_wr_en & (tbl_wr_addr == 8 + 2 * k);
            wire b_enable = tbl_wr_en & (tbl_wr_addr == 9 + 2 * k);
            wire a_clk;
            wire b_clk;
            reg [35:0] a_value;
            reg [35:0] b_value;

            clock_gate u_a_gate (
                .clk         (qtr_clk),
                .enable      (a_enable | ~qtr_rst_n),
                .test_enable (scan_en),
                .gclk        (a_clk)
            );

            clock_gate u_b_gate (
                .clk         (qtr_clk),
                .enable      (b_enable | ~qtr_rst_n),
                .test_enable (scan_en),
                .gclk        (b_clk)
            );

            always @(posedge a_clk) begin
                if (!qtr_rst_n) begin
                    a_value <= 36'd0;
                end else begin
                    a_value <= tbl_wr_data;
                end
            end

            always @(posedge b_clk) begin
                if (!qtr_rst_n) begin
                    b_value <= TABLE_B_RESET[36*k +: 36];
                end else begin
                    b_value <= tbl_wr_data;
                end
            end

            assign shadow_a[36*k +: 36] = a_value;
            assign shadow_b[36*k +: 36] = b_value;
        end
    endgenerate

    // shadow c24 and c25, addresses 56 and 57
    wire [55:0] shadow_supply;

    generate
        for (k = 0; k < 2; k = k + 1) begin : shadow_supply_word
            wire word_enable = tbl_wr_en & (tbl_wr_addr == 56 + k);
            wire word_clk;
            reg [27:0] value;

            clock_gate u_gate (
                .clk         (qtr_clk),
                .enable      (word_enable | ~qtr_rst_n),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                if (!qtr_rst_n) begin
                    value <= 28'd0;
                end else begin
                    value <= tbl_wr_data[27:0];
                end
            end

            assign shadow_supply[28*k +: 28] = value;
        end
    endgenerate

    // load sequence on clk_core
    // tbl_load_req comes straight from a clk_qtr register and is used as a level.
    // The shadow must not change while it is high, so both load edges read a
    // stable shadow.
    reg load_stage;
    wire load_start = tbl_load_req & ~tbl_load_ack & ~load_stage;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            load_stage <= 1'b0;
            tbl_load_ack <= 1'b0;
        end else begin
            load_stage <= load_start;
            tbl_load_ack <= load_stage | (tbl_load_ack & tbl_load_req);
        end
    end

    // active thresholds, edge E
    wire threshold_clk;

    clock_gate u_threshold_gate (
        .clk         (core_clk),
        .enable      (load_start | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (!core_rst_n) begin
            thresholds <= THRESHOLD_RESET;
        end else begin
            thresholds <= shadow_thresholds;
        end
    end

    // active table, edge E + 1
    wire table_clk;

    clock_gate u_table_gate (
        .clk         (core_clk),
        .enable      (load_stage | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (table_clk)
    );

    always @(posedge table_clk) begin
        if (!core_rst_n) begin
            table_a <= 864'd0;
            table_b <= TABLE_B_RESET;
            supply <= 56'd0;
        end else begin
            table_a <= shadow_a;
            table_b <= shadow_b;
            supply <= shadow_supply;
        end
    end

endmodule
