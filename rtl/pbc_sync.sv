module pbc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // two-stage synchronizer
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  // scan bypass to the pin
  assign rst_n_sync = test_mode ? rst_n : stage2_q;

endmodule
