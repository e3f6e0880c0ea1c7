// Boundary merge. The link words of the four strips drive the row engine,
// which keeps every open entry's group and leaves a ticket for each close.
// Records wait in their capture queue until their ticket is there. Ungrouped
// and overflow records go straight to their lane, grouped records are added
// into their group, and a complete group leaves as one joined record on the
// lane of its westernmost strip.
module clu_join
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic [STRIPS-1:0] clo_valid,
  input  logic [STRIPS-1:0][CLO_W-1:0] clo_data,
  output logic [STRIPS-1:0] clo_ready,

  input  logic [STRIPS-1:0] link_valid,
  input  logic [STRIPS-1:0][ROW_W-1:0] link_row,
  input  logic [STRIPS-1:0] link_adjacent,
  input  logic [STRIPS-1:0] link_west_hit,
  input  logic [STRIPS-1:0][ENTRY_W-1:0] link_west_entry,
  input  logic [STRIPS-1:0] link_west_prev,
  input  logic [STRIPS-1:0][ENTRY_W-1:0] link_west_prev_entry,
  input  logic [STRIPS-1:0] link_east_hit,
  input  logic [STRIPS-1:0][ENTRY_W-1:0] link_east_entry,
  input  logic [STRIPS-1:0] link_east_prev,
  input  logic [STRIPS-1:0][ENTRY_W-1:0] link_east_prev_entry,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_merged,
  input  logic [STRIPS-1:0][OPEN_DEPTH*ENTRY_W-1:0] link_target,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_alloc,
  input  logic [STRIPS-1:0][OPEN_DEPTH-1:0] link_closed,
  input  logic [STRIPS-1:0][4:0] link_overflows,
  output logic row_retired,

  output logic [STRIPS-1:0] lane_valid,
  output logic [STRIPS-1:0][63:0] lane_record,
  input  logic [STRIPS-1:0] lane_ready
);

  // link_row, link_adjacent, link_alloc and link_overflows are not needed.
  // The prev flags already imply adjacency, an allocation shows as a current
  // edge owner that closed or merged away, and overflow records carry their flag.

  localparam int STRIP_W = $clog2(STRIPS);

  // Capture queues
  logic [STRIPS-1:0] head_valid;
  logic [STRIPS-1:0][CLO_W-1:0] head_data;
  logic [STRIPS-1:0] head_pop;

  for (genvar s = 0; s < STRIPS; s++) begin : g_capture
    clu_join_capture u_capture (
      .clk_core  (clk_core),
      .rst_core_n(rst_core_n),
      .scan_en   (scan_en),
      .clo_valid (clo_valid[s]),
      .clo_data  (clo_data[s]),
      .clo_ready (clo_ready[s]),
      .head_valid(head_valid[s]),
      .head_data (head_data[s]),
      .head_pop  (head_pop[s])
    );
  end

  // Link queues
  logic [STRIPS-1:0] link_head_valid;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_current;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_old;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_current;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_old;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_into;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] west_old_into;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_into;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] east_old_into;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] merged;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0][ENTRY_W-1:0] target;
  logic [STRIPS-1:0][OPEN_DEPTH-1:0] closed;
  logic [STRIPS-1:0] west_hit;
  logic [STRIPS-1:0] west_prev;
  logic [STRIPS-1:0] east_hit;
  logic [STRIPS-1:0] east_prev;
  logic [STRIPS-1:0] west_reused;
  logic [STRIPS-1:0] east_reused;
  logic [STRIPS-1:0][3:0] shared_entry;
  logic [STRIPS-1:0] any_closed;
  logic link_pop;

  for (genvar s = 0; s < STRIPS; s++) begin : g_link
    clu_join_link_queue #(
      .HAS_WEST(s > 0),
      .HAS_EAST(s < STRIPS - 1)
    ) u_link (
      .clk_core            (clk_core),
      .rst_core_n          (rst_core_n),
      .scan_en             (scan_en),
      .link_valid          (link_valid[s]),
      .link_west_hit       (link_west_hit[s]),
      .link_west_entry     (link_west_entry[s]),
      .link_west_prev      (link_west_prev[s]),
      .link_west_prev_entry(link_west_prev_entry[s]),
      .link_east_hit       (link_east_hit[s]),
      .link_east_entry     (link_east_entry[s]),
      .link_east_prev      (link_east_prev[s]),
      .link_east_prev_entry(link_east_prev_entry[s]),
      .link_merged         (link_merged[s]),
      .link_target         (link_target[s]),
      .link_closed         (link_closed[s]),
      .head_valid          (link_head_valid[s]),
      .head_west_current   (west_current[s]),
      .head_west_old       (west_old[s]),
      .head_east_current   (east_current[s]),
      .head_east_old       (east_old[s]),
      .head_west_into      (west_into[s]),
      .head_west_old_into  (west_old_into[s]),
      .head_east_into      (east_into[s]),
      .head_east_old_into  (east_old_into[s]),
      .head_merged         (merged[s]),
      .head_target         (target[s]),
      .head_closed         (closed[s]),
      .head_west_hit       (west_hit[s]),
      .head_west_prev      (west_prev[s]),
      .head_east_hit       (east_hit[s]),
      .head_east_prev      (east_prev[s]),
      .head_west_reused    (west_reused[s]),
      .head_east_reused    (east_reused[s]),
      .head_shared         (shared_entry[s]),
      .head_any_closed     (any_closed[s]),
      .head_pop            (link_pop)
    );
  end

  // Row engine
  logic [STRIP_W-1:0] spare_count;
  logic [STRIPS-2:0][GROUP_W-1:0] spare_gid;
  logic [STRIP_W-1:0] spare_take;
  logic job_free;
  logic job_push;
  logic [GROUP_W-1:0] job_keep;
  logic [GROUP_W-1:0] job_drop;
  logic [JOIN_GROUPS-1:0] job_drop_hot;
  logic [STRIPS-1:0] ticket_valid;
  logic [STRIPS-1:0] ticket_grouped;
  logic [STRIPS-1:0][GROUP_W-1:0] ticket_gid;
  logic [STRIPS-1:0] ticket_take;
  logic [GROUP_W-1:0] check_gid;
  logic check_busy;

  clu_join_engine u_engine (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .head_valid     (link_head_valid),
    .west_current   (west_current),
    .west_old       (west_old),
    .east_current   (east_current),
    .east_old       (east_old),
    .west_into      (west_into),
    .west_old_into  (west_old_into),
    .east_into      (east_into),
    .east_old_into  (east_old_into),
    .merged         (merged),
    .target         (target),
    .closed         (closed),
    .west_hit       (west_hit),
    .west_prev      (west_prev),
    .east_hit       (east_hit),
    .east_prev      (east_prev),
    .west_reused    (west_reused),
    .east_reused    (east_reused),
    .shared_entry   (shared_entry),
    .any_closed     (any_closed),
    .head_pop       (link_pop),
    .row_retired    (row_retired),
    .spare_count    (spare_count),
    .spare_gid      (spare_gid),
    .spare_take     (spare_take),
    .job_free       (job_free),
    .job_push       (job_push),
    .job_keep       (job_keep),
    .job_drop       (job_drop),
    .job_drop_hot   (job_drop_hot),
    .ticket_valid   (ticket_valid),
    .ticket_grouped (ticket_grouped),
    .ticket_gid     (ticket_gid),
    .ticket_take    (ticket_take),
    .check_gid      (check_gid),
    .check_busy     (check_busy)
  );

  // Record routing
  logic [STRIPS-1:0] overflow;
  logic [STRIPS-1:0] lane_free;
  logic [STRIPS-1:0] joined_hit;
  logic [STRIPS-1:0] pass;
  logic [STRIPS-1:0] grouped;
  logic [STRIPS-1:0] acc_ready;
  logic joined_valid;
  logic [STRIP_W-1:0] joined_lane;
  cluster_record_t joined_record;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      overflow[s] = head_data[s][CLO_W-1];
      lane_free[s] = !lane_valid[s] || lane_ready[s];
      joined_hit[s] = joined_valid && joined_lane == STRIP_W'(s);
      pass[s] = head_valid[s] && (overflow[s] || (ticket_valid[s] && !ticket_grouped[s]))
             && lane_free[s] && !joined_hit[s];
      grouped[s] = head_valid[s] && !overflow[s] && ticket_valid[s] && ticket_grouped[s] && acc_ready[s];
    end
  end

  assign head_pop = pass | grouped;
  assign ticket_take = head_pop & ~overflow;

  clu_join_groups u_groups (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .acc_valid    (grouped),
    .acc_record   (head_data),
    .acc_gid      (ticket_gid),
    .acc_ready    (acc_ready),
    .job_push     (job_push),
    .job_keep     (job_keep),
    .job_drop     (job_drop),
    .job_drop_hot (job_drop_hot),
    .job_free     (job_free),
    .spare_count  (spare_count),
    .spare_gid    (spare_gid),
    .spare_take   (spare_take),
    .check_gid    (check_gid),
    .check_busy   (check_busy),
    .joined_valid (joined_valid),
    .joined_lane  (joined_lane),
    .joined_record(joined_record),
    .joined_take  (|(joined_hit & lane_free))
  );

  // Lane registers, joined records first
  for (genvar s = 0; s < STRIPS; s++) begin : g_lane
    strip_record_t record;
    cluster_record_t passed;

    assign record = strip_record_t'(head_data[s]);

    always_comb begin
      passed = '0;
      passed.first_row = record.first_row;
      passed.first_col = {STRIP_W'(s), record.min_col};
      passed.width_m1 = GCOL_W'(record.max_col - record.min_col);
      passed.length_m1 = record.last_row - record.first_row;
      passed.sum = record.sum;
      passed.q_first = record.q_first;
      passed.q_last = record.q_last;
      passed.overflow = record.overflow;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane_valid[s] <= 1'b0;
      end else if (lane_free[s]) begin
        lane_valid[s] <= joined_hit[s] || pass[s];
      end
    end

    always_ff @(posedge clk_core) begin
      if (lane_free[s] && joined_hit[s]) begin
        lane_record[s] <= joined_record;
      end else if (lane_free[s] && pass[s]) begin
        lane_record[s] <= passed;
      end
    end
  end

endmodule
