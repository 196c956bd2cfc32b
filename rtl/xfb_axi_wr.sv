// ----------------------------------------------------------------------------
// xfb_axi_wr.sv : AXI4 write master output slices and responses
// ----------------------------------------------------------------------------
module xfb_axi_wr (
  input  logic           clk,
  input  logic           rst,

  // Address side of the line queue
  output logic           aw_room,
  input  logic           aw_valid,
  input  logic [39:6]    aw_addr,
  input  logic [1:0]     aw_buffer,

  // Data side of the line queue
  output logic           w_room,
  input  logic           w_valid,
  input  logic [511:0]   w_data,
  input  logic [15:0]    w_mask,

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
  input  logic [1:0]     axi_bresp,

  // Events for the registers
  output logic           aw_handshake,
  output logic           err_axi_response,
  output logic           err_axi_unexpected
);

  localparam int MAX_OUTSTANDING = 32;

  // ---------------------------------------------------------------------------
  // AW slice, head register at the pins and one skid entry
  // ---------------------------------------------------------------------------

  logic           aw_head_valid_q;
  logic [39:6]    aw_head_addr_q;
  logic [1:0]     aw_head_buffer_q;
  logic           aw_skid_valid_q;
  logic [39:6]    aw_skid_addr_q;
  logic [1:0]     aw_skid_buffer_q;
  logic           aw_pop;
  logic           aw_head_free;

  assign aw_pop       = aw_head_valid_q && axi_awready;
  assign aw_head_free = aw_pop || !aw_head_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_head_valid_q <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else if (aw_head_free) begin
      aw_head_valid_q <= aw_skid_valid_q || aw_valid;
      aw_skid_valid_q <= 1'b0;
    end else if (aw_valid) begin
      aw_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_head_free) begin
      aw_head_addr_q   <= aw_skid_valid_q ? aw_skid_addr_q : aw_addr;
      aw_head_buffer_q <= aw_skid_valid_q ? aw_skid_buffer_q : aw_buffer;
    end
    if (aw_valid) begin
      aw_skid_addr_q   <= aw_addr;
      aw_skid_buffer_q <= aw_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding writes
  // ---------------------------------------------------------------------------

  // Reserved counts every AW taken into the slice, so a presented AW never
  // raises the outstanding count past the limit when it is accepted
  logic [5:0]     reserved_q;
  logic [5:0]     outstanding_q;
  logic           bready_q;
  logic           b_handshake;
  logic           b_expected;

  assign b_handshake = axi_bvalid && bready_q;
  assign b_expected  = b_handshake && (outstanding_q != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q    <= '0;
      outstanding_q <= '0;
      bready_q      <= 1'b0;
    end else begin
      reserved_q    <= reserved_q + 6'(aw_valid) - 6'(b_expected);
      outstanding_q <= outstanding_q + 6'(aw_pop) - 6'(b_expected);
      bready_q      <= 1'b1;
    end
  end

  assign aw_room = !aw_skid_valid_q && (reserved_q != 6'(MAX_OUTSTANDING));

  // ---------------------------------------------------------------------------
  // W slice, head register at the pins and two entries behind it
  // ---------------------------------------------------------------------------

  // Three entries cover the macro read cycle. A read is issued only while the
  // held entries and the one in flight leave room for its data
  logic [2:0]     w_entry_valid_q;
  logic [511:0]   w_data_q [3];
  logic [15:0]    w_mask_q [3];
  logic           w_pop;
  logic [2:0]     w_shifted_valid;
  logic [2:0]     w_load_new;

  assign w_pop = w_entry_valid_q[0] && axi_wready;

  assign w_room = !w_entry_valid_q[2] && !(w_entry_valid_q[1] && w_valid);

  // Occupancy after the head leaves
  assign w_shifted_valid = w_pop ? {1'b0, w_entry_valid_q[2:1]} : w_entry_valid_q;

  // Read data goes to the first free entry, the others move down on a pop
  assign w_load_new[0] = !w_shifted_valid[0];
  assign w_load_new[1] = w_shifted_valid[0] && !w_shifted_valid[1];
  assign w_load_new[2] = w_shifted_valid[1] && !w_shifted_valid[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      w_entry_valid_q <= '0;
    end else begin
      w_entry_valid_q[0] <= w_shifted_valid[0] || w_valid;
      w_entry_valid_q[1] <= w_shifted_valid[1] || (w_shifted_valid[0] && w_valid);
      w_entry_valid_q[2] <= w_shifted_valid[2] || (w_shifted_valid[1] && w_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (w_load_new[0]) begin
      w_data_q[0] <= w_data;
      w_mask_q[0] <= w_mask;
    end else if (w_pop) begin
      w_data_q[0] <= w_data_q[1];
      w_mask_q[0] <= w_mask_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (w_load_new[1]) begin
      w_data_q[1] <= w_data;
      w_mask_q[1] <= w_mask;
    end else if (w_pop) begin
      w_data_q[1] <= w_data_q[2];
      w_mask_q[1] <= w_mask_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_load_new[2]) begin
      w_data_q[2] <= w_data;
      w_mask_q[2] <= w_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Events, registered so that the ready inputs stay local
  // ---------------------------------------------------------------------------

  logic           aw_handshake_q;
  logic           err_axi_response_q;
  logic           err_axi_unexpected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_handshake_q       <= 1'b0;
      err_axi_response_q   <= 1'b0;
      err_axi_unexpected_q <= 1'b0;
    end else begin
      aw_handshake_q       <= aw_pop;
      err_axi_response_q   <= b_expected && (axi_bresp != 2'd0);
      err_axi_unexpected_q <= b_handshake && (outstanding_q == 6'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign axi_awvalid  = aw_head_valid_q;
  assign axi_awaddr   = {aw_head_addr_q, 6'd0};
  assign axi_awid     = {2'd0, aw_head_buffer_q};
  assign axi_awlen    = 8'd0;
  assign axi_awsize   = 3'd6;
  assign axi_awburst  = 2'd1;

  assign axi_wvalid   = w_entry_valid_q[0];
  assign axi_wdata    = w_data_q[0];
  assign axi_wlast    = 1'b1;

  for (genvar d = 0; d < 16; d++) begin : g_strobe
    assign axi_wstrb[4*d +: 4] = {4{w_mask_q[0][d]}};
  end

  assign axi_bready         = bready_q;
  assign aw_handshake       = aw_handshake_q;
  assign err_axi_response   = err_axi_response_q;
  assign err_axi_unexpected = err_axi_unexpected_q;

endmodule
