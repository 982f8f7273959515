module canceller_tb;

  localparam int DEFAULT_CYCLES = 200000;
  localparam int REPORT_LIMIT = 10;
  localparam int START_CYCLES = 40;
  localparam int DRAIN_CYCLES = 32;
  localparam int COPY_STEPS = 34;
  localparam int SETS = 3;
  localparam int MIN_OUTPUTS = 100000;
  localparam int MIN_BOUNDARY = 2000;
  localparam int MIN_WRITES = 200;
  localparam int MIN_EVENTS = 5;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // checks
  int failures;
  int outputs [SETS];
  int boundary_outputs;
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

  function automatic logic [2:0] channel_of(int engine, logic [2:0] visit_group);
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

  // slot and groups, on the free-running clock as at the top level
  logic [2:0] slot;
  logic [2:0] group [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      for (int e = 0; e < 4; e++) begin
        group[e] <= 3'd7;
      end
    end else begin
      slot <= slot + 3'd1;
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
  int writes [2:4];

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

  // writes into a channel's flops in visit cycles 2 to 4 of that channel
  always @(posedge clk) begin
    if (rst_n && tap_write) begin
      for (int k = 2; k <= 4; k++) begin
        writes[k] += tap_channel[2:0] == channel_of(tap_channel[4:3], group[tap_channel[4:3]] - 3'(k));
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

    always_ff @(posedge engine_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        valid3[engine] <= 1'b0;
        valid4[engine] <= 1'b0;
        valid5[engine] <= 1'b0;
        valid6[engine] <= 1'b0;
      end else begin
        valid3[engine] <= lane_enable[engine] && run_cycles[engine] >= START_CYCLES && $urandom_range(9) != 0;
        valid4[engine] <= valid3[engine];
        valid5[engine] <= valid4[engine];
        valid6[engine] <= valid5[engine];
      end
    end

    always_ff @(posedge engine_clk[engine]) begin
      x[engine] <= valid3[engine] ? random_sample() : 8'd0;
    end
  end

  // release 1.1's canceller took its visit flags from the engine, decoded a cycle ahead
  logic first_early [4];
  logic last_early [4];
  logic first_visit [4];
  logic last_result [4];

  for (genvar engine = 0; engine < 4; engine++) begin : g_flags
    always_ff @(posedge engine_clk[engine]) begin
      last_early[engine] <= group[engine] == 3'd1;
      first_early[engine] <= group[engine] == 3'd2;
      first_visit[engine] <= group[engine] == 3'd3;
      last_result[engine] <= group[engine] == 3'd3;
    end
  end

  // four engines of each canceller at each XTALK_TAPS, wired as at the top level
  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam int TAPS = set + 2;

    logic [5:0][7:0] x_now;
    logic [5:0] x_now_valid;
    logic [5:0][7:0] old_early;
    logic [5:0] old_early_valid;
    logic [5:0][7:0] new_early;
    logic [5:0] new_early_valid;

    assign x_now[0] = 8'd0;
    assign x_now_valid[0] = 1'b0;
    assign x_now[5] = 8'd0;
    assign x_now_valid[5] = 1'b0;
    assign old_early[0] = 8'd0;
    assign old_early_valid[0] = 1'b0;
    assign old_early[5] = 8'd0;
    assign old_early_valid[5] = 1'b0;
    assign new_early[0] = 8'd0;
    assign new_early_valid[0] = 1'b0;
    assign new_early[5] = 8'd0;
    assign new_early_valid[5] = 1'b0;

    for (genvar engine = 0; engine < 4; engine++) begin : g_engine
      logic [7:0] old_y;
      logic [7:0] old_y_loop;
      logic [7:0] new_y;
      logic [7:0] new_y_loop;
      logic [2:0] tap_early_channel;

      assign x_now[engine + 1] = x[engine];
      assign x_now_valid[engine + 1] = valid4[engine];
      assign tap_early_channel = channel_of(engine, group[engine] - 3'd2);

      xtalk_cancel_release_1_1 #(
        .ENGINE(engine),
        .XTALK_TAPS(TAPS)
      ) u_old (
        .clk(engine_clk[engine]),
        .rst_n(rst_n),
        .tap_write(tap_write),
        .tap_channel(tap_channel),
        .tap_data(tap_data),
        .tap_early_channel(tap_early_channel),
        .first_early(first_early[engine]),
        .last_early(last_early[engine]),
        .first_visit(first_visit[engine]),
        .last_result(last_result[engine]),
        .x(x[engine]),
        .x_valid(valid4[engine]),
        .left_x_now(x_now[engine]),
        .left_x_now_valid(x_now_valid[engine]),
        .left_x_early(old_early[engine]),
        .left_x_early_valid(old_early_valid[engine]),
        .right_x_now(x_now[engine + 2]),
        .right_x_now_valid(x_now_valid[engine + 2]),
        .right_x_early(old_early[engine + 2]),
        .right_x_early_valid(old_early_valid[engine + 2]),
        .x_early(old_early[engine + 1]),
        .x_early_valid(old_early_valid[engine + 1]),
        .y(old_y),
        .y_loop(old_y_loop)
      );

      xtalk_cancel #(
        .ENGINE(engine),
        .XTALK_TAPS(TAPS)
      ) u_new (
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
        .left_x_early(new_early[engine]),
        .left_x_early_valid(new_early_valid[engine]),
        .right_x_now(x_now[engine + 2]),
        .right_x_now_valid(x_now_valid[engine + 2]),
        .right_x_early(new_early[engine + 2]),
        .right_x_early_valid(new_early_valid[engine + 2]),
        .x_early(new_early[engine + 1]),
        .x_early_valid(new_early_valid[engine + 1]),
        .y(new_y),
        .y_loop(new_y_loop)
      );

      // compare once the outputs have settled
      // y is registered at the end of visit cycle 5, so it belongs to the visit now in cycle 6.
      logic [2:0] result_group;

      assign result_group = group[engine] - 3'd6;

      always @(negedge clk) begin
        if (rst_n) begin
          if (new_early_valid[engine + 1] !== old_early_valid[engine + 1]) begin
            fail($sformatf("%0t: XTALK_TAPS %0d engine %0d: x_early_valid %b, release 1.1 %b", $time, TAPS, engine,
                           new_early_valid[engine + 1], old_early_valid[engine + 1]));
          end else if (old_early_valid[engine + 1] && new_early[engine + 1] !== old_early[engine + 1]) begin
            fail($sformatf("%0t: XTALK_TAPS %0d engine %0d: x_early %h, release 1.1 %h", $time, TAPS, engine,
                           new_early[engine + 1], old_early[engine + 1]));
          end
          if (valid6[engine]) begin
            outputs[set]++;
            boundary_outputs += result_group == 3'd0 || result_group == 3'd7;
            saturated += new_y == 8'h7f || new_y == 8'h80;
            if ($isunknown(new_y) || new_y !== old_y || new_y_loop !== old_y_loop) begin
              fail($sformatf("%0t: XTALK_TAPS %0d engine %0d group %0d: y %h y_loop %h, release 1.1 %h %h",
                             $time, TAPS, engine, result_group, new_y, new_y_loop, old_y, old_y_loop));
            end
          end
        end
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

    $display("outputs compared: %0d, %0d, %0d at XTALK_TAPS 2, 3, 4; %0d of first or last visits, %0d saturated",
             outputs[0], outputs[1], outputs[2], boundary_outputs, saturated);
    $display("tap writes into the visit's channel in visit cycles 2, 3, 4: %0d, %0d, %0d; gate closures %0d, resets %0d",
             writes[2], writes[3], writes[4], gate_closures, resets);
    for (int set = 0; set < SETS; set++) begin
      if (outputs[set] < MIN_OUTPUTS) begin
        fail($sformatf("only %0d outputs compared at XTALK_TAPS %0d", outputs[set], set + 2));
      end
    end
    if (boundary_outputs < MIN_BOUNDARY || writes[2] < MIN_WRITES || writes[3] < MIN_WRITES || writes[4] < MIN_WRITES
        || gate_closures < MIN_EVENTS || resets < MIN_EVENTS) begin
      fail("the stimulus reached too few boundary visits, tap writes, gate closures or resets");
    end
    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: canceller side by side: %0d mismatches, first: %s", failures, first_failure);
    end else begin
      $display("PASS: canceller side by side: %0d cycles", cycles);
    end
    $finish;
  end

endmodule
