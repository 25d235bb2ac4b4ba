// Reset synchronizer
module harq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the reset are taken on the clock, so no flop needs an asynchronous reset
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_in;
    stage2_q <= stage1_q;
  end

  // Bypass in test mode
  assign rst_out = test_mode ? ~rst_n_in : stage2_q;

endmodule
