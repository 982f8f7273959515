module xtalk_cancel #(
  parameter int ENGINE = 0,
  parameter int XTALK_TAPS = 4
) (
  input clk,
  input rst_n,
  input [2:0] group,
  input tap_write,
  input [4:0] tap_channel,
  input [31:0] tap_data,
  input [2:0] tap_early_channel,
  input [7:0] x,
  input x_valid,
  input [7:0] left_x_now,
  input left_x_now_valid,
  input [7:0] left_x_early,
  input left_x_early_valid,
  input [7:0] right_x_now,
  input right_x_now_valid,
  input [7:0] right_x_early,
  input right_x_early_valid,
  output [7:0] x_early,
  output x_early_valid,
  output logic [7:0] y,
  output logic [7:0] y_loop
);

  // Engines 1 and 3 visit their channels in ascending order, so the left neighbor comes one cycle
  // earlier and the right one a cycle later. Engines 0 and 2 descend, which swaps the sides.
  localparam bit ASCENDING = ENGINE % 2 == 1;
  localparam int TAP_BITS = 8 * XTALK_TAPS;
  localparam int EARLIER_NOW_TAP = ASCENDING ? 0 : 1;
  localparam int LATER_NOW_TAP = ASCENDING ? 1 : 0;
  localparam int EARLIER_PREV_TAP = ASCENDING ? 2 : 3;
  localparam int LATER_PREV_TAP = ASCENDING ? 3 : 2;
  localparam bit HAS_EARLIER_PREV = EARLIER_PREV_TAP < XTALK_TAPS;
  localparam bit HAS_LATER_PREV = LATER_PREV_TAP < XTALK_TAPS;
  localparam bit HAS_LATER_PORT = ENGINE == 1 || ENGINE == 2;

  // Booth products
  // Every product is formed from the radix-4 digits of minus one operand, registered a cycle
  // ahead, so it is added. Digit j is {negate, two, one} in bits 3j+2:3j. Each row has its top
  // bit inverted in place of a sign extension, and the bias (the negate bits less 512 per row)
  // is added separately, a cycle early where the product sits in a tight cycle.
  function automatic logic [11:0] negated_digits(input logic [7:0] value);
    logic [8:0] bits;
    logic [2:0] triple;
    logic [11:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      triple = bits[2*j +: 3];
      digits[3*j] = triple[1] ^ triple[0];
      digits[3*j+1] = triple == 3'b100 || triple == 3'b011;
      digits[3*j+2] = !triple[2];
    end
    return digits;
  endfunction

  function automatic logic [9:0] booth_select(input logic [2:0] digit, input logic [7:0] multiplicand);
    logic [9:0] single;
    single = {{2{multiplicand[7]}}, multiplicand};
    return (digit[0] ? single : '0) | (digit[1] ? {single[8:0], 1'b0} : '0);
  endfunction

  // Of the two digit sets, at most one is nonzero in any visit.
  function automatic logic [17:0] booth_rows_either(input logic [11:0] digits, input logic [7:0] multiplicand,
                                                    input logic [11:0] other_digits,
                                                    input logic [7:0] other_multiplicand);
    logic negate;
    logic [9:0] row;
    logic [17:0] sum;
    sum = '0;
    for (int j = 0; j < 4; j++) begin
      negate = digits[3*j+2] | other_digits[3*j+2];
      row = booth_select(digits[3*j +: 3], multiplicand) | booth_select(other_digits[3*j +: 3], other_multiplicand);
      row = row ^ {~negate, {9{negate}}};
      sum = sum + (18'(row) << (2 * j));
    end
    return sum;
  endfunction

  function automatic logic [17:0] booth_rows(input logic [11:0] digits, input logic [7:0] multiplicand);
    return booth_rows_either(digits, multiplicand, '0, '0);
  endfunction

  function automatic logic [17:0] booth_bias(input logic [11:0] digits);
    logic [17:0] bias;
    bias = -18'd43520;
    for (int j = 0; j < 4; j++) begin
      bias = bias + (18'(digits[3*j+2]) << (2 * j));
    end
    return bias;
  endfunction

  // visit flags, decoded a cycle ahead from the group of visit cycle 0
  logic recode_first;
  logic recode_last;
  logic first_early;
  logic last_result;

  always_ff @(posedge clk) begin
    recode_first <= group == 3'd1;
    recode_last <= group == 3'd0;
    first_early <= group == 3'd2;
    last_result <= group == 3'd3;
  end

  // tap flops
  logic [TAP_BITS-1:0] taps [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        taps[c] <= '0;
      end
    end else if (tap_write && tap_channel[4:3] == 2'(ENGINE)) begin
      taps[tap_channel[2:0]] <= tap_data[TAP_BITS-1:0];
    end
  end

  // tap word, registered at the end of visit cycle 2
  // A write to the same channel in that cycle is taken as well, so the word equals the one that the
  // tap flops hold in visit cycle 3. Every later use takes the word from here.
  logic [TAP_BITS-1:0] early_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_taps <= '0;
    end else if (tap_write && tap_channel == {2'(ENGINE), tap_early_channel}) begin
      early_taps <= tap_data[TAP_BITS-1:0];
    end else begin
      early_taps <= taps[tap_early_channel];
    end
  end

  // history of x, which is zero when not valid
  logic [7:0] history [1:7];
  logic [6:1] history_valid;

  always_ff @(posedge clk) begin
    history[1] <= x;
    for (int k = 2; k <= 7; k++) begin
      history[k] <= history[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[5:1], x_valid};
    end
  end

  assign x_early = history[6];
  assign x_early_valid = history_valid[6];

  // neighbor ports
  // The next engine forces x_now to zero whenever its valid flag is clear, so the earlier
  // neighbor's x_now is taken unmasked to keep the flag's wire off the cycle 4 products.
  logic [7:0] earlier_port_now;
  logic [7:0] earlier_port_early;
  logic [7:0] later_port_now;
  logic [7:0] later_port_early;

  if (ASCENDING) begin : g_left_earlier
    assign earlier_port_now = left_x_now;
    assign earlier_port_early = left_x_early_valid ? left_x_early : 8'd0;
    assign later_port_now = right_x_now_valid ? right_x_now : 8'd0;
    assign later_port_early = right_x_early_valid ? right_x_early : 8'd0;
  end else begin : g_right_earlier
    assign earlier_port_now = right_x_now;
    assign earlier_port_early = right_x_early_valid ? right_x_early : 8'd0;
    assign later_port_now = left_x_now_valid ? left_x_now : 8'd0;
    assign later_port_early = left_x_early_valid ? left_x_early : 8'd0;
  end

  // previous-period samples, visit cycle 2
  // history[7] and history[5] hold the earlier and later neighbors' samples of the previous period.
  // On the engine's first and last visits that neighbor is in the next engine, whose x_early
  // carries it in this cycle, and its digits are registered beside this engine.
  logic [17:0] previous_sum;
  logic [17:0] previous_bias;

  if (HAS_EARLIER_PREV) begin : g_earlier_prev
    logic [11:0] earlier_prev_digits;
    always_ff @(posedge clk) begin
      earlier_prev_digits <= negated_digits(recode_first ? earlier_port_early : history[7]);
    end
    assign previous_sum = booth_rows(earlier_prev_digits, early_taps[8*EARLIER_PREV_TAP +: 8]);
    assign previous_bias = booth_bias(earlier_prev_digits);
  end else begin : g_no_earlier_prev
    assign previous_sum = '0;
    assign previous_bias = '0;
  end

  logic [17:0] later_prev_sum;
  logic [17:0] later_prev_bias;

  if (HAS_LATER_PREV) begin : g_later_prev
    logic [11:0] later_prev_digits;
    always_ff @(posedge clk) begin
      later_prev_digits <= negated_digits(recode_last ? later_port_early : history[5]);
    end
    assign later_prev_sum = booth_rows(later_prev_digits, early_taps[8*LATER_PREV_TAP +: 8]);
    assign later_prev_bias = booth_bias(later_prev_digits);
  end else begin : g_no_later_prev
    assign later_prev_sum = '0;
    assign later_prev_bias = '0;
  end

  // previous-period terms, visit cycle 3
  // The earlier neighbor's digits go to one of two sets, by whether its sample comes from this
  // engine or from the next, so that cycle 4 needs no multiplexer after the next engine's wire.
  logic signed [17:0] sum_early;
  logic [11:0] earlier_now_next;
  logic [11:0] earlier_own_digits;
  logic [11:0] earlier_port_digits;
  logic [7:0] later_now_tap;

  assign earlier_now_next = negated_digits(early_taps[8*EARLIER_NOW_TAP +: 8]);

  always_ff @(posedge clk) begin
    sum_early <= 18'sd127 + previous_sum + previous_bias + later_prev_sum + later_prev_bias;
    earlier_own_digits <= first_early ? 12'd0 : earlier_now_next;
    earlier_port_digits <= first_early ? earlier_now_next : 12'd0;
    later_now_tap <= early_taps[8*LATER_NOW_TAP +: 8];
  end

  // own sample and the earlier neighbor's term, visit cycle 4
  // x - ((sum + 128) >>> 8) equals (256 x + 127 - sum) >>> 8. The earlier neighbor is the engine's
  // own previous visit, now in history[1], except on the first visit, whose earlier neighbor is
  // interpolated in this cycle by the next engine. Both biases are added here, away from the
  // products.
  logic [11:0] later_now_next;
  logic [11:0] later_now_digits;
  logic signed [17:0] partial;
  logic [17:0] earlier_term;

  assign later_now_next = negated_digits(later_now_tap);

  always_ff @(posedge clk) begin
    partial <= $signed({x[7], x[7], x, 8'h00}) + sum_early + booth_bias(earlier_own_digits | earlier_port_digits)
               + booth_bias(later_now_next);
    earlier_term <= booth_rows_either(earlier_own_digits, history[1], earlier_port_digits, earlier_port_now);
    later_now_digits <= later_now_next;
  end

  // later neighbor and aligned sample, visit cycle 5
  // Engines 0 and 3 end on readers 0 and 31, which have no neighbor on that side.
  logic [7:0] later_now;
  logic signed [17:0] total;
  logic signed [9:0] aligned;

  if (HAS_LATER_PORT) begin : g_later_port
    logic [7:0] later_port_hold;
    always_ff @(posedge clk) begin
      later_port_hold <= later_port_now;
    end
    assign later_now = last_result ? later_port_hold : x;
  end else begin : g_no_later_port
    assign later_now = last_result ? 8'd0 : x;
  end

  assign total = partial + earlier_term + booth_rows(later_now_digits, later_now);
  assign aligned = 10'(total >>> 8);

  // The loop takes its own copy of y, so that each copy can be placed beside its readers.
  logic [7:0] aligned_sample;

  always_comb begin
    if (aligned[9:7] != {3{aligned[9]}}) begin
      aligned_sample = aligned[9] ? 8'h80 : 8'h7f;
    end else begin
      aligned_sample = aligned[7:0];
    end
  end

  always_ff @(posedge clk) begin
    y <= aligned_sample;
    y_loop <= aligned_sample;
  end

endmodule
