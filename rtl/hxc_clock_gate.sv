// Clock gate wrapper

module hxc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (clk_gated)
  );

endmodule
