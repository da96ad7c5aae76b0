module gsel_part #(
    parameter DEPTH = 56
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_frame,
    input  wire [41:0] adc_lane0,
    input  wire [41:0] adc_lane1,
    input  wire        trig,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output wire [15:0] cfg_rdata,
    output reg         lane0_valid,
    output reg         lane1_valid,
    output reg  [22:0] lane0_sample,
    output reg  [22:0] lane1_sample,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    wire reset_n;

    gsel_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    reg trigger;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            trigger <= 1'b0;
        else
            trigger <= trig;
    end

    wire [111:0] threshold_high;
    wire [111:0] threshold_medium;
    wire [111:0] threshold_low;
    wire [111:0] pedestal_high;
    wire [111:0] pedestal_medium;
    wire [111:0] pedestal_low;
    wire [127:0] ratio_high;
    wire [127:0] ratio_medium;
    wire [127:0] ratio_low;
    wire [5:0]   latency;
    wire         parity_inject;

    gsel_calib_regs #(
        .DEPTH (DEPTH)
    ) u_calib_regs (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .threshold_high   (threshold_high),
        .threshold_medium (threshold_medium),
        .threshold_low    (threshold_low),
        .pedestal_high    (pedestal_high),
        .pedestal_medium  (pedestal_medium),
        .pedestal_low     (pedestal_low),
        .ratio_high       (ratio_high),
        .ratio_medium     (ratio_medium),
        .ratio_low        (ratio_low),
        .latency          (latency),
        .parity_inject    (parity_inject)
    );

    wire        lane0_ready;
    wire        lane1_ready;
    wire [22:0] lane0_result;
    wire [22:0] lane1_result;

    gsel_lane #(
        .DEPTH (DEPTH)
    ) u_lane0 (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .adc_frame        (adc_frame),
        .adc_data         (adc_lane0),
        .trigger          (trigger),
        .latency          (latency),
        .parity_inject    (parity_inject),
        .threshold_high   (threshold_high[55:0]),
        .threshold_medium (threshold_medium[55:0]),
        .threshold_low    (threshold_low[55:0]),
        .pedestal_high    (pedestal_high[55:0]),
        .pedestal_medium  (pedestal_medium[55:0]),
        .pedestal_low     (pedestal_low[55:0]),
        .ratio_high       (ratio_high[63:0]),
        .ratio_medium     (ratio_medium[63:0]),
        .ratio_low        (ratio_low[63:0]),
        .sample_valid     (lane0_ready),
        .sample           (lane0_result)
    );

    gsel_lane #(
        .DEPTH (DEPTH)
    ) u_lane1 (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .adc_frame        (adc_frame),
        .adc_data         (adc_lane1),
        .trigger          (trigger),
        .latency          (latency),
        .parity_inject    (parity_inject),
        .threshold_high   (threshold_high[111:56]),
        .threshold_medium (threshold_medium[111:56]),
        .threshold_low    (threshold_low[111:56]),
        .pedestal_high    (pedestal_high[111:56]),
        .pedestal_medium  (pedestal_medium[111:56]),
        .pedestal_low     (pedestal_low[111:56]),
        .ratio_high       (ratio_high[127:64]),
        .ratio_medium     (ratio_medium[127:64]),
        .ratio_low        (ratio_low[127:64]),
        .sample_valid     (lane1_ready),
        .sample           (lane1_result)
    );

    // output port flops
    // A lane's result changes only on the edge that sets its ready flag, so each sample
    // flop is clocked only with that flag. The gates also open during reset, since a
    // reset held low from power-up gives the clear no edge in simulation.
    wire lane0_clk;
    wire lane1_clk;

    gsel_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (lane0_ready | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    gsel_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (lane1_ready | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane0_valid <= 1'b0;
            lane1_valid <= 1'b0;
        end else begin
            lane0_valid <= lane0_ready;
            lane1_valid <= lane1_ready;
        end
    end

    always @(posedge lane0_clk or negedge reset_n) begin
        if (!reset_n)
            lane0_sample <= 23'd0;
        else
            lane0_sample <= lane0_result;
    end

    always @(posedge lane1_clk or negedge reset_n) begin
        if (!reset_n)
            lane1_sample <= 23'd0;
        else
            lane1_sample <= lane1_result;
    end

    // scan chains are stitched by the flow
    assign scan_out = 4'b0000;

endmodule
