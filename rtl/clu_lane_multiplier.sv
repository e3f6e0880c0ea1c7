// Ratio times sum as a carry-save pair, to be added in the following cycle
module clu_lane_multiplier
  import clu_pkg::*;
(
  input  logic [RATIO_W-1:0] ratio,
  input  logic [SUM_W-1:0] sum,
  output logic [RATIO_W+SUM_W-1:0] sum_part,
  output logic [RATIO_W+SUM_W-1:0] carry_part
);

  localparam int PRODUCT_W = RATIO_W + SUM_W;

  logic [PRODUCT_W-1:0] row [RATIO_W];
  logic [PRODUCT_W-1:0] level_sum [8];
  logic [PRODUCT_W-1:0] level_carry [8];

  // Partial products
  for (genvar i = 0; i < RATIO_W; i++) begin : g_row
    assign row[i] = ratio[i] ? (PRODUCT_W'(sum) << i) : '0;
  end

  // Full adder rows, ten partial products down to two
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level0 (.a(row[0]), .b(row[1]), .c(row[2]), .sum_out(level_sum[0]), .carry_out(level_carry[0]));
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level1 (.a(row[3]), .b(row[4]), .c(row[5]), .sum_out(level_sum[1]), .carry_out(level_carry[1]));
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level2 (.a(row[6]), .b(row[7]), .c(row[8]), .sum_out(level_sum[2]), .carry_out(level_carry[2]));
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level3 (
    .a        (level_sum[0]),
    .b        (level_carry[0]),
    .c        (level_sum[1]),
    .sum_out  (level_sum[3]),
    .carry_out(level_carry[3])
  );
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level4 (
    .a        (level_carry[1]),
    .b        (level_sum[2]),
    .c        (level_carry[2]),
    .sum_out  (level_sum[4]),
    .carry_out(level_carry[4])
  );
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level5 (
    .a        (level_sum[3]),
    .b        (level_carry[3]),
    .c        (level_sum[4]),
    .sum_out  (level_sum[5]),
    .carry_out(level_carry[5])
  );
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level6 (
    .a        (level_sum[5]),
    .b        (level_carry[5]),
    .c        (level_carry[4]),
    .sum_out  (level_sum[6]),
    .carry_out(level_carry[6])
  );
  clu_carry_save #(.WIDTH(PRODUCT_W)) u_level7 (
    .a        (level_sum[6]),
    .b        (level_carry[6]),
    .c        (row[9]),
    .sum_out  (level_sum[7]),
    .carry_out(level_carry[7])
  );

  assign sum_part = level_sum[7];
  assign carry_part = level_carry[7];

endmodule
