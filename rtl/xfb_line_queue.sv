// ----------------------------------------------------------------------------
// xfb_line_queue.sv : line store, descriptor queue and read side
// ----------------------------------------------------------------------------
module xfb_line_queue #(
  parameter int ROOM_RESERVE = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // Push from the packer, data one cycle after the rest
  input  logic           line_valid,
  input  logic [1:0]     line_buffer,
  input  logic [39:6]    line_addr,
  input  logic [15:0]    line_mask,
  input  logic [511:0]   line_data,
  output logic           queue_room,

  // Address side, to the AW slice
  input  logic           aw_room,
  output logic           aw_valid,
  output logic [39:6]    aw_addr,
  output logic [1:0]     aw_buffer,

  // Data side, to the W slice one cycle after the read
  input  logic           w_room,
  output logic           w_valid,
  output logic [511:0]   w_data,
  output logic [15:0]    w_mask
);

  localparam int DEPTH      = 64;
  localparam int ROOM_LIMIT = DEPTH - ROOM_RESERVE;

  // Descriptor fields
  localparam int ADDR_LSB   = 0;
  localparam int MASK_LSB   = 34;
  localparam int BUFFER_LSB = 50;
  localparam int WIDTH      = 52;

  logic [5:0]              write_ptr_q;
  logic [5:0]              aw_ptr_q;
  logic [5:0]              w_ptr_q;
  logic [6:0]              aw_count_q;
  logic [6:0]              w_count_q;
  logic [6:0]              aw_count_next;
  logic [6:0]              w_count_next;
  logic                    queue_room_q;
  logic                    w_valid_q;
  logic [15:0]             w_mask_q;
  logic                    aw_take;
  logic                    w_take;
  logic [WIDTH-1:0]        push_entry;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                    data_valid_q;
  logic [5:0]              data_ptr_q;
  logic [511:0]            stored_data;

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  // A queue slot is one row across the eight macros, and macro m holds dwords
  // 2m and 2m+1 of the line. The data is written one edge after the push.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    xfb_sram_64x64 u_sram (
      .clk     (clk),
      .rd_en   (w_take),
      .rd_addr (w_ptr_q),
      .rd_data (stored_data[64*m +: 64]),
      .wr_en   (data_valid_q),
      .wr_addr (data_ptr_q),
      .wr_data (line_data[64*m +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      data_ptr_q <= write_ptr_q;
    end
  end

  // Read bypass
  // A read of the row written at the same edge would return the old row, so
  // the line is taken from a bypass register instead. This happens whenever
  // a line is read in the first cycle after its push.
  logic         bypass_hit_q;
  logic         bypass_gclk;
  logic [511:0] bypass_data_q;
  logic         bypass_hit;

  assign bypass_hit = w_take && data_valid_q && (w_ptr_q == data_ptr_q);

  xfb_icg u_bypass_icg (
    .clk         (clk),
    .enable      (bypass_hit),
    .test_enable (scan_en),
    .gated_clk   (bypass_gclk)
  );

  always_ff @(posedge bypass_gclk) begin
    bypass_data_q <= line_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_hit_q <= 1'b0;
    end else begin
      bypass_hit_q <= bypass_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  assign push_entry = {line_buffer, line_mask, line_addr};

  // One clock gate per entry, so an entry needs no hold multiplexer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] entry_q;

    xfb_icg u_gate (
      .clk         (clk),
      .enable      (line_valid && (write_ptr_q == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= push_entry;
    end

    assign entries[i] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  assign aw_take = (aw_count_q != 7'd0) && aw_room;
  assign w_take  = (w_count_q != 7'd0) && w_room;

  assign aw_count_next = aw_count_q + 7'(line_valid) - 7'(aw_take);
  assign w_count_next  = w_count_q + 7'(line_valid) - 7'(w_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q  <= '0;
      aw_ptr_q     <= '0;
      w_ptr_q      <= '0;
      aw_count_q   <= '0;
      w_count_q    <= '0;
      queue_room_q <= 1'b0;
      w_valid_q    <= 1'b0;
    end else begin
      write_ptr_q  <= write_ptr_q + 6'(line_valid);
      aw_ptr_q     <= aw_ptr_q + 6'(aw_take);
      w_ptr_q      <= w_ptr_q + 6'(w_take);
      aw_count_q   <= aw_count_next;
      w_count_q    <= w_count_next;
      queue_room_q <= (aw_count_next < 7'(ROOM_LIMIT)) && (w_count_next < 7'(ROOM_LIMIT));
      w_valid_q    <= w_take;
    end
  end

  // Mask travels beside the macro read
  always_ff @(posedge clk) begin
    if (w_take) begin
      w_mask_q <= entries[w_ptr_q][MASK_LSB +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign queue_room = queue_room_q;
  assign aw_valid   = aw_take;
  assign aw_addr    = entries[aw_ptr_q][ADDR_LSB +: 34];
  assign aw_buffer  = entries[aw_ptr_q][BUFFER_LSB +: 2];
  assign w_valid    = w_valid_q;
  assign w_data     = bypass_hit_q ? bypass_data_q : stored_data;
  assign w_mask     = w_mask_q;

endmodule
