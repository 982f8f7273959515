// release 1.1's rtl/xtalk_cancel.sv (commit cce9ae5), written by make reference-rtl
module xtalk_cancel #(
  parameter int ENGINE = 0,
  parameter int XTALK_TAPS = 4
) (
  input clk,
  input rst_n,
  input tap_write,
  input [4:0] tap_channel,
  input [31:0] tap_data,
  input [2:0] tap_early_channel,
  input first_early,
  input last_early,
  input first_visit,
  input last_result,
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
  // tap flops hold in visit cycle 3.
  logic [TAP_BITS-1:0] early_taps;
  logic [TAP_BITS-1:0] visit_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_taps <= '0;
    end else if (tap_write && tap_channel == {2'(ENGINE), tap_early_channel}) begin
      early_taps <= tap_data[TAP_BITS-1:0];
    end else begin
      early_taps <= taps[tap_early_channel];
    end
  end

  always_ff @(posedge clk) begin
    visit_taps <= early_taps;
  end

  // history of x, which is zero when not valid
  logic [7:0] history [1:8];
  logic [6:1] history_valid;

  always_ff @(posedge clk) begin
    history[1] <= x;
    for (int k = 2; k <= 8; k++) begin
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
  // Each neighbor's history[6] is registered here, beside this engine, so the copy equals the
  // neighbor's history[7] while both clocks run. Its valid bits are all 0 whenever its clock stops or
  // starts, since the gate closes only after the lane's last samples have left the history.
  logic [7:0] left_copy;
  logic left_copy_valid;
  logic [7:0] right_copy;
  logic right_copy_valid;

  always_ff @(posedge clk) begin
    left_copy <= left_x_early;
    right_copy <= right_x_early;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_copy_valid <= 1'b0;
      right_copy_valid <= 1'b0;
    end else begin
      left_copy_valid <= left_x_early_valid;
      right_copy_valid <= right_x_early_valid;
    end
  end

  logic signed [7:0] earlier_port_now;
  logic signed [7:0] earlier_copy;
  logic signed [7:0] later_port_now;
  logic signed [7:0] later_copy;

  if (ASCENDING) begin : g_left_earlier
    assign earlier_port_now = left_x_now_valid ? left_x_now : 8'd0;
    assign earlier_copy = left_copy_valid ? left_copy : 8'd0;
    assign later_port_now = right_x_now_valid ? right_x_now : 8'd0;
    assign later_copy = right_copy_valid ? right_copy : 8'd0;
  end else begin : g_right_earlier
    assign earlier_port_now = right_x_now_valid ? right_x_now : 8'd0;
    assign earlier_copy = right_copy_valid ? right_copy : 8'd0;
    assign later_port_now = left_x_now_valid ? left_x_now : 8'd0;
    assign later_copy = left_copy_valid ? left_copy : 8'd0;
  end

  // previous-period terms and the earlier neighbor's term, visit cycle 3
  // In cycle 3, x is the earlier neighbor's sample unless the visit is the engine's first, whose
  // earlier neighbor is in the next engine and visited in cycle 4 itself. history[8] and history[6]
  // are the previous-period samples of the earlier and later neighbors.
  logic signed [7:0] earlier_now;
  logic signed [15:0] earlier_now_term;
  logic signed [15:0] earlier_prev_term;
  logic signed [15:0] later_prev_term;
  logic signed [17:0] sum_early;

  assign earlier_now = first_early ? 8'sd0 : $signed(x);
  assign earlier_now_term = $signed(early_taps[8*EARLIER_NOW_TAP +: 8]) * earlier_now;

  if (HAS_EARLIER_PREV) begin : g_earlier_prev
    logic signed [7:0] earlier_prev;
    assign earlier_prev = first_early ? earlier_copy : $signed(history[8]);
    assign earlier_prev_term = $signed(early_taps[8*EARLIER_PREV_TAP +: 8]) * earlier_prev;
  end else begin : g_no_earlier_prev
    assign earlier_prev_term = '0;
  end

  if (HAS_LATER_PREV) begin : g_later_prev
    logic signed [7:0] later_prev;
    assign later_prev = last_early ? later_copy : $signed(history[6]);
    assign later_prev_term = $signed(early_taps[8*LATER_PREV_TAP +: 8]) * later_prev;
  end else begin : g_no_later_prev
    assign later_prev_term = '0;
  end

  always_ff @(posedge clk) begin
    sum_early <= 18'sd127 - 18'(earlier_now_term) - 18'(earlier_prev_term) - 18'(later_prev_term);
  end

  // partial cancellation, visit cycle 4
  // x - ((sum + 128) >>> 8) equals (256 x + 127 - sum) >>> 8. Only the earlier neighbor of the
  // first visit is left for this cycle.
  logic signed [7:0] boundary_now;
  logic signed [15:0] boundary_term;
  logic signed [17:0] partial;
  logic signed [7:0] later_now_tap;

  assign boundary_now = first_visit ? earlier_port_now : 8'sd0;
  assign boundary_term = $signed(visit_taps[8*EARLIER_NOW_TAP +: 8]) * boundary_now;

  always_ff @(posedge clk) begin
    partial <= $signed({x[7], x[7], x, 8'h00}) + sum_early - 18'(boundary_term);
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
  assign aligned = 10'((partial - later_now_term) >>> 8);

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
