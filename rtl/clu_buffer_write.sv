// Write side of the record buffer: pointers, level and threshold in clk_core
module clu_buffer_write
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_buffer_write_n,

  input  logic write_valid,
  input  logic [63:0] write_data,
  output logic write_ready,

  input  logic [BUF_ADDR_W:0] threshold,
  output logic [BUF_ADDR_W:0] level,
  output logic above_threshold,

  output logic [BUF_ADDR_W:0] write_gray,
  input  logic [BUF_ADDR_W:0] read_gray,

  output logic ram_select_n,
  output logic [BUF_ADDR_W-1:0] ram_address,
  output logic [63:0] ram_data
);

  logic [BUF_ADDR_W:0] write_binary;
  logic [BUF_ADDR_W:0] write_binary_after;
  logic [BUF_ADDR_W:0] level_after;
  logic [BUF_ADDR_W:0] write_binary_next;
  logic [BUF_ADDR_W:0] read_gray_sync;
  logic [BUF_ADDR_W:0] read_binary_sync;
  logic [BUF_ADDR_W:0] read_binary;

  // Write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge clk_core or negedge rst_buffer_write_n) begin
    if (!rst_buffer_write_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Read pointer seen from the write side
  clu_sync #(.WIDTH(BUF_ADDR_W + 1)) u_read_pointer_sync (
    .clk  (clk_core),
    .rst_n(rst_buffer_write_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  always_comb begin
    read_binary_sync[BUF_ADDR_W] = read_gray_sync[BUF_ADDR_W];
    for (int i = BUF_ADDR_W - 1; i >= 0; i--) begin
      read_binary_sync[i] = read_binary_sync[i+1] ^ read_gray_sync[i];
    end
  end

  always_ff @(posedge clk_core or negedge rst_buffer_write_n) begin
    if (!rst_buffer_write_n) begin
      read_binary <= '0;
    end else begin
      read_binary <= read_binary_sync;
    end
  end

  // Level and flags
  assign level = write_binary - read_binary;
  assign above_threshold = level >= threshold;

  // Ready is registered from the next level, which keeps the subtraction off the arbiter and lane paths.
  // It also stays low for as long as either side's reset holds this side.
  assign write_binary_after = write_valid ? write_binary_next : write_binary;
  assign level_after = write_binary_after - read_binary;

  always_ff @(posedge clk_core or negedge rst_buffer_write_n) begin
    if (!rst_buffer_write_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~level_after[BUF_ADDR_W];
    end
  end

  assign ram_select_n = ~write_valid;
  assign ram_address = write_binary[BUF_ADDR_W-1:0];
  assign ram_data = write_data;

endmodule
