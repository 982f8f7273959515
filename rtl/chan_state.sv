module chan_state #(
  parameter int ENGINE = 0
) (
  input clk,
  input rst_n,
  input [2:0] select_channel,
  input [2:0] base_channel,
  input [2:0] phase_channel,
  input [2:0] result_channel,
  input [15:0] trk_skew,
  input [3:0] lane_latency,
  input [2:0] kp,
  input [2:0] ki,
  output logic [13:0] delay,
  input result_run,
  input result_start,
  input result_valid,
  input [7:0] y,
  output logic y_valid,
  output logic y_lost,
  input reg_access,
  input reg_write,
  input [11:0] reg_addr,
  input [31:0] reg_wdata,
  output [31:0] rdata
);

  localparam logic signed [20:0] MAX_DELAY = 21'sd16000;
  localparam logic [2:0] KIND_HEAD_OFFSET = 3'd2;
  localparam logic [2:0] KIND_READER_POSITION = 3'd3;
  localparam logic [2:0] KIND_PHASE = 3'd4;
  localparam logic [2:0] KIND_FREQUENCY = 3'd5;
  localparam logic [2:0] KIND_WRAPS = 3'd6;
  localparam logic [17:0] PHASE_HIGH_DRIFT = 18'sd32767;
  localparam logic [17:0] PHASE_LOW_DRIFT = -18'sd32768;

  logic [13:0] head_offset [8];
  logic [7:0] reader_position [8];
  logic signed [16:0] phase [8];
  logic signed [23:0] frequency [8];
  logic signed [16:0] phase_store [8];
  logic signed [23:0] frequency_store [8];
  logic signed [7:0] last_sample [8];
  logic [7:0] primed;
  logic [7:0] skip_pending;
  logic [7:0] repeat_pending;
  logic [7:0] skip_store;
  logic [7:0] repeat_store;
  logic [7:0] skips [8];
  logic [7:0] repeats [8];
  logic count_skip;
  logic count_repeat;
  logic [2:0] count_channel;
  logic [7:0] held_skips;
  logic [7:0] held_repeats;

  // register bus
  logic [2:0] register_kind;
  logic [2:0] register_channel;
  logic own_address;
  logic register_write;
  logic wraps_clear;

  assign register_kind = reg_addr[7:5];
  assign register_channel = reg_addr[2:0];
  assign own_address = reg_addr[11:8] == 4'd0 && reg_addr[4:3] == 2'(ENGINE) && register_kind >= KIND_HEAD_OFFSET && register_kind <= KIND_WRAPS;
  assign register_write = reg_access & reg_write & own_address;
  assign wraps_clear = register_write && register_kind == KIND_WRAPS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        head_offset[c] <= '0;
        reader_position[c] <= '0;
      end
    end else begin
      if (register_write && register_kind == KIND_HEAD_OFFSET) begin
        head_offset[register_channel] <= reg_wdata[13:0];
      end
      if (register_write && register_kind == KIND_READER_POSITION) begin
        reader_position[register_channel] <= reg_wdata[7:0];
      end
    end
  end

  // read data is taken in the access cycle and driven two cycles later
  logic [23:0] read_value;
  logic [23:0] read_hold;
  logic [7:0] read_skips;
  logic [7:0] read_repeats;
  logic read_pending;

  assign read_pending = count_channel == register_channel;
  assign read_skips = read_pending && count_skip ? held_skips : skips[register_channel];
  assign read_repeats = read_pending && count_repeat ? held_repeats : repeats[register_channel];

  always_comb begin
    case (register_kind)
      KIND_HEAD_OFFSET: read_value = 24'(head_offset[register_channel]);
      KIND_READER_POSITION: read_value = 24'(reader_position[register_channel]);
      KIND_PHASE: read_value = 24'(phase[register_channel]);
      KIND_FREQUENCY: read_value = frequency[register_channel];
      default: read_value = {8'd0, read_repeats, read_skips};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      read_hold <= read_value;
    end
  end

  assign rdata = own_address ? {{8{read_hold[23]}}, read_hold} : 32'd0;

  // base delay operands, visit cycle -3
  logic [13:0] base_head_offset;
  logic [7:0] base_reader_position;
  logic [15:0] base_skew;
  logic [3:0] base_latency;

  always_ff @(posedge clk) begin
    base_head_offset <= head_offset[select_channel];
    base_reader_position <= reader_position[select_channel];
    base_skew <= trk_skew;
    base_latency <= lane_latency;
  end

  // base delay, visit cycle -2
  logic signed [23:0] skew_product;
  logic signed [19:0] base;

  assign skew_product = $signed(base_skew) * $signed({1'b0, base_reader_position});

  always_ff @(posedge clk) begin
    base <= 20'(skew_product >>> 5) + 20'(base_head_offset) + 20'({base_latency, 3'b000});
  end

  // delay, visit cycle -1
  logic signed [20:0] raw_delay;

  assign raw_delay = 21'(base) + 21'($signed(phase[phase_channel][16:10]));

  always_ff @(posedge clk) begin
    if (raw_delay < 0) begin
      delay <= '0;
    end else if (raw_delay > MAX_DELAY) begin
      delay <= 14'(MAX_DELAY);
    end else begin
      delay <= raw_delay[13:0];
    end
  end

  // result flags and loop operands, visit cycle 5
  // The loop registers of a channel change only at the end of its own visit cycle 6, so they are
  // taken a cycle early to keep the channel selection out of the loop.
  logic loop_run;
  logic loop_start;
  logic loop_valid;
  logic loop_primed;
  logic loop_repeat;
  logic signed [16:0] loop_phase;
  logic signed [23:0] loop_frequency;
  logic loop_previous_negative;
  logic signed [8:0] loop_offset_positive;
  logic signed [8:0] loop_offset_negative;
  logic signed [17:0] loop_drift;
  logic loop_frequency_top;
  logic loop_frequency_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      loop_run <= 1'b0;
      loop_start <= 1'b0;
      loop_valid <= 1'b0;
    end else begin
      y_valid <= result_valid & ~repeat_pending[result_channel];
      loop_run <= result_run;
      loop_start <= result_start;
      loop_valid <= result_valid;
    end
  end

  // The detector output is e = v + u, with u = y or ~y by the sign of the last sample and v the
  // rest, one value for each sign of y. Both values of v are formed here, so no adder precedes the
  // shifters in cycle 6.
  logic signed [8:0] previous_sample;

  assign previous_sample = 9'(last_sample[result_channel]);

  always_ff @(posedge clk) begin
    y_lost <= skip_pending[result_channel];
    loop_primed <= primed[result_channel];
    loop_repeat <= repeat_pending[result_channel];
    loop_phase <= phase[result_channel];
    loop_frequency <= frequency[result_channel];
    loop_previous_negative <= previous_sample[8];
    loop_offset_positive <= previous_sample + {8'd0, ~previous_sample[8]};
    loop_offset_negative <= -previous_sample + {8'd0, ~previous_sample[8]};
    loop_drift <= 18'(phase[result_channel]) + 18'(frequency[result_channel] >>> 8);
    loop_frequency_top <= frequency[result_channel][23:15] == 9'h0ff;
    loop_frequency_bottom <= frequency[result_channel][23:15] == 9'h100;
  end

  // slicer and phase detector, visit cycle 6
  logic signed [8:0] error_offset;
  logic signed [8:0] error_sample;

  assign error_offset = y[7] ? loop_offset_negative : loop_offset_positive;
  assign error_sample = loop_previous_negative ? 9'($signed(y)) : ~9'($signed(y));

  // loop filter
  // The sums are reduced by explicit carry-save levels and end in one adder each, so that their
  // depth does not rest on how synthesis builds a sum of many operands.
  logic signed [23:0] offset_integral;
  logic signed [23:0] sample_integral;
  logic signed [17:0] offset_proportional;
  logic signed [17:0] sample_proportional;

  assign offset_integral = 24'(error_offset) <<< ki;
  assign sample_integral = 24'(error_sample) <<< ki;
  assign offset_proportional = 18'(error_offset) <<< kp;
  assign sample_proportional = 18'(error_sample) <<< kp;

  // frequency
  logic [23:0] frequency_save;
  logic [23:0] frequency_carry;
  logic [23:0] frequency_sum;

  assign frequency_save = loop_frequency ^ offset_integral ^ sample_integral;
  assign frequency_carry = {(loop_frequency[22:0] & offset_integral[22:0]) | (loop_frequency[22:0] & sample_integral[22:0])
                            | (offset_integral[22:0] & sample_integral[22:0]), 1'b0};
  assign frequency_sum = frequency_save + frequency_carry;

  // phase
  // Unsaturated, (F + step) >>> 8 is F >>> 8, plus each step row over 256, plus the carry out of
  // the low bytes of F and both rows (0 to 2). That carry is the carry-save carry out of bit 7
  // plus the carry out of the low byte of the frequency adder.
  logic low_byte_carry;
  logic [17:0] drift_save;
  logic [17:0] drift_carry;
  logic [17:0] free_save;
  logic [17:0] free_carry;
  logic [17:0] free_last_save;
  logic [17:0] free_last_carry;
  logic [17:0] phase_free;
  logic [17:0] step_save;
  logic [17:0] step_carry;
  logic [17:0] high_save;
  logic [17:0] high_carry;
  logic [17:0] low_save;
  logic [17:0] low_carry;
  logic [17:0] phase_high;
  logic [17:0] phase_low;

  function automatic logic [17:0] carry_of(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                           input logic carry_in);
    return {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), carry_in};
  endfunction

  assign low_byte_carry = 9'(frequency_save[7:0]) + 9'(frequency_carry[7:0]) > 9'd255;

  assign drift_save = loop_drift ^ 18'(offset_integral >>> 8) ^ 18'(sample_integral >>> 8);
  assign drift_carry = carry_of(loop_drift, 18'(offset_integral >>> 8), 18'(sample_integral >>> 8),
                                frequency_carry[8]);
  assign free_save = drift_save ^ drift_carry ^ offset_proportional;
  assign free_carry = carry_of(drift_save, drift_carry, offset_proportional, 1'b0);
  assign free_last_save = free_save ^ free_carry ^ sample_proportional;
  assign free_last_carry = carry_of(free_save, free_carry, sample_proportional, low_byte_carry);
  assign phase_free = free_last_save + free_last_carry;

  // The saturated outcomes take F' >>> 8 as 32767 or -32768.
  assign step_save = 18'(loop_phase) ^ offset_proportional ^ sample_proportional;
  assign step_carry = carry_of(18'(loop_phase), offset_proportional, sample_proportional, 1'b0);
  assign high_save = step_save ^ step_carry ^ PHASE_HIGH_DRIFT;
  assign high_carry = carry_of(step_save, step_carry, PHASE_HIGH_DRIFT, 1'b0);
  assign phase_high = high_save + high_carry;
  assign low_save = step_save ^ step_carry ^ PHASE_LOW_DRIFT;
  assign low_carry = carry_of(step_save, step_carry, PHASE_LOW_DRIFT, 1'b0);
  assign phase_low = low_save + low_carry;

  // loop step
  // A valid visit always has its run bit set, and never falls in the period of a start, whose
  // filled count is 0.
  logic loop_active;
  logic loop_update;

  assign loop_active = loop_valid & ~loop_repeat;
  assign loop_update = loop_active & loop_primed;

  // The step's sums go to one staging register at the end of cycle 6, and the saturation, the
  // wrap and the write into the channel's registers follow in cycle 7. This keeps the select and
  // the eight registers' enables off the loop step, and keeps synthesis from sharing one adder
  // among the three phase sums behind the late select. Every read takes the staged result
  // meanwhile.
  logic stage_write;
  logic stage_clear;
  logic stage_count;
  logic [2:0] stage_channel;
  logic stage_top;
  logic stage_bottom;
  logic [23:0] stage_frequency;
  logic [17:0] stage_free;
  logic [17:0] stage_high;
  logic [17:0] stage_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_clear <= 1'b0;
      stage_count <= 1'b0;
      stage_channel <= '0;
    end else begin
      stage_write <= loop_start | (loop_run & ~loop_repeat & loop_valid & loop_primed);
      stage_clear <= loop_start;
      stage_count <= loop_update & ~(wraps_clear && register_channel == base_channel);
      stage_channel <= base_channel;
    end
  end

  always_ff @(posedge clk) begin
    stage_top <= loop_frequency_top;
    stage_bottom <= loop_frequency_bottom;
    stage_frequency <= frequency_sum;
    stage_free <= phase_free;
    stage_high <= phase_high;
    stage_low <= phase_low;
  end

  // sat24, visit cycle 7
  // The step is within 2^14 either way, so the sum leaves 24 bits only from the top or bottom
  // 2^15 of the range, and bit 23 of the sum modulo 2^24 then tells whether it did.
  logic frequency_high;
  logic frequency_low;
  logic signed [23:0] next_frequency;
  logic [17:0] phase_sum;
  logic signed [16:0] next_phase;
  logic wrap_skip;
  logic wrap_repeat;

  assign frequency_high = stage_top & stage_frequency[23];
  assign frequency_low = stage_bottom & ~stage_frequency[23];

  always_comb begin
    if (frequency_high) begin
      next_frequency = 24'sh7fffff;
      phase_sum = stage_high;
    end else if (frequency_low) begin
      next_frequency = -24'sh800000;
      phase_sum = stage_low;
    end else begin
      next_frequency = stage_frequency;
      phase_sum = stage_free;
    end
  end

  // phase wrap
  // The sum stays within -114688 to 114686, so one wrap always brings it back in range and the
  // saturation never acts. The wrap only sets the top bit from the sum's sign.
  assign wrap_skip = ~phase_sum[17] & phase_sum[16];
  assign wrap_repeat = phase_sum[17] & ~phase_sum[16];
  assign next_phase = {phase_sum[17], phase_sum[15:0]};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (stage_write && stage_channel == 3'(c)) begin
        phase[c] = stage_clear ? '0 : next_phase;
        frequency[c] = stage_clear ? '0 : next_frequency;
        skip_pending[c] = ~stage_clear & wrap_skip;
        repeat_pending[c] = ~stage_clear & wrap_repeat;
      end else begin
        phase[c] = phase_store[c];
        frequency[c] = frequency_store[c];
        skip_pending[c] = skip_store[c];
        repeat_pending[c] = repeat_store[c];
      end
    end
  end

  // A repeat's clear of repeat pending is assigned after the staged write, since it belongs to a
  // later visit when both meet one channel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        phase_store[c] <= '0;
        frequency_store[c] <= '0;
      end
      primed <= '0;
      skip_store <= '0;
      repeat_store <= '0;
    end else begin
      if (stage_write) begin
        phase_store[stage_channel] <= stage_clear ? '0 : next_phase;
        frequency_store[stage_channel] <= stage_clear ? '0 : next_frequency;
        skip_store[stage_channel] <= ~stage_clear & wrap_skip;
        repeat_store[stage_channel] <= ~stage_clear & wrap_repeat;
      end
      if (loop_start) begin
        primed[base_channel] <= 1'b0;
      end else if (loop_run) begin
        if (loop_repeat) begin
          repeat_store[base_channel] <= 1'b0;
        end else if (loop_valid) begin
          primed[base_channel] <= 1'b1;
        end
      end
    end
  end

  // The last sample is read only once primed is set, so it has no reset.
  always_ff @(posedge clk) begin
    if (loop_active) begin
      last_sample[base_channel] <= y;
    end
  end

  // wrap counts, visit cycle 7
  // A count takes its increment a cycle after the wrap, and the read of WRAPS adds it meanwhile.
  // A clear of the same channel in the cycle of the wrap drops it, and a clear in the next cycle
  // wins because it is assigned last.
  assign count_skip = stage_count & wrap_skip;
  assign count_repeat = stage_count & wrap_repeat;
  assign count_channel = stage_channel;
  assign held_skips = skips[count_channel] == 8'hff ? 8'hff : skips[count_channel] + 8'd1;
  assign held_repeats = repeats[count_channel] == 8'hff ? 8'hff : repeats[count_channel] + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        skips[c] <= '0;
        repeats[c] <= '0;
      end
    end else begin
      if (count_skip) begin
        skips[count_channel] <= held_skips;
      end
      if (count_repeat) begin
        repeats[count_channel] <= held_repeats;
      end
      if (wraps_clear) begin
        skips[register_channel] <= '0;
        repeats[register_channel] <= '0;
      end
    end
  end

  // each update lands after the phase read that produced it and before the channel's next read
  phase_read_before_update: assert property (@(posedge clk) disable iff (!rst_n) loop_update |-> $past(phase_channel, 7) == base_channel);
  phase_update_before_read: assert property (@(posedge clk) disable iff (!rst_n) loop_update |=> phase_channel == $past(base_channel));

endmodule
