module reset_unknowns_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_TIME = 250.0;
  localparam realtime RELEASE_SKEW = 1.7;
  localparam int RUN_CYCLES = 400;
  localparam int GRACE_CYCLES = 4;

  logic core_clk = 1'b0;
  logic buf_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic core_rst_n;
  logic buf_rst_n;
  logic [3:0] rx_rst_n;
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

  // Every input but the clocks and resets is held quiet, in functional mode.
  rae dut (
    .core_clk(core_clk),
    .buf_clk(buf_clk),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .core_rst_n(core_rst_n),
    .buf_rst_n(buf_rst_n),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // clocks
  // Each clock starts at its own phase.
  initial begin
    #2.3;
    forever #5.0 buf_clk = ~buf_clk;
  end

  always #6.25 core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(1.1 + 3.7 * lane);
      forever #12.5 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Each output is sampled at the rising edges of its own clock, as the logic that takes it
  // would see it.
  int core_cycles_after = -1;
  int buf_cycles_after = -1;
  int failures = 0;
  int core_checks = 0;
  int buf_checks = 0;
  logic released = 1'b0;

  task automatic check_known(input string name, input logic [15:0] value, input string clock, input int cycle);
    if ($isunknown(value)) begin
      if (failures < 10) begin
        $display("unknown: %s at %s cycle %0d after the resets end", name, clock, cycle);
      end
      failures++;
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      core_cycles_after++;
    end
    if (core_cycles_after >= GRACE_CYCLES) begin
      check_known("det_valid", det_valid, "core_clk", core_cycles_after);
      check_known("det_lost", det_lost, "core_clk", core_cycles_after);
      check_known("det_group", det_group, "core_clk", core_cycles_after);
      check_known("trk_valid", trk_valid, "core_clk", core_cycles_after);
      check_known("scan_out", scan_out, "core_clk", core_cycles_after);
      core_checks++;
    end
  end

  always @(posedge buf_clk) begin
    if (released) begin
      buf_cycles_after++;
    end
    if (!buf_rst_n && (reg_ack !== 1'b0 || bm_out_valid !== 1'b0)) begin
      if (failures < 10) begin
        $display("in reset: reg_ack is %b and bm_out_valid is %b at %0.1f ns, where both must be low", reg_ack,
                 bm_out_valid, $realtime);
      end
      failures++;
    end
    if (!buf_rst_n) begin
      buf_checks++;
    end
    if (buf_cycles_after >= GRACE_CYCLES) begin
      check_known("reg_ack", reg_ack, "buf_clk", buf_cycles_after);
      check_known("bm_out_valid", bm_out_valid, "buf_clk", buf_cycles_after);
      buf_checks++;
    end
  end

  // reset, release and quiet run
  initial begin
    core_rst_n = 1'b0;
    buf_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    #(RELEASE_SKEW);
    buf_rst_n = 1'b1;
    #(RELEASE_SKEW);
    rx_rst_n = 4'b1111;
    released = 1'b1;
    wait (core_cycles_after >= RUN_CYCLES);
    $display("%0d core_clk and %0d buf_clk samples checked, %0.0f ns of reset, %0d core_clk cycles after it",
             core_checks, buf_checks, RESET_TIME, RUN_CYCLES);
    if (failures != 0) begin
      $display("FAIL: reset unknowns: %0d samples of control outputs unknown or wrong", failures);
    end else begin
      $display("PASS: reset unknowns: every control output is known from %0d cycles after the resets end",
               GRACE_CYCLES);
    end
    $finish;
  end

endmodule
