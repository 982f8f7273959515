module reg_port (
  input  logic        buf_clk,
  input  logic        buf_rst_n,
  input  logic        core_rst_n_pin,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_busy,
  output logic        bus_access,
  output logic        bus_write,
  output logic [11:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  output logic [3:0]  lane_enable,
  output logic [3:0][2:0] kp,
  output logic [3:0][2:0] ki,
  output logic [7:0]  threshold,
  output logic [11:0] hysteresis
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h001;
  localparam logic [11:0] LOOP_ADDRESS = 12'h004;
  localparam logic [11:0] SERVO_ADDRESS = 12'h005;
  localparam logic [31:0] ID_VALUE = 32'h52414531;

  logic        core_in_reset;
  logic        core_ack_seen;
  logic        request;
  logic        accept;
  logic        complete;
  logic        release_request;
  logic        cancel_request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        request_seen;
  logic        core_ack;
  logic        core_idle;
  logic        core_first;
  logic [3:0]  phase;
  logic        register_write;
  logic [31:0] core_read_data;

  // buf_clk side
  // The core reset is synchronized inverted, so that the port is ready in the first cycle after its
  // own reset.
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (buf_clk),
    .rst_n (buf_rst_n),
    .d     (~core_rst_n_pin),
    .q     (core_in_reset)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (buf_clk),
    .rst_n (buf_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  assign accept = reg_req & ~request & ~reg_ack & ~core_in_reset & ~core_ack_seen;
  assign complete = request & ~reg_ack & core_ack_seen;
  assign release_request = reg_ack & ~reg_req;

  // An acknowledged request is withdrawn once the core reset is seen, so that core_clk does not
  // make its access again after the reset while reg_req is still high.
  assign cancel_request = reg_ack & core_in_reset;

  always_ff @(posedge buf_clk or negedge buf_rst_n) begin
    if (!buf_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (release_request | cancel_request) begin
        request <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (release_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge buf_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
    if (complete) begin
      reg_rdata <= core_read_data;
    end
  end

  // core_clk side
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // access phases a - 1 to a + 2, one-hot
  assign core_idle = (phase == 4'd0) & ~core_ack;
  assign core_first = core_idle & request_seen;

  // The acknowledge also needs the request still high. A buf_clk reset can drop the request in
  // mid-access, and the access is then completed unacknowledged, so the next request never takes its data.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 4'd0;
      core_ack <= 1'b0;
    end else begin
      phase <= {phase[2:0], core_first};
      if (phase[3] & request_seen) begin
        core_ack <= 1'b1;
      end else if (~request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_first) begin
      bus_write <= held_write;
      bus_address <= held_address;
      bus_write_data <= held_data;
    end
  end

  assign bus_busy = phase != 4'd0;
  assign bus_access = phase[1];

  // own registers
  // kp and ki are kept once for each engine, so that each copy can sit near that engine's loop step.
  assign register_write = bus_access & bus_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_enable <= 4'hf;
      kp <= {4{3'd2}};
      ki <= {4{3'd3}};
      threshold <= 8'd64;
      hysteresis <= 12'd256;
    end else if (register_write) begin
      if (bus_address == CONTROL_ADDRESS) begin
        lane_enable <= bus_write_data[3:0];
      end
      if (bus_address == LOOP_ADDRESS) begin
        kp <= {4{bus_write_data[2:0]}};
        ki <= {4{bus_write_data[6:4]}};
      end
      if (bus_address == SERVO_ADDRESS) begin
        threshold <= bus_write_data[7:0];
        hysteresis <= bus_write_data[27:16];
      end
    end
  end

  // read data: own registers in cycle a, the other units in cycle a + 2
  always_ff @(posedge core_clk) begin
    if (bus_access) begin
      case (bus_address)
        ID_ADDRESS: core_read_data <= ID_VALUE;
        CONTROL_ADDRESS: core_read_data <= {28'd0, lane_enable};
        LOOP_ADDRESS: core_read_data <= {25'd0, ki[0], 1'b0, kp[0]};
        SERVO_ADDRESS: core_read_data <= {4'd0, hysteresis, 8'd0, threshold};
        default: core_read_data <= 32'd0;
      endcase
    end else if (phase[3]) begin
      core_read_data <= core_read_data | bus_read_data;
    end
  end

endmodule
