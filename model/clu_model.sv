// Reference model of the cluster finder, used by the testbench as its scoreboard
package clu_model_pkg;
  import clu_pkg::*;

  // Running sums of one fragment or joined group
  typedef struct {
    int first_row;
    int first_row_col;
    int q_first;
    int last_row;
    int last_row_col;
    int q_last;
    int min_col;
    int max_col;
    int sum;
    int strip_mask;
  } cluster_sums_t;

  // A closed cluster before the shape and ratio check
  typedef struct {
    cluster_record_t record;
    int close_tag;
  } closed_record_t;

  // One row as the periphery sends it; idle counts empty cycles instead
  class clu_row;
    int idle;
    int number;
    logic [COLS-1:0] hit;
    logic [4*COLS-1:0] tot;

    // ToT of pixels without a hit is random, since the design must ignore it
    function new(int number = 0);
      this.number = number & 1023;
      idle = 0;
      hit = '0;
      for (int i = 0; i < COLS / 8; i++) tot[32*i +: 32] = $urandom();
    endfunction

    function void set_pixel(int col, int value = -1);
      hit[col] = 1'b1;
      tot[4*col +: 4] = (value < 0) ? 4'($urandom_range(15)) : 4'(value);
    endfunction

    function void set_span(int first, int last);
      for (int c = first; c <= last; c++) set_pixel(c);
    endfunction
  endclass

  // Configuration that the lanes apply
  class clu_config;
    bit shape_enable;
    int ratio_lo;
    int ratio_hi;
    logic [7:0] shape[2][1024];
    bit written[2][1024];

    function new();
      shape_enable = 0;
      ratio_lo = 0;
      ratio_hi = 1023;
      foreach (written[t, a]) begin
        written[t][a] = 0;
        shape[t][a] = 'x;
      end
    endfunction

    function clu_config copy();
      clu_config other = new();
      other.shape_enable = shape_enable;
      other.ratio_lo = ratio_lo;
      other.ratio_hi = ratio_hi;
      other.shape = shape;
      other.written = written;
      return other;
    endfunction

    // Register part back to reset values, tables untouched
    function void reset_registers();
      shape_enable = 0;
      ratio_lo = 0;
      ratio_hi = 1023;
    endfunction

    static function int table_of(cluster_record_t record);
      return (record.first_col >= 2 * STRIP_COLS) ? 1 : 0;
    endfunction

    static function int address_of(cluster_record_t record);
      int length = int'(record.length_m1) + 1;
      if (length > 32) length = 32;
      return {record.first_row[9:5], 5'(length - 1)};
    endfunction

    // Shape and ratio check; returns 1 when kept, and the record as written.
    // A word that was never written reads as a fail of the bench itself.
    function bit check(cluster_record_t record, output cluster_record_t written_record,
                       output bit unknown_word);
      bit allow = 1;
      logic [6:0] angle = '0;
      longint low_side;
      longint middle;
      longint high_side;
      int t = table_of(record);
      int a = address_of(record);

      unknown_word = 0;
      if (shape_enable) begin
        if (!written[t][a]) unknown_word = 1;
        allow = shape[t][a][7];
        angle = shape[t][a][6:0];
      end

      low_side = longint'(ratio_lo) * longint'(record.sum);
      middle = 256 * (longint'(record.q_first) + longint'(record.q_last));
      high_side = longint'(ratio_hi) * longint'(record.sum);

      written_record = record;
      written_record.angle = angle;
      return allow && (low_side <= middle) && (middle <= high_side);
    endfunction
  endclass

  class clu_model;
    // Union-find over fragments; strip merges and boundary joins both union
    int parent[$];
    cluster_sums_t sums[$];
    bit emitted[$];

    // Open-cluster table of each strip
    bit entry_valid[STRIPS][OPEN_DEPTH];
    logic [STRIP_COLS-1:0] entry_mask[STRIPS][OPEN_DEPTH];
    int entry_node[STRIPS][OPEN_DEPTH];

    // Previous row as the strips saw it
    logic [STRIP_COLS-1:0] previous_hits[STRIPS];
    int previous_row;
    bit have_previous;
    int previous_west[STRIPS];
    int previous_east[STRIPS];

    closed_record_t closed_queue[$];

    longint rows;
    longint closed;
    longint overflows;
    int max_open;

    function new();
      reset();
    endfunction

    function void reset();
      parent.delete();
      sums.delete();
      emitted.delete();
      closed_queue.delete();
      foreach (entry_valid[s, e]) begin
        entry_valid[s][e] = 0;
        entry_mask[s][e] = '0;
        entry_node[s][e] = -1;
      end
      foreach (previous_hits[s]) begin
        previous_hits[s] = '0;
        previous_west[s] = -1;
        previous_east[s] = -1;
      end
      previous_row = 0;
      have_previous = 0;
      rows = 0;
      closed = 0;
      overflows = 0;
      max_open = 0;
    endfunction

    // Union-find operations
    function int find(int node);
      int root = node;
      while (parent[root] != root) root = parent[root];
      while (parent[node] != root) begin
        int next = parent[node];
        parent[node] = root;
        node = next;
      end
      return root;
    endfunction

    static function cluster_sums_t empty_sums();
      cluster_sums_t s;
      s.first_row = 1 << 30;
      s.first_row_col = 0;
      s.q_first = 0;
      s.last_row = -1;
      s.last_row_col = 0;
      s.q_last = 0;
      s.min_col = 1 << 30;
      s.max_col = -1;
      s.sum = 0;
      s.strip_mask = 0;
      return s;
    endfunction

    static function cluster_sums_t combine(cluster_sums_t a, cluster_sums_t b);
      cluster_sums_t c = a;
      if (b.first_row < c.first_row || (b.first_row == c.first_row && b.first_row_col < c.first_row_col)) begin
        c.first_row = b.first_row;
        c.first_row_col = b.first_row_col;
        c.q_first = b.q_first;
      end
      if (b.last_row > c.last_row || (b.last_row == c.last_row && b.last_row_col > c.last_row_col)) begin
        c.last_row = b.last_row;
        c.last_row_col = b.last_row_col;
        c.q_last = b.q_last;
      end
      if (b.min_col < c.min_col) c.min_col = b.min_col;
      if (b.max_col > c.max_col) c.max_col = b.max_col;
      c.sum = a.sum + b.sum;
      c.strip_mask = a.strip_mask | b.strip_mask;
      return c;
    endfunction

    static function cluster_sums_t add_pixels(cluster_sums_t s, int row, int strip,
                                              logic [STRIP_COLS-1:0] mask, logic [4*COLS-1:0] tot);
      for (int c = 0; c < STRIP_COLS; c++) begin
        if (mask[c]) begin
          int col = strip * STRIP_COLS + c;
          int value = int'(tot[4*col +: 4]);
          cluster_sums_t p;
          p.first_row = row;
          p.first_row_col = col;
          p.q_first = value;
          p.last_row = row;
          p.last_row_col = col;
          p.q_last = value;
          p.min_col = col;
          p.max_col = col;
          p.sum = value;
          p.strip_mask = 1 << strip;
          s = combine(s, p);
        end
      end
      return s;
    endfunction

    function int new_node(cluster_sums_t s);
      parent.push_back(parent.size());
      sums.push_back(s);
      emitted.push_back(0);
      return parent.size() - 1;
    endfunction

    function void unite(int a, int b);
      int ra;
      int rb;
      if (a < 0 || b < 0) return;
      ra = find(a);
      rb = find(b);
      if (ra == rb) return;
      if (rb < ra) begin
        int t = ra;
        ra = rb;
        rb = t;
      end
      parent[rb] = ra;
      sums[ra] = combine(sums[ra], sums[rb]);
    endfunction

    static function cluster_record_t make_record(cluster_sums_t s, bit overflow);
      cluster_record_t r;
      r.first_row = ROW_W'(s.first_row);
      r.first_col = GCOL_W'(s.min_col);
      r.width_m1 = GCOL_W'(s.max_col - s.min_col);
      r.length_m1 = ROW_W'(s.last_row - s.first_row);
      r.sum = (s.sum > 4095) ? 12'd4095 : SUM_W'(s.sum);
      r.q_first = TOT_W'(s.q_first);
      r.q_last = TOT_W'(s.q_last);
      r.angle = '0;
      r.split = 1'b0;
      r.overflow = overflow;
      r.joined = ($countones(s.strip_mask) > 1);
      return r;
    endfunction

    function void emit(cluster_sums_t s, bit overflow, int tag);
      closed_record_t c;
      c.record = make_record(s, overflow);
      c.close_tag = tag;
      closed_queue.push_back(c);
      closed++;
      if (overflow) overflows++;
    endfunction

    // Apply one row that the design accepted. Records of clusters that close
    // in this row are appended to closed_queue with the row's tag.
    function void apply_row(int tag, int number, logic [COLS-1:0] hit, logic [4*COLS-1:0] tot);
      bit adjacent = have_previous && (number == previous_row + 1);
      int closing_nodes[$];
      int current_west[STRIPS];
      int current_east[STRIPS];
      bit open_root[int];

      rows++;

      for (int s = 0; s < STRIPS; s++) begin
        logic [STRIP_COLS-1:0] current = hit[s*STRIP_COLS +: STRIP_COLS];
        logic [STRIP_COLS-1:0] window = adjacent ? (current | previous_hits[s]) : current;
        logic [STRIP_COLS-1:0] group_span[$];
        logic [STRIP_COLS-1:0] group_hits[$];
        int group_owner[$];
        int class_of[OPEN_DEPTH];
        bit matched[OPEN_DEPTH];
        logic [STRIP_COLS-1:0] new_mask[OPEN_DEPTH];
        int free_count = 0;
        int close_count = 0;
        int merged_count = 0;
        int available;
        int open_count;

        // Window groups
        for (int c = 0; c < STRIP_COLS; ) begin
          if (window[c]) begin
            logic [STRIP_COLS-1:0] span = '0;
            while (c < STRIP_COLS && window[c]) begin
              span[c] = 1'b1;
              c++;
            end
            group_span.push_back(span);
            group_hits.push_back(span & current);
            group_owner.push_back(-1);
          end else begin
            c++;
          end
        end

        // Match entries to groups that hold a hit of this row
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          class_of[e] = e;
          matched[e] = 0;
          new_mask[e] = '0;
          if (!entry_valid[s][e]) free_count++;
        end
        if (adjacent) begin
          for (int e = 0; e < OPEN_DEPTH; e++) begin
            if (!entry_valid[s][e]) continue;
            for (int g = 0; g < group_span.size(); g++) begin
              if (group_hits[g] != '0 && (entry_mask[s][e] & group_span[g]) != '0) begin
                matched[e] = 1;
                if (group_owner[g] < 0) begin
                  group_owner[g] = e;
                end else begin
                  // Merge classes, keeping the lowest entry as the class name
                  int a = class_of[group_owner[g]];
                  int b = class_of[e];
                  int keep = (a < b) ? a : b;
                  int drop = (a < b) ? b : a;
                  for (int x = 0; x < OPEN_DEPTH; x++)
                    if (class_of[x] == drop) class_of[x] = keep;
                end
              end
            end
          end
        end

        // Closes
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (entry_valid[s][e] && !matched[e]) begin
            closing_nodes.push_back(entry_node[s][e]);
            entry_valid[s][e] = 0;
            close_count++;
          end
        end

        // Merges and continuation
        for (int g = 0; g < group_span.size(); g++) begin
          if (group_owner[g] >= 0) begin
            int keep = class_of[group_owner[g]];
            new_mask[keep] |= group_hits[g];
          end
        end
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (!entry_valid[s][e]) continue;
          if (class_of[e] != e) begin
            unite(entry_node[s][class_of[e]], entry_node[s][e]);
            entry_valid[s][e] = 0;
            merged_count++;
          end
        end
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (entry_valid[s][e]) begin
            int root = find(entry_node[s][e]);
            entry_mask[s][e] = new_mask[e];
            sums[root] = add_pixels(sums[root], number, s, new_mask[e], tot);
          end
        end

        // New fragments west to east, then overflow records
        available = free_count + close_count + ((OPEN_DEPTH < 16) ? merged_count : 0);
        for (int g = 0; g < group_span.size(); g++) begin
          if (group_hits[g] == '0 || group_owner[g] >= 0) continue;
          if (available > 0) begin
            int slot = -1;
            for (int e = 0; e < OPEN_DEPTH && slot < 0; e++)
              if (!entry_valid[s][e]) slot = e;
            entry_valid[s][slot] = 1;
            entry_mask[s][slot] = group_hits[g];
            entry_node[s][slot] = new_node(add_pixels(empty_sums(), number, s, group_hits[g], tot));
            available--;
          end else begin
            emit(add_pixels(empty_sums(), number, s, group_hits[g], tot), 1'b1, tag);
          end
        end

        // Edge owners of this row
        current_west[s] = -1;
        current_east[s] = -1;
        open_count = 0;
        for (int e = 0; e < OPEN_DEPTH; e++) begin
          if (!entry_valid[s][e]) continue;
          open_count++;
          if (entry_mask[s][e][0]) current_west[s] = entry_node[s][e];
          if (entry_mask[s][e][STRIP_COLS-1]) current_east[s] = entry_node[s][e];
        end
        if (open_count > max_open) max_open = open_count;
        previous_hits[s] = current;
      end

      // Boundary pairs
      for (int k = 0; k < STRIPS - 1; k++) begin
        unite(current_east[k], current_west[k+1]);
        if (adjacent) begin
          unite(previous_east[k], current_west[k+1]);
          unite(current_east[k], previous_west[k+1]);
        end
      end

      // Emit groups with no open member left
      foreach (entry_valid[s, e])
        if (entry_valid[s][e]) open_root[find(entry_node[s][e])] = 1;
      foreach (closing_nodes[i]) begin
        int root = find(closing_nodes[i]);
        if (!open_root.exists(root) && !emitted[root]) begin
          emitted[root] = 1;
          emit(sums[root], 1'b0, tag);
        end
      end

      previous_west = current_west;
      previous_east = current_east;
      previous_row = number;
      have_previous = 1;
    endfunction

    function int open_fragments(int strip);
      int n = 0;
      for (int e = 0; e < OPEN_DEPTH; e++) n += entry_valid[strip][e];
      return n;
    endfunction
  endclass

endpackage
