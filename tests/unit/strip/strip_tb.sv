// Self-checking testbench of one strip against a behavioural fragment model
`timescale 1ns / 1ps

module strip_tb;
  import clu_pkg::*;

  localparam int D = OPEN_DEPTH;
  localparam int C = STRIP_COLS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = !clk;
  end

  logic slice_valid;
  logic [ROW_W-1:0] slice_row;
  logic [C-1:0] slice_hit;
  logic [C*TOT_W-1:0] slice_tot;
  logic slice_hold;
  logic clo_valid;
  logic [CLO_W-1:0] clo_data;
  logic clo_ready;
  logic [1:0] scan_out;
  logic link_valid;
  logic [ROW_W-1:0] link_row;
  logic link_adjacent;
  logic link_west_hit;
  logic [ENTRY_W-1:0] link_west_entry;
  logic link_west_prev;
  logic [ENTRY_W-1:0] link_west_prev_entry;
  logic link_east_hit;
  logic [ENTRY_W-1:0] link_east_entry;
  logic link_east_prev;
  logic [ENTRY_W-1:0] link_east_prev_entry;
  logic [D-1:0] link_merged;
  logic [D*ENTRY_W-1:0] link_target;
  logic [D-1:0] link_alloc;
  logic [D-1:0] link_closed;
  logic [4:0] link_overflows;

  clu_strip dut (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .slice_valid         (slice_valid),
    .slice_row           (slice_row),
    .slice_hit           (slice_hit),
    .slice_tot           (slice_tot),
    .slice_hold          (slice_hold),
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
    .link_overflows      (link_overflows)
  );

  // Link word as compared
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
    logic [D-1:0] merged;
    logic [D*ENTRY_W-1:0] target;
    logic [D-1:0] alloc;
    logic [D-1:0] closed;
    logic [4:0] overflows;
  } link_t;

  // Reference model state
  bit model_valid [D];
  bit [C-1:0] model_mask [D];
  strip_record_t model_entry [D];
  bit [C-1:0] model_prev_hit;
  int model_prev_group [C];
  int model_prev_row;
  bit model_have_prev;
  bit model_long_chain;

  strip_record_t expected_records [$];
  int records_modeled = 0;
  link_t expected_links [$];

  // Stimulus rows
  typedef struct {
    int row;
    bit [C-1:0] hit;
    bit [C*TOT_W-1:0] tot;
    bit follows;
    bit prompt;
  } row_t;

  row_t rows [$];

  function automatic bit [3:0] tot_of(bit [C*TOT_W-1:0] tot, int c);
    return tot[TOT_W*c +: TOT_W];
  endfunction

  // Exact fragment tracking with the allocation order of the specification
  function automatic void model_row(row_t r);
    bit adjacent;
    bit [C-1:0] window;
    int group_count;
    int group_start [16];
    int group_end [16];
    bit [C-1:0] group_cols [16];
    bit group_active [16];
    bit touch [D][16];
    bit cont [D];
    int class_of [D];
    bit changed;
    bit survivor [D];
    bit merged [D];
    bit closing [D];
    int group_owner [16];
    bit group_new [16];
    int order [$];
    int new_count;
    int overflow_count;
    strip_record_t next_entry [D];
    bit next_valid [D];
    bit [C-1:0] next_mask [D];
    int shared_groups;
    link_t link;
    strip_record_t rec;

    adjacent = model_have_prev && r.row == model_prev_row + 1;
    window = r.hit | (adjacent ? model_prev_hit : '0);

    group_count = 0;
    for (int c = 0; c < C; c++) begin
      if (window[c] && (c == 0 || !window[c-1])) begin
        group_start[group_count] = c;
        group_cols[group_count] = '0;
        group_active[group_count] = 1'b0;
        group_count++;
      end
      if (window[c]) begin
        group_end[group_count-1] = c;
        group_cols[group_count-1][c] = 1'b1;
        if (r.hit[c]) begin
          group_active[group_count-1] = 1'b1;
        end
      end
    end

    // Long-chain rule: groups that hold hits of two or more groups of the
    // previous row
    shared_groups = 0;
    for (int g = 0; g < group_count && adjacent; g++) begin
      int seen;
      bit two;
      seen = -1;
      two = 1'b0;
      for (int c = group_start[g]; c <= group_end[g]; c++) begin
        if (model_prev_hit[c]) begin
          if (seen < 0) seen = model_prev_group[c];
          else if (model_prev_group[c] != seen) two = 1'b1;
        end
      end
      if (two) shared_groups++;
    end
    model_long_chain = shared_groups >= 3;

    for (int e = 0; e < D; e++) begin
      cont[e] = 1'b0;
      class_of[e] = e;
      for (int g = 0; g < group_count; g++) begin
        touch[e][g] = adjacent && model_valid[e] && group_active[g] && (model_mask[e] & group_cols[g]) != '0;
        cont[e] |= touch[e][g];
      end
    end

    // Classes by repeated relabelling
    do begin
      changed = 1'b0;
      for (int g = 0; g < group_count; g++) begin
        int low;
        low = D;
        for (int e = 0; e < D; e++) begin
          if (touch[e][g] && class_of[e] < low) begin
            low = class_of[e];
          end
        end
        for (int e = 0; e < D; e++) begin
          if (touch[e][g] && class_of[e] != low) begin
            for (int f = 0; f < D; f++) begin
              if (f != e && class_of[f] == class_of[e]) begin
                class_of[f] = low;
              end
            end
            class_of[e] = low;
            changed = 1'b1;
          end
        end
      end
    end while (changed);

    for (int e = 0; e < D; e++) begin
      survivor[e] = cont[e] && class_of[e] == e;
      merged[e] = cont[e] && class_of[e] != e;
      closing[e] = model_valid[e] && !cont[e];
    end

    // Records of closing entries
    for (int e = 0; e < D; e++) begin
      if (closing[e]) begin
        rec = model_entry[e];
        rec.last_row = ROW_W'(model_prev_row);
        expected_records.push_back(rec);
        records_modeled++;
      end
    end

    // Group owners and new fragments
    for (int e = 0; e < D; e++) begin
      if (!model_valid[e]) order.push_back(e);
    end
    for (int e = 0; e < D; e++) begin
      if (closing[e]) order.push_back(e);
    end
    if (D < 16) begin
      for (int e = 0; e < D; e++) begin
        if (merged[e]) order.push_back(e);
      end
    end

    new_count = 0;
    overflow_count = 0;
    for (int g = 0; g < group_count; g++) begin
      group_owner[g] = -1;
      group_new[g] = 1'b0;
      for (int e = 0; e < D; e++) begin
        if (touch[e][g]) group_owner[g] = class_of[e];
      end
      if (group_active[g] && group_owner[g] < 0) begin
        group_new[g] = 1'b1;
        if (new_count < order.size()) begin
          group_owner[g] = order[new_count];
        end else begin
          overflow_count++;
        end
        new_count++;
      end
    end

    // Overflow records
    for (int g = 0; g < group_count; g++) begin
      if (group_new[g] && group_owner[g] < 0) begin
        rec = '0;
        rec.overflow = 1'b1;
        rec.first_row = ROW_W'(r.row);
        rec.last_row = ROW_W'(r.row);
        for (int c = group_end[g]; c >= group_start[g]; c--) begin
          if (r.hit[c]) begin
            rec.first_row_col = LCOL_W'(c);
            rec.q_first = tot_of(r.tot, c);
            rec.min_col = LCOL_W'(c);
          end
        end
        for (int c = group_start[g]; c <= group_end[g]; c++) begin
          if (r.hit[c]) begin
            rec.last_row_col = LCOL_W'(c);
            rec.q_last = tot_of(r.tot, c);
            rec.max_col = LCOL_W'(c);
            rec.sum += SUM_W'(tot_of(r.tot, c));
          end
        end
        expected_records.push_back(rec);
        records_modeled++;
      end
    end

    // Next entry state
    for (int e = 0; e < D; e++) begin
      next_entry[e] = model_entry[e];
      next_valid[e] = 1'b0;
      next_mask[e] = '0;
    end
    for (int s = 0; s < D; s++) begin
      if (survivor[s]) begin
        int total;
        strip_record_t acc;
        acc = model_entry[s];
        total = 0;
        for (int f = 0; f < D; f++) begin
          if (cont[f] && class_of[f] == s) begin
            total += model_entry[f].sum;
            if ({model_entry[f].first_row, model_entry[f].first_row_col} < {acc.first_row, acc.first_row_col}) begin
              acc.first_row = model_entry[f].first_row;
              acc.first_row_col = model_entry[f].first_row_col;
              acc.q_first = model_entry[f].q_first;
            end
            if (model_entry[f].min_col < acc.min_col) acc.min_col = model_entry[f].min_col;
            if (model_entry[f].max_col > acc.max_col) acc.max_col = model_entry[f].max_col;
          end
        end
        for (int g = 0; g < group_count; g++) begin
          if (group_owner[g] == s && !group_new[g]) begin
            for (int c = group_start[g]; c <= group_end[g]; c++) begin
              if (r.hit[c]) begin
                total += tot_of(r.tot, c);
                acc.last_row_col = LCOL_W'(c);
                acc.q_last = tot_of(r.tot, c);
                if (LCOL_W'(c) < acc.min_col) acc.min_col = LCOL_W'(c);
                if (LCOL_W'(c) > acc.max_col) acc.max_col = LCOL_W'(c);
                next_mask[s][c] = 1'b1;
              end
            end
          end
        end
        acc.sum = total > 4095 ? 12'd4095 : SUM_W'(total);
        next_entry[s] = acc;
        next_valid[s] = 1'b1;
      end
    end
    for (int g = 0; g < group_count; g++) begin
      if (group_new[g] && group_owner[g] >= 0) begin
        int e;
        strip_record_t acc;
        e = group_owner[g];
        acc = '0;
        acc.first_row = ROW_W'(r.row);
        for (int c = group_end[g]; c >= group_start[g]; c--) begin
          if (r.hit[c]) begin
            acc.first_row_col = LCOL_W'(c);
            acc.q_first = tot_of(r.tot, c);
            acc.min_col = LCOL_W'(c);
          end
        end
        for (int c = group_start[g]; c <= group_end[g]; c++) begin
          if (r.hit[c]) begin
            acc.last_row_col = LCOL_W'(c);
            acc.q_last = tot_of(r.tot, c);
            acc.max_col = LCOL_W'(c);
            acc.sum += SUM_W'(tot_of(r.tot, c));
            next_mask[e][c] = 1'b1;
          end
        end
        next_entry[e] = acc;
        next_valid[e] = 1'b1;
      end
    end

    // Link word
    link = '0;
    link.row = ROW_W'(r.row);
    link.adjacent = adjacent;
    for (int g = 0; g < group_count; g++) begin
      if (group_start[g] == 0 && r.hit[0] && group_owner[g] >= 0) begin
        link.west_hit = 1'b1;
        link.west_entry = ENTRY_W'(group_owner[g]);
      end
      if (group_end[g] == C - 1 && r.hit[C-1] && group_owner[g] >= 0) begin
        link.east_hit = 1'b1;
        link.east_entry = ENTRY_W'(group_owner[g]);
      end
    end
    for (int e = 0; e < D; e++) begin
      if (adjacent && model_valid[e] && model_mask[e][0]) begin
        link.west_prev = 1'b1;
        link.west_prev_entry = ENTRY_W'(merged[e] ? class_of[e] : e);
      end
      if (adjacent && model_valid[e] && model_mask[e][C-1]) begin
        link.east_prev = 1'b1;
        link.east_prev_entry = ENTRY_W'(merged[e] ? class_of[e] : e);
      end
      link.merged[e] = merged[e];
      if (merged[e]) link.target[ENTRY_W*e +: ENTRY_W] = ENTRY_W'(class_of[e]);
      link.closed[e] = closing[e];
    end
    for (int g = 0; g < group_count; g++) begin
      if (group_new[g] && group_owner[g] >= 0) link.alloc[group_owner[g]] = 1'b1;
    end
    link.overflows = 5'(overflow_count);
    expected_links.push_back(link);

    for (int e = 0; e < D; e++) begin
      model_entry[e] = next_entry[e];
      model_valid[e] = next_valid[e];
      model_mask[e] = next_mask[e];
    end
    model_prev_hit = r.hit;
    for (int c = 0; c < C; c++) model_prev_group[c] = -1;
    for (int g = 0; g < group_count; g++) begin
      for (int c = group_start[g]; c <= group_end[g]; c++) model_prev_group[c] = g;
    end
    model_prev_row = r.row;
    model_have_prev = 1'b1;
  endfunction

  // Row builders
  int next_row_number = 0;

  function automatic bit [C*TOT_W-1:0] random_tot();
    bit [C*TOT_W-1:0] tot;
    for (int c = 0; c < C; c++) tot[TOT_W*c +: TOT_W] = 4'($urandom);
    return tot;
  endfunction

  function automatic void add_row(bit [C-1:0] hit, bit follows = 1'b0, bit prompt = 1'b0);
    row_t r;
    r.row = next_row_number;
    r.hit = hit;
    r.tot = random_tot();
    r.follows = follows;
    r.prompt = prompt;
    rows.push_back(r);
    next_row_number = (next_row_number + 1) % 1024;
  endfunction

  function automatic void add_gap(int jump);
    next_row_number = (next_row_number + jump) % 1024;
  endfunction

  // Rows drawn as text, column 0 first
  function automatic bit [C-1:0] hits_of(string line);
    bit [C-1:0] hit;
    hit = '0;
    for (int c = 0; c < C && c < line.len(); c++) hit[c] = line[c] == "#";
    return hit;
  endfunction

  function automatic void add_lines(string lines[$]);
    foreach (lines[r]) add_row(hits_of(lines[r]));
  endfunction

  function automatic bit [C-1:0] random_hits(int percent);
    bit [C-1:0] hit;
    for (int c = 0; c < C; c++) hit[c] = ($urandom % 100) < percent;
    return hit;
  endfunction

  function automatic void directed_rows();
    bit [C-1:0] even;
    bit [C-1:0] hit;
    even = '0;
    for (int c = 0; c < C; c += 2) even[c] = 1'b1;

    // One run joins every open fragment
    add_gap(5);
    add_row(even);
    add_row('1);
    add_row('0);

    // All entries close in one row
    add_row(even);
    add_row(even);
    add_row('0);

    // A U shape whose arms meet around an inner fragment
    add_row(32'h0000_01FC);
    add_row(32'h0000_0104);
    add_row(32'h0000_0154);
    add_row(32'h0000_0104);
    add_row(32'h0000_01FC);
    add_row('0);

    // V shape
    add_row(32'h0000_0104);
    add_row(32'h0000_0088);
    add_row(32'h0000_0050);
    add_row(32'h0000_0020);
    add_row('0);

    // Chain of fragments, each reaching two groups
    hit = '0;
    for (int j = 0; j < 8; j++) hit[4*j+3] = 1'b1;
    add_row(hit);
    hit = '0;
    for (int j = 0; j < 8; j++) begin
      hit[4*j+2] = 1'b1;
      if (4 * j + 4 < C) hit[4*j+4] = 1'b1;
    end
    add_row(hit);
    hit = '0;
    for (int j = 0; j < 7; j++) hit[4*j+5] = 1'b1;
    add_row(hit);
    add_row('0);

    // Nine fragments chained through eight groups, the longest chain that
    // fits, with the survivor at the west end
    hit = '0;
    hit[0] = 1'b1;
    for (int j = 0; j < 7; j++) hit[4*j+3] = 1'b1;
    add_row(hit);
    add_row(even);
    hit = '0;
    for (int j = 0; j < 8; j++) hit[4*j+1] = 1'b1;
    hit[0] = 1'b1;
    hit[31] = 1'b1;
    add_row(hit);
    add_row(hit);
    add_row('0);

    // Frame wrap with a full table
    next_row_number = 1021;
    add_row(even);
    add_row(even);
    add_row(even);
    add_row(even ^ 32'h0000_0002);
    add_row(even);
    add_row('0);

    // Rows beyond the depth envelope
    add_row(even);
    add_row(32'h5555_5555 << 1);
    add_row(even);
    add_row('1);
    add_row(even);
    add_row('0);
  endfunction

  // Allocation corners at a depth of 10. Each block starts from an empty
  // table, so entries are numbered west to east.
  function automatic void corner_rows();
    bit [C-1:0] hit;

    // Seven entries merge while six new runs take the merged-away entries,
    // and in the next row only the last of them continues
    add_lines('{"#.#.#.#.#.#.#.............#.#.#.",
                "#############.#.#.#.#.#.#.#.#.#.",
                "........................#......."});
    add_row('0);

    // Five entries merge and four new runs take entries 1 to 4. Entry 4
    // continues alone next to a new run in columns 6 and 7.
    add_lines('{"..........#.#.#.#.#.#.#.#.#.#...",
                "#.#.#.....#########.#.#.#.#.#.#.",
                "......#.......................#."});
    add_row('0);

    // One free entry and entry 0 closing: the second new run takes entry 0
    add_lines('{"#...............#.#.#.#.#.#.#.#.",
                "....#.........#.#.#.#.#.#.#.#.#."});
    add_row('0);

    // Three overflow runs in one row, the first from column 10 to 16
    add_lines('{"#.#.#.#.#.........#.#.#.#.#.....",
                "#.#.#.#.#.#######.#.#.#.#.#.#.#."});
    add_row('0);

    // A run that reaches column 23 next to closing fragments in columns 25
    // to 31
    for (int k = 0; k < 12; k++) begin
      hit = 32'hAA00_0000;
      hit[2*k] = 1'b1;
      add_row(hit);
      hit = '0;
      for (int c = 2 * k; c <= 23; c++) hit[c] = 1'b1;
      add_row(hit);
      add_row('0);
    end
  endfunction

  // Driver: a row is presented only after slice_hold was sampled low
  int ready_percent = 100;
  int valid_percent = 100;
  longint cycles = 0;
  longint records_seen = 0;
  longint links_seen = 0;
  longint hold_cycles = 0;
  longint offered_cycles = 0;
  longint rows_taken = 0;
  int errors = 0;

  // Send cycle of every row, for the link cadence
  longint sent_cycle [$];
  bit sent_follows [$];
  bit sent_long_chain [$];
  int sent_prompt_records [$];
  longint last_sent = -10;
  longint last_link = -10;

  // Records formed (closes and overflows of each link word) less records sent
  int waiting = 0;
  int most_waiting = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else if (!slice_hold && rows.size() != 0 && ($urandom % 100) < valid_percent) begin
      row_t r;
      int records_before;
      r = rows.pop_front();
      records_before = records_modeled;
      model_row(r);
      sent_cycle.push_back(cycles);
      sent_follows.push_back(r.follows);
      sent_long_chain.push_back(model_long_chain);
      sent_prompt_records.push_back(r.prompt ? records_before : -1);
      slice_valid <= 1'b1;
      slice_row <= ROW_W'(r.row);
      slice_hit <= r.hit;
      slice_tot <= r.tot;
    end else begin
      slice_valid <= 1'b0;
      slice_row <= 'x;
      slice_hit <= 'x;
      slice_tot <= 'x;
    end
    clo_ready <= ($urandom % 100) < ready_percent;
    if (slice_hold) hold_cycles <= hold_cycles + 1;

    // Row rate, counted while the driver has a row and sends at full rate
    if (rst_n && rows.size() != 0 && valid_percent == 100) begin
      offered_cycles <= offered_cycles + 1;
      if (!slice_hold) rows_taken <= rows_taken + 1;
    end
  end

  // Monitor
  int records_done = 0;
  longint last_record_cycle = -10;

  always_ff @(posedge clk) begin
    if (rst_n && clo_valid) begin
      records_seen <= records_seen + 1;
      records_done++;
      last_record_cycle = cycles;
      if (expected_records.size() == 0) begin
        $display("ERROR unexpected record %h", clo_data);
        errors++;
      end else begin
        strip_record_t want;
        want = expected_records.pop_front();
        if (clo_data !== CLO_W'(want)) begin
          $display("ERROR record %0d", records_seen);
          $display("  got  %p", strip_record_t'(clo_data));
          $display("  want %p", want);
          errors++;
        end
      end
    end
    // The close queue holds at most CLOSE_DEPTH records
    if (rst_n) begin
      int formed;
      formed = 0;
      if (link_valid) begin
        formed = int'(link_overflows);
        for (int e = 0; e < D; e++) formed += int'(link_closed[e]);
      end
      waiting = waiting + formed - int'(clo_valid);
      if (waiting > most_waiting) most_waiting = waiting;
      if (waiting > CLOSE_DEPTH) begin
        $display("ERROR %0d records wait in the strip, more than %0d", waiting, CLOSE_DEPTH);
        errors++;
      end
    end
    // A row under the long-chain rule is applied in its second cycle at the
    // earliest. A row marked to follow meets no other hold rule, so it is
    // applied in the next cycle, or in the one after under that rule. A row
    // marked prompt waits only for a slot or place of an earlier record, so
    // its link word comes with the last record before its own.
    if (rst_n && link_valid) begin
      longint sent;
      bit follows;
      bit long_chain;
      int prompt_records;
      sent = sent_cycle.size() != 0 ? sent_cycle.pop_front() : -1;
      follows = sent_follows.size() != 0 ? sent_follows.pop_front() : 1'b0;
      long_chain = sent_long_chain.size() != 0 ? sent_long_chain.pop_front() : 1'b0;
      prompt_records = sent_prompt_records.size() != 0 ? sent_prompt_records.pop_front() : -1;
      if (prompt_records >= 0 && records_done == prompt_records && last_record_cycle != cycles) begin
        $display("ERROR row %0d applied %0d cycles after the last record before it left",
                 link_row, cycles - last_record_cycle);
        errors++;
      end
      if (long_chain && cycles < last_link + 2) begin
        $display("ERROR row %0d applied in the cycle after the row before it, though it meets the long-chain rule",
                 link_row);
        errors++;
      end else if (follows) begin
        if (sent != last_sent + 1) begin
          $display("ERROR row %0d was not sent right after the row before it", link_row);
          errors++;
        end else if (!long_chain && cycles != last_link + 1) begin
          $display("ERROR row %0d applied %0d cycles after the row before it, which meets no hold rule",
                   link_row, cycles - last_link);
          errors++;
        end else if (long_chain && cycles != last_link + 2) begin
          $display("ERROR row %0d applied %0d cycles after the row before it, which meets only the long-chain rule",
                   link_row, cycles - last_link);
          errors++;
        end
      end
      last_sent = sent;
      last_link = cycles;
    end
    if (rst_n && link_valid) begin
      link_t got;
      links_seen <= links_seen + 1;
      got = {link_row, link_adjacent, link_west_hit, link_west_entry, link_west_prev,
             link_west_prev_entry, link_east_hit, link_east_entry, link_east_prev,
             link_east_prev_entry, link_merged, link_target, link_alloc, link_closed,
             link_overflows};
      if (expected_links.size() == 0) begin
        $display("ERROR unexpected link word");
        errors++;
      end else begin
        link_t want;
        want = expected_links.pop_front();
        if (got !== want) begin
          $display("ERROR link %0d row %0d", links_seen, link_row);
          $display("  got  west %b %h %b %h east %b %h %b %h merged %h target %h alloc %h closed %h ovf %0d",
                   got.west_hit, got.west_entry, got.west_prev, got.west_prev_entry, got.east_hit,
                   got.east_entry, got.east_prev, got.east_prev_entry, got.merged, got.target,
                   got.alloc, got.closed, got.overflows);
          $display("  want west %b %h %b %h east %b %h %b %h merged %h target %h alloc %h closed %h ovf %0d",
                   want.west_hit, want.west_entry, want.west_prev, want.west_prev_entry, want.east_hit,
                   want.east_entry, want.east_prev, want.east_prev_entry, want.merged, want.target,
                   want.alloc, want.closed, want.overflows);
          errors++;
        end
      end
    end
    if (errors > 10) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycles > watchdog_cycles) begin
      $display("ERROR watchdog at %0d cycles", cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Record ring of the close queue
  // The check reads the queue's write vector, which the flattened netlists
  // of the sign-off mutant runs do not keep, so only this project's own
  // scripts build it (STRIP_RING_PROBE).
`ifdef STRIP_RING_PROBE
  // Record k of the ring must go to place k modulo the ring's size (OPEN_DEPTH
  // banks of whole levels, 20 places at depth 10 and 16 at 16), the records
  // of a row to consecutive places, and a record must still be in its place
  // when it is sent. A place may be written again at the edge that ends the
  // cycle in which its record is read, so that record must then be the next
  // one on clo_data.
  localparam int RING_PLACES = D * ((CLOSE_DEPTH + D - 1) / D);

  int ring_number [RING_PLACES];
  int ring_written = 0;
  int ring_sent = 0;
  bit reuse_due = 1'b0;
  int reuse_number;

  initial begin
    foreach (ring_number[p]) ring_number[p] = -1;
    if ($bits(dut.u_queue.ring_write) != RING_PLACES) begin
      $display("ERROR the ring has %0d places, not %0d", $bits(dut.u_queue.ring_write), RING_PLACES);
      errors++;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      logic [RING_PLACES-1:0] write;
      bit sent_now;
      int start;
      int runs;

      sent_now = clo_valid && !clo_data[CLO_W-1];
      if (sent_now) begin
        int place;
        place = -1;
        foreach (ring_number[p]) if (ring_number[p] == ring_sent) place = p;
        if (place >= 0) begin
          ring_number[place] = -1;
        end else if (!(reuse_due && reuse_number == ring_sent)) begin
          $display("ERROR ring record %0d overwritten before it was sent", ring_sent);
          errors++;
        end
        ring_sent++;
      end
      if (reuse_due && !(sent_now && reuse_number == ring_sent - 1)) begin
        $display("ERROR ring record %0d overwritten in a cycle in which it was not sent", reuse_number);
        errors++;
      end
      reuse_due = 1'b0;

      write = dut.u_queue.ring_write;
      start = -1;
      runs = 0;
      for (int p = 0; p < RING_PLACES; p++) begin
        if (write[p] && !write[(p + RING_PLACES - 1) % RING_PLACES]) begin
          start = p;
          runs++;
        end
      end
      if (write == '1) begin
        start = ring_written % RING_PLACES;
        runs = 1;
      end
      if (runs > 1) begin
        $display("ERROR ring places %b written apart", write);
        errors++;
      end else if (runs == 1 && start != ring_written % RING_PLACES) begin
        $display("ERROR ring record %0d written to place %0d, not %0d", ring_written, start,
                 ring_written % RING_PLACES);
        errors++;
      end
      for (int i = 0; i < RING_PLACES && runs != 0; i++) begin
        int place;
        place = (start + i) % RING_PLACES;
        if (write[place]) begin
          if (ring_number[place] >= 0) begin
            if (ring_number[place] == ring_sent && !reuse_due) begin
              reuse_due = 1'b1;
              reuse_number = ring_sent;
            end else begin
              $display("ERROR ring place %0d written while its record %0d waits", place, ring_number[place]);
              errors++;
            end
          end
          ring_number[place] = ring_written;
          ring_written++;
        end
      end
    end
  end
`endif

  task automatic run_until_empty(int limit);
    int waited;
    waited = 0;
    while ((rows.size() != 0 || expected_records.size() != 0 || expected_links.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR stuck with %0d rows, %0d records, %0d links left",
               rows.size(), expected_records.size(), expected_links.size());
      errors++;
    end
  endtask

  // A row that spills into merged-away entries, then a row in which all ten
  // fragments continue. The second row meets no hold rule: with the queue
  // empty the room is 16 less the new fragments of the spilling row, at
  // least 12, and only ten entries can close. It must be applied in the
  // cycle after the first, so its link word follows at once.
  task automatic spill_cadence();
    string spills[$] = '{
      "#.#...#...#########.#.#.#.#.#.#.",
      "#...#.#...#########.#.#.#.#.#.#.",
      "..#.#.#...#########.#.#.#.#.#.#.",
      "#.#.#.....#########.#.#.#.#.#.#.",
      "#.#.#.#...#########.#.#.#.#.#...",
      "......#...#########.#.#.#.#.#.#."};
    foreach (spills[i]) begin
      bit [C-1:0] spill;
      bit [C-1:0] next;
      add_gap(3);
      add_lines('{"..........#.#.#.#.#.#.#.#.#.#..."});
      spill = '0;
      for (int c = 0; c < C; c++) spill[c] = spills[i][c] == "#";
      add_row(spill);

      // One pixel in each fragment
      next = spill & ~32'h0007_F800;
      add_row(next, 1'b1);
      add_row('0);
      run_until_empty(1000);
    end
  endtask

  // Rows for the long-chain marks. Each block starts from an empty table and
  // queue, and its last row is sent right after the row before it, so its
  // cadence shows the count of shared groups exactly.
  task automatic long_chain_rows();
    string blocks[$][$] = '{
      // Columns 8 and 10 are one group through column 9 of the row above,
      // so only two groups of the last row are shared
      '{".........#......................",
        "........#.#...#.#...#.#.........",
        ".........#.....#.....#.........."},
      // Column 18 is the first hit of a group that begins with column 17 of
      // the row above, so the run from 15 to 18 is a third shared group
      '{".................#..............",
        "...............#..#.#.#..#.#....",
        "................##...#....#....."},
      // Column 15 joins the groups in columns 14 and 16, a third shared group
      '{"..............#.#...#.#..#.#....",
        "...............#.....#....#....."},
      // Column 16 continues alone beside column 13, which leaves two shared
      // groups
      '{".............#..#...#.#..#.#....",
        ".............#..#....#....#....."}};
    foreach (blocks[b]) begin
      add_gap(3);
      foreach (blocks[b][r]) add_row(hits_of(blocks[b][r]), r == blocks[b].size() - 1);
      add_row('0);
      run_until_empty(1000);
    end
  endtask

  // Thirteen new runs after a frame gap, with entries 0 to 2 free and
  // entries 3 to 9 closing. Entry 5 takes the sixth run, and the last three
  // runs overflow.
  task automatic close_rank_rows();
    add_gap(3);
    add_lines('{"#.#.#.#.#.#.#.#.#.#.............",
                "......#.#.#.#.#.#.#............."});
    run_until_empty(1000);
    add_gap(3);
    add_lines('{"#.#.#.#.#.#.#.#.#.#.#.#.#......."});
    add_row('0);
    run_until_empty(1000);
  endtask

  // Six new runs west of a full table at depth 10, so all of them overflow
  // into slots 0 to 5. Slot 5 leaves last, and the next row starts runs in
  // slots 1 and 5 again, which must wait until that record has gone. At
  // greater depths the rows give fewer overflow records or none.
  task automatic overflow_rows();
    bit [C-1:0] table_hit;
    bit [C-1:0] hit;
    table_hit = '0;
    for (int j = 0; j < D && j < 10; j++) table_hit[12+2*j] = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      ready_percent = pass == 0 ? 100 : 50;
      add_gap(3);
      add_row(table_hit);
      hit = table_hit;
      for (int j = 0; j < 6; j++) hit[2*j] = 1'b1;
      add_row(hit);

      hit = table_hit;
      hit[2] = 1'b1;
      hit[10] = 1'b1;
      add_row(hit, 1'b0, pass == 0 && D == 10);
      add_row('0);
      run_until_empty(1000);
    end
    ready_percent = 100;
  endtask

  // Row rate of a workload, from an empty strip and with clo_ready always
  // high. Every workload here stays within the depth, so the strip must take
  // a row in every cycle in which one is offered.
  longint start_offered;
  longint start_taken;

  // Row numbers must not wrap inside a workload, which would start a new
  // frame that the workload does not ask for
  task automatic rate_start();
    add_gap(3);
    if (next_row_number > 256) next_row_number = 0;
    add_row('0);
    run_until_empty(10000);
    repeat (4) @(posedge clk);
    start_offered = offered_cycles;
    start_taken = rows_taken;
    add_gap(3);
  endtask

  task automatic rate_check(string name);
    longint offered;
    longint taken;
    run_until_empty(100000);
    repeat (4) @(posedge clk);
    offered = offered_cycles - start_offered;
    taken = rows_taken - start_taken;
    $display("row rate %s: %0d rows in %0d cycles, %0.1f%%", name, taken, offered,
             100.0 * real'(taken) / real'(offered));
    if (taken != offered) begin
      $display("ERROR row rate of %s below 100%%", name);
      errors++;
    end
  endtask

  // Single-pixel clusters in every third column, or every second one when
  // the depth needs more than eleven
  function automatic bit [C-1:0] pixel_row(int count, int skip = -1);
    bit [C-1:0] hit;
    int pitch;
    pitch = count > 11 ? 2 : 3;
    hit = '0;
    for (int j = 0; j < count; j++) begin
      if (j != skip) hit[pitch*j] = 1'b1;
    end
    return hit;
  endfunction

  task automatic row_rate_runs();
    string five[$] = '{"............###.........##......",
                       "..................##............",
                       "..........#.....................",
                       "................................",
                       ".###............................",
                       "................................"};
    ready_percent = 100;
    valid_percent = 100;

    // Two clusters closing together, taken again two rows later
    rate_start();
    for (int i = 0; i < 600; i++) add_row(i % 2 == 0 ? hits_of("...#................#...........") : '0);
    rate_check("pairs every second row");

    rate_start();
    for (int i = 0; i < 600; i++) begin
      add_row(i % 2 == 0 && (i / 2) % 5 != 4 ? hits_of("...#................#...........") : '0);
    end
    rate_check("pairs, one in five left out");

    rate_start();
    for (int i = 0; i < 600; i++) add_row(hits_of(five[i % 6]));
    rate_check("five clusters in six rows");

    // A new frame every 30th row with a table full or one short of full, so
    // every entry closes and is taken again, and the next row continues all
    for (int open = D - 1; open <= D; open++) begin
      rate_start();
      for (int i = 0; i < 600; i++) begin
        if (i % 30 == 0) add_gap(7);
        add_row(pixel_row(open));
      end
      rate_check($sformatf("%0d clusters, new frame every 30th row", open));
    end

    // A full table with one cluster left out of a row and started again in
    // the next, every second and every fourth row
    for (int every = 2; every <= 4; every += 2) begin
      rate_start();
      for (int i = 0; i < 600; i++) add_row(pixel_row(D, i % every == 1 ? (i / every) % D : -1));
      rate_check($sformatf("full table, one cluster replaced every %0d rows", every));
    end

    // One entry closes and is taken again in every row. Up to a depth of 11
    // the table is full, so the closing entry is the one taken.
    rate_start();
    for (int i = 0; i < 600; i++) begin
      bit [C-1:0] hit;
      hit = pixel_row(D > 11 ? D - 2 : D - 1);
      hit[i % 2 == 0 ? C - 4 : C - 2] = 1'b1;
      add_row(hit);
    end
    rate_check("one entry closing and taken again in every row");

    // Entry 0 is taken again twice while its first record waits behind four
    // or five records of other entries
    for (int closes = 4; closes <= 5; closes++) begin
      rate_start();
      for (int i = 0; i < 600; i++) begin
        bit [C-1:0] hit;
        hit = '0;
        case (i % 10)
          0: for (int k = 0; k <= closes; k++) hit[2+4*k] = 1'b1;
          1: hit[2] = 1'b1;
          3: hit[27] = 1'b1;
          5: hit[30] = 1'b1;
          default: ;
        endcase
        add_row(hit);
      end
      rate_check($sformatf("entry 0 taken again twice behind %0d records", closes));
    end

    // Six clusters close together, and then a new single-pixel cluster in
    // each of the next twelve rows takes the free entries whose records
    // still wait
    rate_start();
    for (int i = 0; i < 600; i++) begin
      bit [C-1:0] hit;
      hit = '0;
      if (i % 20 == 0) hit = pixel_row(6);
      else if (i % 20 <= 12) hit[i % 2 == 1 ? C - 1 : C - 3] = 1'b1;
      add_row(hit);
    end
    rate_check("a cluster in each of twelve rows after six closes");

    // Strip 1's side of the top's pair_closes workloads: five clusters close
    // together, and a single pixel in column 0 then closes every second row
    rate_start();
    for (int i = 0; i < 600; i++) begin
      bit [C-1:0] hit;
      hit = '0;
      if (i % 20 == 0) begin
        for (int k = 0; k < 5; k++) hit[8+4*k] = 1'b1;
      end else if (i % 2 == 1 && i % 20 <= 11) begin
        hit[0] = 1'b1;
      end
      add_row(hit);
    end
    rate_check("five closes, then a pixel in column 0 every second row");
  endtask

  // With clo_ready low, P records wait, a row closes D - 1 clusters and the
  // next row closes one more, which makes 17. The last row must wait for the
  // room that the row before it takes in the accumulate stage.
  task automatic reserve_rows();
    bit [C-1:0] hit;
    int waiting_first;
    waiting_first = 17 - D;
    rate_start();
    ready_percent = 0;
    hit = '0;
    for (int j = 0; j < waiting_first; j++) hit[2*j] = 1'b1;
    add_row(hit);
    add_row('0);
    add_row(pixel_row(D - 1));
    hit = '0;
    hit[C-1] = 1'b1;
    add_row(hit);
    add_row('0);
    repeat (100) @(posedge clk);
    ready_percent = 100;
    run_until_empty(10000);
  endtask

  int random_rows = 20000;
  int seed = 1;
  longint watchdog_cycles = 2_000_000;

  initial begin
    void'($value$plusargs("rows=%d", random_rows));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    watchdog_cycles = 200_000 + 100 * longint'(random_rows);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    row_rate_runs();
    reserve_rows();

    // Allocation corners and the cadence after a spilling row, at full rate
    corner_rows();
    run_until_empty(10000);
    spill_cadence();
    long_chain_rows();
    close_rank_rows();
    overflow_rows();

    // Dense rows while clo_ready stays low, so the close queue fills up
    ready_percent = 0;
    for (int i = 0; i < 60; i++) add_row(i % 3 == 2 ? 32'h0 : random_hits(50));
    repeat (400) @(posedge clk);
    ready_percent = 100;
    run_until_empty(10000);

    // Directed shapes at full rate
    directed_rows();
    run_until_empty(10000);

    // Directed shapes with clo_ready toggling
    ready_percent = 30;
    directed_rows();
    run_until_empty(10000);

    // Random rows in blocks of different density and back-pressure
    for (int block = 0; block < random_rows / 500; block++) begin
      int percent;
      percent = int'($urandom % 70);
      ready_percent = (block % 4 == 0) ? 20 + int'($urandom % 60) : 100;
      valid_percent = (block % 3 == 0) ? 70 : 100;
      for (int i = 0; i < 500; i++) begin
        if ($urandom % 60 == 0) add_gap(2 + int'($urandom % 40));
        add_row(random_hits(percent));
      end
      run_until_empty(200000);
    end

    // Stream of single-row clusters at full rate, one record per row
    ready_percent = 100;
    valid_percent = 100;
    begin
      longint start_cycles;
      longint start_holds;
      start_cycles = cycles;
      start_holds = hold_cycles;
      for (int i = 0; i < 2000; i++) begin
        add_row(i % 2 == 0 ? 32'h0001_0000 : 32'h0);
      end
      for (int i = 0; i < 2000; i++) begin
        add_row(random_hits(10));
      end
      run_until_empty(100000);
      $display("full-rate stream: %0d cycles for 4000 rows, hold high in %0d cycles",
               cycles - start_cycles, hold_cycles - start_holds);
    end

    repeat (20) @(posedge clk);
    $display("rows %0d, records %0d, most records waiting %0d, errors %0d",
             links_seen, records_seen, most_waiting, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
