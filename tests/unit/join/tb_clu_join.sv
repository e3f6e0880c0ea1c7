// Unit testbench for the boundary merge
module tb_clu_join;
  import clu_pkg::*;

  localparam int MAX_FRAGS = 1 << 20;

  // Plusargs
  int seed;
  int rows;
  int send_delay;
  int edge_pct;
  int close_pct;
  int merge_pct;
  int lane_pct;
  int link_pct;
  int rate_mode;
  int new_max;
  int new_pct;
  string pattern;
  int boundary;
  int period;
  int min_row_rate;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #6667ps clk_core = ~clk_core;

  // DUT
  logic [STRIPS-1:0] clo_valid;
  logic [STRIPS-1:0][CLO_W-1:0] clo_data;
  logic [STRIPS-1:0] clo_ready;
  logic [STRIPS-1:0] link_valid;
  logic [STRIPS-1:0][ROW_W-1:0] link_row;
  logic [STRIPS-1:0] link_adjacent;
  logic [STRIPS-1:0] link_west_hit;
  logic [STRIPS-1:0][ENTRY_W-1:0] link_west_entry;
  logic [STRIPS-1:0] link_west_prev;
  logic [STRIPS-1:0][ENTRY_W-1:0] link_west_prev_entry;
  logic [STRIPS-1:0] link_east_hit;
  logic [STRIPS-1:0][ENTRY_W-1:0] link_east_entry;
  logic [STRIPS-1:0] link_east_prev;
  logic [STRIPS-1:0][ENTRY_W-1:0] link_east_prev_entry;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_merged;
  logic [STRIPS-1:0][OPEN_DEPTH*ENTRY_W-1:0] link_target;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_alloc;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_closed;
  logic [STRIPS-1:0][4:0] link_overflows;
  logic row_retired;
  logic [STRIPS-1:0] lane_valid;
  logic [STRIPS-1:0][63:0] lane_record;
  logic [STRIPS-1:0] lane_ready;

  clu_join dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (1'b0),
    .clo_valid           (clo_valid),
    .clo_data            (clo_data),
    .clo_ready           (clo_ready),
    .link_valid          (link_valid),
    .link_row            (link_row),
    .link_adjacent       (link_adjacent),
    .link_west_hit       (link_west_hit),
    .link_west_entry     (link_west_entry),
    .link_west_prev      (link_west_prev),
    .link_west_prev_entry(link_west_prev_entry),
    .link_east_hit       (link_east_hit),
    .link_east_entry     (link_east_entry),
    .link_east_prev      (link_east_prev),
    .link_east_prev_entry(link_east_prev_entry),
    .link_merged         (link_merged),
    .link_target         (link_target),
    .link_alloc          (link_alloc),
    .link_closed         (link_closed),
    .link_overflows      (link_overflows),
    .row_retired         (row_retired),
    .lane_valid          (lane_valid),
    .lane_record         (lane_record),
    .lane_ready          (lane_ready)
  );

  // Stimulus records
  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic adjacent;
    logic west_hit;
    logic [ENTRY_W-1:0] west_entry;
    logic west_prev;
    logic [ENTRY_W-1:0] west_prev_entry;
    logic east_hit;
    logic [ENTRY_W-1:0] east_entry;
    logic east_prev;
    logic [ENTRY_W-1:0] east_prev_entry;
    logic [OPEN_DEPTH-1:0] merged;
    logic [OPEN_DEPTH*ENTRY_W-1:0] target;
    logic [OPEN_DEPTH-1:0] alloc;
    logic [OPEN_DEPTH-1:0] closed;
    logic [4:0] overflows;
  } link_word_t;

  link_word_t link_words[STRIPS][$];
  strip_record_t strip_records[STRIPS][$];
  int record_row[STRIPS][$];
  int record_frag[STRIPS][$];
  bit record_grouped[STRIPS][$];
  string expected[$];
  int expected_count[string];

  // Fragment model
  int uf_parent[];
  int alias_of[];
  int frag_entry[];
  strip_record_t frag_data[];
  int frag_strip[];
  int frag_count;
  int closed_frags[$];
  strip_record_t closed_data[$];
  int closed_strip[$];

  function automatic int uf_find(int f);
    while (uf_parent[f] != f) begin
      uf_parent[f] = uf_parent[uf_parent[f]];
      f = uf_parent[f];
    end
    return f;
  endfunction

  function automatic void uf_union(int a, int b);
    int ra;
    int rb;
    ra = uf_find(a);
    rb = uf_find(b);
    if (ra != rb) begin
      uf_parent[rb] = ra;
    end
  endfunction

  function automatic int holder(int f);
    while (alias_of[f] != f) begin
      f = alias_of[f];
    end
    return f;
  endfunction

  function automatic int pick(int percent);
    return int'($urandom_range(99, 0) < percent);
  endfunction

  function automatic logic [SUM_W-1:0] sat_sum(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b);
    int t;
    t = int'(a) + int'(b);
    return t > 4095 ? 12'd4095 : SUM_W'(t);
  endfunction

  function automatic string record_key(int lane, logic [63:0] rec);
    return $sformatf("%0d_%016h", lane, rec);
  endfunction

  function automatic cluster_record_t to_cluster(strip_record_t r, int strip);
    cluster_record_t c;
    c = '0;
    c.first_row = r.first_row;
    c.first_col = GCOL_W'(strip * STRIP_COLS + int'(r.min_col));
    c.width_m1 = GCOL_W'(int'(r.max_col) - int'(r.min_col));
    c.length_m1 = ROW_W'(int'(r.last_row) - int'(r.first_row));
    c.sum = r.sum;
    c.q_first = r.q_first;
    c.q_last = r.q_last;
    c.overflow = r.overflow;
    return c;
  endfunction

  // Directed patterns
  // Each one repeats every period rows, at the boundary between strips
  // boundary-1 and boundary:
  //   pair    two one-pixel fragments that touch across the boundary, closed
  //           in the next row
  //   line    a full line, one fragment in every strip, closed in the next row
  //   all     pairs on all three boundaries, closed in the next row
  //   rotate  a pair on boundaries 1, 2 and 3 in turn, one per row
  //   union   pairs on the boundary and the next one, then a run that
  //           continues both fragments of the middle strip (one merge and one
  //           union), closed in the row after
  //   chain   pairs on all three boundaries (groups X, Y and Z west to
  //           east), then a union of X into Y in strip 1 that leaves strip
  //           0's member of X untouched, and in the next row a union of Z
  //           into Y in strip 2 while strip 0's X member touches Y again,
  //           closed in the row after
  //   grouped two fragments of strip 1 joined to strip 0 in turn and one
  //           joined to strip 2, then one run of strip 1 merges the last two
  //           into the first (two grouped merges, one union)
  //   grouped_free  the same into a fragment of strip 1 without a group
  typedef struct {
    bit close_all;
    int merge_from;
    int merge_also;
    int merge_to;
    int new_count;
    int west;
    int east;
  } script_t;

  localparam int NEW_FRAG = 100;

  function automatic script_t script_row(int i, int s);
    script_t sc;
    int phase;
    int k;
    sc = '{close_all: 0, merge_from: -1, merge_also: -1, merge_to: -1, new_count: 0, west: -1, east: -1};
    phase = i % period;
    k = boundary;
    case (pattern)
      "pair": begin
        if (phase == 0 && s == k - 1) begin sc.new_count = 1; sc.east = NEW_FRAG; end
        if (phase == 0 && s == k) begin sc.new_count = 1; sc.west = NEW_FRAG; end
        sc.close_all = phase == 1;
      end
      "line", "all": begin
        if (phase == 0) begin
          sc.new_count = pattern == "line" || s == 0 || s == STRIPS - 1 ? 1 : 2;
          sc.west = s > 0 ? NEW_FRAG : -1;
          sc.east = s < STRIPS - 1 ? NEW_FRAG + sc.new_count - 1 : -1;
        end
        sc.close_all = phase == 1;
      end
      "rotate": begin
        k = 1 + i % (STRIPS - 1);
        if (s == k - 1) begin sc.new_count = 1; sc.east = NEW_FRAG; end
        if (s == k) begin sc.new_count = 1; sc.west = NEW_FRAG; end
        sc.close_all = 1;
      end
      "union": begin
        if (phase == 0) begin
          if (s == k - 1) begin sc.new_count = 1; sc.east = NEW_FRAG; end
          if (s == k) begin sc.new_count = 2; sc.west = NEW_FRAG; sc.east = NEW_FRAG + 1; end
          if (s == k + 1) begin sc.new_count = 1; sc.west = NEW_FRAG; end
        end
        if (phase == 1) begin
          sc.close_all = s != k;
          if (s == k) begin sc.merge_from = 1; sc.merge_to = 0; sc.west = 0; sc.east = 0; end
        end
        sc.close_all |= phase == 2;
      end
      "chain": begin
        case (s)
          0: begin
            if (phase == 0) begin sc.new_count = 1; sc.east = NEW_FRAG; end
            if (phase == 2) sc.east = 0;
          end
          1: begin
            if (phase == 0) begin sc.new_count = 2; sc.west = NEW_FRAG + 1; sc.east = NEW_FRAG; end
            if (phase == 1) begin sc.merge_from = 1; sc.merge_to = 0; sc.east = 0; end
            if (phase == 2) begin sc.west = 0; sc.east = 0; end
          end
          2: begin
            if (phase == 0) begin sc.new_count = 2; sc.west = NEW_FRAG; sc.east = NEW_FRAG + 1; end
            if (phase == 1) begin sc.west = 0; sc.east = 1; end
            if (phase == 2) begin sc.merge_from = 1; sc.merge_to = 0; sc.west = 0; sc.east = 0; end
          end
          default: begin
            if (phase == 0) begin sc.new_count = 1; sc.west = NEW_FRAG; end
            if (phase == 1 || phase == 2) sc.west = 0;
          end
        endcase
        sc.close_all = phase == 3;
      end
      "grouped": begin
        // strip 1 entries: 0 and 1 joined to strip 0, 2 joined to strip 2
        if (s == 0) begin
          if (phase == 0) begin sc.new_count = 1; sc.east = NEW_FRAG; end
          if (phase >= 1 && phase <= 4) sc.east = 0;
        end
        if (s == 1) begin
          if (phase == 0) begin sc.new_count = 1; sc.west = NEW_FRAG; end
          if (phase == 2) begin sc.new_count = 1; sc.west = NEW_FRAG; end
          if (phase == 3) begin sc.new_count = 1; sc.east = NEW_FRAG; end
          if (phase == 4) begin sc.merge_from = 1; sc.merge_also = 2; sc.merge_to = 0; sc.west = 0; sc.east = 0; end
        end
        if (s == 2) begin
          if (phase == 3) begin sc.new_count = 1; sc.west = NEW_FRAG; end
          if (phase == 4) sc.west = 0;
        end
        sc.close_all = phase == 5;
      end
      "grouped_free": begin
        // strip 1 entry 0 has no group, 1 is joined to strip 0 and 2 to strip 2
        if (s == 0) begin
          if (phase == 1) begin sc.new_count = 1; sc.east = NEW_FRAG; end
          if (phase >= 2 && phase <= 3) sc.east = 0;
        end
        if (s == 1) begin
          if (phase == 0) sc.new_count = 1;
          if (phase == 1) begin sc.new_count = 1; sc.west = NEW_FRAG; end
          if (phase == 2) begin sc.new_count = 1; sc.east = NEW_FRAG; end
          if (phase == 3) begin sc.merge_from = 1; sc.merge_also = 2; sc.merge_to = 0; sc.west = 0; sc.east = 0; end
        end
        if (s == 2) begin
          if (phase == 2) begin sc.new_count = 1; sc.west = NEW_FRAG; end
          if (phase == 3) sc.west = 0;
        end
        sc.close_all = phase == 4;
      end
      default: $fatal(1, "unknown pattern %s", pattern);
    endcase
    return sc;
  endfunction

  // Generator
  int entry_frag[STRIPS][OPEN_DEPTH];
  int west_owner[STRIPS];
  int east_owner[STRIPS];
  int stat_joined;
  int stat_grouped_records;
  int stat_four_strips;
  int component_size[int];

  task automatic generate_rows();
    int row_number;
    int prev_row;
    int adjacent;
    link_word_t word[STRIPS];
    int current_frag[STRIPS][OPEN_DEPTH];
    int east_prev_frag[STRIPS];
    int west_prev_frag[STRIPS];

    uf_parent = new[MAX_FRAGS];
    alias_of = new[MAX_FRAGS];
    frag_entry = new[MAX_FRAGS];
    frag_data = new[MAX_FRAGS];
    frag_strip = new[MAX_FRAGS];
    frag_count = 0;
    for (int s = 0; s < STRIPS; s++) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        entry_frag[s][e] = -1;
      end
      west_owner[s] = -1;
      east_owner[s] = -1;
    end

    prev_row = -10;
    for (int i = 0; i <= rows; i++) begin
      int last;
      last = i == rows;

      // Row number, with an occasional frame jump
      if (pattern != "" && !last) begin
        row_number = i % 1000;
      end else if (i == 0 || last || prev_row == 1023 || pick(2)) begin
        do begin
          row_number = $urandom_range(1023, 0);
        end while (row_number == prev_row + 1);
      end else begin
        row_number = prev_row + 1;
      end
      adjacent = row_number == prev_row + 1;

      for (int s = 0; s < STRIPS; s++) begin
        int closing[OPEN_DEPTH];
        int merging[OPEN_DEPTH];
        int is_target[OPEN_DEPTH];
        int fresh[OPEN_DEPTH];
        int candidates[$];
        int present[$];
        int new_count;
        int col_pool[$];
        int last_pool[$];
        int overflow_count;
        int h;
        int new_entries[$];
        script_t sc;

        word[s] = '0;
        word[s].row = ROW_W'(row_number);
        word[s].adjacent = adjacent[0];
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          closing[e] = 0;
          merging[e] = 0;
          is_target[e] = 0;
          fresh[e] = 0;
        end

        // Closes
        if (pattern != "") begin
          sc = script_row(i, s);
        end
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (entry_frag[s][e] >= 0 && (!adjacent || last || (pattern == "" ? pick(close_pct) : sc.close_all))) begin
            closing[e] = 1;
          end
        end

        // Merges into the lowest entry of each class
        if (pattern != "") begin
          if (!last && sc.merge_from >= 0) begin
            merging[sc.merge_from] = 1;
            is_target[sc.merge_to] = 1;
            word[s].merged[sc.merge_from] = 1'b1;
            word[s].target[sc.merge_from*ENTRY_W +: ENTRY_W] = ENTRY_W'(sc.merge_to);
          end
          if (!last && sc.merge_also >= 0) begin
            merging[sc.merge_also] = 1;
            word[s].merged[sc.merge_also] = 1'b1;
            word[s].target[sc.merge_also*ENTRY_W +: ENTRY_W] = ENTRY_W'(sc.merge_to);
          end
        end else if (adjacent && !last && pick(merge_pct)) begin
          int tries;
          tries = $urandom_range(3, 1);
          for (int n = 0; n < tries; n++) begin
            int t;
            int e;
            t = $urandom_range(OPEN_DEPTH - 1, 0);
            e = $urandom_range(OPEN_DEPTH - 1, 0);
            if (t < e && entry_frag[s][t] >= 0 && entry_frag[s][e] >= 0 && !closing[t] && !closing[e]
                && !merging[t] && !merging[e] && !is_target[e]) begin
              merging[e] = 1;
              is_target[t] = 1;
              word[s].merged[e] = 1'b1;
              word[s].target[e*ENTRY_W +: ENTRY_W] = ENTRY_W'(t);
            end
          end
        end

        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (merging[e]) begin
            int t;
            int ft;
            int fe;
            t = int'(word[s].target[e*ENTRY_W +: ENTRY_W]);
            ft = entry_frag[s][t];
            fe = entry_frag[s][e];
            alias_of[fe] = ft;
            uf_union(ft, fe);
            if ({frag_data[fe].first_row, frag_data[fe].first_row_col}
                < {frag_data[ft].first_row, frag_data[ft].first_row_col}) begin
              frag_data[ft].first_row = frag_data[fe].first_row;
              frag_data[ft].first_row_col = frag_data[fe].first_row_col;
              frag_data[ft].q_first = frag_data[fe].q_first;
            end
            if (frag_data[fe].min_col < frag_data[ft].min_col) begin
              frag_data[ft].min_col = frag_data[fe].min_col;
            end
            if (frag_data[fe].max_col > frag_data[ft].max_col) begin
              frag_data[ft].max_col = frag_data[fe].max_col;
            end
            frag_data[ft].sum = sat_sum(frag_data[ft].sum, frag_data[fe].sum);
          end
        end

        // Records of the closed entries, in entry order
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (closing[e]) begin
            word[s].closed[e] = 1'b1;
            strip_records[s].push_back(frag_data[entry_frag[s][e]]);
            record_row[s].push_back(i);
            record_frag[s].push_back(entry_frag[s][e]);
            closed_frags.push_back(entry_frag[s][e]);
            closed_data.push_back(frag_data[entry_frag[s][e]]);
            closed_strip.push_back(s);
          end
        end

        // Continuing fragments take this row
        for (int c = 0; c < STRIP_COLS; c++) begin
          col_pool.push_back(c);
          last_pool.push_back(c);
        end
        col_pool.shuffle();
        last_pool.shuffle();
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          current_frag[s][e] = -1;
          if (entry_frag[s][e] >= 0 && !closing[e] && !merging[e]) begin
            int f;
            int lo;
            int hi;
            f = entry_frag[s][e];
            current_frag[s][e] = f;
            frag_data[f].last_row = ROW_W'(row_number);
            frag_data[f].last_row_col = LCOL_W'(last_pool.pop_front());
            frag_data[f].q_last = TOT_W'($urandom_range(15, 0));
            lo = $urandom_range(31, 0);
            hi = $urandom_range(31, lo);
            if (LCOL_W'(lo) < frag_data[f].min_col) begin
              frag_data[f].min_col = LCOL_W'(lo);
            end
            if (LCOL_W'(hi) > frag_data[f].max_col) begin
              frag_data[f].max_col = LCOL_W'(hi);
            end
            frag_data[f].sum = sat_sum(frag_data[f].sum, SUM_W'($urandom_range(400, 0)));
            present.push_back(e);
          end
        end

        // New fragments take free, then closed, then merged entries
        if (pattern != "") begin
          new_count = last ? 0 : sc.new_count;
        end else begin
          new_count = last || !pick(new_pct) ? 0 : $urandom_range(new_max, 1);
        end
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (entry_frag[s][e] < 0) begin
            candidates.push_back(e);
          end
        end
        if (pattern == "") begin
          candidates.shuffle();
        end
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (closing[e] || merging[e]) begin
            if (pattern == "" && pick(50)) begin
              candidates.push_front(e);
            end else begin
              candidates.push_back(e);
            end
          end
        end
        for (int n = 0; n < new_count && candidates.size() > 0; n++) begin
          int e;
          int f;
          int lo;
          int hi;
          e = candidates.pop_front();
          f = frag_count;
          frag_count++;
          uf_parent[f] = f;
          alias_of[f] = f;
          frag_entry[f] = e;
          frag_strip[f] = s;
          frag_data[f] = '0;
          frag_data[f].first_row = ROW_W'(row_number);
          frag_data[f].first_row_col = LCOL_W'(col_pool.pop_front());
          frag_data[f].q_first = TOT_W'($urandom_range(15, 0));
          frag_data[f].last_row = ROW_W'(row_number);
          frag_data[f].last_row_col = LCOL_W'(last_pool.pop_front());
          frag_data[f].q_last = TOT_W'($urandom_range(15, 0));
          lo = $urandom_range(31, 0);
          hi = $urandom_range(31, lo);
          frag_data[f].min_col = LCOL_W'(lo);
          frag_data[f].max_col = LCOL_W'(hi);
          frag_data[f].sum = SUM_W'($urandom_range(pick(5) ? 4095 : 300, 0));
          current_frag[s][e] = f;
          fresh[e] = 1;
          word[s].alloc[e] = 1'b1;
          present.push_back(e);
          new_entries.push_back(e);
        end

        // Overflow records of this row
        overflow_count = pattern == "" && pick(3) ? $urandom_range(2, 1) : 0;
        word[s].overflows = 5'(overflow_count);
        for (int n = 0; n < overflow_count; n++) begin
          strip_record_t r;
          int lo;
          r = strip_record_t'({$urandom, $urandom});
          lo = $urandom_range(31, 0);
          r.min_col = LCOL_W'(lo);
          r.max_col = LCOL_W'($urandom_range(31, lo));
          r.first_row = ROW_W'(row_number);
          r.last_row = ROW_W'(row_number);
          r.overflow = 1'b1;
          strip_records[s].push_back(r);
          record_row[s].push_back(i);
          record_frag[s].push_back(-1);
          expected.push_back(record_key(s, to_cluster(r, s)));
        end

        // Edge owners. A column that stays hit keeps its fragment, and a
        // scripted row can let an open fragment touch the edge again.
        west_prev_frag[s] = -1;
        if (adjacent && west_owner[s] >= 0) begin
          h = holder(west_owner[s]);
          west_prev_frag[s] = h;
          word[s].west_prev = 1'b1;
          word[s].west_prev_entry = ENTRY_W'(frag_entry[h]);
          if (!closing[frag_entry[h]] && (pattern == "" ? pick(70) : sc.west == frag_entry[h])) begin
            word[s].west_hit = 1'b1;
            word[s].west_entry = ENTRY_W'(frag_entry[h]);
          end
        end else if (pattern != "") begin
          if (sc.west >= NEW_FRAG && !last) begin
            word[s].west_hit = 1'b1;
            word[s].west_entry = ENTRY_W'(new_entries[sc.west - NEW_FRAG]);
          end else if (sc.west >= 0 && sc.west < NEW_FRAG && !last && current_frag[s][sc.west] >= 0) begin
            word[s].west_hit = 1'b1;
            word[s].west_entry = ENTRY_W'(sc.west);
          end
        end else if (present.size() > 0 && pick(edge_pct)) begin
          word[s].west_hit = 1'b1;
          word[s].west_entry = ENTRY_W'(present[$urandom_range(present.size() - 1, 0)]);
        end

        east_prev_frag[s] = -1;
        if (adjacent && east_owner[s] >= 0) begin
          h = holder(east_owner[s]);
          east_prev_frag[s] = h;
          word[s].east_prev = 1'b1;
          word[s].east_prev_entry = ENTRY_W'(frag_entry[h]);
          if (!closing[frag_entry[h]] && (pattern == "" ? pick(70) : sc.east == frag_entry[h])) begin
            word[s].east_hit = 1'b1;
            word[s].east_entry = ENTRY_W'(frag_entry[h]);
          end
        end else if (pattern != "") begin
          if (sc.east >= NEW_FRAG && !last) begin
            word[s].east_hit = 1'b1;
            word[s].east_entry = ENTRY_W'(new_entries[sc.east - NEW_FRAG]);
          end else if (sc.east >= 0 && sc.east < NEW_FRAG && !last && current_frag[s][sc.east] >= 0) begin
            word[s].east_hit = 1'b1;
            word[s].east_entry = ENTRY_W'(sc.east);
          end
        end else if (present.size() > 0 && pick(edge_pct)) begin
          word[s].east_hit = 1'b1;
          word[s].east_entry = ENTRY_W'(present[$urandom_range(present.size() - 1, 0)]);
        end

        // Table after the row
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          entry_frag[s][e] = current_frag[s][e];
        end
        west_owner[s] = word[s].west_hit ? entry_frag[s][word[s].west_entry] : -1;
        east_owner[s] = word[s].east_hit ? entry_frag[s][word[s].east_entry] : -1;
      end

      // Boundary pairs
      for (int k = 0; k < STRIPS - 1; k++) begin
        int east_frag;
        int west_frag;
        east_frag = word[k].east_hit ? entry_frag[k][word[k].east_entry] : -1;
        west_frag = word[k+1].west_hit ? entry_frag[k+1][word[k+1].west_entry] : -1;
        if (east_frag >= 0 && west_frag >= 0) begin
          uf_union(east_frag, west_frag);
        end
        if (east_prev_frag[k] >= 0 && west_frag >= 0) begin
          uf_union(east_prev_frag[k], west_frag);
        end
        if (east_frag >= 0 && west_prev_frag[k+1] >= 0) begin
          uf_union(east_frag, west_prev_frag[k+1]);
        end
      end

      for (int s = 0; s < STRIPS; s++) begin
        link_words[s].push_back(word[s]);
      end
      prev_row = row_number;
    end

    // Expected records: one per component of closed strip records
    begin
      int members[int][$];
      foreach (closed_frags[n]) begin
        members[uf_find(closed_frags[n])].push_back(n);
      end
      foreach (members[root]) begin
        int strips_hit;
        strips_hit = 0;
        component_size[root] = members[root].size();
        foreach (members[root][m]) begin
          strips_hit |= 1 << closed_strip[members[root][m]];
        end
        if (strips_hit == 15) begin
          stat_four_strips++;
        end
        if (members[root].size() == 1) begin
          int n;
          n = members[root][0];
          expected.push_back(record_key(closed_strip[n], to_cluster(closed_data[n], closed_strip[n])));
        end else begin
          cluster_record_t c;
          int first_key;
          int last_key;
          int min_col;
          int max_col;
          int first_row;
          int last_row;
          int sum;
          int q_first;
          int q_last;
          first_key = 1 << 30;
          last_key = -1;
          min_col = 1000;
          max_col = -1;
          sum = 0;
          q_first = 0;
          q_last = 0;
          first_row = 0;
          last_row = 0;
          foreach (members[root][m]) begin
            int n;
            int base;
            strip_record_t r;
            n = members[root][m];
            r = closed_data[n];
            base = closed_strip[n] * STRIP_COLS;
            if (int'(r.first_row) * 1024 + base + int'(r.first_row_col) < first_key) begin
              first_key = int'(r.first_row) * 1024 + base + int'(r.first_row_col);
              first_row = int'(r.first_row);
              q_first = int'(r.q_first);
            end
            if (int'(r.last_row) * 1024 + base + int'(r.last_row_col) > last_key) begin
              last_key = int'(r.last_row) * 1024 + base + int'(r.last_row_col);
              last_row = int'(r.last_row);
              q_last = int'(r.q_last);
            end
            if (base + int'(r.min_col) < min_col) begin
              min_col = base + int'(r.min_col);
            end
            if (base + int'(r.max_col) > max_col) begin
              max_col = base + int'(r.max_col);
            end
            sum += int'(r.sum);
          end
          c = '0;
          c.first_row = ROW_W'(first_row);
          c.first_col = GCOL_W'(min_col);
          c.width_m1 = GCOL_W'(max_col - min_col);
          c.length_m1 = ROW_W'(last_row - first_row);
          c.sum = sum > 4095 ? 12'd4095 : SUM_W'(sum);
          c.q_first = TOT_W'(q_first);
          c.q_last = TOT_W'(q_last);
          c.joined = 1'b1;
          expected.push_back(record_key(min_col / STRIP_COLS, c));
          stat_joined++;
          stat_grouped_records += members[root].size();
        end
      end
    end

    for (int s = 0; s < STRIPS; s++) begin
      foreach (record_frag[s][n]) begin
        record_grouped[s].push_back(record_frag[s][n] >= 0 && component_size[uf_find(record_frag[s][n])] > 1);
      end
    end

    foreach (expected[n]) begin
      if (expected_count.exists(expected[n])) begin
        expected_count[expected[n]]++;
      end else begin
        expected_count[expected[n]] = 1;
      end
    end
  endtask

  // Rows are issued to the strips only while fewer than LINK_DEPTH are open
  int issued = 0;
  int retired = 0;
  int link_sent[STRIPS] = '{default: 0};
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (row_retired) begin
      retired <= retired + 1;
    end
  end

  // A strip holds a row while its close queue could not take the row's
  // records, so that late records hold the rows in the rate runs. The random
  // rows can close more than a strip ever does, and these wait for an empty
  // queue only.
  int next_record[STRIPS] = '{default: 0};
  int row_records[STRIPS][$];
  int records_before[STRIPS][$];
  int first_issue = -1;
  int last_issue = -1;
  bit close_room;

  always_comb begin
    close_room = 1'b1;
    if (issued < rows + 1) begin
      for (int s = 0; s < STRIPS; s++) begin
        if (records_before[s][issued] > next_record[s]
            && records_before[s][issued] + row_records[s][issued] - next_record[s] > CLOSE_DEPTH) begin
          close_room = 1'b0;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && issued < rows + 1 && issued - retired < LINK_DEPTH && close_room
        && pick(rate_mode ? 100 : 85)) begin
      issued <= issued + 1;
      if (first_issue < 0) first_issue <= cycle;
      last_issue <= cycle;
    end
  end

  // Strip models: link words after the row is issued, records after the link word
  int link_time[STRIPS][$];
  int pass_sent[STRIPS][$];
  int credit_stalls[STRIPS] = '{default: 0};
  int sent_cycles[STRIPS] = '{default: 0};
  int latency_min = 1000;
  int latency_max = 0;
  int ready_history[STRIPS] = '{default: 0};

  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    always @(posedge clk_core) begin
      link_valid[s] <= 1'b0;
      if (rst_core_n && link_sent[s] < issued && pick(rate_mode ? 100 : link_pct)) begin
        link_word_t w;
        w = link_words[s][link_sent[s]];
        link_valid[s] <= 1'b1;
        link_row[s] <= w.row;
        link_adjacent[s] <= w.adjacent;
        link_west_hit[s] <= w.west_hit;
        link_west_entry[s] <= w.west_entry;
        link_west_prev[s] <= w.west_prev;
        link_west_prev_entry[s] <= w.west_prev_entry;
        link_east_hit[s] <= w.east_hit;
        link_east_entry[s] <= w.east_entry;
        link_east_prev[s] <= w.east_prev;
        link_east_prev_entry[s] <= w.east_prev_entry;
        link_merged[s] <= w.merged;
        link_target[s] <= w.target;
        link_alloc[s] <= w.alloc;
        link_closed[s] <= w.closed;
        link_overflows[s] <= w.overflows;
        link_time[s].push_back(cycle + (rate_mode ? 1 : $urandom_range(4, 0)));
        link_sent[s] <= link_sent[s] + 1;
      end
    end

    // The strip samples clo_ready and sends send_delay cycles after a high ready
    always @(posedge clk_core) begin
      logic allowed;
      allowed = ((ready_history[s] >> (send_delay - 1)) & 1) == 1;
      ready_history[s] <= (ready_history[s] << 1) | int'(clo_ready[s]);
      clo_valid[s] <= 1'b0;
      if (!allowed && next_record[s] < strip_records[s].size()
          && record_row[s][next_record[s]] < link_time[s].size()
          && link_time[s][record_row[s][next_record[s]]] <= cycle) begin
        credit_stalls[s]++;
      end
      if (allowed && next_record[s] < strip_records[s].size()) begin
        int row_index;
        row_index = record_row[s][next_record[s]];
        if (row_index < link_time[s].size() && link_time[s][row_index] <= cycle) begin
          sent_cycles[s]++;
          clo_valid[s] <= 1'b1;
          clo_data[s] <= strip_records[s][next_record[s]];
          if (!record_grouped[s][next_record[s]]) begin
            pass_sent[s].push_back(cycle + 1);
          end
          next_record[s] <= next_record[s] + 1;
        end
      end
    end
  end

  // Lanes
  int received;
  int errors;
  int lane_taken[STRIPS];
  int lane_first_valid[STRIPS];
  logic [STRIPS-1:0] lane_valid_seen = '0;

  always @(posedge clk_core) begin
    for (int s = 0; s < STRIPS; s++) begin
      // Cycle in which the record now on the lane first showed
      if (lane_valid[s] && !lane_valid_seen[s]) begin
        lane_first_valid[s] = cycle;
      end
      lane_valid_seen[s] <= lane_valid[s] && !lane_ready[s];
      if (lane_valid[s] && lane_ready[s]) begin
        string key;
        key = record_key(s, lane_record[s]);
        received++;
        lane_taken[s]++;
        if (!lane_record[s][0]) begin
          int sent;
          sent = pass_sent[s].pop_front();
          if (lane_first_valid[s] - sent < latency_min) latency_min = lane_first_valid[s] - sent;
          if (lane_first_valid[s] - sent > latency_max) latency_max = lane_first_valid[s] - sent;
        end
        if (!expected_count.exists(key) || expected_count[key] == 0) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR unexpected record lane %0d %016h at cycle %0d", s, lane_record[s], cycle);
          end
        end else begin
          expected_count[key]--;
        end
      end
      lane_ready[s] <= rate_mode ? 1'b1 : pick(lane_pct) == 1;
    end
  end

  // Queue bounds
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (dut.g_capture[0].u_capture.count > CAPTURE_DEPTH || dut.g_capture[1].u_capture.count > CAPTURE_DEPTH
          || dut.g_capture[2].u_capture.count > CAPTURE_DEPTH || dut.g_capture[3].u_capture.count > CAPTURE_DEPTH) begin
        errors++;
        $display("ERROR capture queue overflow at cycle %0d", cycle);
      end
    end
  end

  // Ticket items
  // The banks may write only places that hold no live item, each take must
  // find a live head item, and the fill level must match the live bits.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int s = 0; s < STRIPS; s++) begin
        if ((dut.u_engine.item_write[s] & dut.u_engine.item_live[s]) != '0) begin
          errors++;
          $display("ERROR strip %0d ticket item store overflow at cycle %0d", s, cycle);
        end
        if (dut.ticket_take[s] && (dut.u_engine.item_read[s] & dut.u_engine.item_live[s]) == '0) begin
          errors++;
          $display("ERROR strip %0d record taken without a live ticket item at cycle %0d", s, cycle);
        end
        if (int'(dut.u_engine.item_count[s]) != $countones(dut.u_engine.item_live[s])) begin
          errors++;
          $display("ERROR strip %0d ticket item count %0d against %0d live items at cycle %0d",
                   s, dut.u_engine.item_count[s], $countones(dut.u_engine.item_live[s]), cycle);
        end
        if (int'(dut.u_engine.item_count[s]) > cov_items_max) cov_items_max = int'(dut.u_engine.item_count[s]);
      end
    end
  end

  // Spare groups
  // Every held spare and candidate is a different group that is neither free
  // nor holding a sum, and a spare that the engine takes is named by no open
  // entry and no live ticket item.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      int owner[int];
      owner.delete();
      for (int i = 0; i < int'(dut.u_groups.held); i++) begin
        int g;
        g = int'(dut.u_groups.spare_list[i]);
        if (owner.exists(g)) begin
          errors++;
          $display("ERROR spare group %0d held twice at cycle %0d", g, cycle);
        end
        owner[g] = i;
      end
      for (int j = 0; j < STRIPS - 1; j++) begin
        if (dut.u_groups.candidate[j]) begin
          int g;
          g = int'(dut.u_groups.candidate_gid[j]);
          if (owner.exists(g)) begin
            errors++;
            $display("ERROR candidate group %0d also held as a spare at cycle %0d", g, cycle);
          end
          owner[g] = STRIPS + j;
        end
      end
      foreach (owner[g]) begin
        if (dut.u_groups.free[g] || !dut.u_groups.empty[g]) begin
          errors++;
          $display("ERROR spare group %0d is free or holds a sum at cycle %0d", g, cycle);
        end
      end
      for (int i = 0; i < int'(dut.spare_take); i++) begin
        int g;
        g = int'(dut.spare_gid[i]);
        if (i >= int'(dut.u_groups.held)) begin
          errors++;
          $display("ERROR spare %0d taken with %0d held at cycle %0d", i, dut.u_groups.held, cycle);
        end
        for (int s = 0; s < STRIPS; s++) begin
          for (int e = 0; e < OPEN_DEPTH; e++) begin
            if (dut.u_engine.stored_tag[s][e].valid && int'(dut.u_engine.stored_tag[s][e].gid) == g) begin
              errors++;
              $display("ERROR spare group %0d taken while strip %0d entry %0d holds it at cycle %0d", g, s, e, cycle);
            end
          end
          for (int b = 0; b < OPEN_DEPTH; b++) begin
            for (int l = 0; l < dut.u_engine.LEVELS; l++) begin
              if (dut.u_engine.item_live[s][b][l] && dut.u_engine.item[s][b][l].grouped
                  && int'(dut.u_engine.item[s][b][l].gid) == g) begin
                errors++;
                $display("ERROR spare group %0d taken while a ticket item of strip %0d names it at cycle %0d", g, s, cycle);
              end
            end
          end
        end
      end
    end
  end

  // Rate and latency probes
  int record_cycles;
  int first_record_cycle;
  int last_record_cycle;
  int engine_busy_cycles;
  int extra_cycles;

  int cov_union_rows;
  int cov_partial_union;
  int cov_partial_move;
  int cov_wait_job;
  int cov_wait_spare;
  int cov_wait_other;
  int cov_items_max;
  int cov_link;
  int cov_new2;
  int cov_reuse_ref;
  int cov_closing_prev;
  int cov_groups_max;
  int cov_job_queued;

  always @(posedge clk_core) begin
    if (rst_core_n && &dut.link_head_valid) begin
      engine_busy_cycles++;
      if (!dut.u_engine.full_commit) begin
        extra_cycles++;
        if (dut.u_engine.partial_commit && !dut.u_engine.any_move) cov_partial_union++;
        else if (dut.u_engine.partial_commit) cov_partial_move++;
        else if (dut.u_engine.any_union && !dut.u_engine.job_free) cov_wait_job++;
        else if (dut.u_engine.new_count > dut.u_engine.spare_count) cov_wait_spare++;
        else cov_wait_other++;
      end else begin
        if (dut.u_engine.any_union) cov_union_rows++;
        if (dut.u_engine.link != 0) cov_link++;
        if (dut.u_engine.new_count >= 2) cov_new2++;
        for (int k = 0; k < STRIPS - 1; k++) begin
          if (dut.u_engine.ref_active[k][0] && |(dut.east_current[k] & dut.u_engine.gone[k])) cov_reuse_ref++;
          if (dut.u_engine.ref_active[k][2] && |(dut.west_current[k+1] & dut.u_engine.gone[k+1])) cov_reuse_ref++;
          if (dut.u_engine.ref_active[k][1] && |(dut.east_old[k] & dut.closed[k])) cov_closing_prev++;
          if (dut.u_engine.ref_active[k][3] && |(dut.west_old[k+1] & dut.closed[k+1])) cov_closing_prev++;
        end
      end
    end
    if (rst_core_n && dut.u_groups.queued_valid) cov_job_queued++;
    if (rst_core_n && JOIN_GROUPS - $countones(dut.u_groups.free) > cov_groups_max) begin
      cov_groups_max = JOIN_GROUPS - $countones(dut.u_groups.free);
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rows=%d", rows)) rows = 2000;
    if (!$value$plusargs("send_delay=%d", send_delay)) send_delay = 2;
    if (!$value$plusargs("edge_pct=%d", edge_pct)) edge_pct = 40;
    if (!$value$plusargs("close_pct=%d", close_pct)) close_pct = 25;
    if (!$value$plusargs("merge_pct=%d", merge_pct)) merge_pct = 30;
    if (!$value$plusargs("lane_pct=%d", lane_pct)) lane_pct = 70;
    if (!$value$plusargs("link_pct=%d", link_pct)) link_pct = 80;
    if (!$value$plusargs("rate=%d", rate_mode)) rate_mode = 0;
    if (!$value$plusargs("new_max=%d", new_max)) new_max = 3;
    if (!$value$plusargs("new_pct=%d", new_pct)) new_pct = 75;
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "";
    if (!$value$plusargs("boundary=%d", boundary)) boundary = 1;
    if (!$value$plusargs("period=%d", period)) period = 2;
    if (!$value$plusargs("min_row_rate=%d", min_row_rate)) min_row_rate = 0;
    void'($urandom(seed));

    generate_rows();
    for (int s = 0; s < STRIPS; s++) begin
      int total;
      total = 0;
      for (int i = 0; i <= rows; i++) begin
        row_records[s].push_back(0);
      end
      foreach (record_row[s][n]) begin
        row_records[s][record_row[s][n]]++;
      end
      for (int i = 0; i <= rows; i++) begin
        records_before[s].push_back(total);
        total += row_records[s][i];
      end
    end

    clo_valid = '0;
    link_valid = '0;
    lane_ready = '0;

    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;

    begin
      int limit;
      limit = 40 * (rows + 100) + 10000;
      while (cycle < limit && (received < expected.size() || retired < rows + 1)) begin
        @(posedge clk_core);
      end
      repeat (20) @(posedge clk_core);
    end

    foreach (expected_count[key]) begin
      if (expected_count[key] != 0) begin
        errors++;
        if (errors < 40) begin
          $display("ERROR missing record %s (%0d)", key, expected_count[key]);
        end
      end
    end
    if (retired != rows + 1) begin
      errors++;
      $display("ERROR retired %0d rows of %0d", retired, rows + 1);
    end

    $display("seed %0d rows %0d cycles %0d records %0d expected %0d joined %0d from %0d members",
             seed, rows + 1, cycle, received, expected.size(), stat_joined, stat_grouped_records);

    // Rows taken per cycle while the rows were offered
    begin
      real row_rate;
      row_rate = 100.0 * rows / (last_issue - first_issue);
      $display("row rate %0.1f%% (%0d rows in %0d cycles)", row_rate, rows + 1, last_issue - first_issue + 1);
      if (row_rate < real'(min_row_rate)) begin
        errors++;
        $display("ERROR row rate %0.1f%% below %0d%%", row_rate, min_row_rate);
      end
    end
    $display("engine cycles %0d, cycles without retire %0d", engine_busy_cycles, extra_cycles);
    $display("  extra: multi union %0d, multi move %0d, wait job %0d, spare %0d, other %0d",
             cov_partial_union, cov_partial_move, cov_wait_job, cov_wait_spare, cov_wait_other);
    $display("  rows with one union %0d, chained components %0d, two or more new groups %0d, second job place taken %0d",
             cov_union_rows, cov_link, cov_new2, cov_job_queued);
    $display("  reused entry as current owner %0d, closing prev holder %0d, four-strip clusters %0d, groups held max %0d, items max %0d",
             cov_reuse_ref, cov_closing_prev, stat_four_strips, cov_groups_max, cov_items_max);
    $display("  credit stalls %0d %0d %0d %0d, records sent %0d %0d %0d %0d, pass-through latency %0d..%0d",
             credit_stalls[0], credit_stalls[1], credit_stalls[2], credit_stalls[3],
             sent_cycles[0], sent_cycles[1], sent_cycles[2], sent_cycles[3], latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
