module interp_engine #(
  parameter int ENGINE = 0,
  parameter int XTALK_TAPS = 4
) (
  input clk,
  input rst_n,
  input test_mode,
  input [2:0] group,
  input lane_run,
  input lane_start,
  input [63:0] lane_word,
  input [7:0] lane_index,
  input [7:0] lane_filled,
  input [3:0] lane_latency,
  input [15:0] trk_skew,
  input [2:0] kp,
  input [2:0] ki,
  output [7:0] x_now,
  output x_now_valid,
  output [7:0] x_early,
  output x_early_valid,
  input [7:0] left_x_now,
  input left_x_now_valid,
  input [7:0] left_x_early,
  input left_x_early_valid,
  input [7:0] right_x_now,
  input right_x_now_valid,
  input [7:0] right_x_early,
  input right_x_early_valid,
  input tap_write,
  input [4:0] tap_channel,
  input [31:0] tap_data,
  input reg_busy,
  input reg_access,
  input reg_write,
  input [11:0] reg_addr,
  input [31:0] reg_wdata,
  output [31:0] rdata,
  output [7:0] y,
  output y_valid,
  output y_lost
);

  localparam bit DESCENDING = ENGINE % 2 == 0;

  function automatic logic [2:0] channel_of(input logic [2:0] visit_group);
    return DESCENDING ? ~visit_group : visit_group;
  endfunction

  // channels by visit cycle, from the group in visit cycle 0
  // Visit cycles 6 and -2 of the same channel fall in one cycle.
  logic [2:0] select_channel;
  logic [2:0] base_channel;
  logic [2:0] phase_channel;
  logic [2:0] sample_channel;
  logic [2:0] tap_early_channel;
  logic [2:0] write_channel;
  logic [2:0] result_channel;

  assign select_channel = channel_of(group + 3'd3);
  assign base_channel = channel_of(group + 3'd2);
  assign phase_channel = channel_of(group + 3'd1);
  assign sample_channel = channel_of(group);
  assign tap_early_channel = channel_of(group - 3'd2);
  assign write_channel = channel_of(group - 3'd4);
  assign result_channel = channel_of(group - 3'd5);

  // read channel, registered a cycle ahead for the far address pins
  logic [2:0] read_channel;

  always_ff @(posedge clk) begin
    read_channel <= phase_channel;
  end

  // read addresses, visit cycle 0
  // first_tap is the position of sample m - 1: word w in bits 13:8, its byte in 7:6, mu in 5:0.
  logic [13:0] delay;
  logic [13:0] first_tap;
  logic fraction_nonzero;
  logic [8:0] needed_words;
  logic sample_valid;

  assign first_tap = {lane_index - 8'd4, 6'd0} - delay;
  assign fraction_nonzero = delay[5:0] != 6'd0;
  assign needed_words = 9'd4 + 9'(delay[13:6]) + 9'(fraction_nonzero);
  assign sample_valid = lane_run && {1'b0, lane_filled} >= needed_words;

  // The word addresses drive the far pins, so they do not wait for first_tap. Bits 13:9 are
  // split from bits 8:6: the high difference is formed for a borrow of 0, 1 and 2, and the low
  // difference only selects among them.
  logic [4:0] low_even;
  logic [4:0] word_difference [3];
  logic [4:0] odd_word;
  logic [4:0] even_word;

  assign low_even = 5'(lane_index[2:0]) - 5'(delay[8:6]) - 5'(fraction_nonzero);
  assign word_difference[0] = lane_index[7:3] - delay[13:9];
  assign word_difference[1] = lane_index[7:3] - delay[13:9] - 5'd1;
  assign word_difference[2] = lane_index[7:3] - delay[13:9] - 5'd2;
  assign even_word = low_even[4] ? word_difference[1] : word_difference[0];
  assign odd_word = !low_even[4] && low_even[2] ? word_difference[0]
      : low_even[4] && !low_even[2] ? word_difference[2] : word_difference[1];

  // visit flags
  logic [5:1] run;
  logic [5:1] start;
  logic [5:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      start <= '0;
      valid <= '0;
    end else begin
      run <= {run[4:1], lane_run};
      start <= {start[4:1], lane_start};
      valid <= {valid[4:1], sample_valid};
    end
  end

  // new sample and its index, carried to the write in visit cycle 4
  logic [7:0] new_sample [1:4];
  logic [7:0] sample_index [1:4];

  always_ff @(posedge clk) begin
    new_sample[1] <= lane_word[8*sample_channel +: 8];
    sample_index[1] <= lane_index;
    for (int k = 2; k <= 4; k++) begin
      new_sample[k] <= new_sample[k-1];
      sample_index[k] <= sample_index[k-1];
    end
  end

  logic [1:0] first_byte;
  logic odd_first;
  logic [5:0] fraction;

  always_ff @(posedge clk) begin
    first_byte <= first_tap[7:6];
    odd_first <= first_tap[8];
    fraction <= first_tap[5:0];
  end

  // delay banks
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;
  logic [3:0] write_mask;
  logic [7:0] write_address;

  assign write_mask = 4'b0001 << sample_index[4][1:0];
  assign write_address = {write_channel, sample_index[4][7:3]};

  sram_256x32 u_bank_even (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(run[4] & ~sample_index[4][2]),
    .write_mask(write_mask),
    .write_address(write_address),
    .write_data({4{new_sample[4]}}),
    .read_address({read_channel, even_word}),
    .read_data(even_read_data)
  );

  sram_256x32 u_bank_odd (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(run[4] & sample_index[4][2]),
    .write_mask(write_mask),
    .write_address(write_address),
    .write_data({4{new_sample[4]}}),
    .read_address({read_channel, odd_word}),
    .read_data(odd_read_data)
  );

  // four samples and their weights, visit cycle 1
  // The read data arrives after the falling edge, so only the byte selection follows it.
  logic [63:0] word_pair;
  logic [31:0] window;
  logic signed [4:0] weight_h0;
  logic [8:0] weight_h1;
  logic [7:0] weight_h2;
  logic signed [4:0] weight_h3;

  assign word_pair = odd_first ? {even_read_data, odd_read_data} : {odd_read_data, even_read_data};
  assign window = 32'(word_pair >> {first_byte, 3'b000});

  interp_coefficients u_coefficients (
    .fraction(fraction),
    .h0(weight_h0),
    .h1(weight_h1),
    .h2(weight_h2),
    .h3(weight_h3)
  );

  logic signed [7:0] tap_sample [4];
  logic signed [4:0] h0;
  logic [8:0] h1;
  logic [7:0] h2;
  logic signed [4:0] h3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      tap_sample[j] <= window[8*j +: 8];
    end
    h0 <= weight_h0;
    h1 <= weight_h1;
    h2 <= weight_h2;
    h3 <= weight_h3;
  end

  // products, visit cycle 2
  // The weights bound h0 and h3 products to -2032..2048 and the others to 16 bits.
  logic signed [12:0] product_h0;
  logic signed [15:0] product_h1;
  logic signed [15:0] product_h2;
  logic signed [12:0] product_h3;

  always_ff @(posedge clk) begin
    product_h0 <= h0 * tap_sample[0];
    product_h1 <= $signed({1'b0, h1}) * tap_sample[1];
    product_h2 <= $signed({1'b0, h2}) * tap_sample[2];
    product_h3 <= h3 * tap_sample[3];
  end

  // interpolated sample, visit cycle 3
  // x is forced to zero when not valid, so that neighbors can add it unmasked. The reset clears it
  // with the valid flags, so that the rule holds before the first clock edge too.
  logic signed [9:0] filter_sum;
  logic [7:0] x;

  assign filter_sum = 10'((18'(product_h0) + 18'(product_h1) + 18'(product_h2) + 18'(product_h3) + 18'sd128) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 8'd0;
    end else if (!valid[3]) begin
      x <= 8'd0;
    end else if (filter_sum[9:7] != {3{filter_sum[9]}}) begin
      x <= filter_sum[9] ? 8'h80 : 8'h7f;
    end else begin
      x <= filter_sum[7:0];
    end
  end

  assign x_now = x;
  assign x_now_valid = valid[4];

  invalid_sample_zero: assert property (@(posedge clk) disable iff (!rst_n) !x_now_valid |-> x_now == 8'd0);

  logic [7:0] y_loop;

  xtalk_cancel #(
    .ENGINE(ENGINE),
    .XTALK_TAPS(XTALK_TAPS)
  ) u_xtalk (
    .clk(clk),
    .rst_n(rst_n),
    .group(group),
    .tap_write(tap_write),
    .tap_channel(tap_channel),
    .tap_data(tap_data),
    .tap_early_channel(tap_early_channel),
    .x(x),
    .x_valid(valid[4]),
    .left_x_now(left_x_now),
    .left_x_now_valid(left_x_now_valid),
    .left_x_early(left_x_early),
    .left_x_early_valid(left_x_early_valid),
    .right_x_now(right_x_now),
    .right_x_now_valid(right_x_now_valid),
    .right_x_early(right_x_early),
    .right_x_early_valid(right_x_early_valid),
    .x_early(x_early),
    .x_early_valid(x_early_valid),
    .y(y),
    .y_loop(y_loop)
  );

  chan_state #(
    .ENGINE(ENGINE)
  ) u_chan_state (
    .clk(clk),
    .rst_n(rst_n),
    .select_channel(select_channel),
    .base_channel(base_channel),
    .phase_channel(phase_channel),
    .result_channel(result_channel),
    .trk_skew(trk_skew),
    .lane_latency(lane_latency),
    .kp(kp),
    .ki(ki),
    .delay(delay),
    .result_run(run[5]),
    .result_start(start[5]),
    .result_valid(valid[5]),
    .y(y_loop),
    .y_valid(y_valid),
    .y_lost(y_lost),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rdata(rdata)
  );

endmodule
