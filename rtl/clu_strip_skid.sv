// Slice skid of a strip: three row slots used as a ring.
// slice_hold is registered and the top answers it one cycle late, so when we
// raise it two more rows can still arrive. We raise it once the rows held plus
// the row that may arrive next cycle would fill all three slots, which keeps a
// full-rate stream flowing and loses nothing when the merge stage holds.
// Rows never move between slots, so a late hold from the merge stage only
// steers the read pointer and the count, not the row data.
module clu_strip_skid
  import clu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold_rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [ROW_W-1:0] in_row,
  input  logic [STRIP_COLS-1:0] in_hit,
  input  logic [STRIP_COLS*TOT_W-1:0] in_tot,
  output logic hold,

  output logic out_valid,
  output logic out_adjacent,
  output logic [ROW_W-1:0] out_row,
  output logic [STRIP_COLS-1:0] out_hit,
  output logic [STRIP_COLS*TOT_W-1:0] out_tot,
  input  logic out_ready
);

  localparam int SLOTS = 3;
  localparam int ROW_BITS = 1 + ROW_W + STRIP_COLS + STRIP_COLS * TOT_W;

  logic [SLOTS-1:0][ROW_BITS-1:0] slot_data;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] read_slot;
  logic [SLOTS-1:0] write_slot;
  logic [1:0] count;
  logic [1:0] count_kept;
  logic [1:0] count_next;
  logic [1:0] count_popped;
  logic [1:0] count_stayed;
  logic hold_popped;
  logic hold_stayed;
  logic hold_next;
  logic pop;
  logic have_last;
  logic [ROW_W-1:0] last_row;
  logic in_adjacent;

  // Rows leave in the order they arrive, so a row's adjacency to the row
  // before it is decided here, off the run finder's path. Row 0 after row
  // 1023 is not adjacent.
  assign in_adjacent = have_last && ({1'b0, in_row} == {1'b0, last_row} + 1'b1);

  assign out_valid = count != 2'd0;
  assign pop = out_valid && out_ready;
  assign count_kept = count - 2'(pop);
  assign slot_load = in_valid ? write_slot : '0;

  // Both outcomes of a pop are prepared, because out_ready arrives late from
  // the merge stage hold
  assign count_popped = count - 2'd1 + 2'(in_valid);
  assign count_stayed = count + 2'(in_valid);
  assign hold_popped = 3'(count_popped) + 3'(!hold) >= 3'(SLOTS);
  assign hold_stayed = 3'(count_stayed) + 3'(!hold) >= 3'(SLOTS);
  assign count_next = pop ? count_popped : count_stayed;
  assign hold_next = pop ? hold_popped : hold_stayed;

  // Slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clu_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_load[i]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[i] <= {in_adjacent, in_row, in_hit, in_tot};
    end
  end

  // Head row
  always_comb begin
    {out_adjacent, out_row, out_hit, out_tot} = '0;
    for (int i = 0; i < SLOTS; i++) begin
      {out_adjacent, out_row, out_hit, out_tot} |= read_slot[i] ? slot_data[i] : '0;
    end
  end

  // hold has a reset of its own, see clu_strip
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= hold_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      have_last <= 1'b0;
      last_row <= '0;
      read_slot <= SLOTS'(1);
      write_slot <= SLOTS'(1);
    end else begin
      count <= count_next;
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (in_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
        have_last <= 1'b1;
        last_row <= in_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      no_overrun: assert (count_kept < 2'(SLOTS));
    end
  end

endmodule
