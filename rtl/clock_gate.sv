// Clock gate on the kit's integrated cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  logic test_enable;

  // Opened in shift and test mode so that every gated flop takes the scan clock.
  assign test_enable = scan_en | test_mode;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
