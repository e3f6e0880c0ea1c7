// Shape table macro, port 0 read-write and port 1 read-only on one clock
module clu_shape_ram
  import clu_pkg::*;
(
  input  logic clk,

  input  logic port0_select_n,
  input  logic port0_write_n,
  input  logic [SHAPE_ADDR_W-1:0] port0_address,
  input  logic [SHAPE_DATA_W-1:0] port0_write_data,
  output logic [SHAPE_DATA_W-1:0] port0_read_data,

  input  logic port1_select_n,
  input  logic [SHAPE_ADDR_W-1:0] port1_address,
  output logic [SHAPE_DATA_W-1:0] port1_read_data
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (clk),
    .csb0  (port0_select_n),
    .web0  (port0_write_n),
    .wmask0(1'b1),
    .addr0 (port0_address),
    .din0  (port0_write_data),
    .dout0 (port0_read_data),
    .clk1  (clk),
    .csb1  (port1_select_n),
    .addr1 (port1_address),
    .dout1 (port1_read_data)
  );

endmodule
