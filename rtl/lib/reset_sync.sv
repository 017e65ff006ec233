module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // the kit has no scan flop with an asynchronous clear, so both edges of the
  // reset go through the two flops. assertion shows two clocks after it is
  // sampled, well inside the minimum reset length, and release is synchronized.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // tester drives reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
