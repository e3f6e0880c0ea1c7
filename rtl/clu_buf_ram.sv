// Record buffer macro, writes on port 0 and reads on port 1 in its own clock
module clu_buf_ram
  import clu_pkg::*;
(
  input  logic clk_write,
  input  logic write_select_n,
  input  logic [BUF_ADDR_W-1:0] write_address,
  input  logic [31:0] write_data,

  input  logic clk_read,
  input  logic read_select_n,
  input  logic [BUF_ADDR_W-1:0] read_address,
  output logic [31:0] read_data
);

  logic [31:0] port0_read_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk_write),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'b1111),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (port0_read_data),
    .clk1  (clk_read),
    .csb1  (read_select_n),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
