// ----------------------------------------------------------------------------
// xfb_scan_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module xfb_scan_tb;

  localparam int Chains      = 16;
  localparam int RingChain   = 15;
  localparam int Margin      = 64;
  localparam real HalfPeriod = 5.0;

  logic          clk            = 1'b0;
  logic          ring_clk       = 1'b0;
  logic [15:0]   scan_in        = 16'b0;
  wire  [15:0]   scan_out;
  wire  [3:0]    crd_ing;
  wire  [1:0]    crd_slot;
  wire           axi_awvalid;
  wire  [39:0]   axi_awaddr;
  wire  [3:0]    axi_awid;
  wire  [7:0]    axi_awlen;
  wire  [2:0]    axi_awsize;
  wire  [1:0]    axi_awburst;
  wire           axi_wvalid;
  wire  [511:0]  axi_wdata;
  wire  [63:0]   axi_wstrb;
  wire           axi_wlast;
  wire           axi_bready;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;

  bit            listed   [Chains];
  int            length   [Chains];
  int            parity   [Chains];
  int            compared [Chains];
  int            errors   [Chains];

  // Shift mode with the functional inputs idle
  xfb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ing_valid      (4'b0),
    .ing_last       (4'b0),
    .ing_seq        (36'b0),
    .ing_data       (896'b0),
    .crd_ing        (crd_ing),
    .crd_slot       (crd_slot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awaddr     (axi_awaddr),
    .axi_awid       (axi_awid),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bid        (4'b0),
    .axi_bresp      (2'b0),
    .axi_bready     (axi_bready),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pattern bit of a chain at a shift cycle, from an integer hash
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca77;
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // Shift the listed chains of one clock. The pattern runs for twice the
  // longest chain plus the margin, so at least its length plus the margin
  // leaves every chain. A bit entered at cycle c leaves a chain of length L
  // after the edge of cycle c + L - 1.
  task automatic shift(input bit ring);
    int longest;
    int cycles;
    int chain;
    longest = 0;
    for (chain = 0; chain < Chains; chain++) begin
      if (listed[chain] && (chain == RingChain) == ring && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest == 0) begin
      return;
    end
    cycles = 2 * longest + Margin;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < Chains; chain++) begin
        if (listed[chain] && (chain == RingChain) == ring) begin
          scan_in[chain] = pattern(chain, cycle);
        end
      end
      #HalfPeriod;
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #HalfPeriod;
      if (ring) begin
        ring_clk = 1'b0;
      end else begin
        clk = 1'b0;
      end
      for (chain = 0; chain < Chains; chain++) begin
        if (listed[chain] && (chain == RingChain) == ring && cycle >= length[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain] + 1) ^ parity[chain][0])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("MISMATCH chain %0d cycle %0d scan_out %b", chain, cycle, scan_out[chain]);
            end
          end
        end
      end
    end
  endtask

  initial begin
    string table_file;
    int    handle;
    int    index;
    int    size;
    int    odd;
    int    count;
    int    lines;
    int    failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", table_file);
      $finish;
    end

    // One line per chain: index, length and inversion parity
    for (int chain = 0; chain < Chains; chain++) begin
      listed[chain] = 1'b0;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    lines = 0;
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d\n", index, size, odd);
      if (count != 3 || index < 0 || index >= Chains || size < 1 || listed[index]) begin
        $display("SCAN SHIFT FAIL: line %0d of %s is no chain", lines + 1, table_file);
        $finish;
      end
      listed[index] = 1'b1;
      length[index] = size;
      parity[index] = odd;
      lines++;
    end
    $fclose(handle);

    // Chains on clk first with ring_clk stopped, then the ring chain alone,
    // so a flop on the other clock never moves and breaks its chain
    shift(1'b0);
    shift(1'b1);

    failed = 0;
    $display("chain  clock     length  parity  compared  mismatches");
    for (int chain = 0; chain < Chains; chain++) begin
      if (!listed[chain]) begin
        continue;
      end
      $display("%-6d %-9s %6d  %6d  %8d  %10d", chain, chain == RingChain ? "ring_clk" : "clk",
               length[chain], parity[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < length[chain] + Margin) begin
        failed++;
      end
    end
    if (lines == 0) begin
      $display("SCAN SHIFT FAIL: %s lists no chain", table_file);
    end else if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, lines);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
