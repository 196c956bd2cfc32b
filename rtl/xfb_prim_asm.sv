// ----------------------------------------------------------------------------
// xfb_prim_asm.sv : strip and fan unrolling into list vertices
// ----------------------------------------------------------------------------
module xfb_prim_asm #(
  parameter int RETIRE_WIDTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Retired records from the store read registers
  input  logic [RETIRE_WIDTH-1:0]           rec_valid,
  input  logic [RETIRE_WIDTH-1:0][447:0]    rec_data,
  output logic                              pa_ready,
  output logic [RETIRE_WIDTH-1:0]           err_descriptor,

  // List vertices to the packer
  output logic [RETIRE_WIDTH-1:0]           vtx_valid,
  output logic [RETIRE_WIDTH-1:0][427:0]    vtx_data,
  output logic                              vtx_flush,
  input  logic                              pk_ready
);

  localparam int W     = RETIRE_WIDTH;
  localparam int ROWS  = 3;
  localparam int DEPTH = ROWS * W;
  localparam int RB    = 434;

  localparam logic [2:0] TOPO_LINE_STRIP     = 3'd3;
  localparam logic [2:0] TOPO_TRIANGLE_STRIP = 3'd4;
  localparam logic [2:0] TOPO_TRIANGLE_FAN   = 3'd5;

  // ==========================================================================
  // Descriptor check
  // ==========================================================================

  // A record with an invalid descriptor still takes its place in the queue,
  // marked, and is dropped inside the window. Compacting the valid records
  // instead would put the count sum in front of every window select.
  logic [W-1:0]           accept;
  logic [W-1:0][RB-1:0]   arriving;
  logic [1:0]             incoming_count;

  always_comb begin
    incoming_count = 2'd0;
    for (int k = 0; k < W; k++) begin
      logic [5:0] total;
      total = 6'd0;
      for (int b = 0; b < 4; b++) begin
        if (rec_data[k][384 + b]) begin
          total = total + {2'b00, rec_data[k][388 + 4*b +: 4]};
        end
      end
      accept[k]      = rec_valid[k] & (rec_data[k][430:428] < 3'd6) & (total <= 6'd12);
      arriving[k]    = {accept[k], rec_data[k][RB-2:0]};
      incoming_count = incoming_count + {1'b0, rec_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_descriptor <= '0;
    end else begin
      err_descriptor <= rec_valid & ~accept;
    end
  end

  // ==========================================================================
  // Record queue, one bank for each window position
  // ==========================================================================

  // Entry i of the ring sits in bank i mod W, row i / W, so the W records of
  // the window always come from different banks.
  logic [2:0]                     head;
  logic [2:0]                     count;
  logic [1:0]                     begun;
  logic [W-1:0][ROWS-1:0][RB-1:0] entry;
  logic [W-1:0][RB-1:0]           bank_read;
  logic [W-1:0][RB-1:0]           window;
  logic [W-1:0]                   window_valid;

  function automatic logic [2:0] ring(input int place);
    return 3'(place % DEPTH);
  endfunction

  // Window records come from a bank or straight from the read registers
  always_comb begin
    for (int bank = 0; bank < W; bank++) begin
      logic [ROWS-1:0] row_select;
      row_select = '0;
      for (int k = 0; k < W; k++) begin
        if (32'(ring(int'(head) + k)) % W == bank) begin
          row_select = ROWS'(1) << (32'(ring(int'(head) + k)) / W);
        end
      end
      bank_read[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_read[bank] = bank_read[bank] | (entry[bank][row] & {RB{row_select[row]}});
      end
    end

    for (int k = 0; k < W; k++) begin
      window_valid[k] = 32'(k) < 32'(count) + 32'(incoming_count);
      window[k]       = '0;
      for (int bank = 0; bank < W; bank++) begin
        if ((32'(k) < 32'(count)) && (32'(ring(int'(head) + k)) % W == bank)) begin
          window[k] = window[k] | bank_read[bank];
        end
      end
      for (int j = 0; j < W; j++) begin
        if ((32'(k) >= 32'(count)) && (32'(j) == 32'(k) - 32'(count))) begin
          window[k] = window[k] | arriving[j];
        end
      end
    end
  end

  // Writes land at the tail whether or not the record leaves at once: a
  // record taken straight from the window frees its place at the same edge.
  for (genvar bank = 0; bank < W; bank++) begin : g_bank
    logic [RB-1:0] write_data;
    logic [ROWS-1:0] write_rows;

    always_comb begin
      write_data = '0;
      write_rows = '0;
      for (int j = 0; j < W; j++) begin
        if (32'(ring(int'(head) + int'(count) + j)) % W == bank) begin
          write_data = write_data | arriving[j];
          if (rec_valid[j]) begin
            write_rows = write_rows | (ROWS'(1) << (32'(ring(int'(head) + int'(count) + j)) / W));
          end
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic          entry_gclk;
      logic [RB-1:0] entry_q;

      xfb_icg u_icg (
        .clk         (clk),
        .enable      (write_rows[row]),
        .test_enable (scan_en),
        .gated_clk   (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_q <= write_data;
      end

      assign entry[bank][row] = entry_q;
    end
  end

  // ==========================================================================
  // Topology state and list vertex selection
  // ==========================================================================

  // Source codes: 0 and 1 are the history vertices, 2 + k is window record k
  localparam int CODES = W + 2;

  logic               first_of_strip;
  logic [2:0]         topology_q;
  logic [1:0]         index_q;
  logic               odd_q;
  logic [427:0]       history_first;
  logic [427:0]       history_second;

  logic [W-1:0][1:0]  slot_source;
  logic [W-1:0]       slot_used;
  logic               flush;
  logic [1:0]         consumed;
  logic [1:0]         begun_next;
  logic [1:0]         first_code;
  logic [1:0]         second_code;
  logic               strip_first;
  logic [2:0]         strip_topology;
  logic [1:0]         strip_index;
  logic               strip_odd;

  always_comb begin
    int   slot;
    logic stop;

    slot           = 0;
    stop           = ~pk_ready;
    flush          = 1'b0;
    consumed       = 2'd0;
    begun_next     = begun;
    slot_source    = '0;
    slot_used      = '0;
    strip_first    = first_of_strip;
    strip_topology = topology_q;
    strip_index    = index_q;
    strip_odd      = odd_q;
    first_code     = 2'd0;
    second_code    = 2'd1;

    for (int k = 0; k < W; k++) begin
      logic             kept;
      logic [2:0]       topology;
      logic             fresh;
      logic [1:0]       index;
      logic             odd;
      logic [1:0]       own;
      int               emitted;
      logic [2:0][1:0]  source;
      int               skip;
      int               remaining;
      int               take;

      kept     = window[k][RB-1];
      topology = window[k][430:428];
      fresh    = strip_first | window[k][431] | (topology != strip_topology);
      index    = fresh ? 2'd0 : ((strip_index == 2'd0) ? 2'd1 : 2'd2);
      odd      = ~fresh & ~strip_odd;
      own      = 2'(k + 2);

      // list vertices of this record, in order
      case (topology)
        TOPO_LINE_STRIP: begin
          emitted = (index != 2'd0) ? 2 : 0;
          source  = {own, own, second_code};
        end
        TOPO_TRIANGLE_STRIP: begin
          emitted = (index == 2'd2) ? 3 : 0;
          source  = odd ? {own, first_code, second_code} : {own, second_code, first_code};
        end
        TOPO_TRIANGLE_FAN: begin
          emitted = (index == 2'd2) ? 3 : 0;
          source  = {own, second_code, first_code};
        end
        default: begin
          emitted = 1;
          source  = {own, own, own};
        end
      endcase

      if (~kept) begin
        emitted = 0;
      end
      skip      = (k == 0) ? int'(begun) : 0;
      remaining = emitted - skip;
      take      = (remaining < W - slot) ? remaining : W - slot;

      if (window_valid[k] & ~stop) begin
        for (int t = 0; t < W; t++) begin
          if (t < take) begin
            slot_used[slot + t]   = 1'b1;
            slot_source[slot + t] = source[skip + t];
          end
        end
        slot = slot + take;

        if (take == remaining && !kept) begin
          consumed   = 2'(k + 1);
          begun_next = 2'd0;
        end else if (take == remaining) begin
          consumed   = 2'(k + 1);
          begun_next = 2'd0;
          if (topology != TOPO_TRIANGLE_FAN) begin
            first_code = second_code;
          end else if (index == 2'd0) begin
            first_code = own;
          end
          second_code    = own;
          strip_first    = window[k][432];
          strip_topology = topology;
          strip_index    = index;
          strip_odd      = odd;
          if (window[k][432]) begin
            flush = 1'b1;
            stop  = 1'b1;
          end
        end else begin
          begun_next = 2'(skip + take);
          stop       = 1'b1;
        end
      end else begin
        stop = 1'b1;
      end
    end
  end

  // Vertex data by source code
  logic [CODES-1:0][427:0] source_data;

  always_comb begin
    source_data[0] = history_first;
    source_data[1] = history_second;
    for (int k = 0; k < W; k++) begin
      source_data[k + 2] = window[k][427:0];
    end
  end

  function automatic logic [427:0] pick(input logic [CODES-1:0][427:0] data, input logic [1:0] code);
    logic [427:0] result;
    result = '0;
    for (int c = 0; c < CODES; c++) begin
      result = result | (data[c] & {428{code == 2'(c)}});
    end
    return result;
  endfunction

  // History vertices
  logic history_gclk;

  xfb_icg u_history_icg (
    .clk         (clk),
    .enable      (consumed != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (history_gclk)
  );

  always_ff @(posedge history_gclk) begin
    history_first  <= pick(source_data, first_code);
    history_second <= pick(source_data, second_code);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_of_strip <= 1'b1;
      topology_q     <= 3'd0;
      index_q        <= 2'd0;
      odd_q          <= 1'b0;
    end else if (consumed != 2'd0) begin
      first_of_strip <= strip_first;
      topology_q     <= strip_topology;
      index_q        <= strip_index;
      odd_q          <= strip_odd;
    end
  end

  // ==========================================================================
  // Queue pointers and ready
  // ==========================================================================

  // Records reach the window three edges after the ready register that let
  // retire take them, so the ready register leaves room for W records for
  // each of the two cycles already granted and for the next one.
  logic [3:0] count_next;
  logic       pa_ready_last;

  assign count_next = {1'b0, count} + {2'b00, incoming_count} - {2'b00, consumed};

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= 3'd0;
      count         <= 3'd0;
      begun         <= 2'd0;
      pa_ready      <= 1'b0;
      pa_ready_last <= 1'b0;
    end else begin
      head          <= ring(int'(head) + int'(consumed));
      count         <= count_next[2:0];
      begun         <= begun_next;
      pa_ready      <= (32'(count_next) + W * (32'(pa_ready) + 32'(pa_ready_last) + 1)) <= DEPTH;
      pa_ready_last <= pa_ready;
    end
  end

  // ==========================================================================
  // P1 output register
  // ==========================================================================

  logic output_gclk;

  xfb_icg u_output_icg (
    .clk         (clk),
    .enable      (|slot_used),
    .test_enable (scan_en),
    .gated_clk   (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    for (int j = 0; j < W; j++) begin
      vtx_data[j] <= pick(source_data, slot_source[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_valid <= '0;
      vtx_flush <= 1'b0;
    end else begin
      vtx_valid <= slot_used;
      vtx_flush <= flush;
    end
  end

endmodule
