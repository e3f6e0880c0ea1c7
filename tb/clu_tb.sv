// Self-checking top-level testbench of the cluster finder
`timescale 1ns / 1ps

module clu_tb;
  import clu_pkg::*;
  import clu_model_pkg::*;
  import clu_stimulus_pkg::*;

  // Ports
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_rd_n = 1'b0;
  logic row_valid = 1'b0;
  logic [ROW_W-1:0] row_number = '0;
  logic [COLS-1:0] row_hit = '0;
  logic [4*COLS-1:0] row_tot = '0;
  wire row_stall;
  wire rd_valid;
  logic rd_ready = 1'b0;
  wire [63:0] rd_data;
  wire ctrl_clk_o;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  clu_top dut (
    .clk_core(clk_core),
    .clk_rd(clk_rd),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rst_rd_n(rst_rd_n),
    .row_valid(row_valid),
    .row_number(row_number),
    .row_hit(row_hit),
    .row_tot(row_tot),
    .row_stall(row_stall),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .ctrl_clk_o(ctrl_clk_o),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // Inputs change this long after the clock edge, outputs are sampled at it
  localparam real DRIVE = 1.0;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 13.333;
  real rd_period = 12.5;
  real rd_offset = 3.1;

  int errors = 0;
  longint cycle = 0;
  longint rd_cycle = 0;
  longint ctrl_cycle = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  function automatic string describe(input cluster_record_t r);
    return $sformatf("row %0d col %0d w %0d l %0d sum %0d qf %0d ql %0d ang %0d s%0d o%0d j%0d",
                     r.first_row, r.first_col, r.width_m1 + 1, r.length_m1 + 1, r.sum,
                     r.q_first, r.q_last, r.angle, r.split, r.overflow, r.joined);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  // The readout clock starts off the core grid so that edges rarely meet
  initial begin
    #(rd_offset);
    forever begin
      #(rd_period / 2.0) clk_rd = ~clk_rd;
    end
  end

  bit trace_axi = 0;

  always @(posedge ctrl_clk_o) begin
    ctrl_cycle++;
    if (trace_axi && (s_axi_awvalid || s_axi_arvalid || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      $display("axi %0d: aw %b%b %h w %b%b %h b %b%b %b ar %b%b %h r %b%b %b %h", ctrl_cycle,
               s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
               s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
  end

  // Model, configuration history and scoreboard
  clu_model model = new();

  clu_config config_history[$];
  longint config_from[$];
  longint config_to[$];

  typedef struct {
    cluster_record_t record;
    longint close_cycle;
    int close_tag;
    int epoch;
    bit optional;
    bit matched;
    longint read_cycle;
  } expected_t;

  expected_t expected[$];
  int pending[$];
  int epoch = 0;
  int epoch_records_read = 0;
  bit epoch_lossy = 0;
  longint records_read = 0;

  // Latency, less the 3 cycles of the read-side crossing
  typedef enum int {LATENCY_OFF, LATENCY_QUIET, LATENCY_CONTENDED} latency_mode_t;
  latency_mode_t latency_mode = LATENCY_OFF;
  int latency_direct_max = -1;
  int latency_joined_max = -1;
  int latency_contended_max = -1;
  int latency_direct_count = 0;
  int latency_joined_count = 0;
  real first_read_time = 0.0;
  real last_read_time = 0.0;
  longint reads_in_window = 0;
  bit read_window = 0;

  function automatic clu_config current_config();
    return config_history[config_history.size() - 1];
  endfunction

  // Start a configuration change. The old one stays possible until the
  // change is settled, because the core sees registers through a crossing.
  function automatic clu_config begin_config_change();
    clu_config next = current_config().copy();
    config_to[config_to.size() - 1] = FOREVER;
    config_history.push_back(next);
    config_from.push_back(cycle);
    config_to.push_back(FOREVER);
    return next;
  endfunction

  function automatic void settle_config_change();
    if (config_to.size() >= 2) config_to[config_to.size() - 2] = cycle + 16;
  endfunction

  function automatic bit acceptable(input expected_t e, input logic [63:0] value, input longint limit);
    for (int i = 0; i < config_history.size(); i++) begin
      cluster_record_t written;
      bit unknown;
      if (config_from[i] > limit || config_to[i] < e.close_cycle) continue;
      if (config_history[i].check(e.record, written, unknown) && written == value) return 1;
    end
    return 0;
  endfunction

  function automatic bit rejectable(input expected_t e, input longint limit);
    for (int i = 0; i < config_history.size(); i++) begin
      cluster_record_t written;
      bit unknown;
      if (config_from[i] > limit || config_to[i] < e.close_cycle) continue;
      if (!config_history[i].check(e.record, written, unknown)) return 1;
    end
    return 0;
  endfunction

  // Kept decision when every possible configuration agrees; -1 otherwise
  function automatic int decided(input expected_t e, input longint limit);
    int kept = -1;
    for (int i = 0; i < config_history.size(); i++) begin
      cluster_record_t written;
      bit unknown;
      int k;
      if (config_from[i] > limit || config_to[i] < e.close_cycle) continue;
      k = config_history[i].check(e.record, written, unknown);
      if (unknown) return -2;
      if (kept == -1) kept = k;
      else if (kept != k) return -1;
    end
    return kept;
  endfunction

  function automatic void collect_closed();
    while (model.closed_queue.size() > 0) begin
      closed_record_t c = model.closed_queue.pop_front();
      expected_t e;
      e.record = c.record;
      e.close_cycle = row_cycle[c.close_tag];
      e.close_tag = c.close_tag;
      e.epoch = epoch;
      e.optional = 0;
      e.matched = 0;
      e.read_cycle = -1;
      expected.push_back(e);
      pending.push_back(expected.size() - 1);
    end
  endfunction

  function automatic void take_record(input logic [63:0] value, input longint stamp);
    int found = -1;
    int where = -1;
    records_read++;
    epoch_records_read++;
    if ($isunknown(value)) begin
      error($sformatf("rd_data holds X while rd_valid is high: %s", hex64(value)));
      return;
    end
    // Prefer the oldest entry that fits; optional ones only once no live one does
    for (int pass = 0; pass < 2 && found < 0; pass++) begin
      foreach (pending[i]) begin
        expected_t e = expected[pending[i]];
        if (e.optional != pass[0]) continue;
        if (e.record.first_row != value[63:54] || e.record.first_col != value[53:47]) continue;
        if (acceptable(e, value, cycle)) begin
          found = pending[i];
          where = i;
          break;
        end
      end
    end
    if (found < 0) begin
      cluster_record_t r = value;
      error($sformatf("record read that the model does not expect: %s (%s)", hex64(value), describe(r)));
      return;
    end
    expected[found].matched = 1;
    expected[found].read_cycle = cycle;
    pending.delete(where);
    if (latency_mode != LATENCY_OFF) begin
      int latency = int'(stamp - expected[found].close_cycle) - 3;
      if (latency_mode == LATENCY_QUIET && latency > 16)
        $display("latency %0d cycles: %s", latency, describe(expected[found].record));
      if (latency_mode == LATENCY_CONTENDED) begin
        if (latency > latency_contended_max) latency_contended_max = latency;
      end else if (expected[found].record.joined) begin
        latency_joined_count++;
        if (latency > latency_joined_max) latency_joined_max = latency;
      end else begin
        latency_direct_count++;
        if (latency > latency_direct_max) latency_direct_max = latency;
      end
    end
    if (read_window) begin
      if (reads_in_window == 0) first_read_time = $realtime;
      last_read_time = $realtime;
      reads_in_window++;
    end
  endfunction

  // Old records become optional after a reset that clears the datapath
  function automatic void make_optional(input longint before_cycle);
    foreach (pending[i])
      if (expected[pending[i]].close_cycle < before_cycle) expected[pending[i]].optional = 1;
  endfunction

  // Periphery model
  clu_row row_queue[$];
  longint row_cycle[$];
  int last_number = -1;
  bit rows_enabled = 0;
  bit periphery_obeys = 1;
  int stall_run = 0;
  bit rate_window = 0;
  longint wanted_cycles = 0;
  longint sent_rows = 0;
  longint blocked_cycles = 0;
  longint rows_sent_total = 0;

  // Latency stamp: first core edge with the presented record on rd_data
  longint presented_stamp = -1;
  bit presented_seen = 0;
  real last_transfer_time = -1.0;

  // Cycles with row_stall high, and whether it must stay low
  longint stall_high_cycles = 0;
  bit stall_forbidden = 0;

  always @(posedge clk_core) begin
    bit allowed;
    clu_row item;
    cycle++;

    // Stamped here so that it shares the cycle count with the row port
    if (rst_rd_n && rd_valid === 1'b1 && !presented_seen && $realtime != last_transfer_time) begin
      presented_seen = 1;
      presented_stamp = cycle;
    end

    if (row_stall !== 1'b0) stall_run++;
    else stall_run = 0;
    if (rate_window && row_stall !== 1'b0) stall_high_cycles++;
    if (stall_forbidden && row_stall !== 1'b0) error("row_stall high with nothing queued");

    row_valid <= #(DRIVE) 1'b0;
    if (rows_enabled && row_queue.size() > 0) begin
      item = row_queue[0];
      if (item.idle > 0) begin
        item.idle--;
        if (item.idle == 0) void'(row_queue.pop_front());
      end else begin
        allowed = periphery_obeys ? (stall_run <= 2) : 1'b1;
        if (rate_window) wanted_cycles++;
        if (allowed) begin
          void'(row_queue.pop_front());
          row_valid <= #(DRIVE) 1'b1;
          row_number <= #(DRIVE) ROW_W'(item.number);
          row_hit <= #(DRIVE) item.hit;
          row_tot <= #(DRIVE) item.tot;
          row_cycle.push_back(cycle);
          model.apply_row(row_cycle.size() - 1, item.number, item.hit, item.tot);
          collect_closed();
          rows_sent_total++;
          if (rate_window) sent_rows++;
        end else if (rate_window) begin
          blocked_cycles++;
        end
      end
    end
  end

  // Readout model
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURST, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int burst_count = 0;
  bit burst_level = 1;
  bit reading = 0;

  // Transfers counted while a full buffer empties
  bit drain_watch = 0;
  longint drain_first = -1;
  longint drain_last = -1;
  int drain_count = 0;

  // A presented record holds until it is taken
  bit held_valid = 0;
  logic [63:0] held_data;

  always @(posedge clk_rd) begin
    if (reading && !in_rd_reset && !in_core_reset && held_valid && rst_rd_n && rst_core_n) begin
      if (rd_valid !== 1'b1) error("rd_valid fell before the record was taken");
      else if (rd_data !== held_data) error($sformatf("rd_data changed from %s to %s while not taken", hex64(held_data), hex64(rd_data)));
    end
    held_valid = (rd_valid === 1'b1 && rd_ready !== 1'b1);
    held_data = rd_data;
  end

  always @(posedge clk_rd) begin
    rd_cycle++;
    if (port_checks && reading && !in_rd_reset && rd_valid === 1'b1 && !record_due())
      error($sformatf("rd_valid high with no record due (%s)", hex64(rd_data)));
    if (reading && rd_valid === 1'b1 && rd_ready === 1'b1) begin
      if (drain_watch) begin
        if (drain_count == 0) drain_first = rd_cycle;
        drain_last = rd_cycle;
        drain_count++;
      end
      // A record taken within one readout cycle can fall between two core
      // edges. It then counts to the core edge that follows its transfer.
      take_record(rd_data, presented_seen ? presented_stamp : cycle + 1);
      presented_seen = 0;
      last_transfer_time = $realtime;
    end
    case (ready_mode)
      READY_HIGH: rd_ready <= #(DRIVE) 1'b1;
      READY_LOW: rd_ready <= #(DRIVE) 1'b0;
      READY_RANDOM: rd_ready <= #(DRIVE) ($urandom_range(99) < ready_percent);
      READY_BURST: begin
        if (burst_count == 0) begin
          burst_level = ~burst_level;
          burst_count = burst_level ? $urandom_range(40, 1) : $urandom_range(200, 1);
        end
        burst_count--;
        rd_ready <= #(DRIVE) burst_level;
      end
    endcase
  end

  // Reset checks at the ports
  longint core_reset_cycle = -1;
  longint core_release_cycle = -1;
  longint rd_reset_cycle = -1;
  bit in_core_reset = 1;
  bit in_rd_reset = 1;
  bit port_checks = 0;

  always @(posedge clk_core) begin
    if (port_checks && !in_core_reset && $isunknown(row_stall)) error("row_stall is X");
    if (port_checks && !in_rd_reset && $isunknown(rd_valid)) error("rd_valid is X");
    if (port_checks && in_core_reset && cycle > core_reset_cycle + 4 && row_stall !== 1'b1)
      error("row_stall is not high during core reset");
    if (port_checks && !in_core_reset && core_release_cycle >= 0 && cycle == core_release_cycle + 6 && row_stall !== 1'b0)
      error("row_stall still high 5 cycles after core reset release");
  end

  // A record can reach rd_data no sooner than this after its closing row
  localparam int FASTEST_RECORD = 8;

  // Pending records stay in closing order, so the first one is the oldest
  function automatic bit record_due();
    return pending.size() > 0 && expected[pending[0]].close_cycle <= cycle - FASTEST_RECORD;
  endfunction

  longint rd_reset_rd_cycle = -1;
  always @(posedge clk_rd) begin
    if (port_checks && in_rd_reset && rd_cycle > rd_reset_rd_cycle + 4 && rd_valid !== 1'b0)
      error("rd_valid is not low during readout reset");
  end

  // The forwarded control clock is clk_core divided by two. Only the clear
  // that follows a control reset release may stretch one low phase.
  real ctrl_rise_time = -1.0;
  real ctrl_fall_time = -1.0;
  bit clock_checks = 1;

  function automatic bit near(input real value, input real target);
    return (value > target - 0.5) && (value < target + 0.5);
  endfunction

  // Control reset release as the bench counts it
  longint ctrl_release_core_cycle = -100;
  longint ctrl_release_ctrl_cycle = -100;

  always @(posedge rst_ctrl_n) begin
    ctrl_release_core_cycle = cycle;
    ctrl_release_ctrl_cycle = ctrl_cycle;
  end

  // The core side sees the release after two synchronizer stages and clears
  // the divider on the next edge, so the cleared low phase ends on the fourth
  // core edge after the release. A release that lands on a core edge can be
  // counted one edge either way, so 3 to 5 are accepted.
  localparam int CTRL_CLEAR_FIRST = 3;
  localparam int CTRL_CLEAR_LAST = 5;

  // Readies after a control reset release, in clk_ctrl cycles
  localparam int CTRL_READY_CYCLES = 7;

  // The divider clear makes the phase of ctrl_clk_o after a control reset a
  // function of when the reset was released. For releases at the same point
  // of a core cycle, the first rise at or after the clear window must fall
  // on the same parity of core cycles.
  longint ctrl_phase_from = -1;
  int ctrl_phase_expected = -1;
  int ctrl_phase_checked = 0;

  always @(posedge ctrl_clk_o) begin
    int phase;
    if (ctrl_phase_from >= 0 && cycle >= ctrl_phase_from + CTRL_CLEAR_LAST) begin
      phase = int'((cycle - ctrl_phase_from) % 2);
      if (ctrl_phase_expected < 0) ctrl_phase_expected = phase;
      else if (phase != ctrl_phase_expected)
        error($sformatf("ctrl_clk_o rises %0d core cycles after a control reset release, against parity %0d before",
                        cycle - ctrl_phase_from, ctrl_phase_expected));
      ctrl_phase_checked++;
      ctrl_phase_from = -1;
    end
  end

  always @(posedge ctrl_clk_o) begin
    real low;
    longint since_release;
    since_release = cycle - ctrl_release_core_cycle;
    if (port_checks && clock_checks && ctrl_fall_time >= 0.0) begin
      low = $realtime - ctrl_fall_time;
      if (!near(low, core_period) &&
          !(near(low, 2.0 * core_period) && since_release >= CTRL_CLEAR_FIRST && since_release <= CTRL_CLEAR_LAST))
        error($sformatf("ctrl_clk_o low for %0.3f ns, rising %0d core cycles after a control reset release",
                        low, since_release));
    end
    ctrl_rise_time = $realtime;
  end

  always @(negedge ctrl_clk_o) begin
    if (port_checks && clock_checks && ctrl_rise_time >= 0.0 && !near($realtime - ctrl_rise_time, core_period))
      error($sformatf("ctrl_clk_o high for %0.3f ns", $realtime - ctrl_rise_time));
    ctrl_fall_time = $realtime;
  end

  // AXI4-Lite master on the forwarded control clock
  bit axi_abort = 0;

  // The control clock comes out of the design, so its edge can reach the
  // bench after the slave's registers have already moved. The master
  // therefore drives 1 ns after the edge and samples 2 ns after it, when
  // both sides are stable, and a handshake seen then completes at the next edge.
  task automatic ctrl_step();
    @(posedge ctrl_clk_o);
    #(DRIVE);
  endtask

  task automatic ctrl_sample();
    #(DRIVE);
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    bit ready_now;
    response = 2'bxx;
    waited = 0;
    ctrl_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b0;
    forever begin
      ctrl_sample();
      if (axi_abort) break;
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        if (s_axi_awready !== s_axi_wready) error($sformatf("AXI write to %04h: awready and wready apart", address));
        break;
      end
      if (++waited > 400) begin
        error($sformatf("AXI write to %04h not accepted", address));
        break;
      end
      ctrl_step();
    end
    ctrl_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (axi_abort || waited > 400) return;
    ready_now = ($urandom_range(3) != 0);
    s_axi_bready = ready_now;
    waited = 0;
    forever begin
      ctrl_sample();
      if (axi_abort) break;
      if (s_axi_bvalid === 1'b1 && ready_now) begin
        response = s_axi_bresp;
        break;
      end
      if (++waited > 400) begin
        error($sformatf("AXI write to %04h got no response", address));
        break;
      end
      ctrl_step();
      ready_now = 1;
      s_axi_bready = 1'b1;
    end
    ctrl_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response);
    int waited;
    bit ready_now;
    waited = 0;
    response = 2'bxx;
    data = 'x;
    ctrl_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    forever begin
      ctrl_sample();
      if (axi_abort) break;
      if (s_axi_arready === 1'b1) break;
      if (++waited > 400) begin
        error($sformatf("AXI read of %04h not accepted", address));
        break;
      end
      ctrl_step();
    end
    ctrl_step();
    s_axi_arvalid = 1'b0;
    if (axi_abort || waited > 400) return;
    ready_now = ($urandom_range(3) != 0);
    s_axi_rready = ready_now;
    waited = 0;
    forever begin
      ctrl_sample();
      if (axi_abort) break;
      if (s_axi_rvalid === 1'b1 && ready_now) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (++waited > 400) begin
        error($sformatf("AXI read of %04h got no response", address));
        break;
      end
      ctrl_step();
      ready_now = 1;
      s_axi_rready = 1'b1;
    end
    ctrl_step();
    s_axi_rready = 1'b0;
  endtask

  // AXI monitor, sampled where the master samples. One transaction at a
  // time, ready only for a request, a write ahead of a read, and a response
  // that holds until it is taken.
  typedef enum int {AXI_IDLE, AXI_WRITE, AXI_READ} axi_state_t;
  axi_state_t axi_state = AXI_IDLE;
  longint axi_accept_cycle = 0;
  bit b_waiting = 0;
  logic [1:0] b_held;
  bit r_waiting = 0;
  logic [1:0] r_held;
  logic [31:0] r_held_data;
  bit in_ctrl_reset = 1;
  longint ctrl_reset_ctrl_cycle = 0;
  int monitor_writes = 0;
  int monitor_reads = 0;

  always @(posedge ctrl_clk_o) begin
    #(2.0 * DRIVE);
    if (in_ctrl_reset || !port_checks) begin
      axi_state = AXI_IDLE;
      b_waiting = 0;
      r_waiting = 0;
      if (port_checks && ctrl_cycle > ctrl_reset_ctrl_cycle + 4 &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        error("AXI ready or valid not low in control reset");
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        error("AXI ready or valid is X");
      if (s_axi_awready !== s_axi_wready) error("awready and wready differ");

      // Address phases
      if (s_axi_awready === 1'b1) begin
        if (!(s_axi_awvalid && s_axi_wvalid)) error("awready without a write request");
        if (axi_state != AXI_IDLE) error("write accepted during another transaction");
        axi_state = AXI_WRITE;
        axi_accept_cycle = ctrl_cycle;
      end
      if (s_axi_arready === 1'b1) begin
        if (!s_axi_arvalid) error("arready without a read request");
        if (s_axi_awvalid && s_axi_wvalid) error("read accepted while a write was pending");
        if (axi_state != AXI_IDLE) error("read accepted during another transaction");
        axi_state = AXI_READ;
        axi_accept_cycle = ctrl_cycle;
      end

      // Write response
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        error("write response changed before it was taken");
      b_waiting = 0;
      if (s_axi_bvalid === 1'b1) begin
        if (axi_state != AXI_WRITE || axi_accept_cycle >= ctrl_cycle) error("write response without an accepted write");
        if ($isunknown(s_axi_bresp) || s_axi_bresp == 2'b01) error($sformatf("bresp %b", s_axi_bresp));
        if (s_axi_bready) begin
          axi_state = AXI_IDLE;
          monitor_writes++;
        end else begin
          b_waiting = 1;
          b_held = s_axi_bresp;
        end
      end

      // Read data
      if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held || s_axi_rdata !== r_held_data))
        error("read data changed before it was taken");
      r_waiting = 0;
      if (s_axi_rvalid === 1'b1) begin
        if (axi_state != AXI_READ || axi_accept_cycle >= ctrl_cycle) error("read data without an accepted read");
        if ($isunknown(s_axi_rresp) || s_axi_rresp == 2'b01) error($sformatf("rresp %b", s_axi_rresp));
        if (s_axi_rresp == OKAY && $isunknown(s_axi_rdata)) error("read data is X");
        if (s_axi_rready) begin
          axi_state = AXI_IDLE;
          monitor_reads++;
        end else begin
          r_waiting = 1;
          r_held = s_axi_rresp;
          r_held_data = s_axi_rdata;
        end
      end
    end
  end

  // Requests go through one server process, which keeps the simulator's
  // task inlining from copying the handshake into every call site.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t axi_requests[$];
  logic [31:0] axi_read_data[int];
  logic [1:0] axi_response[int];
  int axi_issued = 0;
  int axi_served = 0;

  initial begin
    forever begin
      axi_request_t request;
      logic [31:0] data;
      logic [1:0] response;
      wait (axi_requests.size() > 0);
      request = axi_requests[0];
      data = 'x;
      if (request.write) serve_write(request.address, request.data, request.strobe, response);
      else serve_read(request.address, data, response);
      void'(axi_requests.pop_front());
      axi_served++;
      axi_read_data[axi_served] = data;
      axi_response[axi_served] = response;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int ticket = ++axi_issued;
    axi_requests.push_back('{1'b1, address, data, strobe});
    wait (axi_served >= ticket);
    response = axi_response[ticket];
    axi_response.delete(ticket);
    axi_read_data.delete(ticket);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int ticket = ++axi_issued;
    axi_requests.push_back('{1'b0, address, 32'h0, 4'h0});
    wait (axi_served >= ticket);
    response = axi_response[ticket];
    data = axi_read_data[ticket];
    axi_response.delete(ticket);
    axi_read_data.delete(ticket);
  endtask

  // BUF_THRESHOLD as last written, since row_stall depends on it
  int threshold_value = int'(BUF_THRESHOLD_RESET);

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY) error($sformatf("write %04h answered %b", address, response));
    if (address == REG_BUF_THRESHOLD) threshold_value = int'(data[9:0]);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) error($sformatf("read %04h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) error($sformatf("%s reads %0d (%08h), expected %0d (%08h)", name, data, data, value, value));
  endtask

  // Read offered from the first clk_ctrl cycle after a control reset release
  task automatic read_after_ctrl_release(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic [1:0] response;
    longint ready_cycles;
    longint read_cycles;
    axi_read(address, data, response);
    ready_cycles = axi_accept_cycle - ctrl_release_ctrl_cycle;
    read_cycles = ctrl_cycle - ctrl_release_ctrl_cycle;
    if (response !== OKAY || data !== value) error($sformatf("%s: %08h %b", name, data, response));
    if (ready_cycles > CTRL_READY_CYCLES)
      error($sformatf("arready rose %0d clk_ctrl cycles after a control reset release", ready_cycles));
    if (read_cycles > CTRL_READY_CYCLES + 4)
      error($sformatf("first read after control reset took %0d cycles", read_cycles));
  endtask

  // Configuration writes, tracked by the model side
  task automatic set_control(input bit shape_enable);
    clu_config next = begin_config_change();
    next.shape_enable = shape_enable;
    write_register(REG_CONTROL, {31'd0, shape_enable});
    settle_config_change();
  endtask

  task automatic set_ratio(input int low, input int high);
    clu_config next = begin_config_change();
    next.ratio_lo = low;
    write_register(REG_RATIO_LO, low);
    settle_config_change();
    next = begin_config_change();
    next.ratio_hi = high;
    write_register(REG_RATIO_HI, high);
    settle_config_change();
  endtask

  task automatic write_shape(input int t, input int address, input logic [7:0] word);
    logic [1:0] response;
    clu_config next = begin_config_change();
    next.shape[t][address] = word;
    next.written[t][address] = 1;
    axi_write((t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * address), {24'h0, word}, 4'h1, response);
    if (response !== OKAY) error($sformatf("shape write %0d/%0d answered %b", t, address, response));
    settle_config_change();
  endtask

  task automatic expect_shape(input int t, input int address);
    logic [31:0] data;
    logic [1:0] response;
    clu_config now = current_config();
    axi_read((t == 0 ? SHAPE0_BASE : SHAPE1_BASE) + 16'(4 * address), data, response);
    if (response !== OKAY) error($sformatf("shape read %0d/%0d answered %b", t, address, response));
    else if (now.written[t][address] && data !== {24'h0, now.shape[t][address]})
      error($sformatf("shape read %0d/%0d returns %08h, expected %02h", t, address, data, now.shape[t][address]));
  endtask

  // Resets
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    in_core_reset = 1;
    core_reset_cycle = cycle;
    rows_enabled = 0;
    model.reset();
    overflow_mark = 0;
    make_optional(FOREVER);
    epoch++;
    epoch_lossy = 1;
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    in_core_reset = 0;
    core_release_cycle = cycle;
    epoch_records_read = 0;
    epoch_lossy = in_rd_reset;
    rows_enabled = 1;
  endtask

  task automatic ctrl_reset_begin();
    clu_config next;
    rst_ctrl_n = 1'b0;
    in_ctrl_reset = 1;
    ctrl_reset_ctrl_cycle = ctrl_cycle;
    axi_abort = 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    next = begin_config_change();
    next.reset_registers();
    threshold_value = int'(BUF_THRESHOLD_RESET);
  endtask

  task automatic ctrl_reset_end();
    rst_ctrl_n = 1'b1;
    in_ctrl_reset = 0;
    axi_abort = 0;
    settle_config_change();
  endtask

  task automatic rd_reset_begin();
    rst_rd_n = 1'b0;
    in_rd_reset = 1;
    rd_reset_cycle = cycle;
    rd_reset_rd_cycle = rd_cycle;
    make_optional(cycle + 4);
    epoch_lossy = 1;
    presented_seen = 0;
  endtask

  task automatic rd_reset_end();
    rst_rd_n = 1'b1;
    in_rd_reset = 0;
    presented_seen = 0;
  endtask

  // Entries that close just after the readout reset arrives can still meet
  // a write side that has not seen it yet, so they are marked a little later.
  task automatic rd_reset_mark();
    repeat (4) @(posedge clk_core);
    make_optional(rd_reset_cycle + 4);
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_ctrl(input int n);
    repeat (n) @(posedge ctrl_clk_o);
  endtask

  // Row builders
  function automatic clu_row blank_row(input int number);
    clu_row item = new(number);
    return item;
  endfunction

  function automatic void queue_row(input clu_row item);
    row_queue.push_back(item);
    last_number = item.number;
  endfunction

  function automatic int next_number();
    return (last_number + 1) & 1023;
  endfunction

  function automatic void queue_idle(input int n);
    clu_row item;
    if (n <= 0) return;
    item = blank_row(0);
    item.idle = n;
    row_queue.push_back(item);
  endfunction

  // An adjacent empty row closes every open cluster
  function automatic void queue_close();
    queue_row(blank_row(next_number()));
  endfunction

  function automatic void queue_pattern(input string lines[$], input int column_offset);
    foreach (lines[r]) begin
      clu_row item = blank_row(next_number());
      for (int c = 0; c < lines[r].len(); c++)
        if (lines[r][c] == "#") item.set_pixel(column_offset + c);
      queue_row(item);
    end
  endfunction

  // Like queue_pattern, with a fixed ToT of 1 to 15 so that no pixel adds 0
  function automatic void queue_lines(input string lines[$], input int column_offset);
    foreach (lines[r]) begin
      clu_row item = blank_row(next_number());
      for (int c = 0; c < lines[r].len(); c++)
        if (lines[r][c] == "#") item.set_pixel(column_offset + c, 1 + (column_offset + c + r) % 15);
      queue_row(item);
    end
  endfunction

  task automatic wait_rows_sent();
    while (row_queue.size() > 0) @(posedge clk_core);
    wait_core(2);
  endtask

  // Generated rows are moved into the periphery queue
  clu_stimulus stimulus = new();

  function automatic void take_stimulus();
    while (stimulus.rows.size() > 0) begin
      clu_row item = stimulus.rows.pop_front();
      if (item.idle > 0) row_queue.push_back(item);
      else queue_row(item);
    end
  endfunction

  function automatic void random_clusters(input int rows, input int starts_per_row,
                                          input int max_height, input int max_width,
                                          input int idle_percent);
    stimulus.random_clusters(last_number, rows, starts_per_row, max_height, max_width, idle_percent);
    take_stimulus();
  endfunction

  function automatic void random_fill(input int rows, input int first, input int last, input int percent);
    stimulus.random_fill(last_number, rows, first, last, percent);
    take_stimulus();
  endfunction

  // End of a phase: close everything, drain, compare counters and records
  task automatic drain(input int quiet_cycles = 300);
    longint last_count;
    int quiet = 0;
    ready_mode = READY_HIGH;
    wait_rows_sent();
    last_count = records_read;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      if (records_read != last_count || rd_valid === 1'b1 || row_queue.size() > 0) begin
        quiet = 0;
        last_count = records_read;
      end else begin
        quiet++;
      end
    end

    // Nothing is left anywhere, so only a threshold of 0 may hold the rows
    repeat (8) begin
      @(posedge clk_core);
      if (!in_core_reset && threshold_value > 0 && row_stall !== 1'b0) error("row_stall high with the design idle");
    end
  endtask

  // Overflow records counted by the model when STATUS.overflow was last cleared
  longint overflow_mark = 0;

  task automatic check_counters(input bit exact_kept = 1);
    logic [31:0] rows;
    logic [31:0] closed;
    logic [31:0] kept;
    logic [31:0] rejected;
    logic [31:0] overflows;
    logic [31:0] dropped;
    logic [31:0] splits;
    logic [31:0] level;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] ratio_lo;
    logic [31:0] ratio_hi;
    logic [31:0] threshold;
    clu_config now = current_config();
    longint model_kept = 0;
    longint model_rejected = 0;
    bit determinate = exact_kept;

    foreach (expected[i]) begin
      int k;
      if (expected[i].epoch != epoch) continue;
      k = decided(expected[i], expected[i].matched ? expected[i].read_cycle : cycle);
      if (k == -2) error($sformatf("bench writes no shape word for %s", describe(expected[i].record)));
      if (k < 0) determinate = 0;
      else if (k == 1) model_kept++;
      else model_rejected++;
    end

    read_register(REG_ROWS, rows);
    read_register(REG_CLOSED, closed);
    read_register(REG_KEPT, kept);
    read_register(REG_REJECTED, rejected);
    read_register(REG_OVERFLOWS, overflows);
    read_register(REG_DROPPED, dropped);
    read_register(REG_SPLITS, splits);
    read_register(REG_BUF_LEVEL, level);
    read_register(REG_STATUS, status);
    read_register(REG_CONTROL, control);
    read_register(REG_RATIO_LO, ratio_lo);
    read_register(REG_RATIO_HI, ratio_hi);
    read_register(REG_BUF_THRESHOLD, threshold);

    if (control !== 32'(now.shape_enable)) error($sformatf("CONTROL %08h, expected %0d", control, now.shape_enable));
    if (ratio_lo !== 32'(now.ratio_lo)) error($sformatf("RATIO_LO %0d, expected %0d", ratio_lo, now.ratio_lo));
    if (ratio_hi !== 32'(now.ratio_hi)) error($sformatf("RATIO_HI %0d, expected %0d", ratio_hi, now.ratio_hi));
    if (threshold !== 32'(threshold_value)) error($sformatf("BUF_THRESHOLD %0d, expected %0d", threshold, threshold_value));
    if (rows != 32'(model.rows)) error($sformatf("ROWS %0d, model %0d", rows, model.rows));
    if (closed != 32'(model.closed)) error($sformatf("CLOSED %0d, model %0d", closed, model.closed));
    if (overflows != 32'(model.overflows)) error($sformatf("OVERFLOWS %0d, model %0d", overflows, model.overflows));
    if (kept + rejected != closed) error($sformatf("KEPT %0d + REJECTED %0d differ from CLOSED %0d", kept, rejected, closed));
    if (determinate) begin
      if (kept != 32'(model_kept)) error($sformatf("KEPT %0d, model %0d", kept, model_kept));
      if (rejected != 32'(model_rejected)) error($sformatf("REJECTED %0d, model %0d", rejected, model_rejected));
    end
    if (!epoch_lossy && kept != 32'(epoch_records_read))
      error($sformatf("KEPT %0d but %0d records read", kept, epoch_records_read));
    if (periphery_obeys && dropped != 0) error($sformatf("DROPPED %0d with the stall rule kept", dropped));
    if (splits != 0) error($sformatf("SPLITS %0d", splits));
    if (level != 0) error($sformatf("BUF_LEVEL %0d after drain", level));
    if (status[1] !== 1'b0 && periphery_obeys) error("STATUS.dropped set");
    if (status[2] !== (model.overflows > overflow_mark))
      error($sformatf("STATUS.overflow %b, model overflows %0d", status[2], model.overflows - overflow_mark));
    if (status[0] !== 1'b0) error("STATUS.core_reset set while running");
    if (status[3] !== (threshold_value == 0)) error($sformatf("STATUS.stall %b with the design idle", status[3]));
    if (status[31:4] !== '0) error($sformatf("STATUS unused bits %08h", status));
  endtask

  task automatic check_records();
    int missing = 0;
    foreach (pending[i]) begin
      expected_t e = expected[pending[i]];
      if (e.optional) continue;
      if (!rejectable(e, cycle)) begin
        missing++;
        if (missing <= 10) error($sformatf("record not read (closed in cycle %0d): %s", e.close_cycle, describe(e.record)));
      end
    end
    if (missing > 10) error($sformatf("%0d records not read in all", missing));

    // After a drain nothing more can arrive, so a later stray record is an error
    pending.delete();
  endtask

  string phase_name;
  bit phase_exact;
  int phase_requested = 0;
  int phase_finished = 0;

  task automatic finish_phase(input string name, input bit exact_kept = 1);
    phase_name = name;
    phase_exact = exact_kept;
    phase_requested++;
    wait (phase_finished == phase_requested);
  endtask

  initial begin
    forever begin
      wait (phase_requested > phase_finished);
      run_phase_checks(phase_name, phase_exact);
      phase_finished++;
    end
  end

  task automatic run_phase_checks(input string name, input bit exact_kept);
    queue_close();
    drain();
    check_records();
    check_counters(exact_kept);
    $display("phase %s: %0d rows, %0d closed, %0d read, %0d errors so far", name, model.rows,
             model.closed, records_read, errors);
  endtask

  // Tests

  // Non-optional records still expected
  function automatic int live_pending();
    int n = 0;
    foreach (pending[i]) if (!expected[pending[i]].optional) n++;
    return n;
  endfunction

  // One cluster alone: its rows, the closing row, then idle until it is read.
  // A jump in row number closes it when close_by_jump is set.
  task automatic send_alone(input clu_row rows[$], input bit close_by_jump);
    int waited = 0;
    foreach (rows[r]) begin
      rows[r].number = next_number();
      queue_row(rows[r]);
    end
    if (close_by_jump) queue_row(blank_row((last_number + 5) & 1023));
    else queue_close();
    wait_rows_sent();
    while ((live_pending() > 0 || rd_valid === 1'b1) && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 300) error("a cluster sent alone was not read within 300 cycles");
    wait_core(8);
  endtask

  // Rows from text, '#' for a hit, first string column at column_offset
  function automatic void add_rows(ref clu_row rows[$], input string lines[$], input int column_offset);
    foreach (lines[r]) begin
      clu_row item = blank_row(0);
      for (int c = 0; c < lines[r].len(); c++)
        if (lines[r][c] == "#") item.set_pixel(column_offset + c);
      rows.push_back(item);
    end
  endfunction

  task automatic send_pattern_alone(input string lines[$], input int column_offset, input bit close_by_jump);
    clu_row rows[$];
    add_rows(rows, lines, column_offset);
    send_alone(rows, close_by_jump);
  endtask

  // Clusters one at a time, so no queue holds a record
  task automatic latency_without_contention();
    string single[$] = '{"#"};
    string square[$] = '{"##", "##"};
    string diagonal[$] = '{"#..", ".#.", "..#"};
    string hook[$] = '{"#####", "#...."};
    string same_row[$] = '{"##"};
    string falling[$] = '{"#.", ".#"};
    string rising[$] = '{".#", "#."};
    string bridge[$] = '{"####", ".#.."};
    clu_row rows[$];

    stall_forbidden = 1;
    latency_mode = LATENCY_QUIET;

    // Direct clusters in every strip, away from and at its edges
    for (int s = 0; s < STRIPS; s++) begin
      int base = 32 * s;
      send_pattern_alone(single, base + 9, 0);
      send_pattern_alone(single, base + 20, 1);
      send_pattern_alone(square, base + 12, 0);
      send_pattern_alone(diagonal, base + 4, 1);
      send_pattern_alone(hook, base + 14, 0);
      send_pattern_alone(single, base, s % 2);
      send_pattern_alone(single, base + 31, 1 - s % 2);
    end

    // Joined clusters across each boundary
    for (int k = 1; k < STRIPS; k++) begin
      int b = 32 * k;
      send_pattern_alone(same_row, b - 1, 0);
      send_pattern_alone(falling, b - 1, 1);
      send_pattern_alone(rising, b - 1, 0);
      send_pattern_alone(bridge, b - 2, 1);
    end

    // Joined clusters over all four strips
    rows.delete();
    rows.push_back(blank_row(0));
    rows[0].set_span(0, COLS - 1);
    send_alone(rows, 0);
    rows.delete();
    for (int r = 0; r < 2; r++) begin
      rows.push_back(blank_row(0));
      rows[r].set_span(20, 110);
    end
    send_alone(rows, 1);
    rows.delete();
    for (int r = 0; r < 4; r++) begin
      rows.push_back(blank_row(0));
      for (int k = 1; k < STRIPS; k++) rows[r].set_pixel(32 * k - 1 + (r % 2));
      if (r == 3) rows[r].set_span(30, 97);
    end
    send_alone(rows, 0);

    latency_mode = LATENCY_OFF;
    stall_forbidden = 0;
  endtask

  task automatic test_workload();
    real record_rate;
    longint closed_before;
    int latency_max;

    random_clusters(20, 1, 4, 4, 0);
    queue_close();
    drain();

    latency_without_contention();
    if (latency_direct_count == 0 || latency_joined_count == 0)
      error($sformatf("latency records: %0d direct, %0d joined", latency_direct_count, latency_joined_count));

    // Sustained part: a new cluster in every row, so one closes per row
    latency_mode = LATENCY_CONTENDED;
    read_window = 1;
    reads_in_window = 0;
    rate_window = 1;
    closed_before = model.closed;
    random_clusters(2200, 1, 4, 4, 0);
    wait_rows_sent();
    rate_window = 0;
    drain();
    read_window = 0;
    latency_mode = LATENCY_OFF;

    // The record rate is only meaningful when the workload closes a cluster per row
    if (model.closed - closed_before < sent_rows * 98 / 100 || model.closed - closed_before > sent_rows * 102 / 100)
      error($sformatf("workload closed %0d clusters in %0d rows", model.closed - closed_before, sent_rows));

    latency_max = (latency_direct_max > latency_joined_max) ? latency_direct_max : latency_joined_max;
    if (reads_in_window > 1) begin
      record_rate = 100.0 * (reads_in_window - 1) / ((last_read_time - first_read_time) / core_period);
      $display("FIGURE row_rate_pct %0d", $rtoi(100.0 * sent_rows / wanted_cycles + 0.5));
      $display("FIGURE record_rate_pct %0d", $rtoi(record_rate + 0.5));
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end else begin
      error("workload read no records");
    end
    $display("latency without contention: direct %0d cycles over %0d records, joined %0d cycles over %0d records",
             latency_direct_max, latency_direct_count, latency_joined_max, latency_joined_count);
    $display("latency in the sustained workload: %0d cycles (for information)", latency_contended_max);
    $display("workload: %0d rows, %0d clusters closed, %0d records read", sent_rows,
             model.closed - closed_before, reads_in_window);
    $display("workload: row_stall high in %0d cycles, held the periphery in %0d of %0d cycles",
             stall_high_cycles, blocked_cycles, wanted_cycles);
    finish_phase("workload");
  endtask

  // Strip-internal merges of every kind
  task automatic test_merge();
    clu_row item;
    int links[7] = '{1, 5, 9, 13, 19, 23, 27};

    // A bar in every entry joined by one full row, in every strip
    for (int s = 0; s < STRIPS; s++) begin
      for (int r = 0; r < 3; r++) begin
        item = blank_row(next_number());
        for (int c = 0; c < OPEN_DEPTH; c++) item.set_pixel(32 * s + 2 * c);
        queue_row(item);
      end
      item = blank_row(next_number());
      item.set_span(32 * s, 32 * s + 31);
      queue_row(item);
      queue_close();
    end

    // Odd columns plus column 32, closed and reused in one row by a frame jump
    for (int k = 0; k < 3; k++) begin
      item = blank_row(100 + 7 * k);
      for (int c = 1; c < 32; c += 2) item.set_pixel(c);
      item.set_pixel(32);
      queue_row(item);
    end
    item = blank_row(next_number());
    for (int c = 1; c < 32; c += 2) item.set_pixel(c);
    item.set_pixel(32);
    queue_row(item);
    queue_close();

    // U shapes whose arms meet, nested, in strip 1
    begin
      string u_shapes[$] = '{
        "#...#.#.....#..###.....",
        "#...#.#.....#..#.#.....",
        "#...#.#.#.#.#..#.#.#...",
        "#...#.#.#.#.#..#.#.#...",
        "##.##.#.#.#.#..#.###...",
        ".###..#.###.#..#.......",
        "......#.....#..###.....",
        "......#######.........."};
      queue_pattern(u_shapes, 36);
      queue_close();
    end

    // Nested arches chained together in one row
    for (int s = 0; s < STRIPS; s++) begin
      for (int r = 0; r < 17; r++) begin
        item = blank_row(next_number());
        for (int a = 0; a < 8; a++) begin
          int left = 32 * s + 2 * a;
          int right = 32 * s + 30 - 2 * a;
          if (r == 2 * a) item.set_span(left, right);
          else if (r > 2 * a) begin
            item.set_pixel(left);
            item.set_pixel(right);
          end
        end
        queue_row(item);
      end
      item = blank_row(next_number());
      foreach (links[i]) item.set_pixel(32 * s + links[i]);
      queue_row(item);
      queue_close();
    end

    // Arches that split into arms and join again, with new runs in the same row
    begin
      string split_join[$] = '{
        "###########.....#",
        "#.........#.#.#..",
        "#.#.#.#.#.#......",
        "##.#.#.#.##.#.#.#",
        ".#########.......",
        "...#...#...#.#.#."};
      queue_pattern(split_join, 0);
      queue_close();
      queue_pattern(split_join, 60);
      queue_close();
      queue_pattern(split_join, 111);
      queue_close();
    end

    // Allocation corners of strip 0 at the full depth of 10 entries. Each
    // block starts from an empty table, so entries are numbered west to east.
    begin
      // Seven entries merge while six new runs take the merged-away entries,
      // and in the next row only the last of them continues
      string reuse_seven[$] = '{
        "#.#.#.#.#.#.#.............#.#.#.",
        "#############.#.#.#.#.#.#.#.#.#.",
        "........................#......."};

      // Five entries merge and four new runs take entries 1 to 4. Entry 4
      // continues alone next to a new run in columns 6 and 7.
      string reuse_five[$] = '{
        "..........#.#.#.#.#.#.#.#.#.#...",
        "#.#.#.....#########.#.#.#.#.#.#.",
        "......#.......................#."};

      // One free entry and entry 0 closing: the second new run, in columns
      // 14 and 15, takes entry 0
      string second_new[$] = '{
        "#...............#.#.#.#.#.#.#.#.",
        "....#.........#.#.#.#.#.#.#.#.#."};

      // Three overflow runs in one row, the first from column 10 to 16
      string overflow_three[$] = '{
        "#.#.#.#.#.........#.#.#.#.#.....",
        "#.#.#.#.#.#######.#.#.#.#.#.#.#."};

      queue_lines(reuse_seven, 0);
      queue_close();
      queue_lines(reuse_five, 0);
      queue_close();
      queue_lines(second_new, 0);
      queue_close();
      queue_lines(overflow_three, 0);
      queue_close();

      // A run that reaches column 23 next to closing fragments in columns 25
      // to 31, which it must not take in
      for (int k = 0; k < 12; k++) begin
        item = blank_row(next_number());
        item.set_pixel(2 * k, 3);
        for (int c = 25; c < 32; c += 2) item.set_pixel(c, 1 + c % 15);
        queue_row(item);
        item = blank_row(next_number());
        for (int c = 2 * k; c <= 23; c++) item.set_pixel(c, 2);
        queue_row(item);
        queue_close();
      end
    end

    // Dense random fill keeps the tables full with many merges
    random_fill(300, 0, 127, 45);
    queue_close();
    random_fill(200, 0, 127, 30);
    queue_close();

    // Thirteen new runs in strip 0 after a frame jump, with entries 0 to 2
    // free and entries 3 to 9 closing. Entry 5 takes the sixth run, and the
    // last three runs overflow. These rows come after the random fill, so
    // that the fill stays as it was.
    queue_lines('{"#.#.#.#.#.#.#.#.#.#.............",
                  "......#.#.#.#.#.#.#............."}, 0);
    last_number = (last_number + 5) & 1023;
    queue_lines('{"#.#.#.#.#.#.#.#.#.#.#.#.#......."}, 0);
    queue_close();

    // Every last column at every ring place of the close queues. Nine single
    // pixels close together in each strip, so the ring's tail moves nine
    // places a block, and in sixteen blocks each of the nine records meets
    // every place. The four offsets give every column as a last column.
    begin
      int offsets[4] = '{0, 1, 14, 15};
      foreach (offsets[i]) begin
        repeat (16) begin
          item = blank_row(next_number());
          for (int k = 0; k < STRIPS; k++)
            for (int j = 0; j < 9; j++) item.set_pixel(32 * k + offsets[i] + 2 * j, 1 + j);
          queue_row(item);
          queue_close();
        end
      end
    end
    finish_phase("merge");
    $display("most open fragments in one strip: %0d, overflow records %0d", model.max_open, model.overflows);
  endtask

  // Joins across boundaries
  task automatic test_join();
    clu_row item;

    // Same-row and diagonal pairs at every boundary
    for (int k = 1; k < STRIPS; k++) begin
      int b = 32 * k;
      item = blank_row(next_number());
      item.set_pixel(b - 1);
      item.set_pixel(b);
      queue_row(item);
      queue_close();
      item = blank_row(next_number());
      item.set_pixel(b - 1);
      queue_row(item);
      item = blank_row(next_number());
      item.set_pixel(b);
      queue_row(item);
      queue_close();
      item = blank_row(next_number());
      item.set_pixel(b);
      queue_row(item);
      item = blank_row(next_number());
      item.set_pixel(b - 1);
      queue_row(item);
      queue_close();
      // Touching only through a row gap is still a join
      item = blank_row(next_number());
      item.set_pixel(b - 1);
      queue_row(item);
      queue_idle(5);
      item = blank_row(next_number());
      item.set_pixel(b);
      queue_row(item);
      queue_close();
      // Pixels two columns apart do not join
      item = blank_row(next_number());
      item.set_pixel(b - 2);
      item.set_pixel(b);
      queue_row(item);
      queue_close();
    end

    // A line over all four strips, and a snake that crosses each boundary often
    item = blank_row(next_number());
    item.set_span(0, 127);
    queue_row(item);
    queue_close();
    for (int r = 0; r < 12; r++) begin
      item = blank_row(next_number());
      for (int k = 1; k < STRIPS; k++) item.set_pixel(32 * k - 1 + (r % 2));
      if (r == 11) item.set_span(0, 127);
      queue_row(item);
    end
    queue_close();

    // Joins through a fragment that closes in the same row
    begin
      string hook[$] = '{
        "..##....",
        "....#...",
        "...#.#..",
        "..#...#.",
        ".......#"};
      for (int k = 1; k < STRIPS; k++) begin
        queue_pattern(hook, 32 * k - 4);
        queue_close();
      end
    end

    // Joined fragments on the last entries. Fragments in the east of each
    // strip take the lowest entries first, so the fragment that starts a row
    // later at the west edge, joined across the boundary, gets the last entry
    // (or the one below it).
    for (int k = 1; k < STRIPS; k++) begin
      for (int spare = 0; spare < 2; spare++) begin
        for (int r = 0; r < 4; r++) begin
          item = blank_row(next_number());
          for (int e = 0; e < OPEN_DEPTH - 1 - spare; e++) item.set_pixel(32 * k + 31 - 2 * e);
          if (r >= 1 && r <= 2) item.set_pixel(32 * k);
          if (r == 1 || (r == 2 && spare == 1)) item.set_pixel(32 * k - 1);
          if (r == 3) item.set_pixel(32 * k + 1);
          queue_row(item);
        end
        queue_close();
      end
    end

    // A join while strip 0 holds: sixteen closes per two rows there
    ready_mode = READY_LOW;
    for (int r = 0; r < 120; r++) begin
      item = blank_row(next_number());
      if (r % 2 == 0) for (int c = 0; c < 30; c += 2) item.set_pixel(c);
      item.set_pixel(31 - (r % 2));
      item.set_pixel(32);
      for (int k = 2; k < STRIPS; k++) if ((r / 3) % 2 == 0) item.set_pixel(32 * k - 1 + (r % 2));
      queue_row(item);
    end
    fork
      begin
        wait_core(400);
        ready_mode = READY_RANDOM;
        ready_percent = 30;
      end
    join_none
    wait_rows_sent();
    queue_close();
    random_clusters(600, 2, 5, 6, 0);
    queue_close();

    // Chains through new fragments across whole middle strips
    // The middle fragments have no group yet, so when the groups at the two
    // ends differ, only the chain link between the boundaries unites them.
    begin
      int chains[3][2] = '{'{0, 2}, '{1, 3}, '{0, 3}};
      foreach (chains[i]) begin
        int west = 32 * (chains[i][0] + 1);
        int east = 32 * chains[i][1];
        for (int same = 0; same < 2; same++) begin
          item = blank_row(next_number());
          if (same) begin
            item.set_span(west - 1, east);
          end else begin
            item.set_pixel(west - 1, 3);
            item.set_pixel(west, 5);
            item.set_pixel(east - 1, 7);
            item.set_pixel(east, 9);
          end
          queue_row(item);
          item = blank_row(next_number());
          item.set_pixel(west - 1, 11);
          item.set_pixel(east, 13);
          queue_row(item);
          item = blank_row(next_number());
          for (int c = west; c < east; c++) item.set_pixel(c, 1 + c % 15);
          queue_row(item);
          queue_close();
        end
      end
    end

    // A grouped fragment at a strip's west edge merged into a lower entry
    // that has no group, while a new fragment across the boundary touches
    // it diagonally. Only the merged-away entry carries the group, so the
    // pair must find it through the merge. Single pixels in local columns
    // 2, 4, ... hold the entries below, and the fragment in column 0 takes
    // each entry number from 1 up. The run in local columns 1 and 2 merges
    // it into entry 0.
    for (int k = 1; k < STRIPS; k++) begin
      int b = 32 * k;
      for (int below = 1; below < OPEN_DEPTH; below++) begin
        for (int r = 0; r < 4; r++) begin
          item = blank_row(next_number());
          for (int e = (r == 3) ? 1 : 0; e < below; e++) item.set_pixel(b + 2 + 2 * e);
          if (r == 1 || r == 3) item.set_pixel(b - 1);
          if (r == 1 || r == 2) item.set_pixel(b);
          if (r == 3) item.set_span(b + 1, b + 2);
          queue_row(item);
        end
        queue_close();
      end
    end

    // A union that drops the group of a close whose record still waits.
    // Strip 1 closes a joined fragment at each edge with four single pixels
    // between them, and the next row joins both groups through one run, which
    // keeps the western group. The eastern close's record leaves the strip
    // after the others, so its ticket is taken after the union. Seven closes
    // of strip 1 a block move that ticket over every item place in 32 blocks.
    repeat (32) begin
      item = blank_row(next_number());
      item.set_span(31, 32);
      for (int c = 40; c <= 52; c += 4) item.set_pixel(c);
      item.set_span(63, 64);
      queue_row(item);
      item = blank_row(next_number());
      item.set_pixel(31);
      item.set_pixel(64);
      queue_row(item);
      item = blank_row(next_number());
      item.set_span(31, 64);
      queue_row(item);
      queue_close();
    end
    finish_phase("join");
  endtask

  // Groups that stay live while their boundary parts close
  function automatic void live_groups(input int per_boundary[3], input int hold_rows);
    int rows = 2 * 6 + hold_rows;
    for (int r = 0; r < rows; r++) begin
      clu_row item = blank_row(next_number());
      for (int k = 0; k < 3; k++) begin
        int b = 32 * (k + 1);
        for (int g = 0; g < per_boundary[k]; g++) begin
          int start = b - 12 + 2 * g;
          if (r == 2 * g) item.set_span(start, b);
          else if (r > 2 * g) item.set_pixel(start);
        end
      end
      queue_row(item);
    end
    queue_close();
  endfunction

  task automatic test_live();
    live_groups('{6, 6, 4}, 6);
    live_groups('{6, 6, 5}, 6);
    live_groups('{6, 6, 6}, 8);
    live_groups('{6, 6, 6}, 40);
    // The same groups with the readout stopped, so the boundary merge waits
    ready_mode = READY_LOW;
    live_groups('{6, 6, 6}, 4);
    live_groups('{6, 6, 6}, 4);
    random_clusters(300, 2, 6, 8, 10);
    fork
      begin
        wait_core(900);
        ready_mode = READY_BURST;
      end
    join_none
    wait_rows_sent();
    live_groups('{6, 6, 6}, 4);
    finish_phase("live");
    foreach (expected[i]) begin
      if (expected[i].record.split) error("model made a split record");
    end

    // Joined records held at the arbiter. While a readout reset holds the
    // write side empty the arbiter waits, so the joined queue fills and the
    // group accumulators stop. This comes last, because the reset leaves
    // the run without the check of KEPT against the records read.
    // First joined pairs at boundaries 0|1 and 1|2, whose strip 2 member
    // closes a row later, and then a run of strip 1 that joins both groups.
    // Union jobs then wait in both job places while the record of the
    // dropped group's close is already staged, and a third union row waits
    // for a place.
    rd_reset_begin();
    for (int r = 0; r < 64; r++) begin
      clu_row item = blank_row(next_number());
      case (r % 4)
        0: begin
          item.set_span(31, 32);
          item.set_span(63, 64);
        end
        1: begin
          item.set_span(31, 32);
          item.set_pixel(63);
        end
        2: item.set_span(31, 63);
        default: ;
      endcase
      queue_row(item);
    end
    wait_core(300);
    rd_reset_end();
    finish_phase("union jobs held");

    // Then two new joined pairs in every second row, which take every free
    // group long before the strips fill, so rows wait for groups
    rd_reset_begin();
    for (int r = 0; r < 60; r++) begin
      clu_row item = blank_row(next_number());
      if (r % 2 == 0) begin
        item.set_span(31, 32);
        item.set_span(95, 96);
      end
      queue_row(item);
    end
    wait_core(400);
    rd_reset_end();
    finish_phase("groups held");
  endtask

  // Row gaps, frame wraps and full tables
  task automatic test_frames();
    clu_row item;
    int jumps[9] = '{200, 203, 150, 150, 151, 1023, 0, 1, 512};

    // Gaps between adjacent rows keep clusters open
    for (int r = 0; r < 20; r++) begin
      item = blank_row(next_number());
      item.set_span(10 + (r % 3), 12 + (r % 3));
      item.set_pixel(63 + (r % 2));
      queue_row(item);
      queue_idle(r % 4);
    end
    queue_close();

    // Full tables in every strip across the wrap from 1023 to 0
    last_number = 1015;
    for (int r = 0; r < 10; r++) begin
      item = blank_row(next_number());
      for (int c = 0; c < COLS; c += 2) item.set_pixel(c + (r % 2) * ((c / 32) % 2));
      queue_row(item);
    end
    queue_close();

    // Overflow: sixteen new fragments per strip, four rows running
    for (int r = 0; r < 4; r++) begin
      item = blank_row(next_number());
      for (int c = 0; c < COLS; c += 2) item.set_pixel(c + (r % 2) * ((c / 32) % 2));
      queue_row(item);
    end
    queue_close();

    // Entries merged away in a row are offered to its new fragments below a
    // depth of 16. The last new fragment overflows and must not join column 32.
    for (int r = 0; r < 3; r++) begin
      item = blank_row(next_number());
      if (r < 2) begin
        for (int c = 0; c < OPEN_DEPTH; c++) item.set_pixel(2 * c);
      end else begin
        for (int c = 0; c < OPEN_DEPTH; c += 2) item.set_span(2 * c, 2 * c + 2);
        for (int c = 2 * OPEN_DEPTH + 1; c < 32; c += 2) item.set_pixel(c);
        item.set_pixel(32);
      end
      queue_row(item);
    end
    queue_close();

    // Overflow records still queued when a joined fragment of the same strip
    // closes. Fifteen new fragments a row next to the joined one give six
    // overflow records a row. The joined fragment then closes alone, so its
    // ticket is the next one while those records pass.
    for (int spill_rows = 1; spill_rows <= 3; spill_rows += 2) begin
      for (int k = 0; k < STRIPS; k++) begin
        int edge_col = (k == 0) ? 31 : 32 * k;
        item = blank_row(next_number());
        item.set_pixel(edge_col);
        item.set_pixel((k == 0) ? 32 : 32 * k - 1);
        queue_row(item);
        for (int r = 0; r <= spill_rows; r++) begin
          item = blank_row(next_number());
          if (r < spill_rows) item.set_pixel(edge_col);
          for (int c = 0; c < 15; c++) item.set_pixel((k == 0) ? 2 * c : 32 * k + 2 + 2 * c);
          queue_row(item);
        end
        queue_close();
      end
    end

    // All four strips at once, so that the lanes wait for the arbiter and the
    // overflow records stay at the heads of the capture queues
    for (int spill_rows = 1; spill_rows <= 3; spill_rows++) begin
      item = blank_row(next_number());
      for (int k = 1; k < STRIPS; k++) begin
        item.set_pixel(32 * k - 1);
        item.set_pixel(32 * k);
      end
      queue_row(item);
      for (int r = 0; r <= spill_rows; r++) begin
        item = blank_row(next_number());
        for (int k = 0; k < STRIPS; k++) begin
          if (k > 0 && r < spill_rows) item.set_pixel(32 * k);
          for (int c = 0; c < 14; c++) item.set_pixel(32 * k + 3 + 2 * c);
        end
        queue_row(item);
      end
      queue_close();
    end

    // Jumps in row number: forward, backward and the same row again
    foreach (jumps[i]) begin
      int n = jumps[i];
      for (int r = 0; r < 3; r++) begin
        item = blank_row(r == 0 ? n : next_number());
        for (int c = 0; c < COLS; c += 4) item.set_pixel(c + 1 + (r % 2));
        item.set_span(30, 33);
        queue_row(item);
      end
    end
    queue_close();

    // Sixteen fragments, then sixteen closes and sixteen new runs at once
    for (int r = 0; r < 6; r++) begin
      item = blank_row(next_number());
      for (int c = 0; c < COLS; c += 2) if ((r % 3) != 1 || (c % 4) == 0) item.set_pixel(c + ((r % 3) == 2));
      queue_row(item);
    end
    queue_close();

    // More new runs than free entries would allow without the close rule
    for (int r = 0; r < 40; r++) begin
      item = blank_row(next_number());
      for (int c = 0; c < COLS; c++)
        if ((r % 2 == 0) ? (c % 2 == 0) : ($urandom_range(99) < 50)) item.set_pixel(c);
      queue_row(item);
      if (r % 5 == 4) queue_idle(2);
    end
    random_fill(300, 0, 127, 55);
    queue_close();

    // Frames that wrap in the middle of random traffic
    last_number = 900;
    random_clusters(400, 2, 6, 5, 5);
    queue_close();

    // Overflow in the sixteenth group alone, strip 3 first
    // Five U shapes own two window groups each, so ten entries continue
    // fifteen groups and the run in local column 30 is the row's only record.
    for (int first = STRIPS - 1; first >= 0; first -= STRIPS - 1) begin
      for (int r = 0; r < 3; r++) begin
        item = blank_row(next_number());
        for (int k = first; k < STRIPS; k++) begin
          for (int c = 0; c < 32; c++) begin
            bit hit;
            case (r)
              0: hit = c < 18 && c % 4 == 1;
              1: hit = c < 30 && c % 2 == 0;
              default: hit = c % 2 == 0;
            endcase
            if (hit) item.set_pixel(32 * k + c, 1 + c % 15);
          end
        end
        queue_row(item);
      end
      queue_close();
    end
    finish_phase("frames");
    $display("overflow records: %0d", model.overflows);
  endtask

  // Clusters sent one by one with the readout stopped fill the buffer to a
  // known level. Below the threshold row_stall must stay low, at it high.
  task automatic hold_level(input int records, input bit stalled);
    logic [31:0] level;
    logic [31:0] status;
    wait_core(60);
    fork
      begin
        repeat (40) begin
          @(posedge clk_core);
          if (row_stall !== stalled)
            error($sformatf("row_stall %b with %0d records buffered and a threshold of %0d", row_stall, records, threshold_value));
        end
      end
      begin
        read_register(REG_BUF_LEVEL, level);
        read_register(REG_STATUS, status);
      end
    join
    // The read side may hold two records past the memory, which the write side no longer counts
    if (level > records || level + 2 < records) error($sformatf("BUF_LEVEL %0d with %0d records buffered", level, records));
    if ((level >= threshold_value) !== stalled)
      error($sformatf("row_stall %b with BUF_LEVEL %0d and a threshold of %0d", stalled, level, threshold_value));
    if (status[3] !== stalled) error($sformatf("STATUS.stall %b with %0d records buffered", status[3], records));
  endtask

  task automatic buffer_threshold_exact(input int threshold);
    clu_row item;
    write_register(REG_BUF_THRESHOLD, threshold);
    ready_mode = READY_LOW;
    wait_core(4);
    for (int i = 0; i < threshold + 2; i++) begin
      item = blank_row(next_number());
      item.set_pixel(8 * (i % 16) + 3);
      queue_row(item);
      queue_close();
      if (i == threshold - 2) begin
        wait_rows_sent();
        hold_level(threshold - 1, 1'b0);
      end
    end
    wait_rows_sent();
    hold_level(threshold + 2, 1'b1);

    // The first-word-fall-through register gives one record per readout cycle
    drain_count = 0;
    drain_watch = 1;
    ready_mode = READY_HIGH;
    drain();
    drain_watch = 0;
    if (drain_count != threshold + 2 || drain_last - drain_first != threshold + 1)
      error($sformatf("%0d buffered records read in %0d readout cycles", drain_count, drain_last - drain_first + 1));
    write_register(REG_BUF_THRESHOLD, 448);
  endtask

  // Every stall source with the readout toggling
  task automatic test_stall();
    clu_row item;

    // One strip producing one record per row must run at full rate, and
    // row_stall must stay low throughout, since no queue can fill
    rate_window = 1;
    stall_forbidden = 1;
    wanted_cycles = 0;
    sent_rows = 0;
    blocked_cycles = 0;
    for (int r = 0; r < 1200; r++) begin
      item = blank_row(next_number());
      item.set_pixel(64 + ((r % 2) ? 20 : 4));
      queue_row(item);
    end
    wait_rows_sent();
    rate_window = 0;
    if (blocked_cycles != 0)
      error($sformatf("one record per row in one strip: row_stall held the periphery for %0d of %0d cycles",
                      blocked_cycles, wanted_cycles));
    queue_close();
    drain();
    stall_forbidden = 0;

    // Buffer level against the threshold with the readout stopped
    buffer_threshold_exact(12);

    // Buffer threshold with the readout stopped and toggling
    write_register(REG_BUF_THRESHOLD, 24);
    ready_mode = READY_LOW;
    random_clusters(400, 2, 3, 4, 0);
    fork
      begin
        wait_core(300);
        ready_mode = READY_RANDOM;
        ready_percent = 20;
      end
    join_none
    wait_rows_sent();
    drain();

    // Full buffer: threshold beyond the depth, so the arbiter and the skid stop rows
    write_register(REG_BUF_THRESHOLD, 1023);
    ready_mode = READY_LOW;
    random_clusters(900, 2, 2, 3, 0);
    fork
      begin
        logic [31:0] data;
        wait_core(1200);
        read_register(REG_BUF_LEVEL, data);
        if (data !== BUF_DEPTH) error($sformatf("BUF_LEVEL %0d with the buffer full", data));
        read_register(REG_STATUS, data);
        if (data[3] !== 1'b1) error("STATUS.stall low with the buffer full and rows waiting");
        wait_core(200);
        ready_mode = READY_BURST;
      end
    join_none
    wait_rows_sent();
    drain();

    // Close queues: sixteen closes in every strip on alternate rows
    write_register(REG_BUF_THRESHOLD, 448);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int r = 0; r < 100; r++) begin
      item = blank_row(next_number());
      if (r % 2 == 0) for (int c = 0; c < COLS; c += 2) item.set_pixel(c + (c / 32) % 2);
      queue_row(item);
    end
    wait_rows_sent();
    drain();

    // Many unions per row at the boundaries, for the link queues
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int r = 0; r < 200; r++) begin
      item = blank_row(next_number());
      for (int k = 1; k < STRIPS; k++) begin
        item.set_pixel(32 * k - 1 - (r % 2));
        item.set_pixel(32 * k + (r % 2));
        if (r % 4 == 3) item.set_span(32 * k - 6, 32 * k + 5);
        else if (r % 4 == 1) begin
          item.set_pixel(32 * k - 5);
          item.set_pixel(32 * k + 4);
        end
      end
      queue_row(item);
    end
    queue_close();

    // Isolated pixels alternating between two columns of one strip
    ready_mode = READY_HIGH;
    wait_rows_sent();
    drain();
    rate_window = 1;
    stall_forbidden = 1;
    wanted_cycles = 0;
    sent_rows = 0;
    blocked_cycles = 0;
    for (int r = 0; r < 200; r++) begin
      item = blank_row(next_number());
      item.set_pixel((r % 2) ? 20 : 4);
      queue_row(item);
    end
    wait_rows_sent();
    rate_window = 0;
    stall_forbidden = 0;
    if (blocked_cycles != 0)
      error($sformatf("alternating pixels: row rate %0d of %0d", sent_rows, wanted_cycles));
    finish_phase("stall");
  endtask

  // Shape and ratio check with table access while records flow
  task automatic test_shape();
    int word_address;
    for (int t = 0; t < 2; t++)
      for (int a = 0; a < 64; a++)
        write_shape(t, a, {($urandom_range(99) < 75), 7'($urandom())});
    for (int t = 0; t < 2; t++)
      for (int a = 0; a < 8; a++) expect_shape(t, $urandom_range(63));
    set_control(1);
    set_ratio(40, 700);

    last_number = 1023;
    random_clusters(60, 1, 8, 5, 0);
    wait_rows_sent();
    drain();

    // Rewrites of words in use while clusters flow, and reads between them
    last_number = 1023;
    random_clusters(60, 2, 4, 5, 0);
    last_number = 1023;
    random_clusters(60, 2, 4, 5, 0);
    last_number = 1023;
    random_clusters(60, 2, 4, 5, 0);
    for (int i = 0; i < 24; i++) begin
      int t = $urandom_range(1);
      word_address = $urandom_range(3);
      write_shape(t, word_address, {($urandom_range(1) == 1), 7'($urandom())});
      expect_shape(t, word_address);
      expect_shape(1 - t, $urandom_range(5));
    end
    drain();

    // A table write without wstrb[0] leaves the word alone
    begin
      logic [1:0] response;
      axi_write(SHAPE1_BASE + 16'(4 * 5), 32'hffff_ff00 | 32'(~current_config().shape[1][5]), 4'he, response);
      if (response !== OKAY) error($sformatf("shape write without strobe answered %b", response));
      expect_shape(1, 5);
    end

    // Ratio limits at both ends, then the shape check off again
    set_ratio(1023, 1023);
    last_number = 1023;
    random_clusters(50, 1, 3, 3, 0);
    wait_rows_sent();
    drain();
    set_ratio(0, 0);
    last_number = 1023;
    random_clusters(50, 1, 3, 3, 0);
    wait_rows_sent();
    drain();
    set_ratio(200, 300);
    set_control(0);
    last_number = 1023;
    random_clusters(200, 2, 5, 5, 0);
    wait_rows_sent();
    drain();
    large_sums();
    set_ratio(0, 1023);
    last_number = 1023;
    random_clusters(60, 1, 5, 5, 0);
    finish_phase("shape");
  endtask

  // Sums above 2047 drive the upper product bits. With ratios of 4 to 7 the
  // products lie a little above 256 * 30, the largest charge term, so an
  // error in an upper bit changes the decision.
  task automatic large_sums();
    int limits[6][2] = '{'{4, 1023}, '{5, 1023}, '{6, 1023}, '{0, 4}, '{0, 5}, '{1, 7}};
    foreach (limits[i]) begin
      set_ratio(limits[i][0], limits[i][1]);
      for (int s = 0; s < STRIPS; s++) begin
        int height = 5 + (i + s) % 4;
        for (int r = 0; r < height; r++) begin
          clu_row item = blank_row(next_number());
          for (int c = 32 * s; c < 32 * s + 30; c++) item.set_pixel(c, (r + c) % 5 == 0 ? 14 : 15);
          queue_row(item);
        end
        queue_close();
      end
      // Joined blocks over two strips, of which the taller ones saturate
      for (int k = 1; k < STRIPS; k++) begin
        for (int r = 0; r < 4 + i % 3; r++) begin
          clu_row item = blank_row(next_number());
          for (int c = 32 * k - 30; c < 32 * k + 30 - 4 * (r % 2); c++) item.set_pixel(c, 15);
          queue_row(item);
        end
        queue_close();
      end
      wait_rows_sent();
      drain();
    end
  endtask

  // Register behaviour
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] counters[7] = '{REG_ROWS, REG_CLOSED, REG_KEPT, REG_REJECTED, REG_OVERFLOWS, REG_DROPPED, REG_SPLITS};
    logic [15:0] read_only[4] = '{REG_BUF_LEVEL, REG_ROWS, REG_KEPT, REG_SPLITS};
    logic [15:0] unmapped[8] = '{16'h0018, 16'h001c, 16'h003c, 16'h0040, 16'h0ffc, 16'h3000, 16'h4000, 16'hfffc};
    longint rows_before;

    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_RATIO_LO, 0, "RATIO_LO");
    expect_register(REG_RATIO_HI, 1023, "RATIO_HI");
    expect_register(REG_BUF_THRESHOLD, 448, "BUF_THRESHOLD");
    expect_register(REG_BUF_LEVEL, 0, "BUF_LEVEL");
    foreach (counters[i]) expect_register(counters[i], 0, "counter");

    // Unused bits read 0, byte strobes apply
    begin
      clu_config next = begin_config_change();
      axi_write(REG_CONTROL, 32'hffff_fffe, 4'hf, response);
      axi_write(REG_RATIO_LO, 32'hffff_ffff, 4'hf, response);
      next.ratio_lo = 1023;
      axi_write(REG_RATIO_HI, 32'h0000_0155, 4'h1, response);
      next.ratio_hi = 10'h355;
      settle_config_change();
    end
    expect_register(REG_CONTROL, 0, "CONTROL after writing bits 31:1");
    expect_register(REG_RATIO_LO, 1023, "RATIO_LO after writing all ones");
    expect_register(REG_RATIO_HI, 32'h355, "RATIO_HI after a byte 0 write");
    axi_write(REG_BUF_THRESHOLD, 32'h0000_0200, 4'h2, response);
    expect_register(REG_BUF_THRESHOLD, 32'h2c0, "BUF_THRESHOLD after a byte 1 write");
    threshold_value = 'h2c0;

    // Each byte lane alone. The data is the inverse of the whole register,
    // so a byte that follows the wrong strobe reads back changed or unchanged.
    begin
      logic [15:0] lane_registers[4] = '{REG_CONTROL, REG_RATIO_LO, REG_RATIO_HI, REG_BUF_THRESHOLD};
      logic [31:0] lane_bits[4] = '{32'h0000_0001, 32'h0000_03ff, 32'h0000_03ff, 32'h0000_03ff};
      logic [31:0] lane_values[4] = '{32'h0, 32'h3ff, 32'h355, 32'h2c0};
      string lane_names[4] = '{"CONTROL", "RATIO_LO", "RATIO_HI", "BUF_THRESHOLD"};

      foreach (lane_registers[r]) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] value = lane_values[r] ^ (lane_bits[r] & (32'hff << (8 * lane)));
          clu_config next = begin_config_change();
          axi_write(lane_registers[r], ~lane_values[r], 4'b0001 << lane, response);
          if (response !== OKAY) error($sformatf("%s byte %0d write answered %b", lane_names[r], lane, response));
          case (r)
            0: next.shape_enable = value[0];
            1: next.ratio_lo = int'(value[9:0]);
            2: next.ratio_hi = int'(value[9:0]);
            default: threshold_value = int'(value[9:0]);
          endcase
          settle_config_change();
          expect_register(lane_registers[r], value, $sformatf("%s after a write of byte %0d alone", lane_names[r], lane));
          lane_values[r] = value;
        end
      end
    end
    set_control(0);
    write_register(REG_BUF_THRESHOLD, 448);
    set_ratio(0, 1023);

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'h1234_5678, 4'hf, response);
      if (response !== OKAY) error($sformatf("write to a read-only register answered %b", response));
    end
    expect_register(REG_ROWS, 0, "ROWS after a write");
    expect_register(REG_KEPT, 0, "KEPT after a write");
    axi_write(REG_STATUS, 32'hffff_ffff, 4'hf, response);
    expect_register(REG_STATUS, 0, "STATUS after writing ones");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      logic [15:0] address = unmapped[i];
      axi_read(address, data, response);
      if (response !== DECERR) error($sformatf("read of %04h answered %b, expected DECERR", address, response));
      axi_write(address, 32'h0, 4'hf, response);
      if (response !== DECERR) error($sformatf("write to %04h answered %b, expected DECERR", address, response));
    end

    // Write and read of one address pending together: the read sees the write
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      logic [15:0] address;
      bit write_done;
      bit read_done;
      bit write_taken;
      logic [1:0] read_response;
      value = 32'($urandom_range(1023));
      address = (i % 2) ? REG_BUF_THRESHOLD : SHAPE0_BASE + 16'(4 * (100 + i));
      write_done = 0;
      read_done = 0;
      write_taken = 0;
      if (address != REG_BUF_THRESHOLD) begin
        clu_config next = begin_config_change();
        value = value & 32'hff;
        next.shape[0][100 + i] = value[7:0];
        next.written[0][100 + i] = 1;
      end
      ctrl_step();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hf;
      s_axi_bready = 1'b1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      s_axi_rready = 1'b1;
      for (int t = 0; t < 200 && !(write_done && read_done); t++) begin
        bit drop_write;
        bit drop_read;
        ctrl_sample();
        drop_write = 0;
        drop_read = 0;
        if (s_axi_arready === 1'b1 && s_axi_arvalid) begin
          drop_read = 1;
          if (!write_taken) error("read accepted before the pending write");
        end
        if (s_axi_awready === 1'b1 && s_axi_awvalid) begin
          drop_write = 1;
          write_taken = 1;
        end
        if (s_axi_bvalid === 1'b1) begin
          write_done = 1;
          if (s_axi_bresp !== OKAY) error($sformatf("write of %04h answered %b", address, s_axi_bresp));
        end
        if (s_axi_rvalid === 1'b1) begin
          read_done = 1;
          read_response = s_axi_rresp;
          data = s_axi_rdata;
          if (!write_done) error("read answered before the write");
          if (data !== value) error($sformatf("read of %04h pending with a write returns %08h, expected %08h", address, data, value));
        end
        ctrl_step();
        if (drop_write) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (drop_read) s_axi_arvalid = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (!(write_done && read_done)) error($sformatf("write and read of %04h did not both complete", address));
      settle_config_change();
    end
    write_register(REG_BUF_THRESHOLD, 448);

    // Traffic with overflow records, STATUS.overflow and its w1c
    random_clusters(200, 1, 4, 4, 0);
    for (int r = 0; r < 3; r++) begin
      clu_row item = blank_row(next_number());
      for (int c = 0; c < 32; c += 2) item.set_pixel(c);
      queue_row(item);
    end
    finish_phase("axi traffic");
    read_register(REG_STATUS, data);
    if (data[2] !== (model.overflows != 0)) error($sformatf("STATUS.overflow %b with %0d overflow records", data[2], model.overflows));
    axi_write(REG_STATUS, 32'h0000_0002, 4'hf, response);
    read_register(REG_STATUS, data);
    if (data[2] !== (model.overflows != 0)) error("writing 1 to STATUS.dropped cleared STATUS.overflow");
    axi_write(REG_STATUS, 32'h0000_0004, 4'h1, response);
    overflow_mark = model.overflows;
    read_register(REG_STATUS, data);
    if (data[2] !== 1'b0) error("STATUS.overflow not cleared by writing 1");

    // A dropped row, then the w1c bits
    write_register(REG_BUF_THRESHOLD, 1);
    ready_mode = READY_LOW;
    // Every row starts a new frame, so a dropped row only removes its own records
    rows_before = model.rows;
    periphery_obeys = 0;
    for (int r = 0; r < 200; r++) begin
      clu_row item = blank_row(2 * r);
      for (int c = 0; c < COLS; c += 8) item.set_pixel(c + $urandom_range(6));
      queue_row(item);
    end
    wait_rows_sent();
    periphery_obeys = 1;
    read_register(REG_DROPPED, data);
    if (data == 0) error("no row dropped when sending against row_stall");
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b1) error("STATUS.dropped not set after a drop");
    if (data[3] !== 1'b1) error("STATUS.stall not set with the buffer at its threshold");
    axi_write(REG_STATUS, 32'h0000_0004, 4'hf, response);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b1) error("writing 1 to STATUS.overflow cleared STATUS.dropped");
    if (data[2] !== 1'b0) error("STATUS.overflow not cleared by writing 1");
    axi_write(REG_STATUS, 32'h0000_0002, 4'h1, response);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b0) error("STATUS.dropped not cleared by writing 1");
    read_register(REG_DROPPED, data);
    if (data == 0) error("DROPPED cleared by the STATUS write");
    write_register(REG_BUF_THRESHOLD, 448);

    // Every row sent was either applied or dropped
    drain();
    begin
      logic [31:0] rows;
      logic [31:0] dropped;
      logic [31:0] closed;
      logic [31:0] kept;
      logic [31:0] rejected;
      read_register(REG_ROWS, rows);
      read_register(REG_DROPPED, dropped);
      read_register(REG_CLOSED, closed);
      read_register(REG_KEPT, kept);
      read_register(REG_REJECTED, rejected);
      if (rows - 32'(rows_before) + dropped != 200)
        error($sformatf("ROWS grew by %0d and DROPPED is %0d for 200 rows sent", rows - 32'(rows_before), dropped));
      if (kept != 32'(epoch_records_read)) error($sformatf("KEPT %0d but %0d records read", kept, epoch_records_read));
      if (kept + rejected != closed) error($sformatf("KEPT %0d + REJECTED %0d differ from CLOSED %0d", kept, rejected, closed));
    end

    // The core reset clears counters and the model, but no configuration
    write_register(REG_BUF_THRESHOLD, 300);
    set_ratio(5, 1000);
    core_reset_begin();
    wait_core(20);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) error("STATUS.core_reset not set in core reset");
    if (data[3] !== 1'b1) error("STATUS.stall low in core reset");
    core_reset_end();
    wait_core(10);
    expect_register(REG_DROPPED, 0, "DROPPED after core reset");
    expect_register(REG_BUF_THRESHOLD, 300, "BUF_THRESHOLD after core reset");
    expect_register(REG_RATIO_LO, 5, "RATIO_LO after core reset");
    expect_register(REG_RATIO_HI, 1000, "RATIO_HI after core reset");
    random_clusters(200, 1, 4, 4, 0);
    finish_phase("axi");
  endtask

  // A table access overlapping the core reset must complete with SLVERR or OKAY
  task automatic table_access_into_core_reset(input int delay_ctrl_cycles, input bit write, input int delay_core_cycles = 0);
    logic [1:0] response;
    logic [31:0] data;
    bit finished = 0;
    fork
      begin
        if (write) begin
          clu_config next = begin_config_change();
          next.written[0][7] = 0;
          axi_write(SHAPE0_BASE + 16'(4 * 7), 32'h0000_0081, 4'h1, response);
        end else begin
          axi_read(SHAPE1_BASE + 16'(4 * 9), data, response);
        end
        finished = 1;
      end
      begin
        wait_ctrl(delay_ctrl_cycles);
        wait_core(delay_core_cycles);
        core_reset_begin();
      end
    join
    if (response !== SLVERR && response !== OKAY)
      error($sformatf("table %s at the core reset answered %b", write ? "write" : "read", response));
    if (write) settle_config_change();
    wait_core(16);
    // Well inside the reset every table access is refused
    if (write) begin
      axi_write(SHAPE0_BASE + 16'(4 * 8), 32'h0000_0081, 4'h1, response);
      if (response !== SLVERR) error($sformatf("table write in core reset answered %b", response));
      current_config().written[0][8] = 0;
    end else begin
      axi_read(SHAPE1_BASE + 16'(4 * 9), data, response);
      if (response !== SLVERR) error($sformatf("table read in core reset answered %b", response));
    end
    axi_read(REG_RATIO_HI, data, response);
    if (response !== OKAY) error($sformatf("register read in core reset answered %b", response));
    core_reset_end();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [1:0] response;

    // Core reset alone in traffic, at its minimum length
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    random_clusters(300, 2, 5, 5, 0);
    wait_core(150);
    core_reset_begin();
    #(16.0 * core_period);
    core_reset_end();
    last_number = 300;
    finish_phase("core reset");

    // Readout reset alone, records behind it must still arrive
    random_clusters(400, 2, 5, 5, 0);
    wait_core(200);
    rd_reset_begin();
    fork
      rd_reset_mark();
    join_none
    #(16.0 * core_period);
    rd_reset_end();
    // Read in the first cycle after the release
    ready_mode = READY_HIGH;
    finish_phase("readout reset", 1);

    // Control reset alone: registers to reset values while clusters flow
    set_ratio(20, 900);
    write_register(REG_BUF_THRESHOLD, 100);
    random_clusters(400, 2, 5, 5, 0);
    wait_core(200);
    ctrl_reset_begin();
    #(8.0 * 2.0 * core_period);
    @(posedge ctrl_clk_o);
    #(DRIVE);
    ctrl_reset_end();
    read_after_ctrl_release(REG_RATIO_LO, 0, "RATIO_LO after control reset");
    expect_register(REG_BUF_THRESHOLD, 448, "BUF_THRESHOLD after control reset");
    expect_register(REG_RATIO_HI, 1023, "RATIO_HI after control reset");
    finish_phase("control reset", 0);

    // Ready low throughout a control reset with requests waiting. CONTROL is
    // set first, while no cluster is in flight, to see it cleared.
    set_control(1);
    fork
      begin
        wait_ctrl(4);
        ctrl_reset_begin();
        wait_ctrl(3);
        ctrl_step();
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        s_axi_awaddr = REG_CONTROL;
        s_axi_araddr = REG_CONTROL;
        s_axi_wdata = 0;
        s_axi_wstrb = 4'hf;
        repeat (8) begin
          ctrl_sample();
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
            error("a ready is not low in control reset");
          ctrl_step();
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        ctrl_reset_end();
      end
    join
    wait_ctrl(6);
    expect_register(REG_CONTROL, 0, "CONTROL after control reset");

    // Control resets asserted and released 1 ns after a core edge, on both
    // parities of the divided clock. Two are released with ctrl_clk_o high
    // and two with it low.
    for (int i = 0; i < 4; i++) begin
      wait_core(5 + i);
      #(DRIVE);
      ctrl_reset_begin();
      wait_core(17);
      do begin
        @(posedge clk_core);
        #(DRIVE);
      end while (ctrl_clk_o !== 1'(i % 2));
      ctrl_reset_end();
      ctrl_phase_from = cycle;
      read_after_ctrl_release(REG_RATIO_HI, 1023, "RATIO_HI after control reset");
    end
    if (ctrl_phase_checked != 4) error($sformatf("ctrl_clk_o phase seen after %0d of 4 control resets", ctrl_phase_checked));
    expect_register(REG_RATIO_HI, 1023, "RATIO_HI after control reset");

    // Table accesses overlapping the core reset at several offsets
    for (int d = 0; d < 6; d++) begin
      table_access_into_core_reset(d, d % 2);
      last_number = 500;
      random_clusters(30, 1, 3, 3, 0);
      finish_phase($sformatf("table access at core reset, offset %0d", d));
    end

    // Table writes at every core cycle of the same window
    for (int d = 0; d < 10; d++) table_access_into_core_reset(d / 2, 1, d % 2);
    last_number = 500;
    random_clusters(30, 1, 3, 3, 0);
    finish_phase("table writes at core reset");

    // Test mode while every reset is held: ctrl_clk_o is clk_core itself,
    // and every output keeps its reset value
    rd_reset_begin();
    core_reset_begin();
    ctrl_reset_begin();
    wait_core(20);
    clock_checks = 0;
    test_mode = 1'b1;
    wait_core(2);
    repeat (12) begin
      @(posedge clk_core);
      #(DRIVE);
      if (ctrl_clk_o !== 1'b1) error("ctrl_clk_o does not follow clk_core in test mode");
      if (row_stall !== 1'b1) error("row_stall low in core reset in test mode");
      if (rd_valid !== 1'b0) error("rd_valid high in readout reset in test mode");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        error("AXI ready or valid high in control reset in test mode");
      @(negedge clk_core);
      #(DRIVE);
      if (ctrl_clk_o !== 1'b0) error("ctrl_clk_o does not follow clk_core in test mode");
    end
    test_mode = 1'b0;
    wait_core(20);
    ctrl_fall_time = -1.0;
    ctrl_rise_time = -1.0;
    clock_checks = 1;
    core_reset_end();
    ctrl_reset_end();
    rd_reset_end();
    wait_ctrl(4);
    expect_register(REG_CONTROL, 0, "CONTROL after test mode");
    last_number = 700;
    random_clusters(40, 1, 3, 3, 0);
    finish_phase("after test mode");

    // A table access and a row in the first cycles after the core reset ends
    core_reset_begin();
    #(16.0 * core_period);
    random_clusters(20, 1, 3, 3, 0);
    fork
      core_reset_end();
      begin
        axi_read(SHAPE0_BASE, data, response);
        if (response !== OKAY && response !== SLVERR) error($sformatf("table read at core release answered %b", response));
      end
    join
    wait_core(8);
    begin
      clu_config next = begin_config_change();
      next.shape[0][0] = 8'h85;
      next.written[0][0] = 1;
      axi_write(SHAPE0_BASE, 32'h85, 4'h1, response);
      if (response !== OKAY) error($sformatf("table write after core release answered %b", response));
      settle_config_change();
    end
    expect_shape(0, 0);
    finish_phase("access after core reset");
  endtask

  // Resets arriving in each cycle of a buffer transfer
  task automatic test_reset_transfer();
    for (int which = 0; which < 3; which++) begin
      for (int d = 6; d < 26; d++) begin
        clu_row item = blank_row(next_number());
        item.set_span(40, 42);
        item.set_pixel(95);
        queue_row(item);
        queue_close();
        wait_rows_sent();
        // Assert a fraction of a cycle off the core edge, stepping through the transfer
        wait_core(d - 3);
        #(core_period * real'(d % 4) / 4.0 + 0.3);
        case (which)
          0: begin
            core_reset_begin();
            #(16.0 * core_period);
            core_reset_end();
          end
          1: begin
            rd_reset_begin();
            fork
              rd_reset_mark();
            join_none
            #(16.0 * core_period);
            rd_reset_end();
          end
          default: begin
            rd_reset_begin();
            core_reset_begin();
            ctrl_reset_begin();
            #(16.0 * core_period);
            core_reset_end();
            ctrl_reset_end();
            rd_reset_end();
          end
        endcase
        wait_core(6);
        random_clusters(12, 2, 3, 3, 0);
        wait_rows_sent();
        drain(80);
        check_records();
        if (which != 1) begin
          check_counters(1);
        end
      end
    end
    random_clusters(300, 2, 5, 5, 10);
    finish_phase("reset in transfer", 1);
  endtask

  // From a random start, all resets together, repeatedly in traffic
  task automatic test_reset_random();
    for (int i = 0; i < 6; i++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      random_clusters(200, 2, 5, 6, 5);
      wait_core($urandom_range(250, 20));
      rd_reset_begin();
      core_reset_begin();
      ctrl_reset_begin();
      #(16.0 * core_period + $urandom_range(400) * 0.1);
      case (i % 3)
        0: begin
          core_reset_end();
          ctrl_reset_end();
          rd_reset_end();
        end
        1: begin
          rd_reset_end();
          #($urandom_range(300) * 0.1);
          ctrl_reset_end();
          #($urandom_range(300) * 0.1);
          core_reset_end();
        end
        default: begin
          ctrl_reset_end();
          #($urandom_range(100) * 0.1);
          core_reset_end();
          #($urandom_range(600) * 0.1);
          rd_reset_end();
        end
      endcase
      last_number = 1023 - i;
      random_clusters(100, 2, 5, 6, 5);
      finish_phase($sformatf("all resets %0d", i), 1);
    end
  endtask

  // Long random traffic with every readout pattern and configuration changes
  task automatic test_soak();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    random_clusters(600, 2, 8, 10, 15);
    wait_core(300);
    ready_mode = READY_BURST;
    set_ratio(30, 800);
    random_clusters(600, 3, 3, 6, 0);
    wait_core(600);
    set_ratio(0, 1023);
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    random_fill(150, 0, 127, 25);
    random_clusters(600, 2, 12, 20, 5);
    finish_phase("soak", 0);
  endtask

  // Full-rate workloads
  clu_row rate_rows[$];
  real rate_row_lowest = 100.0;
  real rate_record_lowest = 100.0;
  int rate_record_workloads = 0;

  // Each workload starts a new frame at row 0 and stays below row 1023
  function automatic clu_row rate_row(input bit new_frame);
    clu_row item;
    int number = 0;
    if (rate_rows.size() > 0) number = rate_rows[$].number + (new_frame ? 2 : 1);
    item = blank_row(number);
    rate_rows.push_back(item);
    return item;
  endfunction

  // Joined pairs at boundaries 0|1 and 1|2 (or one strip further east), then
  // one run over the middle strip that merges two grouped entries
  function automatic void one_union(input clu_row item, input int phase, input int offset);
    if (phase == 0) begin
      item.set_span(offset + 31, offset + 32);
      item.set_span(offset + 63, offset + 64);
    end else if (phase == 1) begin
      item.set_span(offset + 32, offset + 63);
    end
  endfunction

  // One-pixel clusters in a strip as close together as the depth needs.
  // The one at index skip is left out.
  function automatic void strip_columns(input clu_row item, input int strip, input int clusters, input int skip);
    int spacing = STRIP_COLS / OPEN_DEPTH;
    for (int i = 0; i < clusters; i++)
      if (i != skip) item.set_pixel(STRIP_COLS * strip + spacing * i);
  endfunction

  // Single pixels in columns 2, 6, ... of a strip, of which the first goes on
  // for a row while the others close. Its entry is then closed and taken
  // again twice while the earlier records still wait.
  function automatic void strip_requeue(input clu_row item, input int phase, input int closes, input int offset);
    case (phase)
      0: for (int k = 0; k <= closes; k++) item.set_pixel(offset + 2 + 4 * k);
      1: item.set_pixel(offset + 2);
      3: item.set_pixel(offset + 27);
      5: item.set_pixel(offset + 30);
      default: ;
    endcase
  endfunction

  // Ten two-row clusters three columns apart. The west five close together
  // and the east five end one a row after them.
  function automatic void staggered_closes(input clu_row item, input int phase, input int offset);
    int first = (phase <= 1) ? 0 : phase + 3;
    if (phase <= 6)
      for (int k = first; k < 10; k++) item.set_pixel(offset + 1 + 3 * k);
  endfunction

  // Joined pairs on all three boundaries
  function automatic void boundary_pairs(input clu_row item);
    for (int k = 1; k < STRIPS; k++) item.set_span(32 * k - 1, 32 * k);
  endfunction

  // Three new groups, then a union in strip 1 and one in strip 2 in the
  // two rows after them
  function automatic void union_after_union(input clu_row item, input int phase);
    case (phase)
      0: boundary_pairs(item);
      1: begin
        item.set_span(32, 64);
        item.set_span(95, 96);
      end
      2: item.set_span(64, 96);
      default: ;
    endcase
  endfunction

  // Two fragments of strip 1 joined to strip 0's column 30 and one joined to
  // strip 2, all merged by one run of strip 1
  function automatic void grouped_merges(input clu_row item, input int phase);
    if (phase <= 4) item.set_pixel(30);
    case (phase)
      0: item.set_span(31, 32);
      1, 2: item.set_pixel(32 + phase);
      3: begin
        item.set_pixel(35);
        item.set_span(63, 64);
      end
      4: begin
        item.set_span(31, 32);
        item.set_pixel(36);
        item.set_span(63, 64);
      end
      5: item.set_span(32, 63);
      default: ;
    endcase
  endfunction

  // Five single pixels of a strip that close together, then six joined pairs
  // on the strip's west boundary, each closed by the row after it
  function automatic void pair_closes(input clu_row item, input int phase, input int strip);
    if (phase == 0)
      for (int k = 0; k < 5; k++) item.set_pixel(32 * strip + 8 + 4 * k);
    else if (phase % 2 == 1 && phase <= 11)
      item.set_span(32 * strip - 1, 32 * strip);
  endfunction

  // Ten clusters of strip 2 (twelve at a depth of 16), closed together by a
  // new frame every 40 rows. From the third row of a frame one cluster is
  // left out in every second row and comes back in the next.
  function automatic void frame_replace(input clu_row item, input int phase);
    int clusters = (OPEN_DEPTH >= 16) ? 12 : 10;
    int skip = (phase > 0 && phase % 2 == 0) ? (phase / 2) % clusters : -1;
    strip_columns(item, 2, clusters, skip);
  endfunction

  function automatic void build_rate_workload(input string name, input int rows);
    int frame_rows = (name == "table_frames_less" || name == "table_frames_full") ? 30 :
                     (name == "items_frames_replace") ? 40 : 0;
    rate_rows.delete();
    for (int r = 0; r < rows; r++) begin
      clu_row item = rate_row(frame_rows > 0 && r > 0 && r % frame_rows == 0);
      case (name)
        // Boundary merge: grouped entries that close again while a record is in flight
        "boundary_pair": if (r % 2 == 0) item.set_span(31, 32);
        "boundary_pair_third": if (r % 3 == 0) item.set_span(31, 32);
        "boundary_run": if (r % 2 == 0) item.set_span(62, 64);
        "boundary_rotate": item.set_span(32 * (1 + r % 3) - 1, 32 * (1 + r % 3));
        "boundaries_fourth", "boundaries_third":
          if (r % (name == "boundaries_fourth" ? 4 : 3) == 0)
            for (int k = 1; k < STRIPS; k++) item.set_span(32 * k - 1, 32 * k);
        "line_fourth": if (r % 4 == 0) item.set_span(0, COLS - 1);

        // Boundary merge: one union in a row
        "union_sixth": one_union(item, r % 6, 0);
        "union_sixth_east": one_union(item, r % 6, 32);
        "union_fourth": one_union(item, r % 4, 0);
        "union_third": one_union(item, r % 3, 0);

        // Boundary merge: unions in consecutive rows
        "union_after_union_fourth": union_after_union(item, r % 4);
        // The same every eighth row
        "union_after_union_eighth": union_after_union(item, r % 8);

        // Boundary merge: two grouped merges in one strip
        "grouped_merges": grouped_merges(item, r % 10);

        // Boundary merge: three new groups twice, two rows apart
        "boundaries_twice_eighth": if (r % 8 == 0 || r % 8 == 2) boundary_pairs(item);
        // The same every twelfth row
        "boundaries_twice_twelfth": if (r % 12 == 0 || r % 12 == 2) boundary_pairs(item);

        // Boundary merge: a grouped entry closed a third time while its records wait
        "pair_closes_strip1": pair_closes(item, r % 20, 1);
        // The same on boundary 1|2, and on boundary 2|3 every 24th row
        "pair_closes_strip2": pair_closes(item, r % 20, 2);
        "pair_closes_strip3": pair_closes(item, r % 24, 3);

        // Boundary merge: closes in more rows than ticket items
        "items_strip1_fortieth": staggered_closes(item, r % 40, 32);
        // The same in strip 0 every 20th row
        "items_strip0_twentieth": staggered_closes(item, r % 20, 0);
        // Ten clusters of strip 2 (twelve at depth 16) closed by each new frame, one replaced every second row
        "items_frames_replace": frame_replace(item, r % 40);

        // Strip: entries taken again while their earlier records wait
        "strip_pairs": if (r % 2 == 0) begin
          item.set_pixel(3);
          item.set_pixel(20);
        end
        "strip_pairs_gaps": if (r % 2 == 0 && (r / 2) % 5 != 4) begin
          item.set_pixel(3);
          item.set_pixel(20);
        end
        "strip_five":
          case (r % 6)
            0: begin
              item.set_span(44, 46);
              item.set_span(56, 57);
            end
            1: item.set_span(50, 51);
            2: item.set_pixel(42);
            4: item.set_span(33, 35);
            default: ;
          endcase
        "strip_requeue_five": strip_requeue(item, r % 10, 5, 0);
        // Four closes in strip 1, and three every eighth row
        "strip_requeue_four": strip_requeue(item, r % 10, 4, 32);
        "strip_requeue_three": strip_requeue(item, r % 8, 3, 0);

        // Strip: a full or nearly full table with records waiting
        "table_frames_less": strip_columns(item, 1, OPEN_DEPTH - 1, -1);
        "table_frames_full": strip_columns(item, 1, OPEN_DEPTH, -1);
        "table_replace_second": strip_columns(item, 1, OPEN_DEPTH, (r % 2 == 1) ? (r / 2) % OPEN_DEPTH : -1);
        "table_replace_fourth": strip_columns(item, 1, OPEN_DEPTH, (r % 4 == 3) ? (r / 4) % OPEN_DEPTH : -1);
        default: error($sformatf("unknown rate workload %s", name));
      endcase
    end

    // The closing row belongs to the workload, so its records leave without a gap
    void'(rate_row(0));
  endfunction

  // One workload with the readout always ready. The offered record rate is
  // what a design would give that takes a row in every cycle and writes one
  // record per cycle, from the row in which the model closes each record.
  task automatic rate_workload(input string name, input int rows = 600);
    int first_expected = expected.size();
    int errors_before = errors;
    longint closed_before = model.closed;
    int first_slot = -1;
    int previous_slot = -1;
    int records;
    real row_rate;
    real record_rate = 0.0;
    real offered = 0.0;

    build_rate_workload(name, rows);
    rate_window = 1;
    wanted_cycles = 0;
    sent_rows = 0;
    blocked_cycles = 0;
    stall_high_cycles = 0;
    read_window = 1;
    reads_in_window = 0;
    foreach (rate_rows[i]) queue_row(rate_rows[i]);
    wait_rows_sent();
    rate_window = 0;
    drain();
    read_window = 0;

    records = int'(model.closed - closed_before);
    for (int i = first_expected; i < expected.size(); i++) begin
      int slot = expected[i].close_tag;
      if (slot <= previous_slot) slot = previous_slot + 1;
      if (first_slot < 0) first_slot = slot;
      previous_slot = slot;
    end
    if (records > 1) offered = 100.0 * (records - 1) / (previous_slot - first_slot);
    if (reads_in_window > 1)
      record_rate = 100.0 * (reads_in_window - 1) / ((last_read_time - first_read_time) / core_period);
    row_rate = 100.0 * sent_rows / wanted_cycles;

    $display("rate %s: %0d rows in %0d cycles, row rate %0.1f, %0d records, record rate %0.1f (offered %0.1f), row_stall high in %0d cycles",
             name, sent_rows, wanted_cycles, row_rate, reads_in_window, record_rate, offered, stall_high_cycles);
    if (blocked_cycles != 0)
      error($sformatf("%s: row_stall held the periphery in %0d of %0d cycles, row rate %0.1f",
                      name, blocked_cycles, wanted_cycles, row_rate));
    // The readout clock's phase moves the first and last transfer by up to
    // one core cycle, so we allow one point below the offered rate.
    if (record_rate < offered - 1.0)
      error($sformatf("%s: record rate %0.1f against %0.1f offered", name, record_rate, offered));
    if (row_rate < rate_row_lowest) rate_row_lowest = row_rate;

    // The record rate figure is defined for one kept cluster per row
    if (records * 100 >= sent_rows * 98 && records * 100 <= sent_rows * 102) begin
      rate_record_workloads++;
      if (record_rate < rate_record_lowest) rate_record_lowest = record_rate;
    end
    finish_phase(name);

    // The error log stops after 60 lines, so every workload states its own result
    $display("WORKLOAD %s %s %0d errors", name, (errors == errors_before) ? "PASS" : "FAIL", errors - errors_before);
  endtask

  // Patterns of 40 rows run 800 rows, so they repeat 20 times
  function automatic int rate_length(input string name);
    if (name == "items_strip1_fortieth" || name == "items_frames_replace") return 800;
    return 600;
  endfunction

  task automatic test_full_rate();
    string workloads[$] = '{"boundary_pair", "boundary_pair_third", "boundary_run", "boundary_rotate", "boundaries_fourth",
                            "boundaries_third", "line_fourth", "union_sixth", "union_sixth_east",
                            "union_fourth", "union_third", "strip_pairs", "strip_pairs_gaps", "strip_five",
                            "table_frames_less", "table_frames_full", "table_replace_second",
                            "table_replace_fourth", "strip_requeue_five", "strip_requeue_four",
                            "strip_requeue_three", "items_strip1_fortieth", "items_strip0_twentieth",
                            "items_frames_replace", "union_after_union_fourth", "union_after_union_eighth",
                            "grouped_merges", "boundaries_twice_eighth", "boundaries_twice_twelfth",
                            "pair_closes_strip1", "pair_closes_strip2", "pair_closes_strip3"};
    $display("full rate: %0d workloads at OPEN_DEPTH %0d", workloads.size(), OPEN_DEPTH);
    foreach (workloads[i]) rate_workload(workloads[i], rate_length(workloads[i]));
    if (rate_record_workloads == 0) error("no workload closed one cluster per row");
    $display("FIGURE row_rate_pct %0d", $rtoi(rate_row_lowest + 0.5));
    $display("FIGURE record_rate_pct %0d", $rtoi(rate_record_lowest + 0.5));
  endtask

  // Watchdog: a run ends when nothing moves for too long, or at a hard limit
  longint progress_cycle = 0;
  longint progress_mark = 0;

  always @(posedge clk_core) begin
    longint mark;
    mark = rows_sent_total + records_read + axi_served + phase_finished;
    if (mark != progress_mark) begin
      progress_mark = mark;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 20000 || cycle > 400000) begin
      error("watchdog: the run stopped making progress");
      $display("BENCH FAIL");
      $finish;
    end

    // A design that repeats a record forever keeps the watchdog quiet
    if (errors >= 200) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Main sequence
  int depth_asked;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_axi = $test$plusargs("trace_axi");
    void'($urandom(seed));
    begin
      clu_config initial_config = new();
      config_history.push_back(initial_config);
    end
    config_from.push_back(0);
    config_to.push_back(FOREVER);

    // Power-on: every reset low, nothing judged until they have acted. The
    // design's own assertions are off as well, since from a random start
    // they see state that no reset has cleared yet.
    $assertoff;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_rd_n = 1'b0;
    axi_abort = 1;
    #(20.0 * core_period + 1.1);
    $asserton;
    rst_ctrl_n = 1'b1;
    in_ctrl_reset = 0;
    rst_rd_n = 1'b1;
    in_rd_reset = 0;
    #(1.7);
    rst_core_n = 1'b1;
    in_core_reset = 0;
    axi_abort = 0;
    core_release_cycle = cycle;
    wait_core(2);
    port_checks = 1;
    reading = 1;
    rows_enabled = 1;
    ready_mode = READY_HIGH;
    wait_core(8);

    if ($value$plusargs("open_depth=%d", depth_asked) && depth_asked != OPEN_DEPTH)
      error($sformatf("the run asks for OPEN_DEPTH %0d, the bench is built with %0d", depth_asked, OPEN_DEPTH));

    case (test_name)
      "workload": test_workload();
      "merge": test_merge();
      "join": test_join();
      "live": test_live();
      "frames": test_frames();
      "stall": test_stall();
      "shape": test_shape();
      "axi": test_axi();
      "reset": test_reset();
      "reset_transfer": test_reset_transfer();
      "reset_random": test_reset_random();
      "soak": test_soak();
      "full_rate": test_full_rate();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s seed %0d: %0d rows sent, %0d records read, %0d AXI writes and %0d reads seen, %0d errors",
             test_name, seed, rows_sent_total, records_read, monitor_writes, monitor_reads, errors);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
