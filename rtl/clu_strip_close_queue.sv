// Close queue: the records of a row's closing entries are copied into a ring
// of record places in the accumulate cycle, in entry order, so an entry can be
// taken again at once. The ring holds the CLOSE_DEPTH records that can wait,
// in OPEN_DEPTH banks of whole levels. A line per row that produced records
// keeps its count of ring records and its overflow slots, and the head line
// is sent ring records first, then overflow records west to east, one record
// in every cycle with clo_ready set.
module clu_strip_close_queue
  import clu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic [4:0] push_records,
  input  logic [OPEN_DEPTH-1:0] push_close,
  input  logic [MAX_RUNS-1:0] push_overflow,
  input  logic [ROW_W-1:0] push_row,
  input  logic [ROW_W-1:0] push_last_row,

  input  strip_record_t [OPEN_DEPTH-1:0] live_record,
  input  logic [OPEN_DEPTH-1:0][STRIP_COLS-1:0] live_occupancy,
  input  strip_record_t [MAX_RUNS-1:0] overflow_record,
  output logic [MAX_RUNS-1:0] send_overflow,
  output logic [MAX_RUNS-1:0] send_overflow_next,
  output logic [$clog2(CLOSE_DEPTH):0] pending,

  input  logic clo_ready,
  output logic clo_valid,
  output logic [CLO_W-1:0] clo_data
);

  localparam int D = OPEN_DEPTH;
  localparam int G = MAX_RUNS;
  localparam int C = STRIP_COLS;
  localparam int LINES = CLOSE_DEPTH;
  localparam int PTR_W = $clog2(LINES);
  localparam int BANK_W = $clog2(D);
  localparam int LEVELS = (CLOSE_DEPTH + D - 1) / D;
  localparam int PLACES = D * LEVELS;
  localparam int CNT_W = $clog2(CLOSE_DEPTH) + 1;
  localparam bit SPARE = D < 16;

  // Lowest and highest set column of an occupancy mask
  function automatic logic [2*LCOL_W-1:0] column_bounds(logic [C-1:0] columns);
    logic [LCOL_W-1:0] low;
    logic [LCOL_W-1:0] high;
    low = '0;
    high = '0;
    for (int c = C - 1; c >= 0; c--) begin
      if (columns[c]) low = LCOL_W'(c);
    end
    for (int c = 0; c < C; c++) begin
      if (columns[c]) high = LCOL_W'(c);
    end
    return {high, low};
  endfunction

  // Ring places of the closing entries
  // Ring place q lies in bank q mod D at level q / D. The closes of one row
  // take consecutive places, so they fall in different banks and a bank is
  // written at most once per row. Close e goes to the bank that follows the
  // write bank by its rank among the row's closes, and banks west of the
  // write bank take the next level.
  logic [BANK_W-1:0] write_bank;
  logic [LEVELS-1:0] write_level;
  logic [D-1:0] read_bank;
  logic [LEVELS-1:0] read_level;
  logic [D-1:0][D-1:0] select;
  logic [CNT_W-1:0] push_count;
  logic [BANK_W:0] next_bank;

  always_comb begin
    logic [BANK_W:0] bank;

    push_count = '0;
    select = '0;
    for (int e = 0; e < D; e++) begin
      bank = (BANK_W + 1)'(write_bank) + (BANK_W + 1)'(push_count);
      if (bank >= (BANK_W + 1)'(D)) begin
        bank = bank - (BANK_W + 1)'(D);
      end
      for (int b = 0; b < D; b++) begin
        select[b][e] = push_close[e] && bank == (BANK_W + 1)'(b);
      end
      push_count += CNT_W'(push_close[e]);
    end
    next_bank = (BANK_W + 1)'(write_bank) + (BANK_W + 1)'(push_count);
  end

  // Record of each bank
  strip_record_t [D-1:0] close_record;
  strip_record_t [D-1:0] bank_record;

  for (genvar e = 0; e < D; e++) begin : g_close_record
    always_comb begin
      close_record[e] = live_record[e];
      {close_record[e].max_col, close_record[e].min_col} = column_bounds(live_occupancy[e]);
    end
  end

  always_comb begin
    for (int b = 0; b < D; b++) begin
      bank_record[b] = '0;
      for (int e = 0; e < D; e++) begin
        bank_record[b] |= select[b][e] ? close_record[e] : '0;
      end
    end
  end

  // Record ring
  strip_record_t [LEVELS-1:0][D-1:0] ring_record;
  logic [PLACES-1:0] ring_write;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar b = 0; b < D; b++) begin : g_bank
      strip_record_t record;
      logic place_clk;

      assign ring_write[l*D+b] = push_valid && select[b] != '0
                              && (b >= int'(write_bank) ? write_level[l] : write_level[(l + LEVELS - 1) % LEVELS]);

      clu_clock_gate u_gate (
        .clk      (clk),
        .enable   (ring_write[l*D+b]),
        .scan_en  (scan_en),
        .gated_clk(place_clk)
      );

      always_ff @(posedge place_clk) begin
        record <= bank_record[b];
      end

      assign ring_record[l][b] = record;
    end
  end

  // Line store
  logic [LINES-1:0][CNT_W-1:0] line_count;
  logic [LINES-1:0][G-1:0] line_overflow;
  logic [LINES-1:0][ROW_W-1:0] line_row;
  logic [LINES-1:0][ROW_W-1:0] line_last_row;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] lines;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic line_clk;

    clu_clock_gate u_gate (
      .clk      (clk),
      .enable   (push_valid && write_ptr == PTR_W'(i)),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    logic [CNT_W-1:0] count;
    logic [ROW_W-1:0] row;
    logic [ROW_W-1:0] last_row;

    always_ff @(posedge line_clk) begin
      count <= push_count;
      row <= push_row;
      last_row <= push_last_row;
    end

    assign line_count[i] = count;
    assign line_row[i] = row;
    assign line_last_row[i] = last_row;

    if (SPARE) begin : g_overflow
      logic [G-1:0] overflow;

      always_ff @(posedge line_clk) begin
        overflow <= push_overflow;
      end

      assign line_overflow[i] = overflow;
    end else begin : g_no_overflow
      assign line_overflow[i] = '0;
    end
  end

  // Head line
  // The ring records and overflow slots of the head line that are still to
  // be sent are kept in registers of their own and reloaded when the head
  // line changes, so the send decision starts from a register rather than
  // from the line store's read mux.
  logic [ROW_W-1:0] head_row;
  logic [ROW_W-1:0] head_last_row;
  logic [CNT_W-1:0] left_count;
  logic [G-1:0] left_overflow;
  logic [CNT_W-1:0] left_count_next;
  logic [G-1:0] left_overflow_next;
  logic [PTR_W-1:0] read_next;
  logic pop_line;
  logic head_from_push;

  assign head_row = line_row[read_ptr];
  assign head_last_row = line_last_row[read_ptr];
  assign read_next = read_ptr + 1'b1;

  // Next record of the head line
  logic clo_ready_q;
  logic [G-1:0] next_overflow;
  logic entry_turn;
  logic send;
  logic send_ring;
  logic line_done;

  assign next_overflow = G'(lowest_one(16'(left_overflow)));
  assign entry_turn = left_count != '0;
  assign send = clo_ready_q && lines != '0;
  assign send_ring = send && entry_turn;
  assign line_done = entry_turn ? left_count == CNT_W'(1) && left_overflow == '0
                                : (left_overflow & ~next_overflow) == '0;
  assign send_overflow = send && !entry_turn ? next_overflow : '0;

  // A pushed line becomes the head at once when the queue is empty, or
  // when the only line leaves in the same cycle
  assign pop_line = send && line_done;
  assign head_from_push = push_valid && (lines == '0 || (lines == (PTR_W+1)'(1) && pop_line));

  always_comb begin
    if (head_from_push) begin
      left_count_next = push_count;
      left_overflow_next = SPARE ? push_overflow : '0;
    end else if (pop_line) begin
      left_count_next = line_count[read_next];
      left_overflow_next = line_overflow[read_next];
    end else begin
      left_count_next = left_count - CNT_W'(send_ring);
      left_overflow_next = left_overflow & ~send_overflow;
    end
  end

  // Overflow record sent in the next cycle when clo_ready is high in this
  // one. The merge stage needs it to see that a slot will be free in time.
  // Whether the head line has ring records left is decided beside
  // left_count_next rather than from it: a pushed line has none exactly
  // when its row has no close, which keeps the push count's adders off the
  // path into the merge stage's hold and its clock gates.
  logic lines_left;
  logic left_empty_next;

  always_comb begin
    if (head_from_push) begin
      left_empty_next = push_close == '0;
    end else if (pop_line) begin
      left_empty_next = line_count[read_next] == '0;
    end else begin
      left_empty_next = left_count == CNT_W'(send_ring);
    end
  end

  assign lines_left = push_valid || (lines != '0 && !(lines == (PTR_W+1)'(1) && pop_line));
  assign send_overflow_next = lines_left && left_empty_next ? G'(lowest_one(16'(left_overflow_next))) : '0;

  // Record select
  strip_record_t spill_record;
  strip_record_t record;

  always_comb begin
    spill_record = '0;
    for (int k = 0; k < G; k++) begin
      if (next_overflow[k]) begin
        spill_record |= overflow_record[k];
      end
    end
  end

  always_comb begin
    if (entry_turn) begin
      record = '0;
      for (int l = 0; l < LEVELS; l++) begin
        for (int b = 0; b < D; b++) begin
          if (read_level[l] && read_bank[b]) begin
            record |= ring_record[l][b];
          end
        end
      end
      record.last_row = head_last_row;
    end else begin
      record = spill_record;
      record.first_row = head_row;
      record.last_row = head_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      write_bank <= '0;
      write_level <= LEVELS'(1);
      read_bank <= D'(1);
      read_level <= LEVELS'(1);
      lines <= '0;
      pending <= '0;
      left_count <= '0;
      left_overflow <= '0;
      clo_ready_q <= 1'b0;
      clo_valid <= 1'b0;
    end else begin
      clo_ready_q <= clo_ready;
      clo_valid <= send;
      if (push_valid) begin
        write_ptr <= write_ptr + 1'b1;
        if (next_bank >= (BANK_W + 1)'(D)) begin
          write_bank <= BANK_W'(next_bank - (BANK_W + 1)'(D));
          write_level <= LEVELS'({write_level, write_level} >> (LEVELS - 1));
        end else begin
          write_bank <= BANK_W'(next_bank);
        end
      end
      if (pop_line) begin
        read_ptr <= read_next;
      end
      if (send_ring) begin
        read_bank <= D'({read_bank, read_bank} >> (D - 1));
        if (read_bank[D-1]) begin
          read_level <= LEVELS'({read_level, read_level} >> (LEVELS - 1));
        end
      end
      left_count <= left_count_next;
      left_overflow <= left_overflow_next;
      lines <= lines + (PTR_W+1)'(push_valid) - (PTR_W+1)'(pop_line);
      pending <= pending + (push_valid ? CNT_W'(push_records) : '0) - CNT_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      clo_data <= record;
    end
  end

  // Ring records not yet sent, and the ring's span, for the checks only
  logic [CNT_W-1:0] ring_used;
  int tail_place;
  int head_place;

  always_comb begin
    tail_place = int'(write_bank);
    head_place = 0;
    for (int l = 0; l < LEVELS; l++) begin
      if (write_level[l]) tail_place += l * D;
      for (int b = 0; b < D; b++) begin
        if (read_level[l] && read_bank[b]) head_place = l * D + b;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_used <= '0;
    end else begin
      ring_used <= ring_used + (push_valid ? push_count : '0) - CNT_W'(send_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push_valid) begin
      no_overrun: assert (int'(pending) + int'(push_records) - int'(send) <= CLOSE_DEPTH);
      ring_room: assert (int'(ring_used) + int'(push_count) - int'(send_ring) <= CLOSE_DEPTH);
    end
    if (rst_n) begin
      ring_span: assert ((tail_place - head_place + PLACES) % PLACES == int'(ring_used) % PLACES);
    end
    if (rst_n) begin
      left_empty: assert (left_empty_next == (left_count_next == '0));
    end
    if (rst_n && lines != '0) begin
      head_left: assert (left_count <= line_count[read_ptr] && (left_overflow & ~line_overflow[read_ptr]) == '0);
    end
  end

endmodule
