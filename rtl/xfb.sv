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

  localparam int INGRESS_DEPTH = 5;
  localparam logic [5:0] RING_NODE = 6'd5;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic rst;
  logic ring_rst;

  xfb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  xfb_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // ------------------------------------------------------------------
  // Ingress ports
  // ------------------------------------------------------------------
  logic [3:0]                                        record_start;
  logic [3:0]                                        arrival_early;
  logic [3:0]                                        arrival_valid;
  logic [3:0][8:0]                                   arrival_seq;
  logic [3:0][INGRESS_DEPTH-1:0]                     arrival_slot;
  logic [3:0][INGRESS_DEPTH-1:0][447:0]              slot_data;
  logic [1:0][3:0][INGRESS_DEPTH-1:0]                take_slot;
  logic [3:0]                                        err_beat_order;
  logic [3:0]                                        err_credit;

  for (genvar port = 0; port < 4; port++) begin : g_ingress
    xfb_ingress #(
      .INGRESS_DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .ing_valid       (ing_valid[port]),
      .ing_last        (ing_last[port]),
      .ing_seq         (ing_seq[9*port +: 9]),
      .ing_data        (ing_data[224*port +: 224]),
      .crd_ing         (crd_ing[port]),
      .record_start    (record_start[port]),
      .arrival_early   (arrival_early[port]),
      .arrival_valid   (arrival_valid[port]),
      .arrival_seq     (arrival_seq[port]),
      .arrival_slot    (arrival_slot[port]),
      .slot_data       (slot_data[port]),
      .take_slot       ({take_slot[1][port], take_slot[0][port]}),
      .err_beat_order  (err_beat_order[port]),
      .err_credit      (err_credit[port])
    );
  end

  // ------------------------------------------------------------------
  // Store write, store and retire
  // ------------------------------------------------------------------
  logic [8:0]        rp;
  logic [8:1]        rp_ahead;
  logic [1:0][8:1]   wanted_seq;
  logic [1:0]        write_valid;
  logic [1:0][6:0]   write_row;
  logic [1:0][447:0] write_data;
  logic [1:0]        err_window;
  logic [1:0]        err_duplicate;
  logic [1:0]        rec_valid;
  logic [1:0][447:0] rec_data;
  logic [1:0]        retired_count;
  logic              pa_ready;

  // Seq[8:1] of each bank's record of rp or rp+1
  assign wanted_seq[0] = rp_ahead;
  assign wanted_seq[1] = rp[8:1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_store_write
    xfb_store_write #(
      .BANK          (bank),
      .INGRESS_DEPTH (INGRESS_DEPTH)
    ) u_store_write (
      .clk             (clk),
      .rst             (rst),
      .rp              (rp),
      .wanted_seq      (wanted_seq[bank]),
      .record_start    (record_start),
      .arrival_early   (arrival_early),
      .arrival_valid   (arrival_valid),
      .arrival_seq     (arrival_seq),
      .arrival_slot    (arrival_slot),
      .slot_data       (slot_data),
      .take_slot       (take_slot[bank]),
      .write_valid     (write_valid[bank]),
      .write_row       (write_row[bank]),
      .write_data      (write_data[bank]),
      .err_window      (err_window[bank]),
      .err_duplicate   (err_duplicate[bank])
    );
  end

  xfb_store u_store (
    .clk         (clk),
    .rp          (rp[7:0]),
    .rp_ahead    (rp_ahead[7:1]),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .rec_data    (rec_data)
  );

  xfb_retire #(
    .RETIRE_WIDTH (RETIRE_WIDTH)
  ) u_retire (
    .clk           (clk),
    .rst           (rst),
    .pa_ready      (pa_ready),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .rp            (rp),
    .rp_ahead      (rp_ahead),
    .rec_valid     (rec_valid),
    .retired_count (retired_count),
    .crd_slot      (crd_slot)
  );

  // ------------------------------------------------------------------
  // Primitive assembly and packer
  // ------------------------------------------------------------------
  logic [RETIRE_WIDTH-1:0]        vtx_valid;
  logic [RETIRE_WIDTH-1:0][383:0] vtx_data;
  logic [RETIRE_WIDTH-1:0][43:0]  vtx_descriptor;
  logic                           vtx_flush;
  logic                           pk_ready;
  logic [RETIRE_WIDTH-1:0]        err_descriptor_slot;
  logic [1:0]                     err_descriptor;
  logic [3:0][33:0]               cfg_base;
  logic [3:0][23:0]               cfg_size;
  logic [3:0][6:0]                cfg_stride;
  logic [3:0]                     wp_load;
  logic [23:0]                    wp_load_value;
  logic [3:0][23:0]               wp;
  logic                           line_valid;
  logic [1:0]                     line_buffer;
  logic [39:6]                    line_addr;
  logic [15:0]                    line_mask;
  logic [511:0]                   line_data;
  logic                           queue_room;
  logic [3:0]                     err_stride;
  logic [3:0][1:0]                err_overflow;

  xfb_prim_asm #(
    .RETIRE_WIDTH (RETIRE_WIDTH)
  ) u_prim_asm (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid[RETIRE_WIDTH-1:0]),
    .rec_data       (rec_data[RETIRE_WIDTH-1:0]),
    .pa_ready       (pa_ready),
    .err_descriptor (err_descriptor_slot),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .vtx_descriptor (vtx_descriptor),
    .vtx_flush      (vtx_flush),
    .pk_ready       (pk_ready)
  );

  assign err_descriptor = 2'(err_descriptor_slot);

  xfb_packer #(
    .RETIRE_WIDTH (RETIRE_WIDTH)
  ) u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .vtx_descriptor (vtx_descriptor),
    .vtx_flush      (vtx_flush),
    .pk_ready       (pk_ready),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .cfg_stride     (cfg_stride),
    .wp_load        (wp_load),
    .wp_load_value  (wp_load_value),
    .wp             (wp),
    .line_valid     (line_valid),
    .line_buffer    (line_buffer),
    .line_addr      (line_addr),
    .line_mask      (line_mask),
    .line_data      (line_data),
    .queue_room     (queue_room),
    .err_stride     (err_stride),
    .err_overflow   (err_overflow)
  );

  // ------------------------------------------------------------------
  // Line queue and AXI4 write master
  // ------------------------------------------------------------------
  logic         aw_room;
  logic         aw_valid;
  logic [39:6]  aw_addr;
  logic [1:0]   aw_buffer;
  logic         w_room;
  logic         w_valid;
  logic [511:0] w_data;
  logic [15:0]  w_mask;
  logic         aw_handshake;
  logic         err_axi_response;
  logic         err_axi_unexpected;

  xfb_line_queue u_line_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .line_valid  (line_valid),
    .line_buffer (line_buffer),
    .line_addr   (line_addr),
    .line_mask   (line_mask),
    .line_data   (line_data),
    .queue_room  (queue_room),
    .aw_room     (aw_room),
    .aw_valid    (aw_valid),
    .aw_addr     (aw_addr),
    .aw_buffer   (aw_buffer),
    .w_room      (w_room),
    .w_valid     (w_valid),
    .w_data      (w_data),
    .w_mask      (w_mask)
  );

  xfb_axi_wr u_axi_wr (
    .clk                (clk),
    .rst                (rst),
    .aw_room            (aw_room),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_buffer          (aw_buffer),
    .w_room             (w_room),
    .w_valid            (w_valid),
    .w_data             (w_data),
    .w_mask             (w_mask),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awid           (axi_awid),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .aw_handshake       (aw_handshake),
    .err_axi_response   (err_axi_response),
    .err_axi_unexpected (err_axi_unexpected)
  );

  // ------------------------------------------------------------------
  // Register ring and registers
  // ------------------------------------------------------------------
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  xfb_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .clk_rst        (rst)
  );

  xfb_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .ring_req           (ring_req),
    .ring_write         (ring_write),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_rst_n         (ring_rst_n),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .rp                 (rp),
    .retired_count      (retired_count),
    .aw_handshake       (aw_handshake),
    .wp                 (wp),
    .err_beat_order     (err_beat_order),
    .err_credit         (err_credit),
    .err_window         (err_window),
    .err_duplicate      (err_duplicate),
    .err_descriptor     (err_descriptor),
    .err_stride         (err_stride),
    .err_overflow       (err_overflow),
    .err_axi_response   (err_axi_response),
    .err_axi_unexpected (err_axi_unexpected),
    .cfg_base           (cfg_base),
    .cfg_size           (cfg_size),
    .cfg_stride         (cfg_stride),
    .wp_load            (wp_load),
    .wp_load_value      (wp_load_value)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
