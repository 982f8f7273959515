module lane_rx #(
  parameter bit HAS_SERVO = 0
) (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_rst_n_pin,
  input  logic rx_frame,
  input  logic [7:0] rx_data,
  input  logic rx_servo,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_rst_n_pin,
  input  logic take,
  input  logic take_second_newest,
  input  logic drain,
  input  logic running,
  output logic [71:0] word,
  output logic [2:0] fill,
  output logic arrival,
  output logic flush,
  output logic overflow
);

  localparam int PINS = HAS_SERVO ? 9 : 8;
  localparam int WIDTH = 8 * PINS;

  function automatic logic [2:0] binary_of(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] gray_of(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [PINS-1:0] pins;

  if (HAS_SERVO) begin : g_servo
    assign pins = {rx_servo, rx_data};
  end else begin : g_data
    assign pins = rx_data;
  end

  // capture
  logic frame_fall;
  logic frame_fall_retimed;
  logic frame_rise;
  logic [PINS-1:0] data_fall;
  logic [PINS-1:0] data_fall_retimed;
  logic [PINS-1:0] data_rise;

  always_ff @(negedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_fall <= 1'b0;
    end else begin
      frame_fall <= rx_frame;
    end
  end

  always_ff @(negedge rx_clk) begin
    data_fall <= pins;
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_fall_retimed <= 1'b0;
      frame_rise <= 1'b0;
    end else begin
      frame_fall_retimed <= frame_fall;
      frame_rise <= rx_frame;
    end
  end

  always_ff @(posedge rx_clk) begin
    data_fall_retimed <= data_fall;
    data_rise <= pins;
  end

  // bit history
  logic [PINS-1:0][8:0] history;

  always_ff @(posedge rx_clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      history[pin] <= {history[pin][6:0], data_fall_retimed[pin], data_rise[pin]};
    end
  end

  // framing
  // A pair with two marks is taken as one mark on its rise bit.
  logic framed;
  logic marked;
  logic mark_late;
  logic [1:0] beat;
  logic any_mark;
  logic expected;
  logic matched;
  logic complete;
  logic word_ready;

  assign any_mark = frame_fall_retimed | frame_rise;
  assign expected = marked & (beat == 2'd0);
  assign matched = expected & (frame_rise == mark_late);

  // A sample that starts on a fall bit ends with the fourth pair. One that starts on a rise bit
  // ends on the fall bit of the fifth pair, the pair that carries the next mark.
  assign complete = framed & (mark_late ? expected & (frame_rise | ~frame_fall_retimed) : (beat == 2'd3) & ~any_mark);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      framed <= 1'b0;
      marked <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      word_ready <= complete;
      if (any_mark) begin
        framed <= matched;
        marked <= 1'b1;
      end else if (expected) begin
        framed <= 1'b0;
        marked <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (any_mark) begin
      mark_late <= frame_rise;
      beat <= 2'd1;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  // write side
  logic core_ready;
  logic [2:0] read_gray;
  logic [2:0] read_sync;
  logic [2:0] write_gray;
  logic [2:0] write_position;
  logic full;
  logic store;
  logic overflow_toggle;
  logic [WIDTH-1:0] sample;
  logic [3:0][WIDTH-1:0] entry;

  sync_2ff u_core_reset_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(core_rst_n_pin),
    .q(core_ready)
  );

  sync_2ff #(
    .WIDTH(3),
    .STAGES(3)
  ) u_read_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(read_gray),
    .q(read_sync)
  );

  assign write_position = binary_of(write_gray);
  assign full = write_gray == {~read_sync[2:1], read_sync[0]};
  assign store = word_ready & core_ready & ~full;

  for (genvar pin = 0; pin < PINS; pin++) begin : g_sample
    assign sample[8*pin +: 8] = mark_late ? history[pin][8:1] : history[pin][7:0];
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (!core_ready) begin
      write_gray <= '0;
    end else if (word_ready) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_gray <= gray_of(write_position + 3'd1);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (store) begin
      entry[write_position[1:0]] <= sample;
    end
  end

  // read side
  logic rx_ready;
  logic [2:0] write_sync;
  logic [2:0] write_seen;
  logic [2:0] write_level;
  logic [2:0] read_position;
  logic [2:0] read_next;
  logic [1:0] read_index;
  logic toggle_sync;
  logic toggle_seen;

  sync_2ff u_rx_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_rst_n_pin),
    .q(rx_ready)
  );

  sync_2ff #(
    .WIDTH(3),
    .STAGES(3)
  ) u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_sync)
  );

  sync_2ff u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(overflow_toggle),
    .q(toggle_sync)
  );

  assign flush = ~rx_ready;
  assign arrival = write_sync != write_seen;
  assign write_level = binary_of(write_sync);
  assign fill = write_level - read_position;
  // The word is selected by the running state rather than by the take, so that the fill level
  // stays out of the word path. The two agree whenever the word is taken.
  assign read_index = running ? read_position[1:0] : write_level[1:0] - 2'd2;
  assign word = 72'(entry[read_index]);

  always_comb begin
    read_next = read_position;
    if (drain) begin
      read_next = write_level;
    end else if (take_second_newest) begin
      read_next = write_level - 3'd1;
    end else if (take) begin
      read_next = read_position + 3'd1;
    end
  end

  // A start or a drain moves the read position by up to four words at once, so the Gray pointer
  // that crosses into rx_clk follows it one step per cycle. Its first step comes at the same edge
  // as the read position's.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_seen <= '0;
      toggle_seen <= 1'b0;
      overflow <= 1'b0;
      read_position <= '0;
      read_gray <= '0;
    end else begin
      write_seen <= write_sync;
      toggle_seen <= toggle_sync;
      overflow <= toggle_sync ^ toggle_seen;
      if (flush) begin
        read_position <= '0;
        read_gray <= '0;
      end else begin
        read_position <= read_next;
        if (binary_of(read_gray) != read_next) begin
          read_gray <= gray_of(binary_of(read_gray) + 3'd1);
        end
      end
    end
  end

  // The write pointer crosses one Gray step at a time. Only a reset of either side moves it
  // further, and the flush is then high in the cycle of the jump or in one of the two before it.
  property write_pointer_steps;
    @(posedge core_clk) disable iff (!core_rst_n)
    $countones(write_sync ^ write_seen) > 1 |-> flush || $past(flush) || $past(flush, 2);
  endproperty

  assert property (write_pointer_steps);

  // The read pointer also crosses one Gray step at a time, and only the flush moves it further.
  property read_pointer_steps;
    @(posedge core_clk) disable iff (!core_rst_n)
    read_gray != $past(read_gray) && read_gray != gray_of(binary_of($past(read_gray)) + 3'd1) |-> $past(flush);
  endproperty

  assert property (read_pointer_steps);

  // The word is selected by the aligner's running state, which must agree with its take.
  take_while_running: assert property (@(posedge core_clk) disable iff (!core_rst_n) take |-> running);
  start_while_stopped: assert property (@(posedge core_clk) disable iff (!core_rst_n) take_second_newest |-> !running);

endmodule
