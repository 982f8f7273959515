module servo_dec (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             period_start,
  input  logic [12:0]      period,
  input  logic [1:0]       run,
  input  logic [1:0]       start,
  input  logic [1:0][7:0]  sample,
  input  logic [1:0][3:0]  latency,
  input  logic [7:0]       threshold,
  input  logic [11:0]      hysteresis,
  input  logic             reg_busy,
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             trk_valid,
  output logic [15:0]      trk_position,
  output logic [15:0]      trk_skew,
  output logic [3:0]       band,
  output logic [31:0]      rdata
);

  localparam logic [11:0] STATUS_ADDRESS = 12'h003;
  localparam logic [11:0] TRACK_ADDRESS = 12'h006;

  logic              taken;
  logic              restart;
  logic [1:0][7:0]   previous_sample;
  logic signed [9:0] value0;
  logic signed [9:0] value3;
  logic signed [9:0] prior0;
  logic signed [9:0] prior3;
  logic signed [9:0] level;
  logic              forward0;
  logic              backward0;
  logic              forward3;
  logic              forward_seen;
  logic              backward_seen;
  logic              reader3_seen;
  logic [12:0]       forward_period;
  logic [12:0]       backward_period;
  logic [12:0]       reader3_period;
  logic              measure;
  logic              busy;
  logic [3:0]        step;
  logic              last_step;
  logic [12:0]       divisor;
  logic [12:0]       remainder;
  logic [13:0]       doubled;
  logic [12:0]       difference;
  logic              fits;
  logic [14:0]       quotient;
  logic              saturate;
  logic [15:0]       skew;
  logic [15:0]       frame;
  logic [4:0]        latency_offset;
  logic              band_up;
  logic              band_down;
  logic [31:0]       read_data;

  // pulses of the period just taken
  // The previous samples count as zero in the period of a start.
  assign taken = period_start & run[0] & run[1];
  assign restart = period_start & (start[0] | start[1]);
  assign value0 = {{2{sample[0][7]}}, sample[0]};
  assign value3 = {{2{sample[1][7]}}, sample[1]};
  assign prior0 = restart ? 10'sd0 : {{2{previous_sample[0][7]}}, previous_sample[0]};
  assign prior3 = restart ? 10'sd0 : {{2{previous_sample[1][7]}}, previous_sample[1]};
  assign level = {2'b00, threshold};

  assign forward0 = taken & (value0 >= level) & (prior0 < level);
  assign backward0 = taken & (value0 <= -level) & (prior0 > -level);
  assign forward3 = taken & (value3 >= level) & (prior3 < level);

  always_ff @(posedge clk) begin
    if (taken) begin
      previous_sample <= sample;
    end else if (restart) begin
      previous_sample <= '0;
    end
  end

  // pulse history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_seen <= 1'b0;
      backward_seen <= 1'b0;
      reader3_seen <= 1'b0;
    end else begin
      forward_seen <= forward0 | (forward_seen & ~restart);
      backward_seen <= ~forward0 & ~restart & (backward_seen | (backward0 & forward_seen));
      reader3_seen <= forward3 | (reader3_seen & ~restart);
    end
  end

  always_ff @(posedge clk) begin
    if (forward0) begin
      forward_period <= period;
    end
    if (backward0) begin
      backward_period <= period;
    end
    if (forward3) begin
      reader3_period <= period;
    end
  end

  // measurement start
  // Pulses of one reader share one latency between starts, so intervals on reader 0 are whole
  // periods and the divider works on period counts.
  assign measure = forward0 & ~restart & forward_seen & backward_seen & (forward3 | reader3_seen) & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      trk_valid <= 1'b0;
    end else begin
      if (measure) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end
      if (busy) begin
        step <= step + 4'd1;
      end
      trk_valid <= last_step;
    end
  end

  assign last_step = busy & (step == 4'd15);

  // divider, one quotient bit per cycle
  assign doubled = {remainder, 1'b0};
  assign difference = doubled[12:0] - divisor;
  assign fits = doubled >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (measure) begin
      divisor <= period - forward_period;
      remainder <= backward_period - forward_period;
    end else if (busy) begin
      remainder <= fits ? difference : doubled[12:0];
    end
    if (busy) begin
      quotient <= {quotient[13:0], fits};
    end
    if (busy & (step == 4'd0)) begin
      saturate <= remainder >= divisor;
    end
  end

  // skew: latencies in the first cycle, wrap by one frame in the second
  // The latency difference is registered in the period's first cycle, which holds the latencies
  // that the time stamps use, so that the far lane aligner stays out of the skew adder.
  always_ff @(posedge clk) begin
    latency_offset <= {1'b0, latency[0]} - {1'b0, latency[1]};
  end
  assign frame = {divisor, 3'b000};

  always_ff @(posedge clk) begin
    if (measure) begin
      skew <= forward3 ? 16'd0 : {period - reader3_period, 3'b000};
    end else if (busy & (step == 4'd0)) begin
      skew <= skew + {{11{latency_offset[4]}}, latency_offset};
    end else if (busy & (step == 4'd1) & ($signed({skew, 1'b0}) > $signed({1'b0, frame}))) begin
      skew <= skew - frame;
    end
  end

  // track outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_position <= 16'd0;
      trk_skew <= 16'd0;
    end else if (last_step) begin
      trk_position <= saturate ? 16'hffff : {quotient, fits};
      trk_skew <= skew;
    end
  end

  // band with hysteresis
  assign band_up = {1'b0, trk_position} >= {{1'b0, band} + 5'd1, hysteresis};
  assign band_down = ({1'b0, trk_position} + {5'd0, hysteresis}) < {1'b0, band, 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= 4'd0;
    end else if (trk_valid & (band_up | band_down)) begin
      band <= trk_position[15:12];
    end
  end

  // register read
  always_ff @(posedge clk) begin
    if (reg_access) begin
      if (reg_addr == TRACK_ADDRESS) begin
        read_data <= {trk_skew, trk_position};
      end else if (reg_addr == STATUS_ADDRESS) begin
        read_data <= {20'd0, band, 8'd0};
      end else begin
        read_data <= 32'd0;
      end
    end
  end

  assign rdata = read_data;

endmodule
