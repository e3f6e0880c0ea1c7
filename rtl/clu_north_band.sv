// North band: row capture at the pins, row skid and the slice registers.
// Every row is captured at the pins and goes straight to the slice registers
// when all strips can take it, or waits in the skid otherwise. The skid is
// written through per-entry clock gates and read in order. A row is presented to
// all four strips in one cycle, only after every slice_hold was low in the
// cycle before and while fewer than LINK_DEPTH rows await retirement.
module clu_north_band
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic row_valid,
  input  logic [ROW_W-1:0] row_number,
  input  logic [COLS-1:0] row_hit,
  input  logic [COLS*TOT_W-1:0] row_tot,
  output logic row_stall,

  output logic [STRIPS-1:0] slice_valid,
  output logic [STRIPS-1:0][ROW_W-1:0] slice_row,
  output logic [STRIPS-1:0][STRIP_COLS-1:0] slice_hit,
  output logic [STRIPS-1:0][STRIP_COLS*TOT_W-1:0] slice_tot,
  input  logic [STRIPS-1:0] slice_hold,

  input  logic row_retired,
  input  logic buffer_above_threshold,
  output logic row_dropped
);

  // Stall below four free entries, counting the captured row, since it and the rows of cycles n to n+2 can all need one.
  // Five entries, because in steady flow the captured row is counted in every cycle and four must still be free.
  localparam int SKID_DEPTH = 5;
  localparam int SKID_FREE_MIN = 4;
  localparam int POINTER_W = $clog2(SKID_DEPTH);
  localparam int COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam int OUTSTANDING_W = $clog2(LINK_DEPTH + 1);

  logic capture_valid;
  logic [ROW_W-1:0] capture_number;
  logic [COLS-1:0] capture_hit;
  logic [COLS*TOT_W-1:0] capture_tot;

  logic [ROW_W-1:0] skid_number [SKID_DEPTH];
  logic [COLS-1:0] skid_hit [SKID_DEPTH];
  logic [COLS*TOT_W-1:0] skid_tot [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] skid_count;
  logic [COUNT_W-1:0] skid_count_next;
  logic [COUNT_W:0] rows_pending_next;

  logic [OUTSTANDING_W-1:0] outstanding;
  logic [OUTSTANDING_W-1:0] outstanding_next;

  logic strips_ready;
  logic from_skid;
  logic launch;
  logic pop;
  logic push_wanted;
  logic push;
  logic skid_room;

  logic [ROW_W-1:0] launch_number;
  logic [COLS-1:0] launch_hit;
  logic [COLS*TOT_W-1:0] launch_tot;
  logic [STRIPS-1:0] slice_clk;

  // Capture at the pins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= row_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_number <= row_number;
    capture_hit <= row_hit;
    capture_tot <= row_tot;
  end

  // Launch decision
  assign strips_ready = ~|slice_hold & (outstanding < OUTSTANDING_W'(LINK_DEPTH));
  assign from_skid = skid_count != '0;
  assign launch = strips_ready & (from_skid | capture_valid);
  assign pop = launch & from_skid;

  assign push_wanted = capture_valid & (from_skid | ~strips_ready);
  assign skid_room = (skid_count != COUNT_W'(SKID_DEPTH)) | pop;
  assign push = push_wanted & skid_room;
  assign row_dropped = push_wanted & ~skid_room;

  // Skid pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(SKID_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(SKID_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      skid_count <= skid_count_next;
    end
  end

  assign skid_count_next = skid_count + COUNT_W'(push) - COUNT_W'(pop);

  // Skid rows
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (push & (write_pointer == POINTER_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(skid_clk[i])
    );

    logic [ROW_W-1:0] number;
    logic [COLS-1:0] hit;
    logic [COLS*TOT_W-1:0] tot;

    always_ff @(posedge skid_clk[i]) begin
      number <= capture_number;
      hit <= capture_hit;
      tot <= capture_tot;
    end

    assign skid_number[i] = number;
    assign skid_hit[i] = hit;
    assign skid_tot[i] = tot;
  end

  assign launch_number = from_skid ? skid_number[read_pointer] : capture_number;
  assign launch_hit = from_skid ? skid_hit[read_pointer] : capture_hit;
  assign launch_tot = from_skid ? skid_tot[read_pointer] : capture_tot;

  // Rows launched and not yet retired
  assign outstanding_next = outstanding + OUTSTANDING_W'(launch) - OUTSTANDING_W'(row_retired);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Slice registers, one copy per strip
  for (genvar k = 0; k < STRIPS; k++) begin : g_slice
    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (launch),
      .scan_en  (scan_en),
      .gated_clk(slice_clk[k])
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slice_valid[k] <= 1'b0;
      end else begin
        slice_valid[k] <= launch;
      end
    end

    logic [ROW_W-1:0] row;
    logic [STRIP_COLS-1:0] hit;
    logic [STRIP_COLS*TOT_W-1:0] tot;

    always_ff @(posedge slice_clk[k]) begin
      row <= launch_number;
      hit <= launch_hit[k*STRIP_COLS+:STRIP_COLS];
      tot <= launch_tot[k*STRIP_COLS*TOT_W+:STRIP_COLS*TOT_W];
    end

    assign slice_row[k] = row;
    assign slice_hit[k] = hit;
    assign slice_tot[k] = tot;
  end

  // Row stall
  // The row now on the pins is counted too, because it reaches the capture register at this edge.
  assign rows_pending_next = (COUNT_W + 1)'(skid_count_next) + (COUNT_W + 1)'(row_valid);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_stall <= 1'b1;
    end else begin
      row_stall <= (rows_pending_next > (COUNT_W + 1)'(SKID_DEPTH - SKID_FREE_MIN))
                 | buffer_above_threshold
                 | (outstanding_next >= OUTSTANDING_W'(LINK_DEPTH));
    end
  end

endmodule
