// ----------------------------------------------------------------------------
// xfb_regs.sv : configuration, status and counter registers
// ----------------------------------------------------------------------------
module xfb_regs (
  input  logic              clk,
  input  logic              rst,

  // Request from the ring node, held while ring_req is high
  input  logic              ring_req,
  input  logic              ring_write,
  input  logic [7:0]        ring_addr,
  input  logic [31:0]       ring_wdata,
  input  logic              ring_rst_n,

  // Answer, held while reg_ack is high
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // Status sources
  input  logic [8:0]        rp,
  input  logic [1:0]        retired_count,
  input  logic              aw_handshake,
  input  logic [3:0][23:0]  wp,

  // Error events of this cycle
  input  logic [3:0]        err_beat_order,
  input  logic [3:0]        err_credit,
  input  logic [1:0]        err_window,
  input  logic [1:0]        err_duplicate,
  input  logic [1:0]        err_descriptor,
  input  logic [3:0]        err_stride,
  input  logic [3:0][1:0]   err_overflow,
  input  logic              err_axi_response,
  input  logic              err_axi_unexpected,

  // Configuration
  output logic [3:0][33:0]  cfg_base,
  output logic [3:0][23:0]  cfg_size,
  output logic [3:0][6:0]   cfg_stride,
  output logic [3:0]        wp_load,
  output logic [23:0]       wp_load_value
);

  localparam logic [31:0] ID_VALUE = 32'h5846_4230;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // No reset, so the outputs are already valid when rst ends
  logic           req_sync;
  logic           ring_running;

  xfb_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_req),
    .q   (req_sync)
  );

  // The ring reset pin itself is watched, which drops a request two ring_clk
  // cycles sooner than the ring node's own synchronized reset would
  xfb_sync u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A request is taken only after it has been seen low, which also ignores
  // one raised before the clk domain left reset
  logic           armed_q;
  logic           busy_q;
  logic           reg_ack_q;
  logic           take;
  logic           perform;

  assign take    = req_sync && armed_q;
  assign perform = busy_q && ring_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q   <= 1'b0;
      busy_q    <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      armed_q <= !req_sync;
      busy_q  <= take;
      if (perform) begin
        reg_ack_q <= 1'b1;
      end else if (!req_sync) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  // Qualified capture of the held request
  logic           access_write_q;
  logic [7:0]     access_addr_q;
  logic [31:0]    access_wdata_q;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write_q <= ring_write;
      access_addr_q  <= ring_addr;
      access_wdata_q <= ring_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic           mapped;
  logic           read_only;
  logic           access_error;
  logic           write_enable;
  logic [1:0]     buffer;

  assign buffer = access_addr_q[3:2];

  always_comb begin
    case (access_addr_q[7:4])
      4'h0:    mapped = (access_addr_q[3:0] <= 4'h5);
      4'h1:    mapped = 1'b1;
      4'h2:    mapped = (access_addr_q[3:2] == 2'd0);
      default: mapped = 1'b0;
    endcase
  end

  // STATUS is the only writable register below 0x10
  assign read_only = (access_addr_q[7:4] == 4'h0) && (access_addr_q[3:0] != 4'h1);

  assign access_error = !mapped || (access_write_q && read_only);
  assign write_enable = perform && access_write_q && !access_error;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [3:0][31:6]  base_low_q;
  logic [3:0][7:0]   base_high_q;
  logic [3:0][23:0]  size_q;
  logic [3:0][6:0]   stride_q;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        base_low_q[b]  <= '0;
        base_high_q[b] <= '0;
        size_q[b]      <= '0;
        stride_q[b]    <= '0;
      end else if (write_enable) begin
        case (access_addr_q)
          8'h10 + 8'(4 * b): base_low_q[b]  <= access_wdata_q[31:6];
          8'h11 + 8'(4 * b): base_high_q[b] <= access_wdata_q[7:0];
          8'h12 + 8'(4 * b): size_q[b]      <= access_wdata_q[23:0];
          8'h13 + 8'(4 * b): stride_q[b]    <= access_wdata_q[6:0];
          default: ;
        endcase
      end
    end

    assign cfg_base[b]   = {base_high_q[b], base_low_q[b]};
    assign cfg_size[b]   = size_q[b];
    assign cfg_stride[b] = stride_q[b];
    assign wp_load[b]    = write_enable && (access_addr_q == 8'h20 + 8'(b));
  end

  assign wp_load_value = access_wdata_q[23:0];

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  // Events and counts are registered first, since they come from every band
  logic [3:0]      err_beat_order_q;
  logic [3:0]      err_credit_q;
  logic [1:0]      err_window_q;
  logic [1:0]      err_duplicate_q;
  logic [1:0]      err_descriptor_q;
  logic [3:0]      err_stride_q;
  logic [3:0][1:0] err_overflow_q;
  logic            err_axi_response_q;
  logic            err_axi_unexpected_q;
  logic [1:0]      retired_count_q;
  logic            aw_handshake_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_beat_order_q     <= '0;
      err_credit_q         <= '0;
      err_window_q         <= '0;
      err_duplicate_q      <= '0;
      err_descriptor_q     <= '0;
      err_stride_q         <= '0;
      err_overflow_q       <= '0;
      err_axi_response_q   <= 1'b0;
      err_axi_unexpected_q <= 1'b0;
      retired_count_q      <= '0;
      aw_handshake_q       <= 1'b0;
    end else begin
      err_beat_order_q     <= err_beat_order;
      err_credit_q         <= err_credit;
      err_window_q         <= err_window;
      err_duplicate_q      <= err_duplicate;
      err_descriptor_q     <= err_descriptor;
      err_stride_q         <= err_stride;
      err_overflow_q       <= err_overflow;
      err_axi_response_q   <= err_axi_response;
      err_axi_unexpected_q <= err_axi_unexpected;
      retired_count_q      <= retired_count;
      aw_handshake_q       <= aw_handshake;
    end
  end

  logic [11:0]    status_q;
  logic [11:0]    status_set;
  logic [11:0]    status_clear;
  logic [31:0]    records_q;
  logic [31:0]    lines_q;
  logic [31:0]    errors_q;
  logic [5:0]     error_count;
  logic [5:0]     error_count_q;

  assign status_set[0]    = |err_beat_order_q;
  assign status_set[1]    = |err_window_q;
  assign status_set[2]    = |err_duplicate_q;
  assign status_set[3]    = |err_credit_q;
  assign status_set[4]    = |err_descriptor_q;
  assign status_set[5]    = |err_stride_q;
  assign status_set[6]    = err_axi_response_q;
  assign status_set[7]    = err_axi_unexpected_q;
  assign status_set[8]    = |err_overflow_q[0];
  assign status_set[9]    = |err_overflow_q[1];
  assign status_set[10]   = |err_overflow_q[2];
  assign status_set[11]   = |err_overflow_q[3];

  assign status_clear = (write_enable && (access_addr_q == 8'h01)) ? access_wdata_q[11:0] : 12'd0;

  // Events of one cycle, added one cycle later to keep the adder short
  always_comb begin
    error_count = 6'(err_stride_q);
    for (int i = 0; i < 4; i++) begin
      error_count = error_count + 6'(err_beat_order_q[i]) + 6'(err_credit_q[i]) + 6'(err_overflow_q[i]);
    end
    for (int i = 0; i < 2; i++) begin
      error_count = error_count + 6'(err_window_q[i]) + 6'(err_duplicate_q[i]) + 6'(err_descriptor_q[i]);
    end
    error_count = error_count + 6'(err_axi_response_q) + 6'(err_axi_unexpected_q);
  end

  // A flag set in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      status_q      <= '0;
      records_q     <= '0;
      lines_q       <= '0;
      errors_q      <= '0;
      error_count_q <= '0;
    end else begin
      status_q      <= (status_q & ~status_clear) | status_set;
      records_q     <= records_q + 32'(retired_count_q);
      lines_q       <= lines_q + 32'(aw_handshake_q);
      errors_q      <= errors_q + 32'(error_count_q);
      error_count_q <= error_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0]    read_value;
  logic [31:0]    reg_rdata_q;
  logic           reg_error_q;

  always_comb begin
    casez (access_addr_q)
      8'h00:        read_value = ID_VALUE;
      8'h01:        read_value = {20'd0, status_q};
      8'h02:        read_value = {23'd0, rp};
      8'h03:        read_value = records_q;
      8'h04:        read_value = lines_q;
      8'h05:        read_value = errors_q;
      8'b0001_??00: read_value = {base_low_q[buffer], 6'd0};
      8'b0001_??01: read_value = {24'd0, base_high_q[buffer]};
      8'b0001_??10: read_value = {8'd0, size_q[buffer]};
      8'b0001_??11: read_value = {25'd0, stride_q[buffer]};
      8'b0010_00??: read_value = {8'd0, wp[access_addr_q[1:0]]};
      default:      read_value = 32'd0;
    endcase
  end

  // Held with the acknowledge; an unmapped address reads 0
  always_ff @(posedge clk) begin
    if (perform) begin
      reg_rdata_q <= read_value;
      reg_error_q <= access_error;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_error = reg_error_q;

endmodule
