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

  // Port skeleton only; the pipeline is filled in by the strip units.

endmodule
