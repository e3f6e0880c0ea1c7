// Two-flop reset synchronizer, bypassed in test mode
module clu_reset_sync (
  input  logic clk,
  input  logic raw_n,
  input  logic test_mode,
  output logic sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Both flops sample the raw reset, so assertion and release each land on a clock edge.
  always_ff @(posedge clk) begin
    stage1_n <= raw_n;
    stage2_n <= stage1_n;
  end

  assign sync_n = test_mode ? raw_n : stage2_n;

endmodule
