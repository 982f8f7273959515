module lane_align (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] lane_enable,
  input  logic [3:0][2:0] fill,
  input  logic [3:0] arrival,
  input  logic [3:0][71:0] word,
  input  logic [3:0] flush,
  input  logic [3:0] overflow,
  output logic [3:0] take,
  output logic [3:0] take_second_newest,
  output logic [3:0] drain,
  output logic [2:0] slot,
  output logic [2:0] group,
  output logic period_start,
  output logic [12:0] period,
  output logic [3:0] lane_run,
  output logic [3:0] lane_start,
  output logic [3:0][71:0] lane_word,
  output logic [3:0][7:0] lane_index,
  output logic [3:0][7:0] lane_filled,
  output logic [3:0][3:0] lane_latency,
  output logic [3:0] lane_running,
  input  logic reg_busy,
  input  logic reg_access,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] rdata
);

  localparam logic [11:0] STATUS_ADDRESS = 12'h003;
  localparam logic [9:0] LANE_PAGE = 10'h002;

  // period timing
  logic slot_zero;

  assign slot_zero = slot == 3'd0;
  assign group = slot - 3'd1;
  assign period_start = slot == 3'd1;

  // The period count starts at all ones, so the words taken at the first slot 0 belong to period 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      period <= '1;
    end else begin
      slot <= slot + 3'd1;
      if (slot_zero) begin
        period <= period + 13'd1;
      end
    end
  end

  // decisions at slot 0
  logic lane_page;
  logic [3:0] ready;
  logic [3:0] halted;
  logic [3:0] empty;
  logic [3:0] enough;
  logic [3:0] taken;
  logic [3:0] underrun;
  logic [3:0] overflow_event;
  logic [3:0] clear;

  assign lane_page = reg_addr[11:2] == LANE_PAGE;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign empty[lane] = fill[lane] == 3'd0;
    assign enough[lane] = fill[lane][2] | fill[lane][1];
    assign clear[lane] = reg_access & reg_write & lane_page & (reg_addr[1:0] == lane);
  end

  assign ready = {4{slot_zero}} & lane_enable & ~flush;
  assign halted = ~lane_running | overflow_event;
  assign take = ready & ~halted & ~empty;
  assign underrun = ready & ~halted & empty;
  assign take_second_newest = ready & ~lane_running & enough;
  assign taken = take | take_second_newest;
  assign overflow_event = overflow & lane_running & ~flush;

  // A lane whose enable bit is clear is drained while stopped, and also in the slot 0 at which it
  // stops, where it would otherwise have taken a word, so that its write side sees that entry freed
  // in time. An enabled one starts as soon as two words wait at a slot 0, so it never fills. An
  // overflow drains at once, because the dropped word breaks the sequence of the words that wait.
  assign drain = (~lane_enable & (~lane_running | {4{slot_zero}})) | overflow_event;

  // lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_running <= '0;
    end else begin
      lane_running <= ~flush & ~overflow_event & (slot_zero ? taken : lane_running);
    end
  end

  // words to the engines
  // Every lane word loads at each slot 0, taken or not, to keep the fill level off its enables. A
  // word that was not taken is never used, because lane_run stays clear for that period. The load
  // has a flop of its own, equal to slot_zero, so that the 288 enables stay off the slot decode.
  logic word_load;
  logic [3:0][2:0] arrival_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_load <= 1'b1;
    end else begin
      word_load <= slot == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (arrival[lane]) begin
        arrival_slot[lane] <= slot;
      end
    end
    if (word_load) begin
      lane_word <= word;
    end
  end

  // The index starts at all ones, so the first word taken after reset carries index 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= '0;
      lane_start <= '0;
      lane_index <= '1;
      lane_filled <= '0;
      lane_latency <= '0;
    end else begin
      if (slot_zero) begin
        lane_run <= taken;
        lane_start <= take_second_newest;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (taken[lane]) begin
          lane_index[lane] <= lane_index[lane] + 8'd1;
        end
        if (take_second_newest[lane]) begin
          lane_filled[lane] <= '0;
          lane_latency[lane] <= arrival[lane] ? 4'd8 : {1'b0, arrival_slot[lane]};
        end else if (take[lane] && lane_filled[lane] != 8'hFF) begin
          lane_filled[lane] <= lane_filled[lane] + 8'd1;
        end
      end
    end
  end

  // fault counts
  logic [3:0][7:0] overflow_count;
  logic [3:0][7:0] underrun_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      underrun_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (clear[lane]) begin
          overflow_count[lane] <= '0;
          underrun_count[lane] <= '0;
        end else begin
          if (overflow_event[lane] && overflow_count[lane] != 8'hFF) begin
            overflow_count[lane] <= overflow_count[lane] + 8'd1;
          end
          if (underrun[lane] && underrun_count[lane] != 8'hFF) begin
            underrun_count[lane] <= underrun_count[lane] + 8'd1;
          end
        end
      end
    end
  end

  // register reads
  logic [1:0] selected;
  logic [20:0] read_value;
  logic [20:0] read_data;

  assign selected = reg_addr[1:0];

  always_comb begin
    read_value = '0;
    if (lane_page) begin
      read_value = {lane_running[selected], lane_latency[selected], underrun_count[selected], overflow_count[selected]};
    end else if (reg_addr == STATUS_ADDRESS) begin
      read_value[3:0] = lane_running;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      read_data <= read_value;
    end
  end

  assign rdata = {11'd0, read_data};

endmodule
