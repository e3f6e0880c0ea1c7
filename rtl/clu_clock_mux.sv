// Clock multiplexer on a kit cell, select high passes clk_alt
module clu_clock_mux (
  input  logic clk_main,
  input  logic clk_alt,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0(clk_main),
    .A1(clk_alt),
    .S (select),
    .X (clk_out)
  );

endmodule
