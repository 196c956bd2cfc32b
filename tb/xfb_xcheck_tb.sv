// ----------------------------------------------------------------------------
// xfb_xcheck_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module xfb_xcheck_tb;

  reg          clk            = 1'b0;
  reg          ring_clk       = 1'b0;
  reg          rst_n          = 1'b0;
  reg          ring_rst_n     = 1'b0;
  reg  [3:0]   ing_valid      = 4'b0;
  reg  [3:0]   ing_last       = 4'b0;
  reg  [35:0]  ing_seq        = 36'b0;
  reg  [895:0] ing_data       = 896'b0;
  wire [3:0]   crd_ing;
  wire [1:0]   crd_slot;
  wire         axi_awvalid;
  wire [39:0]  axi_awaddr;
  wire [3:0]   axi_awid;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  reg          ring_in_valid  = 1'b0;
  reg  [15:0]  ring_in_data   = 16'b0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  integer      clk_edges      = 0;
  integer      ring_edges     = 0;
  integer      faults         = 0;

  xfb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (ing_valid),
    .ing_last       (ing_last),
    .ing_seq        (ing_seq),
    .ing_data       (ing_data),
    .crd_ing        (crd_ing),
    .crd_slot       (crd_slot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awid       (axi_awid),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (4'b0),
    .axi_bresp      (2'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #0.469 clk = ~clk;

  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Checks once each reset has passed its synchronizer
  always @(negedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges >= 4 && ^{crd_ing, crd_slot, axi_awvalid, axi_wvalid, axi_bready} === 1'bx) begin
      faults = faults + 1;
      if (faults <= 5) begin
        $display("clk edge %0d: crd_ing %b crd_slot %b awvalid %b wvalid %b bready %b", clk_edges, crd_ing, crd_slot,
                 axi_awvalid, axi_wvalid, axi_bready);
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges >= 4 && ^ring_out_valid === 1'bx) begin
      faults = faults + 1;
      if (faults <= 5) $display("ring edge %0d: ring_out_valid %b", ring_edges, ring_out_valid);
    end
  end

  // One ring word a ring cycle
  task ring_word(input [15:0] word);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = word;
    end
  endtask

  // One record of two beats on port 0, no buffer captured
  task send_record(input [8:0] seq);
    begin
      @(negedge clk);
      ing_valid[0]      = 1'b1;
      ing_last[0]       = 1'b0;
      ing_seq[8:0]      = seq;
      ing_data[223:0]   = {7{32'h1234_5678}};
      @(negedge clk);
      ing_last[0]       = 1'b1;
      ing_data[223:0]   = 224'b0;
      @(negedge clk);
      ing_valid[0]      = 1'b0;
      ing_last[0]       = 1'b0;
    end
  endtask

  initial begin
    // Both resets at their minimum lengths
    repeat (64) @(posedge clk);
    #0.2 rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Grant, two records and a ring read
    repeat (40) @(posedge clk);
    send_record(9'd0);
    send_record(9'd1);
    ring_word({2'd0, 6'd5, 8'h00});
    ring_word(16'h0);
    ring_word(16'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (300) @(posedge clk);

    if (faults == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown control outputs", faults);
    $finish;
  end

endmodule
