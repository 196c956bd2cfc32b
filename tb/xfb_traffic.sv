// ----------------------------------------------------------------------------
// xfb_traffic.sv : vertex senders, sequence allocator and stimulus
// ----------------------------------------------------------------------------
class xfb_traffic;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [8:0]   seq;
    logic [223:0] data;
    logic         use_credit;
    logic         wait_no_credit;
    logic         in_window;
  } beat_t;

  typedef beat_t beat_q_t [$];

  typedef struct packed {
    logic [8:0]   seq;
    logic [447:0] record;
    logic [7:0]   gap;
  } port_record_t;

  typedef port_record_t port_record_q_t [$];

  typedef struct packed {
    logic [447:0] record;
    logic [2:0]   route;
  } stream_item_t;

  // Routes 0 to 3 name a port
  static const logic [2:0] ROUTE_POLICY = 3'd4;
  static const logic [2:0] ROUTE_HOLD   = 3'd5;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [63:0]    prng;
  xfb_ref_pkg::xfb_ref model;
  string          failures [$];

  // Senders
  port_record_q_t send_queue      [4];
  beat_q_t        script          [4];
  int             credits         [4];
  int             release_delay   [4];
  int             phase           [4];
  port_record_t   current         [4];
  int             gap_left        [4];
  int             idle_percent;
  int             gap_max;

  // Allocator
  stream_item_t   stream [$];
  int             slots;
  int             alloc_release;
  int             alloc_per_cycle;
  int             policy;
  int             balanced_group [$];
  logic [8:0]     next_seq;
  longint         allocated_total;
  logic [447:0]   held_record [512];
  bit             held_valid  [512];
  int             held_count;

  // Fault for the window check: the allocator skips seq_shift sequence numbers after its 64th record
  int             seq_shift;

  function new(int seed, xfb_ref_pkg::xfb_ref reference);
    prng  = {32'(seed) ^ 32'h5bd1_e995, 32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15};
    for (int i = 0; i < 8; i++) void'(rand32());
    model = reference;
    for (int p = 0; p < 4; p++) release_delay[p] = 0;
    idle_percent    = 0;
    gap_max         = 0;
    alloc_release   = 0;
    alloc_per_cycle = 4;
    policy          = 0;
    seq_shift       = 0;
    clear();
  endfunction

  // Senders and allocator in reset
  function void clear();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      script[p].delete();
      credits[p]  = 0;
      phase[p]    = 0;
      current[p]  = '0;
      gap_left[p] = 0;
    end
    stream.delete();
    balanced_group.delete();
    slots           = 0;
    next_seq        = '0;
    allocated_total = 0;
    for (int s = 0; s < 512; s++) begin
      held_valid[s]  = 0;
      held_record[s] = '0;
    end
    held_count = 0;
  endfunction

  // ==========================================================================
  // Random values
  // ==========================================================================

  function logic [31:0] rand32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function int range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function logic [223:0] random_beat();
    logic [223:0] data;
    for (int i = 0; i < 7; i++) data[32*i +: 32] = rand32();
    return data;
  endfunction

  function logic [39:0] random_base();
    logic [39:0] base;
    base      = {8'(rand32()), rand32()};
    base[5:0] = '0;
    return base;
  endfunction

  function logic [447:0] make_record(logic [63:0] descriptor);
    logic [447:0] record;
    for (int i = 0; i < 12; i++) record[32*i +: 32] = rand32();
    record[447:384] = descriptor;
    return record;
  endfunction

  function logic [63:0] descriptor(logic [3:0] mask, logic [15:0] counts, logic [23:0] offsets,
                                   logic [2:0] topology, logic restart, logic end_of_draw);
    return xfb_ref_pkg::make_descriptor(mask, counts, offsets, topology, restart, end_of_draw);
  endfunction

  // ==========================================================================
  // Vertex streams
  // ==========================================================================

  function void push_vertex(logic [63:0] descriptor, logic [2:0] route);
    stream_item_t item;
    item.record = make_record(descriptor);
    item.route  = route;
    stream.push_back(item);
  endfunction

  function void push_list_draw(int vertices, logic [2:0] topology, logic [3:0] mask, logic [15:0] counts,
                               logic [23:0] offsets, bit end_last);
    for (int i = 0; i < vertices; i++) begin
      push_vertex(descriptor(mask, counts, offsets, topology, 1'b0, end_last && (i == vertices - 1)), ROUTE_POLICY);
    end
  endfunction

  // Counts and offsets that fit each buffer's stride as the model holds it
  function logic [63:0] random_descriptor(logic [2:0] topology, bit restart, bit end_of_draw, logic [3:0] buffers);
    logic [3:0]  mask;
    logic [15:0] counts;
    logic [23:0] offsets;
    int          remaining;
    int          count;
    int          stride;
    int          room;
    mask = 4'(rand32()) & buffers;
    if (mask == 4'b0 && !chance(10)) mask = buffers;
    counts    = '0;
    offsets   = '0;
    remaining = 12;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        stride = int'(model.buffer[b].stride);
        room   = (remaining < stride) ? remaining : stride;
        count  = range((room > 0) ? 1 : 0, room);
        counts[4*b +: 4]  = 4'(count);
        offsets[6*b +: 6] = 6'(range(0, (stride - count < 63) ? stride - count : 63));
        remaining -= count;
      end
    end
    return descriptor(mask, counts, offsets, topology, restart, end_of_draw);
  endfunction

  function void push_random_draws(int draws, int shortest, int longest, logic [3:0] buffers, bit lists_only);
    logic [2:0] topology;
    int         vertices;
    bit         restart;
    bit         end_of_draw;
    for (int d = 0; d < draws; d++) begin
      topology = lists_only ? 3'(range(0, 2)) : 3'(d % 6);
      vertices = range(shortest, longest);
      for (int i = 0; i < vertices; i++) begin
        if (!lists_only && i > 0 && chance(4)) topology = 3'(range(0, 5));
        restart     = (topology >= 3'd3) && (i > 0) && chance(12);
        end_of_draw = ((i == vertices - 1) && !chance(15)) || ((d == draws - 1) && (i == vertices - 1));
        push_vertex(random_descriptor(topology, restart, end_of_draw, buffers), ROUTE_POLICY);
      end
    end
  endfunction

  // ==========================================================================
  // Directed sends
  // ==========================================================================

  // With ahead set, the record goes before the rest of the port's queue. A gap of 0 or more replaces the
  // random one between its beats.
  function void send_held(logic [8:0] seq, int port, bit ahead = 0, int gap = -1);
    port_record_t item;
    if (!held_valid[seq]) failures.push_back($sformatf("bench: seq %0d is not held", seq));
    item.seq    = seq;
    item.record = held_record[seq];
    item.gap    = (gap >= 0) ? 8'(gap) : 8'(range(0, gap_max));
    held_valid[seq] = 0;
    held_count--;
    if (ahead) send_queue[port].push_front(item);
    else send_queue[port].push_back(item);
  endfunction

  // in_window marks a record that the allocator sent in the window, as opposed to a copy or a deliberate error
  function void script_beat(int port, bit last, logic [8:0] seq, logic [223:0] data, bit use_credit,
                            bit wait_no_credit, bit in_window = 0);
    beat_t beat;
    beat.valid          = 1'b1;
    beat.last           = last;
    beat.seq            = seq;
    beat.data           = data;
    beat.use_credit     = use_credit;
    beat.wait_no_credit = wait_no_credit;
    beat.in_window      = in_window;
    script[port].push_back(beat);
  endfunction

  function void script_idle(int port, int cycles);
    beat_t beat;
    beat = '0;
    for (int i = 0; i < cycles; i++) script[port].push_back(beat);
  endfunction

  function void script_record(int port, logic [8:0] seq, logic [447:0] record, int delay, bit in_window = 0);
    script_idle(port, delay);
    script_beat(port, 1'b0, seq, record[223:0], 1'b1, 1'b0, in_window);
    script_beat(port, 1'b1, seq, record[447:224], 1'b0, 1'b0, in_window);
  endfunction

  // A held record sent by script, so that its beats fall in chosen cycles
  function void script_held(int port, logic [8:0] seq, int delay);
    if (!held_valid[seq]) failures.push_back($sformatf("bench: seq %0d is not held", seq));
    held_valid[seq] = 0;
    held_count--;
    script_record(port, seq, held_record[seq], delay, 1'b1);
  endfunction

  // ==========================================================================
  // One edge
  // ==========================================================================

  function void allocate();
    stream_item_t item;
    port_record_t entry;
    int           port;
    int           swap;
    int           pick;
    for (int i = 0; i < alloc_per_cycle; i++) begin
      if (slots == 0 || stream.size() == 0) break;
      item = stream.pop_front();
      slots--;
      allocated_total++;
      if (item.route == ROUTE_HOLD) begin
        held_record[next_seq] = item.record;
        held_valid[next_seq]  = 1;
        held_count++;
      end else begin
        if (item.route < 3'd4) begin
          port = int'(item.route);
        end else if (policy == 0) begin
          // Two of every eight sequence numbers go to each port, in random order
          if (balanced_group.size() == 0) begin
            for (int k = 0; k < 8; k++) balanced_group.push_back(k / 2);
            for (int k = 7; k > 0; k--) begin
              pick = range(0, k);
              swap = balanced_group[k];
              balanced_group[k]    = balanced_group[pick];
              balanced_group[pick] = swap;
            end
          end
          port = balanced_group.pop_front();
        end else begin
          port = range(0, 3);
        end
        entry.seq    = next_seq;
        entry.record = item.record;
        entry.gap    = 8'(range(0, gap_max));
        send_queue[port].push_back(entry);
      end
      next_seq = next_seq + 9'd1;
      if (seq_shift != 0 && allocated_total == 64) next_seq = next_seq + 9'(seq_shift);
    end
  endfunction

  // The beat a port drives at the next edge; credit_now is crd_ing as the block presents it there
  function beat_t sender_beat(int port, bit active, bit credit_now);
    beat_t beat;
    beat = '0;

    if (phase[port] == 0 && script[port].size() != 0) begin
      if (!script[port][0].wait_no_credit || (credits[port] == 0 && !credit_now)) begin
        beat = script[port].pop_front();
        if (beat.valid && !beat.last && beat.use_credit) begin
          if (credits[port] == 0) failures.push_back($sformatf("bench: scripted record on port %0d has no credit", port));
          credits[port]--;
        end
        return beat;
      end
    end

    if (!active) return beat;

    if (phase[port] == 1) begin
      if (gap_left[port] > 0) begin
        gap_left[port]--;
        return beat;
      end
      beat.valid     = 1'b1;
      beat.last      = 1'b1;
      beat.seq       = current[port].seq;
      beat.data      = current[port].record[447:224];
      beat.in_window = 1'b1;
      phase[port]    = 0;
      return beat;
    end

    if (send_queue[port].size() != 0 && credits[port] > 0 && !chance(idle_percent)) begin
      current[port] = send_queue[port].pop_front();
      credits[port]--;
      beat.valid     = 1'b1;
      beat.last      = 1'b0;
      beat.seq       = current[port].seq;
      beat.data      = current[port].record[223:0];
      beat.in_window = 1'b1;
      phase[port]    = 1;
      gap_left[port] = int'(current[port].gap);
    end
    return beat;
  endfunction

  function beat_t noise_beat();
    beat_t beat;
    beat = '0;
    if (chance(50)) begin
      beat.valid = 1'b1;
      beat.last  = rand32() > 32'h8000_0000;
      beat.seq   = 9'(rand32());
      beat.data  = random_beat();
    end
    return beat;
  endfunction

  // ==========================================================================
  // State checks
  // ==========================================================================

  function bit drained();
    if (stream.size() != 0) return 0;
    for (int p = 0; p < 4; p++) begin
      if (send_queue[p].size() != 0 || script[p].size() != 0 || phase[p] != 0) return 0;
    end
    return 1;
  endfunction

  function bit credits_home(longint retired);
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != xfb_ref_pkg::INGRESS_DEPTH) return 0;
    end
    if (allocated_total - retired != longint'(held_count)) return 0;
    if (slots + held_count != 256) return 0;
    return 1;
  endfunction

  function string report(longint retired);
    string text;
    text = $sformatf("stream %0d, retired %0d of %0d allocated, held %0d, slots %0d, credits/queue/script",
                     stream.size(), retired, allocated_total, held_count, slots);
    for (int p = 0; p < 4; p++) begin
      text = {text, $sformatf(" %0d/%0d/%0d", credits[p], send_queue[p].size(), script[p].size())};
    end
    return text;
  endfunction

endclass
