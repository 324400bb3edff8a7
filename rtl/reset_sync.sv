// Core reset synchronizer for both edges of rst_n, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Plain flops on both edges, because the scan flop of the library has no
  // asynchronous reset. Assertion therefore needs two running clk edges.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst = test_mode ? ~rst_n : ~stage2_q;

endmodule
