// ----------------------------------------------------------------------------
// xfb_prim_asm.sv : strip and fan unrolling into list vertices
// ----------------------------------------------------------------------------
module xfb_prim_asm #(
  parameter int RETIRE_WIDTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Retired records, straight from the store macros
  input  logic [RETIRE_WIDTH-1:0]           rec_valid,
  input  logic [RETIRE_WIDTH-1:0][447:0]    rec_data,
  output logic                              pa_ready,
  output logic [RETIRE_WIDTH-1:0]           err_descriptor,

  // List vertices to the packer
  output logic [RETIRE_WIDTH-1:0]           vtx_valid,
  output logic [RETIRE_WIDTH-1:0][383:0]    vtx_data,
  output logic [RETIRE_WIDTH-1:0][43:0]     vtx_descriptor,
  output logic                              vtx_flush,
  input  logic                              pk_ready
);

  localparam int W     = RETIRE_WIDTH;
  localparam int ROWS  = 4;
  localparam int DEPTH = ROWS * W;
  localparam int RB    = 434;

  localparam logic [2:0] TOPO_LINE_STRIP     = 3'd3;
  localparam logic [2:0] TOPO_TRIANGLE_STRIP = 3'd4;
  localparam logic [2:0] TOPO_TRIANGLE_FAN   = 3'd5;

  // ==========================================================================
  // Arriving records
  // ==========================================================================

  // Ingress has already checked each descriptor and left the result in record
  // bit 433, which becomes the entry's kept bit. A record with an invalid
  // descriptor still takes its place in the queue, marked, and is dropped inside
  // the window. The entry enables and the arrival count follow rec_valid, the
  // registered advance, alone.
  logic [W-1:0]           accept;
  logic [W-1:0][RB-1:0]   arriving;
  logic [1:0]             incoming_count;

  always_comb begin
    incoming_count = 2'd0;
    for (int k = 0; k < W; k++) begin
      accept[k]      = rec_data[k][RB-1];
      arriving[k]    = rec_data[k][RB-1:0];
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

  // Entry i of the ring sits in bank i mod W, row i / W, so the W records
  // written in one cycle always go to different banks.
  logic [2:0]                     head;
  logic [3:0]                     count;
  logic [1:0]                     begun;
  logic [W-1:0][ROWS-1:0][RB-1:0] entry;

  function automatic logic [2:0] ring(input int place);
    return 3'(place % DEPTH);
  endfunction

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
  // Window
  // ==========================================================================

  // Window position k reads queue entry head + k. The one-hot selects are
  // registered from the next head, so the window mux starts from flops.
  // Each half of the dwords and the descriptor have a select copy of their own.
  localparam int SOURCES = DEPTH;
  localparam int CHUNK   = 192;
  localparam int COPIES  = (428 + CHUNK - 1) / CHUNK;

  logic [SOURCES-1:0][RB-1:0]             source_record;
  logic [COPIES-1:0][W-1:0][SOURCES-1:0]  window_select;
  logic [W-1:0][SOURCES-1:0]              window_select_next;
  logic [W-1:0][427:0]                    window;

  function automatic logic [W-1:0][SOURCES-1:0] window_map(input logic [2:0] first);
    logic [W-1:0][SOURCES-1:0] map;
    map = '0;
    for (int k = 0; k < W; k++) begin
      map[k][int'(ring(int'(first) + k))] = 1'b1;
    end
    return map;
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      source_record[i] = entry[i % W][i / W];
    end
  end

  always_comb begin
    for (int k = 0; k < W; k++) begin
      logic [COPIES*CHUNK-1:0] gathered;
      logic [COPIES*CHUNK-1:0] spread;
      gathered = '0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int c = 0; c < COPIES; c++) begin
          spread[c*CHUNK +: CHUNK] = {CHUNK{window_select[c][k][s]}};
        end
        gathered = gathered | ({{(COPIES*CHUNK-428){1'b0}}, source_record[s][427:0]} & spread);
      end
      window[k] = gathered[427:0];
    end
  end

  // Keep the copies apart through synthesis
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        window_select[c] <= window_map(3'd0);
      end else begin
        window_select[c] <= window_select_next;
      end
    end
  end

  // ==========================================================================
  // Topology state and list vertex selection
  // ==========================================================================

  // Source codes: 0 and 1 are the history vertices, 2 + k is window record k
  localparam int CODES = W + 2;

  typedef struct packed {
    logic [W-1:0]              slot_used;
    logic [W-1:0][CODES-1:0]   slot_select;
    logic [CODES-1:0]          first_select;
    logic [CODES-1:0]          second_select;
    logic                      flush;
    logic [1:0]                consumed;
    logic [1:0]                begun_next;
    logic                      strip_first;
    logic [2:0]                strip_topology;
    logic [1:0]                strip_index;
    logic                      strip_odd;
  } outcome_t;

  typedef struct packed {
    logic [W-1:0]          valid;
    logic [W-1:0]          ending;
    logic [W-1:0]          restart;
    logic [W-1:0][2:0]     topology;
    logic [W-1:0]          kept;
    logic                  first_of_strip;
    logic [2:0]            topology_q;
    logic [1:0]            index_q;
    logic                  odd_q;
    logic [1:0]            begun;
  } view_t;

  typedef struct packed {
    logic                  first_of_strip;
    logic [2:0]            topology_q;
    logic [1:0]            index_q;
    logic                  odd_q;
    logic [1:0]            begun;
    logic [3:0]            count;
  } state_t;

  logic               first_of_strip;
  logic [2:0]         topology_q;
  logic [1:0]         index_q;
  logic               odd_q;
  logic [427:0]       history_first;
  logic [427:0]       history_second;

  // The decision is built once for each data chunk, from its own copies of
  // the state and window select registers, so that every late select drives
  // one chunk only. The copy of the last chunk also drives the control.
  logic [COPIES-2:0][$bits(state_t)-1:0] state_copy;
  logic [COPIES-1:0][$bits(view_t)-1:0]  view;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      view_t  v;
      state_t held;
      if (c < COPIES - 1) begin
        held = state_copy[c % (COPIES - 1)];
      end else begin
        held = {first_of_strip, topology_q, index_q, odd_q, begun, count};
      end
      v.first_of_strip = held.first_of_strip;
      v.topology_q     = held.topology_q;
      v.index_q        = held.index_q;
      v.odd_q          = held.odd_q;
      v.begun          = held.begun;
      for (int k = 0; k < W; k++) begin
        v.valid[k]    = 32'(k) < 32'(held.count);
        v.ending[k]   = 1'b0;
        v.restart[k]  = 1'b0;
        v.topology[k] = 3'd0;
        v.kept[k]     = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          if (window_select[c][k][s]) begin
            v.kept[k]     = v.kept[k] | source_record[s][RB-1];
            v.ending[k]   = v.ending[k] | source_record[s][432];
            v.restart[k]  = v.restart[k] | source_record[s][431];
            v.topology[k] = v.topology[k] | source_record[s][430:428];
          end
        end
      end
      view[c] = v;
    end
  end

  // Number of list vertices of a record as a thermometer code: bit n - 1
  // is set when the record emits at least n vertices
  function automatic logic [2:0] emitted_at_least(input logic kept, input logic [2:0] topology, input logic fresh,
                                                  input logic [1:0] strip_index);
    logic line_strip;
    logic triangle;
    logic second;
    logic third;
    line_strip = topology == TOPO_LINE_STRIP;
    triangle   = (topology == TOPO_TRIANGLE_STRIP) | (topology == TOPO_TRIANGLE_FAN);
    second     = ~fresh;
    third      = ~fresh & (strip_index != 2'd0);
    return {kept & triangle & third,
            kept & ((line_strip & second) | (triangle & third)),
            kept & ((~line_strip & ~triangle) | (line_strip & second) | (triangle & third))};
  endfunction

  // Source codes of a record's list vertices, in order
  function automatic logic [2:0][1:0] source_codes(input logic [2:0] topology, input logic odd,
                                                   input logic [1:0] first_code, input logic [1:0] second_code,
                                                   input logic [1:0] own);
    case (topology)
      TOPO_LINE_STRIP:     return {own, own, second_code};
      TOPO_TRIANGLE_STRIP: return odd ? {own, first_code, second_code} : {own, second_code, first_code};
      TOPO_TRIANGLE_FAN:   return {own, second_code, first_code};
      default:             return {own, own, own};
    endcase
  endfunction

  // Emission of the window. Both window records are worked out side by
  // side: the second one takes the strip state that the first one leaves,
  // and the slots are filled from the first record's remaining vertices,
  // then from the second's. Counts are kept as thermometer codes to keep the
  // decision shallow.
  function automatic outcome_t emission(input view_t v);
    outcome_t         result;
    logic [W-1:0]     kept;
    logic [2:0]       begun_hot;

    logic             fresh_0;
    logic [1:0]       index_0;
    logic             odd_0;
    logic [3:1]       emits_0;
    logic [2:0][1:0]  source_0;
    logic [W:0]       from_first;
    logic             go_0;
    logic             complete_0;
    logic             first_0;
    logic [2:0]       topology_0;
    logic [1:0]       strip_index_0;
    logic             strip_odd_0;
    logic [1:0]       first_code_0;
    logic [1:0]       second_code_0;

    logic             fresh_1;
    logic [1:0]       index_1;
    logic             odd_1;
    logic [3:1]       emits_1;
    logic [2:0][1:0]  source_1;
    logic             go_1;
    logic             complete_1;
    logic [1:0]       room_1;
    logic [1:0]       first_code_1;
    logic [1:0]       second_code_1;

    result = '0;
    kept   = v.kept;
    begun_hot = {v.begun == 2'd2, v.begun == 2'd1, v.begun == 2'd0};

    // first window record, from the strip state registers
    fresh_0     = v.first_of_strip | v.restart[0] | (v.topology[0] != v.topology_q);
    index_0     = fresh_0 ? 2'd0 : ((v.index_q == 2'd0) ? 2'd1 : 2'd2);
    odd_0       = ~fresh_0 & ~v.odd_q;
    emits_0     = emitted_at_least(kept[0], v.topology[0], fresh_0, v.index_q);
    source_0    = source_codes(v.topology[0], odd_0, 2'd0, 2'd1, 2'd2);
    go_0        = v.valid[0] & pk_ready;

    // slot j still takes a vertex of the first record
    for (int j = 0; j <= W; j++) begin
      from_first[j] = 1'b0;
      for (int b = 0; b < 3; b++) begin
        if (b + j + 1 <= 3) begin
          from_first[j] = from_first[j] | (begun_hot[b] & emits_0[b + j + 1]);
        end
      end
    end
    complete_0 = ~from_first[W];

    first_0       = kept[0] ? v.ending[0] : v.first_of_strip;
    topology_0    = kept[0] ? v.topology[0] : v.topology_q;
    strip_index_0 = kept[0] ? index_0 : v.index_q;
    strip_odd_0   = kept[0] ? odd_0 : v.odd_q;
    first_code_0  = 2'd0;
    if (kept[0] & (v.topology[0] != TOPO_TRIANGLE_FAN)) begin
      first_code_0 = 2'd1;
    end else if (kept[0] & fresh_0) begin
      first_code_0 = 2'd2;
    end
    second_code_0 = kept[0] ? 2'd2 : 2'd1;

    // second window record, from the state the first one leaves
    fresh_1       = 1'b0;
    index_1       = 2'd0;
    odd_1         = 1'b0;
    emits_1       = '0;
    source_1      = '0;
    go_1          = 1'b0;
    complete_1    = 1'b0;
    room_1        = 2'd0;
    first_code_1  = first_code_0;
    second_code_1 = second_code_0;
    if (W > 1) begin
      fresh_1    = kept[0] ? (v.ending[0] | v.restart[W-1] | (v.topology[W-1] != v.topology[0])) :
                             (v.first_of_strip | v.restart[W-1] | (v.topology[W-1] != v.topology_q));
      index_1    = fresh_1 ? 2'd0 : ((strip_index_0 == 2'd0) ? 2'd1 : 2'd2);
      odd_1      = ~fresh_1 & ~strip_odd_0;
      emits_1    = emitted_at_least(kept[W-1], v.topology[W-1], fresh_1, strip_index_0);
      source_1   = source_codes(v.topology[W-1], odd_1, first_code_0, second_code_0, 2'd3);
      go_1       = go_0 & complete_0 & ~(kept[0] & v.ending[0]) & v.valid[W-1];
      room_1     = from_first[0] ? (from_first[1] ? 2'd0 : 2'd1) : 2'd2;
      complete_1 = from_first[0] ? (from_first[1] ? ~emits_1[1] : ~emits_1[2]) : ~emits_1[3];
      if (kept[W-1] & (v.topology[W-1] != TOPO_TRIANGLE_FAN)) begin
        first_code_1 = second_code_0;
      end else if (kept[W-1] & fresh_1) begin
        first_code_1 = 2'd3;
      end
      if (kept[W-1]) begin
        second_code_1 = 2'd3;
      end
    end

    // Slot sources. A slot that carries no vertex takes any source, since
    // its data is not captured as valid.
    for (int j = 0; j < W; j++) begin
      logic [1:0] code;
      code = '0;
      if (from_first[j]) begin
        for (int b = 0; b < 3; b++) begin
          if (b + j < 3) begin
            code = code | (source_0[b + j] & {2{begun_hot[b]}});
          end
        end
      end else if ((j == 0) || from_first[0]) begin
        code = source_1[0];
      end else begin
        code = source_1[W-1];
      end
      result.slot_select[j][int'(code)] = 1'b1;
    end

    // Slot valids are formed as terms gated by go_0 rather than in the if
    // chain above. Window records past the count can be entries never
    // written since reset, and a four-state simulation would carry their
    // unknown fields through the chain into the valids.
    for (int j = 0; j < W; j++) begin
      logic later;
      later               = ((j == 0) || from_first[0]) ? emits_1[1] : emits_1[2];
      result.slot_used[j] = go_0 & (from_first[j] | (go_1 & later));
    end

    // Records consumed and the state they leave
    result.consumed   = 2'd0;
    result.begun_next = v.begun;
    result.flush      = 1'b0;
    if (go_0 & ~complete_0) begin
      result.begun_next = v.begun + 2'(W);
    end else if (go_0) begin
      result.consumed   = 2'd1;
      result.begun_next = 2'd0;
      result.flush      = kept[0] & v.ending[0];
      if (go_1 & complete_1) begin
        result.consumed = 2'd2;
        result.flush    = kept[W-1] & v.ending[W-1];
      end else if (go_1) begin
        result.begun_next = room_1;
      end
    end

    if (result.consumed == 2'd2) begin
      result.strip_first    = kept[W-1] ? v.ending[W-1] : first_0;
      result.strip_topology = kept[W-1] ? v.topology[W-1] : topology_0;
      result.strip_index    = kept[W-1] ? index_1 : strip_index_0;
      result.strip_odd      = kept[W-1] ? odd_1 : strip_odd_0;
      result.first_select[int'(first_code_1)]   = 1'b1;
      result.second_select[int'(second_code_1)] = 1'b1;
    end else begin
      result.strip_first    = first_0;
      result.strip_topology = topology_0;
      result.strip_index    = strip_index_0;
      result.strip_odd      = strip_odd_0;
      result.first_select[int'(first_code_0)]   = 1'b1;
      result.second_select[int'(second_code_0)] = 1'b1;
    end
    return result;
  endfunction

  typedef struct packed {
    logic [W-1:0][CODES-1:0]   slot_select;
    logic [CODES-1:0]          first_select;
    logic [CODES-1:0]          second_select;
  } select_t;

  // Copies other than the last one only give their selects
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic select_t selects_of(input outcome_t full);
    return {full.slot_select, full.first_select, full.second_select};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [COPIES-1:0][$bits(select_t)-1:0] select_copy;
  outcome_t                               outcome;

  always_comb begin
    for (int c = 0; c < COPIES - 1; c++) begin
      select_copy[c] = selects_of(emission(view[c]));
    end
    outcome               = emission(view[COPIES-1]);
    select_copy[COPIES-1] = {outcome.slot_select, outcome.first_select, outcome.second_select};
  end

  logic [1:0]         consumed;

  assign consumed = outcome.consumed;

  // Vertex data by source code
  logic [CODES-1:0][427:0] source_data;

  always_comb begin
    source_data[0] = history_first;
    source_data[1] = history_second;
    for (int k = 0; k < W; k++) begin
      source_data[k + 2] = window[k];
    end
  end

  // Selects come one-hot per code and per chunk
  function automatic logic [427:0] pick(input logic [CODES-1:0][427:0] data,
                                        input logic [COPIES-1:0][CODES-1:0] select);
    logic [COPIES*CHUNK-1:0] result;
    logic [COPIES*CHUNK-1:0] spread;
    result = '0;
    for (int c = 0; c < CODES; c++) begin
      for (int chunk = 0; chunk < COPIES; chunk++) begin
        spread[chunk*CHUNK +: CHUNK] = {CHUNK{select[chunk][c]}};
      end
      result = result | ({{(COPIES*CHUNK-428){1'b0}}, data[c]} & spread);
    end
    return result[427:0];
  endfunction

  logic [W-1:0][COPIES-1:0][CODES-1:0] slot_select;
  logic [COPIES-1:0][CODES-1:0]        first_select;
  logic [COPIES-1:0][CODES-1:0]        second_select;

  always_comb begin
    for (int chunk = 0; chunk < COPIES; chunk++) begin
      select_t part;
      part                 = select_copy[chunk];
      first_select[chunk]  = part.first_select;
      second_select[chunk] = part.second_select;
      for (int j = 0; j < W; j++) begin
        slot_select[j][chunk] = part.slot_select[j];
      end
    end
  end

  // History vertices
  logic history_gclk;

  xfb_icg u_history_icg (
    .clk         (clk),
    .enable      (consumed != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (history_gclk)
  );

  // Held inverted, as the output register below
  logic [427:0] history_first_inverted;
  logic [427:0] history_second_inverted;

  always_ff @(posedge history_gclk) begin
    history_first_inverted  <= ~pick(source_data, first_select);
    history_second_inverted <= ~pick(source_data, second_select);
  end

  assign history_first  = ~history_first_inverted;
  assign history_second = ~history_second_inverted;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_of_strip <= 1'b1;
      topology_q     <= 3'd0;
      index_q        <= 2'd0;
      odd_q          <= 1'b0;
    end else if (consumed != 2'd0) begin
      first_of_strip <= outcome.strip_first;
      topology_q     <= outcome.strip_topology;
      index_q        <= outcome.strip_index;
      odd_q          <= outcome.strip_odd;
    end
  end

  // ==========================================================================
  // Queue pointers and ready
  // ==========================================================================

  // Records reach the queue two edges after the ready register that let
  // retire take them, so only the cycle granted at the last edge is in flight.
  // The ready register still leaves room for W records for each of two
  // granted cycles and for the next one. The extra cycle costs no rate at a
  // queue of 4 x W.
  logic [3:0] count_next;
  logic       pa_ready_last;

  assign count_next = count + {2'b00, incoming_count} - {2'b00, consumed};

  // Next window selects for each possible number of consumed records
  always_comb begin
    window_select_next = '0;
    for (int c = 0; c <= W; c++) begin
      if (consumed == 2'(c)) begin
        window_select_next = window_select_next | window_map(ring(int'(head) + c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= 3'd0;
      count         <= 4'd0;
      begun         <= 2'd0;
      pa_ready      <= 1'b0;
      pa_ready_last <= 1'b0;
    end else begin
      head          <= ring(int'(head) + int'(consumed));
      count         <= count_next;
      begun         <= outcome.begun_next;
      pa_ready      <= (32'(count_next) + W * (32'(pa_ready) + 32'(pa_ready_last) + 1)) <= DEPTH;
      pa_ready_last <= pa_ready;
    end
  end

`ifndef SYNTHESIS
  // Checked from the first reset on, since the flops start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  // Arrivals go to the entries past the held ones, so together they must fit
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (32'(count) + 32'(incoming_count) <= DEPTH)
        else $error("primitive assembly queue holds %0d records and %0d arrive", count, incoming_count);
    end
  end
`endif

  for (genvar c = 0; c < COPIES - 1; c++) begin : g_state
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        state_copy[c] <= {1'b1, 3'd0, 2'd0, 1'b0, 2'd0, 4'd0};
      end else if (consumed != 2'd0) begin
        state_copy[c] <= {outcome.strip_first, outcome.strip_topology, outcome.strip_index, outcome.strip_odd,
                          outcome.begun_next, count_next};
      end else begin
        state_copy[c] <= {first_of_strip, topology_q, index_q, odd_q, outcome.begun_next, count_next};
      end
    end
  end

  // ==========================================================================
  // P2 output register
  // ==========================================================================

  // The output gates open whenever a record is in the window and the packer
  // is ready, a superset of the cycles that emit a vertex, so that each
  // enable is one gate from registers. Data loaded without a vertex is never
  // used, since the packer reads a slot's dwords and descriptor only while its
  // vertex valid is set. Each gate has its own copy of the queue state.
  logic [2*W-1:0] filled;

  for (genvar g = 0; g < 2 * W; g++) begin : g_filled
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        filled[g] <= 1'b0;
      end else begin
        filled[g] <= count_next != 4'd0;
      end
    end
  end

  // The data registers hold their bits inverted. The kit's flops have an
  // inverted output only, so this saves an inverter on every bit.
  logic [W-1:0][427:0] slot_data;
  logic [W-1:0][383:0] vtx_data_inverted;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      slot_data[j] = pick(source_data, slot_select[j]);
    end
  end

  // Descriptors have a register of their own, so that placement can put
  // it beside the packer's pointer logic and the dwords beside the skid.
  logic [W-1:0][43:0]  vtx_descriptor_inverted;

  for (genvar j = 0; j < W; j++) begin : g_output
    logic data_gclk;
    logic descriptor_gclk;

    xfb_icg u_data_icg (
      .clk         (clk),
      .enable      (filled[2*j] & pk_ready),
      .test_enable (scan_en),
      .gated_clk   (data_gclk)
    );

    xfb_icg u_descriptor_icg (
      .clk         (clk),
      .enable      (filled[2*j+1] & pk_ready),
      .test_enable (scan_en),
      .gated_clk   (descriptor_gclk)
    );

    always_ff @(posedge data_gclk) begin
      vtx_data_inverted[j] <= ~slot_data[j][383:0];
    end

    always_ff @(posedge descriptor_gclk) begin
      vtx_descriptor_inverted[j] <= ~slot_data[j][427:384];
    end
  end

  assign vtx_data       = ~vtx_data_inverted;
  assign vtx_descriptor = ~vtx_descriptor_inverted;

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_valid <= '0;
      vtx_flush <= 1'b0;
    end else begin
      vtx_valid <= outcome.slot_used;
      vtx_flush <= outcome.flush;
    end
  end

endmodule
