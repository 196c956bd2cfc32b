// ----------------------------------------------------------------------------
// xfb_reset_sync.sv : reset pin synchronizer with scan bypass
// ----------------------------------------------------------------------------
module xfb_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass the two stages, since every flop resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // In scan mode the tester drives the reset directly
  assign rst = scan_mode ? ~rst_n_pin : ~stage2;

endmodule
