// Run finder: decides adjacency, ORs the previous row into the window and cuts
// the window into groups. A group is named by its slot, half the column where
// its run starts, so slots are ordered west to east without a compaction
// step. For each group we also prepare the current-row sum and end pixels,
// which keeps all hit-only work out of the merge loop.
module clu_strip_run_finder
  import clu_pkg::*;
#(
  parameter int SLOT_W = $clog2(MAX_RUNS),
  parameter int GSUM_W = $clog2(STRIP_COLS * ((1 << TOT_W) - 1) + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [ROW_W-1:0] in_row,
  input  logic [STRIP_COLS-1:0] in_hit,
  input  logic [STRIP_COLS*TOT_W-1:0] in_tot,
  output logic in_ready,

  output logic out_valid,
  output logic [ROW_W-1:0] out_row,
  output logic out_adjacent,
  output logic [STRIP_COLS-1:0] out_hit,
  output logic [STRIP_COLS-1:0] out_window,
  output logic [STRIP_COLS-1:0][SLOT_W-1:0] out_slot,
  output logic [MAX_RUNS-1:0] out_active,
  output logic [MAX_RUNS-1:0][GSUM_W-1:0] out_sum,
  output logic [MAX_RUNS-1:0][LCOL_W-1:0] out_first_col,
  output logic [MAX_RUNS-1:0][TOT_W-1:0] out_first_tot,
  output logic [MAX_RUNS-1:0][LCOL_W-1:0] out_last_col,
  output logic [MAX_RUNS-1:0][TOT_W-1:0] out_last_tot,
  input  logic out_ready
);

  localparam int C = STRIP_COLS;
  localparam int G = MAX_RUNS;

  logic load;
  logic have_prev;
  logic [ROW_W-1:0] prev_row;
  logic [C-1:0] prev_hit;

  logic adjacent;
  logic [C-1:0] window;
  logic [C-1:0] run_start;
  logic [C-1:0][SLOT_W-1:0] slot;
  logic [G-1:0] active;
  logic [G-1:0][GSUM_W-1:0] group_sum;
  logic [G-1:0][LCOL_W-1:0] first_col;
  logic [G-1:0][TOT_W-1:0] first_tot;
  logic [G-1:0][LCOL_W-1:0] last_col;
  logic [G-1:0][TOT_W-1:0] last_tot;

  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  // Window and run starts
  assign adjacent = have_prev && ({1'b0, in_row} == {1'b0, prev_row} + 1'b1);
  assign window = in_hit | (adjacent ? prev_hit : '0);

  always_comb begin
    for (int c = 0; c < C; c++) begin
      run_start[c] = window[c] && (c == 0 || !window[(c+C-1)%C]);
    end
  end

  // Slot of each window column
  always_comb begin
    for (int c = 0; c < C; c++) begin
      slot[c] = '0;
      for (int s = 0; s <= c; s++) begin
        if (run_start[s]) begin
          slot[c] = SLOT_W'(s / 2);
        end
      end
    end
  end

  // Current-row hit data of each run, gathered from its start column by a
  // segmented scan toward the east. A span stops growing once it holds the
  // last column of its run.
  logic [C-1:0][GSUM_W-1:0] span_sum;
  logic [C-1:0] span_first_valid;
  logic [C-1:0][LCOL_W-1:0] span_first_col;
  logic [C-1:0][TOT_W-1:0] span_first_tot;
  logic [C-1:0] span_last_valid;
  logic [C-1:0][LCOL_W-1:0] span_last_col;
  logic [C-1:0][TOT_W-1:0] span_last_tot;
  logic [C-1:0] span_closed;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      span_sum[c] = in_hit[c] ? GSUM_W'(in_tot[TOT_W*c +: TOT_W]) : '0;
      span_first_valid[c] = in_hit[c];
      span_first_col[c] = LCOL_W'(c);
      span_first_tot[c] = in_tot[TOT_W*c +: TOT_W];
      span_last_valid[c] = in_hit[c];
      span_last_col[c] = LCOL_W'(c);
      span_last_tot[c] = in_tot[TOT_W*c +: TOT_W];
      span_closed[c] = c == C - 1 || !window[(c+1)%C];
    end

    for (int step = 1; step < C; step *= 2) begin
      for (int c = 0; c + step < C; c++) begin
        if (!span_closed[c]) begin
          span_sum[c] = span_sum[c] + span_sum[c+step];
          if (!span_first_valid[c]) begin
            span_first_valid[c] = span_first_valid[c+step];
            span_first_col[c] = span_first_col[c+step];
            span_first_tot[c] = span_first_tot[c+step];
          end
          if (span_last_valid[c+step]) begin
            span_last_valid[c] = 1'b1;
            span_last_col[c] = span_last_col[c+step];
            span_last_tot[c] = span_last_tot[c+step];
          end
          span_closed[c] = span_closed[c+step];
        end
      end
    end
  end

  // Group slots read the scan at their start column
  always_comb begin
    for (int k = 0; k < G; k++) begin
      int c;
      c = run_start[2*k] ? 2 * k : 2 * k + 1;
      active[k] = run_start[c] && span_first_valid[c];
      group_sum[k] = span_sum[c];
      first_col[k] = span_first_col[c];
      first_tot[k] = span_first_tot[c];
      last_col[k] = span_last_col[c];
      last_tot[k] = span_last_tot[c];
    end
  end

  // Output register
  logic out_clk;

  clu_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_row <= in_row;
    out_adjacent <= adjacent;
    out_hit <= in_hit;
    out_window <= window;
    out_slot <= slot;
    out_active <= active;
    out_sum <= group_sum;
    out_first_col <= first_col;
    out_first_tot <= first_tot;
    out_last_col <= last_col;
    out_last_tot <= last_tot;
    prev_row <= in_row;
    prev_hit <= in_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      have_prev <= 1'b0;
    end else begin
      if (in_ready) begin
        out_valid <= in_valid;
      end
      if (load) begin
        have_prev <= 1'b1;
      end
    end
  end

endmodule
