// Clock gate with test enable and reset-forced enable.
module iqt_clkgate (
  input  logic clk,
  input  logic en,
  input  logic rst,      // synchronized reset of the domain, active high
  input  logic test_en,  // scan_en
  output logic gclk
);

  logic en_latched;

  // Reset forces the gate open so that synchronous reset reaches every gated register.
  always_latch begin
    if (!clk)
      en_latched = en | rst | test_en;
  end

  assign gclk = clk & en_latched;

endmodule
