module chan_state_tb;

  localparam int UNITS = 2;
  localparam int REPORT_LIMIT = 10;
  localparam int MIN_UPDATES = 20000;
  localparam int MIN_SATURATING = 200;
  localparam int MIN_WRAPS = 2000;
  localparam int MIN_FULL_COUNTS = 4;
  localparam int MIN_CLEARS_AT_WRAP = 20;
  localparam int MIN_READS_AFTER_WRAP = 20;
  localparam logic signed [23:0] FREQUENCY_MAX = 24'sh7fffff;
  localparam logic signed [23:0] FREQUENCY_MIN = -24'sh800000;
  localparam logic [2:0] KIND_WRAPS = 3'd6;

  int cycles;
  int cycle;
  int seed;

  logic clk;
  logic rst_n;
  logic gate_open;
  logic gate_latch;
  logic unit_clk;
  logic [2:0] group;
  logic [2:0] kp;
  logic [2:0] ki;
  logic [15:0] trk_skew;
  logic [3:0] lane_latency [UNITS];
  logic reg_access;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic result_run [UNITS];
  logic result_start [UNITS];
  logic result_valid [UNITS];
  logic [7:0] y [UNITS];

  wire [13:0] delay_old [UNITS];
  wire [13:0] delay_new [UNITS];
  wire y_valid_old [UNITS];
  wire y_valid_new [UNITS];
  wire y_lost_old [UNITS];
  wire y_lost_new [UNITS];
  wire [31:0] rdata_old [UNITS];
  wire [31:0] rdata_new [UNITS];

  // clock and gate
  // The gate is a latch that opens while the clock is low, as the engine's clock gate does.
  initial clk = 1'b0;
  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign unit_clk = clk & gate_latch;

  // visit channels, as the engines derive them from the group
  function automatic logic [2:0] channel_of(int unit, logic [2:0] visit_group);
    return unit == 0 ? ~visit_group : visit_group;
  endfunction

  // units of engine 0 (descending) and engine 3 (ascending), release 1.1 beside the current one
  for (genvar u = 0; u < UNITS; u++) begin : g_pair
    localparam int ENGINE = u == 0 ? 0 : 3;

    logic [2:0] select_channel;
    logic [2:0] base_channel;
    logic [2:0] phase_channel;
    logic [2:0] result_channel;

    assign select_channel = channel_of(u, group + 3'd3);
    assign base_channel = channel_of(u, group + 3'd2);
    assign phase_channel = channel_of(u, group + 3'd1);
    assign result_channel = channel_of(u, group - 3'd5);

    chan_state_release_1_1 #(.ENGINE(ENGINE)) old_unit (
      .clk(unit_clk), .rst_n(rst_n),
      .select_channel(select_channel), .base_channel(base_channel),
      .phase_channel(phase_channel), .result_channel(result_channel),
      .trk_skew(trk_skew), .lane_latency(lane_latency[u]), .kp(kp), .ki(ki),
      .delay(delay_old[u]), .result_run(result_run[u]), .result_start(result_start[u]),
      .result_valid(result_valid[u]), .y(y[u]), .y_valid(y_valid_old[u]), .y_lost(y_lost_old[u]),
      .reg_access(reg_access), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
      .rdata(rdata_old[u])
    );

    chan_state #(.ENGINE(ENGINE)) new_unit (
      .clk(unit_clk), .rst_n(rst_n),
      .select_channel(select_channel), .base_channel(base_channel),
      .phase_channel(phase_channel), .result_channel(result_channel),
      .trk_skew(trk_skew), .lane_latency(lane_latency[u]), .kp(kp), .ki(ki),
      .delay(delay_new[u]), .result_run(result_run[u]), .result_start(result_start[u]),
      .result_valid(result_valid[u]), .y(y[u]), .y_valid(y_valid_new[u]), .y_lost(y_lost_new[u]),
      .reg_access(reg_access), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
      .rdata(rdata_new[u])
    );
  end

  // state of both units, through the hierarchy
  function automatic logic signed [23:0] frequency_of(int unit, int channel);
    return unit == 0 ? g_pair[0].old_unit.frequency[channel] : g_pair[1].old_unit.frequency[channel];
  endfunction

  function automatic logic signed [7:0] last_of(int unit, int channel);
    return unit == 0 ? g_pair[0].old_unit.last_sample[channel] : g_pair[1].old_unit.last_sample[channel];
  endfunction

  function automatic logic [7:0] skips_of(int unit, int channel);
    return unit == 0 ? g_pair[0].old_unit.skips[channel] : g_pair[1].old_unit.skips[channel];
  endfunction

  function automatic logic [7:0] repeats_of(int unit, int channel);
    return unit == 0 ? g_pair[0].old_unit.repeats[channel] : g_pair[1].old_unit.repeats[channel];
  endfunction

  // The new unit's counts lag by a cycle after a wrap, so its held increment is added before they
  // are compared.
  function automatic logic [15:0] state_difference(int unit);
    logic [15:0] differences;
    differences = '0;
    if (unit == 0) begin
      for (int c = 0; c < 8; c++) begin
        if (g_pair[0].old_unit.phase[c] !== g_pair[0].new_unit.phase[c]) differences[0] = 1'b1;
        if (g_pair[0].old_unit.frequency[c] !== g_pair[0].new_unit.frequency[c]) differences[1] = 1'b1;
        if (g_pair[0].old_unit.last_sample[c] !== g_pair[0].new_unit.last_sample[c]) differences[2] = 1'b1;
        if (g_pair[0].old_unit.head_offset[c] !== g_pair[0].new_unit.head_offset[c]) differences[3] = 1'b1;
        if (g_pair[0].old_unit.reader_position[c] !== g_pair[0].new_unit.reader_position[c]) differences[4] = 1'b1;
        if (g_pair[0].old_unit.skips[c] !== held_count(g_pair[0].new_unit.skips[c],
            g_pair[0].new_unit.count_skip && g_pair[0].new_unit.count_channel == c)) differences[5] = 1'b1;
        if (g_pair[0].old_unit.repeats[c] !== held_count(g_pair[0].new_unit.repeats[c],
            g_pair[0].new_unit.count_repeat && g_pair[0].new_unit.count_channel == c)) differences[6] = 1'b1;
      end
      if (g_pair[0].old_unit.primed !== g_pair[0].new_unit.primed) differences[7] = 1'b1;
      if (g_pair[0].old_unit.skip_pending !== g_pair[0].new_unit.skip_pending) differences[8] = 1'b1;
      if (g_pair[0].old_unit.repeat_pending !== g_pair[0].new_unit.repeat_pending) differences[9] = 1'b1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (g_pair[1].old_unit.phase[c] !== g_pair[1].new_unit.phase[c]) differences[0] = 1'b1;
        if (g_pair[1].old_unit.frequency[c] !== g_pair[1].new_unit.frequency[c]) differences[1] = 1'b1;
        if (g_pair[1].old_unit.last_sample[c] !== g_pair[1].new_unit.last_sample[c]) differences[2] = 1'b1;
        if (g_pair[1].old_unit.head_offset[c] !== g_pair[1].new_unit.head_offset[c]) differences[3] = 1'b1;
        if (g_pair[1].old_unit.reader_position[c] !== g_pair[1].new_unit.reader_position[c]) differences[4] = 1'b1;
        if (g_pair[1].old_unit.skips[c] !== held_count(g_pair[1].new_unit.skips[c],
            g_pair[1].new_unit.count_skip && g_pair[1].new_unit.count_channel == c)) differences[5] = 1'b1;
        if (g_pair[1].old_unit.repeats[c] !== held_count(g_pair[1].new_unit.repeats[c],
            g_pair[1].new_unit.count_repeat && g_pair[1].new_unit.count_channel == c)) differences[6] = 1'b1;
      end
      if (g_pair[1].old_unit.primed !== g_pair[1].new_unit.primed) differences[7] = 1'b1;
      if (g_pair[1].old_unit.skip_pending !== g_pair[1].new_unit.skip_pending) differences[8] = 1'b1;
      if (g_pair[1].old_unit.repeat_pending !== g_pair[1].new_unit.repeat_pending) differences[9] = 1'b1;
    end
    return differences;
  endfunction

  function automatic logic [7:0] held_count(logic [7:0] count, logic held);
    return held && count != 8'hff ? count + 8'd1 : count;
  endfunction

  // events of the old unit, for the run's coverage figures
  function automatic logic [3:0] events_of(int unit);
    logic update;
    logic high;
    logic low;
    logic wrap;
    if (unit == 0) begin
      update = g_pair[0].old_unit.loop_update & g_pair[0].old_unit.loop_run & ~g_pair[0].old_unit.loop_start;
      high = g_pair[0].old_unit.frequency_high;
      low = g_pair[0].old_unit.frequency_low;
      wrap = g_pair[0].old_unit.wrap_skip | g_pair[0].old_unit.wrap_repeat;
    end else begin
      update = g_pair[1].old_unit.loop_update & g_pair[1].old_unit.loop_run & ~g_pair[1].old_unit.loop_start;
      high = g_pair[1].old_unit.frequency_high;
      low = g_pair[1].old_unit.frequency_low;
      wrap = g_pair[1].old_unit.wrap_skip | g_pair[1].old_unit.wrap_repeat;
    end
    return {update & wrap, update & low, update & high, update};
  endfunction

  // stimulus
  // Each channel is steered toward one limit of F for a while: the sample is chosen from the last
  // one so that the detector output has the wanted sign, and with ki at 7 F reaches its limit in
  // about 600 updates. Random stretches, gains, gate closures and register accesses lie between.
  logic direction [UNITS][8];
  int steer_left;
  logic steering;
  logic quiet;

  function automatic logic [7:0] steered_sample(logic signed [7:0] last, logic rising);
    logic signed [7:0] options [4];
    int best;
    int best_error;
    int error;
    options = '{-8'sd128, -8'sd1, 8'sd0, 8'sd127};
    best = 0;
    best_error = -1000;
    for (int k = 0; k < 4; k++) begin
      error = int'(last) * (options[k] >= 0 ? 1 : -1) - int'(options[k]) * (last >= 0 ? 1 : -1);
      if (!rising) error = -error;
      if (error > best_error) begin
        best_error = error;
        best = k;
      end
    end
    return options[best];
  endfunction

  function automatic logic [11:0] random_address();
    int pick;
    logic [2:0] kind;
    pick = $urandom_range(99);
    kind = pick < 45 ? KIND_WRAPS : 3'($urandom_range(6, 2));
    if (pick >= 95) begin
      return 12'($urandom);
    end
    return {4'd0, kind, $urandom_range(1) == 0 ? 2'd0 : 2'd3, 3'($urandom_range(7))};
  endfunction

  int gate_left;
  int idle_left;
  logic [3:0] held_run;
  logic [3:0] held_start;

  task automatic drive();
    // gains
    if ($urandom_range(63) == 0) begin
      kp = 3'($urandom_range(7));
      ki = steering && $urandom_range(3) != 0 ? 3'd7 : 3'($urandom_range(7));
    end
    if ($urandom_range(4095) == 0) trk_skew = 16'($urandom);

    // steering and random stretches
    if (steer_left == 0) begin
      steering = $urandom_range(3) != 0;
      quiet = $urandom_range(2) == 0;
      steer_left = $urandom_range(12000, 2000);
      for (int u = 0; u < UNITS; u++) begin
        for (int c = 0; c < 8; c++) begin
          if ($urandom_range(1) == 0) direction[u][c] = ~direction[u][c];
        end
      end
    end else begin
      steer_left--;
    end

    // gate: closed only in idle stretches, so that no update meets the units' revisit assertions
    if (idle_left == 0 && $urandom_range(2999) == 0) begin
      idle_left = $urandom_range(80, 40);
    end
    if (idle_left > 0) begin
      idle_left--;
      gate_open = !(idle_left > 12 && idle_left < 30);
    end else begin
      gate_open = 1'b1;
    end

    // visits
    if (group == 3'd7) begin
      for (int u = 0; u < UNITS; u++) begin
        held_run[u] = $urandom_range(19) != 0;
        held_start[u] = !steering && $urandom_range(199) == 0;
        if ($urandom_range(511) == 0) lane_latency[u] = 4'($urandom_range(8, 1));
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      logic [2:0] channel;
      channel = channel_of(u, group + 3'd2);
      result_run[u] = idle_left == 0 && ($urandom_range(99) == 0 ? ~held_run[u] : held_run[u]);
      result_start[u] = idle_left == 0 && (!steering && $urandom_range(299) == 0 ? ~held_start[u] : held_start[u]);
      result_valid[u] = idle_left == 0 && $urandom_range(9) != 0;
      if (steering && $urandom_range(15) != 0) begin
        y[u] = steered_sample(last_of(u, channel), direction[u][channel]);
      end else begin
        y[u] = 8'($urandom);
      end
    end

    // register bus
    reg_access = $urandom_range(3) == 0;
    reg_addr = random_address();
    reg_write = $urandom_range(2) == 0 && !(quiet && reg_addr[7:5] == KIND_WRAPS);
    reg_wdata = $urandom;
  endtask

  // checks
  int mismatches;
  int updates [UNITS];
  int saturating_high [UNITS];
  int saturating_low [UNITS];
  int wraps [UNITS];
  int full_counts;
  int clears_at_wrap;
  int reads_after_wrap;

  task automatic report(string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) $display("mismatch: cycle %0d, %s", cycle, text);
  endtask

  task automatic check();
    for (int u = 0; u < UNITS; u++) begin
      logic [15:0] differences;
      if (delay_old[u] !== delay_new[u]) report($sformatf("unit %0d delay %0d, new %0d", u, delay_old[u], delay_new[u]));
      if (y_valid_old[u] !== y_valid_new[u]) report($sformatf("unit %0d y_valid %b, new %b", u, y_valid_old[u], y_valid_new[u]));
      if (y_lost_old[u] !== y_lost_new[u]) report($sformatf("unit %0d y_lost %b, new %b", u, y_lost_old[u], y_lost_new[u]));
      if (rdata_old[u] !== rdata_new[u]) report($sformatf("unit %0d rdata %h, new %h", u, rdata_old[u], rdata_new[u]));
      differences = state_difference(u);
      if (differences != '0) report($sformatf("unit %0d state differs (%b)", u, differences[9:0]));
      for (int c = 0; c < 8; c++) begin
        if (skips_of(u, c) == 8'hff || repeats_of(u, c) == 8'hff) full_counts++;
      end
    end
  endtask

  // events of this cycle, once its inputs have settled
  task automatic count_events();
    for (int u = 0; u < UNITS; u++) begin
      logic [3:0] seen;
      logic held;
      logic [2:0] held_channel;
      logic [2:0] base_channel;
      seen = events_of(u);
      updates[u] += seen[0];
      saturating_high[u] += seen[1];
      saturating_low[u] += seen[2];
      wraps[u] += seen[3];
      held = u == 0 ? g_pair[0].new_unit.count_skip | g_pair[0].new_unit.count_repeat
                    : g_pair[1].new_unit.count_skip | g_pair[1].new_unit.count_repeat;
      held_channel = u == 0 ? g_pair[0].new_unit.count_channel : g_pair[1].new_unit.count_channel;
      base_channel = u == 0 ? g_pair[0].base_channel : g_pair[1].base_channel;
      if (reg_access && reg_addr[11:8] == 4'd0 && reg_addr[7:5] == KIND_WRAPS && reg_addr[4:3] == (u == 0 ? 2'd0 : 2'd3)) begin
        if (!reg_write && held && reg_addr[2:0] == held_channel) reads_after_wrap++;
        if (reg_write && seen[3] && reg_addr[2:0] == base_channel) clears_at_wrap++;
      end
    end
  endtask

  // run
  initial begin
    string data;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    gate_open = 1'b1;
    group = 3'd0;
    kp = 3'd2;
    ki = 3'd3;
    trk_skew = 16'd0;
    reg_access = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    steer_left = 0;
    steering = 1'b0;
    quiet = 1'b0;
    gate_left = 0;
    idle_left = 0;
    held_run = '0;
    held_start = '0;
    mismatches = 0;
    full_counts = 0;
    clears_at_wrap = 0;
    reads_after_wrap = 0;
    for (int u = 0; u < UNITS; u++) begin
      lane_latency[u] = 4'd4;
      result_run[u] = 1'b0;
      result_start[u] = 1'b0;
      result_valid[u] = 1'b0;
      y[u] = '0;
      updates[u] = 0;
      saturating_high[u] = 0;
      saturating_low[u] = 0;
      wraps[u] = 0;
      for (int c = 0; c < 8; c++) direction[u][c] = c[0];
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check();
      drive();
      #1;
      if (gate_open) count_events();
      @(posedge clk);
      #1;
      group = group + 3'd1;
    end

    for (int u = 0; u < UNITS; u++) begin
      $display("unit %0d: %0d updates, %0d saturating high, %0d saturating low, %0d wraps",
               u, updates[u], saturating_high[u], saturating_low[u], wraps[u]);
    end
    $display("clears in the cycle of a wrap %0d, reads in the cycle after a wrap %0d, channel-cycles at a full count %0d",
             clears_at_wrap, reads_after_wrap, full_counts);
    if (mismatches != 0) begin
      $error("%0d mismatches", mismatches);
      $display("FAIL: loop step side by side: %0d mismatches in %0d cycles", mismatches, cycles);
      $finish;
    end
    for (int u = 0; u < UNITS; u++) begin
      if (updates[u] < MIN_UPDATES || saturating_high[u] < MIN_SATURATING || saturating_low[u] < MIN_SATURATING
          || wraps[u] < MIN_WRAPS) begin
        $error("unit %0d: too few updates, saturations or wraps", u);
        $display("FAIL: loop step side by side: unit %0d reached too few updates, saturations or wraps", u);
        $finish;
      end
    end
    if (clears_at_wrap < MIN_CLEARS_AT_WRAP || reads_after_wrap < MIN_READS_AFTER_WRAP || full_counts < MIN_FULL_COUNTS) begin
      $error("too few clears at a wrap, reads after a wrap or full counts");
      $display("FAIL: loop step side by side: too few clears at a wrap, reads after a wrap or full counts");
      $finish;
    end
    $display("PASS: loop step side by side: %0d cycles, both units equal in every cycle", cycles);
    $finish;
  end

endmodule
