// Group accumulators of the boundary merge with one shared combining datapath.
// A taken member record first waits in a stage register. Each cycle the
// datapath either adds the staged record into its group or takes a step of a
// union job, which first reads the dropped group into the result register and
// then adds it into the kept group. When the group it has just written is
// complete, the sum goes to the result register as a joined record instead,
// and the group is freed.
module clu_join_groups
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic acc_valid,
  input  logic [$clog2(STRIPS)-1:0] acc_strip,
  input  logic [CLO_W-1:0] acc_record,
  input  logic [GROUP_W-1:0] acc_gid,
  output logic acc_ready,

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
  localparam int SPARES = STRIPS - 1;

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

  function automatic join_acc_t combine(input join_acc_t a, input join_acc_t b);
    logic [SUM_W:0] total;

    combine = a;
    if ({b.first_row, b.first_key_col} < {a.first_row, a.first_key_col}) begin
      combine.first_row = b.first_row;
      combine.first_key_col = b.first_key_col;
      combine.q_first = b.q_first;
    end
    if ({b.last_row, b.last_key_col} > {a.last_row, a.last_key_col}) begin
      combine.last_row = b.last_row;
      combine.last_key_col = b.last_key_col;
      combine.q_last = b.q_last;
    end
    if (b.min_col < a.min_col) begin
      combine.min_col = b.min_col;
    end
    if (b.max_col > a.max_col) begin
      combine.max_col = b.max_col;
    end
    total = a.sum + b.sum;
    combine.sum = total[SUM_W] ? '1 : total[SUM_W-1:0];
  endfunction

  // Strip record to global columns
  strip_record_t record;
  join_acc_t incoming;

  assign record = strip_record_t'(acc_record);
  assign incoming.first_row = record.first_row;
  assign incoming.first_key_col = {acc_strip, record.first_row_col};
  assign incoming.q_first = record.q_first;
  assign incoming.last_row = record.last_row;
  assign incoming.last_key_col = {acc_strip, record.last_row_col};
  assign incoming.q_last = record.q_last;
  assign incoming.min_col = {acc_strip, record.min_col};
  assign incoming.max_col = {acc_strip, record.max_col};
  assign incoming.sum = record.sum;

  join_acc_t [JOIN_GROUPS-1:0] acc;
  logic [JOIN_GROUPS-1:0] empty;
  logic [JOIN_GROUPS-1:0] free;
  logic job_valid;
  logic job_second;
  logic [GROUP_W-1:0] keep_gid;
  logic [GROUP_W-1:0] drop_gid;
  join_acc_t result;
  logic result_empty;

  // Stage register
  // A union can drop the group of a staged record. The record waits while the
  // union job runs, and its group is renamed in the first cycle of the job.
  logic staged;
  logic [GROUP_W-1:0] staged_gid;
  logic [GROUP_W-1:0] staged_next;
  logic [JOIN_GROUPS-1:0] staged_hot;
  join_acc_t staged_record;
  logic stage_fire;

  function automatic logic [JOIN_GROUPS-1:0] group_hot(input logic [GROUP_W-1:0] gid);
    logic [JOIN_GROUPS-1:0] decoded;
    decoded = '0;
    decoded[gid] = 1'b1;
    return decoded;
  endfunction

  assign stage_fire = staged && !job_valid && !joined_valid;
  assign acc_ready = !staged || stage_fire;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged <= 1'b0;
    end else if (acc_ready) begin
      staged <= acc_valid;
    end
  end

  always_comb begin
    if (acc_ready) begin
      staged_next = acc_gid;
    end else if (job_valid && staged_gid == drop_gid) begin
      staged_next = keep_gid;
    end else begin
      staged_next = staged_gid;
    end
  end

  // The group is also kept decoded, so that the datapath selects it directly
  always_ff @(posedge clk_core) begin
    staged_gid <= staged_next;
    staged_hot <= group_hot(staged_next);
    if (acc_ready) begin
      staged_record <= incoming;
    end
  end

  // Operation of this cycle
  logic merge_read;
  logic merge_write;
  logic acc_fire;
  logic [GROUP_W-1:0] op_gid;
  logic [JOIN_GROUPS-1:0] job_hot;
  logic [JOIN_GROUPS-1:0] op_hot;
  join_acc_t stored;
  join_acc_t stored_job;
  join_acc_t stored_staged;
  logic stored_empty;
  logic op_job;
  join_acc_t operand;
  logic operand_empty;
  join_acc_t sum_out;
  logic sum_empty;
  logic writing;
  logic complete;

  assign merge_read = job_valid && !job_second && !joined_valid;
  assign merge_write = job_valid && job_second && !joined_valid;
  assign acc_fire = stage_fire;
  assign job_free = !job_valid;

  always_comb begin
    if (merge_write) begin
      op_gid = keep_gid;
    end else begin
      op_gid = staged_gid;
    end
  end

  assign op_job = merge_read || merge_write;
  assign op_hot = op_job ? job_hot : staged_hot;

  // Both group selects come straight from registered one-hot words, and the
  // operation picks one of them late
  always_comb begin
    stored_job = '0;
    stored_staged = '0;
    for (int g = 0; g < JOIN_GROUPS; g++) begin
      stored_job |= acc[g] & {($bits(join_acc_t)){job_hot[g]}};
      stored_staged |= acc[g] & {($bits(join_acc_t)){staged_hot[g]}};
    end
  end

  assign stored = op_job ? stored_job : stored_staged;
  assign stored_empty = op_job ? |(empty & job_hot) : |(empty & staged_hot);
  assign operand = acc_fire ? staged_record : result;
  assign operand_empty = !acc_fire && result_empty;

  always_comb begin
    if (stored_empty) begin
      sum_out = operand;
    end else if (operand_empty) begin
      sum_out = stored;
    end else begin
      sum_out = combine(stored, operand);
    end
  end

  assign sum_empty = stored_empty && operand_empty;
  assign writing = merge_write || acc_fire;
  assign check_gid = op_gid;
  assign complete = writing && !check_busy && !(merge_write && staged && staged_gid == keep_gid);

  // Accumulator storage
  for (genvar g = 0; g < JOIN_GROUPS; g++) begin : g_acc
    logic acc_clk;

    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (writing && op_hot[g]),
      .scan_en  (scan_en),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc[g] <= sum_out;
    end
  end

  // Group state and union job
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      empty <= '1;
      job_valid <= 1'b0;
      job_second <= 1'b0;
      keep_gid <= '0;
      drop_gid <= '0;
      job_hot <= '0;
      joined_valid <= 1'b0;
      result_empty <= 1'b1;
    end else begin
      if (job_push) begin
        job_valid <= 1'b1;
        job_second <= 1'b0;
        keep_gid <= job_keep;
        drop_gid <= job_drop;
      end else if (merge_read) begin
        job_second <= 1'b1;
      end else if (merge_write) begin
        job_valid <= 1'b0;
      end

      if (!job_valid) begin
        job_hot <= job_drop_hot;
      end else if (merge_read) begin
        job_hot <= group_hot(keep_gid);
      end

      for (int g = 0; g < JOIN_GROUPS; g++) begin
        if (op_hot[g] && (merge_read || complete)) begin
          empty[g] <= 1'b1;
        end else if (op_hot[g] && writing) begin
          empty[g] <= sum_empty;
        end
      end
      if (merge_read) begin
        result_empty <= stored_empty;
      end

      if (complete) begin
        joined_valid <= 1'b1;
      end else if (joined_take) begin
        joined_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (merge_read) begin
      result <= stored;
    end else if (complete) begin
      result <= sum_out;
    end
  end

  // Spare groups for the engine, refilled with the lowest free group
  // The take comes late in the cycle, so the shifted lists for every take
  // are formed first and the take only selects one.
  logic [JOIN_GROUPS-1:0] refill_hit;
  logic [GROUP_W-1:0] refill_gid;
  logic refill;
  logic [SPARES:0][SPARES-1:0][GROUP_W-1:0] shifted;

  always_comb begin
    refill_hit = free & (~free + 1'b1);
    refill_gid = '0;
    for (int g = 0; g < JOIN_GROUPS; g++) begin
      refill_gid |= GROUP_W'(g) & {GROUP_W{refill_hit[g]}};
    end
    refill = free != '0 && spare_count != STRIP_W'(SPARES);

    for (int n = 0; n <= SPARES; n++) begin
      for (int i = 0; i < SPARES; i++) begin
        shifted[n][i] = i + n < SPARES ? spare_gid[(i + n) % SPARES] : '0;
        if (refill && i + n == int'(spare_count)) begin
          shifted[n][i] = refill_gid;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free <= '1;
      spare_count <= '0;
    end else begin
      for (int g = 0; g < JOIN_GROUPS; g++) begin
        if (refill && refill_hit[g]) begin
          free[g] <= 1'b0;
        end else if ((merge_read || complete) && op_hot[g]) begin
          free[g] <= 1'b1;
        end
      end
      spare_count <= spare_count - spare_take + STRIP_W'(refill);
    end
  end

  always_ff @(posedge clk_core) begin
    spare_gid <= shifted[spare_take];
  end

  // Joined record
  assign joined_lane = result.min_col[GCOL_W-1 -: STRIP_W];

  always_comb begin
    joined_record = '0;
    joined_record.first_row = result.first_row;
    joined_record.first_col = result.min_col;
    joined_record.width_m1 = result.max_col - result.min_col;
    joined_record.length_m1 = result.last_row - result.first_row;
    joined_record.sum = result.sum;
    joined_record.q_first = result.q_first;
    joined_record.q_last = result.q_last;
    joined_record.joined = 1'b1;
  end

endmodule
