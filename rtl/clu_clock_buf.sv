// Clock buffer on a kit cell, a fixed point for clock definitions
module clu_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
