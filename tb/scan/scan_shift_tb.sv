`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_START = 8;
  localparam int MARKER_BITS = 16;
  localparam int TAIL = 64;
  localparam real HALF_PERIOD = 20.0;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [127:0] bm_out_data;
  wire [15:0] bm_out_be;
  wire bm_out_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] det_valid;
  wire [3:0] det_lost;
  wire [2:0] det_group;
  wire [31:0] det_data;
  wire trk_valid;
  wire [15:0] trk_position;
  wire [15:0] trk_skew;

  // Every clock is the one 40 ns shift clock, every reset is released and the other inputs are quiet.
  rae dut (
    .core_clk(clock),
    .buf_clk(clock),
    .rx_clk0(clock),
    .rx_clk1(clock),
    .rx_clk2(clock),
    .rx_clk3(clock),
    .core_rst_n(1'b1),
    .buf_rst_n(1'b1),
    .rx_rst_n0(1'b1),
    .rx_rst_n1(1'b1),
    .rx_rst_n2(1'b1),
    .rx_rst_n3(1'b1),
    .rx_frame0(1'b0),
    .rx_frame1(1'b0),
    .rx_frame2(1'b0),
    .rx_frame3(1'b0),
    .rx_data0(8'h00),
    .rx_data1(8'h00),
    .rx_data2(8'h00),
    .rx_data3(8'h00),
    .rx_servo0(1'b0),
    .rx_servo3(1'b0),
    .bm_in_data(128'h0),
    .bm_in_be(16'h0),
    .bm_in_valid(1'b0),
    .bm_out_data(bm_out_data),
    .bm_out_be(bm_out_be),
    .bm_out_valid(bm_out_valid),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .det_valid(det_valid),
    .det_lost(det_lost),
    .det_group(det_group),
    .det_data(det_data),
    .trk_valid(trk_valid),
    .trk_position(trk_position),
    .trk_skew(trk_skew),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // The pattern is 0011 repeated, with a 16-bit marker that holds the chain's number, so that
  // a chain of the wrong length or one joined to another port shows.
  function automatic logic pattern(input int chain, input int cycle);
    logic [15:0] marker;
    marker = {4'b1011, chain[3:0], 8'b0100_1110};
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_BITS) begin
      return marker[cycle - MARKER_START];
    end
    return cycle[1];
  endfunction

  int length [CHAINS];
  logic inverted [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int shortest;
  int longest;
  int failed;
  logic expected;

  initial begin
    shortest = 1 << 30;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), polarity)) begin
        $display("FAIL: scan shift: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = polarity[0];
      mismatches[chain] = 0;
      early[chain] = 0;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // shift
    // The ports are sampled and driven while the clock is low, between a falling edge, at which
    // the falling-edge flops that head the lane chains take their data, and a rising edge.
    #(HALF_PERIOD / 2);
    for (int cycle = 0; cycle < longest + MARKER_START + MARKER_BITS + TAIL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (cycle < length[chain] + MARKER_START + MARKER_BITS + TAIL) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("mismatch: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(2 * HALF_PERIOD);
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %0d bits out before the first bit in, %0d of %0d bits wrong", chain,
               length[chain], early[chain], mismatches[chain], MARKER_START + MARKER_BITS + TAIL);
      if (mismatches[chain] != 0 || early[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL: scan shift: %0d of %0d chains do not shift as traced", failed, CHAINS);
    end else begin
      $display("PASS: scan shift: every chain returns its pattern after exactly its length (%0d to %0d flops)",
               shortest, longest);
    end
    $finish;
  end

endmodule
