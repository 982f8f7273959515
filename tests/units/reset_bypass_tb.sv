module reset_bypass_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRIALS = 12;
  localparam int DOMAINS = 6;
  localparam int REPORT_LIMIT = 10;
  localparam realtime SHIFT_HALF_PERIOD = 20.0;
  localparam realtime SETTLE = 0.001;

  // domains 0 to 3 are the lanes, 4 is core_clk and 5 is buf_clk
  const realtime FUNCTIONAL_HALF_PERIOD [DOMAINS] = '{12.5, 12.5, 12.5, 12.5, 6.25, 5.0};
  const realtime CLOCK_START [DOMAINS] = '{1.3, 4.1, 7.7, 9.9, 2.2, 0.6};
  const string DOMAIN_NAME [DOMAINS] = '{"lane 0", "lane 1", "lane 2", "lane 3", "core", "buf"};
  const realtime SHORTEST_RESET [DOMAINS] = '{100.0, 100.0, 100.0, 100.0, 100.0, 40.0};

  logic [DOMAINS-1:0] clocks = '0;
  logic [DOMAINS-1:0] resets_n = '0;
  logic test_mode = 1'b0;
  logic shift = 1'b0;
  wire [127:0] bm_out_data;
  wire [15:0] bm_out_be;
  wire bm_out_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] det_valid;
  wire [3:0] det_lost;
  wire [2:0] det_group;
  wire [31:0] det_data;
  wire trk_valid;
  wire [15:0] trk_position;
  wire [15:0] trk_skew;
  wire [15:0] scan_out;

  rae dut (
    .core_clk(clocks[4]),
    .buf_clk(clocks[5]),
    .rx_clk0(clocks[0]),
    .rx_clk1(clocks[1]),
    .rx_clk2(clocks[2]),
    .rx_clk3(clocks[3]),
    .core_rst_n(resets_n[4]),
    .buf_rst_n(resets_n[5]),
    .rx_rst_n0(resets_n[0]),
    .rx_rst_n1(resets_n[1]),
    .rx_rst_n2(resets_n[2]),
    .rx_rst_n3(resets_n[3]),
    .rx_frame0(1'b0),
    .rx_frame1(1'b0),
    .rx_frame2(1'b0),
    .rx_frame3(1'b0),
    .rx_data0(8'h00),
    .rx_data1(8'h00),
    .rx_data2(8'h00),
    .rx_data3(8'h00),
    .rx_servo0(1'b0),
    .rx_servo3(1'b0),
    .bm_in_data(128'h0),
    .bm_in_be(16'h0),
    .bm_in_valid(1'b0),
    .bm_out_data(bm_out_data),
    .bm_out_be(bm_out_be),
    .bm_out_valid(bm_out_valid),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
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
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // the reset that each domain's logic sees
  logic [DOMAINS-1:0] logic_reset_n;

  assign logic_reset_n[0] = dut.g_lane[0].u_lane_rx.rx_rst_n;
  assign logic_reset_n[1] = dut.g_lane[1].u_lane_rx.rx_rst_n;
  assign logic_reset_n[2] = dut.g_lane[2].u_lane_rx.rx_rst_n;
  assign logic_reset_n[3] = dut.g_lane[3].u_lane_rx.rx_rst_n;
  assign logic_reset_n[4] = dut.core_reset_n;
  assign logic_reset_n[5] = dut.buf_reset_n;

  // clocks, at their own rates in mode func and at 25 MHz in scan test
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_clock
    initial begin
      #(CLOCK_START[domain]);
      forever begin
        #(shift ? SHIFT_HALF_PERIOD : FUNCTIONAL_HALF_PERIOD[domain]) clocks[domain] = ~clocks[domain];
      end
    end
  end

  // checks
  int failures;
  int checks;
  string first_failure;

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < REPORT_LIMIT) begin
      $display("mismatch: %s", message);
    end
    failures++;
  endfunction

  function automatic void expect_reset(int domain, logic value, string when);
    checks++;
    if (logic_reset_n[domain] !== value) begin
      fail($sformatf("%0t: %s, test_mode %b: reset of the logic %b %s, expected %b", $time, DOMAIN_NAME[domain],
                     test_mode, logic_reset_n[domain], when, value));
    end
  endfunction

  task automatic wait_rise(int domain);
    @(posedge clocks[domain]);
    #(SETTLE);
  endtask

  // The pin changes in the low phase of the domain's clock, well away from its rising edge. In mode
  // func the logic leaves reset at the second rising edge after the release, and in test_mode it
  // follows the pin at once. The pin is held for the minimum width of the 80 MHz grade in mode func,
  // and for four cycles of the 25 MHz shift clock in scan test.
  realtime shortest_width [2][DOMAINS] = '{default: 1s};

  task automatic trial(int domain);
    realtime half_period;
    realtime shortest;
    realtime asserted;
    half_period = shift ? SHIFT_HALF_PERIOD : FUNCTIONAL_HALF_PERIOD[domain];
    shortest = shift ? 8 * SHIFT_HALF_PERIOD : SHORTEST_RESET[domain];

    @(negedge clocks[domain]);
    #(0.1 + half_period * $urandom_range(800) / 1000.0);
    resets_n[domain] = 1'b0;
    asserted = $realtime;
    #(SETTLE);
    expect_reset(domain, 1'b0, "after the pin was asserted");
    repeat (4 + $urandom_range(3)) wait_rise(domain);
    expect_reset(domain, 1'b0, "while the pin is held");

    do @(negedge clocks[domain]); while ($realtime + 0.1 - asserted < shortest);
    #(0.1 + half_period * $urandom_range(800) / 1000.0);
    resets_n[domain] = 1'b1;
    if ($realtime - asserted < shortest_width[shift][domain]) shortest_width[shift][domain] = $realtime - asserted;
    #(SETTLE);
    if (test_mode) begin
      expect_reset(domain, 1'b1, "just after the release");
      wait_rise(domain);
      expect_reset(domain, 1'b1, "at the first edge after the release");
      wait_rise(domain);
      expect_reset(domain, 1'b1, "at the second edge after the release");
    end else begin
      expect_reset(domain, 1'b0, "just after the release");
      wait_rise(domain);
      expect_reset(domain, 1'b0, "at the first edge after the release");
      wait_rise(domain);
      expect_reset(domain, 1'b1, "at the second edge after the release");
    end
    repeat ($urandom_range(3)) wait_rise(domain);
  endtask

  // run
  // The domains are reset one at a time, first in mode func and then in scan test, where test_mode
  // is set while every reset is asserted and every clock runs at the shift rate.
  initial begin
    failures = 0;
    checks = 0;
    #200;
    resets_n = '1;
    #200;

    for (int pass = 0; pass < TRIALS; pass++) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        trial(domain);
      end
    end

    resets_n = '0;
    #100;
    shift = 1'b1;
    test_mode = 1'b1;
    #200;
    resets_n = '1;
    #SETTLE;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      expect_reset(domain, 1'b1, "after the release of every reset in test_mode");
    end

    for (int pass = 0; pass < TRIALS; pass++) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        trial(domain);
      end
    end

    for (int mode = 0; mode < 2; mode++) begin
      $display("shortest reset in %s: %0.1f, %0.1f, %0.1f, %0.1f, %0.1f and %0.1f ns in lanes 0 to 3, core and buf",
               mode ? "scan test" : "mode func", shortest_width[mode][0], shortest_width[mode][1],
               shortest_width[mode][2], shortest_width[mode][3], shortest_width[mode][4], shortest_width[mode][5]);
    end
    $display("checks: %0d over %0d resets of each of %0d domains in each mode", checks, TRIALS, DOMAINS);
    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: reset bypass: %0d mismatches, first: %s", failures, first_failure);
    end else begin
      $display("PASS: reset bypass: %0d checks", checks);
    end
    $finish;
  end

endmodule
