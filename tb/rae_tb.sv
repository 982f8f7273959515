module rae_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_BITS = 1 << 17;
  localparam int MAX_EDGES = 1 << 17;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_OPERATIONS = 1 << 12;
  localparam int ACK_TIMEOUT = 2000;
  localparam longint WATCHDOG_MARGIN = 1_000_000;

  // design ports
  logic core_clk;
  logic buf_clk;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;
  logic core_rst_n;
  logic buf_rst_n;
  logic rx_rst_n0;
  logic rx_rst_n1;
  logic rx_rst_n2;
  logic rx_rst_n3;
  logic rx_frame0;
  logic rx_frame1;
  logic rx_frame2;
  logic rx_frame3;
  logic [7:0] rx_data0;
  logic [7:0] rx_data1;
  logic [7:0] rx_data2;
  logic [7:0] rx_data3;
  logic rx_servo0;
  logic rx_servo3;
  logic [127:0] bm_in_data;
  logic [15:0] bm_in_be;
  logic bm_in_valid;
  wire [127:0] bm_out_data;
  wire [15:0] bm_out_be;
  wire bm_out_valid;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] det_valid;
  wire [3:0] det_lost;
  wire [2:0] det_group;
  wire [31:0] det_data;
  wire trk_valid;
  wire [15:0] trk_position;
  wire [15:0] trk_skew;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rae dut (
    .core_clk(core_clk),
    .buf_clk(buf_clk),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .core_rst_n(core_rst_n),
    .buf_rst_n(buf_rst_n),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx_frame0(rx_frame0),
    .rx_frame1(rx_frame1),
    .rx_frame2(rx_frame2),
    .rx_frame3(rx_frame3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .rx_servo0(rx_servo0),
    .rx_servo3(rx_servo3),
    .bm_in_data(bm_in_data),
    .bm_in_be(bm_in_be),
    .bm_in_valid(bm_in_valid),
    .bm_out_data(bm_out_data),
    .bm_out_be(bm_out_be),
    .bm_out_valid(bm_out_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .det_valid(det_valid),
    .det_lost(det_lost),
    .det_group(det_group),
    .det_data(det_data),
    .trk_valid(trk_valid),
    .trk_position(trk_position),
    .trk_skew(trk_skew),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files, with an unused bit set in every empty line so that a missing line shows
  logic [39:0] config_words [0:31];
  logic [63:0] lane_bits [0:MAX_BITS-1];
  logic [63:0] events [0:MAX_EVENTS-1];
  logic [79:0] operations [0:MAX_OPERATIONS-1];
  logic [63:0] expected_results [0:MAX_OPERATIONS-1];
  logic [95:0] expected_outputs [1:MAX_EDGES];

  localparam logic [39:0] CONFIG_EMPTY = 40'h80_0000_0000;
  localparam logic [63:0] LINE64_EMPTY = 64'h8000_0000_0000_0000;
  localparam logic [79:0] OPERATION_EMPTY = 80'h8000_0000_0000_0000_0000;
  localparam logic [95:0] OUTPUT_EMPTY = 96'h4000_0000_0000_0000_0000_0000;

  // run settings
  string test_name;
  string case_folder;
  bit loaded = 1'b0;
  longint core_period;
  longint core_first;
  longint buf_period;
  longint buf_first;
  longint rx_period [4];
  longint rx_first [4];
  longint end_time;
  int event_count;
  int operation_count;
  int edge_count;
  longint window_first;
  longint window_last;
  int bit_count;
  logic [31:0] pass_seed;

  // results
  int report_limit = 10;
  int failures;
  int reports [4];
  longint edges_seen;
  int operations_done;
  longint window_samples;

  localparam int SETUP = 0;
  localparam int DETECTOR = 1;
  localparam int REGISTERS = 2;
  localparam int PASS_THROUGH = 3;

  function automatic void fail(int area, string text);
    failures++;
    reports[area]++;
    if (reports[area] <= report_limit) begin
      $display("mismatch: %s", text);
    end
    if (reports[area] == report_limit + 1) begin
      $display("mismatch: further mismatches of this kind are counted only");
    end
  endfunction

  task automatic wait_until(longint moment);
    if (moment > $time) begin
      #(moment - $time);
    end
  endtask

  // a verdict ends the run, and the process that gives it waits for the end of the time step
  event never;
  bit verdict_given = 1'b0;

  task automatic end_run();
    if (!verdict_given) begin
      verdict_given = 1'b1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d", failures);
      end
      $finish;
    end
    @(never);
  endtask

  // load the case
  function automatic bit load_case();
    string cases_root;
    real period_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail(SETUP, "no +test=NAME given");
      return 1'b0;
    end
    if ($value$plusargs("report_limit=%d", report_limit)) begin
      $display("printing up to %0d mismatches of each kind", report_limit);
    end
    cases_root = "tests/cases";
    if ($value$plusargs("cases=%s", cases_root)) begin
      $display("cases taken from %s", cases_root);
    end
    case_folder = {cases_root, "/", test_name};

    for (int i = 0; i < 32; i++) begin
      config_words[i] = CONFIG_EMPTY;
    end
    $readmemh({case_folder, "/config.hex"}, config_words);
    for (int i = 0; i < 20; i++) begin
      if (config_words[i][39]) begin
        fail(SETUP, $sformatf("%s/config.hex is missing or has no word %0d", case_folder, i));
        return 1'b0;
      end
    end

    core_period = longint'(config_words[0][31:0]);
    core_first = longint'(config_words[1][31:0]);
    buf_period = longint'(config_words[2][31:0]);
    buf_first = longint'(config_words[3][31:0]);
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = longint'(config_words[4 + k][31:0]);
      rx_first[k] = longint'(config_words[8 + k][31:0]);
    end
    end_time = longint'(config_words[12][31:0]);
    event_count = int'(config_words[13][31:0]);
    operation_count = int'(config_words[14][31:0]);
    edge_count = int'(config_words[15][31:0]);
    window_first = longint'(config_words[16][31:0]);
    window_last = longint'(config_words[17][31:0]);
    bit_count = int'(config_words[18][31:0]);
    pass_seed = config_words[19][31:0];

    // plausibility of the case
    if (core_period < 2 || core_period % 2 != 0 || buf_period < 2 || buf_period % 2 != 0) begin
      fail(SETUP, "core_clk and buf_clk periods must be even and nonzero");
    end
    for (int k = 0; k < 4; k++) begin
      if (rx_period[k] < 4 || rx_period[k] % 2 != 0) begin
        fail(SETUP, $sformatf("rx_clk%0d period %0d ps is not even", k, rx_period[k]));
      end
    end
    if (event_count > MAX_EVENTS || operation_count > MAX_OPERATIONS || edge_count > MAX_EDGES || bit_count > MAX_BITS) begin
      fail(SETUP, "a case file is longer than the bench holds");
    end
    if (window_first > window_last || window_last > MAX_EDGES || (window_last != 0 && window_first == 0)) begin
      fail(SETUP, "the throughput window is not a range of core_clk edges");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 > core_period * 1.01 || period_ns * 1000.0 < core_period * 0.99) begin
        fail(SETUP, $sformatf("+period_ns=%0.3f but the case runs core_clk at %0d ps", period_ns, core_period));
      end
    end
    if (failures > 0) begin
      return 1'b0;
    end

    for (int i = 0; i < MAX_BITS; i++) begin
      lane_bits[i] = LINE64_EMPTY;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = LINE64_EMPTY;
    end
    for (int i = 0; i < MAX_OPERATIONS; i++) begin
      operations[i] = OPERATION_EMPTY;
      expected_results[i] = LINE64_EMPTY;
    end
    for (int i = 1; i <= MAX_EDGES; i++) begin
      expected_outputs[i] = OUTPUT_EMPTY;
    end

    // a file with no lines may be absent
    if (bit_count > 0) begin
      $readmemh({case_folder, "/lanes.hex"}, lane_bits);
    end
    if (event_count > 0) begin
      $readmemh({case_folder, "/events.hex"}, events);
    end
    if (operation_count > 0) begin
      $readmemh({case_folder, "/regops.hex"}, operations);
      $readmemh({case_folder, "/expect_reg.hex"}, expected_results);
    end
    if (edge_count > 0) begin
      $readmemh({case_folder, "/expect_det.hex"}, expected_outputs, 1);
    end

    // line counts against config
    if ((bit_count > 0 && lane_bits[bit_count - 1][63]) || (bit_count < MAX_BITS && !lane_bits[bit_count][63])) begin
      fail(SETUP, $sformatf("lanes.hex does not hold %0d lines", bit_count));
    end
    if ((event_count > 0 && events[event_count - 1][63]) || (event_count < MAX_EVENTS && !events[event_count][63])) begin
      fail(SETUP, $sformatf("events.hex does not hold %0d lines", event_count));
    end
    if ((operation_count > 0 && operations[operation_count - 1][79])
        || (operation_count < MAX_OPERATIONS && !operations[operation_count][79])) begin
      fail(SETUP, $sformatf("regops.hex does not hold %0d lines", operation_count));
    end
    if ((operation_count > 0 && expected_results[operation_count - 1][63])
        || (operation_count < MAX_OPERATIONS && !expected_results[operation_count][63])) begin
      fail(SETUP, $sformatf("expect_reg.hex does not hold %0d lines", operation_count));
    end
    if ((edge_count > 0 && expected_outputs[edge_count][94]) || (edge_count < MAX_EDGES && !expected_outputs[edge_count + 1][94])) begin
      fail(SETUP, $sformatf("expect_det.hex does not hold %0d lines", edge_count));
    end
    for (int e = 1; e < event_count; e++) begin
      if (events[e][55:16] < events[e - 1][55:16]) begin
        fail(SETUP, $sformatf("events.hex line %0d is out of time order", e));
      end
    end
    if (core_first + (longint'(edge_count) - 1) * core_period >= end_time
        || core_first + (window_last - 1) * core_period >= end_time) begin
      fail(SETUP, "a checked core_clk edge lies after the end of the run");
    end
    if (failures > 0) begin
      return 1'b0;
    end

    $display("case %s: %0d ps, %0d checked core_clk edges, %0d register operations, %0d events",
             case_folder, end_time, edge_count, operation_count, event_count);
    return 1'b1;
  endfunction

  initial begin : setup
    failures = 0;
    for (int area = 0; area < 4; area++) begin
      reports[area] = 0;
    end
    edges_seen = 0;
    operations_done = 0;
    window_samples = 0;
    if (load_case()) begin
      loaded = 1'b1;
    end else begin
      end_run();
    end
  end

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    wait (loaded);
    wait_until(core_first);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin : buf_clock
    buf_clk = 1'b0;
    wait (loaded);
    wait_until(buf_first);
    forever begin
      buf_clk = 1'b1;
      #(buf_period / 2);
      buf_clk = 1'b0;
      #(buf_period / 2);
    end
  end

  // lanes
  logic [3:0] rx_enable;
  logic [3:0] rx_running;
  logic [10:0] lane_pins [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin : clock
      rx_running[k] = 1'b0;
      wait (loaded);
      wait_until(rx_first[k]);
      forever begin
        rx_running[k] = 1'b1;
        #(rx_period[k] / 2);
        rx_running[k] = 1'b0;
        #(rx_period[k] / 2);
      end
    end

    // each bit time's value is driven from a quarter period before its edge
    initial begin : pins
      lane_pins[k] = '0;
      wait (loaded);
      for (longint i = 0; i < bit_count; i++) begin
        wait_until(rx_first[k] + i * (rx_period[k] / 2) - rx_period[k] / 4);
        lane_pins[k] = lane_bits[i][12 * k +: 11];
      end
    end
  end

  assign rx_clk0 = rx_running[0] & rx_enable[0];
  assign rx_clk1 = rx_running[1] & rx_enable[1];
  assign rx_clk2 = rx_running[2] & rx_enable[2];
  assign rx_clk3 = rx_running[3] & rx_enable[3];
  assign rx_data0 = lane_pins[0][7:0];
  assign rx_data1 = lane_pins[1][7:0];
  assign rx_data2 = lane_pins[2][7:0];
  assign rx_data3 = lane_pins[3][7:0];
  assign rx_frame0 = lane_pins[0][8];
  assign rx_frame1 = lane_pins[1][8];
  assign rx_frame2 = lane_pins[2][8];
  assign rx_frame3 = lane_pins[3][8];
  assign rx_servo0 = lane_pins[0][10];
  assign rx_servo3 = lane_pins[3][10];

  // resets and clock enables
  initial begin : event_driver
    core_rst_n = 1'b0;
    buf_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;
    rx_enable = 4'hF;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait (loaded);
    for (int e = 0; e < event_count; e++) begin
      wait_until(longint'(events[e][55:16]));
      case (events[e][15:8])
        8'd0: core_rst_n = events[e][0];
        8'd1: buf_rst_n = events[e][0];
        8'd2: rx_rst_n0 = events[e][0];
        8'd3: rx_rst_n1 = events[e][0];
        8'd4: rx_rst_n2 = events[e][0];
        8'd5: rx_rst_n3 = events[e][0];
        8'd6: rx_enable[0] = events[e][0];
        8'd7: rx_enable[1] = events[e][0];
        8'd8: rx_enable[2] = events[e][0];
        8'd9: rx_enable[3] = events[e][0];
        8'd10: test_mode = events[e][0];
        default: fail(SETUP, $sformatf("events.hex line %0d names signal %0d", e, events[e][15:8]));
      endcase
    end
  end

  // detector and track outputs
  // Outputs are sampled 1 ps before each core_clk edge, so that they show the cycle before the edge whatever
  // the order of events at the edge itself.
  initial begin : output_check
    longint last;
    logic [95:0] expected;
    wait (loaded);
    last = (window_last > edge_count) ? window_last : edge_count;
    for (longint j = 1; j <= last; j++) begin
      wait_until(core_first + (j - 1) * core_period - 1);
      if (j <= edge_count) begin
        expected = expected_outputs[j];
        if (expected[95] && !outputs_match(expected)) begin
          fail(DETECTOR, $sformatf("core_clk edge %0d (%0d ps): expected %s, seen %s", j, $time + 1,
                                   describe_outputs(expected[91:88], expected[87:84], expected[82:80], expected[79:48],
                                                    expected[44], expected[31:16], expected[15:0]),
                                   describe_outputs(det_valid, det_lost, det_group, det_data, trk_valid, trk_position, trk_skew)));
        end
        edges_seen = j;
      end
      if (window_last != 0 && j >= window_first && j <= window_last) begin
        window_samples += $countones(det_valid);
      end
    end
  end

  function automatic bit outputs_match(logic [95:0] expected);
    bit same;
    same = det_valid === expected[91:88] && det_group === expected[82:80] && trk_valid === expected[44];
    for (int k = 0; k < 4; k++) begin
      if (expected[88 + k]) begin
        same &= det_data[8 * k +: 8] === expected[48 + 8 * k +: 8];
        same &= det_lost[k] === expected[84 + k];
      end
    end
    if (expected[44]) begin
      same &= trk_position === expected[31:16];
      same &= trk_skew === expected[15:0];
    end
    return same;
  endfunction

  function automatic string describe_outputs(logic [3:0] valid, logic [3:0] lost, logic [2:0] group, logic [31:0] data,
                                             logic track, logic [15:0] position, logic [15:0] skew);
    return $sformatf("valid %b lost %b group %0d data %h trk_valid %b position %h skew %h",
                     valid, lost, group, data, track, position, skew);
  endfunction

  // buf_clk side: register requester and pass-through
  logic [144:0] pass_history [3];
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [144:0] next_pass_input();
    logic [191:0] draw;
    draw = {next_random(), next_random(), next_random()};
    return draw[144:0];
  endfunction

  initial begin : buffer_side
    logic ack_seen;
    logic ack_before;
    logic [31:0] rdata_seen;
    logic [144:0] out_seen;
    logic reset_seen;
    logic valid_expected;
    logic reset_before;
    logic request_before;
    longint high_edges;
    longint waited;
    longint hold_left;
    logic acknowledged;
    longint moment;
    logic [79:0] operation;
    logic [63:0] result;

    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    bm_in_data = '0;
    bm_in_be = '0;
    bm_in_valid = 1'b0;
    ack_before = 1'b0;
    reset_before = 1'b0;
    high_edges = 0;
    waited = 0;
    hold_left = 0;
    acknowledged = 1'b0;
    wait (loaded);

    random_state = {32'h9E37_79B9, pass_seed} ^ 64'h5851_F42D_4C95_7F2D;
    for (int i = 0; i < 3; i++) begin
      pass_history[i] = '0;
    end
    pass_history[0] = next_pass_input();
    {bm_in_valid, bm_in_be, bm_in_data} = pass_history[0];

    for (longint n = 1; ; n++) begin
      moment = buf_first + (n - 1) * buf_period;
      wait_until(moment - 1);
      ack_seen = reg_ack;
      rdata_seen = reg_rdata;
      out_seen = {bm_out_valid, bm_out_be, bm_out_data};
      reset_seen = buf_rst_n;
      request_before = reg_req;
      wait_until(moment + 1);

      // pass-through
      // The valid bit follows the input from the fifth edge at which buf_rst_n is seen high, two edges for the
      // reset synchronizer and two for the stages. An edge just after buf_rst_n falls is not judged, because the
      // reset may have come in the same time step as the sample.
      high_edges = (reset_seen === 1'b1) ? high_edges + 1 : 0;
      valid_expected = (high_edges >= 5) ? pass_history[2][144] : 1'b0;
      if (n >= 2 && (high_edges >= 1 || reset_before === 1'b0) && out_seen[144] !== valid_expected) begin
        fail(PASS_THROUGH, $sformatf("buf_clk edge %0d (%0d ps), %0d edges after buf_rst_n: bm_out_valid expected %b, seen %b",
                                     n, moment, high_edges, valid_expected, out_seen[144]));
      end
      if (high_edges >= 3 && out_seen[143:0] !== pass_history[2][143:0]) begin
        fail(PASS_THROUGH, $sformatf("buf_clk edge %0d (%0d ps): bm_out expected be %h data %h, seen be %h data %h",
                                     n, moment, pass_history[2][143:128], pass_history[2][127:0], out_seen[143:128], out_seen[127:0]));
      end
      pass_history[2] = pass_history[1];
      pass_history[1] = pass_history[0];
      pass_history[0] = next_pass_input();
      {bm_in_valid, bm_in_be, bm_in_data} = pass_history[0];

      // register port
      if (n >= 2 && reset_seen === 1'b0 && reset_before === 1'b0 && ack_seen !== 1'b0) begin
        fail(REGISTERS, $sformatf("buf_clk edge %0d (%0d ps): reg_ack is %b while buf_rst_n is low", n, moment, ack_seen));
      end
      if (n >= 3 && request_before === 1'b0 && ack_before === 1'b0 && ack_seen === 1'b1) begin
        fail(REGISTERS, $sformatf("buf_clk edge %0d (%0d ps): reg_ack rose with no request", n, moment));
      end
      // A requester on the same reset abandons a transfer that buf_rst_n cuts off (bit 45 of its line).
      if (reg_req === 1'b1 && reset_seen === 1'b0 && operations[operations_done][45] === 1'b1) begin
        waited = 0;
        operations_done++;
        reg_req = 1'b0;
      end else if (reg_req === 1'b0 && ack_seen === 1'b0) begin
        waited = 0;
        operation = operations[operations_done];
        if (operations_done < operation_count && longint'(operation[71:48]) <= n) begin
          reg_write = operation[44];
          reg_addr = operation[43:32];
          reg_wdata = operation[31:0];
          reg_req = 1'b1;
        end
      end else if (reg_req === 1'b1 && ack_seen === 1'b1) begin
        // A slow requester keeps reg_req high for the number of edges in bits 78:72 of its line.
        waited = 0;
        if (!acknowledged) begin
          result = expected_results[operations_done];
          if (result[32] && rdata_seen !== result[31:0]) begin
            fail(REGISTERS, $sformatf("register operation %0d (%s 0x%03h) at buf_clk edge %0d (%0d ps): expected reg_rdata %h, seen %h",
                                      operations_done, reg_write ? string'("write") : string'("read"), reg_addr, n, moment, result[31:0], rdata_seen));
          end
          if (longint'(result[59:36]) != n) begin
            fail(REGISTERS, $sformatf("register operation %0d (%s 0x%03h): reg_ack seen at buf_clk edge %0d (%0d ps), expected at edge %0d",
                                      operations_done, reg_write ? string'("write") : string'("read"), reg_addr, n, moment, result[59:36]));
          end
          acknowledged = 1'b1;
          hold_left = operations[operations_done][78:72];
        end
        if (hold_left > 0) begin
          hold_left--;
        end else begin
          operations_done++;
          acknowledged = 1'b0;
          reg_req = 1'b0;
        end
      end else begin
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail(REGISTERS, $sformatf("register operation %0d (0x%03h) waited %0d buf_clk cycles for reg_ack to change",
                                    operations_done, reg_addr, ACK_TIMEOUT));
          end_run();
        end
      end
      ack_before = ack_seen;
      reset_before = reset_seen;
    end
  end

  // end of the run
  initial begin : verdict
    real samples_per_cycle;
    wait (loaded);
    wait_until(end_time);
    if (edges_seen < edge_count) begin
      fail(SETUP, $sformatf("only %0d of %0d core_clk edges were checked", edges_seen, edge_count));
    end
    if (operations_done < operation_count) begin
      fail(SETUP, $sformatf("only %0d of %0d register operations completed", operations_done, operation_count));
    end
    if (window_last != 0) begin
      samples_per_cycle = real'(window_samples) / real'(window_last - window_first + 1);
      $display("throughput: %0d samples over core_clk edges %0d to %0d", window_samples, window_first, window_last);
      $display("FIGURE samples_per_cycle %0.1f", samples_per_cycle);
      if (samples_per_cycle < 4.0) begin
        fail(SETUP, $sformatf("%0d samples in %0d cycles is below 4 a cycle", window_samples, window_last - window_first + 1));
      end
    end
    end_run();
  end

  initial begin : watchdog
    wait (loaded);
    wait_until(end_time + WATCHDOG_MARGIN);
    fail(SETUP, "the run went on past its end");
    end_run();
  end

endmodule
