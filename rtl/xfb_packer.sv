// ----------------------------------------------------------------------------
// xfb_packer.sv : dword packing into per-buffer 64-byte lines
// ----------------------------------------------------------------------------
module xfb_packer #(
  parameter int RETIRE_WIDTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // List vertices from primitive assembly
  input  logic [RETIRE_WIDTH-1:0]           vtx_valid,
  input  logic [RETIRE_WIDTH-1:0][383:0]    vtx_data,
  input  logic [RETIRE_WIDTH-1:0][43:0]     vtx_descriptor,
  input  logic                              vtx_flush,
  output logic                              pk_ready,

  // Buffer configuration and write pointers
  input  logic [3:0][33:0]                  cfg_base,
  input  logic [3:0][23:0]                  cfg_size,
  input  logic [3:0][6:0]                   cfg_stride,
  input  logic [3:0]                        wp_load,
  input  logic [23:0]                       wp_load_value,
  output logic [3:0][23:0]                  wp,

  // Line queue push, data one cycle after the rest
  output logic                              line_valid,
  output logic [1:0]                        line_buffer,
  output logic [39:6]                       line_addr,
  output logic [15:0]                       line_mask,
  output logic [511:0]                      line_data,
  input  logic                              queue_room,

  // Error events
  output logic [3:0]                        err_stride,
  output logic [3:0][1:0]                   err_overflow
);

  localparam int W      = RETIRE_WIDTH;
  localparam int PIECES = 2 * W;
  localparam int EW     = W + W * 428 + 1;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  // Two entries cover the vertices already sent while the ready register
  // falls: the one in the primitive assembly output register and the one
  // that the ready register still allowed.
  logic [EW-1:0]        in_entry;
  logic                 in_valid;
  logic [1:0][EW-1:0]   skid_entry;
  logic [1:0]           skid_count;
  logic                 skid_wr_ptr;
  logic                 skid_rd_ptr;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_count_next;
  logic [1:0]           skid_gclk;

  always_comb begin
    in_entry[EW-1 -: W + 1] = {vtx_flush, vtx_valid};
    for (int v = 0; v < W; v++) begin
      in_entry[v*428 +: 428] = {vtx_descriptor[v], vtx_data[v]};
    end
  end
  assign in_valid = (|vtx_valid) | vtx_flush;

  logic                 k1_valid;
  logic                 k1_valid_next;
  logic                 k2_valid;
  logic                 k2_full;
  logic                 k2_full_next;
  logic                 k1_load;
  logic                 k1_advance;
  logic [EW-1:0]        k1_in_entry;
  logic                 k1_in_valid;

  // The K1 input select is registered one-hot from the next skid state,
  // with one copy for each group of 128 dword bits, because it fans out to
  // every bit of the entry. The descriptors, vertex valids and flush have a
  // copy of their own, which sits by the K1 pointer logic.
  localparam int CHUNK  = 128;
  localparam int COPIES = (W * 384 + CHUNK - 1) / CHUNK + 1;

  function automatic int copy_of(input int e);
    if ((e >= W * 428) || (e % 428 >= 384)) begin
      return COPIES - 1;
    end
    return ((e / 428) * 384 + e % 428) / CHUNK;
  endfunction

  function automatic logic [2:0] select_of(input logic [1:0] count, input logic pointer);
    return {(count != 2'd0) & pointer, (count != 2'd0) & ~pointer, count == 2'd0};
  endfunction

  logic [COPIES-1:0][2:0]     read_select;
  logic                       skid_rd_ptr_next;

  assign skid_rd_ptr_next = skid_pop ? ~skid_rd_ptr : skid_rd_ptr;

  for (genvar c = 0; c < COPIES; c++) begin : g_read_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[c] <= 3'b001;
      end else begin
        read_select[c] <= select_of(skid_count_next, skid_rd_ptr_next);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < EW; e++) begin
      k1_in_entry[e] = (in_entry[e] & read_select[copy_of(e)][0]) |
                       (skid_entry[0][e] & read_select[copy_of(e)][1]) |
                       (skid_entry[1][e] & read_select[copy_of(e)][2]);
    end
  end

  assign k1_in_valid = (skid_count != 2'd0) | in_valid;
  assign k1_load     = k1_in_valid & ~(k1_valid & k2_full);

  assign skid_pop  = (skid_count != 2'd0) & k1_load;
  assign skid_push = in_valid & ((skid_count != 2'd0) | ~k1_load);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // The ready counts a K1 entry that waits behind two full K2 entries as if
  // it were still in the skid. The packer then takes vertices in exactly the
  // cycles that it would with one K2 entry, and the second entry only lets K1
  // move on without the K3 decision.
  logic [1:0] skid_equivalent;

  assign skid_equivalent = skid_count_next + {1'b0, k1_valid_next & k2_full_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count  <= 2'd0;
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      pk_ready    <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_wr_ptr <= ~skid_wr_ptr;
      end
      skid_rd_ptr <= skid_rd_ptr_next;
      pk_ready <= ({1'b0, skid_equivalent} + {2'b00, pk_ready}) <= 3'd1;
    end
  end

  // Skid entries
  for (genvar e = 0; e < 2; e++) begin : g_skid
    xfb_icg u_icg (
      .clk         (clk),
      .enable      (skid_push & (skid_wr_ptr == e[0])),
      .test_enable (scan_en),
      .gated_clk   (skid_gclk[e])
    );

    logic [EW-1:0] entry_inverted;

    always_ff @(posedge skid_gclk[e]) begin
      entry_inverted <= ~in_entry;
    end

    assign skid_entry[e] = ~entry_inverted;
  end

  // ==========================================================================
  // K1: write pointers, size and stride checks, dword indices
  // ==========================================================================

  logic [W-1:0]                 ki_vertex;
  logic [W-1:0][383:0]          ki_dwords;
  logic [W-1:0][3:0]            ki_mask;
  logic [W-1:0][3:0][3:0]       ki_count;
  logic [W-1:0][3:0][5:0]       ki_offset;
  logic                         ki_flush;

  always_comb begin
    ki_flush  = k1_in_entry[EW-1];
    ki_vertex = k1_in_entry[W*428 +: W];
    for (int v = 0; v < W; v++) begin
      ki_dwords[v] = k1_in_entry[v*428 +: 384];
      ki_mask[v]   = k1_in_entry[v*428 + 384 +: 4];
      for (int b = 0; b < 4; b++) begin
        ki_count[v][b]  = k1_in_entry[v*428 + 384 + 4 + 4*b +: 4];
        ki_offset[v][b] = k1_in_entry[v*428 + 384 + 20 + 6*b +: 6];
      end
    end
  end

  logic [3:0][23:0]             wp_q;
  logic [3:0][23:0]             wp_next;
  logic [W-1:0][3:0]            stride_error;
  logic [W-1:0][3:0]            overflow;
  logic [W-1:0][3:0]            write;
  logic [W-1:0][3:0][23:0]      dword_index;
  logic [W-1:0][3:0][3:0]       start;

  // Rotation in three one-hot steps: by 0, 1 or 2, then 0, 3 or 6, then 0 or 9
  function automatic logic [7:0] rotation_select(input logic [3:0] rotate);
    logic [3:0] rest;
    logic       nine;
    nine = rotate >= 4'd9;
    rest = nine ? rotate - 4'd9 : rotate;
    return {nine, ~nine,
            rest >= 4'd6, rest >= 4'd3 && rest < 4'd6, rest < 4'd3,
            rest == 4'd2 || rest == 4'd5 || rest == 4'd8,
            rest == 4'd1 || rest == 4'd4 || rest == 4'd7,
            rest == 4'd0 || rest == 4'd3 || rest == 4'd6};
  endfunction

  // Pointer chain across the vertices of one cycle. The count of strides
  // taken so far is kept one-hot, so each vertex selects among sums and
  // size checks that are all formed in parallel from the pointer register.
  // The size check folds the limit into one three-input sum, so only its
  // sign needs a carry chain. The check judges the pointer modulo 2^24:
  // where the pointer of the vertex before has wrapped, the unwrapped sum
  // must reach 2^24 rather than 0.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [W:0][24:0]                 reach;
      logic [W:0]                       beyond;
      logic [W:0]                       taken;
      logic [6:0]                       span;
      logic [W-1:0]                     active;
      logic [W-1:0]                     wide;
      logic [(1 << W)-1:0][W-1:0]       guess_far;
      logic [(1 << W)-1:0][W-1:0][W:0]  guess_taken;
      logic [(1 << W)-1:0][W:0]         guess_end;

      for (int k = 0; k <= W; k++) begin
        reach[k] = {1'b0, wp_q[b]} + 25'(k) * {18'd0, cfg_stride[b]};
      end

      beyond[0] = 1'b0;
      for (int k = 1; k <= W; k++) begin
        logic [25:0] margin;
        margin    = {2'b00, wp_q[b]} + 26'(k) * {19'd0, cfg_stride[b]} + {2'b11, ~cfg_size[b]};
        beyond[k] = reach[k-1][24] ? margin[25:24] == 2'b01 : !margin[25];
      end

      // dword slot of the first dword, less its place in the record
      for (int v = 0; v < W; v++) begin
        start[v][b] = 4'd0;
        for (int c = 0; c < b; c++) begin
          start[v][b] = start[v][b] + (ki_mask[v][c] ? ki_count[v][c] : 4'd0);
        end
      end

      // The stride checks come last, as each needs a sum of the record's
      // fields. The chain is worked out for every outcome of the checks
      // and the checks pick one.
      for (int v = 0; v < W; v++) begin
        active[v] = ki_vertex[v] & ki_mask[v][b];
        span      = {1'b0, ki_offset[v][b]} + {3'b000, ki_count[v][b]};
        wide[v]   = span > cfg_stride[b];
      end

      for (int g = 0; g < (1 << W); g++) begin
        taken    = '0;
        taken[0] = 1'b1;
        for (int v = 0; v < W; v++) begin
          logic advance;
          guess_far[g][v]   = 1'b0;
          guess_taken[g][v] = taken;
          for (int k = 0; k <= v; k++) begin
            guess_far[g][v] = guess_far[g][v] | (taken[k] & beyond[k + 1]);
          end
          advance = active[v] & (g[v] | ~guess_far[g][v]);
          taken   = advance ? {taken[W-1:0], 1'b0} : taken;
        end
        guess_end[g] = taken;
      end

      taken = '0;
      for (int g = 0; g < (1 << W); g++) begin
        if (wide == W'(g)) begin
          taken = taken | guess_end[g];
        end
      end

      for (int v = 0; v < W; v++) begin
        logic       too_far;
        logic [W:0] earlier;
        too_far = 1'b0;
        earlier  = '0;
        for (int g = 0; g < (1 << W); g++) begin
          if (wide == W'(g)) begin
            too_far = too_far | guess_far[g][v];
            earlier  = earlier | guess_taken[g][v];
          end
        end
        dword_index[v][b] = '0;
        for (int k = 0; k <= v; k++) begin
          dword_index[v][b] = dword_index[v][b] |
                              ((reach[k][23:0] + {18'd0, ki_offset[v][b]}) & {24{earlier[k]}});
        end
        stride_error[v][b] = active[v] & wide[v];
        overflow[v][b]     = active[v] & ~wide[v] & too_far;
        write[v][b]        = active[v] & ~wide[v] & ~too_far & (ki_count[v][b] != 4'd0);
      end

      wp_next[b] = '0;
      for (int k = 0; k <= W; k++) begin
        wp_next[b] = wp_next[b] | (reach[k][23:0] & {24{taken[k]}});
      end
    end
  end

  // Write pointers
  // A register write wins over the vertices of the same cycle, which used
  // the old value.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        wp_q[b] <= 24'd0;
      end else if (wp_load[b]) begin
        wp_q[b] <= wp_load_value;
      end else if (k1_load) begin
        wp_q[b] <= wp_next[b];
      end
    end
  end

  assign wp = wp_q;

  // Error events
  // Every pair of list vertex and buffer counts once. The pairs in error are
  // held with the K1 register and counted in the cycle after the load.
  logic                         k1_loaded;
  logic [W-1:0][3:0]            k1_stride_error;
  logic [W-1:0][3:0]            k1_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      k1_loaded <= 1'b0;
    end else begin
      k1_loaded <= k1_load;
    end
  end

  always_comb begin
    err_stride = 4'd0;
    for (int b = 0; b < 4; b++) begin
      err_overflow[b] = 2'd0;
      for (int v = 0; v < W; v++) begin
        err_stride      = err_stride + 4'(k1_stride_error[v][b] & k1_loaded);
        err_overflow[b] = err_overflow[b] + 2'(k1_overflow[v][b] & k1_loaded);
      end
    end
  end

  // K1 register
  logic                         k1_flush;
  logic [W-1:0][383:0]          k1_dwords;
  logic [W-1:0][3:0]            k1_write;
  logic [W-1:0][3:0][23:0]      k1_index;
  logic [W-1:0][3:0][3:0]       k1_count;
  logic [W-1:0][3:0][3:0]       k1_start;
  logic                         k1_gclk;

  xfb_icg u_k1_icg (
    .clk         (clk),
    .enable      (k1_load),
    .test_enable (scan_en),
    .gated_clk   (k1_gclk)
  );

  always_ff @(posedge k1_gclk) begin
    k1_flush           <= ki_flush;
    k1_dwords          <= ki_dwords;
    k1_write           <= write;
    k1_index           <= dword_index;
    k1_count           <= ki_count;
    k1_start           <= start;
    k1_stride_error    <= stride_error;
    k1_overflow        <= overflow;
  end

  assign k1_valid_next = k1_load | (k1_valid & ~k1_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= k1_valid_next;
    end
  end

  // ==========================================================================
  // K2: line addresses, line groups
  // ==========================================================================

  logic [3:0][PIECES-1:0][33:0]   group_addr;
  logic [3:0][PIECES-1:0][15:0]   group_mask;
  logic [3:0][PIECES-1:0][15:0]   group_second;
  logic [3:0][PIECES-1:0]         group_full;
  logic [3:0][2:0]                group_count;
  logic [3:0]                     group_continue;
  logic [3:0][33:0]               last_addr;
  logic [3:0][33:0]               tail_addr;

  // The line after a given one, tested bit by bit from the carry that each
  // bit must receive, so the compare does not wait for an incrementer
  function automatic logic line_follows(input logic [19:0] line, input logic [19:0] later);
    logic [19:0] carry;
    carry = {line[19:1] & ~later[19:1], line[0] | ~later[0]};
    return (line ^ later ^ 20'd1) == {carry[18:0], 1'b0};
  endfunction

  // Rotation of each vertex for each buffer, from the low index bits. It is
  // formed here rather than in K1 to keep it off the write pointer chain.
  logic [W-1:0][3:0][7:0]         rotate_select;

  always_comb begin
    for (int v = 0; v < W; v++) begin
      for (int b = 0; b < 4; b++) begin
        rotate_select[v][b] = rotation_select(k1_index[v][b][3:0] - k1_start[v][b]);
      end
    end
  end

  // Pieces in address order: each vertex gives its first line and the next
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [PIECES-1:0]            piece_used;
      logic [PIECES-1:0]            piece_join;
      logic [PIECES-1:0][15:0]      piece_mask;
      logic [PIECES-1:0][33:0]      piece_addr;
      logic [PIECES-1:0][2:0]       piece_group;
      logic [19:0]                  last_line;
      logic                         last_crosses;
      logic                         have_last;
      logic [2:0]                   count;

      have_last    = 1'b0;
      last_line    = 20'd0;
      last_crosses = 1'b0;
      last_addr[b] = tail_addr[b];
      for (int v = 0; v < W; v++) begin
        logic [31:0] span;
        logic [19:0] line;
        logic [15:0] ones;
        logic        crosses;
        logic        follows;
        ones    = 16'((17'd1 << k1_count[v][b]) - 17'd1);
        span    = {16'd0, ones} << k1_index[v][b][3:0];
        line    = k1_index[v][b][23:4];
        crosses = |span[31:16];
        piece_used[2*v]     = k1_write[v][b];
        piece_used[2*v+1]   = k1_write[v][b] & crosses;
        follows             = line_follows(last_line, line);
        piece_join[2*v]     = k1_write[v][b] & have_last & (last_crosses ? follows : line == last_line);
        piece_join[2*v+1]   = 1'b0;
        piece_mask[2*v]     = span[15:0];
        piece_mask[2*v+1]   = span[31:16];
        piece_addr[2*v]     = cfg_base[b] + {14'd0, line};
        piece_addr[2*v+1]   = cfg_base[b] + {14'd0, line} + 34'd1;
        if (k1_write[v][b]) begin
          have_last    = 1'b1;
          last_line    = line;
          last_crosses = crosses;
          last_addr[b] = crosses ? piece_addr[2*v+1] : piece_addr[2*v];
        end
      end

      // group of each piece; a joining piece shares the group before it
      count = 3'd0;
      for (int p = 0; p < PIECES; p++) begin
        piece_group[p] = piece_join[p] ? count - 3'd1 : count;
        if (piece_used[p] & ~piece_join[p]) begin
          count = count + 3'd1;
        end
      end
      group_count[b] = count;

      for (int g = 0; g < PIECES; g++) begin
        group_addr[b][g]   = 34'd0;
        group_mask[b][g]   = 16'd0;
        group_second[b][g] = 16'd0;
        for (int p = 0; p < PIECES; p++) begin
          if (piece_used[p] & (piece_group[p] == 3'(g))) begin
            group_mask[b][g] = group_mask[b][g] | piece_mask[p];
            if (p >= 2) begin
              group_second[b][g] = group_second[b][g] | piece_mask[p];
            end
            if (~piece_join[p]) begin
              group_addr[b][g] = group_addr[b][g] | piece_addr[p];
            end
          end
        end
        group_full[b][g] = &group_mask[b][g];
      end

      // first group falls in the line that the buffer's last write left open
      group_continue[b] = group_addr[b][0] == tail_addr[b];
    end
  end

  // K2 entries
  // K2 holds two entries and K3 works on the older one. K1 moves on whenever
  // an entry was free after the last edge, so the K1 and K2 gates open on
  // flops, and the K3 step decision of the cycle reaches only the entry count
  // and the read pointers.
  logic [1:0]                           k2_entry_flush;
  logic [1:0][W-1:0][383:0]             k2_entry_dwords_inverted;
  logic [1:0][W-1:0][3:0][7:0]          k2_entry_rotate;
  logic [1:0][3:0][PIECES-1:0][33:0]    k2_entry_group_addr;
  logic [1:0][3:0][PIECES-1:0][15:0]    k2_entry_group_mask;
  logic [1:0][3:0][PIECES-1:0][15:0]    k2_entry_group_second;
  logic [1:0][3:0][PIECES-1:0]          k2_entry_group_full;
  logic [1:0][3:0][2:0]                 k2_entry_group_count;
  logic [1:0][3:0]                      k2_entry_continue;
  logic                                 k2_write_ptr;
  logic                                 tail_gclk;

  assign k1_advance = k1_valid & ~k2_full;

  // Wide data registers hold their dwords inverted. The kit's flops have an
  // inverted output only, so this saves an inverter on every bit.
  for (genvar e = 0; e < 2; e++) begin : g_k2_entry
    logic                         k2_gclk;
    logic                         flush;
    logic [W-1:0][383:0]          dwords_inverted;
    logic [W-1:0][3:0][7:0]       rotate;
    logic [3:0][PIECES-1:0][33:0] addr;
    logic [3:0][PIECES-1:0][15:0] mask;
    logic [3:0][PIECES-1:0][15:0] second;
    logic [3:0][PIECES-1:0]       full;
    logic [3:0][2:0]              count;
    logic [3:0]                   continues;

    xfb_icg u_k2_icg (
      .clk         (clk),
      .enable      (k1_advance & (k2_write_ptr == e[0])),
      .test_enable (scan_en),
      .gated_clk   (k2_gclk)
    );

    always_ff @(posedge k2_gclk) begin
      flush           <= k1_flush;
      dwords_inverted <= ~k1_dwords;
      rotate          <= rotate_select;
      addr            <= group_addr;
      mask            <= group_mask;
      second          <= group_second;
      full            <= group_full;
      count           <= group_count;
      continues       <= group_continue;
    end

    assign k2_entry_flush[e]           = flush;
    assign k2_entry_dwords_inverted[e] = dwords_inverted;
    assign k2_entry_rotate[e]          = rotate;
    assign k2_entry_group_addr[e]      = addr;
    assign k2_entry_group_mask[e]      = mask;
    assign k2_entry_group_second[e]    = second;
    assign k2_entry_group_full[e]      = full;
    assign k2_entry_group_count[e]     = count;
    assign k2_entry_continue[e]        = continues;
  end

  xfb_icg u_tail_icg (
    .clk         (clk),
    .enable      (k1_advance),
    .test_enable (scan_en),
    .gated_clk   (tail_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_addr <= last_addr;
  end

  // Older entry
  // Each buffer's K3 logic, each vertex's dwords and the flush have their
  // own copy of the read pointer, so that the select reaches K3 no later
  // than the entry data.
  localparam int HEADS = 4 + W + 1;

  logic                           k2_flush;
  logic [W-1:0][383:0]            k2_dwords_inverted;
  logic [W-1:0][3:0][7:0]         k2_rotate;
  logic [3:0][PIECES-1:0][33:0]   k2_group_addr;
  logic [3:0][PIECES-1:0][15:0]   k2_group_mask;
  logic [3:0][PIECES-1:0][15:0]   k2_group_second;
  logic [3:0][PIECES-1:0]         k2_group_full;
  logic [3:0][2:0]                k2_group_count;
  logic [3:0]                     k2_continue;
  logic                           k2_retire;
  logic [HEADS-1:0]               k2_read_ptr;

  for (genvar h = 0; h < HEADS; h++) begin : g_k2_read_ptr
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        k2_read_ptr[h] <= 1'b0;
      end else if (k2_retire) begin
        k2_read_ptr[h] <= ~k2_read_ptr[h];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      k2_group_addr[b]   = k2_entry_group_addr[k2_read_ptr[b]][b];
      k2_group_mask[b]   = k2_entry_group_mask[k2_read_ptr[b]][b];
      k2_group_second[b] = k2_entry_group_second[k2_read_ptr[b]][b];
      k2_group_full[b]   = k2_entry_group_full[k2_read_ptr[b]][b];
      k2_group_count[b]  = k2_entry_group_count[k2_read_ptr[b]][b];
      k2_continue[b]     = k2_entry_continue[k2_read_ptr[b]][b];
    end
    for (int v = 0; v < W; v++) begin
      k2_dwords_inverted[v] = k2_entry_dwords_inverted[k2_read_ptr[4 + v]][v];
      k2_rotate[v]          = k2_entry_rotate[k2_read_ptr[4 + v]][v];
    end
    k2_flush = k2_entry_flush[k2_read_ptr[HEADS-1]];
  end

  // Entry count
  logic [1:0] k2_count;
  logic [1:0] k2_count_next;

  assign k2_count      = {k2_full, k2_valid & ~k2_full};
  assign k2_count_next = k2_count + {1'b0, k1_advance} - {1'b0, k2_retire};
  assign k2_full_next  = k2_count_next == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      k2_valid     <= 1'b0;
      k2_full      <= 1'b0;
      k2_write_ptr <= 1'b0;
    end else begin
      k2_valid <= k2_count_next != 2'd0;
      k2_full  <= k2_full_next;
      if (k1_advance) begin
        k2_write_ptr <= ~k2_write_ptr;
      end
    end
  end

  // ==========================================================================
  // K3: line decisions, K4: dwords rotated and merged into the lines
  // ==========================================================================

  // K3 decides each step from the line masks and registers a select for
  // every dword slot, and K4 moves the data one edge later. The line data
  // spans the whole packer band, so a select decided and used in one cycle
  // would not reach it in time.

  // K2 dwords held for the K4 merge. The record dwords cross K2 unrotated,
  // which keeps one copy of each vertex instead of one for every buffer.
  logic [W-1:0][383:0]            k4_dwords;
  logic [W-1:0][383:0]            k4_dwords_inverted;
  logic [W-1:0][3:0][7:0]         k4_rotate;
  logic                           k4_gclk;

  xfb_icg u_k4_icg (
    .clk         (clk),
    .enable      (k2_valid),
    .test_enable (scan_en),
    .gated_clk   (k4_gclk)
  );

  always_ff @(posedge k4_gclk) begin
    k4_dwords_inverted <= k2_dwords_inverted;
    k4_rotate          <= k2_rotate;
  end

  assign k4_dwords = ~k4_dwords_inverted;

  logic [W-1:0][3:0][15:0][31:0]  aligned;

  // Slot s takes record dword (s - rotate) mod 16; dwords 12 to 15 are zero
  always_comb begin
    for (int v = 0; v < W; v++) begin
      for (int b = 0; b < 4; b++) begin
        logic [15:0][31:0] source;
        logic [15:0][31:0] first;
        logic [15:0][31:0] second;
        for (int s = 0; s < 16; s++) begin
          source[s] = (s < 12) ? k4_dwords[v][32*s +: 32] : 32'd0;
        end
        for (int s = 0; s < 16; s++) begin
          first[s] = '0;
          for (int k = 0; k < 3; k++) begin
            first[s] = first[s] | (source[(s + 16 - k) % 16] & {32{k4_rotate[v][b][k]}});
          end
        end
        for (int s = 0; s < 16; s++) begin
          second[s] = '0;
          for (int k = 0; k < 3; k++) begin
            second[s] = second[s] | (first[(s + 16 - 3 * k) % 16] & {32{k4_rotate[v][b][3 + k]}});
          end
        end
        for (int s = 0; s < 16; s++) begin
          aligned[v][b][s] = (second[s] & {32{k4_rotate[v][b][6]}}) |
                             (second[(s + 16 - 9) % 16] & {32{k4_rotate[v][b][7]}});
        end
      end
    end
  end

  // A step finishes at most one line in each buffer. It is taken only when
  // every buffer that finishes a line has its holding line empty or leaving
  // in the same cycle; otherwise the whole step waits, so a holding line is
  // never overwritten.
  logic [3:0]               asm_valid;
  logic [3:0]               asm_valid_copy;
  logic [3:0][33:0]         asm_addr;
  logic [3:0][15:0]         asm_mask;
  logic [3:0][15:0][31:0]   asm_data;
  logic [3:0][2:0]          cursor;

  logic [3:0]               hold_valid;
  logic [3:0][33:0]         hold_addr;
  logic [3:0][15:0]         hold_mask;
  logic [3:0][15:0][31:0]   hold_data;
  logic [3:0]               hold_leave;

  logic [3:0]               finish;
  logic [3:0]               done;
  logic [3:0]               work;
  logic [3:0][2:0]          cursor_next;
  logic [3:0]               asm_valid_next;
  logic [3:0][33:0]         asm_addr_next;
  logic [3:0][15:0]         asm_mask_next;
  logic [3:0][15:0][2:0]    asm_pick;
  logic [3:0][15:0][31:0]   asm_data_next;
  logic [3:0][33:0]         hold_addr_next;
  logic [3:0][15:0]         hold_mask_next;
  logic [3:0][15:0][2:0]    hold_pick;
  logic [3:0][15:0][31:0]   hold_data_next;
  logic                     step;

  // Groups padded to eight so that every cursor value reads an empty group
  logic [3:0][7:0][33:0]    entry_addr;
  logic [3:0][7:0][15:0]    entry_mask;
  logic [3:0][7:0][15:0]    entry_second;
  logic [3:0][7:0]          entry_full;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < 8; g++) begin
        entry_addr[b][g]   = (g < PIECES) ? k2_group_addr[b][g % PIECES] : 34'd0;
        entry_mask[b][g]   = (g < PIECES) ? k2_group_mask[b][g % PIECES] : 16'd0;
        entry_second[b][g] = (g < PIECES) ? k2_group_second[b][g % PIECES] : 16'd0;
        entry_full[b][g]   = (g < PIECES) ? k2_group_full[b][g % PIECES] : 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0]   count;
      logic [2:0]   at;
      logic [2:0]   install_at;
      logic         current;
      logic         following;
      logic         continues;
      logic [15:0]  merged_mask;
      logic         merged_full;
      logic         more;
      logic         install;
      logic         full_after;
      logic [15:0]  take;
      logic [15:0]  second;
      logic [15:0]  second_install;
      logic         valid_copy;
      logic         continues_copy;
      logic         finish_copy;
      logic [2:0]   install_copy;

      count     = k2_group_count[b];
      at        = cursor[b];
      current   = at < count;
      following = (at + 3'd1) < count;

      // First group of the entry continues the assembly line. The address
      // compare is done in K2 against the last line written to the buffer,
      // which is the assembly line's address whenever that line is valid.
      // Every use of the flag is qualified by the K2 valid bit further on,
      // which keeps that register off the data selects.
      continues   = asm_valid[b] & ~(&asm_mask[b]) & (at == 3'd0) & (count != 3'd0) & k2_continue[b];
      merged_mask = asm_mask[b] | (continues ? entry_mask[b][0] : 16'd0);
      merged_full = &merged_mask;

      if (asm_valid[b]) begin
        more       = continues ? (count > 3'd1) : current;
        finish[b]  = k2_valid & (merged_full | more | k2_flush);
        install    = finish[b] & more;
        install_at = continues ? 3'd1 : at;
      end else begin
        more       = following;
        finish[b]  = k2_valid & current & (entry_full[b][at] | following | k2_flush);
        install    = finish[b] & following;
        install_at = at + 3'd1;
      end
      work[b] = k2_valid & (asm_valid[b] | current);

      // cursor and assembly line after the step
      if (asm_valid[b]) begin
        cursor_next[b] = at + {2'd0, continues} + {2'd0, install};
      end else if (current) begin
        cursor_next[b] = at + 3'd1 + {2'd0, install};
      end else begin
        cursor_next[b] = at;
      end

      if (finish[b]) begin
        asm_valid_next[b] = install;
        asm_addr_next[b]  = entry_addr[b][install_at];
        asm_mask_next[b]  = install ? entry_mask[b][install_at] : 16'd0;
        full_after        = install & entry_full[b][install_at];
      end else begin
        asm_valid_next[b] = asm_valid[b] | current;
        asm_addr_next[b]  = asm_valid[b] ? asm_addr[b] : entry_addr[b][at];
        asm_mask_next[b]  = asm_valid[b] ? merged_mask : entry_mask[b][at];
        full_after        = asm_valid[b] ? merged_full : entry_full[b][at];
      end
      done[b] = (cursor_next[b] == count) & ~(asm_valid_next[b] & (full_after | k2_flush));

      hold_addr_next[b] = asm_valid[b] ? asm_addr[b] : entry_addr[b][at];
      hold_mask_next[b] = asm_valid[b] ? merged_mask : entry_mask[b][at];

      // dword sources: the assembly line, or a vertex's aligned dwords
      // The slot selects take their own copy of the valid bit, which keeps
      // their fan-out off the step decision. The copy ignores the K2 valid
      // bit, as the lines load only while it is set.
      valid_copy     = asm_valid_copy[b];
      continues_copy = valid_copy & ~(&asm_mask[b]) & (at == 3'd0) & (count != 3'd0) & k2_continue[b];
      if (valid_copy) begin
        finish_copy  = (&(asm_mask[b] | (continues_copy ? entry_mask[b][0] : 16'd0))) |
                       (continues_copy ? (count > 3'd1) : current) | k2_flush;
        install_copy = continues_copy ? 3'd1 : at;
      end else begin
        finish_copy  = current & (entry_full[b][at] | following | k2_flush);
        install_copy = at + 3'd1;
      end
      take           = ~{16{valid_copy}} | ({16{continues_copy}} & entry_mask[b][0]);
      second         = entry_second[b][at];
      second_install = entry_second[b][install_copy];
      for (int s = 0; s < 16; s++) begin
        logic [2:0]   install_select;
        if (W > 1) begin
          hold_pick[b][s] = {~take[s], take[s] & second[s], take[s] & ~second[s]};
          install_select  = {1'b0, second_install[s], ~second_install[s]};
        end else begin
          hold_pick[b][s] = {~take[s], 1'b0, take[s]};
          install_select  = 3'b001;
        end
        asm_pick[b][s] = finish_copy ? install_select : hold_pick[b][s];
      end
    end
  end

  // K4 slot selects and line loads
  logic [3:0][15:0][2:0]    k4_asm_pick;
  logic [3:0][15:0][2:0]    k4_hold_pick;
  logic [3:0]               k4_asm_load;
  logic [3:0]               k4_hold_load;

  always_ff @(posedge clk) begin
    k4_asm_pick  <= asm_pick;
    k4_hold_pick <= hold_pick;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k4_asm_load  <= 4'd0;
      k4_hold_load <= 4'd0;
    end else begin
      k4_asm_load  <= {4{step}} & work;
      k4_hold_load <= {4{step}} & finish;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 16; s++) begin
        hold_data_next[b][s] = (aligned[0][b][s] & {32{k4_hold_pick[b][s][0]}}) |
                               (aligned[W-1][b][s] & {32{k4_hold_pick[b][s][1]}}) |
                               (asm_data[b][s] & {32{k4_hold_pick[b][s][2]}});
        asm_data_next[b][s]  = (aligned[0][b][s] & {32{k4_asm_pick[b][s][0]}}) |
                               (aligned[W-1][b][s] & {32{k4_asm_pick[b][s][1]}}) |
                               (asm_data[b][s] & {32{k4_asm_pick[b][s][2]}});
      end
    end
  end

  always_comb begin
    step = 1'b1;
    for (int b = 0; b < 4; b++) begin
      step = step & (~finish[b] | ~hold_valid[b] | hold_leave[b]);
    end
  end

  assign k2_retire = k2_valid & step & (&done);

  for (genvar b = 0; b < 4; b++) begin : g_line
    logic asm_gclk;
    logic hold_gclk;
    logic asm_data_gclk;
    logic hold_data_gclk;

    xfb_icg u_asm_icg (
      .clk         (clk),
      .enable      (step & work[b]),
      .test_enable (scan_en),
      .gated_clk   (asm_gclk)
    );

    xfb_icg u_hold_icg (
      .clk         (clk),
      .enable      (step & finish[b]),
      .test_enable (scan_en),
      .gated_clk   (hold_gclk)
    );

    xfb_icg u_asm_data_icg (
      .clk         (clk),
      .enable      (k4_asm_load[b]),
      .test_enable (scan_en),
      .gated_clk   (asm_data_gclk)
    );

    xfb_icg u_hold_data_icg (
      .clk         (clk),
      .enable      (k4_hold_load[b]),
      .test_enable (scan_en),
      .gated_clk   (hold_data_gclk)
    );

    logic [33:0]        asm_addr_q;
    logic [15:0]        asm_mask_q;
    logic [15:0][31:0]  asm_data_inverted;
    logic [33:0]        hold_addr_q;
    logic [15:0]        hold_mask_q;
    logic [15:0][31:0]  hold_data_inverted;

    // The mask is read only while the line is valid, so it needs no reset
    always_ff @(posedge asm_gclk) begin
      asm_addr_q <= asm_addr_next[b];
      asm_mask_q <= asm_mask_next[b];
    end

    always_ff @(posedge hold_gclk) begin
      hold_addr_q <= hold_addr_next[b];
      hold_mask_q <= hold_mask_next[b];
    end

    always_ff @(posedge asm_data_gclk) begin
      asm_data_inverted <= ~asm_data_next[b];
    end

    always_ff @(posedge hold_data_gclk) begin
      hold_data_inverted <= ~hold_data_next[b];
    end

    assign asm_addr[b]  = asm_addr_q;
    assign asm_mask[b]  = asm_mask_q;
    assign asm_data[b]  = ~asm_data_inverted;
    assign hold_addr[b] = hold_addr_q;
    assign hold_mask[b] = hold_mask_q;
    assign hold_data[b] = ~hold_data_inverted;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        asm_valid_copy[b] <= 1'b0;
      end else if (step & work[b]) begin
        asm_valid_copy[b] <= asm_valid_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        asm_valid[b]  <= 1'b0;
        cursor[b]     <= 3'd0;
        hold_valid[b] <= 1'b0;
      end else begin
        if (step & work[b]) begin
          asm_valid[b] <= asm_valid_next[b];
        end
        if (k2_retire) begin
          cursor[b] <= 3'd0;
        end else if (step & k2_valid) begin
          cursor[b] <= cursor_next[b];
        end
        hold_valid[b] <= (hold_valid[b] & ~hold_leave[b]) | (step & finish[b]);
      end
    end
  end

  // ==========================================================================
  // Q1: oldest holding line to the line queue
  // ==========================================================================

  // older[i][j], i < j: holding line i was loaded before line j. Lines loaded
  // at one edge are ordered by buffer number.
  logic [3:0][3:0]  older;
  logic [3:0]       oldest;
  logic             push;
  logic [3:0]       hold_load;

  assign hold_load = {4{step}} & finish;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = hold_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~hold_valid[j] | ((i < j) ? older[i][j] : ~older[j][i]));
        end
      end
    end
  end

  assign push       = queue_room & (|hold_valid);
  assign hold_leave = {4{push}} & oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (hold_load[i]) begin
            older[i][j] <= hold_load[j];
          end else if (hold_load[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    line_valid  = push;
    line_buffer = 2'd0;
    line_addr   = '0;
    line_mask   = 16'd0;
    for (int b = 0; b < 4; b++) begin
      if (oldest[b]) begin
        line_buffer = line_buffer | 2'(b);
        line_addr   = line_addr | hold_addr[b];
        line_mask   = line_mask | hold_mask[b];
      end
    end
  end

  // Line data follows its push by one cycle, as the K4 merge does
  logic [3:0] pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 4'd0;
    end else begin
      pushed <= hold_leave;
    end
  end

  always_comb begin
    line_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (pushed[b]) begin
        line_data = line_data | hold_data[b];
      end
    end
  end

endmodule
