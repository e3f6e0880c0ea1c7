// Two strips in lockstep: the working RTL (dut) against a reference copy
// (ref_strip), with every output compared in every cycle
`timescale 1ns / 1ps

module lockstep_tb;
  import clu_pkg::*;

  localparam int D = OPEN_DEPTH;
  localparam int C = STRIP_COLS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #5 clk = !clk;

  logic slice_valid = 1'b0;
  logic [ROW_W-1:0] slice_row = '0;
  logic [C-1:0] slice_hit = '0;
  logic [C*TOT_W-1:0] slice_tot = '0;
  logic clo_ready = 1'b0;

  // Outputs of one strip, packed for the compare
  typedef struct packed {
    logic [1:0] scan_out;
    logic slice_hold;
    logic clo_valid;
    logic [CLO_W-1:0] clo_data;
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
  } strip_out_t;

  strip_out_t work;
  strip_out_t reference;

  clu_strip dut (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (work.scan_out),
    .slice_valid         (slice_valid),
    .slice_row           (slice_row),
    .slice_hit           (slice_hit),
    .slice_tot           (slice_tot),
    .slice_hold          (work.slice_hold),
    .clo_valid           (work.clo_valid),
    .clo_data            (work.clo_data),
    .clo_ready           (clo_ready),
    .link_valid          (work.link_valid),
    .link_row            (work.link_row),
    .link_adjacent       (work.link_adjacent),
    .link_west_hit       (work.link_west_hit),
    .link_west_entry     (work.link_west_entry),
    .link_west_prev      (work.link_west_prev),
    .link_west_prev_entry(work.link_west_prev_entry),
    .link_east_hit       (work.link_east_hit),
    .link_east_entry     (work.link_east_entry),
    .link_east_prev      (work.link_east_prev),
    .link_east_prev_entry(work.link_east_prev_entry),
    .link_merged         (work.link_merged),
    .link_target         (work.link_target),
    .link_alloc          (work.link_alloc),
    .link_closed         (work.link_closed),
    .link_overflows      (work.link_overflows)
  );

  ref_strip u_ref (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (reference.scan_out),
    .slice_valid         (slice_valid),
    .slice_row           (slice_row),
    .slice_hit           (slice_hit),
    .slice_tot           (slice_tot),
    .slice_hold          (reference.slice_hold),
    .clo_valid           (reference.clo_valid),
    .clo_data            (reference.clo_data),
    .clo_ready           (clo_ready),
    .link_valid          (reference.link_valid),
    .link_row            (reference.link_row),
    .link_adjacent       (reference.link_adjacent),
    .link_west_hit       (reference.link_west_hit),
    .link_west_entry     (reference.link_west_entry),
    .link_west_prev      (reference.link_west_prev),
    .link_west_prev_entry(reference.link_west_prev_entry),
    .link_east_hit       (reference.link_east_hit),
    .link_east_entry     (reference.link_east_entry),
    .link_east_prev      (reference.link_east_prev),
    .link_east_prev_entry(reference.link_east_prev_entry),
    .link_merged         (reference.link_merged),
    .link_target         (reference.link_target),
    .link_alloc          (reference.link_alloc),
    .link_closed         (reference.link_closed),
    .link_overflows      (reference.link_overflows)
  );

  // Stimulus phases
  // Each phase draws a hit density and shape, a row rate, a clo_ready rate
  // and how often rows jump, so the run passes through idle, full-rate,
  // back-pressured and overflowing stretches.
  int density;
  int shape;
  int valid_percent;
  int ready_percent;
  int jump_percent;
  int phase_left = 0;

  function automatic void new_phase();
    density = 2 + $urandom % 48;
    shape = $urandom % 4;
    valid_percent = ($urandom % 3 == 0) ? 100 : 20 + $urandom % 81;
    ready_percent = ($urandom % 4 == 0) ? 100 : $urandom % 101;
    jump_percent = ($urandom % 2 == 0) ? 0 : $urandom % 20;
    phase_left = 50 + $urandom % 400;
  endfunction

  logic [C-1:0] last_hit = '0;

  function automatic logic [C-1:0] draw_hit();
    logic [C-1:0] hit;
    hit = '0;
    case (shape)
      // Scattered pixels
      0: for (int c = 0; c < C; c++) hit[c] = ($urandom % 100) < density;
      // Short runs, many small clusters
      1: for (int c = 0; c < C; c += 2 + $urandom % 3) if (($urandom % 100) < 3 * density) hit[c] = 1'b1;
      // The last row again with some pixels changed, for long clusters
      2: begin
        hit = last_hit;
        for (int c = 0; c < C; c++) if (($urandom % 100) < density / 2 + 1) hit[c] = !hit[c];
      end
      // Blank rows between bursts
      default: if (($urandom % 100) < 30) for (int c = 0; c < C; c++) hit[c] = ($urandom % 100) < density;
    endcase
    return hit;
  endfunction

  // Driver: a row is presented only after slice_hold was sampled low, and
  // resets are asserted and released on clock edges, as the top does
  longint cycles = 0;
  longint total_cycles = 200000;
  longint resets = 0;
  int reset_left = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (phase_left == 0) new_phase();
    phase_left <= phase_left - 1;

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) rst_n <= 1'b1;
    end else if (rst_n && ($urandom % 5000) == 0) begin
      rst_n <= 1'b0;
      reset_left <= 1 + $urandom % 6;
      resets <= resets + 1;
    end

    clo_ready <= ($urandom % 100) < ready_percent;

    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else if (!work.slice_hold && ($urandom % 100) < valid_percent) begin
      logic [C-1:0] hit;
      hit = draw_hit();
      last_hit <= hit;
      slice_valid <= 1'b1;
      slice_row <= (($urandom % 100) < jump_percent) ? ROW_W'($urandom) : slice_row + 1'b1;
      slice_hit <= hit;
      for (int c = 0; c < C; c++) slice_tot[TOT_W*c +: TOT_W] <= TOT_W'(1 + $urandom % 15);
    end else begin
      slice_valid <= 1'b0;
    end
  end

  // Compare in the middle of every cycle
  int mismatches = 0;
  longint records = 0;
  longint overflow_records = 0;
  longint hold_cycles = 0;
  int most_pending = 0;

  always @(negedge clk) begin
    if (work !== reference) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("ERROR cycle %0d: outputs differ", cycles);
        $display("  work      %h", work);
        $display("  reference %h", reference);
      end
    end
    if (reference.clo_valid) begin
      records++;
      if (reference.clo_data[CLO_W-1]) overflow_records++;
    end
    if (reference.slice_hold) hold_cycles++;
    if (int'(u_ref.u_queue.pending) > most_pending) most_pending = int'(u_ref.u_queue.pending);
  end

  initial begin
    int seed;
    void'($value$plusargs("cycles=%d", total_cycles));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    new_phase();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (cycles < total_cycles) @(posedge clk);
    $display("cycles %0d, resets %0d, records %0d (%0d overflow), hold in %0d cycles, most records waiting %0d",
             cycles, resets, records, overflow_records, hold_cycles, most_pending);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("%0d cycles differ", mismatches);
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule
