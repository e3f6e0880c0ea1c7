// Smoke testbench of clu_top
`timescale 1ps / 1ps

module clu_top_tb;
  import clu_pkg::*;

  localparam int CORE_PERIOD = 13333;
  localparam int RD_PERIOD = 12500;
  localparam int RATIO_TEST_LO = 40;
  localparam int RATIO_TEST_HI = 600;

  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_rd_n = 1'b0;

  logic row_valid = 1'b0;
  logic [ROW_W-1:0] row_number = '0;
  logic [COLS-1:0] row_hit = '0;
  logic [COLS*TOT_W-1:0] row_tot = '0;
  logic row_stall;

  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [63:0] rd_data;

  logic ctrl_clk_o;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic [11:0] scan_out;

  clu_top dut (
    .clk_core     (clk_core),
    .clk_rd       (clk_rd),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .rst_rd_n     (rst_rd_n),
    .row_valid    (row_valid),
    .row_number   (row_number),
    .row_hit      (row_hit),
    .row_tot      (row_tot),
    .row_stall    (row_stall),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .ctrl_clk_o   (ctrl_clk_o),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RD_PERIOD / 2) clk_rd = ~clk_rd;

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Model state: configuration as the lanes see it, and the shape tables
  bit model_shape_enable = 0;
  int model_ratio_lo = 0;
  int model_ratio_hi = 1023;
  logic [7:0] shadow_table [2][1024];

  cluster_record_t expected [STRIPS][$];
  int expected_closed = 0;
  int expected_kept = 0;
  int expected_rejected = 0;
  int expected_overflows = 0;
  int expected_rows = 0;
  int received = 0;
  int mismatched = 0;
  bit scoreboard_on = 1;

  // Check and expectation of one closed cluster
  function automatic void expect_record(input cluster_record_t record);
    cluster_record_t r;
    int k;
    int length;
    bit keep;
    logic [7:0] word;
    r = record;
    k = int'(r.first_col) / STRIP_COLS;
    length = int'(r.length_m1) + 1;
    word = shadow_table[k/2][{r.first_row[9:5], 5'(((length > 32) ? 32 : length) - 1)}];
    keep = (model_ratio_lo * int'(r.sum) <= 256 * (int'(r.q_first) + int'(r.q_last)))
         && (256 * (int'(r.q_first) + int'(r.q_last)) <= model_ratio_hi * int'(r.sum));
    if (model_shape_enable) begin
      keep = keep && word[7];
      r.angle = word[6:0];
    end
    expected_closed++;
    if (r.overflow) expected_overflows++;
    if (keep) begin
      expected_kept++;
      expected[k].push_back(r);
    end else begin
      expected_rejected++;
    end
  endfunction

  // Stand-in strip model: every hit of a strip in a row forms one record, and row 999 marks overflow
  function automatic void expect_row_stub(input logic [ROW_W-1:0] number, input logic [COLS-1:0] hit,
                                          input logic [COLS*TOT_W-1:0] tot);
    for (int k = 0; k < STRIPS; k++) begin
      cluster_record_t r;
      int first;
      int last;
      int sum;
      first = -1;
      last = -1;
      sum = 0;
      for (int c = 0; c < STRIP_COLS; c++) begin
        if (hit[32*k+c]) begin
          if (first < 0) first = c;
          last = c;
          sum += int'(tot[4*(32*k+c)+:4]);
        end
      end
      if (first < 0) continue;
      r = '0;
      r.first_row = number;
      r.first_col = GCOL_W'(32 * k + first);
      r.width_m1 = GCOL_W'(last - first);
      r.sum = SUM_W'(sum);
      r.q_first = tot[4*(32*k+first)+:4];
      r.q_last = tot[4*(32*k+last)+:4];
      r.overflow = (number == 10'd999);
      expect_record(r);
    end
  endfunction

  // Cluster model: 8-connectivity over adjacent rows, union-find over cluster numbers
  typedef struct {
    int parent;
    bit open;
    int first_row;
    int last_row;
    int min_col;
    int max_col;
    int sum;
    int first_row_col;
    int q_first;
    int last_row_col;
    int q_last;
    logic [STRIPS-1:0] strips;
  } model_cluster_t;

  model_cluster_t clusters [$];
  int open_clusters [$];
  int previous_owner [COLS];
  int previous_row = -2;

  function automatic int find_root(input int index);
    int root;
    root = index;
    while (clusters[root].parent != root) root = clusters[root].parent;
    return root;
  endfunction

  function automatic void absorb(input int keep_index, input int gone_index);
    model_cluster_t a;
    model_cluster_t b;
    a = clusters[keep_index];
    b = clusters[gone_index];
    if (b.first_row < a.first_row || (b.first_row == a.first_row && b.first_row_col < a.first_row_col)) begin
      a.first_row = b.first_row;
      a.first_row_col = b.first_row_col;
      a.q_first = b.q_first;
    end
    if (b.last_row > a.last_row || (b.last_row == a.last_row && b.last_row_col > a.last_row_col)) begin
      a.last_row = b.last_row;
      a.last_row_col = b.last_row_col;
      a.q_last = b.q_last;
    end
    if (b.min_col < a.min_col) a.min_col = b.min_col;
    if (b.max_col > a.max_col) a.max_col = b.max_col;
    a.sum += b.sum;
    a.strips |= b.strips;
    clusters[keep_index] = a;
    clusters[gone_index].parent = keep_index;
    clusters[gone_index].open = 0;
  endfunction

  function automatic void close_cluster(input int index);
    cluster_record_t r;
    model_cluster_t c;
    c = clusters[index];
    clusters[index].open = 0;
    r = '0;
    r.first_row = ROW_W'(c.first_row);
    r.first_col = GCOL_W'(c.min_col);
    r.width_m1 = GCOL_W'(c.max_col - c.min_col);
    r.length_m1 = ROW_W'(c.last_row - c.first_row);
    r.sum = SUM_W'((c.sum > 4095) ? 4095 : c.sum);
    r.q_first = TOT_W'(c.q_first);
    r.q_last = TOT_W'(c.q_last);
    r.joined = ($countones(c.strips) > 1);
    expect_record(r);
  endfunction

  function automatic void model_reset();
    clusters.delete();
    open_clusters.delete();
    previous_row = -2;
    for (int c = 0; c < COLS; c++) previous_owner[c] = -1;
  endfunction

  function automatic void expect_row_cluster(input logic [ROW_W-1:0] number, input logic [COLS-1:0] hit,
                                             input logic [COLS*TOT_W-1:0] tot);
    int row;
    bit adjacent;
    int owner [COLS];
    int still_open [$];
    row = int'(number);
    adjacent = (row == previous_row + 1);
    if (!adjacent) begin
      foreach (open_clusters[i]) begin
        if (clusters[open_clusters[i]].open) close_cluster(open_clusters[i]);
      end
      open_clusters.delete();
      for (int c = 0; c < COLS; c++) previous_owner[c] = -1;
    end
    for (int c = 0; c < COLS; c++) begin
      int root;
      int value;
      owner[c] = -1;
      if (!hit[c]) continue;
      value = int'(tot[4*c+:4]);
      root = -1;
      for (int n = 0; n < 4; n++) begin
        int candidate;
        int other;
        candidate = -1;
        if (n == 0 && c > 0) candidate = owner[c-1];
        if (n == 1 && c > 0) candidate = previous_owner[c-1];
        if (n == 2) candidate = previous_owner[c];
        if (n == 3 && c < COLS - 1) candidate = previous_owner[c+1];
        if (candidate < 0) continue;
        other = find_root(candidate);
        if (root < 0) begin
          root = other;
        end else if (other != root) begin
          absorb(root, other);
        end
      end
      if (root < 0) begin
        model_cluster_t fresh;
        fresh.parent = clusters.size();
        fresh.open = 1;
        fresh.first_row = row;
        fresh.last_row = row;
        fresh.min_col = c;
        fresh.max_col = c;
        fresh.sum = value;
        fresh.first_row_col = c;
        fresh.q_first = value;
        fresh.last_row_col = c;
        fresh.q_last = value;
        fresh.strips = '0;
        fresh.strips[c / STRIP_COLS] = 1'b1;
        root = clusters.size();
        clusters.push_back(fresh);
        open_clusters.push_back(root);
      end else begin
        model_cluster_t a;
        a = clusters[root];
        if (c < a.min_col) a.min_col = c;
        if (c > a.max_col) a.max_col = c;
        a.sum += value;
        a.strips[c / STRIP_COLS] = 1'b1;
        if (row > a.last_row || (row == a.last_row && c > a.last_row_col)) begin
          a.last_row = row;
          a.last_row_col = c;
          a.q_last = value;
        end
        clusters[root] = a;
      end
      owner[c] = root;
    end
    foreach (open_clusters[i]) begin
      int index;
      index = open_clusters[i];
      if (!clusters[index].open) continue;
      if (clusters[index].last_row < row) begin
        close_cluster(index);
      end else begin
        still_open.push_back(index);
      end
    end
    open_clusters = still_open;
    for (int c = 0; c < COLS; c++) previous_owner[c] = (owner[c] < 0) ? -1 : find_root(owner[c]);
    previous_row = row;
  endfunction

  bit stub_model = 0;
  int dense_percent = 12;

  function automatic void expect_row(input logic [ROW_W-1:0] number, input logic [COLS-1:0] hit,
                                     input logic [COLS*TOT_W-1:0] tot);
    expected_rows++;
    if (stub_model) begin
      expect_row_stub(number, hit, tot);
    end else begin
      expect_row_cluster(number, hit, tot);
    end
  endfunction

  // Periphery: may send in cycle c while row_stall was low in cycle c-3
  logic [2:0] stall_history = '1;
  bit periphery_obeys = 1;
  bit periphery_on = 0;
  int rows_to_send = 0;
  int hit_percent = 10;
  logic [ROW_W-1:0] next_row = '0;

  always @(negedge clk_core) begin
    stall_history <= {stall_history[1:0], row_stall};
  end

  always @(posedge clk_core) begin
    #1;
    row_valid <= 1'b0;
    if (periphery_on && rows_to_send > 0 && (!periphery_obeys || !stall_history[2])) begin
      logic [COLS-1:0] hit;
      logic [COLS*TOT_W-1:0] tot;
      for (int c = 0; c < COLS; c++) begin
        hit[c] = (rows_to_send > 1) && ($urandom_range(99) < hit_percent);
        tot[4*c+:4] = 4'($urandom_range(15));
      end
      row_valid <= 1'b1;
      row_number <= next_row;
      row_hit <= hit;
      row_tot <= tot;
      if (periphery_obeys && rst_core_n) expect_row(next_row, hit, tot);
      next_row <= next_row + 1'b1;
      rows_to_send--;
    end
  end

  // Aggregator
  int ready_percent = 100;

  always @(posedge clk_rd) begin
    #1;
    rd_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(negedge clk_rd) begin
    if (rd_valid && rd_ready && rst_rd_n && scoreboard_on) begin
      cluster_record_t r;
      int k;
      r = rd_data;
      k = int'(r.first_col) / 32;
      received++;
      begin
        int found;
        found = -1;
        foreach (expected[k][i]) begin
          if (found < 0 && expected[k][i] == r) found = i;
        end
        if (found < 0) begin
          mismatched++;
          $display("unexpected record %h in lane %0d", rd_data, k);
        end else begin
          expected[k].delete(found);
        end
      end
    end
  end

  function automatic int expected_left();
    int n;
    n = 0;
    for (int k = 0; k < STRIPS; k++) n += expected[k].size();
    return n;
  endfunction

  // AXI master on ctrl_clk_o
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge ctrl_clk_o);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do @(negedge ctrl_clk_o); while (!(s_axi_awready && s_axi_wready));
    @(posedge ctrl_clk_o);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(negedge ctrl_clk_o); while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(posedge ctrl_clk_o);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge ctrl_clk_o);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(negedge ctrl_clk_o); while (!s_axi_arready);
    @(posedge ctrl_clk_o);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(negedge ctrl_clk_o); while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge ctrl_clk_o);
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == 2'b00, $sformatf("write %h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input logic [1:0] resp);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == resp && data == value,
          $sformatf("read %h gave %h/%0d, expected %h/%0d", address, data, response, value, resp));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == 2'b00, $sformatf("read %h answered %0d", address, response));
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // One empty row ends every stream, so that every open cluster closes.
  task automatic start_stream(input int rows, input int percent);
    hit_percent = percent;
    rows_to_send = rows + 1;
    periphery_on = 1;
  endtask

  task automatic finish_stream();
    wait (rows_to_send == 0);
    core_cycles(2);
    periphery_on = 0;
  endtask

  task automatic stream(input int rows, input int percent);
    start_stream(rows, percent);
    finish_stream();
  endtask

  task automatic drain(input string phase);
    int guard;
    $display("%0t: %s", $time, phase);
    guard = 0;
    while (expected_left() > 0 && guard < 20000) begin
      core_cycles(1);
      guard++;
    end
    check(expected_left() == 0, $sformatf("%s: %0d records never arrived", phase, expected_left()));
    check(mismatched == 0, $sformatf("%s: %0d records mismatched", phase, mismatched));
    mismatched = 0;
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] value;
    core_cycles(6);
    read_value(REG_ROWS, value);
    check(value == 32'(expected_rows), $sformatf("%s: ROWS %0d, expected %0d", phase, value, expected_rows));
    read_value(REG_CLOSED, value);
    check(value == 32'(expected_closed), $sformatf("%s: CLOSED %0d, expected %0d", phase, value, expected_closed));
    read_value(REG_KEPT, value);
    check(value == 32'(expected_kept), $sformatf("%s: KEPT %0d, expected %0d", phase, value, expected_kept));
    read_value(REG_REJECTED, value);
    check(value == 32'(expected_rejected),
          $sformatf("%s: REJECTED %0d, expected %0d", phase, value, expected_rejected));
    read_value(REG_OVERFLOWS, value);
    check(value == 32'(expected_overflows),
          $sformatf("%s: OVERFLOWS %0d, expected %0d", phase, value, expected_overflows));
  endtask

  task automatic clear_model();
    model_reset();
    for (int k = 0; k < STRIPS; k++) expected[k].delete();
    expected_closed = 0;
    expected_kept = 0;
    expected_rejected = 0;
    expected_overflows = 0;
    expected_rows = 0;
  endtask

  // Table rewrites with unchanged words while the lanes read, so any read hazard shows as a wrong angle
  bit table_traffic = 0;
  int table_rewrites = 0;

  task automatic table_rewrite_loop();
    logic [31:0] data;
    logic [1:0] response;
    while (table_traffic) begin
      int t;
      int index;
      t = $urandom_range(1);
      index = $urandom_range(1023);
      axi_write(16'(t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * index), 32'(shadow_table[t][index]), 4'h1,
                response);
      check(response == 2'b00, "table rewrite answered an error");
      index = $urandom_range(1023);
      axi_write(16'(t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * index), 32'(shadow_table[t][index]), 4'h1,
                response);
      axi_read(16'(t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * index), data, response);
      check(response == 2'b00 && data == 32'(shadow_table[t][index]), "table read-back while lanes read");
      table_rewrites++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] response;
    int stalled_cycles;

    // Power-up reset
    stub_model = $test$plusargs("stub_model");
    if (stub_model) dense_percent = 40;
    model_reset();
    core_cycles(30);
    check(row_stall == 1'b1, "row_stall low in core reset");
    check(rd_valid == 1'b0, "rd_valid high in readout reset");
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    rst_rd_n = 1'b1;
    stalled_cycles = 0;
    while (row_stall && stalled_cycles < 10) begin
      @(negedge clk_core);
      stalled_cycles++;
    end
    check(stalled_cycles <= 4, $sformatf("row_stall fell %0d cycles after reset release", stalled_cycles));

    // Register map
    read_expect(REG_CONTROL, 32'd0, 2'b00);
    read_expect(REG_RATIO_LO, 32'd0, 2'b00);
    read_expect(REG_RATIO_HI, 32'd1023, 2'b00);
    read_expect(REG_BUF_THRESHOLD, 32'd448, 2'b00);
    read_expect(REG_BUF_LEVEL, 32'd0, 2'b00);
    read_expect(REG_SPLITS, 32'd0, 2'b00);
    read_expect(REG_STATUS, 32'd0, 2'b00);
    read_expect(16'h0018, 32'd0, 2'b11);
    read_expect(16'h3000, 32'd0, 2'b11);
    axi_write(16'h001C, 32'd5, 4'hF, response);
    check(response == 2'b11, "unmapped write not DECERR");
    axi_write(REG_RATIO_LO, 32'h0001_2345, 4'h1, response);
    check(response == 2'b00, "strobed write answered an error");
    read_expect(REG_RATIO_LO, 32'h045, 2'b00);
    axi_write(REG_BUF_LEVEL, 32'd77, 4'hF, response);
    check(response == 2'b00, "write to a read-only register not OKAY");
    read_expect(REG_BUF_LEVEL, 32'd0, 2'b00);
    write_ok(REG_RATIO_LO, 32'd0);

    // Shape tables
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 1024; i++) shadow_table[t][i] = 8'($urandom);
      for (int i = 0; i < 1024; i++) begin
        write_ok(16'(t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * i), 32'hFFFF_FF00 | 32'(shadow_table[t][i]));
      end
    end
    read_expect(SHAPE0_BASE, 32'(shadow_table[0][0]), 2'b00);
    read_expect(SHAPE1_BASE + 16'(4 * 992), 32'(shadow_table[1][992]), 2'b00);
    read_expect(SHAPE1_BASE + 16'(4 * 7), 32'(shadow_table[1][7]), 2'b00);
    axi_write(SHAPE0_BASE + 16'(4 * 7), 32'(~shadow_table[0][7]), 4'h2, response);
    check(response == 2'b00, "table write without byte 0 not OKAY");
    read_expect(SHAPE0_BASE + 16'(4 * 7), 32'(shadow_table[0][7]), 2'b00);

    // A row passes through with the reset configuration
    ready_percent = 100;
    stream(1, 30);
    drain("single row");
    stream(200, 10);
    drain("reset configuration");
    check_counters("reset configuration");

    // Shape and ratio check, table traffic while lanes read, rd_ready toggling
    write_ok(REG_RATIO_LO, RATIO_TEST_LO);
    write_ok(REG_RATIO_HI, RATIO_TEST_HI);
    write_ok(REG_CONTROL, 32'd1);
    core_cycles(4);
    model_ratio_lo = RATIO_TEST_LO;
    model_ratio_hi = RATIO_TEST_HI;
    model_shape_enable = 1;
    ready_percent = 50;
    next_row = 10'd900;
    table_traffic = 1;
    fork
      table_rewrite_loop();
    join_none
    stream(400, 8);
    table_traffic = 0;
    drain("shape check");
    check(table_rewrites > 5, $sformatf("only %0d table rewrites during streaming", table_rewrites));
    check_counters("shape check");
    read_value(REG_STATUS, value);
    check(value[2] == stub_model, "STATUS.overflow differs from the overflow records sent");
    write_ok(REG_STATUS, 32'h4);
    read_value(REG_STATUS, value);
    check(value[2] == 1'b0, "STATUS.overflow not cleared");

    // Full buffer: the whole chain backs up and row_stall holds the periphery
    write_ok(REG_CONTROL, 32'd0);
    write_ok(REG_RATIO_LO, 32'd0);
    write_ok(REG_RATIO_HI, 32'd1023);
    core_cycles(4);
    model_shape_enable = 0;
    model_ratio_lo = 0;
    model_ratio_hi = 1023;
    write_ok(REG_BUF_THRESHOLD, 32'd1023);
    ready_percent = 0;
    start_stream(260, dense_percent);
    core_cycles(1200);
    read_value(REG_BUF_LEVEL, value);
    check(value == 32'd512, $sformatf("BUF_LEVEL %0d with the aggregator stopped", value));
    check(row_stall == 1'b1, "row_stall low with everything full");
    ready_percent = 100;
    finish_stream();
    drain("full buffer");
    read_expect(REG_DROPPED, 32'd0, 2'b00);
    check_counters("full buffer");
    write_ok(REG_BUF_THRESHOLD, 32'd448);

    // Threshold stall
    write_ok(REG_BUF_THRESHOLD, 32'd8);
    ready_percent = 0;
    start_stream(20, dense_percent);
    core_cycles(60);
    read_value(REG_STATUS, value);
    check(value[3] == 1'b1, "STATUS.stall not set above the threshold");
    ready_percent = 100;
    finish_stream();
    drain("threshold");
    write_ok(REG_BUF_THRESHOLD, 32'd448);

    // Drops when the periphery ignores row_stall
    ready_percent = 0;
    scoreboard_on = 0;
    periphery_obeys = 0;
    stream(400, dense_percent);
    periphery_obeys = 1;
    read_value(REG_DROPPED, value);
    check(value > 0, "no row dropped");
    read_value(REG_STATUS, value);
    check(value[1] == 1'b1, "STATUS.dropped not set");
    write_ok(REG_STATUS, 32'h2);
    read_value(REG_STATUS, value);
    check(value[1] == 1'b0, "STATUS.dropped not cleared");

    // Core reset alone
    rst_core_n = 1'b0;
    core_cycles(20);
    check(row_stall == 1'b1, "row_stall low in core reset");
    check(rd_valid == 1'b0, "rd_valid high with the buffer emptied by the core reset");
    read_expect(REG_RATIO_HI, 32'd1023, 2'b00);
    read_value(REG_STATUS, value);
    check(value[0] == 1'b1, "STATUS.core_reset not set");
    read_expect(SHAPE0_BASE, 32'd0, 2'b10);
    axi_write(SHAPE1_BASE, 32'd0, 4'hF, response);
    check(response == 2'b10, "table write in core reset not SLVERR");
    rst_core_n = 1'b1;
    clear_model();
    scoreboard_on = 1;
    ready_percent = 100;
    core_cycles(6);
    read_expect(REG_BUF_LEVEL, 32'd0, 2'b00);
    read_expect(REG_DROPPED, 32'd0, 2'b00);
    read_expect(REG_STATUS, 32'd0, 2'b00);
    check_counters("after core reset");
    stream(100, 10);
    drain("after core reset");
    check_counters("after core reset");

    // Core reset arriving during a table access
    fork
      begin
        axi_read(SHAPE0_BASE, value, response);
      end
      begin
        do @(negedge ctrl_clk_o); while (!s_axi_arready);
        rst_core_n = 1'b0;
      end
    join
    check(response == 2'b10 || response == 2'b00, "table access across the core reset");
    core_cycles(20);
    rst_core_n = 1'b1;
    clear_model();
    core_cycles(6);

    // Control reset alone: ready signals low, registers back to reset values, core keeps running
    write_ok(REG_RATIO_LO, RATIO_TEST_LO);
    core_cycles(4);
    model_ratio_lo = RATIO_TEST_LO;
    stream(50, 10);
    drain("before control reset");
    rst_ctrl_n = 1'b0;
    model_shape_enable = 0;
    model_ratio_lo = 0;
    model_ratio_hi = 1023;
    core_cycles(20);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_CONTROL;
    repeat (10) begin
      @(negedge ctrl_clk_o);
      check(!s_axi_arready && !s_axi_awready && !s_axi_wready, "ready high in control reset");
    end
    s_axi_arvalid = 1'b0;
    stream(100, 10);
    drain("in control reset");
    rst_ctrl_n = 1'b1;
    repeat (4) @(posedge ctrl_clk_o);
    read_expect(REG_RATIO_LO, 32'd0, 2'b00);
    read_expect(REG_CONTROL, 32'd0, 2'b00);
    check_counters("control reset");

    // Readout reset alone: the buffer empties and records written meanwhile wait
    ready_percent = 0;
    stream(30, 10);
    core_cycles(300);
    for (int k = 0; k < STRIPS; k++) expected[k].delete();
    rst_rd_n = 1'b0;
    repeat (6) @(posedge clk_rd);
    check(rd_valid == 1'b0, "rd_valid high in readout reset");
    start_stream(60, 10);
    core_cycles(300);
    read_expect(REG_BUF_LEVEL, 32'd0, 2'b00);
    rst_rd_n = 1'b1;
    ready_percent = 70;
    finish_stream();
    drain("readout reset");
    check_counters("readout reset");

    // Closing figures
    core_cycles(20);
    $display("%0d records checked on rd_data", received);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
