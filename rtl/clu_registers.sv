// Configuration and status registers of the control port.
// Configuration bytes are written through their own clock gates and are
// cleared by the control reset only. Status bits and counters live in the
// core domain and are read here directly, since clk_ctrl is derived from
// clk_core and the crossing is timed like any other path.
module clu_registers
  import clu_pkg::*;
(
  input  logic clk_ctrl,
  input  logic rst_ctrl_n,
  input  logic scan_en,

  input  logic write_enable,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  output logic hit,
  output logic [31:0] read_data,

  output logic shape_enable,
  output logic [RATIO_W-1:0] ratio_lo,
  output logic [RATIO_W-1:0] ratio_hi,
  output logic [BUF_ADDR_W:0] buffer_threshold,

  input  logic core_reset_n,
  output logic core_in_reset,
  output logic clear_dropped,
  output logic clear_overflow,

  input  logic dropped_sticky,
  input  logic overflow_sticky,
  input  logic row_stall,
  input  logic [BUF_ADDR_W:0] buffer_level,
  input  logic [31:0] rows_count,
  input  logic [31:0] closed_count,
  input  logic [31:0] kept_count,
  input  logic [31:0] rejected_count,
  input  logic [31:0] overflows_count,
  input  logic [31:0] dropped_count
);

  // Clock-gated bytes: CONTROL, RATIO_LO low and high, RATIO_HI low and high, BUF_THRESHOLD low and high
  localparam int GATES = 7;

  logic [GATES-1:0] byte_write;
  logic [GATES-1:0] byte_clk;
  logic [7:0] ratio_lo_low;
  logic [RATIO_W-9:0] ratio_lo_high;
  logic [7:0] ratio_hi_low;
  logic [RATIO_W-9:0] ratio_hi_high;
  logic [7:0] buffer_threshold_low;
  logic [BUF_ADDR_W-8:0] buffer_threshold_high;
  logic word_is_control;
  logic word_is_status;
  logic word_is_ratio_lo;
  logic word_is_ratio_hi;
  logic word_is_threshold;

  // Decode
  assign word_is_control = address[15:2] == REG_CONTROL[15:2];
  assign word_is_status = address[15:2] == REG_STATUS[15:2];
  assign word_is_ratio_lo = address[15:2] == REG_RATIO_LO[15:2];
  assign word_is_ratio_hi = address[15:2] == REG_RATIO_HI[15:2];
  assign word_is_threshold = address[15:2] == REG_BUF_THRESHOLD[15:2];

  always_comb begin
    case (address[15:2])
      REG_CONTROL[15:2],
      REG_STATUS[15:2],
      REG_RATIO_LO[15:2],
      REG_RATIO_HI[15:2],
      REG_BUF_THRESHOLD[15:2],
      REG_BUF_LEVEL[15:2],
      REG_ROWS[15:2],
      REG_CLOSED[15:2],
      REG_KEPT[15:2],
      REG_REJECTED[15:2],
      REG_OVERFLOWS[15:2],
      REG_DROPPED[15:2],
      REG_SPLITS[15:2]: hit = 1'b1;
      default: hit = 1'b0;
    endcase
  end

  // Configuration bytes
  assign byte_write[0] = write_enable & word_is_control & write_strobe[0];
  assign byte_write[1] = write_enable & word_is_ratio_lo & write_strobe[0];
  assign byte_write[2] = write_enable & word_is_ratio_lo & write_strobe[1];
  assign byte_write[3] = write_enable & word_is_ratio_hi & write_strobe[0];
  assign byte_write[4] = write_enable & word_is_ratio_hi & write_strobe[1];
  assign byte_write[5] = write_enable & word_is_threshold & write_strobe[0];
  assign byte_write[6] = write_enable & word_is_threshold & write_strobe[1];

  // The gates also open during reset, so that the reset values reach the flops on a clock edge as well.
  for (genvar i = 0; i < GATES; i++) begin : g_gate
    clu_clock_gate u_gate (
      .clk      (clk_ctrl),
      .enable   (byte_write[i] | ~rst_ctrl_n),
      .scan_en  (scan_en),
      .gated_clk(byte_clk[i])
    );
  end

  always_ff @(posedge byte_clk[0] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      shape_enable <= 1'b0;
    end else begin
      shape_enable <= write_data[0];
    end
  end

  always_ff @(posedge byte_clk[1] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ratio_lo_low <= RATIO_LO_RESET[7:0];
    end else begin
      ratio_lo_low <= write_data[7:0];
    end
  end

  always_ff @(posedge byte_clk[2] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ratio_lo_high <= RATIO_LO_RESET[RATIO_W-1:8];
    end else begin
      ratio_lo_high <= write_data[RATIO_W-1:8];
    end
  end

  always_ff @(posedge byte_clk[3] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ratio_hi_low <= RATIO_HI_RESET[7:0];
    end else begin
      ratio_hi_low <= write_data[7:0];
    end
  end

  always_ff @(posedge byte_clk[4] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ratio_hi_high <= RATIO_HI_RESET[RATIO_W-1:8];
    end else begin
      ratio_hi_high <= write_data[RATIO_W-1:8];
    end
  end

  always_ff @(posedge byte_clk[5] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      buffer_threshold_low <= BUF_THRESHOLD_RESET[7:0];
    end else begin
      buffer_threshold_low <= write_data[7:0];
    end
  end

  always_ff @(posedge byte_clk[6] or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      buffer_threshold_high <= BUF_THRESHOLD_RESET[BUF_ADDR_W:8];
    end else begin
      buffer_threshold_high <= write_data[BUF_ADDR_W:8];
    end
  end

  assign ratio_lo = {ratio_lo_high, ratio_lo_low};
  assign ratio_hi = {ratio_hi_high, ratio_hi_low};
  assign buffer_threshold = {buffer_threshold_high, buffer_threshold_low};

  // Core reset flag and status clears
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      core_in_reset <= 1'b1;
      clear_dropped <= 1'b0;
      clear_overflow <= 1'b0;
    end else begin
      core_in_reset <= ~core_reset_n;
      clear_dropped <= write_enable & word_is_status & write_strobe[0] & write_data[1];
      clear_overflow <= write_enable & word_is_status & write_strobe[0] & write_data[2];
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (address[15:2])
      REG_CONTROL[15:2]: read_data[0] = shape_enable;
      REG_STATUS[15:2]: read_data[3:0] = {row_stall, overflow_sticky, dropped_sticky, core_in_reset};
      REG_RATIO_LO[15:2]: read_data[RATIO_W-1:0] = ratio_lo;
      REG_RATIO_HI[15:2]: read_data[RATIO_W-1:0] = ratio_hi;
      REG_BUF_THRESHOLD[15:2]: read_data[BUF_ADDR_W:0] = buffer_threshold;
      REG_BUF_LEVEL[15:2]: read_data[BUF_ADDR_W:0] = buffer_level;
      REG_ROWS[15:2]: read_data = rows_count;
      REG_CLOSED[15:2]: read_data = closed_count;
      REG_KEPT[15:2]: read_data = kept_count;
      REG_REJECTED[15:2]: read_data = rejected_count;
      REG_OVERFLOWS[15:2]: read_data = overflows_count;
      REG_DROPPED[15:2]: read_data = dropped_count;
      default: read_data = '0;
    endcase
  end

endmodule
