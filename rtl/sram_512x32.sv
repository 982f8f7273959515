module sram_512x32 (
  input  logic        port0_clk,
  input  logic        port1_clk,
  input  logic        test_mode,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable | test_mode),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clk),
    .csb1   (~port1_enable | test_mode),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
