`timescale 1ns/1ps

module gsel_top_xcheck_tb;

  localparam real PERIOD_NS = 7.352;
  localparam real CTL_PERIOD_NS = 100.0;
  localparam real CHECK_FROM_NS = 100.0;

  reg clk = 1'b0;
  reg ctl_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ctl_rst_n = 1'b0;
  reg [3:0] adc_frame = 4'd0;
  reg [41:0] adc_lane0 = 42'd0;
  reg [41:0] adc_lane1 = 42'd0;
  reg [41:0] adc_lane2 = 42'd0;
  reg [41:0] adc_lane3 = 42'd0;
  reg [41:0] adc_lane4 = 42'd0;
  reg [41:0] adc_lane5 = 42'd0;
  reg [41:0] adc_lane6 = 42'd0;
  reg [41:0] adc_lane7 = 42'd0;
  reg trig = 1'b0;
  reg ro_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [9:0] reg_addr = 10'd0;
  reg [15:0] reg_wdata = 16'd0;
  wire [31:0] ro_data;
  wire ro_valid;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [19:0] scan_out;

  gsel_top dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .adc_frame(adc_frame),
    .adc_lane0(adc_lane0),
    .adc_lane1(adc_lane1),
    .adc_lane2(adc_lane2),
    .adc_lane3(adc_lane3),
    .adc_lane4(adc_lane4),
    .adc_lane5(adc_lane5),
    .adc_lane6(adc_lane6),
    .adc_lane7(adc_lane7),
    .trig(trig),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  integer edge_count = 0;
  integer words = 0;
  integer checks = 0;
  reg skip_reset = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #23.7;
    forever #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;
  end

  task fail(input [8*64-1:0] what);
    begin
      $display("XCHECK FAIL: %0s is unknown at %0.3f ns", what, $realtime);
      $finish;
    end
  endtask

  // adc codes from a counter, with some samples at full scale
  always @(negedge clk) begin
    edge_count = edge_count + 1;
    adc_frame = (edge_count % 4 == 0) ? 4'hF : 4'h0;
    adc_lane0 = {14'd100, 14'd2000 + edge_count[6:0], (edge_count % 37 == 0) ? 14'h3FFF : 14'd900 + edge_count[9:0]};
    adc_lane1 = adc_lane0 ^ 42'h000_0010_0001;
    adc_lane2 = adc_lane0 ^ 42'h000_0020_0002;
    adc_lane3 = adc_lane0 ^ 42'h000_0040_0004;
    adc_lane4 = adc_lane0 ^ 42'h000_0080_0008;
    adc_lane5 = adc_lane0 ^ 42'h000_0100_0010;
    adc_lane6 = adc_lane0 ^ 42'h000_0200_0020;
    adc_lane7 = adc_lane0 ^ 42'h000_0400_0040;
    ro_ready = (edge_count % 7) != 3;
    if ($realtime > CHECK_FROM_NS) begin
      checks = checks + 1;
      if (^ro_valid === 1'bx)
        fail("ro_valid");
      if (^scan_out === 1'bx)
        fail("scan_out");
      if (ro_valid === 1'b1 && ^ro_data === 1'bx)
        fail("ro_data with ro_valid high");
      if (ro_valid === 1'b1 && ro_ready)
        words = words + 1;
    end
  end

  always @(negedge ctl_clk) begin
    if ($realtime > CHECK_FROM_NS) begin
      if (^reg_ack === 1'bx)
        fail("reg_ack");
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        fail("reg_rdata with reg_ack high");
    end
  end

  task access(input write, input [9:0] address, input [15:0] data);
    begin
      @(negedge ctl_clk);
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      while (reg_ack !== 1'b1)
        @(negedge ctl_clk);
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        @(negedge ctl_clk);
    end
  endtask

  task pulse_trigger;
    begin
      @(negedge clk);
      trig = 1'b1;
      @(negedge clk);
      trig = 1'b0;
    end
  endtask

  // a run with +skip_reset never asserts either reset, and must fail
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end
    #(500.0);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    access(1'b1, 10'h010, 16'd20);
    access(1'b0, 10'h010, 16'd0);
    access(1'b0, 10'h001, 16'd0);
    #(3000.0);
    pulse_trigger;
    #(4000.0);
    access(1'b0, 10'h002, 16'd0);
    access(1'b0, 10'h2F4, 16'd0);

    // each reset alone, then another event
    @(negedge clk);
    rst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    access(1'b0, 10'h003, 16'd0);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    #(400.0);
    ctl_rst_n = 1'b1;
    access(1'b0, 10'h000, 16'd0);
    #(2500.0);
    pulse_trigger;
    #(4000.0);

    if (words < 512)
      $display("XCHECK FAIL: %0d readout words seen, expected 512", words);
    else
      $display("XCHECK PASS: %0d clk checks, %0d readout words, no unknown control output", checks, words);
    $finish;
  end

endmodule
