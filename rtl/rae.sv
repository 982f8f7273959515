module rae #(
  parameter int XTALK_TAPS = 4
) (
  input  logic         core_clk,
  input  logic         buf_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         core_rst_n,
  input  logic         buf_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_frame0,
  input  logic         rx_frame1,
  input  logic         rx_frame2,
  input  logic         rx_frame3,
  input  logic [7:0]   rx_data0,
  input  logic [7:0]   rx_data1,
  input  logic [7:0]   rx_data2,
  input  logic [7:0]   rx_data3,
  input  logic         rx_servo0,
  input  logic         rx_servo3,
  input  logic [127:0] bm_in_data,
  input  logic [15:0]  bm_in_be,
  input  logic         bm_in_valid,
  output logic [127:0] bm_out_data,
  output logic [15:0]  bm_out_be,
  output logic         bm_out_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [3:0]   det_valid,
  output logic [3:0]   det_lost,
  output logic [2:0]   det_group,
  output logic [31:0]  det_data,
  output logic         trk_valid,
  output logic [15:0]  trk_position,
  output logic [15:0]  trk_skew,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 4;

  // resets
  logic             core_reset_n;
  logic             buf_reset_n;
  logic [3:0]       rx_reset_n;

  // lane pins by lane
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_pin_n;
  logic [3:0]       rx_frame;
  logic [3:0][7:0]  rx_data;
  logic [3:0]       rx_servo;

  // lane receivers
  logic [3:0][71:0] fifo_word;
  logic [3:0][2:0]  fifo_fill;
  logic [3:0]       fifo_arrival;
  logic [3:0]       fifo_flush;
  logic [3:0]       fifo_overflow;
  logic [3:0]       take;
  logic [3:0]       take_second_newest;
  logic [3:0]       drain;

  // lane aligner
  logic [2:0]       slot;
  logic [2:0]       group;
  logic             period_start;
  logic [12:0]      period;
  logic [3:0]       lane_run;
  logic [3:0]       lane_start;
  logic [3:0][71:0] lane_word;
  logic [3:0][7:0]  lane_index;
  logic [3:0][7:0]  lane_filled;
  logic [3:0][3:0]  lane_latency;
  logic [3:0]       lane_running;

  // engines, with a zero neighbor outside each end
  logic [3:0]       engine_clk;
  logic [5:0][7:0]  x_now;
  logic [5:0]       x_now_valid;
  logic [5:0][7:0]  x_early;
  logic [5:0]       x_early_valid;
  logic [3:0][7:0]  y;
  logic [3:0]       y_valid;
  logic [3:0]       y_lost;

  // register bus
  logic             bus_busy;
  logic             bus_access;
  logic             bus_write;
  logic [11:0]      bus_address;
  logic [31:0]      bus_write_data;
  logic [31:0]      bus_read_data;
  logic [31:0]      align_rdata;
  logic [3:0][31:0] engine_rdata;
  logic [31:0]      tap_rdata;
  logic [31:0]      servo_rdata;
  logic             engine_range;

  // settings
  logic [3:0]       lane_enable;
  logic [3:0][2:0]  kp;
  logic [3:0][2:0]  ki;
  logic [7:0]       threshold;
  logic [11:0]      hysteresis;

  // taps and servo
  logic             tap_write;
  logic [4:0]       tap_channel;
  logic [31:0]      tap_data;
  logic             copy_busy;
  logic [3:0]       band;

  // core and buffer resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_buf_reset (
    .clk       (buf_clk),
    .rst_n_in  (buf_rst_n),
    .test_mode (test_mode),
    .rst_n_out (buf_reset_n)
  );

  // lanes
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_pin_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_servo = {rx_servo3, 2'b00, rx_servo0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    reset_sync u_rx_reset (
      .clk       (rx_clk[lane]),
      .rst_n_in  (rx_rst_pin_n[lane]),
      .test_mode (test_mode),
      .rst_n_out (rx_reset_n[lane])
    );

    lane_rx #(.HAS_SERVO(lane == 0 || lane == 3)) u_lane_rx (
      .rx_clk             (rx_clk[lane]),
      .rx_rst_n           (rx_reset_n[lane]),
      .core_rst_n_pin     (core_rst_n),
      .rx_frame           (rx_frame[lane]),
      .rx_data            (rx_data[lane]),
      .rx_servo           (rx_servo[lane]),
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n),
      .rx_rst_n_pin       (rx_rst_pin_n[lane]),
      .take               (take[lane]),
      .take_second_newest (take_second_newest[lane]),
      .drain              (drain[lane]),
      .running            (lane_running[lane]),
      .word               (fifo_word[lane]),
      .fill               (fifo_fill[lane]),
      .arrival            (fifo_arrival[lane]),
      .flush              (fifo_flush[lane]),
      .overflow           (fifo_overflow[lane])
    );
  end

  lane_align u_lane_align (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lane_enable        (lane_enable),
    .fill               (fifo_fill),
    .arrival            (fifo_arrival),
    .word               (fifo_word),
    .flush              (fifo_flush),
    .overflow           (fifo_overflow),
    .take               (take),
    .take_second_newest (take_second_newest),
    .drain              (drain),
    .slot               (slot),
    .group              (group),
    .period_start       (period_start),
    .period             (period),
    .lane_run           (lane_run),
    .lane_start         (lane_start),
    .lane_word          (lane_word),
    .lane_index         (lane_index),
    .lane_filled        (lane_filled),
    .lane_latency       (lane_latency),
    .lane_running       (lane_running),
    .reg_busy           (bus_busy),
    .reg_access         (bus_access),
    .reg_write          (bus_write),
    .reg_addr           (bus_address),
    .reg_wdata          (bus_write_data),
    .rdata              (align_rdata)
  );

  // engines
  // Channel registers 0x040 to 0x0DF belong to the engine that address bits 4:3 select.
  assign engine_range = (bus_address >= 12'h040) & (bus_address <= 12'h0df);

  assign x_now[0] = 8'd0;
  assign x_now_valid[0] = 1'b0;
  assign x_early[0] = 8'd0;
  assign x_early_valid[0] = 1'b0;
  assign x_now[5] = 8'd0;
  assign x_now_valid[5] = 1'b0;
  assign x_early[5] = 8'd0;
  assign x_early_valid[5] = 1'b0;

  for (genvar engine = 0; engine < LANES; engine++) begin : g_engine
    logic [5:0] drain_count;
    logic       gate_open;
    logic [2:0] engine_group;

    // Each engine takes the group from a flop of its own, placed near it, because the select of
    // its channel registers would otherwise cross the die from the lane aligner. The flop takes
    // the slot, which is the next cycle's group; after reset the group is 7.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        engine_group <= 3'd7;
      end else begin
        engine_group <= slot;
      end
    end

    // The gate stays open for 32 cycles after the lane is disabled, so that the pipeline and its
    // valid flags empty. The neighbors' copies of the canceller history rely on this: the history's
    // valid flags are all 0 some 21 cycles after the lane is disabled, before the clock stops.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        drain_count <= 6'd0;
        gate_open <= 1'b1;
      end else begin
        if (lane_enable[engine]) begin
          drain_count <= 6'd32;
        end else if (drain_count != 6'd0) begin
          drain_count <= drain_count - 6'd1;
        end
        gate_open <= lane_enable[engine] | (drain_count != 6'd0) | copy_busy
                     | (bus_busy & engine_range & (bus_address[4:3] == engine[1:0]));
      end
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_open),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[engine])
    );

    interp_engine #(.ENGINE(engine), .XTALK_TAPS(XTALK_TAPS)) u_engine (
      .clk                (engine_clk[engine]),
      .rst_n              (core_reset_n),
      .test_mode          (test_mode),
      .group              (engine_group),
      .lane_run           (lane_run[engine]),
      .lane_start         (lane_start[engine]),
      .lane_word          (lane_word[engine][63:0]),
      .lane_index         (lane_index[engine]),
      .lane_filled        (lane_filled[engine]),
      .lane_latency       (lane_latency[engine]),
      .trk_skew           (trk_skew),
      .kp                 (kp[engine]),
      .ki                 (ki[engine]),
      .x_now              (x_now[engine + 1]),
      .x_now_valid        (x_now_valid[engine + 1]),
      .x_early            (x_early[engine + 1]),
      .x_early_valid      (x_early_valid[engine + 1]),
      .left_x_now         (x_now[engine]),
      .left_x_now_valid   (x_now_valid[engine]),
      .left_x_early       (x_early[engine]),
      .left_x_early_valid (x_early_valid[engine]),
      .right_x_now        (x_now[engine + 2]),
      .right_x_now_valid  (x_now_valid[engine + 2]),
      .right_x_early      (x_early[engine + 2]),
      .right_x_early_valid(x_early_valid[engine + 2]),
      .tap_write          (tap_write),
      .tap_channel        (tap_channel),
      .tap_data           (tap_data),
      .reg_busy           (bus_busy),
      .reg_access         (bus_access),
      .reg_write          (bus_write),
      .reg_addr           (bus_address),
      .reg_wdata          (bus_write_data),
      .rdata              (engine_rdata[engine]),
      .y                  (y[engine]),
      .y_valid            (y_valid[engine]),
      .y_lost             (y_lost[engine])
    );
  end

  // tap store and servo decoder
  tap_store u_tap_store (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .band        (band),
    .reg_busy    (bus_busy),
    .reg_access  (bus_access),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_write_data),
    .tap_write   (tap_write),
    .tap_channel (tap_channel),
    .tap_data    (tap_data),
    .copy_busy   (copy_busy),
    .live_bank   (),
    .rdata       (tap_rdata)
  );

  servo_dec u_servo (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .period_start (period_start),
    .period       (period),
    .run          ({lane_run[3], lane_run[0]}),
    .start        ({lane_start[3], lane_start[0]}),
    .sample       ({lane_word[3][71:64], lane_word[0][71:64]}),
    .latency      ({lane_latency[3], lane_latency[0]}),
    .threshold    (threshold),
    .hysteresis   (hysteresis),
    .reg_busy     (bus_busy),
    .reg_access   (bus_access),
    .reg_write    (bus_write),
    .reg_addr     (bus_address),
    .reg_wdata    (bus_write_data),
    .trk_valid    (trk_valid),
    .trk_position (trk_position),
    .trk_skew     (trk_skew),
    .band         (band),
    .rdata        (servo_rdata)
  );

  // register port
  assign bus_read_data = align_rdata | engine_rdata[0] | engine_rdata[1] | engine_rdata[2] | engine_rdata[3]
                         | tap_rdata | servo_rdata;

  reg_port u_reg_port (
    .buf_clk        (buf_clk),
    .buf_rst_n      (buf_reset_n),
    .core_rst_n_pin (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .bus_busy       (bus_busy),
    .bus_access     (bus_access),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data),
    .lane_enable    (lane_enable),
    .kp             (kp),
    .ki             (ki),
    .threshold      (threshold),
    .hysteresis     (hysteresis)
  );

  // pass-through
  bm_pass u_bm_pass (
    .clk       (buf_clk),
    .rst_n     (buf_reset_n),
    .in_data   (bm_in_data),
    .in_be     (bm_in_be),
    .in_valid  (bm_in_valid),
    .out_data  (bm_out_data),
    .out_be    (bm_out_be),
    .out_valid (bm_out_valid)
  );

  // detector outputs, registered at the end of visit cycle 6
  always_ff @(posedge core_clk) begin
    det_data <= y;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      det_valid <= 4'd0;
      det_lost <= 4'd0;
      det_group <= 3'd0;
    end else begin
      det_valid <= y_valid;
      det_lost <= y_lost & y_valid;
      // the register takes the next slot, so det_group equals the slot counter
      det_group <= slot + 3'd1;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
