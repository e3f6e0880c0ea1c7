// Simulation model of the record buffer macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic clk0,
  input  logic csb0,
  input  logic web0,
  input  logic [3:0] wmask0,
  input  logic [8:0] addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic clk1,
  input  logic csb1,
  input  logic [8:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic csb0_q;
  logic web0_q;
  logic [3:0] wmask0_q;
  logic [8:0] addr0_q;
  logic [31:0] din0_q;
  logic csb1_q;
  logic [8:0] addr1_q;

  // Inputs registered at the rising edge, reads and writes at the falling edge
  always_ff @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Port 0
  always_ff @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          memory[addr0_q][8*i+:8] <= din0_q[8*i+:8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  // Port 1
  // A read of the word that port 0 writes in the same cycle returns the inverted write data,
  // which stands for the undefined value of the real macro.
  always_ff @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= ~din0_q;
      end else begin
        dout1 <= memory[addr1_q];
      end
    end
  end

endmodule
