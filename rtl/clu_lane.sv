// Shape and charge check of one lane.
// A record is taken only when the lane has room for it whatever the checks
// decide, and its table word is read in the same cycle. The word and the ratio
// products are registered one cycle later and the keep decision another cycle
// later, and kept records wait in a short queue for the arbiter.
module clu_lane
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic record_valid,
  input  cluster_record_t record,
  output logic record_ready,

  input  logic shape_enable,
  input  logic [RATIO_W-1:0] ratio_lo,
  input  logic [RATIO_W-1:0] ratio_hi,

  input  logic table_busy,
  output logic table_select_n,
  output logic [SHAPE_ADDR_W-1:0] table_address,
  input  logic [SHAPE_DATA_W-1:0] table_data,

  output logic out_valid,
  output cluster_record_t out_record,
  input  logic out_grant,

  output logic record_taken,
  output logic overflow_taken,
  output logic record_rejected
);

  // Room for the records of both check stages and the queue, so that record_ready needs no grant.
  localparam int LANE_DEPTH = 4;
  localparam int PRODUCT_W = RATIO_W + SUM_W;

  logic accept;

  logic check_valid;
  logic check_shape;
  cluster_record_t check_record;
  logic [PRODUCT_W-1:0] low_sum_part;
  logic [PRODUCT_W-1:0] low_carry_part;
  logic [PRODUCT_W-1:0] high_sum_part;
  logic [PRODUCT_W-1:0] high_carry_part;
  logic [PRODUCT_W-1:0] low_sum_next;
  logic [PRODUCT_W-1:0] low_carry_next;
  logic [PRODUCT_W-1:0] high_sum_next;
  logic [PRODUCT_W-1:0] high_carry_next;

  logic decide_valid;
  logic decide_shape;
  cluster_record_t decide_record;
  logic [SHAPE_DATA_W-1:0] decide_word;
  logic [PRODUCT_W-1:0] low_product;
  logic [PRODUCT_W-1:0] high_product;
  logic [TOT_W:0] end_charge;

  logic [PRODUCT_W-1:0] scaled_charge;
  logic allowed;
  logic keep;
  cluster_record_t kept_record;

  logic [LANE_DEPTH-1:0] queue_valid;
  cluster_record_t queue_record [LANE_DEPTH];
  logic [LANE_DEPTH:0] shifted_valid;
  logic [LANE_DEPTH-1:0] insert_at;
  logic push;
  logic [1:0] stages_busy;
  logic [2:0] lane_count;

  // Intake and table read
  assign stages_busy = 2'(check_valid) + 2'(decide_valid);

  always_comb begin
    lane_count = 3'(stages_busy);
    for (int i = 0; i < LANE_DEPTH; i++) begin
      lane_count = lane_count + 3'(queue_valid[i]);
    end
  end

  assign record_ready = ~table_busy & (lane_count < 3'(LANE_DEPTH));
  assign accept = record_valid & record_ready;

  assign table_select_n = ~(accept & shape_enable);
  assign table_address[SHAPE_ADDR_W-1:5] = record.first_row[ROW_W-1:5];
  assign table_address[4:0] = (record.length_m1 >= ROW_W'(31)) ? 5'd31 : record.length_m1[4:0];

  assign record_taken = accept;
  assign overflow_taken = accept & record.overflow;

  // Ratio products in carry-save form
  // The multipliers stop before the carry chain, which runs in the next cycle, because a whole 10 by 12
  // multiplier after the boundary merge register does not fit one cycle at the slow corner.
  clu_lane_multiplier u_low_multiplier (
    .ratio     (ratio_lo),
    .sum       (record.sum),
    .sum_part  (low_sum_next),
    .carry_part(low_carry_next)
  );

  clu_lane_multiplier u_high_multiplier (
    .ratio     (ratio_hi),
    .sum       (record.sum),
    .sum_part  (high_sum_next),
    .carry_part(high_carry_next)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      check_record <= record;
      check_shape <= shape_enable;
      low_sum_part <= low_sum_next;
      low_carry_part <= low_carry_next;
      high_sum_part <= high_sum_next;
      high_carry_part <= high_carry_next;
    end
  end

  // Table word and ratio products
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= check_valid;
    end
  end

  // The macro drives its read data only after the falling edge, so the word is taken at the next rising edge.
  always_ff @(posedge clk_core) begin
    if (check_valid) begin
      decide_record <= check_record;
      decide_shape <= check_shape;
      decide_word <= table_data;
      low_product <= low_sum_part + low_carry_part;
      high_product <= high_sum_part + high_carry_part;
      end_charge <= check_record.q_first + check_record.q_last;
    end
  end

  // Keep decision
  assign scaled_charge = PRODUCT_W'({end_charge, 8'd0});
  assign allowed = decide_shape ? decide_word[7] : 1'b1;
  assign keep = (low_product <= scaled_charge) & (scaled_charge <= high_product) & allowed;
  assign record_rejected = decide_valid & ~keep;

  always_comb begin
    kept_record = decide_record;
    kept_record.angle = decide_shape ? decide_word[ANGLE_W-1:0] : '0;
  end

  // Queue towards the arbiter, head at entry 0
  assign shifted_valid = out_grant ? {2'b00, queue_valid[LANE_DEPTH-1:1]} : {1'b0, queue_valid};

  assign push = decide_valid & keep;
  assign insert_at[0] = ~shifted_valid[0];

  for (genvar i = 1; i < LANE_DEPTH; i++) begin : g_insert
    assign insert_at[i] = ~shifted_valid[i] & shifted_valid[i-1];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid[LANE_DEPTH-1:0] | ({LANE_DEPTH{push}} & insert_at);
    end
  end

  for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_queue
    cluster_record_t following;

    if (i < LANE_DEPTH - 1) begin : g_next
      assign following = queue_record[i+1];
    end else begin : g_last
      assign following = queue_record[i];
    end

    always_ff @(posedge clk_core) begin
      if (push & insert_at[i]) begin
        queue_record[i] <= kept_record;
      end else if (out_grant) begin
        queue_record[i] <= following;
      end
    end
  end

  assign out_valid = queue_valid[0];
  assign out_record = queue_record[0];

endmodule
