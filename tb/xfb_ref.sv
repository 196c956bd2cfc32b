// ----------------------------------------------------------------------------
// xfb_ref.sv : transaction-level reference model of the block
// ----------------------------------------------------------------------------
package xfb_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int          PORTS         = 4;
  localparam int          BUFFERS       = 4;
  localparam int          INGRESS_DEPTH = 5;
  localparam int          STORE_SLOTS   = 256;
  localparam int          RING_NODE     = 5;
  localparam logic [31:0] ID_VALUE      = 32'h5846_4230;

  // STATUS bits
  localparam int BIT_BEAT_ORDER     = 0;
  localparam int BIT_WINDOW         = 1;
  localparam int BIT_DUPLICATE      = 2;
  localparam int BIT_CREDIT         = 3;
  localparam int BIT_DESCRIPTOR     = 4;
  localparam int BIT_STRIDE         = 5;
  localparam int BIT_AXI_RESPONSE   = 6;
  localparam int BIT_AXI_UNEXPECTED = 7;
  localparam int BIT_OVERFLOW       = 8;

  // Register map
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h01;
  localparam logic [7:0] REG_RETIRE  = 8'h02;
  localparam logic [7:0] REG_RECORDS = 8'h03;
  localparam logic [7:0] REG_LINES   = 8'h04;
  localparam logic [7:0] REG_ERRORS  = 8'h05;
  localparam logic [7:0] REG_BASE_LO = 8'h10;
  localparam logic [7:0] REG_BASE_HI = 8'h11;
  localparam logic [7:0] REG_SIZE    = 8'h12;
  localparam logic [7:0] REG_STRIDE  = 8'h13;
  localparam logic [7:0] REG_WP      = 8'h20;

  // Topologies
  localparam logic [2:0] POINT_LIST     = 3'd0;
  localparam logic [2:0] LINE_LIST      = 3'd1;
  localparam logic [2:0] TRIANGLE_LIST  = 3'd2;
  localparam logic [2:0] LINE_STRIP     = 3'd3;
  localparam logic [2:0] TRIANGLE_STRIP = 3'd4;
  localparam logic [2:0] TRIANGLE_FAN   = 3'd5;

  // Results of one buffer step
  localparam int STEP_WRITTEN  = 0;
  localparam int STEP_STRIDE   = 1;
  localparam int STEP_OVERFLOW = 2;

  // ==========================================================================
  // Timing from the specification
  // ==========================================================================

  // Uncontended record, edges from I1 to R1 (Forsythia-XFB specification, section 3.1)
  localparam int ARRIVAL_TO_RETIRE_EDGES = 3;

  // E(s) to axi_wvalid: 12 cycles to the line queue and 2 from it (Forsythia-XFB interface, section 4.5)
  localparam int INGRESS_TO_QUEUE_EDGES  = 12;
  localparam int QUEUE_TO_W_EDGES        = 2;
  localparam int LATENCY_BOUND           = INGRESS_TO_QUEUE_EDGES + QUEUE_TO_W_EDGES;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [33:0]  line;
    logic [15:0]  mask;
    logic [511:0] data;
    logic         full;
    logic [63:0]  ref_edge;
    logic         queue_idle;
    logic [8:0]   last_seq;
    logic [63:0]  last_arrival;
  } line_t;

  typedef line_t line_q_t [$];

  typedef struct {
    logic [39:0] base;
    logic [23:0] size;
    logic [6:0]  stride;
    logic [23:0] wp;
    bit          open;
    line_t       current;
  } buffer_state_t;

  // One buffer's share of a list vertex, or an end-of-draw flush
  typedef struct packed {
    logic         flush;
    logic [3:0]   count;
    logic [5:0]   offset;
    logic [383:0] dwords;
    logic [63:0]  ref_edge;
    logic [8:0]   last_seq;
    logic [63:0]  last_arrival;
  } buffer_step_t;

  typedef buffer_step_t buffer_step_q_t [$];

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  function automatic logic [63:0] make_descriptor(logic [3:0] mask, logic [15:0] counts, logic [23:0] offsets,
                                                  logic [2:0] topology, logic restart, logic end_of_draw);
    logic [63:0] d;
    d = '0;
    d[3:0] = mask;
    for (int b = 0; b < BUFFERS; b++) begin
      d[4*b+4 +: 4]  = counts[4*b +: 4];
      d[6*b+20 +: 6] = offsets[6*b +: 6];
    end
    d[46:44] = topology;
    d[47]    = restart;
    d[48]    = end_of_draw;
    return d;
  endfunction

  function automatic int desc_count(logic [63:0] d, int b);
    return int'(d[4*b+4 +: 4]);
  endfunction

  function automatic int desc_offset(logic [63:0] d, int b);
    return int'(d[6*b+20 +: 6]);
  endfunction

  function automatic bit desc_invalid(logic [63:0] d);
    int total;
    total = 0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (d[b]) total += desc_count(d, b);
    end
    return (d[46:44] > 3'd5) || (total > 12);
  endfunction

  // ==========================================================================
  // One buffer step (interface section 4.3 and 4.4)
  // ==========================================================================

  // A line is stamped with E of the record at which it finishes
  function automatic void finish_line(ref buffer_state_t s, ref line_q_t out, input buffer_step_t step);
    s.current.ref_edge     = step.ref_edge;
    s.current.last_seq     = step.last_seq;
    s.current.last_arrival = step.last_arrival;
    out.push_back(s.current);
    s.open = 0;
  endfunction

  function automatic int buffer_step(ref buffer_state_t s, input buffer_step_t step, ref line_q_t out);
    logic [41:0] byte_address;
    logic [39:0] address;
    int          index;

    if (step.flush) begin
      if (s.open) finish_line(s, out, step);
      return STEP_WRITTEN;
    end

    if (int'(step.offset) + int'(step.count) > int'(s.stride)) begin
      s.wp = s.wp + 24'(s.stride);
      return STEP_STRIDE;
    end

    if ({1'b0, s.wp} + {18'b0, s.stride} > {1'b0, s.size}) begin
      return STEP_OVERFLOW;
    end

    for (int j = 0; j < int'(step.count); j++) begin
      byte_address = {2'b0, s.base} + ({18'b0, s.wp} + 42'(step.offset) + 42'(j)) * 42'd4;
      address      = byte_address[39:0];
      index        = int'(address[5:2]);
      if (s.open && s.current.line != address[39:6]) finish_line(s, out, step);
      if (!s.open) begin
        s.open               = 1;
        s.current.line       = address[39:6];
        s.current.mask       = '0;
        s.current.data       = '0;
        s.current.full       = 0;
        s.current.queue_idle = 0;
      end
      s.current.data[32*index +: 32] = step.dwords[32*j +: 32];
      s.current.mask[index]          = 1'b1;
      if (s.current.mask == 16'hffff) begin
        s.current.full = 1;
        finish_line(s, out, step);
      end
    end

    s.wp = s.wp + 24'(s.stride);
    return STEP_WRITTEN;
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  class xfb_ref;

    // Registers
    buffer_state_t buffer [BUFFERS];
    logic [11:0]   status;
    logic [31:0]   errors;
    logic [31:0]   records;
    logic [31:0]   lines;
    int            event_count [12];

    // Ingress, as the block sees each port
    int            outstanding  [PORTS];
    bit            held         [PORTS];
    logic [8:0]    held_seq     [PORTS];
    logic [223:0]  held_data    [PORTS];
    bit            dropping     [PORTS];
    logic [8:0]    dropping_seq [PORTS];

    // Store and retire
    bit            slot_valid          [STORE_SLOTS];
    logic [447:0]  slot_record         [STORE_SLOTS];
    logic [63:0]   slot_arrival        [STORE_SLOTS];
    bit            slot_retired        [STORE_SLOTS];
    logic [8:0]    retired_seq         [STORE_SLOTS];
    logic [63:0]   retired_edge        [STORE_SLOTS];
    logic [63:0]   retired_first_edge  [STORE_SLOTS];
    bit            retire_hint_valid   [STORE_SLOTS];
    logic [8:0]    retire_hint_seq     [STORE_SLOTS];
    logic [63:0]   retire_hint_edge    [STORE_SLOTS];
    logic [8:0]    rp;
    longint        retired_total;

    // In-order retire edges E(s-1) and E(s-2), and E of the record retiring now
    logic [63:0]   retire_edge_1;
    logic [63:0]   retire_edge_2;
    logic [63:0]   retire_edge;
    logic [8:0]    retire_seq;
    logic [63:0]   retire_arrival;

    // Ideal line queue, one line a cycle: first free edge, and the group of lines finished at one E
    logic [63:0]   queue_free_edge;
    logic [63:0]   queue_group_edge;
    bit            queue_group_idle;


    // Primitive assembly
    bit            first_vertex;
    logic [2:0]    previous_topology;
    bit            previous_end;
    int            strip_index;
    logic [447:0]  fan_first;
    logic [447:0]  history1;
    logic [447:0]  history2;

    // Finished lines, oldest first, per buffer
    line_q_t       expected [BUFFERS];

    // Steps kept for a register write that meets vertices in flight
    bit             recording   [BUFFERS];
    buffer_state_t  record_start[BUFFERS];
    buffer_step_q_t steps       [BUFFERS];

    // Faults found by the model itself
    string         failures [$];

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset();
      for (int b = 0; b < BUFFERS; b++) begin
        buffer[b].base    = '0;
        buffer[b].size    = '0;
        buffer[b].stride  = '0;
        buffer[b].wp      = '0;
        buffer[b].open    = 0;
        buffer[b].current = '0;
        expected[b].delete();
        recording[b] = 0;
        steps[b].delete();
      end
      status  = '0;
      errors  = '0;
      records = '0;
      lines   = '0;
      for (int i = 0; i < 12; i++) event_count[i] = 0;
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p]  = 0;
        held[p]         = 0;
        held_seq[p]     = '0;
        held_data[p]    = '0;
        dropping[p]     = 0;
        dropping_seq[p] = '0;
      end
      for (int s = 0; s < STORE_SLOTS; s++) begin
        slot_valid[s]         = 0;
        slot_record[s]        = '0;
        slot_arrival[s]       = '0;
        slot_retired[s]       = 0;
        retired_seq[s]        = '0;
        retired_edge[s]       = '0;
        retired_first_edge[s] = '0;
        retire_hint_valid[s]  = 0;
        retire_hint_seq[s]    = '0;
        retire_hint_edge[s]   = '0;
      end
      rp                = '0;
      retired_total     = 0;
      retire_edge_1     = '0;
      retire_edge_2     = '0;
      retire_edge       = '0;
      retire_seq        = '0;
      retire_arrival    = '0;
      queue_free_edge   = '0;
      queue_group_edge  = '0;
      queue_group_idle  = 0;
      first_vertex      = 1;
      previous_topology = '0;
      previous_end      = 0;
      strip_index       = 0;
      fan_first         = '0;
      history1          = '0;
      history2          = '0;
    endfunction

    function void add_event(int bit_number);
      status[bit_number] = 1'b1;
      errors             = errors + 32'd1;
      event_count[bit_number]++;
    endfunction

    // WINDOW and DUPLICATE count once for each dropped record
    function void add_bank_event(int bit_number, logic [8:0] seq, logic [63:0] edge_number);
      add_event(bit_number);
    endfunction

    function bit in_window(logic [8:0] seq);
      logic [8:0] distance;
      distance = seq - rp;
      return distance < 9'd256;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress (interface sections 2.1, 3.3 and 7)
    // ------------------------------------------------------------------------

    function void credit_pulse(int p);
      outstanding[p]++;
      if (outstanding[p] > INGRESS_DEPTH) begin
        failures.push_back($sformatf("port %0d holds %0d credits, more than its %0d", p, outstanding[p],
                                     INGRESS_DEPTH));
      end
    endfunction

    // Beats of one edge must be given in port order
    function void beat(int p, bit last, logic [8:0] seq, logic [223:0] data, logic [63:0] edge_number);
      if (!last) begin
        dropping[p] = 0;
        if (held[p]) begin
          add_event(BIT_BEAT_ORDER);
          held[p] = 0;
          if (outstanding[p] == 0) begin
            failures.push_back("bench: beat 0 over a held beat 0 with no credit");
          end else begin
            outstanding[p]--;
          end
        end else if (outstanding[p] == 0) begin
          add_event(BIT_CREDIT);
          dropping[p]     = 1;
          dropping_seq[p] = seq;
        end else begin
          outstanding[p]--;
          held[p]      = 1;
          held_seq[p]  = seq;
          held_data[p] = data;
        end
      end else begin
        if (dropping[p]) begin
          dropping[p] = 0;
          if (dropping_seq[p] != seq) failures.push_back("bench: beat 1 after a credit drop has another seq");
        end else if (!held[p]) begin
          add_event(BIT_BEAT_ORDER);
        end else if (held_seq[p] != seq) begin
          add_event(BIT_BEAT_ORDER);
          held[p] = 0;
        end else begin
          held[p] = 0;
          arrive(seq, {data, held_data[p]}, edge_number);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Store, window and duplicates (interface sections 3.1, 4.1 and 7)
    // ------------------------------------------------------------------------

    // The edge at which the block's rp passes seq, for a directed case that places it
    function void retire_edge_hint(logic [8:0] seq, logic [63:0] edge_number);
      retire_hint_valid[int'(seq[7:0])] = 1;
      retire_hint_seq[int'(seq[7:0])]   = seq;
      retire_hint_edge[int'(seq[7:0])]  = edge_number;
    endfunction

    function void arrive(logic [8:0] seq, logic [447:0] record, logic [63:0] edge_number);
      int slot;
      slot = int'(seq[7:0]);

      if (!in_window(seq)) begin
        // The model retires at once, so a copy of a just-retired record is judged by its distance in time.
        // The block retires a record at its R1 edge at the earliest, so up to then rp of the cycle before
        // is still at or behind it.
        if (slot_retired[slot] && retired_seq[slot] == seq) begin
          if (edge_number - retired_first_edge[slot] <= 64'(ARRIVAL_TO_RETIRE_EDGES)) begin
            add_bank_event(BIT_DUPLICATE, seq, edge_number);
          end else if (retire_hint_valid[slot] && retire_hint_seq[slot] == seq) begin
            add_bank_event((edge_number <= retire_hint_edge[slot]) ? BIT_DUPLICATE : BIT_WINDOW, seq, edge_number);
          end else if (edge_number - retired_edge[slot] >= 40) begin
            add_bank_event(BIT_WINDOW, seq, edge_number);
          end else begin
            failures.push_back($sformatf("bench: copy of seq %0d arrives too close to its retirement", seq));
            add_bank_event(BIT_WINDOW, seq, edge_number);
          end
        end else begin
          add_bank_event(BIT_WINDOW, seq, edge_number);
        end
        return;
      end

      if (slot_valid[slot]) begin
        add_bank_event(BIT_DUPLICATE, seq, edge_number);
        return;
      end

      slot_valid[slot]   = 1;
      slot_retired[slot] = 0;
      slot_record[slot]  = record;
      slot_arrival[slot] = edge_number;
      retire(edge_number);
    endfunction

    function void retire(logic [63:0] edge_number);
      int slot;
      slot = int'(rp[7:0]);
      while (slot_valid[slot]) begin
        slot_valid[slot]         = 0;
        slot_retired[slot]       = 1;
        retired_seq[slot]        = rp;
        retired_edge[slot]       = edge_number;
        retired_first_edge[slot] = slot_arrival[slot];

        // E(s) = max(A(s), E(s-1), E(s-2) + 1), leaving out records before the first since reset
        retire_edge = slot_arrival[slot];
        if (retired_total >= 1 && retire_edge_1 > retire_edge) retire_edge = retire_edge_1;
        if (retired_total >= 2 && retire_edge_2 + 64'd1 > retire_edge) retire_edge = retire_edge_2 + 64'd1;
        retire_edge_2  = retire_edge_1;
        retire_edge_1  = retire_edge;
        retire_seq     = rp;
        retire_arrival = slot_arrival[slot];
        records       = records + 32'd1;
        retired_total++;
        rp            = rp + 9'd1;
        assemble(slot_record[slot]);
        slot = int'(rp[7:0]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Primitive assembly (interface section 4.2)
    // ------------------------------------------------------------------------

    function void assemble(logic [447:0] record);
      logic [63:0] d;
      logic [2:0]  topology;
      bit          start;

      d        = record[447:384];
      topology = d[46:44];
      if (desc_invalid(d)) begin
        add_event(BIT_DESCRIPTOR);
        return;
      end

      start = first_vertex || previous_end || d[47] || (topology != previous_topology);
      if (start) strip_index = 0;

      case (topology)
        LINE_STRIP: begin
          if (strip_index >= 1) begin
            emit(history1);
            emit(record);
          end
        end
        TRIANGLE_STRIP: begin
          if (strip_index >= 2) begin
            if (strip_index % 2 == 0) begin
              emit(history2);
              emit(history1);
            end else begin
              emit(history1);
              emit(history2);
            end
            emit(record);
          end
        end
        TRIANGLE_FAN: begin
          if (strip_index >= 2) begin
            emit(fan_first);
            emit(history1);
            emit(record);
          end
        end
        default: begin
          emit(record);
        end
      endcase

      if (strip_index == 0) fan_first = record;
      history2 = history1;
      history1 = record;
      // Only the parity and the first two vertices matter
      strip_index = (strip_index < 3) ? strip_index + 1 : strip_index - 1;

      previous_topology = topology;
      previous_end      = d[48];
      first_vertex      = 0;
      if (d[48]) flush_all();
    endfunction

    // ------------------------------------------------------------------------
    // Buffers and lines (interface sections 4.3 and 4.4)
    // ------------------------------------------------------------------------

    function void emit(logic [447:0] vertex);
      logic [63:0]  d;
      int           first_dword;
      buffer_step_t step;
      int           result;
      int           line_count;

      d           = vertex[447:384];
      first_dword = 0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (d[b]) begin
          step              = '0;
          step.count        = 4'(desc_count(d, b));
          step.offset       = 6'(desc_offset(d, b));
          step.ref_edge     = retire_edge;
          step.last_seq     = retire_seq;
          step.last_arrival = retire_arrival;
          for (int j = 0; j < desc_count(d, b); j++) begin
            step.dwords[32*j +: 32] = vertex[32*(first_dword+j) +: 32];
          end
          first_dword += desc_count(d, b);
          if (recording[b]) steps[b].push_back(step);
          line_count = expected[b].size();
          result = buffer_step(buffer[b], step, expected[b]);
          queue_lines(b, line_count);
          if (result == STEP_STRIDE) add_event(BIT_STRIDE);
          if (result == STEP_OVERFLOW) add_event(BIT_OVERFLOW + b);
        end
      end
    endfunction

    function void flush_all();
      buffer_step_t step;
      int           line_count;
      step              = '0;
      step.flush        = 1;
      step.ref_edge     = retire_edge;
      step.last_seq     = retire_seq;
      step.last_arrival = retire_arrival;
      for (int b = 0; b < BUFFERS; b++) begin
        if (recording[b]) steps[b].push_back(step);
        line_count = expected[b].size();
        void'(buffer_step(buffer[b], step, expected[b]));
        queue_lines(b, line_count);
      end
    endfunction

    // Lines enter an ideal queue at their E and leave it one a cycle. A line that finds it empty is marked,
    // and so are the others finished at the same E, because the block may send any of them first
    function void queue_lines(int b, int first);
      for (int i = first; i < expected[b].size(); i++) begin
        if (expected[b][i].ref_edge >= queue_free_edge) begin
          queue_group_idle = 1;
          queue_free_edge  = expected[b][i].ref_edge + 64'd1;
        end else begin
          if (expected[b][i].ref_edge != queue_group_edge) queue_group_idle = 0;
          queue_free_edge = queue_free_edge + 64'd1;
        end
        queue_group_edge          = expected[b][i].ref_edge;
        expected[b][i].queue_idle = queue_group_idle;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers (interface section 6.2)
    // ------------------------------------------------------------------------

    function bit reg_known(logic [7:0] address);
      return (address <= REG_ERRORS) || (address >= 8'h10 && address <= 8'h23);
    endfunction

    function logic [31:0] reg_value(logic [7:0] address);
      int b;
      b = int'(address[3:2]);
      if (address == REG_ID)      return ID_VALUE;
      if (address == REG_STATUS)  return {20'b0, status};
      if (address == REG_RETIRE)  return {23'b0, rp};
      if (address == REG_RECORDS) return records;
      if (address == REG_LINES)   return lines;
      if (address == REG_ERRORS)  return errors;
      if (address >= 8'h10 && address <= 8'h1f) begin
        case (address[1:0])
          2'd0: return {buffer[b].base[31:6], 6'b0};
          2'd1: return {24'b0, buffer[b].base[39:32]};
          2'd2: return {8'b0, buffer[b].size};
          default: return {25'b0, buffer[b].stride};
        endcase
      end
      if (address >= 8'h20 && address <= 8'h23) return {8'b0, buffer[int'(address[1:0])].wp};
      return '0;
    endfunction

    function bit reg_writable(logic [7:0] address);
      return (address == REG_STATUS) || (address >= 8'h10 && address <= 8'h23);
    endfunction

    // Applies a write as the block performs it; returns 0 for an error response
    function bit reg_write(logic [7:0] address, logic [31:0] data);
      int b;
      if (!reg_known(address) || !reg_writable(address)) return 0;
      b = int'(address[3:2]);
      if (address == REG_STATUS) begin
        status = status & ~data[11:0];
      end else if (address >= 8'h10 && address <= 8'h1f) begin
        case (address[1:0])
          2'd0: buffer[b].base[31:6]  = data[31:6];
          2'd1: buffer[b].base[39:32] = data[7:0];
          2'd2: buffer[b].size        = data[23:0];
          default: buffer[b].stride   = data[6:0];
        endcase
      end else begin
        buffer[int'(address[1:0])].wp = data[23:0];
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // AXI responses (interface section 5)
    // ------------------------------------------------------------------------

    function void b_response(logic [1:0] response, bit unexpected);
      if (unexpected) begin
        add_event(BIT_AXI_UNEXPECTED);
      end else if (response != 2'd0) begin
        add_event(BIT_AXI_RESPONSE);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register write that meets vertices in flight (interface section 6.2)
    // ------------------------------------------------------------------------

    function void start_recording(int b);
      if (buffer[b].open) failures.push_back("bench: recording starts on an open line");
      recording[b]    = 1;
      record_start[b] = buffer[b];
      steps[b].delete();
    endfunction

    // Lines of buffer b if the write had taken effect before step k
    function void replay(int b, int k, logic [7:0] address, logic [31:0] data, ref line_q_t out,
                         output logic [23:0] final_wp);
      buffer_state_t s;
      s = record_start[b];
      out.delete();
      for (int i = 0; i <= steps[b].size(); i++) begin
        if (i == k) begin
          case (address)
            REG_BASE_LO + 8'(4*b): s.base[31:6]  = data[31:6];
            REG_BASE_HI + 8'(4*b): s.base[39:32] = data[7:0];
            REG_SIZE    + 8'(4*b): s.size        = data[23:0];
            REG_STRIDE  + 8'(4*b): s.stride      = data[6:0];
            default:               s.wp          = data[23:0];
          endcase
        end
        if (i < steps[b].size()) void'(buffer_step(s, steps[b][i], out));
      end
      final_wp = s.wp;
    endfunction

    // Takes the outcome that the block chose and stops recording
    function void adopt_replay(int b, int k, logic [7:0] address, logic [31:0] data);
      line_q_t     scratch;
      logic [23:0] final_wp;
      buffer_state_t s;
      replay(b, k, address, data, scratch, final_wp);
      s = record_start[b];
      case (address)
        REG_BASE_LO + 8'(4*b): s.base[31:6]  = data[31:6];
        REG_BASE_HI + 8'(4*b): s.base[39:32] = data[7:0];
        REG_SIZE    + 8'(4*b): s.size        = data[23:0];
        REG_STRIDE  + 8'(4*b): s.stride      = data[6:0];
        default:               s.wp          = data[23:0];
      endcase
      buffer[b].base   = s.base;
      buffer[b].size   = s.size;
      buffer[b].stride = s.stride;
      buffer[b].wp     = final_wp;
      buffer[b].open   = 0;
      expected[b].delete();
      recording[b] = 0;
      steps[b].delete();
    endfunction

  endclass

endpackage
