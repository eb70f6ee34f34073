// Cell-level clock gate that replaces the behavioural wrapper in synthesis.
module iqt_clkgate (
  input  clk,
  input  en,
  input  rst,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
