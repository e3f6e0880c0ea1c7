// Merge and close: every open entry is matched against the active window
// groups of the row. Entries that share a group are joined through the
// transitive closure of the entry relation, the lowest entry of a class
// survives, entries that nothing continues close, and groups that touch no
// entry take entries in the order free, closing, then merged away. Ranks, free
// and closing allocation and the hold decision use the touch matrix alone, so
// they are ready early in the cycle, and only the survivor masks wait for the
// closure. Ranking the merged-away entries after the closure does not fit in
// the cycle, so a row that needs them is held once while the merged-away
// entries are registered, and is applied in the next cycle from that copy.
module clu_strip_merge
  import clu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic find_valid,
  input  logic [ROW_W-1:0] find_row,
  input  logic find_adjacent,
  input  logic [STRIP_COLS-1:0] find_hit,
  input  logic [MAX_RUNS-1:0][STRIP_COLS-1:0] find_member,
  input  logic [MAX_RUNS-1:0] find_active,
  output logic find_ready,
  output logic apply,

  input  logic [$clog2(CLOSE_DEPTH):0] queue_pending,
  input  logic [OPEN_DEPTH-1:0] shadow_busy,
  input  logic [OPEN_DEPTH-1:0] live_busy,
  input  logic [MAX_RUNS-1:0] overflow_busy,

  output logic acc_valid,
  output logic [ROW_W-1:0] acc_row,
  output logic [ROW_W-1:0] acc_last_row,
  output logic [OPEN_DEPTH-1:0] acc_survivor,
  output logic [OPEN_DEPTH-1:0] acc_close,
  output logic [OPEN_DEPTH-1:0] acc_alloc,
  output logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_class,
  output logic [OPEN_DEPTH-1:0][MAX_RUNS-1:0] acc_own,
  output logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] acc_mask,
  output logic [MAX_RUNS-1:0] acc_overflow,
  output logic [4:0] acc_records,

  output logic link_valid,
  output logic [ROW_W-1:0] link_row,
  output logic link_adjacent,
  output logic link_west_hit,
  output logic [ENTRY_W-1:0] link_west_entry,
  output logic link_west_prev,
  output logic [ENTRY_W-1:0] link_west_prev_entry,
  output logic link_east_hit,
  output logic [ENTRY_W-1:0] link_east_entry,
  output logic link_east_prev,
  output logic [ENTRY_W-1:0] link_east_prev_entry,
  output logic [OPEN_DEPTH-1:0] link_merged,
  output logic [OPEN_DEPTH*ENTRY_W-1:0] link_target,
  output logic [OPEN_DEPTH-1:0] link_alloc,
  output logic [OPEN_DEPTH-1:0] link_closed,
  output logic [4:0] link_overflows
);

  localparam int D = OPEN_DEPTH;
  localparam int G = MAX_RUNS;
  localparam int C = STRIP_COLS;
  localparam int CNT_W = $clog2(CLOSE_DEPTH) + 1;
  localparam int RANK_W = G + 1;

  // Below a depth of 16 a row can run out of entries, so merged-away entries
  // are offered as well and overflow records exist. At 16 neither can happen.
  localparam bit SPARE = D < 16;

  // One-hot sum of two one-hot counts
  function automatic logic [RANK_W-1:0] add_onehot(logic [RANK_W-1:0] a, logic [RANK_W-1:0] b);
    logic [RANK_W-1:0] total;
    total = '0;
    for (int x = 0; x < RANK_W; x++) begin
      total |= a[x] ? b << x : '0;
    end
    return total;
  endfunction

  function automatic logic [4:0] onehot_value(logic [RANK_W-1:0] a);
    logic [4:0] value;
    value = '0;
    for (int x = 0; x < RANK_W; x++) begin
      value |= a[x] ? 5'(x) : 5'd0;
    end
    return value;
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_number(logic [D-1:0] a);
    logic [ENTRY_W-1:0] value;
    value = '0;
    for (int e = 0; e < D; e++) begin
      value |= a[e] ? ENTRY_W'(e) : '0;
    end
    return value;
  endfunction

  // Loop state
  logic [D-1:0][C-1:0] mask;
  logic [D-1:0] valid;
  logic [ROW_W-1:0] applied_row;

  // Current-row hits of each group
  logic [G-1:0][C-1:0] group_hit;

  for (genvar k = 0; k < G; k++) begin : g_group_hit
    assign group_hit[k] = find_member[k] & find_hit;
  end

  // Touch matrix
  logic [D-1:0][G-1:0] touch;
  logic [G-1:0][D-1:0] touch_by;
  logic [D-1:0] cont;
  logic [G-1:0] touched;

  for (genvar e = 0; e < D; e++) begin : g_touch
    for (genvar k = 0; k < G; k++) begin : g_group
      assign touch[e][k] = find_adjacent && |(mask[e] & find_member[k]);
      assign touch_by[k][e] = touch[e][k];
    end
    assign cont[e] = |touch[e];
  end

  for (genvar k = 0; k < G; k++) begin : g_touched
    assign touched[k] = |touch_by[k];
  end

  // Free, closing and new fragments
  logic [D-1:0] free;
  logic [D-1:0] closing;
  logic [G-1:0] new_group;

  assign free = ~valid;
  assign closing = valid & ~cont;
  assign new_group = find_active & ~touched;

  // Ranks and positions, one-hot
  logic [G:0][G:0] rank;
  logic [D:0][D:0] free_below;
  logic [D:0][D:0] close_below;

  clu_strip_prefix_count #(.N(G)) u_rank (
    .bits (new_group),
    .below(rank)
  );

  clu_strip_prefix_count #(.N(D)) u_free_rank (
    .bits (free),
    .below(free_below)
  );

  clu_strip_prefix_count #(.N(D)) u_close_rank (
    .bits (closing),
    .below(close_below)
  );

  logic [RANK_W-1:0] free_count;
  logic [RANK_W-1:0] close_count;
  logic [RANK_W-1:0] offer_count;
  logic [RANK_W-1:0] new_count;

  assign free_count = RANK_W'(free_below[D]);
  assign close_count = RANK_W'(close_below[D]);
  assign offer_count = add_onehot(free_count, close_count);
  assign new_count = RANK_W'(rank[G]);

  // Free and closing entries take new groups by rank
  logic [D-1:0][RANK_W-1:0] position;
  logic [D-1:0][G-1:0] take;
  logic [D-1:0] early_alloc;

  for (genvar e = 0; e < D; e++) begin : g_position
    assign position[e] = free[e] ? RANK_W'(free_below[e])
                       : closing[e] ? add_onehot(free_count, RANK_W'(close_below[e]))
                       : '0;
    for (genvar k = 0; k < G; k++) begin : g_group
      assign take[e][k] = new_group[k] && |(position[e] & rank[k]);
    end
    assign early_alloc[e] = |take[e];
  end

  // Current-row hits of the groups touched by each entry
  logic [D-1:0][C-1:0] touch_hit;

  for (genvar e = 0; e < D; e++) begin : g_entry_hit
    for (genvar c = 0; c < C; c++) begin : g_col
      logic [G-1:0] column;

      for (genvar k = 0; k < G; k++) begin : g_group
        assign column[k] = group_hit[k][c];
      end

      assign touch_hit[e][c] = |(touch[e] & column);
    end
  end

  // New groups beyond the free and closing entries, by their index among the
  // merged-away entries that they will need
  logic [G-1:0][D-1:0] spill;
  logic [D-1:0] spill_any;
  logic [RANK_W-1:0] offer_above;
  logic [G-1:0] beyond_offer;
  logic spill_row;

  for (genvar j = 0; j < RANK_W; j++) begin : g_offer_above
    assign offer_above[j] = |(offer_count >> (j + 1));
  end

  for (genvar k = 0; k < G; k++) begin : g_spill
    for (genvar j = 0; j < D; j++) begin : g_index
      assign spill[k][j] = new_group[k] && |(offer_count & (rank[k] >> j));
    end
    assign beyond_offer[k] = new_group[k] && !(|(rank[k] & offer_above));
  end

  for (genvar j = 0; j < D; j++) begin : g_spill_any
    logic [G-1:0] wants;

    for (genvar k = 0; k < G; k++) begin : g_group
      assign wants[k] = spill[k][j];
    end

    assign spill_any[j] = |wants;
  end

  assign spill_row = SPARE && |beyond_offer;

  // Closure by squaring. A shortest chain between two entries passes distinct
  // groups of at least three columns each, one gap apart, so it has at most 8
  // links in 32 columns and three squarings reach every class member.
  logic [D-1:0][D-1:0] relation [4];

  for (genvar i = 0; i < D; i++) begin : g_relation
    for (genvar j = 0; j < D; j++) begin : g_pair
      if (i == j) begin : g_self
        assign relation[0][i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign relation[0][i][j] = |(touch[i] & touch[j]);
      end else begin : g_lower
        assign relation[0][i][j] = relation[0][j][i];
      end
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_square
    for (genvar i = 0; i < D; i++) begin : g_row
      for (genvar j = 0; j < D; j++) begin : g_pair
        if (i == j) begin : g_self
          assign relation[s][i][j] = 1'b1;
        end else if (i < j) begin : g_upper
          assign relation[s][i][j] = |(relation[s-1][i] & relation[s-1][j]);
        end else begin : g_lower
          assign relation[s][i][j] = relation[s][j][i];
        end
      end
    end
  end

  // Survivors and merge targets
  logic [D-1:0][D-1:0] class_of;
  logic [D-1:0][D-1:0] lowest;
  logic [D-1:0] lower;
  logic [D-1:0] survivor;
  logic [D-1:0] merged;

  for (genvar e = 0; e < D; e++) begin : g_class
    assign class_of[e] = relation[3][e];
    assign lower[e] = |(class_of[e] & D'((1 << e) - 1));
    assign survivor[e] = cont[e] && !lower[e];
    assign merged[e] = cont[e] && lower[e];

    for (genvar f = 0; f < D; f++) begin : g_member
      assign lowest[e][f] = class_of[e][f] && !(|(class_of[e] & D'((1 << f) - 1)));
    end
  end

  // Merged-away entries take the remaining new groups in entry order. They
  // are ranked from the copy registered in the cycle before, which holds for
  // this row whenever that cycle presented the same row and applied nothing.
  logic [D-1:0] merged_copy;
  logic copy_ready;
  logic [D:0][D:0] merged_below;
  logic [D-1:0][D-1:0] pick;
  logic [D-1:0][G-1:0] spill_take;
  logic [D-1:0] late_alloc;

  always_ff @(posedge clk) begin
    merged_copy <= merged;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_ready <= 1'b0;
    end else begin
      copy_ready <= find_valid && !apply;
    end
  end

  clu_strip_prefix_count #(.N(D)) u_merged_rank (
    .bits (merged_copy),
    .below(merged_below)
  );

  for (genvar e = 0; e < D; e++) begin : g_pick
    if (SPARE) begin : g_spare
      assign pick[e] = merged_copy[e] ? merged_below[e][D-1:0] : '0;
    end else begin : g_full
      assign pick[e] = '0;
    end

    for (genvar k = 0; k < G; k++) begin : g_group
      assign spill_take[e][k] = |(pick[e] & spill[k]);
    end

    assign late_alloc[e] = |(pick[e] & spill_any);
  end

  // Allocated groups and their hits
  logic [D-1:0][G-1:0] alloc_group;
  logic [G-1:0][D-1:0] alloc_by;
  logic [D-1:0][C-1:0] alloc_hit;
  logic [D-1:0] alloc;

  for (genvar e = 0; e < D; e++) begin : g_alloc
    assign alloc_group[e] = take[e] | spill_take[e];
    assign alloc[e] = early_alloc[e] || late_alloc[e];

    for (genvar k = 0; k < G; k++) begin : g_group
      assign alloc_by[k][e] = alloc_group[e][k];
    end

    for (genvar c = 0; c < C; c++) begin : g_col
      logic [G-1:0] column;

      for (genvar k = 0; k < G; k++) begin : g_group
        assign column[k] = group_hit[k][c];
      end

      assign alloc_hit[e][c] = |(alloc_group[e] & column);
    end
  end

  // Next masks: a survivor keeps the hits of every group its class touches
  logic [D-1:0][C-1:0] class_hit;
  logic [D-1:0][C-1:0] mask_next;

  for (genvar e = 0; e < D; e++) begin : g_next
    for (genvar c = 0; c < C; c++) begin : g_col
      logic [D-1:0] column;

      for (genvar f = 0; f < D; f++) begin : g_member
        assign column[f] = touch_hit[f][c];
      end

      assign class_hit[e][c] = |(class_of[e] & column);
    end

    assign mask_next[e] = (survivor[e] ? class_hit[e] : '0) | alloc_hit[e];
  end

  // Group owners, one-hot
  logic [D-1:0][G-1:0] own;
  logic [G-1:0] owned;
  logic [G-1:0] overflow;

  for (genvar e = 0; e < D; e++) begin : g_own
    for (genvar k = 0; k < G; k++) begin : g_group
      logic class_touch;

      assign class_touch = |(class_of[e] & touch_by[k]);
      assign own[e][k] = (survivor[e] && class_touch) || alloc_group[e][k];
    end
  end

  for (genvar k = 0; k < G; k++) begin : g_owned
    assign owned[k] = touched[k] || |alloc_by[k];
    assign overflow[k] = SPARE && new_group[k] && !owned[k];
  end

  // Record counts. The overflow count is prepared for every possible number
  // of merged-away entries and picked by the real one.
  logic [4:0] new_total;
  logic [4:0] free_total;
  logic [4:0] close_total;
  logic [4:0] spill_total;
  logic [D:0][4:0] overflow_if;
  logic [4:0] overflow_count;

  assign new_total = onehot_value(new_count);
  assign free_total = onehot_value(free_count);
  assign close_total = onehot_value(close_count);
  assign spill_total = new_total > free_total + close_total ? new_total - free_total - close_total : 5'd0;

  for (genvar m = 0; m <= D; m++) begin : g_count_if
    if (SPARE) begin : g_spare
      assign overflow_if[m] = spill_total > 5'(m) ? spill_total - 5'(m) : 5'd0;
    end else begin : g_full
      assign overflow_if[m] = 5'd0;
    end
  end

  always_comb begin
    overflow_count = '0;
    for (int m = 0; m <= D; m++) begin
      overflow_count |= merged_below[D][m] ? overflow_if[m] : 5'd0;
    end
  end

  // Hold when the close queue cannot be sure to take the row's records, or
  // when a record still waiting in an entry would be overwritten. The count
  // takes every new group beyond the free and closing entries as an
  // overflow record, so it never needs the closure.
  logic [CNT_W:0] room;
  logic too_many;
  logic conflict;
  logic hold;

  assign room = (CNT_W+1)'(CLOSE_DEPTH) - (CNT_W+1)'(queue_pending) - (CNT_W+1)'(acc_records);
  assign too_many = (CNT_W+1)'(close_total) > room
                    || (CNT_W+1)'(new_total) > (CNT_W+1)'(free_total) + room;
  assign conflict = |(early_alloc & shadow_busy & (live_busy | closing))
                    || (SPARE && |(beyond_offer & overflow_busy));
  assign hold = find_valid && (too_many || conflict || (spill_row && !copy_ready));

  assign find_ready = !hold;
  assign apply = find_valid && !hold;

  // Edge owners
  logic [G-1:0] west_groups;
  logic [G-1:0] east_groups;
  logic [D-1:0] west_touch;
  logic [D-1:0] east_touch;
  logic [D-1:0] west_owner;
  logic [D-1:0] east_owner;
  logic [D-1:0] west_before;
  logic [D-1:0] east_before;
  logic [D-1:0] west_prev_owner;
  logic [D-1:0] east_prev_owner;
  logic west_hit;
  logic east_hit;
  logic west_prev;
  logic east_prev;

  for (genvar k = 0; k < G; k++) begin : g_edge_group
    assign west_groups[k] = group_hit[k][0];
    assign east_groups[k] = group_hit[k][C-1];
  end

  for (genvar e = 0; e < D; e++) begin : g_edge_entry
    logic [D-1:0] west_column;
    logic [D-1:0] east_column;

    assign west_touch[e] = |(touch[e] & west_groups);
    assign east_touch[e] = |(touch[e] & east_groups);
    assign west_owner[e] = (survivor[e] && |(class_of[e] & west_touch)) || |(alloc_group[e] & west_groups);
    assign east_owner[e] = (survivor[e] && |(class_of[e] & east_touch)) || |(alloc_group[e] & east_groups);
    assign west_before[e] = mask[e][0];
    assign east_before[e] = mask[e][C-1];

    for (genvar f = 0; f < D; f++) begin : g_member
      assign west_column[f] = west_before[f] && lowest[f][e];
      assign east_column[f] = east_before[f] && lowest[f][e];
    end

    assign west_prev_owner[e] = |west_column;
    assign east_prev_owner[e] = |east_column;
  end

  assign west_hit = |(west_groups & owned);
  assign east_hit = |(east_groups & owned);
  assign west_prev = find_adjacent && |west_before;
  assign east_prev = find_adjacent && |east_before;

  // State update
  logic state_clk;

  clu_clock_gate u_state_gate (
    .clk      (clk),
    .enable   (apply),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    mask <= mask_next;
    applied_row <= find_row;
  end

  assign acc_mask = mask;

  // The record count of the row is added up one cycle later, from its
  // registered parts, to keep the adder off the end of the merge cycle
  logic [4:0] close_records;
  logic [4:0] overflow_records;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      acc_valid <= 1'b0;
      close_records <= '0;
      overflow_records <= '0;
      link_valid <= 1'b0;
    end else begin
      if (apply) begin
        valid <= survivor | alloc;
      end
      acc_valid <= apply;
      close_records <= apply ? close_total : 5'd0;
      overflow_records <= apply ? overflow_count : 5'd0;
      link_valid <= apply;
    end
  end

  assign acc_records = close_records + overflow_records;

  // Map of the row for the accumulate stage, and the link word
  always_ff @(posedge state_clk) begin
    acc_row <= find_row;
    acc_last_row <= applied_row;
    acc_survivor <= survivor;
    acc_close <= closing;
    acc_alloc <= alloc;
    acc_own <= own;
    acc_overflow <= overflow;
    for (int e = 0; e < D; e++) begin
      acc_class[e] <= cont[e] ? class_of[e] & cont : '0;
    end

    link_row <= find_row;
    link_adjacent <= find_adjacent;
    link_west_hit <= west_hit;
    link_west_entry <= entry_number(west_owner);
    link_west_prev <= west_prev;
    link_west_prev_entry <= west_prev ? entry_number(west_prev_owner) : '0;
    link_east_hit <= east_hit;
    link_east_entry <= entry_number(east_owner);
    link_east_prev <= east_prev;
    link_east_prev_entry <= east_prev ? entry_number(east_prev_owner) : '0;
    link_merged <= merged;
    for (int e = 0; e < D; e++) begin
      link_target[ENTRY_W*e +: ENTRY_W] <= merged[e] ? entry_number(lowest[e]) : '0;
    end
    link_alloc <= alloc;
    link_closed <= closing;
    link_overflows <= overflow_count;
  end

endmodule
