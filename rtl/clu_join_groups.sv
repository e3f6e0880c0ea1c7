// Group accumulators of the boundary merge. Every strip has a stage register
// for its taken member records. The first stage picks one group per cycle,
// a union job first or else the group of the lead staged record, and sums
// every staged record of that group into a partial record. The second stage
// reads the group (and the dropped group of a union), adds the partial
// record and writes the group back, or sends it to the joined queue when it
// is complete, and frees it. Only the second stage touches the accumulators,
// so a group picked in two following cycles needs no forwarding.
module clu_join_groups
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic [STRIPS-1:0] acc_valid,
  input  logic [STRIPS-1:0][CLO_W-1:0] acc_record,
  input  logic [STRIPS-1:0][GROUP_W-1:0] acc_gid,
  output logic [STRIPS-1:0] acc_ready,

  input  logic job_push,
  input  logic [GROUP_W-1:0] job_keep,
  input  logic [GROUP_W-1:0] job_drop,
  input  logic [JOIN_GROUPS-1:0] job_drop_hot,
  output logic job_free,

  output logic [$clog2(STRIPS)-1:0] spare_count,
  output logic [STRIPS-2:0][GROUP_W-1:0] spare_gid,
  input  logic [$clog2(STRIPS)-1:0] spare_take,

  output logic [GROUP_W-1:0] check_gid,
  input  logic check_busy,

  output logic joined_valid,
  output logic [$clog2(STRIPS)-1:0] joined_lane,
  output cluster_record_t joined_record,
  input  logic joined_take
);

  localparam int STRIP_W = $clog2(STRIPS);
  localparam int REFILL = STRIPS - 1;
  localparam int SPARES = 2 * REFILL;
  localparam int HELD_W = $clog2(SPARES + 1);
  localparam int INPUTS = STRIPS;
  localparam int TOTAL_W = SUM_W + $clog2(INPUTS);
  localparam int JOINED_DEPTH = 3;

  typedef struct packed {
    logic [ROW_W-1:0] first_row;
    logic [GCOL_W-1:0] first_key_col;
    logic [TOT_W-1:0] q_first;
    logic [ROW_W-1:0] last_row;
    logic [GCOL_W-1:0] last_key_col;
    logic [TOT_W-1:0] q_last;
    logic [GCOL_W-1:0] min_col;
    logic [GCOL_W-1:0] max_col;
    logic [SUM_W-1:0] sum;
  } join_acc_t;

  // Carry-lookahead sum
  // The group's read comes late, so the charge sum ends in a Kogge-Stone
  // adder rather than the ripple carry that the generic mapping gives.
  function automatic logic [TOTAL_W-1:0] fast_add(input logic [TOTAL_W-1:0] a, input logic [TOTAL_W-1:0] b);
    logic [TOTAL_W-1:0] generate_bits;
    logic [TOTAL_W-1:0] propagate_bits;
    logic [TOTAL_W-1:0] carry;
    logic [TOTAL_W-1:0] next_generate;
    logic [TOTAL_W-1:0] next_propagate;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry = generate_bits;
    next_propagate = propagate_bits;
    for (int span = 1; span < TOTAL_W; span = span * 2) begin
      next_generate = carry;
      for (int i = span; i < TOTAL_W; i++) begin
        next_generate[i] = carry[i] | (next_propagate[i] & carry[i-span]);
      end
      for (int i = TOTAL_W - 1; i >= span; i--) begin
        next_propagate[i] = next_propagate[i] & next_propagate[i-span];
      end
      carry = next_generate;
    end
    return propagate_bits ^ {carry[TOTAL_W-2:0], 1'b0};
  endfunction

  // Sum of up to four records
  // Every pair of inputs is compared once, and an input is picked for a
  // field when it wins against every other valid input. Ties go to the lower
  // input, so exactly one input is picked. The second stage leaves input 3
  // unused, and synthesis drops its compares.
  function automatic join_acc_t combine(input join_acc_t [INPUTS-1:0] in, input logic [INPUTS-1:0] valid);
    logic [INPUTS-1:0][INPUTS-1:0] first_le;
    logic [INPUTS-1:0][INPUTS-1:0] last_ge;
    logic [INPUTS-1:0][INPUTS-1:0] min_le;
    logic [INPUTS-1:0][INPUTS-1:0] max_ge;
    logic [INPUTS-1:0] first_win;
    logic [INPUTS-1:0] last_win;
    logic [INPUTS-1:0] min_win;
    logic [INPUTS-1:0] max_win;
    logic [INPUTS-1:0][TOTAL_W-1:0] part;
    logic [TOTAL_W-1:0] save_sum;
    logic [TOTAL_W-1:0] save_carry;
    logic [TOTAL_W-1:0] second_sum;
    logic [TOTAL_W-1:0] second_carry;
    logic [TOTAL_W-1:0] total;
    join_acc_t picked;

    for (int i = 0; i < INPUTS; i++) begin
      for (int j = i + 1; j < INPUTS; j++) begin
        first_le[i][j] = {in[i].first_row, in[i].first_key_col} <= {in[j].first_row, in[j].first_key_col};
        last_ge[i][j] = {in[i].last_row, in[i].last_key_col} >= {in[j].last_row, in[j].last_key_col};
        min_le[i][j] = in[i].min_col <= in[j].min_col;
        max_ge[i][j] = in[i].max_col >= in[j].max_col;
      end
    end

    for (int i = 0; i < INPUTS; i++) begin
      first_win[i] = valid[i];
      last_win[i] = valid[i];
      min_win[i] = valid[i];
      max_win[i] = valid[i];
      for (int j = 0; j < INPUTS; j++) begin
        if (j < i) begin
          first_win[i] &= !valid[j] || !first_le[j][i];
          last_win[i] &= !valid[j] || !last_ge[j][i];
          min_win[i] &= !valid[j] || !min_le[j][i];
          max_win[i] &= !valid[j] || !max_ge[j][i];
        end else if (j > i) begin
          first_win[i] &= !valid[j] || first_le[i][j];
          last_win[i] &= !valid[j] || last_ge[i][j];
          min_win[i] &= !valid[j] || min_le[i][j];
          max_win[i] &= !valid[j] || max_ge[i][j];
        end
      end
    end

    picked = '0;
    for (int i = 0; i < INPUTS; i++) begin
      part[i] = valid[i] ? TOTAL_W'(in[i].sum) : '0;
      if (first_win[i]) begin
        picked.first_row |= in[i].first_row;
        picked.first_key_col |= in[i].first_key_col;
        picked.q_first |= in[i].q_first;
      end
      if (last_win[i]) begin
        picked.last_row |= in[i].last_row;
        picked.last_key_col |= in[i].last_key_col;
        picked.q_last |= in[i].q_last;
      end
      if (min_win[i]) begin
        picked.min_col |= in[i].min_col;
      end
      if (max_win[i]) begin
        picked.max_col |= in[i].max_col;
      end
    end

    // Two carry-save steps, then one carry-lookahead add
    save_sum = part[0] ^ part[1] ^ part[2];
    save_carry = {(part[0] & part[1] | part[0] & part[2] | part[1] & part[2]), 1'b0};
    second_sum = save_sum ^ save_carry ^ part[3];
    second_carry = {(save_sum & save_carry | save_sum & part[3] | save_carry & part[3]), 1'b0};
    total = fast_add(second_sum, second_carry);
    picked.sum = |total[TOTAL_W-1:SUM_W] ? '1 : total[SUM_W-1:0];
    return picked;
  endfunction

  function automatic logic [JOIN_GROUPS-1:0] group_hot(input logic [GROUP_W-1:0] gid);
    logic [JOIN_GROUPS-1:0] decoded;
    decoded = '0;
    decoded[gid] = 1'b1;
    return decoded;
  endfunction

  join_acc_t [JOIN_GROUPS-1:0] acc;
  logic [JOIN_GROUPS-1:0] empty;
  logic [JOIN_GROUPS-1:0] free;
  logic job_valid;
  logic [GROUP_W-1:0] keep_gid;
  logic [GROUP_W-1:0] drop_gid;
  logic [JOIN_GROUPS-1:0] drop_hot;
  logic queued_valid;
  logic [GROUP_W-1:0] queued_keep;
  logic [GROUP_W-1:0] queued_drop;
  logic [JOIN_GROUPS-1:0] queued_drop_hot;
  join_acc_t [JOINED_DEPTH-1:0] result;

  // Stage registers
  logic [STRIPS-1:0] staged;
  logic [STRIPS-1:0][GROUP_W-1:0] staged_gid;
  join_acc_t [STRIPS-1:0] staged_record;
  logic [STRIPS-1:0] take;

  for (genvar s = 0; s < STRIPS; s++) begin : g_stage
    strip_record_t record;
    join_acc_t incoming;

    // Strip record to global columns
    assign record = strip_record_t'(acc_record[s]);
    assign incoming.first_row = record.first_row;
    assign incoming.first_key_col = {STRIP_W'(s), record.first_row_col};
    assign incoming.q_first = record.q_first;
    assign incoming.last_row = record.last_row;
    assign incoming.last_key_col = {STRIP_W'(s), record.last_row_col};
    assign incoming.q_last = record.q_last;
    assign incoming.min_col = {STRIP_W'(s), record.min_col};
    assign incoming.max_col = {STRIP_W'(s), record.max_col};
    assign incoming.sum = record.sum;

    assign acc_ready[s] = !staged[s] || take[s];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        staged[s] <= 1'b0;
      end else if (acc_ready[s]) begin
        staged[s] <= acc_valid[s];
      end
    end

    always_ff @(posedge clk_core) begin
      if (acc_ready[s]) begin
        staged_gid[s] <= acc_gid[s];
        staged_record[s] <= incoming;
      end
    end
  end

  // First stage: pick a group and sum its staged records
  // A union job goes first and takes the staged records of both its groups.
  // Otherwise a lead record names the group, and every staged record of that
  // group is taken with it. The lead is the westernmost record that has
  // already waited a cycle, or else the westernmost one. A strip sends the
  // records of its west boundary's groups first, so the west record is the
  // one whose partners are most likely staged as well. The stage fires only
  // when the joined queue has a place for every group the second stage may
  // complete, so the second stage never waits.
  logic [STRIPS-1:0] waited;
  logic [STRIPS-1:0] lead_hit;
  logic [STRIPS-1:0][STRIPS-1:0] same_group;
  logic [STRIPS-1:0] in_job;
  logic [$clog2(JOINED_DEPTH+1)-1:0] joined_count;
  logic first_room;
  logic job_step;
  logic record_step;
  logic [GROUP_W-1:0] lead_gid;
  join_acc_t partial_sum;

  logic second_valid;
  logic second_job;
  logic [GROUP_W-1:0] second_gid;
  logic [JOIN_GROUPS-1:0] second_hot;
  logic [JOIN_GROUPS-1:0] second_drop_hot;
  logic second_partial_valid;
  join_acc_t second_partial;

  always_comb begin
    lead_hit = waited != '0 ? waited & (~waited + 1'b1) : staged & (~staged + 1'b1);

    for (int s = 0; s < STRIPS; s++) begin
      for (int t = 0; t < STRIPS; t++) begin
        same_group[s][t] = staged_gid[s] == staged_gid[t];
      end
      in_job[s] = staged_gid[s] == keep_gid || staged_gid[s] == drop_gid;
    end

    lead_gid = '0;
    for (int s = 0; s < STRIPS; s++) begin
      lead_gid |= staged_gid[s] & {GROUP_W{lead_hit[s]}};
    end
  end

  assign first_room = 32'(joined_count) + 32'(second_valid) < JOINED_DEPTH;
  assign job_step = job_valid && first_room;
  assign record_step = !job_valid && first_room && staged != '0;
  assign job_free = !queued_valid;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      take[s] = staged[s] && (job_step ? in_job[s] : record_step && |(lead_hit & same_group[s]));
    end
  end

  assign partial_sum = combine(staged_record, take);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waited <= '0;
      second_valid <= 1'b0;
    end else begin
      waited <= staged & ~take;
      second_valid <= job_step || record_step;
    end
  end

  // The second stage's operation, loaded in every cycle
  always_ff @(posedge clk_core) begin
    second_job <= job_step;
    second_gid <= job_valid ? keep_gid : lead_gid;
    second_hot <= group_hot(job_valid ? keep_gid : lead_gid);
    second_drop_hot <= drop_hot;
    second_partial_valid <= take != '0;
    second_partial <= partial_sum;
  end

  // Second stage: add the partial record into the group
  // The group is complete when no open entry or pending close tag names it
  // (the engine's check), no staged record belongs to it, and no union job
  // waits that names it. Both group reads come straight from registered
  // one-hot words.
  join_acc_t stored_keep;
  join_acc_t stored_drop;
  join_acc_t [INPUTS-1:0] operand;
  logic [INPUTS-1:0] operand_valid;
  join_acc_t sum_out;
  logic sum_empty;
  logic staged_busy;
  logic job_busy;
  logic complete;

  always_comb begin
    stored_keep = '0;
    stored_drop = '0;
    for (int g = 0; g < JOIN_GROUPS; g++) begin
      stored_keep |= acc[g] & {($bits(join_acc_t)){second_hot[g]}};
      stored_drop |= acc[g] & {($bits(join_acc_t)){second_drop_hot[g]}};
    end

    operand = '0;
    operand[0] = stored_keep;
    operand_valid[0] = !(|(empty & second_hot));
    operand[1] = stored_drop;
    operand_valid[1] = second_job && !(|(empty & second_drop_hot));
    operand[2] = second_partial;
    operand_valid[2] = second_partial_valid;
    operand_valid[3] = 1'b0;

    staged_busy = 1'b0;
    for (int s = 0; s < STRIPS; s++) begin
      staged_busy |= staged[s] && staged_gid[s] == second_gid;
    end
    job_busy = job_valid && (keep_gid == second_gid || drop_gid == second_gid);
  end

  assign sum_out = combine(operand, operand_valid);
  assign sum_empty = operand_valid == '0;
  assign check_gid = second_gid;
  assign complete = second_valid && !check_busy && !staged_busy && !job_busy;

  // Accumulator storage
  for (genvar g = 0; g < JOIN_GROUPS; g++) begin : g_acc
    logic acc_clk;

    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (second_valid && second_hot[g]),
      .scan_en  (scan_en),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc[g] <= sum_out;
    end
  end

  // Group state and union jobs
  // Two job places, so that a union can follow a union in the next row. The
  // second place holds a job that waits behind the one in the first stage's
  // place, and its groups are named as they are after the first job. Each
  // place loads in every cycle in which a push would land in it, so that the
  // late push only sets the valid bit.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      empty <= '1;
      job_valid <= 1'b0;
      keep_gid <= '0;
      drop_gid <= '0;
      drop_hot <= '0;
      queued_valid <= 1'b0;
      queued_keep <= '0;
      queued_drop <= '0;
      queued_drop_hot <= '0;
    end else begin
      if (job_step && queued_valid) begin
        keep_gid <= queued_keep;
        drop_gid <= queued_drop;
        drop_hot <= queued_drop_hot;
      end else if (!job_valid || job_step) begin
        job_valid <= job_push;
        keep_gid <= job_keep;
        drop_gid <= job_drop;
        drop_hot <= job_drop_hot;
      end

      if (job_step ? queued_valid : job_valid && !queued_valid) begin
        queued_valid <= job_push;
        queued_keep <= job_keep;
        queued_drop <= job_drop;
        queued_drop_hot <= job_drop_hot;
      end

      for (int g = 0; g < JOIN_GROUPS; g++) begin
        if (second_hot[g] && second_valid) begin
          empty[g] <= sum_empty || complete;
        end else if (second_drop_hot[g] && second_valid && second_job) begin
          empty[g] <= 1'b1;
        end
      end
    end
  end

  // Joined queue
  // Three places: the first stage reserves one for each group that the
  // second stage may complete, which keeps lane_ready off the record path.
  localparam int JOINED_PTR_W = $clog2(JOINED_DEPTH);

  logic [JOINED_PTR_W-1:0] joined_write;
  logic [JOINED_PTR_W-1:0] joined_read;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      joined_count <= '0;
      joined_write <= '0;
      joined_read <= '0;
    end else begin
      joined_count <= joined_count + ($clog2(JOINED_DEPTH+1))'(complete) - ($clog2(JOINED_DEPTH+1))'(joined_take);
      if (complete) begin
        joined_write <= joined_write == JOINED_PTR_W'(JOINED_DEPTH - 1) ? '0 : joined_write + 1'b1;
      end
      if (joined_take) begin
        joined_read <= joined_read == JOINED_PTR_W'(JOINED_DEPTH - 1) ? '0 : joined_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (complete) begin
      result[joined_write] <= sum_out;
    end
  end

  assign joined_valid = joined_count != '0;

  // Spare groups for the engine
  // A row takes at most REFILL spares, and a row two cycles later can take
  // as many again. We hold twice that many, and the lowest REFILL free groups
  // wait in candidate registers, which join the list at its tail whenever it
  // holds REFILL or fewer. The take comes late in the cycle, so the lists for
  // every take are formed first and the take only selects one.
  localparam int BELOW_W = $clog2(REFILL + 1);

  logic [REFILL-1:0][JOIN_GROUPS-1:0] candidate_hit;
  logic [JOIN_GROUPS-1:0] candidate_taken;
  logic [REFILL-1:0] candidate_next;
  logic [REFILL-1:0][GROUP_W-1:0] candidate_next_gid;
  logic [REFILL-1:0] candidate;
  logic [REFILL-1:0][GROUP_W-1:0] candidate_gid;
  logic [HELD_W-1:0] candidate_count;
  logic append;
  logic reload;
  logic [HELD_W-1:0] held;
  logic [HELD_W-1:0] held_next;
  logic [STRIPS-1:0][HELD_W-1:0] held_after;
  logic [STRIPS-1:0][STRIP_W-1:0] shown_after;
  logic [SPARES-1:0][GROUP_W-1:0] spare_list;
  logic [STRIPS-1:0][SPARES-1:0][GROUP_W-1:0] shifted;

  // Lowest free groups by their count of free groups below
  // The counts saturate at REFILL and are formed as a prefix tree, since a
  // chain through all the groups would not fit the cycle.
  function automatic logic [BELOW_W-1:0] saturated(input logic [BELOW_W-1:0] a, input logic [BELOW_W-1:0] b);
    return 32'(a) + 32'(b) > REFILL ? BELOW_W'(REFILL) : a + b;
  endfunction

  always_comb begin
    logic [JOIN_GROUPS-1:0][BELOW_W-1:0] upto;
    logic [JOIN_GROUPS-1:0][BELOW_W-1:0] wider;

    for (int g = 0; g < JOIN_GROUPS; g++) begin
      upto[g] = BELOW_W'(free[g]);
    end
    for (int span = 1; span < JOIN_GROUPS; span = span * 2) begin
      wider = upto;
      for (int g = span; g < JOIN_GROUPS; g++) begin
        wider[g] = saturated(upto[g], upto[g-span]);
      end
      upto = wider;
    end

    candidate_hit = '0;
    for (int g = 0; g < JOIN_GROUPS; g++) begin
      for (int j = 0; j < REFILL; j++) begin
        candidate_hit[j][g] = free[g] && (g == 0 ? j == 0 : upto[(g + JOIN_GROUPS - 1) % JOIN_GROUPS] == BELOW_W'(j));
      end
    end

    candidate_taken = '0;
    candidate_next_gid = '0;
    for (int j = 0; j < REFILL; j++) begin
      candidate_taken |= candidate_hit[j];
      candidate_next[j] = |candidate_hit[j];
      for (int g = 0; g < JOIN_GROUPS; g++) begin
        candidate_next_gid[j] |= GROUP_W'(g) & {GROUP_W{candidate_hit[j][g]}};
      end
    end
  end

  always_comb begin
    candidate_count = '0;
    for (int j = 0; j < REFILL; j++) begin
      candidate_count = candidate_count + HELD_W'(candidate[j]);
    end
    append = held <= HELD_W'(SPARES - REFILL);
    reload = append || candidate == '0;
    // The fill after each possible take is formed ahead of the take, which
    // comes late from the row engine's commit and only selects
    for (int n = 0; n < STRIPS; n++) begin
      held_after[n] = held - HELD_W'(n) + (append ? candidate_count : '0);
      shown_after[n] = held_after[n] > HELD_W'(STRIPS - 1) ? STRIP_W'(STRIPS - 1) : STRIP_W'(held_after[n]);
    end
    held_next = held_after[spare_take];

    for (int n = 0; n < STRIPS; n++) begin
      for (int i = 0; i < SPARES; i++) begin
        shifted[n][i] = i + n < SPARES ? spare_list[(i + n) % SPARES] : '0;
        for (int j = 0; j < REFILL; j++) begin
          if (append && i + n == int'(held) + j) begin
            shifted[n][i] = candidate_gid[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free <= '1;
      held <= '0;
      spare_count <= '0;
      candidate <= '0;
    end else begin
      for (int g = 0; g < JOIN_GROUPS; g++) begin
        if (reload && candidate_taken[g]) begin
          free[g] <= 1'b0;
        end else if ((complete && second_hot[g]) || (second_valid && second_job && second_drop_hot[g])) begin
          free[g] <= 1'b1;
        end
      end
      held <= held_next;
      spare_count <= shown_after[spare_take];
      if (reload) begin
        candidate <= candidate_next;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    spare_list <= shifted[spare_take];
    if (reload) begin
      candidate_gid <= candidate_next_gid;
    end
  end

  assign spare_gid = spare_list[STRIPS-2:0];

  // Joined record
  join_acc_t joined_head;

  assign joined_head = result[joined_read];
  assign joined_lane = joined_head.min_col[GCOL_W-1 -: STRIP_W];

  always_comb begin
    joined_record = '0;
    joined_record.first_row = joined_head.first_row;
    joined_record.first_col = joined_head.min_col;
    joined_record.width_m1 = joined_head.max_col - joined_head.min_col;
    joined_record.length_m1 = joined_head.last_row - joined_head.first_row;
    joined_record.sum = joined_head.sum;
    joined_record.q_first = joined_head.q_first;
    joined_record.q_last = joined_head.q_last;
    joined_record.joined = 1'b1;
  end

  // A completed group must hold at least one record, and the joined queue
  // must have room for it. The second job place is empty whenever the
  // second stage works, since a push lands there only while neither place
  // moves, so the completion check reads only the first place.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && complete) begin
      assert (!sum_empty);
      assert (32'(joined_count) < JOINED_DEPTH || joined_take);
    end
    if (rst_core_n) begin
      assert (!second_valid || !queued_valid);
    end
  end

endmodule
