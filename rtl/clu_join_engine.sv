// Row engine of the boundary merge. It takes one row from the link queue heads
// and updates the group tag of every open entry: merges inside the strips,
// then the boundary pairs, then closes and allocations. A row with at most one
// union of existing groups is applied in one cycle, whatever its grouped
// merges. Its union is held in the rename registers and reaches the stored
// tags at the next edge, while the next row is applied. Other rows are first
// worked off in extra cycles, one grouped merge per strip or one union per
// cycle. Every close leaves a ticket item with its group in its strip's item
// store, in record order, and the record path takes one item with each record.
module clu_join_engine
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic [STRIPS-1:0] head_valid,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_current,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_old,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_current,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_old,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_into,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_old_into,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_into,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_old_into,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] merged,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0][ENTRY_W-1:0] target,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] closed,
  input  logic [STRIPS-1:0] west_hit,
  input  logic [STRIPS-1:0] west_prev,
  input  logic [STRIPS-1:0] east_hit,
  input  logic [STRIPS-1:0] east_prev,
  input  logic [STRIPS-1:0] west_reused,
  input  logic [STRIPS-1:0] east_reused,
  input  logic [STRIPS-1:0][3:0] shared_entry,
  input  logic [STRIPS-1:0] any_closed,
  output logic head_pop,
  output logic row_retired,

  input  logic [$clog2(STRIPS)-1:0] spare_count,
  input  logic [STRIPS-2:0][GROUP_W-1:0] spare_gid,
  output logic [$clog2(STRIPS)-1:0] spare_take,

  input  logic job_free,
  output logic job_push,
  output logic [GROUP_W-1:0] job_keep,
  output logic [GROUP_W-1:0] job_drop,
  output logic [JOIN_GROUPS-1:0] job_drop_hot,

  output logic [STRIPS-1:0] ticket_valid,
  output logic [STRIPS-1:0] ticket_grouped,
  output logic [STRIPS-1:0][GROUP_W-1:0] ticket_gid,
  input  logic [STRIPS-1:0] ticket_take,

  input  logic [GROUP_W-1:0] check_gid,
  output logic check_busy
);

  localparam int BOUNDS = STRIPS - 1;
  localparam int REFS = 4;
  localparam int SPARE_W = $clog2(STRIPS);
  localparam int ITEM_SPAN = CLOSE_DEPTH + CAPTURE_DEPTH;
  localparam int LEVELS = (ITEM_SPAN + OPEN_DEPTH - 1) / OPEN_DEPTH;
  localparam int ITEMS = LEVELS * OPEN_DEPTH;
  localparam int ITEM_COUNT_W = $clog2(ITEMS + 1);
  localparam int RANK_W = $clog2(OPEN_DEPTH + 1);

  // Boundary reference slots, east side of strip k then west side of strip k+1
  localparam int REF_EAST = 0;
  localparam int REF_EAST_PREV = 1;
  localparam int REF_WEST = 2;
  localparam int REF_WEST_PREV = 3;

  typedef struct packed {
    logic valid;
    logic [GROUP_W-1:0] gid;
  } group_tag_t;

  function automatic group_tag_t pick_tag(input group_tag_t [OPEN_DEPTH-1:0] tags,
                                          input logic [OPEN_DEPTH-1:0] hit);
    group_tag_t picked;
    picked = '0;
    for (int e = 0; e < OPEN_DEPTH; e++) begin
      picked |= tags[e] & {($bits(group_tag_t)){hit[e]}};
    end
    return picked;
  endfunction

  function automatic logic [ENTRY_W-1:0] pick_target(input logic [OPEN_DEPTH-1:0][ENTRY_W-1:0] targets,
                                                     input logic [OPEN_DEPTH-1:0] hit);
    logic [ENTRY_W-1:0] picked;
    picked = '0;
    for (int e = 0; e < OPEN_DEPTH; e++) begin
      picked |= targets[e] & {ENTRY_W{hit[e]}};
    end
    return picked;
  endfunction

  function automatic logic [OPEN_DEPTH-1:0] lowest(input logic [OPEN_DEPTH-1:0] bits);
    return OPEN_DEPTH'(lowest_one(16'(bits)));
  endfunction

  function automatic logic [OPEN_DEPTH-1:0] decode(input logic enable, input logic [ENTRY_W-1:0] entry);
    logic [OPEN_DEPTH-1:0] decoded;
    decoded = '0;
    decoded[entry] = enable;
    return decoded;
  endfunction

  // Union renaming
  // The stored tags and ticket items take a union one cycle late, so that the
  // late union of a row never reaches the tag registers' inputs. Only the
  // tags that are written, and the completion check, read the renamed
  // groups. The decisions compare the stored groups, and each stored tag
  // carries two flags, taken from registers only, that say whether it names
  // the dropped or the kept group of the pending rename. Two tags are the
  // same group when their stored groups agree or the rename joins them, so
  // a row right after a union sees its groups as they are after the union.
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] stored_tag;
  logic rename_pending;
  logic [GROUP_W-1:0] rename_from;
  logic [GROUP_W-1:0] rename_to;
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] tag;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] tag_valid;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] gone;

  function automatic group_tag_t renamed(input group_tag_t stored, input logic pending,
                                         input logic [GROUP_W-1:0] from, input logic [GROUP_W-1:0] to);
    renamed = stored;
    if (pending && stored.gid == from) begin
      renamed.gid = to;
    end
  endfunction

  typedef struct packed {
    logic valid;
    logic dropped;
    logic kept;
    logic [GROUP_W-1:0] gid;
  } group_view_t;

  function automatic logic same_group(input group_view_t a, input group_view_t b);
    return a.gid == b.gid || (a.dropped && b.kept) || (a.kept && b.dropped);
  endfunction

  function automatic group_view_t pick_view(input group_view_t [OPEN_DEPTH-1:0] views,
                                            input logic [OPEN_DEPTH-1:0] hit);
    group_view_t picked;
    picked = '0;
    for (int e = 0; e < OPEN_DEPTH; e++) begin
      picked |= views[e] & {($bits(group_view_t)){hit[e]}};
    end
    return picked;
  endfunction

  group_view_t [STRIPS-1:0][OPEN_DEPTH-1:0] view;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        view[s][e].valid = stored_tag[s][e].valid;
        view[s][e].dropped = rename_pending && stored_tag[s][e].gid == rename_from;
        view[s][e].kept = rename_pending && stored_tag[s][e].gid == rename_to;
        view[s][e].gid = stored_tag[s][e].gid;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        tag[s][e] = renamed(stored_tag[s][e], rename_pending, rename_from, rename_to);
        tag_valid[s][e] = stored_tag[s][e].valid;
      end
      gone[s] = merged[s] | closed[s];
    end
  end

  // Group compares between the entries of each strip
  // Every pair of stored tags in a strip is compared at the start of the
  // cycle, so that the merge decisions below only select compare results by
  // the head's entry masks.
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] same_entry;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        same_entry[s][e][e] = view[s][e].valid;
        for (int f = 0; f < e; f++) begin
          same_entry[s][e][f] = view[s][e].valid && view[s][f].valid && same_group(view[s][e], view[s][f]);
          same_entry[s][f][e] = same_entry[s][e][f];
        end
      end
    end
  end

  // Step 1: grouped merges inside each strip
  // Each extra cycle moves the lowest grouped merge of every strip, and at
  // most one of these moves may be a union. The union test is made for every
  // entry and its own target, and the lowest grouped merge selects one.
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] target_tag;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] merge_unites;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] grouped_merge;
  logic [STRIPS-1:0] move_any;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] low_merge;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] low_target_hit;
  logic [STRIPS-1:0] low_union;
  logic [STRIPS-1:0][GROUP_W-1:0] low_source_gid;
  group_tag_t [STRIPS-1:0] low_target_tag;
  group_tag_t [STRIPS-1:0] low_moved_tag;
  logic any_move;
  logic [STRIPS-1:0] low_chosen;
  logic [GROUP_W-1:0] low_keep;
  logic [GROUP_W-1:0] low_drop;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      grouped_merge[s] = merged[s] & tag_valid[s];
      move_any[s] = |grouped_merge[s];
      low_merge[s] = lowest(grouped_merge[s]);
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        target_tag[s][e] = pick_tag(stored_tag[s], decode(1'b1, target[s][e]));
        merge_unites[s][e] = target_tag[s][e].valid && !(|(decode(1'b1, target[s][e]) & same_entry[s][e]));
      end
      low_source_gid[s] = pick_tag(tag[s], low_merge[s]).gid;
      low_target_hit[s] = decode(move_any[s], pick_target(target[s], low_merge[s]));
      low_target_tag[s] = pick_tag(target_tag[s], low_merge[s]);
      low_moved_tag[s] = low_target_tag[s].valid ? renamed(low_target_tag[s], rename_pending, rename_from, rename_to)
                                                 : {1'b1, low_source_gid[s]};
      low_union[s] = |(low_merge[s] & merge_unites[s]);
    end

    any_move = |move_any;
    low_chosen = STRIPS'(lowest_one(16'(low_union)));
    low_keep = '0;
    low_drop = '0;
    for (int s = 0; s < STRIPS; s++) begin
      low_keep |= low_moved_tag[s].gid & {GROUP_W{low_chosen[s]}};
      low_drop |= low_source_gid[s] & {GROUP_W{low_chosen[s]}};
    end
  end

  // Merge classes of the one-cycle path
  // A class is a merge target with the entries merged into it. Its
  // representative is the target when that has a group, or else the lowest
  // grouped entry merged into it, and every other grouped member is tested
  // against the representative. A strip's first member that differs names
  // the strip's union, and the strip needs more than one union when any
  // differing member or its representative lies outside that pair.
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] target_hot;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] representative;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] member_hot;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] member_differs;
  logic [STRIPS-1:0] strip_union;
  logic [STRIPS-1:0] strip_several;
  group_view_t [STRIPS-1:0] strip_keep_view;
  group_view_t [STRIPS-1:0] strip_drop_view;
  logic [STRIPS-1:0][GROUP_W-1:0] strip_keep;
  logic [STRIPS-1:0][GROUP_W-1:0] strip_drop;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      logic [OPEN_DEPTH-1:0] first_member;
      logic [OPEN_DEPTH-1:0] first_representative;
      logic [OPEN_DEPTH-1:0] in_pair;

      for (int m = 0; m < OPEN_DEPTH; m++) begin
        logic [OPEN_DEPTH-1:0] lower_members;

        target_hot[s][m] = decode(1'b1, target[s][m]);
        lower_members = '0;
        for (int n = 0; n < m; n++) begin
          lower_members[n] = grouped_merge[s][n] && target[s][n] == target[s][m];
        end
        representative[s][m] = |(target_hot[s][m] & tag_valid[s]) ? target_hot[s][m] : lowest(lower_members);
        member_differs[s][m] = grouped_merge[s][m] && |(representative[s][m] & ~same_entry[s][m]);
      end

      // Grouped members of each target, for the target's moved group
      for (int t = 0; t < OPEN_DEPTH; t++) begin
        logic [OPEN_DEPTH-1:0] members;

        for (int m = 0; m < OPEN_DEPTH; m++) begin
          members[m] = grouped_merge[s][m] && target_hot[s][m][t];
        end
        member_hot[s][t] = lowest(members);
      end

      first_member = lowest(member_differs[s]);
      first_representative = '0;
      for (int m = 0; m < OPEN_DEPTH; m++) begin
        first_representative |= representative[s][m] & {OPEN_DEPTH{first_member[m]}};
      end
      for (int x = 0; x < OPEN_DEPTH; x++) begin
        in_pair[x] = |(same_entry[s][x] & (first_member | first_representative));
      end
      strip_several[s] = 1'b0;
      for (int m = 0; m < OPEN_DEPTH; m++) begin
        if (member_differs[s][m] && !(in_pair[m] && |(representative[s][m] & in_pair))) begin
          strip_several[s] = 1'b1;
        end
      end

      strip_union[s] = |member_differs[s];
      strip_keep_view[s] = pick_view(view[s], first_representative);
      strip_drop_view[s] = pick_view(view[s], first_member);
      strip_keep[s] = pick_tag(tag[s], first_representative).gid;
      strip_drop[s] = pick_tag(tag[s], first_member).gid;
    end
  end

  // Step 2: boundary references and pairs
  // A current-row reference to an entry that closed or merged away in this
  // row names the entry's new fragment, which has no group yet. A reference
  // to a merge target without a group reads the group moved into it, which
  // is that of the lowest grouped entry merged into it. Each boundary finds
  // its first group (base) and at most one other group to unite with.

  // Reference tags, stored for the decisions and renamed for the writes
  typedef struct packed {
    group_view_t stored;
    group_tag_t value;
  } reference_t;

  function automatic reference_t read_ref(input logic reused,
                                          input group_view_t [OPEN_DEPTH-1:0] stored,
                                          input group_tag_t [OPEN_DEPTH-1:0] value,
                                          input logic [OPEN_DEPTH-1:0] grouped,
                                          input logic [OPEN_DEPTH-1:0] hit,
                                          input logic [OPEN_DEPTH-1:0] into);
    reference_t found;
    group_view_t own;
    logic [OPEN_DEPTH-1:0] moved_hit;

    own = pick_view(stored, hit);
    moved_hit = lowest(into & grouped);
    if (reused) begin
      found = '0;
    end else if (!own.valid && moved_hit != '0) begin
      found.stored = pick_view(stored, moved_hit);
      found.value = pick_tag(value, moved_hit);
    end else begin
      found.stored = own;
      found.value = pick_tag(value, hit);
    end
    return found;
  endfunction

  group_view_t [BOUNDS-1:0][REFS-1:0] ref_tag;
  group_tag_t [BOUNDS-1:0][REFS-1:0] ref_value;
  logic [BOUNDS-1:0][REFS-1:0] ref_active;
  logic [BOUNDS-1:0][REFS-1:0] ref_differs;
  logic [BOUNDS-1:0] pair_any;
  logic [BOUNDS-1:0] local_union;
  logic [BOUNDS-1:0] local_third;
  group_tag_t [BOUNDS-1:0] local_base;
  logic [BOUNDS-1:0][REFS-1:0] base_hit;
  logic [BOUNDS-1:0][GROUP_W-1:0] local_other;

  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      logic [REFS-1:0] other_hit;
      logic [REFS-1:0] ref_valid;
      logic [REFS-1:0][REFS-1:0] same;
      reference_t [REFS-1:0] found;

      found[REF_EAST] = read_ref(east_reused[k], view[k], tag[k], grouped_merge[k], east_current[k], east_into[k]);
      found[REF_EAST_PREV] = read_ref(1'b0, view[k], tag[k], grouped_merge[k], east_old[k], east_old_into[k]);
      found[REF_WEST] = read_ref(west_reused[k+1], view[k+1], tag[k+1], grouped_merge[k+1],
                                 west_current[k+1], west_into[k+1]);
      found[REF_WEST_PREV] = read_ref(1'b0, view[k+1], tag[k+1], grouped_merge[k+1],
                                      west_old[k+1], west_old_into[k+1]);
      for (int r = 0; r < REFS; r++) begin
        ref_tag[k][r] = found[r].stored;
        ref_value[k][r] = found[r].value;
      end

      ref_active[k][REF_EAST] = east_hit[k] && (west_hit[k+1] || west_prev[k+1]);
      ref_active[k][REF_EAST_PREV] = east_prev[k] && west_hit[k+1];
      ref_active[k][REF_WEST] = west_hit[k+1] && (east_hit[k] || east_prev[k]);
      ref_active[k][REF_WEST_PREV] = west_prev[k+1] && east_hit[k];
      pair_any[k] = ref_active[k][REF_WEST] || ref_active[k][REF_WEST_PREV];

      // Pairwise compares keep the base, the second group and a third one apart
      for (int r = 0; r < REFS; r++) begin
        ref_valid[r] = ref_active[k][r] && ref_tag[k][r].valid;
        for (int q = 0; q < REFS; q++) begin
          same[r][q] = same_group(ref_tag[k][r], ref_tag[k][q]);
        end
      end
      base_hit[k] = REFS'(lowest_one(16'(ref_valid)));
      local_base[k] = '0;
      for (int r = 0; r < REFS; r++) begin
        local_base[k] |= ref_value[k][r] & {($bits(group_tag_t)){base_hit[k][r]}};
        ref_differs[k][r] = ref_valid[r] && !(|(base_hit[k] & same[r]));
      end
      local_third[k] = 1'b0;
      for (int r = 0; r < REFS; r++) begin
        for (int q = r + 1; q < REFS; q++) begin
          if (ref_differs[k][r] && ref_differs[k][q] && !same[r][q]) begin
            local_third[k] = 1'b1;
          end
        end
      end
      local_union[k] = |ref_differs[k];
      other_hit = REFS'(lowest_one(16'(ref_differs[k])));
      local_other[k] = '0;
      for (int r = 0; r < REFS; r++) begin
        local_other[k] |= ref_value[k][r].gid & {GROUP_W{other_hit[r]}};
      end
    end
  end

  // Bases compared across boundaries
  // A chain link compares a forward base with the next local base. Every
  // reference pair of the two boundaries is compared on the picked tags, and
  // the base picks only select the result, so that the compare runs in
  // parallel with the base selects.
  logic [BOUNDS-1:0][BOUNDS-1:0] base_same;

  always_comb begin
    base_same = '0;
    for (int j = 0; j < BOUNDS; j++) begin
      for (int k = j + 1; k < BOUNDS; k++) begin
        for (int r = 0; r < REFS; r++) begin
          for (int q = 0; q < REFS; q++) begin
            if (base_hit[j][r] && base_hit[k][q] && same_group(ref_tag[j][r], ref_tag[k][q])) begin
              base_same[j][k] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Components chained through a shared node in a middle strip
  logic [BOUNDS-1:0] link;
  group_tag_t [BOUNDS-1:0] forward_base;
  logic [BOUNDS-1:0][BOUNDS-1:0] forward_hot;
  group_tag_t [BOUNDS-1:0] chain_base;
  logic [BOUNDS-1:0] new_here;
  logic [BOUNDS-1:0][SPARE_W-1:0] new_rank;
  logic [BOUNDS-1:0][SPARE_W-1:0] spare_select;
  logic [SPARE_W-1:0] new_count;

  always_comb begin
    link[0] = 1'b0;
    for (int k = 1; k < BOUNDS; k++) begin
      link[k] = (ref_active[k-1][REF_WEST] && ref_active[k][REF_EAST] && shared_entry[k][0])
             || (ref_active[k-1][REF_WEST] && ref_active[k][REF_EAST_PREV] && shared_entry[k][1])
             || (ref_active[k-1][REF_WEST_PREV] && ref_active[k][REF_EAST] && shared_entry[k][2])
             || (ref_active[k-1][REF_WEST_PREV] && ref_active[k][REF_EAST_PREV] && shared_entry[k][3]);
    end

    for (int k = 0; k < BOUNDS; k++) begin
      if (k > 0 && link[k] && forward_base[(k+BOUNDS-1) % BOUNDS].valid) begin
        forward_base[k] = forward_base[(k+BOUNDS-1) % BOUNDS];
        forward_hot[k] = forward_hot[(k+BOUNDS-1) % BOUNDS];
      end else begin
        forward_base[k] = local_base[k];
        forward_hot[k] = BOUNDS'(1) << k;
      end
    end

    new_count = '0;
    for (int k = 0; k < BOUNDS; k++) begin
      new_here[k] = pair_any[k] && !forward_base[k].valid && (k == BOUNDS - 1 || !link[(k+1) % BOUNDS]);
      new_rank[k] = new_count;
      new_count = new_count + SPARE_W'(new_here[k]);
    end

    chain_base[BOUNDS-1] = forward_base[BOUNDS-1];
    spare_select[BOUNDS-1] = new_rank[BOUNDS-1];
    for (int k = BOUNDS - 2; k >= 0; k--) begin
      chain_base[k] = link[k+1] ? chain_base[k+1] : forward_base[k];
      spare_select[k] = link[k+1] ? spare_select[k+1] : new_rank[k];
    end
  end

  // Union candidates: one per boundary and one per chain link
  localparam int CANDIDATES = 2 * BOUNDS - 1;

  logic [CANDIDATES-1:0] cand_valid;
  logic [CANDIDATES-1:0][GROUP_W-1:0] cand_keep;
  logic [CANDIDATES-1:0][GROUP_W-1:0] cand_drop;
  logic [CANDIDATES-1:0] cand_first;
  logic any_union;
  logic several_unions;
  logic [GROUP_W-1:0] keep;
  logic [GROUP_W-1:0] drop;

  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      cand_valid[k] = local_union[k];
      cand_keep[k] = local_base[k].gid;
      cand_drop[k] = local_other[k];
    end
    for (int k = 1; k < BOUNDS; k++) begin
      logic forward_same;

      forward_same = 1'b0;
      for (int j = 0; j < k; j++) begin
        forward_same |= forward_hot[k-1][j] && base_same[j][k];
      end
      cand_valid[BOUNDS + k - 1] = link[k] && forward_base[k-1].valid && local_base[k].valid
                                && !forward_same;
      cand_keep[BOUNDS + k - 1] = forward_base[k-1].gid;
      cand_drop[BOUNDS + k - 1] = local_base[k].gid;
    end

    cand_first = CANDIDATES'(lowest_one(16'(cand_valid)));
    any_union = |cand_valid;
    several_unions = |local_third;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (cand_valid[i] && cand_valid[j]) begin
          several_unions = 1'b1;
        end
      end
    end
    keep = '0;
    drop = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      keep |= cand_keep[i] & {GROUP_W{cand_first[i]}};
      drop |= cand_drop[i] & {GROUP_W{cand_first[i]}};
    end
  end

  // One union per row
  // A merge union and a boundary union count once when they name the same
  // two groups, which is the usual case: the boundary still sees the merged
  // entry's group on another member. A boundary candidate is the same union
  // when every group that its boundaries see is one of the merge's two, which
  // is tested on the references so that the test runs beside the candidate
  // select. The union of the row is then the merge union, and the merge
  // unions of other strips must name the same two groups.
  logic merge_union;
  logic move_union;
  logic merge_several;
  logic [STRIPS-1:0] merge_chosen;
  logic [STRIPS-1:0] strip_in_merge;
  group_view_t merge_keep;
  group_view_t merge_drop;
  logic [GROUP_W-1:0] merge_keep_gid;
  logic [GROUP_W-1:0] merge_drop_gid;
  logic [JOIN_GROUPS-1:0] merge_drop_hot;
  logic [BOUNDS-1:0] seen_in_merge;
  logic [CANDIDATES-1:0] cand_same;
  logic need_extra;
  logic [GROUP_W-1:0] union_keep;
  logic [GROUP_W-1:0] union_drop;

  always_comb begin
    move_union = |low_union;
    merge_union = |strip_union;
    merge_chosen = STRIPS'(lowest_one(16'(strip_union)));
    merge_keep = '0;
    merge_drop = '0;
    merge_keep_gid = '0;
    merge_drop_gid = '0;
    merge_drop_hot = merge_chosen == '0 ? group_hot('0) : '0;
    for (int s = 0; s < STRIPS; s++) begin
      merge_keep |= strip_keep_view[s] & {($bits(group_view_t)){merge_chosen[s]}};
      merge_drop |= strip_drop_view[s] & {($bits(group_view_t)){merge_chosen[s]}};
      merge_keep_gid |= strip_keep[s] & {GROUP_W{merge_chosen[s]}};
      merge_drop_gid |= strip_drop[s] & {GROUP_W{merge_chosen[s]}};
      merge_drop_hot |= group_hot(strip_drop[s]) & {JOIN_GROUPS{merge_chosen[s]}};
    end

    for (int s = 0; s < STRIPS; s++) begin
      strip_in_merge[s] = (same_group(strip_keep_view[s], merge_keep) || same_group(strip_keep_view[s], merge_drop))
                       && (same_group(strip_drop_view[s], merge_keep) || same_group(strip_drop_view[s], merge_drop));
    end
    merge_several = |strip_several || |(strip_union & ~merge_chosen & ~strip_in_merge);

    for (int k = 0; k < BOUNDS; k++) begin
      seen_in_merge[k] = 1'b1;
      for (int r = 0; r < REFS; r++) begin
        if (ref_active[k][r] && ref_tag[k][r].valid
            && !same_group(ref_tag[k][r], merge_keep) && !same_group(ref_tag[k][r], merge_drop)) begin
          seen_in_merge[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < BOUNDS; k++) begin
      cand_same[k] = seen_in_merge[k];
    end
    for (int k = 1; k < BOUNDS; k++) begin
      cand_same[BOUNDS + k - 1] = cand_same[k-1] && seen_in_merge[k];
      if (k > 1) begin
        cand_same[BOUNDS + k - 1] &= cand_same[BOUNDS + k - 2];
      end
    end

    need_extra = several_unions || merge_several || (merge_union && |(cand_valid & ~cand_same));

    // An extra cycle with a grouped move unites only by that move
    if (need_extra && any_move) begin
      union_keep = low_keep;
      union_drop = low_drop;
    end else if (!need_extra && merge_union) begin
      union_keep = merge_keep_gid;
      union_drop = merge_drop_gid;
    end else begin
      union_keep = keep;
      union_drop = drop;
    end
  end

  // The early compares must agree with direct compares of the selected tags
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int s = 0; s < STRIPS; s++) begin
        if (head_valid[s]) begin
          assert (west_hit[s] == |west_current[s] && west_prev[s] == |west_old[s]);
          assert (east_hit[s] == |east_current[s] && east_prev[s] == |east_old[s]);
          assert (west_reused[s] == |(west_current[s] & gone[s]) && east_reused[s] == |(east_current[s] & gone[s]));
          assert (any_closed[s] == |closed[s]);
          assert (shared_entry[s] == (s > 0 && s < BOUNDS ?
                                      {|(west_old[s] & east_old[s]), |(west_old[s] & east_current[s] & ~gone[s]),
                                       |(west_current[s] & east_old[s] & ~gone[s]), |(west_current[s] & east_current[s])}
                                      : 4'b0000));
        end
      end
      for (int s = 0; s < STRIPS; s++) begin
        assert (low_union[s] == (move_any[s] && pick_tag(tag[s], low_target_hit[s]).valid
                                 && pick_tag(tag[s], low_target_hit[s]).gid != low_source_gid[s]));
        assert (low_target_tag[s] == pick_tag(stored_tag[s], low_target_hit[s]));
      end
      assert (job_drop_hot == group_hot(job_drop));
      assert (!job_push || job_keep != job_drop);
      for (int k = 1; k < BOUNDS; k++) begin
        assert (cand_valid[BOUNDS + k - 1] == (link[k] && forward_base[k-1].valid && local_base[k].valid
                                               && forward_base[k-1].gid != local_base[k].gid));
      end
    end
  end

  // Group of each component after the row
  logic [BOUNDS-1:0][GROUP_W-1:0] final_gid;

  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      final_gid[k] = chain_base[k].valid ? chain_base[k].gid : spare_gid[spare_select[k]];
    end
  end

  // Step 3 and 4: closes and the entries' new tags
  // Old tags follow the old fragment through the pairs, and closes take them.
  // Partial tags carry the grouped merges of an extra cycle.
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] moved_tag;
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] old_tag;
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] final_tag;
  group_tag_t [STRIPS-1:0][OPEN_DEPTH-1:0] part_tag;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] grouped_close;
  logic [STRIPS-1:0] move_commit;
  logic full_union;
  logic partial_commit;
  logic partial_union;
  logic union_commit;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      logic [OPEN_DEPTH-1:0] west_write;
      logic [OPEN_DEPTH-1:0] west_keep;
      logic [OPEN_DEPTH-1:0] east_write;
      logic [OPEN_DEPTH-1:0] east_keep;
      group_tag_t west_final;
      group_tag_t east_final;

      west_write = s > 0 && ref_active[(s+BOUNDS-1) % BOUNDS][REF_WEST] ? west_current[s] : '0;
      west_keep = s > 0 && ref_active[(s+BOUNDS-1) % BOUNDS][REF_WEST_PREV] ? west_old[s] : '0;
      east_write = s < BOUNDS && ref_active[s % BOUNDS][REF_EAST] ? east_current[s] : '0;
      east_keep = s < BOUNDS && ref_active[s % BOUNDS][REF_EAST_PREV] ? east_old[s] : '0;
      west_final = {1'b1, final_gid[(s+BOUNDS-1) % BOUNDS]};
      east_final = {1'b1, final_gid[s % BOUNDS]};

      for (int e = 0; e < OPEN_DEPTH; e++) begin
        if (tag[s][e].valid) begin
          moved_tag[s][e] = tag[s][e];
        end else begin
          moved_tag[s][e] = pick_tag(tag[s], member_hot[s][e]);
        end

        if (west_keep[e]) begin
          old_tag[s][e] = west_final;
        end else if (east_keep[e]) begin
          old_tag[s][e] = east_final;
        end else begin
          old_tag[s][e] = moved_tag[s][e];
        end

        if (west_write[e]) begin
          final_tag[s][e] = west_final;
        end else if (east_write[e]) begin
          final_tag[s][e] = east_final;
        end else if (gone[s][e]) begin
          final_tag[s][e] = '0;
        end else begin
          final_tag[s][e] = old_tag[s][e];
        end

        if (move_commit[s] && low_merge[s][e]) begin
          part_tag[s][e] = '0;
        end else if (move_commit[s] && low_target_hit[s][e]) begin
          part_tag[s][e] = low_moved_tag[s];
        end else begin
          part_tag[s][e] = tag[s][e];
        end

        grouped_close[s][e] = closed[s][e] && (tag_valid[s][e] || west_keep[e] || east_keep[e]);
      end

    end
  end

  // Commit
  logic heads_ready;
  logic full_commit;

  assign heads_ready = &head_valid;
  assign full_union = any_union || merge_union;
  assign full_commit = heads_ready && !need_extra && (!full_union || job_free)
                    && new_count <= spare_count;
  assign partial_commit = heads_ready && need_extra && (any_move ? (!move_union || job_free) : job_free);
  assign partial_union = partial_commit && (!any_move || move_union);
  assign union_commit = full_commit ? full_union : partial_union;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      move_commit[s] = partial_commit && any_move && move_any[s] && (!low_union[s] || low_chosen[s]);
    end
  end

  // Dropped group, decoded before the late selects
  // The group accumulators take the dropped group as a one-hot word, so every
  // candidate is decoded first and the commit logic selects the decoded word.
  function automatic logic [JOIN_GROUPS-1:0] group_hot(input logic [GROUP_W-1:0] gid);
    logic [JOIN_GROUPS-1:0] decoded;
    decoded = '0;
    decoded[gid] = 1'b1;
    return decoded;
  endfunction

  logic [JOIN_GROUPS-1:0] low_drop_hot;
  logic [JOIN_GROUPS-1:0] drop_hot;

  always_comb begin
    low_drop_hot = low_chosen == '0 ? group_hot('0) : '0;
    for (int s = 0; s < STRIPS; s++) begin
      low_drop_hot |= group_hot(low_source_gid[s]) & {JOIN_GROUPS{low_chosen[s]}};
    end
    drop_hot = cand_first == '0 ? group_hot('0) : '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      drop_hot |= group_hot(cand_drop[i]) & {JOIN_GROUPS{cand_first[i]}};
    end
  end

  always_comb begin
    if (need_extra && any_move) begin
      job_drop_hot = low_drop_hot;
    end else if (!need_extra && merge_union) begin
      job_drop_hot = merge_drop_hot;
    end else begin
      job_drop_hot = drop_hot;
    end
  end

  assign head_pop = full_commit;
  assign spare_take = full_commit ? new_count : '0;
  assign job_push = union_commit;
  assign job_keep = union_keep;
  assign job_drop = union_drop;

  // Open tags
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stored_tag <= '0;
      rename_pending <= 1'b0;
      rename_from <= '0;
      rename_to <= '0;
      row_retired <= 1'b0;
    end else begin
      stored_tag <= full_commit ? final_tag : part_tag;
      rename_pending <= union_commit;
      rename_from <= union_drop;
      rename_to <= union_keep;
      row_retired <= full_commit;
    end
  end

  // Ticket items, one per close
  // Each strip keeps an item for every record of a close that has not been
  // taken, which is at most the records of its close queue and its capture
  // queue. Items take consecutive places in record order, and place q lies in
  // bank q mod D at level q / D, so the closes of one row fill different
  // banks and every bank is written at most once per row. The banks are
  // written whenever the strip's head row has closes and only the pointers
  // and live bits wait for the commit, which keeps full_commit off the item
  // data. A head that is not valid still shows the last row, whose closes
  // could overrun the live items, so it writes nothing.
  typedef struct packed {
    logic grouped;
    logic [GROUP_W-1:0] gid;
  } ticket_item_t;

  ticket_item_t [STRIPS-1:0][OPEN_DEPTH-1:0][LEVELS-1:0] item;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][LEVELS-1:0] item_live;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][LEVELS-1:0] item_write;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][LEVELS-1:0] item_read;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][LEVELS-1:0] item_busy;
  logic [STRIPS-1:0][ITEM_COUNT_W-1:0] item_count;
  logic [STRIPS-1:0][RANK_W-1:0] close_count;
  logic rename_check;

  assign rename_check = rename_to == check_gid;

  for (genvar s = 0; s < STRIPS; s++) begin : g_item
    logic [ENTRY_W-1:0] write_bank;
    logic [LEVELS-1:0] write_level;
    logic [OPEN_DEPTH-1:0] read_bank;
    logic [LEVELS-1:0] read_level;
    logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] select;
    logic [OPEN_DEPTH-1:0] bank_write;
    ticket_item_t [OPEN_DEPTH-1:0] bank_item;
    logic [ENTRY_W:0] next_bank;
    ticket_item_t head_item;

    // Bank of each close from its rank among the row's closes
    always_comb begin
      logic [RANK_W-1:0] rank;
      logic [ENTRY_W:0] place;

      rank = '0;
      select = '0;
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        place = (ENTRY_W + 1)'(rank) + (ENTRY_W + 1)'(write_bank);
        if (place >= (ENTRY_W + 1)'(OPEN_DEPTH)) begin
          place = place - (ENTRY_W + 1)'(OPEN_DEPTH);
        end
        for (int b = 0; b < OPEN_DEPTH; b++) begin
          select[b][e] = closed[s][e] && place == (ENTRY_W + 1)'(b);
        end
        rank = rank + RANK_W'(closed[s][e]);
      end
      close_count[s] = rank;
      next_bank = (ENTRY_W + 1)'(write_bank) + (ENTRY_W + 1)'(rank);
    end

    // Item of each bank, and its level: one past the write level for banks
    // west of the write bank, since their place comes after the wrap
    always_comb begin
      for (int b = 0; b < OPEN_DEPTH; b++) begin
        bank_write[b] = head_valid[s] && |select[b];
        bank_item[b] = '0;
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          bank_item[b].grouped |= select[b][e] && grouped_close[s][e];
          bank_item[b].gid |= old_tag[s][e].gid & {GROUP_W{select[b][e]}};
        end
        for (int l = 0; l < LEVELS; l++) begin
          item_write[s][b][l] = bank_write[b]
                             && (b >= int'(write_bank) ? write_level[l] : write_level[(l + LEVELS - 1) % LEVELS]);
          item_read[s][b][l] = read_bank[b] && read_level[l];
        end
      end
    end

    // Item storage
    for (genvar b = 0; b < OPEN_DEPTH; b++) begin : g_bank
      for (genvar l = 0; l < LEVELS; l++) begin : g_level
        logic item_clk;
        logic rename_hit;
        ticket_item_t stored;

        assign rename_hit = rename_pending && stored.gid == rename_from;

        clu_clock_gate u_gate (
          .clk      (clk_core),
          .enable   (item_write[s][b][l] || rename_hit),
          .scan_en  (scan_en),
          .gated_clk(item_clk)
        );

        always_ff @(posedge item_clk) begin
          if (item_write[s][b][l]) begin
            stored <= bank_item[b];
          end else begin
            stored.gid <= rename_to;
          end
        end

        assign item[s][b][l] = stored;
        assign item_busy[s][b][l] = item_live[s][b][l] && stored.grouped
                                 && (rename_hit ? rename_check : stored.gid == check_gid);
      end
    end

    // Head item, renamed as the stored tags are
    always_comb begin
      head_item = '0;
      for (int b = 0; b < OPEN_DEPTH; b++) begin
        for (int l = 0; l < LEVELS; l++) begin
          head_item |= item[s][b][l] & {($bits(ticket_item_t)){item_read[s][b][l]}};
        end
      end
      ticket_valid[s] = item_count[s] != '0;
      ticket_grouped[s] = head_item.grouped;
      ticket_gid[s] = rename_pending && head_item.gid == rename_from ? rename_to : head_item.gid;
    end

    // Fill level after the row and without it
    // Both sums are formed from registers and the head, and full_commit
    // only selects, so the commit does not pass through the adder.
    logic [ITEM_COUNT_W-1:0] count_kept;
    logic [ITEM_COUNT_W-1:0] count_committed;

    assign count_kept = item_count[s] - ITEM_COUNT_W'(ticket_take[s]);
    assign count_committed = item_count[s] + ITEM_COUNT_W'(close_count[s]) - ITEM_COUNT_W'(ticket_take[s]);

    // Pointers, fill level and live bits
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        write_bank <= '0;
        write_level <= LEVELS'(1);
        read_bank <= OPEN_DEPTH'(1);
        read_level <= LEVELS'(1);
        item_count[s] <= '0;
        item_live[s] <= '0;
      end else begin
        if (full_commit) begin
          if (next_bank >= (ENTRY_W + 1)'(OPEN_DEPTH)) begin
            write_bank <= ENTRY_W'(next_bank - (ENTRY_W + 1)'(OPEN_DEPTH));
            write_level <= {write_level[LEVELS-2:0], write_level[LEVELS-1]};
          end else begin
            write_bank <= ENTRY_W'(next_bank);
          end
        end
        if (ticket_take[s]) begin
          read_bank <= {read_bank[OPEN_DEPTH-2:0], read_bank[OPEN_DEPTH-1]};
          if (read_bank[OPEN_DEPTH-1]) begin
            read_level <= {read_level[LEVELS-2:0], read_level[LEVELS-1]};
          end
        end
        item_count[s] <= full_commit ? count_committed : count_kept;
        item_live[s] <= (item_live[s] & ~(item_read[s] & {ITEMS{ticket_take[s]}}))
                      | (item_write[s] & {ITEMS{full_commit}});
      end
    end
  end

  // Completion check
  // A group is complete when no open entry and no live grouped item names it.
  // A union job is applied in the cycle after the union, while the stored
  // tags still name the dropped group, so the check reads the renamed tags.
  // The matches are ORed as one vector. Written as a sequential loop, they
  // were mapped by one of the ABC scripts as a chain through all the compares.
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] open_match;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        open_match[s][e] = tag[s][e].valid && tag[s][e].gid == check_gid;
      end
    end
  end

  assign check_busy = |{open_match, item_busy};

endmodule
