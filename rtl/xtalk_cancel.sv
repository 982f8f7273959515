module xtalk_cancel #(
  parameter int ENGINE = 0,
  parameter int XTALK_TAPS = 4
) (
  input clk,
  input rst_n,
  input tap_write,
  input [4:0] tap_channel,
  input [31:0] tap_data,
  input [2:0] tap_select_channel,
  input first_visit,
  input last_visit,
  input last_result,
  input [7:0] x,
  input x_valid,
  input [7:0] left_x_now,
  input left_x_now_valid,
  input [7:0] left_x_prev,
  input left_x_prev_valid,
  input [7:0] right_x_now,
  input right_x_now_valid,
  input [7:0] right_x_prev,
  input right_x_prev_valid,
  output [7:0] x_prev,
  output x_prev_valid,
  output logic [7:0] y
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
  localparam int HISTORY = HAS_EARLIER_PREV ? 9 : 8;
  localparam int PARTIAL_BITS = HAS_EARLIER_PREV && HAS_LATER_PREV ? 18 : 17;
  localparam bit HAS_LATER_PORT = ENGINE == 1 || ENGINE == 2;

  // tap flops
  logic [TAP_BITS-1:0] taps [8];
  logic [TAP_BITS-1:0] visit_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        taps[c] <= '0;
      end
    end else if (tap_write && tap_channel[4:3] == 2'(ENGINE)) begin
      taps[tap_channel[2:0]] <= tap_data[TAP_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    visit_taps <= taps[tap_select_channel];
  end

  // history of x, which is zero when not valid
  logic [7:0] history [1:HISTORY];
  logic [8:1] history_valid;

  always_ff @(posedge clk) begin
    history[1] <= x;
    for (int k = 2; k <= HISTORY; k++) begin
      history[k] <= history[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[7:1], x_valid};
    end
  end

  assign x_prev = history[8];
  assign x_prev_valid = history_valid[8];

  // neighbor ports
  logic signed [7:0] earlier_port_now;
  logic signed [7:0] earlier_port_prev;
  logic signed [7:0] later_port_now;
  logic signed [7:0] later_port_prev;

  if (ASCENDING) begin : g_left_earlier
    assign earlier_port_now = left_x_now_valid ? left_x_now : 8'd0;
    assign earlier_port_prev = left_x_prev_valid ? left_x_prev : 8'd0;
    assign later_port_now = right_x_now_valid ? right_x_now : 8'd0;
    assign later_port_prev = right_x_prev_valid ? right_x_prev : 8'd0;
  end else begin : g_right_earlier
    assign earlier_port_now = right_x_now_valid ? right_x_now : 8'd0;
    assign earlier_port_prev = right_x_prev_valid ? right_x_prev : 8'd0;
    assign later_port_now = left_x_now_valid ? left_x_now : 8'd0;
    assign later_port_prev = left_x_prev_valid ? left_x_prev : 8'd0;
  end

  // partial cancellation, visit cycle 4
  // Group 0 meets its earlier neighbor and group 7 its later neighbor in the next engine, in the
  // same cycle. All other neighbors are this engine's own visits one cycle apart.
  logic signed [7:0] earlier_now;
  logic signed [17:0] earlier_now_term;
  logic signed [17:0] earlier_prev_term;
  logic signed [17:0] later_prev_term;
  logic signed [PARTIAL_BITS-1:0] partial;
  logic signed [7:0] later_now_tap;

  assign earlier_now = first_visit ? earlier_port_now : history[1];
  assign earlier_now_term = $signed(visit_taps[8*EARLIER_NOW_TAP +: 8]) * earlier_now;

  if (HAS_EARLIER_PREV) begin : g_earlier_prev
    logic signed [7:0] earlier_prev;
    assign earlier_prev = first_visit ? earlier_port_prev : history[9];
    assign earlier_prev_term = $signed(visit_taps[8*EARLIER_PREV_TAP +: 8]) * earlier_prev;
  end else begin : g_no_earlier_prev
    assign earlier_prev_term = '0;
  end

  if (HAS_LATER_PREV) begin : g_later_prev
    logic signed [7:0] later_prev;
    assign later_prev = last_visit ? later_port_prev : history[7];
    assign later_prev_term = $signed(visit_taps[8*LATER_PREV_TAP +: 8]) * later_prev;
  end else begin : g_no_later_prev
    assign later_prev_term = '0;
  end

  // x - ((sum + 128) >>> 8) equals (256 x + 127 - sum) >>> 8
  always_ff @(posedge clk) begin
    partial <= PARTIAL_BITS'($signed({x[7], x[7], x, 8'h7f}) - earlier_now_term - earlier_prev_term - later_prev_term);
    later_now_tap <= visit_taps[8*LATER_NOW_TAP +: 8];
  end

  // later neighbor and aligned sample, visit cycle 5
  // Engines 0 and 3 end on readers 0 and 31, which have no neighbor on that side.
  logic signed [7:0] later_now;
  logic signed [17:0] later_now_term;
  logic signed [9:0] aligned;

  if (HAS_LATER_PORT) begin : g_later_port
    logic signed [7:0] later_port_hold;
    always_ff @(posedge clk) begin
      later_port_hold <= later_port_now;
    end
    assign later_now = last_result ? later_port_hold : $signed(x);
  end else begin : g_no_later_port
    assign later_now = last_result ? 8'sd0 : $signed(x);
  end

  assign later_now_term = later_now_tap * later_now;
  assign aligned = 10'((18'(partial) - later_now_term) >>> 8);

  always_ff @(posedge clk) begin
    if (aligned[9:7] != {3{aligned[9]}}) begin
      y <= aligned[9] ? 8'h80 : 8'h7f;
    end else begin
      y <= aligned[7:0];
    end
  end

endmodule
