// Row of full adders reducing three operands to a sum and a carry vector
module clu_carry_save #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum_out,
  output logic [WIDTH-1:0] carry_out
);

  assign sum_out = a ^ b ^ c;
  assign carry_out = ((a & b) | (a & c) | (b & c)) << 1;

endmodule
