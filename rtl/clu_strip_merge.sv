// Merge and close: every open entry is matched against the active window
// groups of the row. Entries that share a group are joined through the
// transitive closure of the entry relation, the lowest entry of a class
// survives, entries that nothing continues close, and groups that touch no
// entry take entries in the order free, closing, then merged away. The entry
// masks and valid bits update in the same cycle, since the next row needs them.
module clu_strip_merge
  import clu_pkg::*;
#(
  parameter int SLOT_W = $clog2(MAX_RUNS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic find_valid,
  input  logic [ROW_W-1:0] find_row,
  input  logic find_adjacent,
  input  logic [STRIP_COLS-1:0] find_hit,
  input  logic [STRIP_COLS-1:0] find_window,
  input  logic [STRIP_COLS-1:0][SLOT_W-1:0] find_slot,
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
  output logic [MAX_RUNS-1:0] acc_owned,
  output logic [MAX_RUNS-1:0][ENTRY_W-1:0] acc_owner,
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

  // Below a depth of 16 a row can run out of entries, so merged-away entries
  // are offered as well and overflow records exist. At 16 neither can happen.
  localparam bit SPARE = D < 16;

  // Loop state
  logic [D-1:0][C-1:0] mask;
  logic [D-1:0] valid;
  logic [ROW_W-1:0] applied_row;

  // Group membership
  logic [G-1:0][C-1:0] member;

  always_comb begin
    for (int k = 0; k < G; k++) begin
      for (int c = 0; c < C; c++) begin
        member[k][c] = c >= 2 * k && find_window[c] && find_slot[c] == SLOT_W'(k);
      end
    end
  end

  // Touch matrix
  logic [D-1:0][G-1:0] touch;
  logic [D-1:0] cont;
  logic [G-1:0] touched;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      for (int k = 0; k < G; k++) begin
        touch[e][k] = find_adjacent && find_active[k] && |(mask[e] & member[k]);
      end
      cont[e] = |touch[e];
    end
    for (int k = 0; k < G; k++) begin
      touched[k] = 1'b0;
      for (int e = 0; e < D; e++) begin
        touched[k] |= touch[e][k];
      end
    end
  end

  // Closure by squaring. A shortest chain between two entries passes distinct
  // groups of at least three columns each, one gap apart, so it has at most 8
  // links in 32 columns and three squarings reach every class member.
  logic [D-1:0][D-1:0] relation [4];

  always_comb begin
    for (int i = 0; i < D; i++) begin
      for (int j = 0; j < D; j++) begin
        if (i == j) begin
          relation[0][i][j] = 1'b1;
        end else if (i < j) begin
          relation[0][i][j] = |(touch[i] & touch[j]);
        end else begin
          relation[0][i][j] = relation[0][j][i];
        end
      end
    end
    for (int s = 1; s < 4; s++) begin
      for (int i = 0; i < D; i++) begin
        for (int j = 0; j < D; j++) begin
          if (i == j) begin
            relation[s][i][j] = 1'b1;
          end else if (i < j) begin
            relation[s][i][j] = |(relation[s-1][i] & relation[s-1][j]);
          end else begin
            relation[s][i][j] = relation[s][j][i];
          end
        end
      end
    end
  end

  // Survivors and merge targets
  logic [D-1:0][D-1:0] class_of;
  logic [D-1:0] survivor;
  logic [D-1:0] merged;
  logic [D-1:0] closing;
  logic [D-1:0] free;
  logic [D-1:0][ENTRY_W-1:0] target;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      class_of[e] = relation[3][e];
      survivor[e] = cont[e];
      target[e] = ENTRY_W'(e);
      for (int f = e - 1; f >= 0; f--) begin
        if (class_of[e][f]) begin
          survivor[e] = 1'b0;
          target[e] = ENTRY_W'(f);
        end
      end
      merged[e] = cont[e] && !survivor[e];
      closing[e] = valid[e] && !cont[e];
      free[e] = !valid[e];
    end
  end

  // Owner of each touched group: the target of its first touching entry
  logic [G-1:0][ENTRY_W-1:0] touch_owner;

  always_comb begin
    for (int k = 0; k < G; k++) begin
      touch_owner[k] = '0;
      for (int e = D - 1; e >= 0; e--) begin
        if (touch[e][k]) begin
          touch_owner[k] = target[e];
        end
      end
    end
  end

  // Allocation of new groups by west-to-east rank
  logic [G-1:0] new_group;
  logic [G-1:0][4:0] group_rank;
  logic [D-1:0][4:0] position;
  logic [D-1:0] candidate;
  logic [5:0] free_count;
  logic [5:0] close_count;
  logic [5:0] merged_count;
  logic [5:0] avail_count;
  logic [5:0] new_count;
  logic [D-1:0] alloc;
  logic [G-1:0] overflow;
  logic [G-1:0][ENTRY_W-1:0] alloc_owner;
  logic [4:0] overflow_count;

  always_comb begin
    logic [5:0] free_below;
    logic [5:0] close_below;
    logic [5:0] merged_below;

    new_count = '0;
    for (int k = 0; k < G; k++) begin
      new_group[k] = find_active[k] && !touched[k];
      group_rank[k] = new_count[4:0];
      new_count += 6'(new_group[k]);
    end

    free_count = '0;
    close_count = '0;
    merged_count = '0;
    for (int e = 0; e < D; e++) begin
      free_count += 6'(free[e]);
      close_count += 6'(closing[e]);
      merged_count += 6'(merged[e]);
    end
    avail_count = free_count + close_count + (SPARE ? merged_count : 6'd0);

    free_below = '0;
    close_below = '0;
    merged_below = '0;
    for (int e = 0; e < D; e++) begin
      candidate[e] = free[e] || closing[e] || (SPARE && merged[e]);
      if (free[e]) begin
        position[e] = free_below[4:0];
      end else if (closing[e]) begin
        position[e] = 5'(free_count + close_below);
      end else begin
        position[e] = 5'(free_count + close_count + merged_below);
      end
      free_below += 6'(free[e]);
      close_below += 6'(closing[e]);
      merged_below += 6'(merged[e]);
    end

    for (int k = 0; k < G; k++) begin
      alloc_owner[k] = '0;
    end
    for (int e = 0; e < D; e++) begin
      alloc[e] = 1'b0;
      for (int k = 0; k < G; k++) begin
        if (candidate[e] && new_group[k] && position[e] == group_rank[k]) begin
          alloc[e] = 1'b1;
          alloc_owner[k] |= ENTRY_W'(e);
        end
      end
    end

    for (int k = 0; k < G; k++) begin
      overflow[k] = SPARE && new_group[k] && 6'(group_rank[k]) >= avail_count;
    end
    overflow_count = SPARE && new_count > avail_count ? 5'(new_count - avail_count) : 5'd0;
  end

  // Group owners and next masks
  logic [G-1:0] owned;
  logic [G-1:0][ENTRY_W-1:0] owner;
  logic [C-1:0] column_owned;
  logic [C-1:0][ENTRY_W-1:0] column_owner;
  logic [D-1:0][C-1:0] mask_next;

  always_comb begin
    for (int k = 0; k < G; k++) begin
      owned[k] = touched[k] || (new_group[k] && !overflow[k]);
      owner[k] = touched[k] ? touch_owner[k] : alloc_owner[k];
    end
    for (int c = 0; c < C; c++) begin
      column_owned[c] = 1'b0;
      column_owner[c] = '0;
      for (int k = 0; k <= c / 2; k++) begin
        if (member[k][c]) begin
          column_owned[c] = find_hit[c] && owned[k];
          column_owner[c] = owner[k];
        end
      end
    end
    for (int e = 0; e < D; e++) begin
      for (int c = 0; c < C; c++) begin
        mask_next[e][c] = column_owned[c] && column_owner[c] == ENTRY_W'(e);
      end
    end
  end

  // Hold when the close queue cannot be sure to take the row's records, or
  // when a record still waiting in an entry would be overwritten
  logic [4:0] records;
  logic [CNT_W:0] room;
  logic conflict;
  logic hold;

  always_comb begin
    records = 5'(overflow_count);
    for (int e = 0; e < D; e++) begin
      records += 5'(closing[e]);
    end
    room = (CNT_W+1)'(CLOSE_DEPTH) - (CNT_W+1)'(queue_pending) - (CNT_W+1)'(acc_records);
    conflict = |(alloc & shadow_busy & (live_busy | closing)) || |(overflow & overflow_busy);
    hold = find_valid && ((CNT_W+1)'(records) > room || conflict);
  end

  assign find_ready = !hold;
  assign apply = find_valid && !hold;

  // Edge owners
  logic west_hit;
  logic east_hit;
  logic west_prev;
  logic east_prev;
  logic [ENTRY_W-1:0] west_prev_entry;
  logic [ENTRY_W-1:0] east_prev_entry;

  always_comb begin
    west_hit = find_hit[0] && owned[0];
    east_hit = find_hit[C-1] && owned[find_slot[C-1]];
    west_prev = 1'b0;
    east_prev = 1'b0;
    west_prev_entry = '0;
    east_prev_entry = '0;
    for (int e = 0; e < D; e++) begin
      if (mask[e][0]) begin
        west_prev = find_adjacent;
        west_prev_entry = target[e];
      end
      if (mask[e][C-1]) begin
        east_prev = find_adjacent;
        east_prev_entry = target[e];
      end
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      acc_valid <= 1'b0;
      acc_records <= '0;
      link_valid <= 1'b0;
    end else begin
      if (apply) begin
        valid <= survivor | alloc;
      end
      acc_valid <= apply;
      acc_records <= apply ? records : 5'd0;
      link_valid <= apply;
    end
  end

  // Map of the row for the accumulate stage, and the link word
  always_ff @(posedge state_clk) begin
    acc_row <= find_row;
    acc_last_row <= applied_row;
    acc_survivor <= survivor;
    acc_close <= closing;
    acc_alloc <= alloc;
    acc_owned <= owned;
    acc_owner <= owner;
    acc_overflow <= overflow;
    for (int e = 0; e < D; e++) begin
      for (int f = 0; f < D; f++) begin
        acc_class[e][f] <= class_of[e][f] && cont[e] && cont[f];
      end
    end

    link_row <= find_row;
    link_adjacent <= find_adjacent;
    link_west_hit <= west_hit;
    link_west_entry <= west_hit ? owner[0] : '0;
    link_west_prev <= west_prev;
    link_west_prev_entry <= west_prev ? west_prev_entry : '0;
    link_east_hit <= east_hit;
    link_east_entry <= east_hit ? owner[find_slot[C-1]] : '0;
    link_east_prev <= east_prev;
    link_east_prev_entry <= east_prev ? east_prev_entry : '0;
    link_merged <= merged;
    for (int e = 0; e < D; e++) begin
      link_target[ENTRY_W*e +: ENTRY_W] <= merged[e] ? target[e] : '0;
    end
    link_alloc <= alloc;
    link_closed <= closing;
    link_overflows <= overflow_count;
  end

endmodule
