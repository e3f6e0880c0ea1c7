// Link word queue of one strip, with the head word in its own register
module clu_join_link_queue
  import clu_pkg::*;
#(
  parameter bit HAS_WEST = 1'b1,
  parameter bit HAS_EAST = 1'b1
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic link_valid,
  input  logic link_west_hit,
  input  logic [ENTRY_W-1:0] link_west_entry,
  input  logic link_west_prev,
  input  logic [ENTRY_W-1:0] link_west_prev_entry,
  input  logic link_east_hit,
  input  logic [ENTRY_W-1:0] link_east_entry,
  input  logic link_east_prev,
  input  logic [ENTRY_W-1:0] link_east_prev_entry,
  input  logic [OPEN_DEPTH-1:0] link_merged,
  input  logic [OPEN_DEPTH*ENTRY_W-1:0] link_target,
  input  logic [OPEN_DEPTH-1:0] link_closed,

  output logic head_valid,
  output logic [OPEN_DEPTH-1:0] head_west_current,
  output logic [OPEN_DEPTH-1:0] head_west_old,
  output logic [OPEN_DEPTH-1:0] head_east_current,
  output logic [OPEN_DEPTH-1:0] head_east_old,
  output logic [OPEN_DEPTH-1:0] head_west_into,
  output logic [OPEN_DEPTH-1:0] head_west_old_into,
  output logic [OPEN_DEPTH-1:0] head_east_into,
  output logic [OPEN_DEPTH-1:0] head_east_old_into,
  output logic [OPEN_DEPTH-1:0] head_merged,
  output logic [OPEN_DEPTH-1:0][ENTRY_W-1:0] head_target,
  output logic [OPEN_DEPTH-1:0] head_closed,
  output logic head_west_hit,
  output logic head_west_prev,
  output logic head_east_hit,
  output logic head_east_prev,
  output logic head_west_reused,
  output logic head_east_reused,
  output logic [3:0] head_shared,
  output logic head_any_closed,
  input  logic head_pop
);

  // The head register is one of the LINK_DEPTH places
  localparam int SLOTS = LINK_DEPTH - 1;
  localparam int PTR_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(LINK_DEPTH + 1);
  localparam int EDGE_W = 2 * ENTRY_W + 2;

  // A merged entry always names a lower entry as its target, so entry e
  // needs only clog2(e) target bits and entry 0 is never merged.
  function automatic int target_width(int entry);
    return entry < 2 ? 0 : $clog2(entry);
  endfunction

  function automatic int target_offset(int entry);
    int offset;
    offset = 0;
    for (int i = 0; i < entry; i++) begin
      offset += target_width(i);
    end
    return offset;
  endfunction

  localparam int TARGET_BITS = target_offset(OPEN_DEPTH);
  localparam int CORE_W = 2 * OPEN_DEPTH - 1 + TARGET_BITS;

  function automatic logic [OPEN_DEPTH-1:0] entry_hit(input logic hit, input logic [ENTRY_W-1:0] entry);
    logic [OPEN_DEPTH-1:0] decoded;
    decoded = '0;
    decoded[entry] = hit;
    return decoded;
  endfunction

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] stored;
  logic head_load;
  logic from_slot;
  logic from_input;
  logic slot_write;
  logic [TARGET_BITS-1:0] packed_target;
  logic [CORE_W-1:0] input_core;
  logic [EDGE_W-1:0] input_west;
  logic [EDGE_W-1:0] input_east;
  logic [CORE_W-1:0] next_core;
  logic [EDGE_W-1:0] next_west;
  logic [EDGE_W-1:0] next_east;
  logic [SLOTS-1:0][CORE_W-1:0] core_slot;
  logic [CORE_W-1:0] head_core;
  logic [OPEN_DEPTH-1:0] load_west_current;
  logic [OPEN_DEPTH-1:0] load_west_old;
  logic [OPEN_DEPTH-1:0] load_east_current;
  logic [OPEN_DEPTH-1:0] load_east_old;

  // Target packing
  for (genvar e = 1; e < OPEN_DEPTH; e++) begin : g_pack
    if (target_width(e) > 0) begin : g_bits
      assign packed_target[target_offset(e) +: target_width(e)] =
          link_target[e*ENTRY_W +: target_width(e)];
    end
  end

  assign input_core = {link_closed, link_merged[OPEN_DEPTH-1:1], packed_target};
  assign input_west = {link_west_hit, link_west_entry, link_west_prev, link_west_prev_entry};
  assign input_east = {link_east_hit, link_east_entry, link_east_prev, link_east_prev_entry};

  // Flow control
  assign stored = count - COUNT_W'(head_valid);
  assign head_load = !head_valid || head_pop;
  assign from_slot = head_load && stored != '0;
  assign from_input = head_load && stored == '0 && link_valid;
  assign slot_write = link_valid && !from_input;

  // Count with and without the engine's pop, which only selects
  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_popped;

  assign count_kept = count + COUNT_W'(link_valid);
  assign count_popped = count + COUNT_W'(link_valid) - 1'b1;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(SLOTS - 1) ? '0 : ptr + 1'b1;
  endfunction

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
      count <= head_valid && head_pop ? count_popped : count_kept;
    end
  end

  // Slot storage
  // Every arriving word is written at the write pointer, which only moves
  // when the word stays in the queue. A word that goes straight to the head
  // finds the queue empty, so its copy lands in a free slot. This keeps the
  // engine's late pop off the slot gates' enables.
  logic [SLOTS-1:0] slot_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    clu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (link_valid && write_ptr == PTR_W'(i)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      core_slot[i] <= input_core;
    end
  end

  // Head register
  // The gate opens whenever a word is on offer, and the pop selects on the
  // data side, for the same reason as the slots.
  logic head_clk;

  clu_clock_gate u_head_gate (
    .clk      (clk_core),
    .enable   (stored != '0 || link_valid),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  // A loading head takes the oldest slot whenever one is stored, so the
  // source follows the stored count and only the load waits for the pop
  assign next_core = stored != '0 ? core_slot[read_ptr] : input_core;

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_core <= next_core;
    end
  end

  assign head_closed = head_core[CORE_W-1 -: OPEN_DEPTH];
  assign head_merged = {head_core[TARGET_BITS +: OPEN_DEPTH-1], 1'b0};

  // Target unpacking
  assign head_target[0] = '0;
  for (genvar e = 1; e < OPEN_DEPTH; e++) begin : g_unpack
    if (target_width(e) > 0) begin : g_bits
      assign head_target[e] = ENTRY_W'(head_core[target_offset(e) +: target_width(e)]);
    end else begin : g_zero
      assign head_target[e] = '0;
    end
  end

  // Edge owners, decoded into entry masks on the way into the head
  // Both sources are decoded before the late head select.
  if (HAS_WEST) begin : g_west
    logic [SLOTS-1:0][EDGE_W-1:0] west_slot;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      always_ff @(posedge slot_clk[i]) begin
        west_slot[i] <= input_west;
      end
    end

    assign next_west = west_slot[read_ptr];

    always_comb begin
      if (stored != '0) begin
        load_west_current = entry_hit(next_west[EDGE_W-1], next_west[EDGE_W-2 -: ENTRY_W]);
        load_west_old = entry_hit(next_west[ENTRY_W], next_west[ENTRY_W-1:0]);
      end else begin
        load_west_current = entry_hit(link_west_hit, link_west_entry);
        load_west_old = entry_hit(link_west_prev, link_west_prev_entry);
      end
    end

    always_ff @(posedge head_clk) begin
      if (head_load) begin
        head_west_current <= load_west_current;
        head_west_old <= load_west_old;
      end
    end
  end else begin : g_no_west
    assign next_west = '0;
    assign load_west_current = '0;
    assign load_west_old = '0;
    assign head_west_current = '0;
    assign head_west_old = '0;
  end

  if (HAS_EAST) begin : g_east
    logic [SLOTS-1:0][EDGE_W-1:0] east_slot;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      always_ff @(posedge slot_clk[i]) begin
        east_slot[i] <= input_east;
      end
    end

    assign next_east = east_slot[read_ptr];

    always_comb begin
      if (stored != '0) begin
        load_east_current = entry_hit(next_east[EDGE_W-1], next_east[EDGE_W-2 -: ENTRY_W]);
        load_east_old = entry_hit(next_east[ENTRY_W], next_east[ENTRY_W-1:0]);
      end else begin
        load_east_current = entry_hit(link_east_hit, link_east_entry);
        load_east_old = entry_hit(link_east_prev, link_east_prev_entry);
      end
    end

    always_ff @(posedge head_clk) begin
      if (head_load) begin
        head_east_current <= load_east_current;
        head_east_old <= load_east_old;
      end
    end
  end else begin : g_no_east
    assign next_east = '0;
    assign load_east_current = '0;
    assign load_east_old = '0;
    assign head_east_current = '0;
    assign head_east_old = '0;
  end

  // Head flags
  // The engine's first decisions are ORs over the head's entry masks. They
  // are formed from the word on its way into the head and kept in their own
  // registers, so the engine reads them straight from flops.
  logic [OPEN_DEPTH-1:0] load_gone;
  logic [3:0] load_link;

  assign load_gone = next_core[CORE_W-1 -: OPEN_DEPTH] | {next_core[TARGET_BITS +: OPEN_DEPTH-1], 1'b0};
  assign load_link[0] = |(load_west_current & load_east_current);
  assign load_link[1] = |(load_west_current & load_east_old & ~load_gone);
  assign load_link[2] = |(load_west_old & load_east_current & ~load_gone);
  assign load_link[3] = |(load_west_old & load_east_old);

  // Entries merged into each edge owner
  // The engine reads a moved group through these, since the owner that a
  // reference names is the merge target and has no group of its own yet.
  logic [OPEN_DEPTH-1:0] load_merged;
  logic [OPEN_DEPTH-1:0][ENTRY_W-1:0] load_target;

  assign load_merged = {next_core[TARGET_BITS +: OPEN_DEPTH-1], 1'b0};
  assign load_target[0] = '0;
  for (genvar e = 1; e < OPEN_DEPTH; e++) begin : g_load_target
    if (target_width(e) > 0) begin : g_bits
      assign load_target[e] = ENTRY_W'(next_core[target_offset(e) +: target_width(e)]);
    end else begin : g_zero
      assign load_target[e] = '0;
    end
  end

  function automatic logic [OPEN_DEPTH-1:0] merged_into(input logic hit, input logic [ENTRY_W-1:0] owner);
    logic [OPEN_DEPTH-1:0] sources;
    for (int e = 0; e < OPEN_DEPTH; e++) begin
      sources[e] = hit && load_merged[e] && load_target[e] == owner;
    end
    return sources;
  endfunction

  logic [EDGE_W-1:0] load_west;
  logic [EDGE_W-1:0] load_east;

  assign load_west = stored != '0 ? next_west : input_west;
  assign load_east = stored != '0 ? next_east : input_east;

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_west_into <= merged_into(HAS_WEST && load_west[EDGE_W-1], load_west[EDGE_W-2 -: ENTRY_W]);
      head_west_old_into <= merged_into(HAS_WEST && load_west[ENTRY_W], load_west[ENTRY_W-1:0]);
      head_east_into <= merged_into(HAS_EAST && load_east[EDGE_W-1], load_east[EDGE_W-2 -: ENTRY_W]);
      head_east_old_into <= merged_into(HAS_EAST && load_east[ENTRY_W], load_east[ENTRY_W-1:0]);
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_west_hit <= |load_west_current;
      head_west_prev <= |load_west_old;
      head_east_hit <= |load_east_current;
      head_east_prev <= |load_east_old;
      head_west_reused <= |(load_west_current & load_gone);
      head_east_reused <= |(load_east_current & load_gone);
      head_shared <= load_link;
      head_any_closed <= |next_core[CORE_W-1 -: OPEN_DEPTH];
    end
  end

  // Strip contract checks
  always_ff @(posedge clk_core) begin
    if (rst_core_n && link_valid) begin
      for (int e = 1; e < OPEN_DEPTH; e++) begin
        assert (!link_merged[e] || link_target[e*ENTRY_W +: ENTRY_W] < ENTRY_W'(e));
      end
      assert (count < COUNT_W'(LINK_DEPTH) || head_pop);
    end
  end

endmodule
