// Read side of the record buffer with a first-word-fall-through output.
// A read started in one cycle lands at the next rising edge, in the output
// register if it is free then, or in a one-record skid behind it. A read starts
// only when the output register and the skid can take it even if the aggregator
// stops, which keeps the full rate while rd_ready stays high.
module clu_buffer_read
  import clu_pkg::*;
(
  input  logic clk_rd,
  input  logic rst_buffer_read_n,

  input  logic [BUF_ADDR_W:0] write_gray,
  output logic [BUF_ADDR_W:0] read_gray,

  output logic ram_select_n,
  output logic [BUF_ADDR_W-1:0] ram_address,
  input  logic [63:0] ram_data,

  output logic rd_valid,
  output logic [63:0] rd_data,
  input  logic rd_ready
);

  logic [BUF_ADDR_W:0] write_gray_sync;
  logic [BUF_ADDR_W:0] read_binary;
  logic [BUF_ADDR_W:0] read_binary_next;
  logic empty;
  logic fetch;
  logic in_flight;
  logic pop;
  logic [1:0] held;

  logic skid_valid;
  logic [63:0] skid_data;

  // Write pointer seen from the read side
  clu_sync #(.WIDTH(BUF_ADDR_W + 1)) u_write_pointer_sync (
    .clk  (clk_rd),
    .rst_n(rst_buffer_read_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  // Read start
  assign empty = read_gray == write_gray_sync;
  assign pop = rd_valid & rd_ready;
  assign held = 2'(rd_valid) + 2'(skid_valid) + 2'(in_flight) - 2'(pop);
  assign fetch = ~empty & (held < 2'd2);

  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk_rd or negedge rst_buffer_read_n) begin
    if (!rst_buffer_read_n) begin
      read_binary <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= fetch;
      if (fetch) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  assign ram_select_n = ~fetch;
  assign ram_address = read_binary[BUF_ADDR_W-1:0];

  // Output register and skid
  // Read data is valid only after the falling edge, so it is always taken at the rising edge after the read.
  always_ff @(posedge clk_rd or negedge rst_buffer_read_n) begin
    if (!rst_buffer_read_n) begin
      rd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      rd_valid <= skid_valid | in_flight;
      skid_valid <= skid_valid & in_flight;
    end else begin
      rd_valid <= rd_valid | in_flight;
      skid_valid <= skid_valid | (rd_valid & in_flight);
    end
  end

  always_ff @(posedge clk_rd) begin
    if (pop & skid_valid) begin
      rd_data <= skid_data;
    end else if (in_flight & (pop | ~rd_valid)) begin
      rd_data <= ram_data;
    end
    if (in_flight & ((pop & skid_valid) | (~pop & rd_valid))) begin
      skid_data <= ram_data;
    end
  end

endmodule
