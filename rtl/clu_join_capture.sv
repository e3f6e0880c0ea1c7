// Capture queue for the close records of one strip
module clu_join_capture
  import clu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic clo_valid,
  input  logic [CLO_W-1:0] clo_data,
  output logic clo_ready,

  output logic head_valid,
  output logic [CLO_W-1:0] head_data,
  input  logic head_pop
);

  // The head register is one of the CAPTURE_DEPTH places
  localparam int SLOTS = CAPTURE_DEPTH - 1;
  localparam int PTR_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(CAPTURE_DEPTH + 1);

  logic [SLOTS-1:0][CLO_W-1:0] slot;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] stored;
  logic [1:0] ready_history;
  logic [COUNT_W:0] committed;
  logic head_load;
  logic from_slot;
  logic from_input;
  logic slot_write;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(SLOTS - 1) ? '0 : ptr + 1'b1;
  endfunction

  // Flow control
  assign stored = count - COUNT_W'(head_valid);
  assign head_load = !head_valid || head_pop;
  assign from_slot = head_load && stored != '0;
  assign from_input = head_load && stored == '0 && clo_valid;
  assign slot_write = clo_valid && !from_input;

  // Slot storage, written straight from the strip output register
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (slot_write && write_ptr == PTR_W'(i)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[i] <= clo_data;
    end
  end

  // Head register
  logic head_clk;

  clu_clock_gate u_head_gate (
    .clk      (clk_core),
    .enable   (from_slot || from_input),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_slot ? slot[read_ptr] : clo_data;
  end

  // Pointers and fill level
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (slot_write) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (from_slot) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (head_load) begin
        head_valid <= from_slot || from_input;
      end
      count <= count + COUNT_W'(clo_valid) - COUNT_W'(head_valid && head_pop);
    end
  end

  // Ready rule
  // A record can still arrive for each high ready of the last three cycles.
  // We leave out this cycle's pop so that lane_ready stays off this path.
  assign committed = (COUNT_W + 1)'(count)
                   + (COUNT_W + 1)'(clo_valid)
                   + (COUNT_W + 1)'(clo_ready)
                   + (COUNT_W + 1)'(ready_history[0])
                   + (COUNT_W + 1)'(ready_history[1]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clo_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      clo_ready <= committed < (COUNT_W + 1)'(CAPTURE_DEPTH);
      ready_history <= {ready_history[0], clo_ready};
    end
  end

endmodule
