// AXI4-Lite slave of the control port.
// One transaction is served at a time, and a write wins when a write and a
// read are both pending. Register accesses complete in the cycle after the
// handshake. A table access is held on the request lines until the core side
// reports it done, and is cut short with SLVERR while the core is in reset.
module clu_axi_slave
  import clu_pkg::*;
(
  input  logic clk_ctrl,
  input  logic rst_ctrl_n,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  output logic register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  output logic [3:0] register_write_strobe,
  input  logic register_hit,
  input  logic [31:0] register_read_data,

  input  logic core_in_reset,
  output logic table_request,
  output logic table_select,
  output logic [SHAPE_ADDR_W-1:0] table_address,
  output logic table_write,
  output logic [SHAPE_DATA_W-1:0] table_write_data,
  input  logic table_done,
  input  logic [SHAPE_DATA_W-1:0] table_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_HANDSHAKE,
    READ_HANDSHAKE,
    TABLE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic is_write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic table_hit;

  // Address decode
  assign table_hit = (address[15:12] == SHAPE0_BASE[15:12]) | (address[15:12] == SHAPE1_BASE[15:12]);
  assign table_select = address[15:12] == SHAPE1_BASE[15:12];
  assign table_address = address[SHAPE_ADDR_W+1:2];
  assign table_write = is_write;
  assign table_write_data = write_data[SHAPE_DATA_W-1:0];

  assign register_write = (state == WRITE_HANDSHAKE) & register_hit;
  assign register_address = address;
  assign register_write_data = write_data;
  assign register_write_strobe = write_strobe;

  // Transaction sequence
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      state <= IDLE;
      is_write <= 1'b0;
      address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            state <= WRITE_HANDSHAKE;
            is_write <= 1'b1;
            address <= s_axi_awaddr;
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (s_axi_arvalid) begin
            state <= READ_HANDSHAKE;
            is_write <= 1'b0;
            address <= s_axi_araddr;
            s_axi_arready <= 1'b1;
          end
        end

        WRITE_HANDSHAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (register_hit) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end else if (!table_hit) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_DECERR;
          end else if (core_in_reset) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (!write_strobe[0]) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end else begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end
        end

        READ_HANDSHAKE: begin
          s_axi_arready <= 1'b0;
          if (register_hit) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= register_read_data;
          end else if (!table_hit) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_DECERR;
            s_axi_rdata <= '0;
          end else if (core_in_reset) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= '0;
          end else begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end
        end

        // A core reset clears the core side of the access, so the flag ends the wait instead.
        TABLE_WAIT: begin
          if (core_in_reset | table_done) begin
            table_request <= 1'b0;
            if (is_write) begin
              state <= WRITE_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
            end else begin
              state <= READ_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= core_in_reset ? 32'd0 : 32'(table_read_data);
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
