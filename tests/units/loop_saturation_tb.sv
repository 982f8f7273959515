module loop_saturation_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MIN_CYCLES = 20000;
  localparam int MIN_SATURATING = 500;
  localparam int REPORT_LIMIT = 10;
  localparam logic signed [23:0] FREQUENCY_MAX = 24'sh7fffff;
  localparam logic signed [23:0] FREQUENCY_MIN = -24'sh800000;

  typedef struct packed {
    logic [3:0] present;
    logic [3:0] kp;
    logic [3:0] ki;
    logic [3:0] access;
    logic [3:0] write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [15:0] skew;
  } bus_stimulus_t;

  typedef struct packed {
    logic [3:0] select_channel;
    logic [3:0] base_channel;
    logic [3:0] phase_channel;
    logic [3:0] result_channel;
    logic [3:0] run;
    logic [3:0] start;
    logic [3:0] valid;
    logic [7:0] y;
    logic [3:0] latency;
  } unit_stimulus_t;

  typedef struct packed {
    bus_stimulus_t bus;
    unit_stimulus_t [0:1] unit;
  } stimulus_t;

  // state flags: [0] check, [1] loop update, [2] saturating high, [3] saturating low
  // output flags: [0] check y_valid, [1] check y_lost, [2] check delay
  typedef struct packed {
    logic [3:0] state_flags;
    logic [3:0] output_flags;
    logic [3:0] channel;
    logic [3:0] y_valid;
    logic [3:0] y_lost;
    logic [15:0] delay;
    logic signed [19:0] phase;
    logic signed [23:0] frequency;
  } unit_expected_t;

  typedef struct packed {
    logic [3:0] read_check;
    logic [0:1] [31:0] rdata;
    unit_expected_t [0:1] unit;
  } expected_t;

  localparam int ENGINE [2] = '{0, 3};

  stimulus_t stimulus [0:MAX_CYCLES-1];
  expected_t expected [0:MAX_CYCLES];

  logic clk;
  logic rst_n;
  logic [2:0] kp;
  logic [2:0] ki;
  logic reg_access;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [15:0] trk_skew;
  logic [2:0] select_channel [2];
  logic [2:0] base_channel [2];
  logic [2:0] phase_channel [2];
  logic [2:0] result_channel [2];
  logic [3:0] lane_latency [2];
  logic result_run [2];
  logic result_start [2];
  logic result_valid [2];
  logic [7:0] y [2];
  wire [13:0] delay [2];
  wire y_valid [2];
  wire y_lost [2];
  wire [31:0] rdata [2];

  chan_state #(
    .ENGINE(0)
  ) engine_0 (
    .clk(clk),
    .rst_n(rst_n),
    .select_channel(select_channel[0]),
    .base_channel(base_channel[0]),
    .phase_channel(phase_channel[0]),
    .result_channel(result_channel[0]),
    .trk_skew(trk_skew),
    .lane_latency(lane_latency[0]),
    .kp(kp),
    .ki(ki),
    .delay(delay[0]),
    .result_run(result_run[0]),
    .result_start(result_start[0]),
    .result_valid(result_valid[0]),
    .y(y[0]),
    .y_valid(y_valid[0]),
    .y_lost(y_lost[0]),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rdata(rdata[0])
  );

  chan_state #(
    .ENGINE(3)
  ) engine_3 (
    .clk(clk),
    .rst_n(rst_n),
    .select_channel(select_channel[1]),
    .base_channel(base_channel[1]),
    .phase_channel(phase_channel[1]),
    .result_channel(result_channel[1]),
    .trk_skew(trk_skew),
    .lane_latency(lane_latency[1]),
    .kp(kp),
    .ki(ki),
    .delay(delay[1]),
    .result_run(result_run[1]),
    .result_start(result_start[1]),
    .result_valid(result_valid[1]),
    .y(y[1]),
    .y_valid(y_valid[1]),
    .y_lost(y_lost[1]),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rdata(rdata[1])
  );

  // loop state, read through the hierarchy after every visit cycle 6
  function automatic logic signed [19:0] phase_of(int unit, logic [2:0] channel);
    return unit == 0 ? 20'(engine_0.phase[channel]) : 20'(engine_3.phase[channel]);
  endfunction

  function automatic logic signed [23:0] frequency_of(int unit, logic [2:0] channel);
    return unit == 0 ? engine_0.frequency[channel] : engine_3.frequency[channel];
  endfunction

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // checks
  int failures;
  int checks;
  string first_failure;
  int updates [2];
  int saturating_high [2];
  int saturating_low [2];
  int at_maximum [2];
  int at_minimum [2];

  task automatic fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < REPORT_LIMIT) begin
      $display("mismatch: %s", message);
    end
    failures++;
  endtask

  task automatic check_registered(int cycle);
    unit_expected_t want;
    logic signed [19:0] phase;
    logic signed [23:0] frequency;

    if ($isunknown(expected[cycle])) begin
      fail($sformatf("cycle %0d has no expected values", cycle));
      return;
    end
    for (int u = 0; u < 2; u++) begin
      want = expected[cycle].unit[u];

      if (want.state_flags[0]) begin
        phase = phase_of(u, want.channel[2:0]);
        frequency = frequency_of(u, want.channel[2:0]);
        checks++;
        if (phase !== want.phase || frequency !== want.frequency) begin
          fail($sformatf("cycle %0d, engine %0d channel %0d: P %0d F %0d expected, P %0d F %0d seen%s",
                         cycle, ENGINE[u], want.channel, want.phase, want.frequency, phase, frequency,
                         want.state_flags[2] ? " (saturating high)" : want.state_flags[3] ? " (saturating low)" : ""));
        end else begin
          updates[u] += want.state_flags[1];
          saturating_high[u] += want.state_flags[2];
          saturating_low[u] += want.state_flags[3];
          at_maximum[u] += want.state_flags[1] && frequency == FREQUENCY_MAX;
          at_minimum[u] += want.state_flags[1] && frequency == FREQUENCY_MIN;
        end
      end

      if (want.output_flags[0]) begin
        checks++;
        if (y_valid[u] !== want.y_valid[0]) begin
          fail($sformatf("cycle %0d, engine %0d: y_valid %0d expected, %b seen", cycle, ENGINE[u], want.y_valid[0], y_valid[u]));
        end
      end

      if (want.output_flags[1]) begin
        checks++;
        if (y_lost[u] !== want.y_lost[0]) begin
          fail($sformatf("cycle %0d, engine %0d: y_lost %0d expected, %b seen", cycle, ENGINE[u], want.y_lost[0], y_lost[u]));
        end
      end

      if (want.output_flags[2]) begin
        checks++;
        if (delay[u] !== want.delay[13:0]) begin
          fail($sformatf("cycle %0d, engine %0d: delay %0d expected, %0d seen", cycle, ENGINE[u], want.delay, delay[u]));
        end
      end
    end
  endtask

  task automatic check_read(int cycle);
    if (expected[cycle].read_check[0]) begin
      for (int u = 0; u < 2; u++) begin
        checks++;
        if (rdata[u] !== expected[cycle].rdata[u]) begin
          fail($sformatf("cycle %0d, engine %0d: read of 0x%03h gives %h, expected %h",
                         cycle, ENGINE[u], reg_addr, rdata[u], expected[cycle].rdata[u]));
        end
      end
    end
  endtask

  task automatic drive(stimulus_t line);
    kp = line.bus.kp[2:0];
    ki = line.bus.ki[2:0];
    reg_access = line.bus.access[0];
    reg_write = line.bus.write[0];
    reg_addr = line.bus.address;
    reg_wdata = line.bus.wdata;
    trk_skew = line.bus.skew;
    for (int u = 0; u < 2; u++) begin
      select_channel[u] = line.unit[u].select_channel[2:0];
      base_channel[u] = line.unit[u].base_channel[2:0];
      phase_channel[u] = line.unit[u].phase_channel[2:0];
      result_channel[u] = line.unit[u].result_channel[2:0];
      result_run[u] = line.unit[u].run[0];
      result_start[u] = line.unit[u].start[0];
      result_valid[u] = line.unit[u].valid[0];
      y[u] = line.unit[u].y;
      lane_latency[u] = line.unit[u].latency;
    end
  endtask

  // run
  // Inputs change and registered outputs are checked at the falling edge, and the read data, which
  // follows the address without a register, once the inputs have settled.
  string folder;
  int cycles;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      folder = "build/units/loop_saturation";
    end
    for (int t = 0; t < MAX_CYCLES; t++) begin
      stimulus[t] = '0;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles].bus.present == 4'd1) begin
      cycles++;
    end

    failures = 0;
    checks = 0;
    drive('0);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    for (int t = 0; t <= cycles; t++) begin
      if (t > 0) begin
        @(negedge clk);
      end
      check_registered(t);
      if (t < cycles) begin
        drive(stimulus[t]);
      end
      #1;
      check_read(t);
    end

    for (int u = 0; u < 2; u++) begin
      $display("engine %0d: %0d loop updates, %0d saturating high, %0d saturating low, %0d at F max, %0d at F min",
               ENGINE[u], updates[u], saturating_high[u], saturating_low[u], at_maximum[u], at_minimum[u]);
      if (failures == 0 && (saturating_high[u] < MIN_SATURATING || saturating_low[u] < MIN_SATURATING
                            || at_maximum[u] < MIN_SATURATING || at_minimum[u] < MIN_SATURATING)) begin
        fail($sformatf("engine %0d: the stimulus no longer drives F into both limits", ENGINE[u]));
      end
    end
    if (cycles < MIN_CYCLES) begin
      fail($sformatf("%0d cycles of stimulus in %s", cycles, folder));
    end

    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: loop saturation: %0d of %0d checks, first: %s", failures, checks, first_failure);
    end else begin
      $display("PASS: loop saturation: %0d cycles, %0d checks", cycles, checks);
    end
    $finish;
  end

endmodule
