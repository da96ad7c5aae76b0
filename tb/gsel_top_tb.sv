`timescale 1ns/1ps

module gsel_top_tb;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_ADC = 16384;
  localparam int MAX_EVENTS = 512;
  localparam real CTL_PERIOD_NS = 100.0;
  // ctl_clk starts off the clk grid, and 100 ns is 13.6 clk periods, so the phase keeps moving
  localparam real CTL_PHASE_NS = 23.7;
  localparam real MIN_RESET_NS = 400.0;
  // the control side may still raise an acknowledge until its two-flop view of rst_n has turned
  localparam real ACK_GRACE_NS = 300.0;
  localparam real ACCESS_TIMEOUT_NS = 20000.0;

  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_TRIG = 8'h02;
  localparam logic [7:0] OP_READY = 8'h03;
  localparam logic [7:0] OP_RST = 8'h04;
  localparam logic [7:0] OP_CTLRST = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;
  localparam logic [7:0] OP_RANGE = 8'h08;
  localparam logic [7:0] OP_SEGMENT = 8'h09;
  localparam logic [7:0] OP_END = 8'h0A;
  localparam logic [7:0] OP_R5 = 8'h0B;
  localparam logic [7:0] OP_TRIG_AFTER = 8'h0C;

  localparam int FLAG_MAY_ABORT = 1;
  localparam int FLAG_AFTER_RESET = 2;
  localparam int FLAG_SCRAMBLE = 4;

  localparam logic [9:0] ADDRESS_STATUS = 10'h001;

  // ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n_command = 1'b0;
  logic rst_n_native = 1'b1;
  logic ctl_rst_n_command = 1'b0;
  logic ctl_rst_n_native = 1'b1;
  wire rst_n = rst_n_command & rst_n_native;
  wire ctl_rst_n = ctl_rst_n_command & ctl_rst_n_native;
  logic [3:0] adc_frame = 4'd0;
  logic [41:0] adc_lane [0:7];
  logic trig = 1'b0;
  logic ro_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;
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
    .adc_lane0(adc_lane[0]),
    .adc_lane1(adc_lane[1]),
    .adc_lane2(adc_lane[2]),
    .adc_lane3(adc_lane[3]),
    .adc_lane4(adc_lane[4]),
    .adc_lane5(adc_lane[5]),
    .adc_lane6(adc_lane[6]),
    .adc_lane7(adc_lane[7]),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run data
  string test_name = "workload";
  logic [159:0] commands [0:MAX_COMMANDS-1];
  logic [31:0] words [0:MAX_WORDS-1];
  logic [41:0] adc_table [0:MAX_ADC-1];
  int command_count = 0;
  int command_index = 0;
  int frame_offset = 1;
  int table_frames = 1;
  int table_base = 0;
  real period_ns = 7.352;
  bit started = 1'b0;
  int edge_count = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns, edge %0d)", test_name, reason, $realtime, edge_count);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.352;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(CTL_PHASE_NS);
    forever #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // load the run
  initial begin
    string prefix;
    for (int i = 0; i < 8; i++)
      adc_lane[i] = 42'd0;
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = '0;
    for (int i = 0; i < MAX_ADC; i++)
      adc_table[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    prefix = {"tests/cases/top_", test_name};
    $readmemh("tests/cases/top_adc.hex", adc_table);
    $readmemh({prefix, "_commands.hex"}, commands);
    $readmemh({prefix, "_words.hex"}, words);
    while (command_count < MAX_COMMANDS && commands[command_count][127:120] != 8'h00)
      command_count = command_count + 1;
    if (command_count == 0)
      fail({"no commands for run ", test_name});
    started = 1'b1;
  end

  function automatic logic [31:0] field_edge(input int index);
    return commands[index][159:128];
  endfunction

  function automatic logic [7:0] field_op(input int index);
    return commands[index][127:120];
  endfunction

  function automatic logic [23:0] field_x(input int index);
    return commands[index][119:96];
  endfunction

  function automatic logic [31:0] field_y(input int index);
    return commands[index][95:64];
  endfunction

  function automatic logic [31:0] field_z(input int index);
    return commands[index][63:32];
  endfunction

  function automatic logic [31:0] field_w(input int index);
    return commands[index][31:0];
  endfunction

  // watchdog
  initial begin
    real limit_us;
    wait (started);
    limit_us = 0.0;
    for (int i = 0; i < command_count; i++)
      if (field_op(i) == OP_END)
        limit_us = field_w(i);
    if (limit_us <= 0.0)
      fail("run has no end command");
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // stimulus state
  int train_left = 0;
  int train_next = 0;
  int train_width = 1;
  int train_spacing = 2;
  int train_pulse_end = 0;
  int rst_assert_edge = -1;
  int rst_release_edge = -1;
  int offered = 0;
  bit relative_armed = 1'b0;
  int relative_word = 0;
  int relative_offset = 0;
  int first_offer_edge = 0;
  int last_offer_edge = 0;

  // readout checking state
  int word_index = 0;
  int segment_start = 0;
  int segment_end = 0;
  int events_seen = 0;
  real first_word_ns = 0.0;
  real last_word_ns = 0.0;
  bit stalled = 1'b0;
  logic [31:0] stalled_data = '0;

  // native sequences and end of run
  bit native_request = 1'b0;
  int native_command = 0;
  bit end_request = 1'b0;
  int end_command = 0;
  bit ctl_reset_request = 1'b0;
  real ctl_reset_ns = 0.0;

  // register master
  typedef struct {
    int due_edge;
    bit write;
    logic [9:0] address;
    logic [15:0] data;
    logic [15:0] value_a;
    logic [15:0] value_b;
    logic [15:0] mask;
    bit ranged;
    int flags;
    int deadline;
    bit native;
    int releases;
    int command;
  } access_t;

  access_t access_queue [$];
  access_t current;
  typedef enum int {MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE} master_state_t;
  master_state_t master_state = MASTER_IDLE;
  bit scrambled = 1'b0;
  int accesses_done = 0;
  int release_count = 0;
  bit last_acked = 1'b0;
  bit last_aborted = 1'b0;
  logic [15:0] last_data = '0;
  real last_ack_ns = 0.0;
  real request_ns = 0.0;
  int request_edge = 0;
  int request_count = 0;
  real ack_low_ns = 0.0;
  int ack_low_edge = 0;
  bit previous_ack = 1'b0;
  real rst_fall_ns = 0.0;
  real rst_rise_ns = 0.0;

  always @(negedge rst_n)
    rst_fall_ns = $realtime;

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    release_count = release_count + 1;
  end

  always @(posedge ctl_rst_n)
    release_count = release_count + 1;

  real ack_rise_ns = 0.0;
  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
    if (!rst_n && $realtime - rst_fall_ns > ACK_GRACE_NS)
      fail("reg_ack rose while rst_n is low");
  end

  function automatic string access_text(input access_t access);
    return $sformatf("%s of 0x%03h (command %0d)", access.write ? "write" : "read", access.address, access.command);
  endfunction

  task automatic queue_access(input int index);
    access_t access;
    logic [31:0] y;
    logic [31:0] z;
    y = field_y(index);
    z = field_z(index);
    access.due_edge = field_edge(index);
    access.write = field_op(index) == OP_WRITE;
    access.address = field_x(index);
    access.data = y[15:0];
    access.value_a = y[31:16];
    access.value_b = y[15:0];
    access.mask = 16'hFFFF;
    access.ranged = field_op(index) == OP_RANGE;
    access.flags = z[15:0];
    if (field_op(index) == OP_READ)
      access.mask = z[31:16];
    access.deadline = field_w(index);
    access.native = 1'b0;
    access.releases = release_count;
    access.command = index;
    access_queue.push_back(access);
  endtask

  task automatic check_read(input access_t access, input logic [15:0] data);
    if (access.ranged) begin
      if (data < access.value_a || data > access.value_b)
        fail($sformatf("%s returned %0d, expected %0d to %0d", access_text(access), data,
                       access.value_a, access.value_b));
    end else if ((data & access.mask) != (access.value_a & access.mask)
                 && (data & access.mask) != (access.value_b & access.mask)) begin
      fail($sformatf("%s returned 0x%04h, expected 0x%04h or 0x%04h under mask 0x%04h", access_text(access),
                     data, access.value_a, access.value_b, access.mask));
    end
    if (access.address == ADDRESS_STATUS && data[2:1] == 2'd3)
      fail($sformatf("STATUS reports three events held (0x%04h)", data));
  endtask

  task automatic finish_access(input bit acked, input bit aborted, input logic [15:0] data);
    last_acked = acked;
    last_aborted = aborted;
    last_data = data;
    if (acked && !current.native) begin
      if (current.write) begin
        if (data != 16'd0)
          fail($sformatf("%s acknowledged with reg_rdata 0x%04h instead of 0", access_text(current), data));
      end else begin
        check_read(current, data);
      end
    end
    if (aborted && !current.native && (current.flags & FLAG_MAY_ABORT) == 0)
      fail($sformatf("%s cut by ctl_rst_n, which the run does not expect", access_text(current)));
  endtask

  task automatic master_start();
    current = access_queue.pop_front();
    reg_we = current.write;
    reg_addr = current.address;
    reg_wdata = current.write ? current.data : 16'h0000;
    reg_req = 1'b1;
    scrambled = 1'b0;
    request_ns = $realtime;
    request_edge = edge_count;
    request_count = request_count + 1;
    master_state = MASTER_REQUEST;
  endtask

  function automatic bit master_may_start();
    if (access_queue.size() == 0)
      return 1'b0;
    if (access_queue[0].due_edge > edge_count)
      return 1'b0;
    if ((access_queue[0].flags & FLAG_AFTER_RESET) != 0)
      return release_count > access_queue[0].releases && rst_n && ctl_rst_n;
    return 1'b1;
  endfunction

  // the master drives and samples on the falling edge of ctl_clk, half a period from the port flops
  always @(negedge ctl_clk) begin
    bit ack;
    logic [15:0] data;
    ack = reg_ack;
    data = reg_rdata;
    if (!ctl_rst_n) begin
      if (ack)
        fail("reg_ack high while ctl_rst_n is low");
      if (master_state != MASTER_IDLE) begin
        finish_access(master_state == MASTER_RELEASE, master_state == MASTER_REQUEST, last_data);
        accesses_done = accesses_done + 1;
      end
      master_state = MASTER_IDLE;
      reg_req = 1'b0;
    end else begin
      if (ack && !previous_ack && !reg_req)
        fail("reg_ack rose with no request open");
      case (master_state)
        MASTER_REQUEST: begin
          // the port took the request at the ctl_clk edge before, so later changes must be ignored
          if ((current.flags & FLAG_SCRAMBLE) != 0 && !scrambled && !ack) begin
            reg_we = !reg_we;
            reg_addr = reg_addr ^ 10'h010;
            reg_wdata = ~reg_wdata;
            scrambled = 1'b1;
          end
          if (ack) begin
            last_ack_ns = ack_rise_ns;
            last_data = data;
            if (current.deadline != 0 && edge_count > current.deadline)
              fail($sformatf("%s acknowledged at edge %0d, after edge %0d", access_text(current), edge_count,
                             current.deadline));
            reg_req = 1'b0;
            master_state = MASTER_RELEASE;
          end else if (current.deadline != 0 && edge_count > current.deadline) begin
            fail($sformatf("%s not acknowledged by edge %0d", access_text(current), current.deadline));
          end else if ($realtime - (request_ns > rst_rise_ns ? request_ns : rst_rise_ns) > ACCESS_TIMEOUT_NS
                     && rst_n) begin
            fail($sformatf("%s never acknowledged", access_text(current)));
          end
        end
        MASTER_RELEASE: begin
          if (!ack) begin
            ack_low_ns = $realtime;
            ack_low_edge = edge_count;
            finish_access(1'b1, 1'b0, last_data);
            accesses_done = accesses_done + 1;
            master_state = MASTER_IDLE;
          end else if ($realtime - last_ack_ns > ACCESS_TIMEOUT_NS && rst_n) begin
            fail($sformatf("%s: reg_ack stays high after reg_req fell", access_text(current)));
          end
        end
        default: ;
      endcase
      if (master_state == MASTER_IDLE && master_may_start())
        master_start();
    end
    previous_ack = ack;
  end

  // native register access for the reset-in-handshake loops
  task automatic native_access(input bit write, input logic [9:0] address, input logic [15:0] data);
    access_t access;
    access.due_edge = 0;
    access.write = write;
    access.address = address;
    access.data = data;
    access.value_a = 0;
    access.value_b = 0;
    access.mask = 0;
    access.ranged = 0;
    access.flags = FLAG_MAY_ABORT;
    access.deadline = 0;
    access.native = 1'b1;
    access.releases = 0;
    access.command = -1;
    access_queue.push_back(access);
  endtask

  task automatic native_wait(input int done_before);
    wait (accesses_done > done_before);
  endtask

  task automatic native_read(input logic [9:0] address, output logic [15:0] data);
    int done_before;
    done_before = accesses_done;
    native_access(1'b0, address, 16'h0000);
    native_wait(done_before);
    if (!last_acked)
      fail($sformatf("read of 0x%03h outside any reset was not acknowledged", address));
    data = last_data;
  endtask

  task automatic native_write(input logic [9:0] address, input logic [15:0] data);
    int done_before;
    done_before = accesses_done;
    native_access(1'b1, address, data);
    native_wait(done_before);
    if (!last_acked)
      fail($sformatf("write of 0x%03h outside any reset was not acknowledged", address));
  endtask

  function automatic logic [15:0] pattern_value(input int seed, input logic [15:0] avoid_a,
                                                input logic [15:0] avoid_b, input logic [15:0] width_mask);
    logic [15:0] value;
    value = 16'(32'h9E37 * (seed + 3) ^ 32'h5A5A) & width_mask;
    while (value == avoid_a || value == avoid_b || value == 16'h0000)
      value = (value + 16'h0131) & width_mask;
    return value;
  endfunction

  // reset of minimum length from every clk cycle of a handshake (Rognac-GSEL plan review, R5)
  task automatic reset_in_handshake(input int index);
    bit on_control;
    bit on_read;
    logic [9:0] address [0:1];
    logic [15:0] reset_value [0:1];
    logic [15:0] width_mask [0:1];
    logic [15:0] value [0:1];
    logic [15:0] readback;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int length;
    int done_before;
    int target;
    int other;
    real assert_ns;
    real release_ns;
    real ack_ns;
    bit acked;
    logic [15:0] answer;
    string where;
    logic [23:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    x = field_x(index);
    y = field_y(index);
    z = field_z(index);
    w = field_w(index);
    on_control = x[0];
    on_read = x[1];
    address[0] = y[25:16];
    address[1] = y[9:0];
    reset_value[0] = z[31:16];
    reset_value[1] = z[15:0];
    width_mask[0] = w[31:16];
    width_mask[1] = w[15:0];

    native_read(address[0], value[0]);
    native_read(address[1], value[1]);
    new_value = pattern_value(7, value[0], reset_value[0], width_mask[0]);
    native_write(address[0], new_value);
    length = ack_low_edge - request_edge;
    value[0] = new_value;
    $display("reset in handshake: %s reset, %s, handshake %0d clk cycles", on_control ? "ctl_rst_n" : "rst_n",
             on_read ? "read" : "write", length);

    for (int offset = 0; offset <= length + 2; offset++) begin
      target = offset % 2;
      other = 1 - target;
      where = $sformatf("offset %0d, %s of 0x%03h", offset, on_read ? "read" : "write", address[target]);
      if (on_read && value[target] == reset_value[target]) begin
        value[target] = pattern_value(offset + 100, reset_value[target], 16'h0000, width_mask[target]);
        native_write(address[target], value[target]);
      end
      old_value = value[target];
      new_value = pattern_value(offset, old_value, reset_value[target], width_mask[target]);

      done_before = accesses_done;
      native_access(!on_read, address[target], new_value);
      wait (master_state == MASTER_REQUEST && current.native);
      while (edge_count < request_edge + offset)
        @(posedge clk);
      @(negedge clk);
      #1;
      assert_ns = $realtime;
      if (on_control)
        ctl_rst_n_native = 1'b0;
      else
        rst_n_native = 1'b0;
      #(MIN_RESET_NS);
      ctl_rst_n_native = 1'b1;
      rst_n_native = 1'b1;
      release_ns = $realtime;
      native_wait(done_before);
      acked = last_acked;
      ack_ns = last_ack_ns;
      answer = last_data;
      #(1000.0);

      if (on_control) begin
        if (acked && !on_read && ack_ns >= assert_ns)
          fail({where, ": acknowledged during ctl_rst_n"});
        if (acked && on_read && answer != old_value)
          fail($sformatf("%s: read returned 0x%04h, expected 0x%04h", where, answer, old_value));
        native_read(address[target], readback);
        if (readback != new_value && (readback != old_value || (acked && !on_read)))
          fail($sformatf("%s: register holds 0x%04h after ctl_rst_n, expected 0x%04h%s", where, readback,
                         new_value, acked ? "" : $sformatf(" or 0x%04h", old_value)));
        if (on_read && readback != old_value)
          fail($sformatf("%s: read changed the register to 0x%04h", where, readback));
        value[target] = readback;
        native_read(address[other], readback);
        if (readback != value[other])
          fail($sformatf("%s: other register 0x%03h changed from 0x%04h to 0x%04h", where, address[other],
                         value[other], readback));
      end else begin
        if (!acked)
          fail({where, ": request held through rst_n was never acknowledged"});
        native_read(address[target], readback);
        if (on_read) begin
          if (ack_ns < release_ns && answer != old_value)
            fail($sformatf("%s: read acknowledged before release returned 0x%04h, expected 0x%04h", where,
                           answer, old_value));
          if (ack_ns >= release_ns && answer != reset_value[target])
            fail($sformatf("%s: read performed after release returned 0x%04h, expected reset value 0x%04h",
                           where, answer, reset_value[target]));
          if (readback != reset_value[target])
            fail($sformatf("%s: register holds 0x%04h after rst_n, expected 0x%04h", where, readback,
                           reset_value[target]));
        end else begin
          if (ack_ns >= release_ns && readback != new_value)
            fail($sformatf("%s: write held through rst_n left 0x%04h, expected 0x%04h", where, readback,
                           new_value));
          if (ack_ns < release_ns && readback != new_value && readback != reset_value[target])
            fail($sformatf("%s: register holds 0x%04h after rst_n, expected 0x%04h or 0x%04h", where,
                           readback, reset_value[target], new_value));
        end
        value[target] = readback;
        native_read(address[other], readback);
        if (readback != reset_value[other])
          fail($sformatf("%s: other register 0x%03h holds 0x%04h after rst_n, expected 0x%04h", where,
                         address[other], readback, reset_value[other]));
        value[other] = readback;
      end
    end
  endtask

  initial begin
    forever begin
      wait (native_request);
      reset_in_handshake(native_command);
      native_request = 1'b0;
    end
  end

  // end of run
  initial begin
    real span_ns;
    real rate_khz;
    logic [23:0] x;
    wait (end_request);
    wait (access_queue.size() == 0 && master_state == MASTER_IDLE);
    if (word_index != segment_end)
      fail($sformatf("%0d of %0d words of the last segment delivered", word_index - segment_start,
                     segment_end - segment_start));
    if (relative_armed)
      fail($sformatf("word %0d for a relative trigger never transferred", relative_word));
    x = field_x(end_command);
    if (x[0]) begin
      if (events_seen < 2)
        fail("fewer than two events for the event rate");
      // a dropped trigger still stretches the span, so it shows as a missing event
      span_ns = last_word_ns - first_word_ns;
      if ((last_offer_edge - first_offer_edge) * period_ns > span_ns)
        span_ns = (last_offer_edge - first_offer_edge) * period_ns;
      rate_khz = 1.0e6 * (events_seen - 1) / span_ns;
      $display("events %0d, triggers offered %0d", events_seen, offered);
      $display("FIGURE event_rate_khz %0.2f", rate_khz);
    end
    $display("BENCH PASS");
    $finish;
  end

  // commands due at an edge
  task automatic run_commands(input int next_edge);
    logic [7:0] op;
    logic [23:0] x;
    logic [31:0] y;
    logic [31:0] z;
    while (!native_request && !end_request && command_index < command_count
           && field_edge(command_index) <= next_edge) begin
      op = field_op(command_index);
      x = field_x(command_index);
      y = field_y(command_index);
      z = field_z(command_index);
      if (field_edge(command_index) < next_edge && field_edge(command_index) != 0
          && (op == OP_CONFIG || op == OP_TRIG || op == OP_READY || op == OP_RST || op == OP_CTLRST))
        fail($sformatf("command %0d due at edge %0d ran late", command_index, field_edge(command_index)));
      case (op)
        OP_CONFIG: begin
          frame_offset = field_x(command_index);
          table_frames = field_y(command_index);
          table_base = field_z(command_index);
        end
        OP_TRIG: begin
          if (train_left != 0)
            fail("trigger train overlaps the previous one");
          train_width = field_x(command_index);
          train_left = field_y(command_index);
          train_spacing = field_z(command_index);
          train_next = field_edge(command_index);
        end
        OP_READY: ro_ready = x[0];
        OP_RST: begin
          rst_assert_edge = field_edge(command_index);
          rst_release_edge = field_edge(command_index) + field_x(command_index);
        end
        OP_CTLRST: begin
          ctl_reset_ns = x;
          ctl_reset_request = 1'b1;
        end
        OP_WRITE, OP_READ, OP_RANGE: queue_access(command_index);
        OP_SEGMENT: begin
          if (word_index - segment_start < y[31:16] || word_index - segment_start > y[15:0])
            fail($sformatf("%0d words before the reset, expected %0d to %0d", word_index - segment_start,
                           y[31:16], y[15:0]));
          segment_start = z[31:16];
          segment_end = segment_start + z[15:0];
          word_index = segment_start;
          stalled = 1'b0;
        end
        OP_R5: begin
          native_command = command_index;
          native_request = 1'b1;
        end
        OP_TRIG_AFTER: begin
          if (relative_armed)
            fail("relative trigger armed twice");
          relative_offset = x;
          relative_word = y;
          relative_armed = 1'b1;
        end
        OP_END: begin
          end_command = command_index;
          end_request = 1'b1;
        end
        default: fail($sformatf("unknown command %0d", command_index));
      endcase
      command_index = command_index + 1;
    end
  endtask

  // inputs for the next edge, and what transfers at it
  always @(negedge clk) begin
    int next_edge;
    int phase;
    int row;
    if (started) begin
      next_edge = edge_count;
      run_commands(next_edge);

      if (next_edge >= frame_offset) begin
        phase = (next_edge - frame_offset) % 4;
        row = (table_base + ((next_edge - frame_offset) / 4) % table_frames) * 32;
        adc_frame = phase == 0 ? 4'hF : 4'h0;
        for (int lane = 0; lane < 8; lane++)
          adc_lane[lane] = adc_table[row + 4 * lane + phase];
      end

      if (next_edge == rst_assert_edge)
        rst_n_command = 1'b0;
      if (next_edge == rst_release_edge)
        rst_n_command = 1'b1;

      if (rst_n_command && rst_n_native) begin
        if (stalled && (!ro_valid || ro_data != stalled_data))
          fail($sformatf("ro_valid/ro_data changed from 1/0x%08h to %0b/0x%08h while ro_ready was low",
                         stalled_data, ro_valid, ro_data));
        stalled = ro_valid && !ro_ready;
        stalled_data = ro_data;
        if (ro_valid && ro_ready) begin
          if (word_index >= segment_end)
            fail($sformatf("unexpected word 0x%08h after the %0d expected", ro_data, segment_end - segment_start));
          if (ro_data != words[word_index])
            fail($sformatf("word %0d of the segment (event %0d, word %0d) is 0x%08h, expected 0x%08h",
                           word_index - segment_start, (word_index - segment_start) / 256,
                           (word_index - segment_start) % 256, ro_data, words[word_index]));
          if (ro_data[31]) begin
            if (events_seen == 0)
              first_word_ns = $realtime;
            last_word_ns = $realtime;
            events_seen = events_seen + 1;
          end
          if (relative_armed && word_index == relative_word) begin
            if (train_left != 0)
              fail("relative trigger overlaps a trigger train");
            relative_armed = 1'b0;
            train_width = 1;
            train_left = 1;
            train_spacing = 2;
            train_next = next_edge + relative_offset;
          end
          word_index = word_index + 1;
        end
      end else begin
        stalled = 1'b0;
      end

      // after the transfer check, so that a request can be placed on the edge of a transfer
      if (train_left != 0 && next_edge == train_next) begin
        trig = 1'b1;
        train_pulse_end = next_edge + train_width;
        train_left = train_left - 1;
        train_next = next_edge + train_spacing;
        if (offered == 0)
          first_offer_edge = next_edge;
        last_offer_edge = next_edge;
        offered = offered + 1;
      end else if (next_edge >= train_pulse_end) begin
        trig = 1'b0;
      end
    end
  end

  // checked once the first edges have applied the reset, since flops may start at any value
  always @(posedge clk)
    if (edge_count > 2 && !rst_n && ro_valid)
      fail("ro_valid high while rst_n is low");

  initial begin
    forever begin
      wait (ctl_reset_request);
      ctl_rst_n_command = 1'b0;
      #(ctl_reset_ns);
      ctl_rst_n_command = 1'b1;
      ctl_reset_request = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    #0.1;
    if (ro_valid)
      fail("ro_valid did not fall with rst_n");
  end

endmodule
