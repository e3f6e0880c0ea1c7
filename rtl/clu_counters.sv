// Event counters and sticky status bits of the core domain
module clu_counters
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic row_retired,
  input  logic [STRIPS-1:0] record_taken,
  input  logic [STRIPS-1:0] overflow_taken,
  input  logic [STRIPS-1:0] record_rejected,
  input  logic record_kept,
  input  logic row_dropped,

  input  logic clear_dropped,
  input  logic clear_overflow,

  output logic [31:0] rows_count,
  output logic [31:0] closed_count,
  output logic [31:0] kept_count,
  output logic [31:0] rejected_count,
  output logic [31:0] overflows_count,
  output logic [31:0] dropped_count,
  output logic dropped_sticky,
  output logic overflow_sticky
);

  localparam int EVENT_W = $clog2(STRIPS + 1);

  logic row_retired_q;
  logic record_kept_q;
  logic row_dropped_q;
  logic [EVENT_W-1:0] closed_events;
  logic [EVENT_W-1:0] overflow_events;
  logic [EVENT_W-1:0] rejected_events;
  logic [EVENT_W-1:0] closed_sum;
  logic [EVENT_W-1:0] overflow_sum;
  logic [EVENT_W-1:0] rejected_sum;

  always_comb begin
    closed_sum = '0;
    overflow_sum = '0;
    rejected_sum = '0;
    for (int i = 0; i < STRIPS; i++) begin
      closed_sum = closed_sum + EVENT_W'(record_taken[i]);
      overflow_sum = overflow_sum + EVENT_W'(overflow_taken[i]);
      rejected_sum = rejected_sum + EVENT_W'(record_rejected[i]);
    end
  end

  // Events are registered first to keep the adders off the lane paths.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_retired_q <= 1'b0;
      record_kept_q <= 1'b0;
      row_dropped_q <= 1'b0;
      closed_events <= '0;
      overflow_events <= '0;
      rejected_events <= '0;
    end else begin
      row_retired_q <= row_retired;
      record_kept_q <= record_kept;
      row_dropped_q <= row_dropped;
      closed_events <= closed_sum;
      overflow_events <= overflow_sum;
      rejected_events <= rejected_sum;
    end
  end

  // Counters
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rows_count <= '0;
      closed_count <= '0;
      kept_count <= '0;
      rejected_count <= '0;
      overflows_count <= '0;
      dropped_count <= '0;
    end else begin
      rows_count <= rows_count + 32'(row_retired_q);
      closed_count <= closed_count + 32'(closed_events);
      kept_count <= kept_count + 32'(record_kept_q);
      rejected_count <= rejected_count + 32'(rejected_events);
      overflows_count <= overflows_count + 32'(overflow_events);
      dropped_count <= dropped_count + 32'(row_dropped_q);
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      dropped_sticky <= row_dropped | (dropped_sticky & ~clear_dropped);
      overflow_sticky <= (|overflow_taken) | (overflow_sticky & ~clear_overflow);
    end
  end

endmodule
