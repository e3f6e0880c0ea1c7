// Meltwater-CLU top level: north band, four strips, boundary merge, lanes,
// record buffer and control port
module clu_top
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic clk_rd,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic rst_rd_n,

  input  logic row_valid,
  input  logic [ROW_W-1:0] row_number,
  input  logic [COLS-1:0] row_hit,
  input  logic [COLS*TOT_W-1:0] row_tot,
  output logic row_stall,

  output logic rd_valid,
  input  logic rd_ready,
  output logic [63:0] rd_data,

  output logic ctrl_clk_o,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic clk_ctrl;
  logic rst_core_sync_n;
  logic rst_ctrl_sync_n;
  logic rst_buffer_write_n;
  logic rst_buffer_read_n;

  logic [STRIPS-1:0] slice_valid;
  logic [STRIPS-1:0][ROW_W-1:0] slice_row;
  logic [STRIPS-1:0][STRIP_COLS-1:0] slice_hit;
  logic [STRIPS-1:0][STRIP_COLS*TOT_W-1:0] slice_tot;
  logic [STRIPS-1:0] slice_hold;
  logic row_dropped;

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

  logic shape_enable;
  logic [RATIO_W-1:0] ratio_lo;
  logic [RATIO_W-1:0] ratio_hi;
  logic [BUF_ADDR_W:0] buffer_threshold;

  logic [STRIPS-1:0] lane_select_n;
  logic [STRIPS-1:0][SHAPE_ADDR_W-1:0] lane_address;
  logic [STRIPS-1:0][SHAPE_DATA_W-1:0] lane_table_data;
  logic [STRIPS-1:0] checked_valid;
  cluster_record_t [STRIPS-1:0] checked_record;
  logic [STRIPS-1:0] checked_grant;
  logic [STRIPS-1:0] record_taken;
  logic [STRIPS-1:0] overflow_taken;
  logic [STRIPS-1:0] record_rejected;

  logic [1:0] table_busy;
  logic [1:0] port0_select_n;
  logic [1:0] port0_write_n;
  logic [1:0][SHAPE_ADDR_W-1:0] port0_address;
  logic [SHAPE_DATA_W-1:0] port0_write_data;
  logic [1:0][SHAPE_DATA_W-1:0] port0_read_data;
  logic [1:0][SHAPE_DATA_W-1:0] port1_read_data;

  logic write_valid;
  logic write_ready;
  cluster_record_t write_record;
  logic [BUF_ADDR_W:0] buffer_level;
  logic buffer_above_threshold;
  logic [BUF_ADDR_W:0] write_gray;
  logic [BUF_ADDR_W:0] read_gray;
  logic buffer_write_select_n;
  logic [BUF_ADDR_W-1:0] buffer_write_address;
  logic [63:0] buffer_write_data;
  logic buffer_read_select_n;
  logic [BUF_ADDR_W-1:0] buffer_read_address;
  logic [63:0] buffer_read_data;

  logic register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic [3:0] register_write_strobe;
  logic register_hit;
  logic [31:0] register_read_data;
  logic core_in_reset;
  logic table_request;
  logic table_select;
  logic [SHAPE_ADDR_W-1:0] table_address;
  logic table_write;
  logic [SHAPE_DATA_W-1:0] table_write_data;
  logic table_done;
  logic [SHAPE_DATA_W-1:0] table_read_data;

  logic clear_dropped;
  logic clear_overflow;
  logic dropped_sticky;
  logic overflow_sticky;
  logic [31:0] rows_count;
  logic [31:0] closed_count;
  logic [31:0] kept_count;
  logic [31:0] rejected_count;
  logic [31:0] overflows_count;
  logic [31:0] dropped_count;

  // Clocks and resets
  clu_clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .clk_rd            (clk_rd),
    .rst_core_n        (rst_core_n),
    .rst_ctrl_n        (rst_ctrl_n),
    .rst_rd_n          (rst_rd_n),
    .test_mode         (test_mode),
    .clk_ctrl          (clk_ctrl),
    .ctrl_clk_o        (ctrl_clk_o),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_ctrl_sync_n   (rst_ctrl_sync_n),
    .rst_buffer_write_n(rst_buffer_write_n),
    .rst_buffer_read_n (rst_buffer_read_n)
  );

  // North band
  clu_north_band u_north_band (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_sync_n),
    .scan_en               (scan_en),
    .row_valid             (row_valid),
    .row_number            (row_number),
    .row_hit               (row_hit),
    .row_tot               (row_tot),
    .row_stall             (row_stall),
    .slice_valid           (slice_valid),
    .slice_row             (slice_row),
    .slice_hit             (slice_hit),
    .slice_tot             (slice_tot),
    .slice_hold            (slice_hold),
    .row_retired           (row_retired),
    .buffer_above_threshold(buffer_above_threshold),
    .row_dropped           (row_dropped)
  );

  // Strips
  clu_strip u_strip0 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .slice_valid         (slice_valid[0]),
    .slice_row           (slice_row[0]),
    .slice_hit           (slice_hit[0]),
    .slice_tot           (slice_tot[0]),
    .slice_hold          (slice_hold[0]),
    .clo_valid           (clo_valid[0]),
    .clo_data            (clo_data[0]),
    .clo_ready           (clo_ready[0]),
    .link_valid          (link_valid[0]),
    .link_row            (link_row[0]),
    .link_adjacent       (link_adjacent[0]),
    .link_west_hit       (link_west_hit[0]),
    .link_west_entry     (link_west_entry[0]),
    .link_west_prev      (link_west_prev[0]),
    .link_west_prev_entry(link_west_prev_entry[0]),
    .link_east_hit       (link_east_hit[0]),
    .link_east_entry     (link_east_entry[0]),
    .link_east_prev      (link_east_prev[0]),
    .link_east_prev_entry(link_east_prev_entry[0]),
    .link_merged         (link_merged[0]),
    .link_target         (link_target[0]),
    .link_alloc          (link_alloc[0]),
    .link_closed         (link_closed[0]),
    .link_overflows      (link_overflows[0])
  );

  clu_strip u_strip1 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .slice_valid         (slice_valid[1]),
    .slice_row           (slice_row[1]),
    .slice_hit           (slice_hit[1]),
    .slice_tot           (slice_tot[1]),
    .slice_hold          (slice_hold[1]),
    .clo_valid           (clo_valid[1]),
    .clo_data            (clo_data[1]),
    .clo_ready           (clo_ready[1]),
    .link_valid          (link_valid[1]),
    .link_row            (link_row[1]),
    .link_adjacent       (link_adjacent[1]),
    .link_west_hit       (link_west_hit[1]),
    .link_west_entry     (link_west_entry[1]),
    .link_west_prev      (link_west_prev[1]),
    .link_west_prev_entry(link_west_prev_entry[1]),
    .link_east_hit       (link_east_hit[1]),
    .link_east_entry     (link_east_entry[1]),
    .link_east_prev      (link_east_prev[1]),
    .link_east_prev_entry(link_east_prev_entry[1]),
    .link_merged         (link_merged[1]),
    .link_target         (link_target[1]),
    .link_alloc          (link_alloc[1]),
    .link_closed         (link_closed[1]),
    .link_overflows      (link_overflows[1])
  );

  clu_strip u_strip2 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .slice_valid         (slice_valid[2]),
    .slice_row           (slice_row[2]),
    .slice_hit           (slice_hit[2]),
    .slice_tot           (slice_tot[2]),
    .slice_hold          (slice_hold[2]),
    .clo_valid           (clo_valid[2]),
    .clo_data            (clo_data[2]),
    .clo_ready           (clo_ready[2]),
    .link_valid          (link_valid[2]),
    .link_row            (link_row[2]),
    .link_adjacent       (link_adjacent[2]),
    .link_west_hit       (link_west_hit[2]),
    .link_west_entry     (link_west_entry[2]),
    .link_west_prev      (link_west_prev[2]),
    .link_west_prev_entry(link_west_prev_entry[2]),
    .link_east_hit       (link_east_hit[2]),
    .link_east_entry     (link_east_entry[2]),
    .link_east_prev      (link_east_prev[2]),
    .link_east_prev_entry(link_east_prev_entry[2]),
    .link_merged         (link_merged[2]),
    .link_target         (link_target[2]),
    .link_alloc          (link_alloc[2]),
    .link_closed         (link_closed[2]),
    .link_overflows      (link_overflows[2])
  );

  clu_strip u_strip3 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .slice_valid         (slice_valid[3]),
    .slice_row           (slice_row[3]),
    .slice_hit           (slice_hit[3]),
    .slice_tot           (slice_tot[3]),
    .slice_hold          (slice_hold[3]),
    .clo_valid           (clo_valid[3]),
    .clo_data            (clo_data[3]),
    .clo_ready           (clo_ready[3]),
    .link_valid          (link_valid[3]),
    .link_row            (link_row[3]),
    .link_adjacent       (link_adjacent[3]),
    .link_west_hit       (link_west_hit[3]),
    .link_west_entry     (link_west_entry[3]),
    .link_west_prev      (link_west_prev[3]),
    .link_west_prev_entry(link_west_prev_entry[3]),
    .link_east_hit       (link_east_hit[3]),
    .link_east_entry     (link_east_entry[3]),
    .link_east_prev      (link_east_prev[3]),
    .link_east_prev_entry(link_east_prev_entry[3]),
    .link_merged         (link_merged[3]),
    .link_target         (link_target[3]),
    .link_alloc          (link_alloc[3]),
    .link_closed         (link_closed[3]),
    .link_overflows      (link_overflows[3])
  );

  assign scan_out[11:8] = '0;

  // Boundary merge
  clu_join u_join (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .scan_en             (scan_en),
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

  // Lanes, 2t and 2t+1 on table t
  for (genvar k = 0; k < STRIPS; k++) begin : g_lane
    clu_lane u_lane (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_sync_n),
      .record_valid   (lane_valid[k]),
      .record         (cluster_record_t'(lane_record[k])),
      .record_ready   (lane_ready[k]),
      .shape_enable   (shape_enable),
      .ratio_lo       (ratio_lo),
      .ratio_hi       (ratio_hi),
      .table_busy     (table_busy[k/2]),
      .table_select_n (lane_select_n[k]),
      .table_address  (lane_address[k]),
      .table_data     (lane_table_data[k]),
      .out_valid      (checked_valid[k]),
      .out_record     (checked_record[k]),
      .out_grant      (checked_grant[k]),
      .record_taken   (record_taken[k]),
      .overflow_taken (overflow_taken[k]),
      .record_rejected(record_rejected[k])
    );
  end

  assign lane_table_data[0] = port0_read_data[0];
  assign lane_table_data[1] = port1_read_data[0];
  assign lane_table_data[2] = port0_read_data[1];
  assign lane_table_data[3] = port1_read_data[1];

  // Shape tables
  clu_table_port u_table_port (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .request         (table_request),
    .request_table   (table_select),
    .request_address (table_address),
    .request_write   (table_write),
    .request_data    (table_write_data),
    .done            (table_done),
    .read_data       (table_read_data),
    .table_busy      (table_busy),
    .lane_select_n   ({lane_select_n[2], lane_select_n[0]}),
    .lane_address    ({lane_address[2], lane_address[0]}),
    .port0_select_n  (port0_select_n),
    .port0_write_n   (port0_write_n),
    .port0_address   (port0_address),
    .port0_write_data(port0_write_data),
    .port0_read_data (port0_read_data)
  );

  clu_shape_ram u_shape0 (
    .clk             (clk_core),
    .port0_select_n  (port0_select_n[0]),
    .port0_write_n   (port0_write_n[0]),
    .port0_address   (port0_address[0]),
    .port0_write_data(port0_write_data),
    .port0_read_data (port0_read_data[0]),
    .port1_select_n  (lane_select_n[1]),
    .port1_address   (lane_address[1]),
    .port1_read_data (port1_read_data[0])
  );

  clu_shape_ram u_shape1 (
    .clk             (clk_core),
    .port0_select_n  (port0_select_n[1]),
    .port0_write_n   (port0_write_n[1]),
    .port0_address   (port0_address[1]),
    .port0_write_data(port0_write_data),
    .port0_read_data (port0_read_data[1]),
    .port1_select_n  (lane_select_n[3]),
    .port1_address   (lane_address[3]),
    .port1_read_data (port1_read_data[1])
  );

  // Arbiter and record buffer
  clu_arbiter u_arbiter (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .request     (checked_valid),
    .record      (checked_record),
    .grant       (checked_grant),
    .write_ready (write_ready),
    .write_valid (write_valid),
    .write_record(write_record)
  );

  clu_buffer_write u_buffer_write (
    .clk_core          (clk_core),
    .rst_buffer_write_n(rst_buffer_write_n),
    .write_valid       (write_valid),
    .write_data        (write_record),
    .write_ready       (write_ready),
    .threshold         (buffer_threshold),
    .level             (buffer_level),
    .above_threshold   (buffer_above_threshold),
    .write_gray        (write_gray),
    .read_gray         (read_gray),
    .ram_select_n      (buffer_write_select_n),
    .ram_address       (buffer_write_address),
    .ram_data          (buffer_write_data)
  );

  clu_buf_ram u_buf_lo (
    .clk_write     (clk_core),
    .write_select_n(buffer_write_select_n),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[31:0]),
    .clk_read      (clk_rd),
    .read_select_n (buffer_read_select_n),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[31:0])
  );

  clu_buf_ram u_buf_hi (
    .clk_write     (clk_core),
    .write_select_n(buffer_write_select_n),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:32]),
    .clk_read      (clk_rd),
    .read_select_n (buffer_read_select_n),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[63:32])
  );

  clu_buffer_read u_buffer_read (
    .clk_rd           (clk_rd),
    .rst_buffer_read_n(rst_buffer_read_n),
    .write_gray       (write_gray),
    .read_gray        (read_gray),
    .ram_select_n     (buffer_read_select_n),
    .ram_address      (buffer_read_address),
    .ram_data         (buffer_read_data),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_ready         (rd_ready)
  );

  // Control port
  clu_axi_slave u_axi_slave (
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl_n           (rst_ctrl_sync_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_write_strobe(register_write_strobe),
    .register_hit         (register_hit),
    .register_read_data   (register_read_data),
    .core_in_reset        (core_in_reset),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_address        (table_address),
    .table_write          (table_write),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data)
  );

  clu_registers u_registers (
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_sync_n),
    .scan_en         (scan_en),
    .write_enable    (register_write),
    .address         (register_address),
    .write_data      (register_write_data),
    .write_strobe    (register_write_strobe),
    .hit             (register_hit),
    .read_data       (register_read_data),
    .shape_enable    (shape_enable),
    .ratio_lo        (ratio_lo),
    .ratio_hi        (ratio_hi),
    .buffer_threshold(buffer_threshold),
    .core_reset_n    (rst_core_sync_n),
    .core_in_reset   (core_in_reset),
    .clear_dropped   (clear_dropped),
    .clear_overflow  (clear_overflow),
    .dropped_sticky  (dropped_sticky),
    .overflow_sticky (overflow_sticky),
    .row_stall       (row_stall),
    .buffer_level    (buffer_level),
    .rows_count      (rows_count),
    .closed_count    (closed_count),
    .kept_count      (kept_count),
    .rejected_count  (rejected_count),
    .overflows_count (overflows_count),
    .dropped_count   (dropped_count)
  );

  // Counters
  clu_counters u_counters (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .row_retired    (row_retired),
    .record_taken   (record_taken),
    .overflow_taken (overflow_taken),
    .record_rejected(record_rejected),
    .record_kept    (write_valid),
    .row_dropped    (row_dropped),
    .clear_dropped  (clear_dropped),
    .clear_overflow (clear_overflow),
    .rows_count     (rows_count),
    .closed_count   (closed_count),
    .kept_count     (kept_count),
    .rejected_count (rejected_count),
    .overflows_count(overflows_count),
    .dropped_count  (dropped_count),
    .dropped_sticky (dropped_sticky),
    .overflow_sticky(overflow_sticky)
  );

endmodule
