// ----------------------------------------------------------------------------
// xfb_icg.sv : integrated clock gate wrapper
// ----------------------------------------------------------------------------
module xfb_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell: latch on the low phase, so the enable may change in the cycle
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
