// Round-robin arbiter from the lane queues into the record buffer
module clu_arbiter
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic [STRIPS-1:0] request,
  input  cluster_record_t [STRIPS-1:0] record,
  output logic [STRIPS-1:0] grant,

  input  logic write_ready,
  output logic write_valid,
  output cluster_record_t write_record
);

  localparam int INDEX_W = $clog2(STRIPS);

  logic [INDEX_W-1:0] last_granted;
  logic [INDEX_W-1:0] winner;
  logic found;

  // First requester after the last grant
  always_comb begin
    found = 1'b0;
    winner = last_granted;
    for (int offset = 1; offset <= STRIPS; offset++) begin
      if (!found && request[INDEX_W'(int'(last_granted) + offset)]) begin
        found = 1'b1;
        winner = INDEX_W'(int'(last_granted) + offset);
      end
    end
  end

  assign write_valid = found & write_ready;

  always_comb begin
    grant = '0;
    grant[winner] = write_valid;
  end

  assign write_record = record[winner];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_granted <= INDEX_W'(STRIPS - 1);
    end else if (write_valid) begin
      last_granted <= winner;
    end
  end

endmodule
