// Kit cells that the RTL instantiates, for the project's own simulations.
// signoff builds these from Liberty itself, so design.json does not list this file.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__clkbuf_4 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
