// Reset synchronizer for both edges of a port reset.
module iqt_rstsync (
  input  logic clk,
  input  logic rst_n_in,   // port reset, active low
  input  logic test_mode,
  output logic rst         // synchronized reset, active high
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so that every register of the domain enters reset at
  // the same edge. The minimum reset length leaves room for the two stages.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The tester drives the reset port directly in test mode.
  assign rst = test_mode ? ~rst_n_in : ~stage2;

endmodule
