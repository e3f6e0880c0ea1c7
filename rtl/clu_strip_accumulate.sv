// Accumulate: applies the merge map of a row one cycle after the merge stage.
// A survivor takes the sums, bounding columns and oldest first pixel of its
// class plus the groups it owns, and a new entry starts from its group. A
// closing entry keeps its record in place until it is sent. If the entry is
// taken again first, the record moves to the entry's shadow register, and the
// merge stage holds a row that would need a third copy.
module clu_strip_accumulate
  import clu_pkg::*;
#(
  parameter int SLOT_W = $clog2(MAX_RUNS),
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
  input  logic [MAX_RUNS-1:0] acc_owned,
  input  logic [MAX_RUNS-1:0][ENTRY_W-1:0] acc_owner,
  input  logic [MAX_RUNS-1:0] acc_overflow,

  input  logic [OPEN_DEPTH-1:0] send_entry,
  input  logic [MAX_RUNS-1:0] send_overflow,

  output strip_record_t [OPEN_DEPTH-1:0] live_record,
  output strip_record_t [OPEN_DEPTH-1:0] shadow_record,
  output logic [OPEN_DEPTH-1:0] shadow_pending,
  output strip_record_t [MAX_RUNS-1:0] overflow_record,
  output logic [OPEN_DEPTH-1:0] shadow_busy,
  output logic [OPEN_DEPTH-1:0] live_busy,
  output logic [MAX_RUNS-1:0] overflow_busy
);

  localparam int D = OPEN_DEPTH;
  localparam int G = MAX_RUNS;
  localparam int WIDE_W = SUM_W + 5;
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
  logic [D-1:0][LCOL_W-1:0] min_col;
  logic [D-1:0][LCOL_W-1:0] max_col;

  // Groups owned by each entry
  logic [D-1:0][GSUM_W-1:0] own_sum;
  logic [D-1:0][LCOL_W-1:0] own_first_col;
  logic [D-1:0][TOT_W-1:0] own_first_tot;
  logic [D-1:0][LCOL_W-1:0] own_last_col;
  logic [D-1:0][TOT_W-1:0] own_last_tot;

  always_comb begin
    logic [G-1:0] own;
    logic [G-1:0][GSUM_W-1:0] term;

    for (int e = 0; e < D; e++) begin
      for (int k = 0; k < G; k++) begin
        own[k] = acc_owned[k] && acc_owner[k] == ENTRY_W'(e);
        term[k] = own[k] ? group_sum[k] : '0;
      end
      for (int step = 1; step < G; step *= 2) begin
        for (int k = 0; k + step < G; k += 2 * step) begin
          term[k] = term[k] + term[k+step];
        end
      end
      own_sum[e] = term[0];

      own_first_col[e] = '0;
      own_first_tot[e] = '0;
      for (int k = G - 1; k >= 0; k--) begin
        if (own[k]) begin
          own_first_col[e] = group_first_col[k];
          own_first_tot[e] = group_first_tot[k];
        end
      end
      own_last_col[e] = '0;
      own_last_tot[e] = '0;
      for (int k = 0; k < G; k++) begin
        if (own[k]) begin
          own_last_col[e] = group_last_col[k];
          own_last_tot[e] = group_last_tot[k];
        end
      end
    end
  end

  // Oldest member of each class by (first row, first column)
  logic [D-1:0][D-1:0] older;
  logic [D-1:0] oldest;

  always_comb begin
    for (int g = 0; g < D; g++) begin
      older[g][g] = 1'b0;
      for (int f = g + 1; f < D; f++) begin
        older[g][f] = {first_row[g], first_col[g]} < {first_row[f], first_col[f]};
        older[f][g] = !older[g][f];
      end
    end
    for (int f = 0; f < D; f++) begin
      oldest[f] = 1'b1;
      for (int g = 0; g < D; g++) begin
        if (acc_class[f][g] && older[g][f]) begin
          oldest[f] = 1'b0;
        end
      end
    end
  end

  // Next entry state
  logic [D-1:0][SUM_W-1:0] sum_next;
  logic [D-1:0][ROW_W-1:0] first_row_next;
  logic [D-1:0][LCOL_W-1:0] first_col_next;
  logic [D-1:0][TOT_W-1:0] first_tot_next;
  logic [D-1:0][LCOL_W-1:0] min_next;
  logic [D-1:0][LCOL_W-1:0] max_next;

  always_comb begin
    logic [D-1:0][WIDE_W-1:0] term;
    logic [D-1:0][LCOL_W-1:0] low;
    logic [D-1:0][LCOL_W-1:0] high;
    logic [WIDE_W-1:0] total;

    for (int e = 0; e < D; e++) begin
      for (int f = 0; f < D; f++) begin
        term[f] = f >= e && acc_class[e][f] ? WIDE_W'(sum[f]) : '0;
        low[f] = f >= e && acc_class[e][f] ? min_col[f] : '1;
        high[f] = f >= e && acc_class[e][f] ? max_col[f] : '0;
      end
      for (int step = 1; step < D; step *= 2) begin
        for (int f = 0; f + step < D; f += 2 * step) begin
          term[f] = term[f] + term[f+step];
          low[f] = low[f+step] < low[f] ? low[f+step] : low[f];
          high[f] = high[f+step] > high[f] ? high[f+step] : high[f];
        end
      end

      total = term[0] + WIDE_W'(own_sum[e]);
      first_row_next[e] = '0;
      first_col_next[e] = '0;
      first_tot_next[e] = '0;
      for (int f = e; f < D; f++) begin
        if (acc_class[e][f] && oldest[f]) begin
          first_row_next[e] |= first_row[f];
          first_col_next[e] |= first_col[f];
          first_tot_next[e] |= first_tot[f];
        end
      end

      if (acc_alloc[e]) begin
        sum_next[e] = SUM_W'(own_sum[e]);
        first_row_next[e] = acc_row;
        first_col_next[e] = own_first_col[e];
        first_tot_next[e] = own_first_tot[e];
        min_next[e] = own_first_col[e];
        max_next[e] = own_last_col[e];
      end else begin
        sum_next[e] = total > WIDE_W'({SUM_W{1'b1}}) ? '1 : SUM_W'(total);
        min_next[e] = own_first_col[e] < low[0] ? own_first_col[e] : low[0];
        max_next[e] = own_last_col[e] > high[0] ? own_last_col[e] : high[0];
      end
    end
  end

  // Pending records
  logic [D-1:0] live_pending;
  logic [D-1:0] shadow_load;
  logic [D-1:0] live_load;
  logic [D-1:0] shadow_pending_next;
  logic [D-1:0] live_pending_next;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      logic shadow_kept;
      logic live_kept;

      shadow_kept = shadow_pending[e] && !send_entry[e];
      live_kept = (live_pending[e] && !(send_entry[e] && !shadow_pending[e]))
                  || (acc_valid && acc_close[e]);
      shadow_load[e] = acc_valid && acc_alloc[e] && live_kept;
      live_load[e] = acc_valid && (acc_survivor[e] || acc_alloc[e]);
      shadow_pending_next[e] = shadow_kept || shadow_load[e];
      live_pending_next[e] = live_kept && !(acc_valid && acc_alloc[e]);

      shadow_busy[e] = shadow_pending[e]
                       || (acc_valid && acc_alloc[e] && (live_pending[e] || acc_close[e]));
      live_busy[e] = (live_pending[e] || (acc_valid && acc_close[e])) && !(acc_valid && acc_alloc[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_pending <= '0;
      shadow_pending <= '0;
    end else begin
      live_pending <= live_pending_next;
      shadow_pending <= shadow_pending_next;
    end
  end

  // Entry and shadow registers
  for (genvar e = 0; e < D; e++) begin : g_entry
    logic live_clk;
    logic shadow_clk;

    clu_clock_gate u_live_gate (
      .clk      (clk),
      .enable   (live_load[e]),
      .scan_en  (scan_en),
      .gated_clk(live_clk)
    );

    clu_clock_gate u_shadow_gate (
      .clk      (clk),
      .enable   (shadow_load[e]),
      .scan_en  (scan_en),
      .gated_clk(shadow_clk)
    );

    strip_record_t live;
    strip_record_t shadow;

    always_ff @(posedge live_clk) begin
      live.sum <= sum_next[e];
      live.first_row <= first_row_next[e];
      live.first_row_col <= first_col_next[e];
      live.q_first <= first_tot_next[e];
      live.last_row_col <= own_last_col[e];
      live.q_last <= own_last_tot[e];
      live.min_col <= min_next[e];
      live.max_col <= max_next[e];
      live.last_row <= '0;
      live.overflow <= 1'b0;
    end

    assign sum[e] = live.sum;
    assign first_row[e] = live.first_row;
    assign first_col[e] = live.first_row_col;
    assign first_tot[e] = live.q_first;
    assign min_col[e] = live.min_col;
    assign max_col[e] = live.max_col;

    always_comb begin
      live_record[e] = live;
      live_record[e].last_row = '0;
      live_record[e].overflow = 1'b0;
    end

    always_ff @(posedge shadow_clk) begin
      shadow <= live_record[e];
    end

    assign shadow_record[e] = shadow;

    copy_free: assert property (@(posedge clk) disable iff (!rst_n)
      !shadow_load[e] || !(shadow_pending[e] && !send_entry[e]));
  end

  // One-row overflow records
  if (SPARE) begin : g_overflow
    logic [G-1:0] overflow_pending;

    for (genvar k = 0; k < G; k++) begin : g_slot
      logic slot_load;
      logic slot_clk;

      assign slot_load = acc_valid && acc_overflow[k];

      clu_clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_load),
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

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          overflow_pending[k] <= 1'b0;
        end else begin
          overflow_pending[k] <= (overflow_pending[k] && !send_overflow[k]) || slot_load;
        end
      end

      assign overflow_busy[k] = overflow_pending[k] || slot_load;

      slot_free: assert property (@(posedge clk) disable iff (!rst_n)
        !slot_load || !(overflow_pending[k] && !send_overflow[k]));
    end
  end else begin : g_no_overflow
    assign overflow_record = '0;
    assign overflow_busy = '0;
  end

endmodule
