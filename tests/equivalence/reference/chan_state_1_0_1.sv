// release 1.0.1's rtl/chan_state.sv (commit 853a8dc), written by make reference-rtl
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

  logic [13:0] head_offset [8];
  logic [7:0] reader_position [8];
  logic signed [16:0] phase [8];
  logic signed [23:0] frequency [8];
  logic signed [7:0] last_sample [8];
  logic [7:0] primed;
  logic [7:0] skip_pending;
  logic [7:0] repeat_pending;
  logic [7:0] skips [8];
  logic [7:0] repeats [8];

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

  always_comb begin
    case (register_kind)
      KIND_HEAD_OFFSET: read_value = 24'(head_offset[register_channel]);
      KIND_READER_POSITION: read_value = 24'(reader_position[register_channel]);
      KIND_PHASE: read_value = 24'(phase[register_channel]);
      KIND_FREQUENCY: read_value = frequency[register_channel];
      default: read_value = {8'd0, repeats[register_channel], skips[register_channel]};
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
  logic signed [7:0] loop_previous;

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

  always_ff @(posedge clk) begin
    y_lost <= skip_pending[result_channel];
    loop_primed <= primed[result_channel];
    loop_repeat <= repeat_pending[result_channel];
    loop_phase <= phase[result_channel];
    loop_frequency <= frequency[result_channel];
    loop_previous <= last_sample[result_channel];
  end

  // slicer, phase detector and loop filter, visit cycle 6
  logic signed [8:0] sample;
  logic signed [8:0] previous;
  logic signed [8:0] error;
  logic signed [24:0] frequency_sum;
  logic signed [23:0] next_frequency;
  logic signed [17:0] phase_sum;
  logic signed [16:0] next_phase;
  logic wrap_skip;
  logic wrap_repeat;

  assign sample = 9'($signed(y));
  assign previous = 9'(loop_previous);
  assign error = (sample[8] ? -previous : previous) - (previous[8] ? -sample : sample);
  assign frequency_sum = 25'(loop_frequency) + (25'(error) <<< ki);

  // sat24
  always_comb begin
    if (frequency_sum[24] != frequency_sum[23]) begin
      next_frequency = {frequency_sum[24], {23{~frequency_sum[24]}}};
    end else begin
      next_frequency = frequency_sum[23:0];
    end
  end

  assign phase_sum = 18'(loop_phase) + (18'(error) <<< kp) + 18'(next_frequency >>> 8);

  // The sum stays within -114688 to 114686, so one wrap always brings it back in range and the
  // saturation never acts. The wrap only sets the top bit from the sum's sign.
  assign wrap_skip = ~phase_sum[17] & phase_sum[16];
  assign wrap_repeat = phase_sum[17] & ~phase_sum[16];
  assign next_phase = {phase_sum[17], phase_sum[15:0]};

  // loop step
  // A valid visit always has its run bit set, and never falls in the period of a start, whose
  // filled count is 0.
  logic loop_active;
  logic loop_update;

  assign loop_active = loop_valid & ~loop_repeat;
  assign loop_update = loop_active & loop_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        phase[c] <= '0;
        frequency[c] <= '0;
      end
      primed <= '0;
      skip_pending <= '0;
      repeat_pending <= '0;
    end else if (loop_start) begin
      phase[base_channel] <= '0;
      frequency[base_channel] <= '0;
      primed[base_channel] <= 1'b0;
      skip_pending[base_channel] <= 1'b0;
      repeat_pending[base_channel] <= 1'b0;
    end else if (loop_run) begin
      if (loop_repeat) begin
        repeat_pending[base_channel] <= 1'b0;
      end else if (loop_valid) begin
        primed[base_channel] <= 1'b1;
        if (loop_primed) begin
          phase[base_channel] <= next_phase;
          frequency[base_channel] <= next_frequency;
          skip_pending[base_channel] <= wrap_skip;
          repeat_pending[base_channel] <= wrap_repeat;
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

  // wrap counts
  // A clear in the cycle of a wrap of the same channel wins, because it is assigned last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        skips[c] <= '0;
        repeats[c] <= '0;
      end
    end else begin
      if (loop_update && wrap_skip && skips[base_channel] != 8'hff) begin
        skips[base_channel] <= skips[base_channel] + 8'd1;
      end
      if (loop_update && wrap_repeat && repeats[base_channel] != 8'hff) begin
        repeats[base_channel] <= repeats[base_channel] + 8'd1;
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
