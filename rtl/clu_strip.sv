// Strip partition: slice skid, run finder, merge and close, accumulate and
// close queue for 32 columns of the matrix
module clu_strip
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic slice_valid,
  input  logic [ROW_W-1:0] slice_row,
  input  logic [STRIP_COLS-1:0] slice_hit,
  input  logic [STRIP_COLS*TOT_W-1:0] slice_tot,
  output logic slice_hold,

  output logic clo_valid,
  output logic [CLO_W-1:0] clo_data,
  input  logic clo_ready,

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

  localparam int SLOT_W = $clog2(MAX_RUNS);
  localparam int GSUM_W = $clog2(STRIP_COLS * ((1 << TOT_W) - 1) + 1);
  localparam int CNT_W = $clog2(CLOSE_DEPTH) + 1;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset
  // The strip's flops leave reset one cycle after the port releases it, so
  // the reset tree has a whole period. A strip out of reset is idle and gets
  // no row in that cycle, because the top presents a row only after
  // slice_hold was low, so no flop would change in it anyway. slice_hold
  // falls in that cycle, and its register keeps the port's reset. Shift
  // mode holds the strip out of reset, since the retiming flop is on a chain.
  logic rst_retimed_n;
  logic rst_strip_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_retimed_n <= 1'b0;
    end else begin
      rst_retimed_n <= 1'b1;
    end
  end

  assign rst_strip_n = rst_retimed_n | scan_en;

  // Slice skid
  logic skid_valid;
  logic skid_adjacent;
  logic skid_ready;
  logic [ROW_W-1:0] skid_row;
  logic [STRIP_COLS-1:0] skid_hit;
  logic [STRIP_COLS*TOT_W-1:0] skid_tot;

  clu_strip_skid u_skid (
    .clk         (clk_core),
    .rst_n       (rst_strip_n),
    .hold_rst_n  (rst_core_n),
    .scan_en     (scan_en),
    .in_valid    (slice_valid),
    .in_row      (slice_row),
    .in_hit      (slice_hit),
    .in_tot      (slice_tot),
    .hold        (slice_hold),
    .out_valid   (skid_valid),
    .out_adjacent(skid_adjacent),
    .out_row     (skid_row),
    .out_hit     (skid_hit),
    .out_tot     (skid_tot),
    .out_ready   (skid_ready)
  );

  // Run finder
  logic find_valid;
  logic find_ready;
  logic [ROW_W-1:0] find_row;
  logic find_adjacent;
  logic [STRIP_COLS-1:0] find_hit;
  logic [STRIP_COLS-1:0][SLOT_W-1:0] find_slot;
  logic [MAX_RUNS-1:0][MAX_RUNS-1:0] find_link;
  logic [MAX_RUNS-1:0] find_carry;
  logic [MAX_RUNS-1:0] find_active;
  logic [MAX_RUNS-1:0] find_fresh;
  logic [MAX_RUNS-1:0] find_shared;
  logic [MAX_RUNS-1:0][GSUM_W-1:0] find_sum;
  logic [MAX_RUNS-1:0][LCOL_W-1:0] find_first_col;
  logic [MAX_RUNS-1:0][TOT_W-1:0] find_first_tot;
  logic [MAX_RUNS-1:0][LCOL_W-1:0] find_last_col;
  logic [MAX_RUNS-1:0][TOT_W-1:0] find_last_tot;

  clu_strip_run_finder #(
    .SLOT_W(SLOT_W),
    .GSUM_W(GSUM_W)
  ) u_find (
    .clk            (clk_core),
    .rst_n          (rst_strip_n),
    .scan_en        (scan_en),
    .in_valid       (skid_valid),
    .in_adjacent    (skid_adjacent),
    .in_row         (skid_row),
    .in_hit         (skid_hit),
    .in_tot         (skid_tot),
    .in_ready       (skid_ready),
    .out_valid      (find_valid),
    .out_row        (find_row),
    .out_adjacent   (find_adjacent),
    .out_hit        (find_hit),
    .out_slot       (find_slot),
    .out_link       (find_link),
    .out_carry      (find_carry),
    .out_active     (find_active),
    .out_fresh      (find_fresh),
    .out_shared     (find_shared),
    .out_sum        (find_sum),
    .out_first_col  (find_first_col),
    .out_first_tot  (find_first_tot),
    .out_last_col   (find_last_col),
    .out_last_tot   (find_last_tot),
    .out_ready      (find_ready)
  );

  // Merge and close
  logic apply;
  logic [CNT_W-1:0] queue_pending;
  logic [MAX_RUNS-1:0] send_overflow_next;
  logic [MAX_RUNS-1:0] overflow_waiting;
  logic acc_valid;
  logic [ROW_W-1:0] acc_row;
  logic [ROW_W-1:0] acc_last_row;
  logic [OPEN_DEPTH-1:0] acc_survivor;
  logic [OPEN_DEPTH-1:0] acc_close;
  logic [OPEN_DEPTH-1:0] acc_alloc;
  logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_class;
  logic [OPEN_DEPTH-1:0][OPEN_DEPTH-1:0] acc_pick;
  logic [OPEN_DEPTH-1:0][MAX_RUNS-1:0] acc_own;
  logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] acc_mask;
  logic [MAX_RUNS-1:0] acc_overflow;
  logic [4:0] acc_records;

  clu_strip_merge u_merge (
    .clk                 (clk_core),
    .rst_n               (rst_strip_n),
    .scan_en             (scan_en),
    .find_valid          (find_valid),
    .find_row            (find_row),
    .find_adjacent       (find_adjacent),
    .find_hit            (find_hit),
    .find_slot           (find_slot),
    .find_link           (find_link),
    .find_carry          (find_carry),
    .find_active         (find_active),
    .find_fresh          (find_fresh),
    .find_shared         (find_shared),
    .find_ready          (find_ready),
    .apply               (apply),
    .queue_pending       (queue_pending),
    .send_overflow_next  (send_overflow_next),
    .clo_ready           (clo_ready),
    .overflow_waiting    (overflow_waiting),
    .acc_valid           (acc_valid),
    .acc_row             (acc_row),
    .acc_last_row        (acc_last_row),
    .acc_survivor        (acc_survivor),
    .acc_close           (acc_close),
    .acc_alloc           (acc_alloc),
    .acc_class           (acc_class),
    .acc_pick            (acc_pick),
    .acc_own             (acc_own),
    .acc_mask            (acc_mask),
    .acc_overflow        (acc_overflow),
    .acc_records         (acc_records),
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

  // Accumulate
  strip_record_t [OPEN_DEPTH-1:0] live_record;
  logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] live_occupancy;
  strip_record_t [MAX_RUNS-1:0] overflow_record;
  logic [MAX_RUNS-1:0] send_overflow;

  clu_strip_accumulate #(
    .GSUM_W(GSUM_W)
  ) u_accumulate (
    .clk            (clk_core),
    .rst_n          (rst_strip_n),
    .scan_en        (scan_en),
    .apply          (apply),
    .find_sum       (find_sum),
    .find_first_col (find_first_col),
    .find_first_tot (find_first_tot),
    .find_last_col  (find_last_col),
    .find_last_tot  (find_last_tot),
    .acc_valid      (acc_valid),
    .acc_row        (acc_row),
    .acc_survivor   (acc_survivor),
    .acc_close      (acc_close),
    .acc_alloc      (acc_alloc),
    .acc_class      (acc_class),
    .acc_pick       (acc_pick),
    .acc_own        (acc_own),
    .acc_mask       (acc_mask),
    .acc_overflow   (acc_overflow),
    .send_overflow  (send_overflow),
    .live_record     (live_record),
    .live_occupancy  (live_occupancy),
    .overflow_record (overflow_record),
    .overflow_waiting(overflow_waiting)
  );

  // Close queue
  clu_strip_close_queue u_queue (
    .clk            (clk_core),
    .rst_n          (rst_strip_n),
    .scan_en        (scan_en),
    .push_valid     (acc_valid && (acc_close != '0 || acc_overflow != '0)),
    .push_records   (acc_records),
    .push_close     (acc_close),
    .push_overflow  (acc_overflow),
    .push_row       (acc_row),
    .push_last_row  (acc_last_row),
    .live_record     (live_record),
    .live_occupancy  (live_occupancy),
    .overflow_record (overflow_record),
    .send_overflow  (send_overflow),
    .send_overflow_next(send_overflow_next),
    .pending        (queue_pending),
    .clo_ready      (clo_ready),
    .clo_valid      (clo_valid),
    .clo_data       (clo_data)
  );

endmodule
