// Merge and close: every open entry is matched against the active window
// groups of the row. Entries that share a group are joined through the
// transitive closure of the entry relation, the lowest entry of a class
// survives, entries that nothing continues close, and groups that touch no
// entry take entries in the order free, closing, then merged away. An entry
// keeps the groups of the previous row that it owns rather than their
// columns, and the run finder links those groups to the groups of this row,
// so the loop works on group sets and never on column masks. Ranks,
// allocation, counts and the hold decision use the touch matrix alone, so
// they are ready early in the cycle, and only the owner sets wait for the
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
  input  logic [STRIP_COLS-1:0][$clog2(MAX_RUNS)-1:0] find_slot,
  input  logic [MAX_RUNS-1:0][MAX_RUNS-1:0] find_link,
  input  logic [MAX_RUNS-1:0] find_carry,
  input  logic [MAX_RUNS-1:0] find_active,
  input  logic [MAX_RUNS-1:0] find_fresh,
  input  logic [MAX_RUNS-1:0] find_shared,
  output logic find_ready,
  output logic apply,

  input  logic [$clog2(CLOSE_DEPTH):0] queue_pending,
  input  logic [MAX_RUNS-1:0] send_overflow_next,
  input  logic clo_ready,
  input  logic [MAX_RUNS-1:0] overflow_waiting,

  output logic acc_valid,
  output logic [ROW_W-1:0] acc_row,
  output logic [ROW_W-1:0] acc_last_row,
  output logic [OPEN_DEPTH-1:0] acc_survivor,
  output logic [OPEN_DEPTH-1:0] acc_close,
  output logic [OPEN_DEPTH-1:0] acc_alloc,
  output logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_class,
  output logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_pick,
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
  localparam int SLOT_W = $clog2(MAX_RUNS);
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

  // Entries from e up. A survivor has no lower class member, so its class
  // terms never need the entries below it.
  function automatic logic [D-1:0] upper_half(int e);
    return ~D'((1 << e) - 1);
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_number(logic [D-1:0] a);
    logic [ENTRY_W-1:0] value;
    value = '0;
    for (int e = 0; e < D; e++) begin
      value |= a[e] ? ENTRY_W'(e) : '0;
    end
    return value;
  endfunction

  // Loop state: the groups of the applied row that each entry owns, and the
  // union of those sets
  logic [D-1:0][G-1:0] own_state;
  logic [G-1:0] owned_state;
  logic [G-1:0] applied_active;
  logic [D-1:0] valid;
  logic [ROW_W-1:0] applied_row;
  logic [C-1:0] applied_hit;
  logic [C-1:0][SLOT_W-1:0] applied_slot;
  logic applied_adjacent;
  logic [D-1:0] applied_west_before;
  logic [D-1:0] applied_east_before;

  // Touch matrix
  // The run finder clears the links of a row that is not adjacent.
  logic [G-1:0][G-1:0] link_into;
  logic [D-1:0][G-1:0] touch;
  logic [G-1:0][D-1:0] touch_by;
  logic [D-1:0] cont;
  logic [G-1:0] touched;

  for (genvar k = 0; k < G; k++) begin : g_link_into
    for (genvar j = 0; j < G; j++) begin : g_from
      assign link_into[k][j] = find_link[j][k];
    end
  end

  for (genvar e = 0; e < D; e++) begin : g_touch
    for (genvar k = 0; k < G; k++) begin : g_group
      assign touch[e][k] = |(own_state[e] & link_into[k]);
      assign touch_by[k][e] = touch[e][k];
    end

    // Straight from the carried groups, which saves the OR over the touch row
    assign cont[e] = |(own_state[e] & find_carry);
  end

  // Straight from the union, which saves the OR over the entries
  for (genvar k = 0; k < G; k++) begin : g_touched
    assign touched[k] = |(owned_state & link_into[k]);
  end

  // Free, closing and new fragments
  // The run finder marks the active groups that hold no hit of the previous
  // row. While every group of the applied row is owned, which is registered
  // as a row without overflow, those are exactly the new groups, ready at
  // the start of the cycle. After a row that overflowed, the row is held
  // once and takes the new groups from a registered copy of the exact ones.
  logic [D-1:0] free;
  logic [D-1:0] closing;
  logic all_owned;
  logic [G-1:0] new_exact;
  logic [G-1:0] new_copy;
  logic [G-1:0] new_group;

  assign free = ~valid;
  assign closing = valid & ~cont;
  assign new_exact = find_active & ~touched;

  always_ff @(posedge clk) begin
    new_copy <= new_exact;
  end

  assign new_group = all_owned ? find_fresh : new_copy;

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

  // Continuing entries. Every entry that does not continue is free or
  // closing, so the entries on offer are D less the continuing count, which
  // comes a gate earlier than the closing count.
  logic [D:0][D:0] cont_below;
  logic [D:0] cont_count;

  clu_strip_prefix_count #(.N(D)) u_cont_rank (
    .bits (cont),
    .below(cont_below)
  );

  assign cont_count = cont_below[D];

  logic [RANK_W-1:0] free_count;
  logic [RANK_W-1:0] offer_count;
  logic [RANK_W-1:0] new_count;

  assign free_count = RANK_W'(free_below[D]);
  assign new_count = RANK_W'(rank[G]);

  for (genvar x = 0; x < RANK_W; x++) begin : g_offer
    if (x <= D) begin : g_count
      assign offer_count[x] = cont_count[D-x];
    end else begin : g_none
      assign offer_count[x] = 1'b0;
    end
  end

  // The hold counts the new groups of both candidates and selects the count,
  // so the count does not wait for the select. The copy's count is registered
  // with the copy.
  logic [G:0][G:0] fresh_below;
  logic [G:0][G:0] exact_below;
  logic [RANK_W-1:0] copy_count;
  logic [RANK_W-1:0] hold_count;
  logic [RANK_W-1:0] hold_below;

  clu_strip_prefix_count #(.N(G)) u_fresh_count (
    .bits (find_fresh),
    .below(fresh_below)
  );

  clu_strip_prefix_count #(.N(G)) u_copy_count (
    .bits (new_exact),
    .below(exact_below)
  );

  always_ff @(posedge clk) begin
    copy_count <= RANK_W'(exact_below[G]);
  end

  assign hold_count = all_owned ? RANK_W'(fresh_below[G]) : copy_count;

  for (genvar x = 0; x < RANK_W; x++) begin : g_hold_below
    assign hold_below[x] = |(hold_count >> (x + 1));
  end

  // Every allocating entry gets a one-hot position: free entries first, then
  // closing entries, then the merged-away entries of the registered copy.
  // The copy is only trusted when the row spills past the free and closing
  // entries, and such a row is held until the copy is ready.
  logic [D-1:0] merged_copy;
  logic copy_ready;
  logic [D:0][D:0] merged_below;
  logic [D-1:0][RANK_W-1:0] position;
  logic [D-1:0][G-1:0] take;
  logic [D-1:0] early_alloc;
  logic [D-1:0] late_alloc;

  clu_strip_prefix_count #(.N(D)) u_merged_rank (
    .bits (merged_copy),
    .below(merged_below)
  );

  for (genvar e = 0; e < D; e++) begin : g_position
    logic spare_entry;

    assign spare_entry = SPARE && merged_copy[e];
    assign position[e] = free[e] ? RANK_W'(free_below[e])
                       : closing[e] ? add_onehot(free_count, RANK_W'(close_below[e]))
                       : spare_entry ? add_onehot(offer_count, RANK_W'(merged_below[e]))
                       : '0;
    for (genvar k = 0; k < G; k++) begin : g_group
      assign take[e][k] = new_group[k] && |(position[e] & rank[k]);
    end

    // A position below the number of new groups always finds its group. The
    // number is the hold's count, which counts both candidates ahead of the
    // select.
    assign early_alloc[e] = (free[e] || closing[e]) && |(position[e] & hold_below);
    assign late_alloc[e] = !free[e] && !closing[e] && spare_entry && |(position[e] & hold_below);
  end

  // Entries on offer, merged-away ones included, is D less the continuing
  // count plus the merged-away count M of the registered copy. Rank j is
  // within it when the continuing count is below D + M - j, and the
  // thresholds are read straight off the one-hot continuing count.
  logic [RANK_W-1:0] limit_above;
  logic [G-1:0] granted;
  logic spill_row;
  logic [D:0] merged_count;
  logic [2*D+1:0] cont_under;

  assign merged_count = SPARE ? merged_below[D] : (D+1)'(1);

  for (genvar t = 0; t <= 2 * D + 1; t++) begin : g_cont_under
    if (t > D) begin : g_all
      assign cont_under[t] = 1'b1;
    end else begin : g_some
      assign cont_under[t] = |(cont_count & (D+1)'((1 << t) - 1));
    end
  end

  // A row overflows when its new groups outnumber the entries on offer,
  // which the counts tell without the grants
  logic [RANK_W-1:0] over_pair;
  logic row_overflows;

  for (genvar x = 0; x < RANK_W; x++) begin : g_over_pair
    logic [D:0] term;

    for (genvar m = 0; m <= D; m++) begin : g_merged
      if (D + m - x + 1 > D) begin : g_none
        assign term[m] = 1'b0;
      end else if (D + m - x + 1 <= 0) begin : g_all
        assign term[m] = merged_count[m];
      end else begin : g_some
        assign term[m] = merged_count[m] && |(cont_count >> (D + m - x + 1));
      end
    end

    assign over_pair[x] = hold_count[x] && |term;
  end

  assign row_overflows = SPARE && |over_pair;

  for (genvar j = 0; j < RANK_W; j++) begin : g_above
    logic [D:0] term;

    for (genvar m = 0; m <= D; m++) begin : g_merged
      if (D + m - j > 0) begin : g_reach
        assign term[m] = merged_count[m] && cont_under[D+m-j];
      end else begin : g_none
        assign term[m] = 1'b0;
      end
    end

    assign limit_above[j] = |term;
  end

  for (genvar k = 0; k < G; k++) begin : g_granted
    assign granted[k] = new_group[k] && |(rank[k] & limit_above);
  end

  // A row spills past the free and closing entries when its new groups and
  // the continuing entries together outnumber the entries
  logic [G:0] spill_pair;

  for (genvar x = 0; x <= G; x++) begin : g_spill
    assign spill_pair[x] = hold_count[x] && |(cont_count >> (x > D ? 0 : D - x + 1));
  end

  assign spill_row = SPARE && |spill_pair;

  // Closure by squaring. A shortest chain between two entries passes distinct
  // groups of at least three columns each, one gap apart, so it has at most 8
  // links in 32 columns. Each link of a shortest chain is a different group of
  // this row that two entries touch, and so holds hits of two previous-row
  // groups, which the run finder marks without the owner sets. One
  // squaring reaches 2 links, which covers every chain while fewer than three
  // such groups are in the row. A row with three or more waits one cycle, and
  // in its second cycle the registered 2-link relation is squared twice more,
  // which reaches 8.
  logic [D-1:0][D-1:0] direct;
  logic [D-1:0][D-1:0] first;
  logic [D-1:0][D-1:0] again [3];
  logic [D-1:0][D-1:0] relation;
  logic [D-1:0][D-1:0] relation_copy;
  logic [G-1:0] shared_group;
  logic long_class;

  // At least two bits set, as a tree of (any, two) pairs
  function automatic logic at_least_two(logic [G-1:0] bits);
    logic [G-1:0] any;
    logic [G-1:0] two;
    any = bits;
    two = '0;
    for (int span = 1; span < G; span *= 2) begin
      for (int i = 0; i + span < G; i += 2 * span) begin
        two[i] = two[i] || two[i+span] || (any[i] && any[i+span]);
        any[i] = any[i] || any[i+span];
      end
    end
    return two[0];
  endfunction

  // At least three bits set, as a tree of counts that stop at three
  function automatic logic at_least_three(logic [G-1:0] bits);
    logic [G-1:0][1:0] count;
    logic [2:0] total;
    for (int i = 0; i < G; i++) begin
      count[i] = {1'b0, bits[i]};
    end
    for (int span = 1; span < G; span *= 2) begin
      for (int i = 0; i + span < G; i += 2 * span) begin
        total = 3'(count[i]) + 3'(count[i+span]);
        count[i] = total > 3'd3 ? 2'd3 : total[1:0];
      end
    end
    return count[0] == 2'd3;
  endfunction

  // The run finder marks the shared groups, so the rule reads registers
  assign long_class = at_least_three(find_shared);

  // Same groups from the links, for the check below
  for (genvar k = 0; k < G; k++) begin : g_shared
    assign shared_group[k] = at_least_two(link_into[k]);
  end

  always_ff @(posedge clk) begin
    if (rst_n && find_valid) begin
      shared_exact: assert (find_shared == shared_group);
    end
  end

  for (genvar i = 0; i < D; i++) begin : g_direct
    for (genvar j = 0; j < D; j++) begin : g_pair
      if (i == j) begin : g_self
        assign direct[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign direct[i][j] = |(touch[i] & touch[j]);
      end else begin : g_lower
        assign direct[i][j] = direct[j][i];
      end
    end
  end

  // A held row squares its registered relation twice, whatever held it. The
  // row, the links and the owner sets are those of the cycle before, and
  // squaring only adds pairs, so the copy holds every pair of the row's own
  // squaring. The two are ORed, which keeps a select off the loop.
  assign again[0] = relation_copy;

  for (genvar i = 0; i < D; i++) begin : g_square
    for (genvar j = 0; j < D; j++) begin : g_pair
      if (i == j) begin : g_self
        assign first[i][j] = 1'b1;
        assign again[1][i][j] = 1'b1;
        assign again[2][i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign first[i][j] = |(direct[i] & direct[j]);
        assign again[1][i][j] = |(again[0][i] & again[0][j]);
        assign again[2][i][j] = |(again[1][i] & again[1][j]);
      end else begin : g_lower
        assign first[i][j] = first[j][i];
        assign again[1][i][j] = again[1][j][i];
        assign again[2][i][j] = again[2][j][i];
      end
      assign relation[i][j] = first[i][j] || (copy_ready && again[2][i][j]);
    end
  end

  always_ff @(posedge clk) begin
    relation_copy <= relation;
  end

  // An applied row's relation is closed, and a held row's copy covers the
  // row's own squaring
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      for (int j = 0; j < D; j++) begin
        if (rst_n && apply) begin
          closure_complete: assert (relation[i][j] == |(relation[i] & relation[j]));
        end
      end
    end
    if (rst_n && copy_ready) begin
      copy_covers_first: assert ((first & ~again[2]) == '0);
    end
  end

  // Survivors and merge targets
  logic [D-1:0][D-1:0] class_of;
  logic [D-1:0] lower;
  logic [D-1:0] survivor;
  logic [D-1:0] merged;

  for (genvar e = 0; e < D; e++) begin : g_class
    assign class_of[e] = relation[e];
    assign lower[e] = |(class_of[e] & D'((1 << e) - 1));
    assign survivor[e] = cont[e] && !lower[e];
    assign merged[e] = cont[e] && lower[e];
  end

  // Copy of the merged-away entries for a held row
  // It is cleared by reset, since the grant limit of the first row reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_copy <= '0;
      copy_ready <= 1'b0;
    end else begin
      merged_copy <= merged;
      copy_ready <= find_valid && !apply;
    end
  end

  // Allocated groups
  logic [D-1:0][G-1:0] alloc_group;
  logic [D-1:0] alloc;

  for (genvar e = 0; e < D; e++) begin : g_alloc
    assign alloc_group[e] = take[e];
    assign alloc[e] = early_alloc[e] || late_alloc[e];
  end

  // Group owners, one-hot
  logic [D-1:0][G-1:0] own;
  logic [G-1:0] owned;
  logic [G-1:0] overflow;

  for (genvar e = 0; e < D; e++) begin : g_own
    for (genvar k = 0; k < G; k++) begin : g_group
      logic class_touch;

      assign class_touch = |(class_of[e] & touch_by[k] & upper_half(e));
      assign own[e][k] = (survivor[e] && class_touch) || alloc_group[e][k];
    end
  end

  for (genvar k = 0; k < G; k++) begin : g_owned
    assign owned[k] = (find_active[k] && !new_group[k]) || granted[k];
    assign overflow[k] = SPARE && new_group[k] && !granted[k];
  end

  // Hold when the close queue cannot be sure to take the row's records, or
  // when an overflow record still waiting in its slot would be overwritten
  logic too_many;
  logic conflict;
  logic hold;

  // Records of the row. Without overflow they are its closes. A row that
  // overflows produces its closes and the new groups beyond the entries on
  // offer, at most the new groups beyond the free entries.
  logic [4:0] close_records;
  logic [4:0] reserve_next;
  logic [4:0] reserved;

  assign close_records = onehot_value(RANK_W'(close_below[D]));
  assign reserve_next = row_overflows ? onehot_value(hold_count) - onehot_value(free_count) : close_records;

  // The room counts the records of the row in the accumulate stage by the
  // bound registered with the row. The exact count, which the close queue
  // takes, comes a cycle later from the registered map.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= apply ? reserve_next : 5'd0;
    end
  end

  // The bound can pass the room that the row had, so the room stops at zero.
  // The free entries and the room are compared with the new groups as two
  // thermometer codes rather than through an adder: x new groups fit when
  // for some f there are f free entries and x - f places of room.
  logic [CNT_W+1:0] taken;
  logic [CLOSE_DEPTH:0] room_reach;
  logic [D:0] free_reach;
  logic [RANK_W-1:0] new_over;
  logic close_fit;

  assign taken = (CNT_W+2)'(queue_pending) + (CNT_W+2)'(reserved);

  for (genvar r = 0; r <= CLOSE_DEPTH; r++) begin : g_room_reach
    if (r == 0) begin : g_zero
      assign room_reach[r] = 1'b1;
    end else begin : g_some
      assign room_reach[r] = taken <= (CNT_W+2)'(CLOSE_DEPTH - r);
    end
  end

  for (genvar f = 0; f <= D; f++) begin : g_free_reach
    assign free_reach[f] = |(free_count >> f);
  end

  for (genvar x = 0; x < RANK_W; x++) begin : g_over
    logic [D:0] fit;

    for (genvar f = 0; f <= D; f++) begin : g_split
      if (f <= x) begin : g_term
        assign fit[f] = free_reach[f] && room_reach[x-f];
      end else begin : g_none
        assign fit[f] = 1'b0;
      end
    end

    assign new_over[x] = !(|fit);
  end

  assign close_fit = |(close_below[D] & room_reach[D:0]);
  assign too_many = !close_fit || (row_overflows && |(hold_count & new_over));

  // Overflow slots taken
  // A new group of a row that overflows may take its slot, which fails only
  // while the slot still holds a record in the accumulate cycle that the
  // close queue does not send in that cycle. The queue's choice for the next
  // cycle is ready early, but clo_ready is not, so both outcomes are formed
  // and clo_ready selects.
  logic stuck_idle;
  logic stuck_ready;

  assign stuck_idle = row_overflows && |(new_group & overflow_waiting);
  assign stuck_ready = row_overflows && |(new_group & overflow_waiting & ~send_overflow_next);

  assign conflict = clo_ready ? stuck_ready : stuck_idle;
  assign hold = find_valid && (too_many || conflict || ((spill_row || !all_owned || long_class) && !copy_ready));

  assign find_ready = !hold;
  assign apply = find_valid && !hold;

  // Edge entries of the previous row, from the owner sets
  logic [D-1:0] west_before;
  logic [D-1:0] east_before;

  for (genvar e = 0; e < D; e++) begin : g_edge_before
    assign west_before[e] = applied_hit[0] && own_state[e][0];
    assign east_before[e] = applied_hit[C-1] && own_state[e][applied_slot[C-1]];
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
    own_state <= own;
    owned_state <= owned;
    applied_active <= find_active;
    applied_row <= find_row;
    applied_hit <= find_hit;
    applied_slot <= find_slot;
  end

  // Owner sets for the accumulate stage
  // A second copy on a clock gate of its own keeps the accumulate stage's
  // loads off the loop's registers. Separate gates also keep synthesis from
  // merging the two copies.
  logic copy_clk;

  clu_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (apply),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    acc_own <= own;
  end

  // Column mask of each entry in the applied row, for the accumulate stage.
  // A hit column belongs to the group in its slot.
  for (genvar e = 0; e < D; e++) begin : g_acc_mask
    for (genvar c = 0; c < C; c++) begin : g_col
      assign acc_mask[e][c] = applied_hit[c] && acc_own[e][applied_slot[c]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      all_owned <= 1'b1;
      acc_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      if (apply) begin
        valid <= survivor | alloc;
        all_owned <= !row_overflows;
      end
      acc_valid <= apply;
      link_valid <= acc_valid;
    end
  end

  // The record count of the row is counted one cycle later, from the
  // registered map, to keep the counts off the end of the merge cycle
  logic [4:0] closed_records;
  logic [4:0] overflow_records;

  always_comb begin
    closed_records = '0;
    overflow_records = '0;
    for (int e = 0; e < D; e++) begin
      closed_records += 5'(acc_close[e]);
    end
    for (int k = 0; k < G; k++) begin
      overflow_records += 5'(acc_overflow[k]);
    end
  end

  assign acc_records = acc_valid ? closed_records + overflow_records : 5'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reserve_bound: assert (acc_records <= reserved);
    end
  end

  // The union register and the continuing entries follow the owner sets
  logic [G-1:0] owned_check;

  always_comb begin
    owned_check = '0;
    for (int e = 0; e < D; e++) begin
      owned_check |= own_state[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && acc_valid) begin
      owned_union: assert (owned_state == owned_check);
    end
    if (rst_n && find_valid) begin
      cont_valid: assert ((cont & ~valid) == '0);
      fresh_exact: assert (!all_owned || find_fresh == new_exact);
      hold_exact: assert (hold_count == new_count);
      overflow_exact: assert (row_overflows == |overflow);
      owned_all: assert (!find_adjacent || all_owned == (owned_state == applied_active));
      copy_exact: assert (all_owned || !copy_ready || new_copy == new_exact);
    end
  end

  // Map of the row for the accumulate stage, and the link word
  always_ff @(posedge state_clk) begin
    acc_row <= find_row;
    acc_last_row <= applied_row;
    acc_survivor <= survivor;
    acc_close <= closing;
    acc_alloc <= alloc;
    acc_overflow <= overflow;
    for (int e = 0; e < D; e++) begin
      acc_class[e] <= cont[e] ? class_of[e] & cont : '0;
      acc_pick[e] <= survivor[e] ? class_of[e] & upper_half(e) : '0;
    end
    applied_adjacent <= find_adjacent;
    applied_west_before <= west_before;
    applied_east_before <= east_before;
  end

  // Link word
  // It is formed in the cycle after the row is applied, from the registered
  // map, which keeps it out of the merge cycle. The edge groups of the row
  // are owned by the entries that hold them in the owner sets, and a class
  // is its registered row, or the entry alone when it does not continue.
  logic [D-1:0][D-1:0] class_applied;
  logic [D-1:0][D-1:0] lowest_applied;
  logic [D-1:0] merged_applied;
  logic [D-1:0] west_owner;
  logic [D-1:0] east_owner;
  logic [D-1:0] west_prev_owner;
  logic [D-1:0] east_prev_owner;
  logic west_prev;
  logic east_prev;

  for (genvar e = 0; e < D; e++) begin : g_class_applied
    assign class_applied[e] = acc_class[e] | D'(1 << e);
    assign merged_applied[e] = acc_class[e][e] && |(acc_class[e] & D'((1 << e) - 1));

    for (genvar f = 0; f < D; f++) begin : g_member
      assign lowest_applied[e][f] = class_applied[e][f] && !(|(class_applied[e] & D'((1 << f) - 1)));
    end
  end

  for (genvar e = 0; e < D; e++) begin : g_edge_owner
    logic [D-1:0] west_column;
    logic [D-1:0] east_column;

    assign west_owner[e] = applied_hit[0] && own_state[e][0];
    assign east_owner[e] = applied_hit[C-1] && own_state[e][applied_slot[C-1]];

    for (genvar f = 0; f < D; f++) begin : g_member
      assign west_column[f] = applied_west_before[f] && lowest_applied[f][e];
      assign east_column[f] = applied_east_before[f] && lowest_applied[f][e];
    end

    assign west_prev_owner[e] = |west_column;
    assign east_prev_owner[e] = |east_column;
  end

  assign west_prev = applied_adjacent && |applied_west_before;
  assign east_prev = applied_adjacent && |applied_east_before;

  logic link_clk;

  clu_clock_gate u_link_gate (
    .clk      (clk),
    .enable   (acc_valid),
    .scan_en  (scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_row <= acc_row;
    link_adjacent <= applied_adjacent;
    link_west_hit <= applied_hit[0] && owned_state[0];
    link_west_entry <= entry_number(west_owner);
    link_west_prev <= west_prev;
    link_west_prev_entry <= west_prev ? entry_number(west_prev_owner) : '0;
    link_east_hit <= applied_hit[C-1] && owned_state[applied_slot[C-1]];
    link_east_entry <= entry_number(east_owner);
    link_east_prev <= east_prev;
    link_east_prev_entry <= east_prev ? entry_number(east_prev_owner) : '0;
    link_merged <= merged_applied;
    for (int e = 0; e < D; e++) begin
      link_target[ENTRY_W*e +: ENTRY_W] <= merged_applied[e] ? entry_number(lowest_applied[e]) : '0;
    end
    link_alloc <= acc_alloc;
    link_closed <= acc_close;
    link_overflows <= overflow_records;
  end

endmodule
