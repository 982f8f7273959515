module tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  band,
  input  logic        reg_busy,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        tap_write,
  output logic [4:0]  tap_channel,
  output logic [31:0] tap_data,
  output logic        copy_busy,
  output logic        live_bank,
  output logic [31:0] rdata
);

  localparam logic [11:0] COMMAND_ADDRESS = 12'h002;
  localparam logic [11:0] STATUS_ADDRESS = 12'h003;

  logic        command_hit;
  logic        status_hit;
  logic        taps_hit;
  logic        swap;
  logic        swap_start;
  logic [3:0]  last_band;
  logic        copy_start;
  logic        copy_running;
  logic [5:0]  copy_step;
  logic [5:0]  copy_cycle;
  logic        copy_read;
  logic        taps_select;
  logic        bank_a_port0_enable;
  logic        bank_b_port0_enable;
  logic        bank_a_port1_enable;
  logic        bank_b_port1_enable;
  logic        bank_a_port0_clk;
  logic        bank_a_port1_clk;
  logic        bank_b_port0_clk;
  logic        bank_b_port1_clk;
  logic [31:0] bank_a_port0_data;
  logic [31:0] bank_b_port0_data;
  logic [31:0] bank_a_port1_data;
  logic [31:0] bank_b_port1_data;
  logic [31:0] shadow_data;
  logic [31:0] tap_word;
  logic [31:0] read_data;

  // register decode
  assign command_hit = reg_addr == COMMAND_ADDRESS;
  assign status_hit = reg_addr == STATUS_ADDRESS;
  assign taps_hit = reg_addr[11:9] == 3'b001;
  assign swap = reg_access & reg_write & command_hit & reg_wdata[0];

  // live bank and copy triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_bank <= 1'b0;
      swap_start <= 1'b0;
      last_band <= 4'd0;
    end else begin
      live_bank <= live_bank ^ swap;
      swap_start <= swap;
      last_band <= band;
    end
  end

  // A new trigger restarts the copy at channel 0, so words still in flight are never written.
  assign copy_start = swap_start | (band != last_band);
  assign copy_busy = copy_start | copy_running;
  assign copy_cycle = copy_start ? 6'd0 : copy_step;
  assign copy_read = copy_busy & ~copy_cycle[5];

  // copy sequence: read in cycle j, register in j + 1, write in j + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_running <= 1'b0;
      copy_step <= 6'd0;
    end else if (copy_busy) begin
      copy_running <= copy_cycle != 6'd33;
      copy_step <= copy_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    tap_word <= live_bank ? bank_b_port1_data : bank_a_port1_data;
  end

  assign tap_write = copy_running & ~copy_start & (copy_step[5:1] != 5'd0);
  assign tap_channel = copy_step[4:0] - 5'd2;
  assign tap_data = tap_word;

  // banks
  // Reads of the tap range keep port 0 selected for the whole access, so the word read in cycle a - 1
  // is on the pins in cycle a.
  assign taps_select = reg_busy & taps_hit & (reg_access | ~reg_write);
  assign bank_a_port0_enable = taps_select & live_bank;
  assign bank_b_port0_enable = taps_select & ~live_bank;
  assign bank_a_port1_enable = copy_read & ~live_bank;
  assign bank_b_port1_enable = copy_read & live_bank;

  // bank clocks
  // Each port's clock edges pass only in the cycles in which the port is enabled. The macro draws
  // its clock energy on every edge, enabled or not, and the banks are idle nearly always (run
  // area-1).
  clock_gate u_gate_a0 (
    .clk         (clk),
    .enable      (bank_a_port0_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_a_port0_clk)
  );

  clock_gate u_gate_a1 (
    .clk         (clk),
    .enable      (bank_a_port1_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_a_port1_clk)
  );

  clock_gate u_gate_b0 (
    .clk         (clk),
    .enable      (bank_b_port0_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_b_port0_clk)
  );

  clock_gate u_gate_b1 (
    .clk         (clk),
    .enable      (bank_b_port1_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_b_port1_clk)
  );

  sram_512x32 u_bank_a (
    .port0_clk        (bank_a_port0_clk),
    .port1_clk        (bank_a_port1_clk),
    .test_mode        (test_mode),
    .port0_enable     (bank_a_port0_enable),
    .port0_write      (reg_write),
    .port0_address    (reg_addr[8:0]),
    .port0_write_data (reg_wdata),
    .port0_read_data  (bank_a_port0_data),
    .port1_enable     (bank_a_port1_enable),
    .port1_address    ({band, copy_cycle[4:0]}),
    .port1_read_data  (bank_a_port1_data)
  );

  sram_512x32 u_bank_b (
    .port0_clk        (bank_b_port0_clk),
    .port1_clk        (bank_b_port1_clk),
    .test_mode        (test_mode),
    .port0_enable     (bank_b_port0_enable),
    .port0_write      (reg_write),
    .port0_address    (reg_addr[8:0]),
    .port0_write_data (reg_wdata),
    .port0_read_data  (bank_b_port0_data),
    .port1_enable     (bank_b_port1_enable),
    .port1_address    ({band, copy_cycle[4:0]}),
    .port1_read_data  (bank_b_port1_data)
  );

  // register read
  assign shadow_data = live_bank ? bank_a_port0_data : bank_b_port0_data;

  always_ff @(posedge clk) begin
    if (reg_access) begin
      if (taps_hit) begin
        read_data <= shadow_data;
      end else if (status_hit) begin
        read_data <= {26'd0, live_bank, copy_busy, 4'd0};
      end else begin
        read_data <= 32'd0;
      end
    end
  end

  assign rdata = read_data;

endmodule
