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
  localparam logic [7:0] OP_PARITY = 8'h0D;
  localparam logic [7:0] OP_PARITY_CTL = 8'h0E;

  localparam int FLAG_MAY_ABORT = 1;
  localparam int FLAG_AFTER_RESET = 2;
  localparam int FLAG_SCRAMBLE = 4;

  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [15:0] PARITY_SEEN = 16'h0010;
  // the register file completes an access at the ninth clk edge after K0 when the first edge samples cleanly
  localparam int COMPLETION_EDGE = 9;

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

  real clk_edge_ns = 0.0;
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    clk_edge_ns = $realtime;
  end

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
    reg_wdata = current.write || current.native ? current.data : 16'h0000;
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

  // set while a test drives reg_req itself, for handshakes that this master does not make
  bit direct_master = 1'b0;

  // the master drives and samples on the falling edge of ctl_clk, half a period from the port flops
  always @(negedge ctl_clk) begin
    bit ack;
    logic [15:0] data;
    ack = reg_ack;
    data = reg_rdata;
    if (!ctl_rst_n) begin
      if (ack)
        fail("reg_ack high while ctl_rst_n is low");
    end
    if (direct_master) begin
      // the test drives and checks the handshake itself (ack_after_reset)
    end else if (!ctl_rst_n) begin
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

  // A master that holds reg_req through a reset after its acknowledge, drops it after the
  // release and at once reads another register gets no further acknowledge for the first
  // request, and its read is acknowledged once, with its own data (Rognac-GSEL interface,
  // Resets at the ports). The release moves over a ctl_clk period in steps of 5 ns, shorter
  // than a clk period, and reg_req falls at each of the first falling ctl_clk edges after it.
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_TEST = 10'h011;
  localparam logic [15:0] ID_VALUE = 16'h65E2;
  localparam real RELEASE_STEP_NS = 5.0;
  localparam int DIRECT_EDGES = 12;
  localparam real RESET_AFTER_ACK_NS = 3.0;

  bit direct_level = 1'b0;
  bit direct_previous_ack = 1'b0;
  bit direct_reset_since_rise = 1'b0;
  bit direct_reset_done = 1'b0;
  real direct_length_ns = 0.0;
  bit direct_on_control = 1'b0;
  logic [15:0] direct_expect_a = '0;
  logic [15:0] direct_expect_b = '0;
  int direct_rises = 0;
  string direct_where = "";

  always @(negedge rst_n)
    direct_reset_since_rise = 1'b1;

  always @(negedge ctl_rst_n)
    direct_reset_since_rise = 1'b1;

  // one falling ctl_clk edge: every rise of reg_ack answers the open request with its data,
  // and reg_ack falls while reg_req is 1 only after a reset
  task automatic direct_sample();
    bit ack;
    @(negedge ctl_clk);
    ack = reg_ack;
    if (ctl_rst_n) begin
      if (ack && !direct_previous_ack) begin
        if (!direct_level)
          fail({direct_where, ": reg_ack rose after reg_req fell"});
        if (reg_rdata != direct_expect_a && reg_rdata != direct_expect_b)
          fail($sformatf("%s: reg_ack rose with reg_rdata 0x%04h, expected 0x%04h%s", direct_where, reg_rdata,
                         direct_expect_a,
                         direct_expect_a == direct_expect_b ? "" : $sformatf(" or 0x%04h", direct_expect_b)));
        direct_rises = direct_rises + 1;
        direct_reset_since_rise = 1'b0;
      end
      if (!ack && direct_previous_ack && direct_level && !direct_reset_since_rise)
        fail({direct_where, ": reg_ack fell while reg_req is 1"});
    end
    direct_previous_ack = ack;
  endtask

  // at a falling edge, after direct_sample
  task automatic direct_request(input logic [9:0] address, input logic [15:0] expect_a, input logic [15:0] expect_b);
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = 16'h0000;
    reg_req = 1'b1;
    direct_level = 1'b1;
    direct_expect_a = expect_a;
    direct_expect_b = expect_b;
  endtask

  task automatic direct_drop();
    reg_req = 1'b0;
    direct_level = 1'b0;
  endtask

  task automatic direct_wait_ack(input bit level, input string what);
    int edges;
    edges = 0;
    do begin
      direct_sample();
      edges = edges + 1;
      if (edges > DIRECT_EDGES)
        fail($sformatf("%s: %s", direct_where, what));
    end while (direct_previous_ack != level);
  endtask

  task automatic ack_after_reset_once(input bit on_control, input real phase_ns, input int drop,
                                      input logic [9:0] next_address, input logic [15:0] next_a,
                                      input logic [15:0] next_b);
    int edges;
    int rises;
    string reset_name;
    if (on_control)
      reset_name = "ctl_rst_n";
    else
      reset_name = "rst_n";
    direct_where = $sformatf("%s released %0.1f ns after a rising ctl_clk edge, reg_req dropped at falling edge %0d after the release, then read of 0x%03h",
                             reset_name, phase_ns, drop, next_address);

    // read ID, and hold reg_req after its acknowledge
    direct_sample();
    direct_request(ADDRESS_ID, ID_VALUE, ID_VALUE);
    direct_wait_ack(1'b1, "read of ID not acknowledged");

    // reset from 3 ns after this falling edge, of the minimum length or up to a period more,
    // released phase_ns after a rising edge
    direct_length_ns = MIN_RESET_NS + phase_ns - CTL_PERIOD_NS / 2.0 - RESET_AFTER_ACK_NS - MIN_RESET_NS;
    while (direct_length_ns < MIN_RESET_NS)
      direct_length_ns = direct_length_ns + CTL_PERIOD_NS;
    while (direct_length_ns >= MIN_RESET_NS + CTL_PERIOD_NS)
      direct_length_ns = direct_length_ns - CTL_PERIOD_NS;
    direct_on_control = on_control;
    direct_reset_done = 1'b0;
    fork
      begin
        #(RESET_AFTER_ACK_NS);
        if (direct_on_control)
          ctl_rst_n_native = 1'b0;
        else
          rst_n_native = 1'b0;
        #(direct_length_ns);
        ctl_rst_n_native = 1'b1;
        rst_n_native = 1'b1;
        direct_reset_done = 1'b1;
      end
    join_none

    // reg_req held through the reset, and dropped at falling edge 'drop' after the release
    edges = -1;
    while (edges < drop) begin
      direct_sample();
      if (direct_reset_done)
        edges = edges + 1;
    end
    direct_drop();

    // reg_ack at 0 seen at a later falling edge, and the next read raised there
    direct_wait_ack(1'b0, "reg_ack stays high after reg_req fell");
    direct_request(next_address, next_a, next_b);
    rises = direct_rises;
    direct_wait_ack(1'b1, "read not acknowledged");
    direct_sample();
    direct_sample();
    direct_drop();
    direct_wait_ack(1'b0, "reg_ack stays high after reg_req fell");
    if (direct_rises != rises + 1)
      fail($sformatf("%s: %0d rises of reg_ack in the read's handshake", direct_where, direct_rises - rises));
  endtask

  task automatic ack_after_reset(input bit on_control);
    logic [15:0] test_value;
    logic [15:0] status_value;
    logic [15:0] expect_a;
    logic [15:0] expect_b;
    logic [9:0] address;
    int last_drop;
    int runs;
    int which;
    native_read(ADDRESS_TEST, test_value);
    native_read(ADDRESS_STATUS, status_value);
    wait (master_state == MASTER_IDLE && access_queue.size() == 0);
    direct_master = 1'b1;
    direct_previous_ack = reg_ack;
    direct_level = 1'b0;
    last_drop = on_control ? 10 : 7;
    runs = 0;
    for (int step = 0; step * RELEASE_STEP_NS < CTL_PERIOD_NS; step++) begin
      for (int drop = 0; drop <= last_drop; drop++) begin
        for (int pass = 0; pass < (drop == 0 ? 2 : 1); pass++) begin
          which = drop == 0 ? pass : (step + drop) % 2;
          address = which == 0 ? ADDRESS_TEST : ADDRESS_STATUS;
          if (on_control) begin
            // ctl_rst_n leaves every clk register as it is
            expect_a = which == 0 ? test_value : status_value;
            expect_b = expect_a;
          end else begin
            // rst_n clears TEST and STATUS, and ARMED may be set again by the read
            expect_a = 16'h0000;
            expect_b = which == 0 ? 16'h0000 : 16'h0001;
          end
          ack_after_reset_once(on_control, step * RELEASE_STEP_NS, drop, address, expect_a, expect_b);
          runs = runs + 1;
        end
      end
    end
    direct_master = 1'b0;
    if (on_control)
      $display("acknowledge after ctl_rst_n: %0d handshakes held through the reset, each dropped after the release and followed by a read", runs);
    else
      $display("acknowledge after rst_n: %0d handshakes held through the reset, each dropped after the release and followed by a read", runs);
    native_read(ADDRESS_ID, test_value);
    if (test_value != ID_VALUE)
      fail($sformatf("read of ID after the sweep returned 0x%04h", test_value));
  endtask

  // one parity word moved at the edge given, with ro_ready low at every other edge
  task automatic parity_transfer(input int transfer_edge);
    int words_before;
    if (edge_count >= transfer_edge)
      fail($sformatf("parity word due at edge %0d, too late to drive ro_ready for it", transfer_edge));
    wait (edge_count == transfer_edge);
    #1;
    if (!ro_valid || !ro_data[30])
      fail($sformatf("no parity word waiting for edge %0d", transfer_edge));
    words_before = word_index;
    ro_ready = 1'b1;
    wait (edge_count == transfer_edge + 1);
    #1;
    ro_ready = 1'b0;
    if (word_index != words_before + 1)
      fail($sformatf("%0d words moved at edge %0d instead of one", word_index - words_before, transfer_edge));
  endtask

  task automatic parity_status(input logic [15:0] expected, input string where);
    logic [15:0] data;
    native_read(ADDRESS_STATUS, data);
    if ((data & PARITY_SEEN) != expected)
      fail($sformatf("%s: STATUS reads 0x%04h, PARITY_SEEN expected %0d", where, data, expected != 0));
  endtask

  // A STATUS access with one parity word moved at its completion edge plus offset. K0 is the ctl_clk
  // edge that registers the request; when a clk edge comes within 0.1 ns of it the count is not certain
  // and the attempt is repeated.
  task automatic parity_timed(input bit write, input int offset, output logic [15:0] data);
    int done_before;
    int first_edge;
    bit clean;
    for (int attempt = 0; attempt < 4; attempt++) begin
      native_write(ADDRESS_STATUS, PARITY_SEEN);
      parity_status(16'h0000, "before a timed access");
      done_before = accesses_done;
      native_access(write, ADDRESS_STATUS, write ? PARITY_SEEN : 16'h0000);
      wait (master_state == MASTER_REQUEST && current.native);
      @(posedge ctl_clk);
      first_edge = edge_count;
      clean = $realtime - clk_edge_ns > 0.1 && $realtime - clk_edge_ns < period_ns - 0.1;
      parity_transfer(first_edge + COMPLETION_EDGE - 1 + offset);
      native_wait(done_before);
      if (!last_acked)
        fail("timed STATUS access not acknowledged");
      data = last_data;
      if (clean)
        return;
      $display("parity: K0 at %0.3f ns is too close to a clk edge, access repeated", $realtime);
    end
    fail("no timed STATUS access with a clean K0");
  endtask

  task automatic drain_event();
    int drained;
    int idle_edges;
    drained = 0;
    idle_edges = 0;
    @(posedge clk);
    #1;
    ro_ready = 1'b1;
    while (word_index != segment_end || idle_edges < 8) begin
      @(posedge clk);
      #1;
      idle_edges = ro_valid ? 0 : idle_edges + 1;
      if (++drained > 2000)
        fail("event not drained");
    end
  endtask

  task automatic parity_checks();
    logic [15:0] data;
    int done_before;
    wait (ro_valid);
    @(negedge clk);

    // a parity word held at the port does not set the flag
    parity_status(16'h0000, "parity word held with ro_ready low");
    parity_transfer(edge_count + 2);
    parity_status(PARITY_SEEN, "one parity word moved");
    done_before = accesses_done;
    native_access(1'b0, ADDRESS_STATUS, 16'hFFFF);
    native_wait(done_before);
    parity_status(PARITY_SEEN, "read with reg_wdata at 0xFFFF");

    // writes that leave the flag
    native_write(ADDRESS_STATUS, 16'hFFEF);
    native_write(10'h000, 16'hFFFF);
    native_write(10'h002, 16'hFFFF);
    native_write(10'h003, 16'hFFFF);
    native_write(10'h005, 16'hFFFF);
    native_write(10'h011, 16'h0011);
    native_write(10'h201, 16'h3FFF);
    parity_status(PARITY_SEEN, "writes of bit 4 at 0, or to other addresses");
    native_write(ADDRESS_STATUS, PARITY_SEEN);
    parity_status(16'h0000, "clearing write");

    // a read takes the flag after the edge before its completion edge
    parity_timed(1'b0, -1, data);
    if ((data & PARITY_SEEN) == 0)
      fail("STATUS read misses a parity word moved one edge before its completion edge");
    parity_timed(1'b0, 0, data);
    if ((data & PARITY_SEEN) != 0)
      fail("STATUS read returns a parity word moved at its completion edge");
    parity_status(PARITY_SEEN, "after a parity word at a read's completion edge");
    $display("parity: STATUS read completes at clk edge %0d after K0", COMPLETION_EDGE);

    // a clearing write against a parity word one edge before, at and one edge after its completion edge
    parity_timed(1'b1, -1, data);
    parity_status(16'h0000, "parity word one edge before the clearing edge");
    parity_timed(1'b1, 0, data);
    parity_status(PARITY_SEEN, "parity word at the clearing edge");
    parity_timed(1'b1, 1, data);
    parity_status(PARITY_SEEN, "parity word one edge after the clearing edge");
    $display("parity: set wins at the clearing edge");

    // the rest of the event, then a clear with the last word still on ro_data and ro_valid low
    drain_event();
    if (!ro_data[30])
      fail("ro_data does not hold a parity word after the event");
    native_write(ADDRESS_STATUS, PARITY_SEEN);
    parity_status(16'h0000, "ro_valid low with a parity word on ro_data");
  endtask

  // A parity word moved at the given clk edge after ctl_rst_n falls, then a STATUS read in the first
  // ctl_clk cycle after the release. The reset falls half a clk period from an edge and lasts its
  // minimum length.
  task automatic parity_in_ctl_reset(input int word_edge, input string where);
    int assert_edge;
    real assert_ns;
    real word_ns;
    bit moved;
    native_write(ADDRESS_STATUS, PARITY_SEEN);
    parity_status(16'h0000, {where, ", before ctl_rst_n"});
    assert_edge = edge_count + 2;
    moved = 1'b0;
    fork
      begin
        parity_transfer(assert_edge + word_edge - 1);
        word_ns = clk_edge_ns;
        moved = 1'b1;
      end
    join_none
    wait (edge_count == assert_edge);
    @(negedge clk);
    #1;
    ctl_rst_n_native = 1'b0;
    assert_ns = $realtime;
    #(MIN_RESET_NS);
    ctl_rst_n_native = 1'b1;
    wait (moved);
    if (word_ns < assert_ns || word_ns >= assert_ns + MIN_RESET_NS)
      fail($sformatf("%s: parity word moved at %0.3f ns, outside ctl_rst_n", where, word_ns));
    parity_status(PARITY_SEEN, where);
  endtask

  // A clearing write with ctl_rst_n asserted between the first and second clk edges after K0, and one
  // parity word moved at the clearing edge D plus offset while the reset lasts.
  task automatic parity_cut_timed(input int offset, input logic [15:0] expected, input string where);
    int done_before;
    int first_edge;
    real assert_ns;
    bit clean;
    for (int attempt = 0; attempt < 4; attempt++) begin
      native_write(ADDRESS_STATUS, PARITY_SEEN);
      parity_status(16'h0000, {where, ", before the cut write"});
      done_before = accesses_done;
      native_access(1'b1, ADDRESS_STATUS, PARITY_SEEN);
      wait (master_state == MASTER_REQUEST && current.native);
      @(posedge ctl_clk);
      first_edge = edge_count;
      clean = $realtime - clk_edge_ns > 0.1 && $realtime - clk_edge_ns < period_ns - 0.1;
      wait (edge_count == first_edge + 1);
      @(negedge clk);
      #1;
      ctl_rst_n_native = 1'b0;
      assert_ns = $realtime;
      parity_transfer(first_edge + COMPLETION_EDGE - 1 + offset);
      #(assert_ns + MIN_RESET_NS - $realtime);
      ctl_rst_n_native = 1'b1;
      native_wait(done_before);
      if (last_acked)
        fail({where, ": clearing write acknowledged although ctl_rst_n cut it"});
      if (clean) begin
        parity_status(expected, where);
        return;
      end
      $display("parity: K0 at %0.3f ns is too close to a clk edge, cut write repeated", $realtime);
    end
    fail({where, ": no cut write with a clean K0"});
  endtask

  // A clearing write with ctl_rst_n asserted 0.5 ns after K0, at least 1 ns before the first clk edge
  // after it, so that the clk side never takes the request
  task automatic parity_cut_at_k0(input string where);
    logic [15:0] data;
    int done_before;
    for (int attempt = 0; attempt < 8; attempt++) begin
      native_read(ADDRESS_STATUS, data);
      if ((data & PARITY_SEEN) == 0)
        parity_transfer(edge_count + 2);
      parity_status(PARITY_SEEN, {where, ", flag set before"});
      done_before = accesses_done;
      native_access(1'b1, ADDRESS_STATUS, PARITY_SEEN);
      wait (master_state == MASTER_REQUEST && current.native);
      @(posedge ctl_clk);
      if ($realtime - clk_edge_ns < period_ns - 1.5) begin
        #0.5;
        ctl_rst_n_native = 1'b0;
        #(MIN_RESET_NS);
        ctl_rst_n_native = 1'b1;
        native_wait(done_before);
        if (last_acked)
          fail({where, ": clearing write acknowledged although ctl_rst_n cut it"});
        parity_status(PARITY_SEEN, where);
        return;
      end
      native_wait(done_before);
      $display("parity: clk edge within 1.5 ns after K0 at %0.3f ns, cut write repeated", $realtime);
    end
    fail({where, ": no K0 far enough from the next clk edge"});
  endtask

  // A clearing write cut by ctl_rst_n in every clk cycle of its handshake, with the flag set before. The
  // write is done, and the flag cleared at D, when the first clk edge after K0 took the request before
  // the reset fell. A K0 within 0.1 ns of a clk edge leaves that edge or the next one as the first.
  task automatic parity_cut_sweep();
    logic [15:0] data;
    int length;
    int done_before;
    int assert_edge;
    int k0_edge;
    real k0_gap;
    int earliest;
    int latest;
    int cleared;
    string where;
    native_write(ADDRESS_STATUS, PARITY_SEEN);
    length = ack_low_edge - request_edge;
    cleared = 0;
    $display("parity: clearing write handshake %0d clk cycles", length);

    for (int offset = 0; offset <= length + 2; offset++) begin
      where = $sformatf("clearing write cut by ctl_rst_n at offset %0d", offset);
      native_read(ADDRESS_STATUS, data);
      if ((data & PARITY_SEEN) == 0) begin
        parity_transfer(edge_count + 2);
        parity_status(PARITY_SEEN, {where, ", flag set before"});
      end

      done_before = accesses_done;
      native_access(1'b1, ADDRESS_STATUS, PARITY_SEEN);
      wait (master_state == MASTER_REQUEST && current.native);
      k0_edge = -1;
      fork
        begin
          @(posedge ctl_clk);
          k0_edge = edge_count;
          k0_gap = $realtime - clk_edge_ns;
        end
      join_none
      while (edge_count < request_edge + offset)
        @(posedge clk);
      @(negedge clk);
      #1;
      assert_edge = edge_count;
      ctl_rst_n_native = 1'b0;
      #(MIN_RESET_NS);
      ctl_rst_n_native = 1'b1;
      native_wait(done_before);
      #(1000.0);
      if (k0_edge < 0)
        fail({where, ": no ctl_clk edge after the request"});

      earliest = k0_gap < 0.1 ? k0_edge : k0_edge + 1;
      latest = k0_gap > period_ns - 0.1 ? k0_edge + 2 : k0_edge + 1;
      if (assert_edge > k0_edge)
        where = $sformatf("%s, %0d clk edges after K0", where, assert_edge - k0_edge);
      else
        where = {where, ", before the first clk edge after K0"};
      native_read(ADDRESS_STATUS, data);
      if (assert_edge >= latest && (data & PARITY_SEEN) != 0)
        fail($sformatf("%s: STATUS reads 0x%04h, PARITY_SEEN expected 0", where, data));
      if (assert_edge < earliest && (data & PARITY_SEEN) == 0)
        fail($sformatf("%s: STATUS reads 0x%04h, PARITY_SEEN expected 1", where, data));
      if ((data & PARITY_SEEN) == 0)
        cleared++;
    end
    $display("parity: %0d of %0d cut clearing writes cleared the flag", cleared, length + 3);
  endtask

  task automatic parity_ctl_checks();
    int last_edge;
    wait (ro_valid);
    @(negedge clk);

    // a parity word during ctl_rst_n sets the flag
    parity_in_ctl_reset(1, "parity word at the first clk edge of ctl_rst_n");
    parity_in_ctl_reset(27, "parity word in the middle of ctl_rst_n");
    last_edge = $rtoi((MIN_RESET_NS + 1.0) / period_ns + 0.5);
    parity_in_ctl_reset(last_edge, "parity word at the last clk edge of ctl_rst_n");

    // a clearing write cut in the middle of its crossing still clears at D, and a word at D wins
    parity_cut_timed(-1, 16'h0000, "cut clearing write, parity word one edge before D");
    parity_cut_timed(0, PARITY_SEEN, "cut clearing write, parity word at D");
    parity_cut_at_k0("clearing write cut between K0 and the first clk edge");

    parity_cut_sweep();
    drain_event();
  endtask

  initial begin
    forever begin
      wait (native_request);
      if (field_op(native_command) == OP_PARITY)
        parity_checks();
      else if (field_op(native_command) == OP_PARITY_CTL)
        parity_ctl_checks();
      else begin
        reset_in_handshake(native_command);
        // after the read loop of each run
        if (field_x(native_command) & 24'd2)
          ack_after_reset(field_x(native_command) & 24'd1);
      end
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
        OP_R5, OP_PARITY, OP_PARITY_CTL: begin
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
