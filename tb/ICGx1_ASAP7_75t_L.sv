// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv : LVT clock gate on the kit's RVT model
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // The kit ships behavioural models for RVT cells only; the function is the same
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
