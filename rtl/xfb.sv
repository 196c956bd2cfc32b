// ----------------------------------------------------------------------------
// xfb.sv : transform-feedback vertex reorderer, top level
// ----------------------------------------------------------------------------
module xfb #(
  parameter int RETIRE_WIDTH = 2
) (
  // Clocks and resets
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  // Ingress, four ports from the core return network
  input  logic [3:0]     ing_valid,
  input  logic [3:0]     ing_last,
  input  logic [35:0]    ing_seq,
  input  logic [895:0]   ing_data,

  // Credits
  output logic [3:0]     crd_ing,
  output logic [1:0]     crd_slot,

  // AXI4 write address channel
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [39:0]    axi_awaddr,
  output logic [3:0]     axi_awid,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,

  // AXI4 write data channel
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [511:0]   axi_wdata,
  output logic [63:0]    axi_wstrb,
  output logic           axi_wlast,

  // AXI4 write response channel
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [3:0]     axi_bid,
  input  logic [1:0]     axi_bresp,

  // Register ring
  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data,

  // Scan
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
