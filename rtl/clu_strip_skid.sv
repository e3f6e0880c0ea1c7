// Slice skid of a strip: the slice register and two spare rows.
// slice_hold is registered and the top answers it one cycle late, so when we
// raise it two more rows can still arrive. We raise it once the rows held plus
// the row that may arrive next cycle would fill all three slots, which keeps a
// full-rate stream flowing and loses nothing when the merge stage holds.
module clu_strip_skid
  import clu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [ROW_W-1:0] in_row,
  input  logic [STRIP_COLS-1:0] in_hit,
  input  logic [STRIP_COLS*TOT_W-1:0] in_tot,
  output logic hold,

  output logic out_valid,
  output logic [ROW_W-1:0] out_row,
  output logic [STRIP_COLS-1:0] out_hit,
  output logic [STRIP_COLS*TOT_W-1:0] out_tot,
  input  logic out_ready
);

  localparam int SLOTS = 3;
  localparam int ROW_BITS = ROW_W + STRIP_COLS + STRIP_COLS * TOT_W;

  logic [ROW_BITS-1:0] slot_data [SLOTS];
  logic [ROW_BITS-1:0] slot_next [SLOTS];
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_clk;
  logic [1:0] count;
  logic [1:0] count_kept;
  logic [1:0] count_next;
  logic pop;

  assign out_valid = count != 2'd0;
  assign pop = out_valid && out_ready;
  assign count_kept = count - 2'(pop);
  assign count_next = count_kept + 2'(in_valid);
  assign {out_row, out_hit, out_tot} = slot_data[0];

  // Rows shift toward slot 0 on a pop
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (pop && i + 1 < int'(count)) begin
        slot_next[i] = slot_data[i+1];
        slot_load[i] = 1'b1;
      end else begin
        slot_next[i] = {in_row, in_hit, in_tot};
        slot_load[i] = in_valid && i == int'(count_kept);
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    clu_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_load[i]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [ROW_BITS-1:0] data;

    always_ff @(posedge slot_clk[i]) begin
      data <= slot_next[i];
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      hold <= 1'b1;
    end else begin
      count <= count_next;
      hold <= 3'(count_next) + 3'(!hold) >= 3'(SLOTS);
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || count_kept < 2'(SLOTS));

endmodule
