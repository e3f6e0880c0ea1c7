// Core side of the shape table access from the control port.
// A held request takes port 0 of its table for exactly one cycle. The table
// is claimed one cycle ahead, so both lanes of that table see table_busy and
// stay off the macro in the access cycle. A read returns its word at the next
// rising edge, and done stays high until the control side drops the request.
module clu_table_port
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic request,
  input  logic request_table,
  input  logic [SHAPE_ADDR_W-1:0] request_address,
  input  logic request_write,
  input  logic [SHAPE_DATA_W-1:0] request_data,
  output logic done,
  output logic [SHAPE_DATA_W-1:0] read_data,

  output logic [1:0] table_busy,

  input  logic [1:0] lane_select_n,
  input  logic [1:0][SHAPE_ADDR_W-1:0] lane_address,

  output logic [1:0] port0_select_n,
  output logic [1:0] port0_write_n,
  output logic [1:0][SHAPE_ADDR_W-1:0] port0_address,
  output logic [SHAPE_DATA_W-1:0] port0_write_data,
  input  logic [1:0][SHAPE_DATA_W-1:0] port0_read_data
);

  logic read_pending;
  logic read_table;

  // Claim, access and answer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_busy <= '0;
      read_pending <= 1'b0;
      read_table <= 1'b0;
      done <= 1'b0;
    end else begin
      table_busy <= '0;
      read_pending <= 1'b0;
      if (request & ~done & ~|table_busy & ~read_pending) begin
        table_busy[request_table] <= 1'b1;
      end
      if (|table_busy) begin
        read_pending <= ~request_write;
        read_table <= table_busy[1];
        done <= request_write;
      end
      if (read_pending) begin
        done <= 1'b1;
      end
      if (!request) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending) begin
      read_data <= port0_read_data[read_table];
    end
  end

  // Port 0 of each table, also used by the even lane
  for (genvar t = 0; t < 2; t++) begin : g_port0
    assign port0_select_n[t] = table_busy[t] ? 1'b0 : lane_select_n[t];
    assign port0_write_n[t] = ~(table_busy[t] & request_write);
    assign port0_address[t] = table_busy[t] ? request_address : lane_address[t];
  end

  assign port0_write_data = request_data;

endmodule
