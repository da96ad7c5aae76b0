`timescale 1ns/1ps

module gsel_part_tb;

  localparam integer ADC_WORDS = 1025;
  localparam integer COMMAND_WORDS = 1025;
  localparam integer EXPECTED_WORDS = 2049;
  localparam integer CHECK_FROM_EDGE = 4;
  localparam integer ERROR_LIMIT = 10;
  localparam real MIN_RESET_NS = 400.0;
  localparam real TIME_LIMIT_NS = 2.0e6;

  localparam [7:0] OP_TRIG = 8'h01;
  localparam [7:0] OP_WRITE = 8'h02;
  localparam [7:0] OP_READ = 8'h03;
  localparam [7:0] OP_RESET = 8'h04;
  localparam [7:0] OP_RELEASE = 8'h05;
  localparam [7:0] OP_SHIFT = 8'h06;
  localparam [7:0] OP_END = 8'h0f;

  // initialised at declaration, so that no process sees a random start value
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg adc_frame;
  reg [41:0] adc_lane0;
  reg [41:0] adc_lane1;
  reg trig;
  reg cfg_valid;
  reg cfg_write;
  reg [7:0] cfg_addr;
  reg [15:0] cfg_wdata;
  wire [15:0] cfg_rdata;
  wire lane0_valid;
  wire [22:0] lane0_sample;
  wire lane1_valid;
  wire [22:0] lane1_sample;
  reg scan_en;
  reg test_mode;
  reg [3:0] scan_in;
  wire [3:0] scan_out;

  gsel_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_frame(adc_frame),
    .adc_lane0(adc_lane0),
    .adc_lane1(adc_lane1),
    .trig(trig),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .lane0_valid(lane0_valid),
    .lane0_sample(lane0_sample),
    .lane1_valid(lane1_valid),
    .lane1_sample(lane1_sample),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files, word 0 holds the entry count
  reg [87:0] adc_ring [0:ADC_WORDS-1];
  reg [63:0] commands [0:COMMAND_WORDS-1];
  reg [167:0] expected [0:EXPECTED_WORDS-1];

  string test_name;
  string case_name;
  integer seed;
  real period_ns;
  real half_period = 0.0;
  integer adc_count;
  integer command_count;
  integer expected_count;

  integer edge_count = -1;
  reg running = 1'b0;
  integer command_index;
  integer next_expected [0:1];
  integer repeats_done [0:1];
  integer adc_shift;
  integer errors;
  integer end_edge;
  integer watchdog_edge;
  integer first_trigger_edge;
  integer latency_reported;
  integer outputs_checked;
  real reset_start_ns;
  reg read_pending;
  integer read_edge;
  reg [15:0] read_value;
  reg read_held;
  reg [15:0] held_value;
  reg stopping = 1'b0;

  // $finish takes effect at the end of the time step, so later checks in it are muted
  task automatic finish_fail(input string reason);
    if (!stopping)
      $display("BENCH FAIL %s: %s", case_name, reason);
    stopping = 1'b1;
    $finish(0);
  endtask

  task automatic report(input string text);
    if (!stopping) begin
      errors = errors + 1;
      $display("MISMATCH %s", text);
      if (errors >= ERROR_LIMIT)
        finish_fail($sformatf("%0d mismatches, stopped", errors));
    end
  endtask

  function automatic integer find_lane(input integer lane, input integer from);
    integer index;
    index = from;
    while (index <= expected_count && {28'd0, expected[index][51:48]} != lane)
      index = index + 1;
    return index;
  endfunction

  function automatic string fields(input [22:0] sample);
    return $sformatf("%06h (parity error %0d, code %0d, sample %0d)", sample, sample[22], sample[21:20],
                     $signed(sample[19:0]));
  endfunction

  // entry: v3, v2, v1, repeats, alternatives, edge, lane, mask, v0
  function automatic reg accepted(input [22:0] sample, input [167:0] entry);
    reg [23:0] mask;
    reg [3:0] alternatives;
    mask = entry[47:24];
    alternatives = entry[87:84];
    accepted = ((({1'b0, sample} ^ entry[23:0]) & mask) == 24'd0)
      || (alternatives >= 1 && ((({1'b0, sample} ^ entry[119:96]) & mask) == 24'd0))
      || (alternatives >= 2 && ((({1'b0, sample} ^ entry[143:120]) & mask) == 24'd0))
      || (alternatives >= 3 && ((({1'b0, sample} ^ entry[167:144]) & mask) == 24'd0));
  endfunction

  task automatic advance(input integer lane);
    if (repeats_done[lane] < expected[next_expected[lane]][95:88]) begin
      repeats_done[lane] = repeats_done[lane] + 1;
    end else begin
      repeats_done[lane] = 0;
      next_expected[lane] = find_lane(lane, next_expected[lane] + 1);
    end
  endtask

  // load one case
  task automatic load_case;
    string prefix;
    adc_ring[0] = 88'd0;
    commands[0] = 64'd0;
    expected[0] = 168'd0;
    prefix = {"tests/cases/part_", case_name};
    $readmemh({prefix, "_adc.hex"}, adc_ring);
    $readmemh({prefix, "_cmd.hex"}, commands);
    $readmemh({prefix, "_exp.hex"}, expected);
    adc_count = adc_ring[0][31:0];
    command_count = commands[0][31:0];
    expected_count = expected[0][31:0];
    if (adc_count <= 0 || adc_count >= ADC_WORDS || adc_count % 4 != 0)
      finish_fail("ADC case file missing or malformed");
    if (command_count <= 0 || command_count >= COMMAND_WORDS)
      finish_fail("command case file missing or malformed");
    if (expected_count <= 0 || expected_count >= EXPECTED_WORDS)
      finish_fail("expected case file missing or malformed");
    if (commands[command_count][31:24] != OP_END)
      finish_fail("command case file has no end");
    watchdog_edge = commands[command_count][63:32] + 64;
  endtask

  // inputs captured at edge number edge_number
  task automatic drive(input integer edge_number);
    reg [87:0] entry;
    reg [63:0] command;
    reg [31:0] noise;
    trig = 1'b0;
    cfg_valid = 1'b0;
    noise = $urandom;
    cfg_write = noise[0];
    cfg_addr = noise[8:1];
    cfg_wdata = noise[24:9];
    while (command_index <= command_count && commands[command_index][63:32] == edge_number) begin
      command = commands[command_index];
      case (command[31:24])
        OP_TRIG: begin
          trig = 1'b1;
          if (first_trigger_edge < 0)
            first_trigger_edge = edge_number;
        end
        OP_WRITE: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr = command[23:16];
          cfg_wdata = command[15:0];
        end
        OP_READ: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b0;
          cfg_addr = command[23:16];
          read_pending = 1'b1;
          read_edge = edge_number + 2;
          read_value = command[15:0];
        end
        OP_RESET: begin
          rst_n = 1'b0;
          reset_start_ns = $realtime;
        end
        OP_RELEASE: begin
          if ($realtime - reset_start_ns < MIN_RESET_NS - 0.001)
            finish_fail($sformatf("reset of %0.1f ns is below the minimum at this period",
                                  $realtime - reset_start_ns));
          rst_n = 1'b1;
        end
        OP_SHIFT: adc_shift = {16'd0, command[15:0]};
        OP_END: end_edge = edge_number;
        default: finish_fail($sformatf("unknown command %h", command));
      endcase
      command_index = command_index + 1;
    end
    if (command_index <= command_count && commands[command_index][63:32] < edge_number)
      finish_fail("commands out of order");

    // after the commands, so that a shift applies from its own edge
    entry = adc_ring[1 + (edge_number + adc_shift) % adc_count];
    adc_frame = ((edge_number + adc_shift) % 4) == 0;
    adc_lane0 = entry[41:0];
    adc_lane1 = entry[85:44];
  endtask

  // outputs presented by edge number edge_number
  task automatic check(input integer edge_number);
    integer lane;
    integer index;
    reg valid;
    reg [22:0] sample;
    reg [167:0] entry;
    integer expected_edge;
    string alternatives;

    if (edge_number >= CHECK_FROM_EDGE && (^{lane0_valid, lane1_valid, cfg_rdata}) === 1'bx)
      report($sformatf("edge %0d: unknown value on lane0_valid %b, lane1_valid %b or cfg_rdata %h",
                       edge_number, lane0_valid, lane1_valid, cfg_rdata));

    if (edge_number >= CHECK_FROM_EDGE && rst_n === 1'b0 && (lane0_valid !== 1'b0 || lane1_valid !== 1'b0))
      report($sformatf("edge %0d: lane valid during reset", edge_number));

    for (lane = 0; lane < 2; lane = lane + 1) begin
      valid = lane == 0 ? lane0_valid : lane1_valid;
      sample = lane == 0 ? lane0_sample : lane1_sample;
      index = next_expected[lane];
      entry = index <= expected_count ? expected[index] : 168'd0;
      expected_edge = index <= expected_count ? entry[83:52] + 4 * repeats_done[lane] : -1;
      alternatives = entry[87:84] != 4'd0 ? " or an alternative" : "";
      if (edge_number < CHECK_FROM_EDGE) begin
      end else if (valid === 1'b1) begin
        if (expected_edge != edge_number) begin
          report($sformatf("edge %0d lane %0d: valid with %s, next output expected at edge %0d",
                           edge_number, lane, fields(sample), expected_edge));
        end else begin
          if (!accepted(sample, entry))
            report($sformatf("edge %0d lane %0d: expected %s%s, seen %s", edge_number, lane,
                             fields(entry[22:0]), alternatives, fields(sample)));
          outputs_checked = outputs_checked + 1;
          advance(lane);
        end
      end else if (expected_edge == edge_number) begin
        report($sformatf("edge %0d lane %0d: no valid, expected %s", edge_number, lane, fields(entry[22:0])));
        advance(lane);
      end
    end

    if (lane0_valid === 1'b1 && latency_reported == 0 && first_trigger_edge >= 0) begin
      $display("FIGURE latency_cycles %0d", edge_number - first_trigger_edge);
      latency_reported = 1;
    end

    if (rst_n === 1'b0) begin
      read_held = 1'b0;
    end else if (read_pending && edge_number == read_edge) begin
      read_pending = 1'b0;
      read_held = 1'b1;
      held_value = read_value;
    end
    if (read_held && cfg_rdata !== held_value) begin
      report($sformatf("edge %0d: cfg_rdata %h, expected %h", edge_number, cfg_rdata, held_value));
      read_held = 1'b0;
    end
  endtask

  initial begin
    adc_frame = 1'b0;
    adc_lane0 = 42'd0;
    adc_lane1 = 42'd0;
    trig = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    adc_shift = 0;
    repeats_done[0] = 0;
    repeats_done[1] = 0;
    command_index = 1;
    errors = 0;
    end_edge = -1;
    watchdog_edge = 0;
    first_trigger_edge = -1;
    latency_reported = 0;
    outputs_checked = 0;
    reset_start_ns = 0.0;
    read_pending = 1'b0;
    read_edge = 0;
    read_value = 16'd0;
    read_held = 1'b0;
    held_value = 16'd0;
    case_name = "none";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.352;
    if (test_name == "random")
      case_name = $sformatf("random_%0d", seed);
    else
      case_name = test_name;

    load_case();
    next_expected[0] = find_lane(0, 1);
    next_expected[1] = find_lane(1, 1);
    half_period = period_ns / 2.0;
    drive(0);
    running = 1'b1;
    forever #(half_period) clk = ~clk;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  always @(negedge clk) begin
    if (running && !stopping)
      check(edge_count);
    if (!running || stopping) begin
    end else if (end_edge >= 0 && edge_count >= end_edge) begin
      if (next_expected[0] <= expected_count || next_expected[1] <= expected_count)
        report($sformatf("run ended with outputs still expected at edge %0d",
                         expected[next_expected[0] <= expected_count ? next_expected[0]
                                                                     : next_expected[1]][83:52]));
      if (errors != 0) begin
        finish_fail($sformatf("%0d mismatches", errors));
      end else begin
        $display("%0d outputs checked over %0d edges", outputs_checked, edge_count + 1);
        $display("BENCH PASS");
        stopping = 1'b1;
        $finish(0);
      end
    end else if (edge_count > watchdog_edge) begin
      finish_fail($sformatf("watchdog at edge %0d", edge_count));
    end else begin
      drive(edge_count + 1);
    end
  end

  // the valids must clear with rst_n, before the next clock edge
  always @(negedge rst_n) begin
    #(half_period / 2.0);
    if (running && !stopping && edge_count >= CHECK_FROM_EDGE && (lane0_valid !== 1'b0 || lane1_valid !== 1'b0))
      report($sformatf("edge %0d: lane valid still set a quarter period after rst_n fell", edge_count));
  end

  // watchdog on simulated time, in case the clock stops
  initial begin
    #(TIME_LIMIT_NS);
    finish_fail("watchdog on simulated time");
  end

endmodule
