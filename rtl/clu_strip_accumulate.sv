// Accumulate: applies the merge map of a row one cycle after the merge stage.
// A survivor takes the sums, column occupancy and oldest first pixel of its
// class plus the groups it owns, and a new entry starts from its group. A
// closing entry's record is copied into the close queue's ring in this same
// cycle, and the entry can be taken again at the end of it.
module clu_strip_accumulate
  import clu_pkg::*;
#(
  parameter int GSUM_W = $clog2(STRIP_COLS * ((1 << TOT_W) - 1) + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic apply,
  input  logic [MAX_RUNS-1:0][GSUM_W-1:0] find_sum,
  input  logic [MAX_RUNS-1:0][LCOL_W-1:0] find_first_col,
  input  logic [MAX_RUNS-1:0][TOT_W-1:0] find_first_tot,
  input  logic [MAX_RUNS-1:0][LCOL_W-1:0] find_last_col,
  input  logic [MAX_RUNS-1:0][TOT_W-1:0] find_last_tot,

  input  logic acc_valid,
  input  logic [ROW_W-1:0] acc_row,
  input  logic [OPEN_DEPTH-1:0] acc_survivor,
  input  logic [OPEN_DEPTH-1:0] acc_close,
  input  logic [OPEN_DEPTH-1:0] acc_alloc,
  input  logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_class,
  input  logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_pick,
  input  logic [OPEN_DEPTH-1:0][MAX_RUNS-1:0] acc_own,
  input  logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] acc_mask,
  input  logic [MAX_RUNS-1:0] acc_overflow,

  input  logic [MAX_RUNS-1:0] send_overflow,

  output strip_record_t [OPEN_DEPTH-1:0] live_record,
  output logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] live_occupancy,
  output strip_record_t [MAX_RUNS-1:0] overflow_record,
  output logic [MAX_RUNS-1:0] overflow_waiting
);

  localparam int D = OPEN_DEPTH;
  localparam int G = MAX_RUNS;
  localparam int C = STRIP_COLS;
  localparam int KEY_W = ROW_W + LCOL_W;
  localparam bit SPARE = D < 16;

  // Group data of the row, one stage behind the run finder
  logic [G-1:0][GSUM_W-1:0] group_sum;
  logic [G-1:0][LCOL_W-1:0] group_first_col;
  logic [G-1:0][TOT_W-1:0] group_first_tot;
  logic [G-1:0][LCOL_W-1:0] group_last_col;
  logic [G-1:0][TOT_W-1:0] group_last_tot;
  logic group_clk;

  clu_clock_gate u_group_gate (
    .clk      (clk),
    .enable   (apply),
    .scan_en  (scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum <= find_sum;
    group_first_col <= find_first_col;
    group_first_tot <= find_first_tot;
    group_last_col <= find_last_col;
    group_last_tot <= find_last_tot;
  end

  // Entry state
  logic [D-1:0][SUM_W-1:0] sum;
  logic [D-1:0][ROW_W-1:0] first_row;
  logic [D-1:0][LCOL_W-1:0] first_col;
  logic [D-1:0][TOT_W-1:0] first_tot;
  logic [D-1:0][C-1:0] occupancy;

  // End pixels of the groups owned by each entry. A new entry owns exactly
  // one group, so its first pixel needs no priority select.
  logic [D-1:0][LCOL_W-1:0] own_first_col;
  logic [D-1:0][TOT_W-1:0] own_first_tot;
  logic [D-1:0][LCOL_W-1:0] own_last_col;
  logic [D-1:0][TOT_W-1:0] own_last_tot;

  for (genvar e = 0; e < D; e++) begin : g_own
    logic [G-1:0] eastmost;
    logic [G-1:0][LCOL_W+TOT_W-1:0] first_term;
    logic [G-1:0][LCOL_W+TOT_W-1:0] last_term;

    for (genvar k = 0; k < G; k++) begin : g_group
      if (k == G - 1) begin : g_east
        assign eastmost[k] = acc_own[e][k];
      end else begin : g_before_east
        assign eastmost[k] = acc_own[e][k] && !(|acc_own[e][G-1:k+1]);
      end

      assign first_term[k] = acc_own[e][k] ? {group_first_col[k], group_first_tot[k]} : '0;
      assign last_term[k] = eastmost[k] ? {group_last_col[k], group_last_tot[k]} : '0;
    end

    always_comb begin
      {own_first_col[e], own_first_tot[e]} = '0;
      {own_last_col[e], own_last_tot[e]} = '0;
      for (int k = 0; k < G; k++) begin
        {own_first_col[e], own_first_tot[e]} |= first_term[k];
        {own_last_col[e], own_last_tot[e]} |= last_term[k];
      end
    end
  end

  // Oldest member of each class by (first row, first column)
  logic [D-1:0][D-1:0] older;
  logic [D-1:0] oldest;

  for (genvar g = 0; g < D; g++) begin : g_older
    for (genvar f = 0; f < D; f++) begin : g_pair
      if (g == f) begin : g_self
        assign older[g][f] = 1'b0;
      end else if (g < f) begin : g_upper
        assign older[g][f] = {first_row[g], first_col[g]} < {first_row[f], first_col[f]};
      end else begin : g_lower
        assign older[g][f] = !older[f][g];
      end
    end
  end

  for (genvar f = 0; f < D; f++) begin : g_oldest
    logic [D-1:0] beaten;

    for (genvar g = 0; g < D; g++) begin : g_pair
      assign beaten[g] = older[g][f];
    end

    assign oldest[f] = !(|(acc_class[f] & beaten));
  end

  // Next entry state. Sums of the class and of the owned groups go through
  // one saturating carry-save tree, with class terms only for a survivor.
  logic [D-1:0][SUM_W-1:0] sum_next;
  logic [D-1:0][ROW_W-1:0] first_row_next;
  logic [D-1:0][LCOL_W-1:0] first_col_next;
  logic [D-1:0][TOT_W-1:0] first_tot_next;
  logic [D-1:0][C-1:0] occupancy_next;

  for (genvar e = 0; e < D; e++) begin : g_next
    localparam int TERMS = D - e + G;

    logic [TERMS-1:0][SUM_W-1:0] term;
    logic [D-1:0] first_pick;
    logic [D-1:0][KEY_W+TOT_W-1:0] first_term;
    logic [D-1:0][C-1:0] occupancy_term;
    logic [KEY_W+TOT_W-1:0] class_first;
    logic [C-1:0] class_occupancy;

    for (genvar f = e; f < D; f++) begin : g_member
      assign term[f-e] = acc_pick[e][f] ? sum[f] : '0;
    end

    for (genvar k = 0; k < G; k++) begin : g_group
      assign term[D-e+k] = acc_own[e][k] ? SUM_W'(group_sum[k]) : '0;
    end

    clu_strip_sum_tree #(
      .N(TERMS),
      .W(SUM_W)
    ) u_sum (
      .terms(term),
      .sum  (sum_next[e])
    );

    for (genvar f = 0; f < D; f++) begin : g_first
      if (f >= e) begin : g_member
        assign first_pick[f] = acc_class[e][f] && oldest[f];
        assign occupancy_term[f] = acc_class[e][f] ? occupancy[f] : '0;
      end else begin : g_below
        assign first_pick[f] = 1'b0;
        assign occupancy_term[f] = '0;
      end
      assign first_term[f] = first_pick[f] ? {first_row[f], first_col[f], first_tot[f]} : '0;
    end

    always_comb begin
      class_first = '0;
      class_occupancy = '0;
      for (int f = 0; f < D; f++) begin
        class_first |= first_term[f];
        class_occupancy |= occupancy_term[f];
      end
    end

    assign {first_row_next[e], first_col_next[e], first_tot_next[e]} =
      acc_alloc[e] ? {acc_row, own_first_col[e], own_first_tot[e]} : class_first;
    assign occupancy_next[e] = acc_mask[e] | (acc_alloc[e] ? '0 : class_occupancy);
  end

  // Entry registers
  logic [D-1:0] live_load;

  assign live_load = acc_valid ? acc_survivor | acc_alloc : '0;

  for (genvar e = 0; e < D; e++) begin : g_entry
    logic live_clk;

    clu_clock_gate u_live_gate (
      .clk      (clk),
      .enable   (live_load[e]),
      .scan_en  (scan_en),
      .gated_clk(live_clk)
    );

    logic [LCOL_W-1:0] last_col;
    logic [TOT_W-1:0] last_tot;

    always_ff @(posedge live_clk) begin
      sum[e] <= sum_next[e];
      first_row[e] <= first_row_next[e];
      first_col[e] <= first_col_next[e];
      first_tot[e] <= first_tot_next[e];
      occupancy[e] <= occupancy_next[e];
      last_col <= own_last_col[e];
      last_tot <= own_last_tot[e];
    end

    always_comb begin
      live_record[e] = '0;
      live_record[e].sum = sum[e];
      live_record[e].first_row = first_row[e];
      live_record[e].first_row_col = first_col[e];
      live_record[e].q_first = first_tot[e];
      live_record[e].last_row_col = last_col;
      live_record[e].q_last = last_tot;
    end

    assign live_occupancy[e] = occupancy[e];
  end

  // One-row overflow records
  if (SPARE) begin : g_overflow
    logic [G-1:0] overflow_pending;
    logic [G-1:0] slot_load;
    logic [G-1:0] slot_waiting;

    assign slot_load = acc_valid ? acc_overflow : '0;

    for (genvar k = 0; k < G; k++) begin : g_slot
      logic slot_clk;

      clu_clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_load[k]),
        .scan_en  (scan_en),
        .gated_clk(slot_clk)
      );

      logic [GSUM_W-1:0] slot_sum;
      logic [LCOL_W-1:0] slot_first_col;
      logic [TOT_W-1:0] slot_first_tot;
      logic [LCOL_W-1:0] slot_last_col;
      logic [TOT_W-1:0] slot_last_tot;

      always_ff @(posedge slot_clk) begin
        slot_sum <= group_sum[k];
        slot_first_col <= group_first_col[k];
        slot_first_tot <= group_first_tot[k];
        slot_last_col <= group_last_col[k];
        slot_last_tot <= group_last_tot[k];
      end

      always_comb begin
        overflow_record[k] = '0;
        overflow_record[k].overflow = 1'b1;
        overflow_record[k].first_row_col = slot_first_col;
        overflow_record[k].q_first = slot_first_tot;
        overflow_record[k].last_row_col = slot_last_col;
        overflow_record[k].q_last = slot_last_tot;
        overflow_record[k].sum = SUM_W'(slot_sum);
        overflow_record[k].min_col = slot_first_col;
        overflow_record[k].max_col = slot_last_col;
      end
    end

    assign slot_waiting = (overflow_pending & ~send_overflow) | slot_load;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_pending <= '0;
      end else begin
        overflow_pending <= slot_waiting;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < G; k++) begin
        if (rst_n && slot_load[k]) begin
          slot_free: assert (!(overflow_pending[k] && !send_overflow[k]));
        end
      end
    end

    assign overflow_waiting = slot_waiting;
  end else begin : g_no_overflow
    assign overflow_record = '0;
    assign overflow_waiting = '0;
  end

endmodule
