module lane_align_tb;

  localparam int DEFAULT_CYCLES = 400000;
  localparam int REPORT_LIMIT = 10;
  localparam int MIN_EVENTS = 20;
  localparam int MIN_TAKES = 20000;

  // Every reset is held for at least 100 ns. That is four cycles of the slowest lane clock here
  // (21.2 ns, 6% slow), and the figure of the 80 MHz grade.
  localparam int SHORTEST_RESET = 100;

  // clocks and resets
  int cycles;
  logic core_clk;
  logic [3:0] rx_clk;
  realtime rx_half [4];
  logic core_rst_pin_n;
  logic core_reset_n;
  logic [3:0] rx_rst_pin_n;
  logic [3:0] rx_reset_n;

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_pin_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  // lane pins
  // Each lane sends 8-bit samples back to back, with gaps, stray marks and rate offsets of up to
  // 6% either way, so the FIFO runs dry and overflows.
  logic [3:0] rx_frame;
  logic [3:0][7:0] rx_data;
  logic [3:0] rx_servo;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pins
    int position;
    int idle;

    initial begin
      rx_clk[lane] = 1'b0;
      rx_half[lane] = 10.0;
      #(1.3 * lane);
      forever #(rx_half[lane]) rx_clk[lane] = ~rx_clk[lane];
    end

    initial begin
      forever begin
        #($urandom_range(20000, 2000) * 1ns);
        rx_half[lane] = $urandom_range(3) == 0 ? 10.0 : 9.4 + 0.01 * $urandom_range(120);
      end
    end

    reset_sync u_rx_reset (
      .clk(rx_clk[lane]),
      .rst_n_in(rx_rst_pin_n[lane]),
      .test_mode(1'b0),
      .rst_n_out(rx_reset_n[lane])
    );

    initial begin
      position = 0;
      idle = 0;
    end

    always @(rx_clk[lane]) begin
      #1;
      rx_data[lane] <= 8'($urandom);
      rx_servo[lane] <= 1'($urandom);
      if (idle > 0) begin
        idle--;
        rx_frame[lane] <= $urandom_range(199) == 0;
      end else begin
        rx_frame[lane] <= position == 0;
        position = (position + 1) % 8;
        if (position == 0 && $urandom_range(39) == 0) begin
          idle = 1 + $urandom_range(24);
        end
      end
    end
  end

  // release side
  logic [3:0] release_take;
  logic [3:0] release_second_newest;
  logic [3:0] release_drain;
  logic [3:0][71:0] release_word;
  logic [3:0][2:0] release_fill;
  logic [3:0] release_arrival;
  logic [3:0] release_flush;
  logic [3:0] release_overflow;
  logic [2:0] release_slot;
  logic [2:0] release_group;
  logic release_period_start;
  logic [12:0] release_period;
  logic [3:0] release_run;
  logic [3:0] release_start;
  logic [3:0][71:0] release_lane_word;
  logic [3:0][7:0] release_index;
  logic [3:0][7:0] release_filled;
  logic [3:0][3:0] release_latency;
  logic [3:0] release_running;
  logic [31:0] release_rdata;

  // current side
  logic [3:0] current_take;
  logic [3:0] current_second_newest;
  logic [3:0] current_drain;
  logic [3:0][71:0] current_word;
  logic [3:0][2:0] current_fill;
  logic [3:0] current_arrival;
  logic [3:0] current_flush;
  logic [3:0] current_overflow;
  logic [2:0] current_slot;
  logic [2:0] current_group;
  logic current_period_start;
  logic [12:0] current_period;
  logic [3:0] current_run;
  logic [3:0] current_start;
  logic [3:0][71:0] current_lane_word;
  logic [3:0][7:0] current_index;
  logic [3:0][7:0] current_filled;
  logic [3:0][3:0] current_latency;
  logic [3:0] current_running;
  logic [31:0] current_rdata;

  // core inputs
  logic [3:0] lane_enable;
  logic reg_busy;
  logic reg_access;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    lane_rx_release #(.HAS_SERVO(lane == 0 || lane == 3)) u_release (
      .rx_clk(rx_clk[lane]),
      .rx_rst_n(rx_reset_n[lane]),
      .core_rst_n_pin(core_rst_pin_n),
      .rx_frame(rx_frame[lane]),
      .rx_data(rx_data[lane]),
      .rx_servo(rx_servo[lane]),
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .rx_rst_n_pin(rx_rst_pin_n[lane]),
      .take(release_take[lane]),
      .take_second_newest(release_second_newest[lane]),
      .drain(release_drain[lane]),
      .word(release_word[lane]),
      .fill(release_fill[lane]),
      .arrival(release_arrival[lane]),
      .flush(release_flush[lane]),
      .overflow(release_overflow[lane])
    );

    lane_rx #(.HAS_SERVO(lane == 0 || lane == 3)) u_current (
      .rx_clk(rx_clk[lane]),
      .rx_rst_n(rx_reset_n[lane]),
      .core_rst_n_pin(core_rst_pin_n),
      .rx_frame(rx_frame[lane]),
      .rx_data(rx_data[lane]),
      .rx_servo(rx_servo[lane]),
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .rx_rst_n_pin(rx_rst_pin_n[lane]),
      .take(current_take[lane]),
      .take_second_newest(current_second_newest[lane]),
      .drain(current_drain[lane]),
      .running(current_running[lane]),
      .word(current_word[lane]),
      .fill(current_fill[lane]),
      .arrival(current_arrival[lane]),
      .flush(current_flush[lane]),
      .overflow(current_overflow[lane])
    );
  end

  lane_align_release u_release_align (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_enable(lane_enable),
    .fill(release_fill),
    .arrival(release_arrival),
    .word(release_word),
    .flush(release_flush),
    .overflow(release_overflow),
    .take(release_take),
    .take_second_newest(release_second_newest),
    .drain(release_drain),
    .slot(release_slot),
    .group(release_group),
    .period_start(release_period_start),
    .period(release_period),
    .lane_run(release_run),
    .lane_start(release_start),
    .lane_word(release_lane_word),
    .lane_index(release_index),
    .lane_filled(release_filled),
    .lane_latency(release_latency),
    .lane_running(release_running),
    .reg_busy(reg_busy),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rdata(release_rdata)
  );

  lane_align u_current_align (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_enable(lane_enable),
    .fill(current_fill),
    .arrival(current_arrival),
    .word(current_word),
    .flush(current_flush),
    .overflow(current_overflow),
    .take(current_take),
    .take_second_newest(current_second_newest),
    .drain(current_drain),
    .slot(current_slot),
    .group(current_group),
    .period_start(current_period_start),
    .period(current_period),
    .lane_run(current_run),
    .lane_start(current_start),
    .lane_word(current_lane_word),
    .lane_index(current_index),
    .lane_filled(current_filled),
    .lane_latency(current_latency),
    .lane_running(current_running),
    .reg_busy(reg_busy),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rdata(current_rdata)
  );

  // resets and lane enables
  initial begin
    core_rst_pin_n = 1'b0;
    rx_rst_pin_n = '0;
    #(SHORTEST_RESET * 1ns);
    core_rst_pin_n = 1'b1;
    rx_rst_pin_n = '1;
    forever begin
      #($urandom_range(400000, 100000) * 1ns);
      core_rst_pin_n = 1'b0;
      #($urandom_range(300, SHORTEST_RESET) * 1ns);
      core_rst_pin_n = 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
    initial begin
      #(SHORTEST_RESET * 1ns);
      forever begin
        #($urandom_range(120000, 20000) * 1ns);
        rx_rst_pin_n[lane] = 1'b0;
        #($urandom_range(400, SHORTEST_RESET) * 1ns);
        rx_rst_pin_n[lane] = 1'b1;
      end
    end
  end

  // reset widths
  // Both pins are low from time 0, so the first reset is measured from there.
  int core_resets;
  int lane_resets;
  realtime core_asserted = 0;
  realtime lane_asserted [4] = '{default: 0};
  realtime shortest_core_reset = 1s;
  realtime shortest_lane_reset = 1s;

  always @(negedge core_rst_pin_n) core_asserted = $realtime;

  always @(posedge core_rst_pin_n) begin
    core_resets++;
    if ($realtime - core_asserted < shortest_core_reset) shortest_core_reset = $realtime - core_asserted;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_width
    always @(negedge rx_rst_pin_n[lane]) lane_asserted[lane] = $realtime;

    always @(posedge rx_rst_pin_n[lane]) begin
      lane_resets++;
      if ($realtime - lane_asserted[lane] < shortest_lane_reset) begin
        shortest_lane_reset = $realtime - lane_asserted[lane];
      end
    end
  end

  // register accesses
  function automatic logic [11:0] random_address();
    case ($urandom_range(5))
      0: return 12'h003;
      1: return 12'(32'h008 + $urandom_range(3));
      2: return 12'($urandom);
      default: return 12'(32'h008 + $urandom_range(3));
    endcase
  endfunction

  always @(posedge core_clk) begin
    reg_busy <= 1'($urandom);
    reg_access <= $urandom_range(5) == 0;
    reg_write <= $urandom_range(9) == 0;
    reg_addr <= random_address();
    reg_wdata <= $urandom;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_enable[lane] ? $urandom_range(9999) == 0 : $urandom_range(999) == 0) begin
        lane_enable[lane] <= ~lane_enable[lane];
      end
    end
  end

  initial begin
    lane_enable = '1;
  end

  // checks
  // Every output is compared in every cycle, except the lane word of a lane whose run bit is clear.
  int failures;
  string first_failure;
  bit started;
  int takes;
  int starts;
  int underruns;
  int overflows;
  int flushes;
  int drains;
  int disabled;
  int unused_differ;

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < REPORT_LIMIT) begin
      $display("mismatch: %s", message);
    end
    failures++;
  endfunction

  task automatic compare(string name, logic [127:0] release_value, logic [127:0] current_value);
    if (release_value !== current_value) begin
      fail($sformatf("%s at %0t: release %0h, current %0h", name, $time, release_value, current_value));
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_pin_n) begin
      started = 1'b1;
    end
    if (started) begin
      compare("take", release_take, current_take);
      compare("take_second_newest", release_second_newest, current_second_newest);
      compare("drain", release_drain, current_drain);
      compare("slot", release_slot, current_slot);
      compare("group", release_group, current_group);
      compare("period_start", release_period_start, current_period_start);
      compare("period", release_period, current_period);
      compare("lane_run", release_run, current_run);
      compare("lane_start", release_start, current_start);
      compare("lane_index", release_index, current_index);
      compare("lane_filled", release_filled, current_filled);
      compare("lane_latency", release_latency, current_latency);
      compare("lane_running", release_running, current_running);
      compare("rdata", release_rdata, current_rdata);
      compare("fill", release_fill, current_fill);
      compare("arrival", release_arrival, current_arrival);
      compare("flush", release_flush, current_flush);
      compare("overflow", release_overflow, current_overflow);
      for (int lane = 0; lane < 4; lane++) begin
        if (release_run[lane] !== 1'b0 || current_run[lane] !== 1'b0) begin
          compare($sformatf("lane_word[%0d]", lane), release_lane_word[lane], current_lane_word[lane]);
        end else if (release_lane_word[lane] !== current_lane_word[lane]) begin
          unused_differ++;
        end
      end

      takes += $countones(current_take);
      starts += $countones(current_second_newest);
      underruns += $countones(u_current_align.underrun);
      overflows += $countones(u_current_align.overflow_event);
      flushes += $countones(current_flush & ~current_running & current_slot == 3'd0);
      drains += $countones(current_drain);
      disabled += $countones(~lane_enable & (current_slot == 3'd0));
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end
    repeat (cycles) @(posedge core_clk);

    $display("takes %0d, starts %0d, underruns %0d, overflows %0d, flushed slots %0d, drains %0d, disabled slots %0d",
             takes, starts, underruns, overflows, flushes, drains, disabled);
    $display("unused lane words that differ: %0d", unused_differ);
    $display("core resets %0d, shortest %0.1f ns; lane resets %0d, shortest %0.1f ns", core_resets,
             shortest_core_reset / 1ns, lane_resets, shortest_lane_reset / 1ns);
    if (shortest_core_reset < SHORTEST_RESET * 1ns || shortest_lane_reset < SHORTEST_RESET * 1ns) begin
      fail($sformatf("a reset shorter than %0d ns", SHORTEST_RESET));
    end
    if (failures == 0 && (takes < MIN_TAKES || starts < MIN_EVENTS || underruns < MIN_EVENTS
        || overflows < MIN_EVENTS || flushes < MIN_EVENTS || disabled < MIN_EVENTS)) begin
      fail("too few events of a kind");
    end
    if (failures != 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: lane aligner side by side: %0d mismatches, first: %s", failures, first_failure);
    end else begin
      $display("PASS: lane aligner side by side: %0d cycles", cycles);
    end
    $finish;
  end

endmodule
