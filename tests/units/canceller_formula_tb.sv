module canceller_formula_tb;

  localparam int DEFAULT_CYCLES = 100000;
  localparam int REPORT_LIMIT = 10;
  localparam int START_CYCLES = 40;
  localparam int DRAIN_CYCLES = 32;
  localparam int COPY_STEPS = 34;
  localparam int SETS = 3;
  localparam int MIN_OUTPUTS = 50000;
  localparam int MIN_EDGE_OUTPUTS = 500;
  localparam int MIN_WRITES = 100;
  localparam int MIN_EVENTS = 3;
  localparam int NO_PERIOD = -1000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // checks
  int failures;
  int outputs [SETS];
  int edge_outputs [2];
  int saturated;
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

  function automatic logic [2:0] local_of(int engine, logic [2:0] visit_group);
    return engine % 2 == 0 ? ~visit_group : visit_group;
  endfunction

  function automatic logic [7:0] random_sample();
    case ($urandom_range(7))
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'h81;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_taps(bit low_gain);
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      if (low_gain) begin
        word[8*j +: 8] = 8'($signed(5'($urandom)));
      end else begin
        case ($urandom_range(5))
          0: word[8*j +: 8] = 8'h80;
          1: word[8*j +: 8] = 8'h7f;
          default: word[8*j +: 8] = 8'($urandom);
        endcase
      end
    end
    return word;
  endfunction

  // slot, groups and cycle count, on the free-running clock as at the top level
  logic [2:0] slot;
  logic [2:0] group [4];
  int cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      cycle_count <= 0;
      for (int e = 0; e < 4; e++) begin
        group[e] <= 3'd7;
      end
    end else begin
      slot <= slot + 3'd1;
      cycle_count <= cycle_count + 1;
      for (int e = 0; e < 4; e++) begin
        group[e] <= slot;
      end
    end
  end

  // tap copies of 32 words, restarted now and then, and single writes between them
  logic tap_write;
  logic [4:0] tap_channel;
  logic [31:0] tap_data;
  logic copy_busy;
  int copy_step;
  bit copy_low_gain;
  int writes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_step <= COPY_STEPS;
      tap_write <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      if ($urandom_range(299) == 0 || (copy_step < 8 && $urandom_range(59) == 0)) begin
        copy_step <= 0;
        copy_low_gain <= $urandom_range(2) == 0;
      end else if (copy_step < COPY_STEPS) begin
        copy_step <= copy_step + 1;
      end
      copy_busy <= copy_step < COPY_STEPS;
      if (copy_step >= 2 && copy_step < COPY_STEPS) begin
        tap_write <= 1'b1;
        tap_channel <= 5'(copy_step - 2);
        tap_data <= random_taps(copy_low_gain);
      end else begin
        tap_write <= $urandom_range(49) == 0;
        tap_channel <= 5'($urandom);
        tap_data <= random_taps($urandom_range(1));
      end
    end
  end

  // lanes, clock gates and the engines' interpolated samples
  // The gate closes only after the lane's valid flags have drained, and opens for tap copies. A lane
  // gives no valid sample in its first START_CYCLES, as the delay line fills.
  logic lane_enable [4];
  int run_cycles [4];
  int drain_count [4];
  logic gate_open [4];
  logic gate_latch [4];
  logic engine_clk [4];
  logic valid3 [4];
  logic valid4 [4];
  logic valid5 [4];
  logic valid6 [4];
  logic [7:0] x [4];
  int gate_closures;
  int resets;

  for (genvar engine = 0; engine < 4; engine++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable[engine] <= $urandom_range(3) != 0;
        run_cycles[engine] <= 0;
        drain_count[engine] <= 0;
        gate_open[engine] <= 1'b1;
      end else begin
        if (lane_enable[engine]) begin
          lane_enable[engine] <= $urandom_range(2999) != 0;
        end else begin
          lane_enable[engine] <= $urandom_range(399) == 0;
        end
        run_cycles[engine] <= lane_enable[engine] ? run_cycles[engine] + 1 : 0;
        if (lane_enable[engine]) begin
          drain_count[engine] <= DRAIN_CYCLES;
        end else if (drain_count[engine] != 0) begin
          drain_count[engine] <= drain_count[engine] - 1;
        end
        gate_open[engine] <= lane_enable[engine] || drain_count[engine] != 0 || copy_busy;
      end
    end

    always @(posedge clk) begin
      gate_closures += rst_n && gate_open[engine] && !(lane_enable[engine] || drain_count[engine] != 0 || copy_busy);
    end

    always_latch begin
      if (!clk) begin
        gate_latch[engine] = gate_open[engine];
      end
    end

    assign engine_clk[engine] = clk & gate_latch[engine];

    // x is cleared with its valid flags, as in the engine
    always_ff @(posedge engine_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        valid3[engine] <= 1'b0;
        valid4[engine] <= 1'b0;
        valid5[engine] <= 1'b0;
        valid6[engine] <= 1'b0;
        x[engine] <= 8'd0;
      end else begin
        valid3[engine] <= lane_enable[engine] && run_cycles[engine] >= START_CYCLES && $urandom_range(9) != 0;
        valid4[engine] <= valid3[engine];
        valid5[engine] <= valid4[engine];
        valid6[engine] <= valid5[engine];
        x[engine] <= valid3[engine] ? random_sample() : 8'd0;
      end
    end
  end

  // four engines at each XTALK_TAPS, wired as at the top level
  logic [7:0] y [SETS][4];
  logic [7:0] y_loop [SETS][4];

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic [5:0][7:0] x_now;
    logic [5:0] x_now_valid;
    logic [5:0][7:0] x_early;
    logic [5:0] x_early_valid;

    assign x_now[0] = 8'd0;
    assign x_now_valid[0] = 1'b0;
    assign x_now[5] = 8'd0;
    assign x_now_valid[5] = 1'b0;
    assign x_early[0] = 8'd0;
    assign x_early_valid[0] = 1'b0;
    assign x_early[5] = 8'd0;
    assign x_early_valid[5] = 1'b0;

    for (genvar engine = 0; engine < 4; engine++) begin : g_engine
      logic [2:0] tap_early_channel;

      assign x_now[engine + 1] = x[engine];
      assign x_now_valid[engine + 1] = valid4[engine];
      assign tap_early_channel = local_of(engine, group[engine] - 3'd2);

      xtalk_cancel #(
        .ENGINE(engine),
        .XTALK_TAPS(set + 2)
      ) u_cancel (
        .clk(engine_clk[engine]),
        .rst_n(rst_n),
        .group(group[engine]),
        .tap_write(tap_write),
        .tap_channel(tap_channel),
        .tap_data(tap_data),
        .tap_early_channel(tap_early_channel),
        .x(x[engine]),
        .x_valid(valid4[engine]),
        .left_x_now(x_now[engine]),
        .left_x_now_valid(x_now_valid[engine]),
        .left_x_early(x_early[engine]),
        .left_x_early_valid(x_early_valid[engine]),
        .right_x_now(x_now[engine + 2]),
        .right_x_now_valid(x_now_valid[engine + 2]),
        .right_x_early(x_early[engine + 2]),
        .right_x_early_valid(x_early_valid[engine + 2]),
        .x_early(x_early[engine + 1]),
        .x_early_valid(x_early_valid[engine + 1]),
        .y(y[set][engine]),
        .y_loop(y_loop[set][engine])
      );
    end
  end

  // reference
  // The tap flops take a write only while their engine's clock runs, as in the canceller.
  logic [31:0] tap_flops [32];

  for (genvar engine = 0; engine < 4; engine++) begin : g_taps
    always @(posedge engine_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < 8; c++) begin
          tap_flops[8 * engine + c] <= '0;
        end
      end else if (tap_write && tap_channel[4:3] == 2'(engine)) begin
        tap_flops[tap_channel] <= tap_data;
      end
    end
  end

  // Samples are kept for the last four periods of every channel, each with its period number.
  int sample_period [32][4];
  logic [7:0] sample_value [32][4];
  logic sample_valid [32][4];
  int tap_period [32];
  logic [31:0] tap_word [32];

  function automatic int period_of(int visit_cycle);
    int start;
    start = cycle_count - visit_cycle - 1;
    return (start + 800) / 8 - 100;
  endfunction

  function automatic int channel_at(int engine, int visit_cycle);
    return 8 * engine + local_of(engine, group[engine] - 3'(visit_cycle));
  endfunction

  function automatic int neighbor(int channel, int period);
    int index;
    if (channel < 0 || channel > 31) begin
      return 0;
    end
    index = period & 3;
    if (sample_period[channel][index] != period || !sample_valid[channel][index]) begin
      return 0;
    end
    return $signed(sample_value[channel][index]);
  endfunction

  function automatic int tap(logic [31:0] word, int index, int taps);
    return index < taps ? $signed(word[8 * index +: 8]) : 0;
  endfunction

  // y = sat8(x - ((L0 xL + R0 xR + L1 xL' + R1 xR' + 128) >>> 8))
  function automatic logic [7:0] expected_y(int channel, int period, int taps);
    int sum;
    int value;
    logic [31:0] word;
    word = tap_word[channel];
    sum = tap(word, 0, taps) * neighbor(channel - 1, period) + tap(word, 1, taps) * neighbor(channel + 1, period)
          + tap(word, 2, taps) * neighbor(channel - 1, period - 1) + tap(word, 3, taps) * neighbor(channel + 1, period - 1);
    value = neighbor(channel, period) - ((sum + 128) >>> 8);
    if (value > 127) begin
      value = 127;
    end else if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  // Each visit takes its tap word in visit cycle 3 and its sample x in cycle 4, and y is
  // registered at the end of cycle 5, so it belongs to the visit now in cycle 6.
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        tap_period[c] = NO_PERIOD;
        for (int k = 0; k < 4; k++) begin
          sample_period[c][k] = NO_PERIOD;
        end
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        int channel;
        int period;
        int index;

        channel = channel_at(e, 3);
        tap_period[channel] = period_of(3);
        tap_word[channel] = tap_flops[channel];

        channel = channel_at(e, 4);
        period = period_of(4);
        index = period & 3;
        sample_period[channel][index] = period;
        sample_value[channel][index] = x[e];
        sample_valid[channel][index] = valid4[e];
      end

      for (int e = 0; e < 4; e++) begin
        int channel;
        int period;
        logic [31:0] word;

        channel = channel_at(e, 6);
        period = period_of(6);
        word = tap_word[channel];
        if (valid6[e]) begin
          if (sample_period[channel][period & 3] != period || !sample_valid[channel][period & 3]
              || tap_period[channel] != period) begin
            fail($sformatf("%0t: channel %0d: no valid sample or tap word of period %0d in the reference", $time,
                           channel, period));
          end
          edge_outputs[0] += channel == 0 && word[23:16] != 8'd0;
          edge_outputs[1] += channel == 31 && word[31:24] != 8'd0;
          for (int set = 0; set < SETS; set++) begin
            logic [7:0] expected;
            expected = expected_y(channel, period, set + 2);
            outputs[set]++;
            saturated += expected == 8'h7f || expected == 8'h80;
            if ($isunknown(y[set][e]) || y[set][e] !== expected || y_loop[set][e] !== expected) begin
              fail($sformatf("%0t: XTALK_TAPS %0d channel %0d period %0d: y %h y_loop %h, expected %h (taps %h)", $time,
                             set + 2, channel, period, y[set][e], y_loop[set][e], expected, word));
            end
          end
        end
      end
    end
  end

  // tap writes into a channel's flops in visit cycles 2 to 4 of that channel
  int close_writes;

  always @(posedge clk) begin
    if (rst_n && tap_write) begin
      writes++;
      for (int k = 2; k <= 4; k++) begin
        close_writes += tap_channel == 5'(channel_at(tap_channel[4:3], k));
      end
    end
  end

  // run
  // The core reset is asserted between edges, in mid-traffic, every 20,000 cycles or so. It is held
  // for at least eight cycles, the minimum width of core_rst_n at either grade.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end
    failures = 0;
    rst_n = 1'b0;
    #83 rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if ($urandom_range(19999) == 0) begin
        #3 rst_n = 1'b0;
        resets++;
        repeat (8 + $urandom_range(3)) @(posedge clk);
        #7 rst_n = 1'b1;
      end
    end

    $display("outputs compared: %0d, %0d, %0d at XTALK_TAPS 2, 3, 4; %0d saturated", outputs[0], outputs[1],
             outputs[2], saturated);
    $display("outputs of channel 0 with a nonzero L1 tap and of channel 31 with a nonzero R1 tap: %0d, %0d", edge_outputs[0], edge_outputs[1]);
    $display("tap writes %0d, %0d of them in visit cycles 2 to 4 of their channel; gate closures %0d, resets %0d",
             writes, close_writes, gate_closures, resets);
    for (int set = 0; set < SETS; set++) begin
      if (outputs[set] < MIN_OUTPUTS) begin
        fail($sformatf("only %0d outputs compared at XTALK_TAPS %0d", outputs[set], set + 2));
      end
    end
    if (edge_outputs[0] < MIN_EDGE_OUTPUTS || edge_outputs[1] < MIN_EDGE_OUTPUTS || close_writes < MIN_WRITES
        || gate_closures < MIN_EVENTS || resets < MIN_EVENTS) begin
      fail("the stimulus reached too few edge visits, tap writes, gate closures or resets");
    end
    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: canceller formula: %0d mismatches, first: %s", failures, first_failure);
    end else begin
      $display("PASS: canceller formula: %0d cycles", cycles);
    end
    $finish;
  end

endmodule
