module tap_gates_tb;

  localparam int RANDOM_CYCLES = 30000;
  localparam int SCAN_INTERVAL = 1500;
  localparam int SCAN_CYCLES = 12;
  localparam int REPORT_LIMIT = 10;
  localparam int MIN_COPIES = 100;
  localparam int MIN_RESTARTS = 100;
  localparam int MIN_READS = 300;
  localparam int MIN_SCAN_CYCLES = 100;
  localparam int COPY_CYCLES = 34;
  localparam int FILL_ACCESSES = 1025;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h002;
  localparam logic [11:0] STATUS_ADDRESS = 12'h003;
  localparam string PORT_NAME [4] = '{"bank A port 0", "bank A port 1", "bank B port 0", "bank B port 1"};

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  band;
  logic        reg_busy;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         tap_write;
  wire  [4:0]  tap_channel;
  wire  [31:0] tap_data;
  wire         copy_busy;
  wire         live_bank;
  wire  [31:0] rdata;

  tap_store dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .band        (band),
    .reg_busy    (reg_busy),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .tap_write   (tap_write),
    .tap_channel (tap_channel),
    .tap_data    (tap_data),
    .copy_busy   (copy_busy),
    .live_bank   (live_bank),
    .rdata       (rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // clock edges at the macro pins, ports in the order of PORT_NAME
  int edges [4];

  always @(posedge dut.u_bank_a.u_macro.clk0) edges[0]++;
  always @(posedge dut.u_bank_a.u_macro.clk1) edges[1]++;
  always @(posedge dut.u_bank_b.u_macro.clk0) edges[2]++;
  always @(posedge dut.u_bank_b.u_macro.clk1) edges[3]++;

  // checks
  int failures;
  int checks;
  string first_failure;

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < REPORT_LIMIT) begin
      $display("mismatch: %s", message);
    end
    failures++;
  endfunction

  // reference model
  typedef struct {
    bit        valid;
    int        channel;
    logic [31:0] word;
  } copy_word_t;

  logic [31:0] memory [2][512];
  bit          written [2][512];
  bit          live;
  bit          swap_last;
  logic [3:0]  band_last;
  int          copy_index;
  bit          copy_bank;
  copy_word_t  read_last;
  copy_word_t  read_before;
  copy_word_t  writing;
  bit          selected [4];
  bit          expect_busy;
  bit          expect_live;
  logic [31:0] read_expected [3];
  bit          read_pending [3];

  int copies [2];
  int restarts;
  int tap_reads [2];
  int scan_cycles;
  int pulses [4];

  function automatic logic [31:0] stored(bit bank, logic [8:0] address);
    if (!written[bank][address]) begin
      fail($sformatf("the stimulus reads word %0d of bank %s before writing it", address, bank ? "B" : "A"));
    end
    return memory[bank][address];
  endfunction

  // One call per cycle, with that cycle's inputs driven. State moves on as at the rising edge that
  // ends the cycle.
  task automatic model_cycle();
    bit trigger;
    bit reading;
    bit taps_hit;
    bit swap;
    copy_word_t read_word;

    trigger = swap_last || band != band_last;
    if (trigger) begin
      restarts += copy_index < COPY_CYCLES;
      copy_index = 0;
      read_last.valid = 1'b0;
      read_before.valid = 1'b0;
    end
    writing = read_before;

    reading = copy_index < 32;
    read_word = '{valid: reading, channel: copy_index, word: 'x};
    if (reading) begin
      copy_bank = live;
      read_word.word = stored(live, {band, 5'(copy_index)});
    end
    expect_busy = copy_index < COPY_CYCLES;
    expect_live = live;

    taps_hit = reg_busy && reg_addr[11:9] == 3'b001;
    selected[0] = taps_hit && live && (reg_access || !reg_write);
    selected[2] = taps_hit && !live && (reg_access || !reg_write);
    selected[1] = reading && !live;
    selected[3] = reading && live;

    read_pending[0] = reg_access && !reg_write;
    if (reg_addr[11:9] == 3'b001) begin
      read_expected[0] = read_pending[0] ? stored(!live, reg_addr[8:0]) : 'x;
      tap_reads[!live] += read_pending[0];
    end else if (reg_addr == STATUS_ADDRESS) begin
      read_expected[0] = {26'd0, live, expect_busy, 4'd0};
    end else begin
      read_expected[0] = '0;
    end

    // end of the cycle
    swap = reg_access && reg_write && reg_addr == COMMAND_ADDRESS && reg_wdata[0];
    if (reg_access && reg_write && reg_addr[11:9] == 3'b001) begin
      memory[!live][reg_addr[8:0]] = reg_wdata;
      written[!live][reg_addr[8:0]] = 1'b1;
    end
    if (writing.valid && writing.channel == 31) begin
      copies[copy_bank]++;
    end
    live ^= swap;
    swap_last = swap;
    band_last = band;
    read_before = read_last;
    read_last = read_word;
    if (copy_index < COPY_CYCLES) begin
      copy_index++;
    end
  endtask

  task automatic check_outputs(int cycle);
    checks += 3;
    if (live_bank !== expect_live) begin
      fail($sformatf("cycle %0d: live_bank %b, expected %0d", cycle, live_bank, expect_live));
    end
    if (copy_busy !== expect_busy) begin
      fail($sformatf("cycle %0d: copy_busy %b, expected %0d", cycle, copy_busy, expect_busy));
    end
    if (tap_write !== writing.valid) begin
      fail($sformatf("cycle %0d: tap_write %b, expected %0d", cycle, tap_write, writing.valid));
    end else if (writing.valid) begin
      checks++;
      if (tap_channel !== 5'(writing.channel) || tap_data !== writing.word) begin
        fail($sformatf("cycle %0d: tap word %h of channel %0d, expected %h of channel %0d",
                       cycle, tap_data, tap_channel, writing.word, writing.channel));
      end
    end
    if (read_pending[2]) begin
      checks++;
      if (rdata !== read_expected[2]) begin
        fail($sformatf("cycle %0d: read data %h, expected %h", cycle, rdata, read_expected[2]));
      end
    end
  endtask

  // Each port's clock must rise exactly once at the end of a cycle in which the port is selected
  // or scan_en holds the gates open, and never at the end of any other cycle.
  task automatic check_edges(int cycle, bit selected_then [4], bit scan_then);
    int want;

    for (int p = 0; p < 4; p++) begin
      want = selected_then[p] || scan_then;
      pulses[p] += selected_then[p] && !scan_then;
      checks++;
      if (edges[p] != want) begin
        fail($sformatf("cycle %0d, %s: %0d clock edges, expected %0d (%s)", cycle, PORT_NAME[p], edges[p], want,
                       scan_then ? "scan_en" : selected_then[p] ? "selected" : "not selected"));
      end
      edges[p] = 0;
    end
  endtask

  // bus stimulus
  // Every word of both banks is written first (bank B, a swap, then bank A), so no copy or read meets
  // an unwritten word.
  int access_phase;
  int gap;
  int fill_step;

  task automatic start_access(bit draining);
    int kind;

    if (fill_step < FILL_ACCESSES) begin
      reg_write = 1'b1;
      if (fill_step == 512) begin
        reg_addr = COMMAND_ADDRESS;
        reg_wdata = 32'h1;
      end else begin
        reg_addr = {3'b001, 9'(fill_step)};
        reg_wdata = $urandom;
      end
      fill_step++;
      access_phase = 0;
      return;
    end
    if (gap > 0 || draining) begin
      gap -= gap > 0;
      return;
    end

    kind = $urandom_range(99);
    reg_wdata = $urandom;
    if (kind < 60) begin
      reg_write = kind < 32;
      reg_addr = {3'b001, ($urandom_range(1) ? band : 4'($urandom)), 5'($urandom)};
    end else if (kind < 68) begin
      reg_write = 1'b1;
      reg_addr = COMMAND_ADDRESS;
      reg_wdata[0] = 1'b1;
    end else if (kind < 71) begin
      reg_write = 1'b1;
      reg_addr = COMMAND_ADDRESS;
      reg_wdata[0] = 1'b0;
    end else if (kind < 80) begin
      reg_write = 1'b0;
      reg_addr = STATUS_ADDRESS;
    end else begin
      reg_write = $urandom_range(1);
      do begin
        reg_addr = $urandom;
      end while (reg_addr[11:9] == 3'b001 || (reg_write && reg_addr == COMMAND_ADDRESS));
      if ($urandom_range(3) == 0) begin
        reg_addr[8:0] = {band, 5'($urandom)};
      end
    end
    access_phase = 0;
    gap = $urandom_range(7) == 0 ? $urandom_range(40) : $urandom_range(3);
  endtask

  // Between accesses the bus holds random values, which no port may act on.
  task automatic drive_bus(bit draining);
    if (access_phase >= 3 || access_phase < 0) begin
      access_phase = -1;
      start_access(draining);
    end else begin
      access_phase++;
    end
    reg_busy = access_phase >= 0;
    reg_access = access_phase == 1;
    if (access_phase < 0 && $urandom_range(1)) begin
      reg_write = $urandom_range(1);
      reg_addr = $urandom_range(3) == 0 ? {3'b001, 9'($urandom)} : 12'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  // Bands change about every 100 cycles, and every fourth change is followed within three cycles by
  // another, which restarts the copy in its first words.
  int band_again;

  task automatic drive_band(bit draining);
    logic [3:0] next;

    if (fill_step < FILL_ACCESSES || draining) begin
      return;
    end
    if (band_again > 0) begin
      band_again--;
    end
    if (band_again == 1 || $urandom_range(99) == 0) begin
      do begin
        next = $urandom;
      end while (next == band);
      band = next;
      if (band_again == 0 && $urandom_range(3) == 0) begin
        band_again = 2 + $urandom_range(2);
      end
    end
  endtask

  // run
  // Inputs change at the falling edge, and the outputs are compared once they have settled.
  int cycle;
  int scan_left;
  bit draining;
  bit selected_last [4];
  bit scan_last;

  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    band = 4'd0;
    reg_busy = 1'b0;
    reg_access = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    live = 1'b0;
    swap_last = 1'b0;
    band_last = 4'd0;
    copy_index = COPY_CYCLES;
    read_last = '{default: 0};
    read_before = '{default: 0};
    writing = '{default: 0};
    access_phase = -1;
    gap = 0;
    fill_step = 0;
    band_again = 0;
    scan_left = 0;
    draining = 1'b0;
    scan_last = 1'b0;
    selected_last = '{default: 0};
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    edges = '{default: 0};

    for (cycle = 0; fill_step < FILL_ACCESSES || cycle < RANDOM_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
        check_edges(cycle - 1, selected_last, scan_last);
      end

      // scan windows: the bus and the copy go idle, then the gates are held open
      if (cycle % SCAN_INTERVAL == SCAN_INTERVAL - 1 && fill_step >= FILL_ACCESSES) begin
        draining = 1'b1;
      end
      if (draining && scan_left == 0 && access_phase < 0 && copy_index >= COPY_CYCLES && !swap_last) begin
        draining = 1'b0;
        scan_left = SCAN_CYCLES;
      end
      scan_en = scan_left > 0;
      test_mode = scan_left > 0;
      scan_cycles += scan_en;
      scan_left -= scan_left > 0;

      drive_bus(draining || scan_en);
      drive_band(draining || scan_en);
      read_pending[2] = read_pending[1];
      read_expected[2] = read_expected[1];
      read_pending[1] = read_pending[0];
      read_expected[1] = read_expected[0];
      model_cycle();
      selected_last = selected;
      scan_last = scan_en;

      #1;
      check_outputs(cycle);
    end
    @(negedge clk);
    check_edges(cycle - 1, selected_last, scan_last);

    $display("%0d copies from bank A, %0d from bank B, %0d restarted, %0d tap reads of bank A, %0d of bank B",
             copies[0], copies[1], restarts, tap_reads[0], tap_reads[1]);
    $display("selected cycles: %0d, %0d, %0d and %0d of banks A and B ports 0 and 1, %0d cycles with scan_en",
             pulses[0], pulses[1], pulses[2], pulses[3], scan_cycles);
    if (failures == 0 && (copies[0] < MIN_COPIES || copies[1] < MIN_COPIES || restarts < MIN_RESTARTS
                          || tap_reads[0] < MIN_READS || tap_reads[1] < MIN_READS || scan_cycles < MIN_SCAN_CYCLES)) begin
      fail("the stimulus no longer reaches every port often enough");
    end

    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("FAIL: tap gates: %0d of %0d checks, first: %s", failures, checks, first_failure);
    end else begin
      $display("PASS: tap gates: %0d cycles, %0d checks", cycle, checks);
    end
    $finish;
  end

endmodule
