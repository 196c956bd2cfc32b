// ----------------------------------------------------------------------------
// xfb_tb.sv : self-checking top-level testbench of the block
// ----------------------------------------------------------------------------
module xfb_tb;

  import xfb_ref_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  real          clk_period_ns  = 0.9375;
  real          ring_period_ns = 10.0;
  real          ring_phase_ns  = 3.3;

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;

  logic [3:0]   ing_valid      = '0;
  logic [3:0]   ing_last       = '0;
  logic [35:0]  ing_seq        = '0;
  logic [895:0] ing_data       = '0;
  logic [3:0]   crd_ing;
  logic [1:0]   crd_slot;

  logic         axi_awvalid;
  logic         axi_awready    = 1'b0;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready     = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid     = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid        = '0;
  logic [1:0]   axi_bresp      = '0;

  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  xfb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (ing_valid),
    .ing_last       (ing_last),
    .ing_seq        (ing_seq),
    .ing_data       (ing_data),
    .crd_ing        (crd_ing),
    .crd_slot       (crd_slot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awid       (axi_awid),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef xfb_traffic::beat_t beat_t;

  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  id;
    logic [63:0] edge_number;
  } aw_beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic [63:0]  edge_number;
    logic [63:0]  present_edge;
  } w_beat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [1:0]  response;
    logic [63:0] ready_edge;
  } b_beat_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic        forward;
    logic        request_end;
  } ring_word_t;

  typedef struct packed {
    logic [63:0] edge_number;
    logic [15:0] data;
  } ring_forward_t;

  typedef struct packed {
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] word2;
    logic [63:0] edge_number;
    logic [63:0] time_ps;
  } ring_frame_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [8:0]  seq;
    logic [63:0] edge_number;
  } arrival_t;

  typedef struct packed {
    logic [1:0]  count;
    logic [63:0] edge_number;
  } slot_return_t;

  typedef struct packed {
    logic [1:0]  buffer;
    logic        full;
    logic [8:0]  last_seq;
    logic [63:0] ref_edge;
    logic [63:0] last_arrival;
    logic [63:0] aw_edge;
    logic [63:0] w_edge;
  } lag_line_t;

  localparam int RESULT_OK    = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_NONE  = 2;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string          test_name         = "";
  int             seed              = 1;
  bit             failed            = 0;
  longint         edge_limit        = 400000;
  longint         trace_from        = -1;
  longint         trace_to          = -1;
  xfb_ref         model;
  xfb_traffic     traffic;

  // Edges are counted as the driver prepares them, so edge_count names the next rising edge
  longint         edge_count        = 1;
  longint         ring_edge_count   = 1;
  event           edge_done;
  event           ring_done;

  // Resets as driven: first edge that sees each change
  longint         rst_fall_edge     = 1;
  longint         rst_rise_edge     = 0;
  longint         rst_fall_ps       = 0;
  longint         rst_rise_ps       = 0;
  longint         ring_fall_edge    = 1;
  longint         ring_rise_edge    = 0;
  bit             garbage_enable    = 1;

  // Edges added by each reset synchronizer as the reset starts, none in scan mode
  int             clk_sync_lag      = 2;
  int             ring_sync_lag     = 2;

  // Grant after reset and the first record after it
  int             grant_state         = 0;
  longint         grant_start         = 0;
  longint         first_beat_edge     = 0;
  bit             first_beat_check    = 0;

  // L2 write port
  aw_beat_t       aw_queue [$];
  w_beat_t        w_queue  [$];
  b_beat_t        b_queue  [$];
  b_beat_t        b_current           = '0;
  bit             b_active            = 0;
  bit             b_hold              = 0;
  int             aw_ready_percent    = 100;
  int             w_ready_percent     = 100;
  int             b_delay_min         = 1;
  int             b_delay_max         = 1;
  int             b_error_percent     = 0;
  int             outstanding_writes  = 0;
  int             outstanding_peak    = 0;
  longint         aw_total            = 0;
  longint         w_total             = 0;
  bit             aw_waiting          = 0;
  bit             w_waiting           = 0;
  logic [56:0]    aw_payload          = '0;
  logic [576:0]   w_payload           = '0;
  longint         w_present_edge      = 0;

  // Line checks
  bit             deferred  [BUFFERS];
  line_q_t        dut_lines [BUFFERS];
  bit             latency_check       = 0;
  bit             latency_used        = 0;
  int             latency_bound       = LATENCY_BOUND;
  int             latency_worst       = 0;
  longint         latency_count [32]  = '{default: 0};
  longint         latency_lines       = 0;
  longint         lines_checked       = 0;
  longint         latency_over        = 0;
  string          latency_first       = "";
  bit             group_seen [longint];
  int             phase_worst [string];
  string          phase_name          = "start";
  longint         rate_from_count     = -1;
  longint         rate_to_count       = -1;
  longint         rate_from_edge      = 0;
  longint         rate_to_edge        = 0;

  // Four lines finished at one edge: E of the line's last record to axi_wvalid, judged against latency_bound
  bit             together_check      = 0;
  longint         together_lines      = 0;
  int             together_first      = 0;
  int             together_worst      = 0;
  longint         together_over       = 0;
  string          together_late       = "";

  // Five lines from two records retired in one cycle, run with +five_lines, judged as the four lines are
  bit             five_lines          = 0;
  bit             five_check          = 0;
  logic [8:0]     five_first          = '0;
  int             five_found [BUFFERS];
  longint         five_total          = 0;
  int             five_worst          = 0;
  longint         five_over           = 0;
  string          five_late           = "";

  // Packer lag, run lag: every line of a directed stream at the full input rate
  bit             lag_check           = 0;
  lag_line_t      lag_lines [$];
  logic [63:0]    lag_plan  [$];
  logic [8:0]     lag_first           = '0;
  longint         lag_arrival [$];

  // Arrivals, slot returns and one line's W edge seen while a directed case watches the ports
  bit             watch_on            = 0;
  arrival_t       watch_arrivals [$];
  slot_return_t   watch_returns  [$];
  logic [8:0]     watch_line_seq      = '0;
  longint         watch_line_edge     = -1;

  // Register ring
  ring_word_t     ring_tx_queue [$];
  ring_forward_t  ring_forward_queue [$];
  ring_frame_t    ring_responses [$];
  logic [15:0]    ring_partial [$];
  longint         ring_request_end_edge = 0;
  longint         ring_request_end_ps   = 0;
  bit             ring_pending          = 0;
  bit             ring_loose            = 0;
  longint         ring_accesses         = 0;
  int             ring_latency_worst    = 0;

  // Background traffic
  bit             traffic_on          = 0;
  logic [63:0]    traffic_descriptor  = '0;

  // Window check: the model's pointer as it stood after the last edge, and the beats sent in the window
  logic [8:0]     window_pointer      = '0;
  logic [3:0]     window_meant        = '0;
  longint         window_checked      = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // With +keep_going a run reports its first twenty failures and goes on; it still fails
  bit             keep_going          = 0;
  int             failures_seen       = 0;

  // With +seq_shift=N the allocator breaks the window once, so that the window check is seen to fail
  int             traffic_seq_shift   = 0;

  function automatic void fail(string message);
    if (failures_seen < 20) begin
      $display("BENCH FAIL %s edge %0d ring edge %0d time %0t: %s", test_name, edge_count, ring_edge_count,
               $realtime, message);
    end
    failures_seen++;
    failed = 1;
    if (!keep_going || failures_seen >= 20) $finish;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Records allocated but kept back for a directed send
  task automatic hold_records(input int count, input logic [63:0] descriptor, output logic [8:0] first);
    while (traffic.stream.size() != 0) @(edge_done);
    first = traffic.next_seq;
    for (int i = 0; i < count; i++) traffic.push_vertex(descriptor, xfb_traffic::ROUTE_HOLD);
    while (traffic.stream.size() != 0) @(edge_done);
  endtask

  // ==========================================================================
  // Clock domain: inputs for the next edge
  // ==========================================================================

  function automatic bit sender_active(int port, longint edge_number);
    return rst_n && (edge_number >= rst_rise_edge + longint'(traffic.release_delay[port]));
  endfunction

  function automatic bit alloc_active(longint edge_number);
    return rst_n && (edge_number >= rst_rise_edge + longint'(traffic.alloc_release));
  endfunction

  function automatic bit domain_active(longint edge_number);
    return rst_n && (edge_number >= rst_rise_edge + longint'(clk_sync_lag));
  endfunction

  function automatic void l2_drive();
    if (!rst_n) begin
      axi_awready = 1'b0;
      axi_wready  = 1'b0;
      axi_bvalid  = garbage_enable && (edge_count >= rst_fall_edge + 3) && traffic.chance(30);
      axi_bid     = 4'(traffic.rand32());
      axi_bresp   = 2'(traffic.rand32());
      return;
    end
    axi_awready = traffic.chance(aw_ready_percent);
    axi_wready  = traffic.chance(w_ready_percent);
    if (!b_active && !b_hold && b_queue.size() != 0) begin
      if (b_queue[0].ready_edge <= 64'(edge_count)) begin
        b_current = b_queue.pop_front();
        b_active  = 1;
      end
    end
    axi_bvalid = b_active;
    axi_bid    = b_active ? b_current.id : 4'(traffic.rand32());
    axi_bresp  = b_active ? b_current.response : 2'(traffic.rand32());
  endfunction

  function automatic void drive_inputs();
    logic [3:0]   valid;
    logic [3:0]   last;
    logic [35:0]  seq;
    logic [895:0] data;
    beat_t        beat;
    if (alloc_active(edge_count)) traffic.allocate();
    for (int p = 0; p < PORTS; p++) begin
      // Noise while the block is in reset
      if (!rst_n) begin
        beat = (garbage_enable && edge_count >= rst_fall_edge + 3) ? traffic.noise_beat() : '0;
      end else begin
        beat = traffic.sender_beat(p, sender_active(p, edge_count), crd_ing[p]);
      end
      valid[p]          = beat.valid;
      last[p]           = beat.last;
      window_meant[p]   = beat.valid && beat.in_window;
      seq[9*p +: 9]     = beat.seq;
      data[224*p +: 224] = beat.valid ? beat.data : traffic.random_beat();
    end
    ing_valid = valid;
    ing_last  = last;
    ing_seq   = seq;
    ing_data  = data;
    l2_drive();
  endfunction

  // ==========================================================================
  // Clock domain: what the block presents at the edge
  // ==========================================================================

  function automatic bit in_reset_window(longint edge_number);
    return (edge_number >= rst_fall_edge + 1 + longint'(clk_sync_lag)) &&
           (!rst_n || edge_number <= rst_rise_edge + longint'(clk_sync_lag));
  endfunction

  function automatic void grant_monitor(longint edge_number);
    longint offset;
    if (grant_state == 1 && rst_n) begin
      if (crd_ing != 4'b0 || crd_slot != 2'd0) begin
        // The synchronizer output changes at the second edge after the rise (R); the grant is high after R+16
        offset = edge_number - rst_rise_edge;
        if (offset != 16 + clk_sync_lag) begin
          fail($sformatf("grant first seen at the edge %0d after rst_n rises, expected %0d", offset + 1,
                         17 + clk_sync_lag));
        end
        grant_start = edge_number;
        grant_state = 2;
      end else if (edge_number - rst_rise_edge >= 16 + clk_sync_lag) begin
        fail("no grant after reset");
      end
    end
    if (grant_state == 2) begin
      offset = edge_number - grant_start;
      if (offset < INGRESS_DEPTH && crd_ing != 4'hf) begin
        fail($sformatf("grant cycle %0d: crd_ing %b", offset, crd_ing));
      end
      if (offset < 128 && crd_slot != 2'd2) begin
        fail($sformatf("grant cycle %0d: crd_slot %0d", offset, crd_slot));
      end
      if (offset >= 127) grant_state = 0;
    end
  endfunction

  function automatic bit l2_always_ready();
    return aw_ready_percent == 100 && w_ready_percent == 100 && !b_hold && b_delay_max <= 1;
  endfunction

  function automatic void check_line(aw_beat_t aw, w_beat_t w);
    int         b;
    logic [15:0] mask;
    line_t      expected;
    longint     latency;
    bit         judged;

    b = int'(aw.id);
    for (int i = 0; i < 16; i++) begin
      if (w.strobe[4*i +: 4] != 4'h0 && w.strobe[4*i +: 4] != 4'hf) begin
        fail($sformatf("wstrb %h splits a dword", w.strobe));
      end
      mask[i] = w.strobe[4*i];
    end

    if (deferred[b]) begin
      expected              = '0;
      expected.line         = aw.address[39:6];
      expected.mask         = mask;
      expected.data         = w.data;
      dut_lines[b].push_back(expected);
      return;
    end

    if (model.expected[b].size() == 0) begin
      fail($sformatf("buffer %0d line at %h mask %h is not expected", b, aw.address, mask));
      return;
    end
    expected = model.expected[b].pop_front();
    if (expected.line != aw.address[39:6] || expected.mask != mask) begin
      fail($sformatf("buffer %0d line at %h mask %h, expected at %h mask %h", b, aw.address, mask,
                     {expected.line, 6'b0}, expected.mask));
    end
    for (int i = 0; i < 16; i++) begin
      if (mask[i] && w.data[32*i +: 32] != expected.data[32*i +: 32]) begin
        fail($sformatf("buffer %0d line at %h dword %0d is %h, expected %h", b, aw.address, i,
                       w.data[32*i +: 32], expected.data[32*i +: 32]));
      end
    end
    lines_checked++;
    if (watch_on && expected.full && expected.last_seq == watch_line_seq) watch_line_edge = longint'(w.present_edge);

    if (together_check && expected.full) begin
      latency = longint'(w.present_edge) - longint'(expected.ref_edge);
      if (expected.ref_edge != expected.last_arrival) fail("four lines at one edge: E of the last record is late");
      if (together_lines % BUFFERS == 0 && latency > longint'(together_first)) together_first = int'(latency);
      if (latency > longint'(together_worst)) together_worst = int'(latency);
      together_lines++;
      if (latency > longint'(latency_bound)) begin
        together_over++;
        if (together_late == "") begin
          together_late = $sformatf("buffer %0d line at %h presented at edge %0d, %0d cycles after E = %0d of seq %0d",
                                    b, aw.address, w.present_edge, latency, expected.ref_edge, expected.last_seq);
        end
      end
    end

    if (five_check && expected.full) begin
      latency = longint'(w.present_edge) - longint'(expected.ref_edge);
      if (expected.ref_edge != expected.last_arrival) fail("five lines: E of the last record is not its arrival");
      if (expected.last_seq != five_first && expected.last_seq != five_first + 9'd1) begin
        fail($sformatf("five lines: buffer %0d line at %h finished by seq %0d, not by %0d or %0d", b, aw.address,
                       expected.last_seq, five_first, five_first + 9'd1));
      end
      five_found[b]++;
      five_total++;
      if (latency > longint'(five_worst)) five_worst = int'(latency);
      if (latency > longint'(latency_bound)) begin
        five_over++;
        if (five_late == "") begin
          five_late = $sformatf("buffer %0d line at %h presented at edge %0d, %0d cycles after E = %0d of seq %0d",
                                b, aw.address, w.present_edge, latency, expected.ref_edge, expected.last_seq);
        end
      end
    end

    if (lag_check) begin
      lag_lines.push_back('{buffer: 2'(b), full: expected.full, last_seq: expected.last_seq,
                            ref_edge: expected.ref_edge, last_arrival: expected.last_arrival,
                            aw_edge: aw.edge_number, w_edge: w.present_edge});
    end

    // Latency bound: a full line that met an empty line queue, or the first one sent of those that finished
    // together with the queue empty. The rest waited behind another line.
    judged = 0;
    if (expected.queue_idle && !group_seen.exists(longint'(expected.ref_edge))) begin
      group_seen[longint'(expected.ref_edge)] = 1;
      judged = expected.full;
    end
    if (latency_check) latency_used = 1;
    if (latency_check && l2_always_ready() && judged) begin
      latency = longint'(w.present_edge) - longint'(expected.ref_edge);
      latency_lines++;
      if (latency > latency_worst) latency_worst = int'(latency);
      latency_count[(latency < 0) ? 0 : (latency > 31) ? 31 : int'(latency)]++;
      if (!phase_worst.exists(phase_name) || phase_worst[phase_name] < int'(latency)) begin
        phase_worst[phase_name] = int'(latency);
      end
      // Counted to the end of the run, so that the figures are still printed
      if (latency > longint'(latency_bound)) begin
        latency_over++;
        if (latency_first == "") begin
          latency_first = $sformatf("%s: buffer %0d line at %h presented at edge %0d, %0d cycles after E = %0d of its last record seq %0d (taken at edge %0d), bound %0d",
                                    phase_name, b, aw.address, w.present_edge, latency, expected.ref_edge,
                                    expected.last_seq, expected.last_arrival, latency_bound);
        end
      end
    end
  endfunction

  function automatic void axi_observe(longint edge_number);
    bit       aw_handshake;
    bit       w_handshake;
    bit       b_handshake;
    aw_beat_t aw;
    w_beat_t  w;
    b_beat_t  response;
    bit       steady;

    aw_handshake = axi_awvalid && axi_awready;
    w_handshake  = axi_wvalid && axi_wready;
    b_handshake  = axi_bvalid && axi_bready;
    steady       = rst_n && (edge_number >= rst_rise_edge + 1 + longint'(clk_sync_lag));

    // A valid stays up, with its payload, until its handshake
    if (steady && aw_waiting && (!axi_awvalid || aw_payload != {axi_awaddr, axi_awid, axi_awlen, axi_awsize,
                                                                 axi_awburst})) begin
      fail("AW channel changed before its handshake");
    end
    if (steady && w_waiting && (!axi_wvalid || w_payload != {axi_wdata, axi_wstrb, axi_wlast})) begin
      fail("W channel changed before its handshake");
    end
    // A W beat is presented from the edge before the first observation of its valid
    if (axi_wvalid && !w_waiting) w_present_edge = edge_number - 1;
    aw_waiting = axi_awvalid && !axi_awready;
    w_waiting  = axi_wvalid && !axi_wready;
    aw_payload = {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst};
    w_payload  = {axi_wdata, axi_wstrb, axi_wlast};

    if (b_handshake) begin
      b_active = 0;
      if (outstanding_writes == 0) begin
        model.b_response(axi_bresp, 1'b1);
      end else begin
        outstanding_writes--;
        model.b_response(axi_bresp, 1'b0);
      end
    end

    if (aw_handshake) begin
      if (axi_awaddr[5:0] != 6'd0 || axi_awlen != 8'd0 || axi_awsize != 3'd6 || axi_awburst != 2'd1 ||
          axi_awid > 4'd3) begin
        fail($sformatf("AW addr %h id %0d len %0d size %0d burst %0d", axi_awaddr, axi_awid, axi_awlen,
                       axi_awsize, axi_awburst));
      end
      aw.address     = axi_awaddr;
      aw.id          = axi_awid;
      aw.edge_number = 64'(edge_number);
      aw_queue.push_back(aw);
      aw_total++;
      model.lines = model.lines + 32'd1;
      outstanding_writes++;
      if (outstanding_writes > outstanding_peak) outstanding_peak = outstanding_writes;
      if (outstanding_writes > 32) fail("more than 32 writes outstanding");
    end

    if (w_handshake) begin
      if (!axi_wlast) fail("wlast low");
      w.data         = axi_wdata;
      w.strobe       = axi_wstrb;
      w.edge_number  = 64'(edge_number);
      w.present_edge = 64'(w_present_edge);
      w_queue.push_back(w);
      w_total++;
      if (w_total == rate_from_count) rate_from_edge = edge_number;
      if (w_total == rate_to_count) rate_to_edge = edge_number;
    end

    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      aw = aw_queue.pop_front();
      w  = w_queue.pop_front();
      check_line(aw, w);
      response.id         = aw.id;
      response.response   = traffic.chance(b_error_percent) ? 2'(traffic.range(2, 3)) : 2'd0;
      response.ready_edge = 64'(edge_number + traffic.range(b_delay_min, b_delay_max));
      b_queue.push_back(response);
    end
  endfunction

  function automatic void observe_edge();
    longint e;
    e = edge_count;

    if (e > edge_limit) fail("watchdog: edge limit of the run reached");
    if (e >= trace_from && e <= trace_to) begin
      $display("trace %0d: valid %b last %b seq %h %h %h %h crd_ing %b crd_slot %0d aw %b%b w %b%b b %b%b", e,
               ing_valid, ing_last, ing_seq[8:0], ing_seq[17:9], ing_seq[26:18], ing_seq[35:27], crd_ing, crd_slot,
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready);
    end

    // Outputs during and after reset. The domain leaves reset at R, the edge before rst_rise_edge + 2, so
    // bready may already be high in the cycle after R.
    if (e >= 4 && in_reset_window(e)) begin
      if (crd_ing != 4'b0 || crd_slot != 2'd0 || axi_awvalid || axi_wvalid ||
          (axi_bready && !(rst_n && e == rst_rise_edge + longint'(clk_sync_lag)))) begin
        fail($sformatf("in reset: crd_ing %b crd_slot %0d awvalid %b wvalid %b bready %b", crd_ing, crd_slot,
                       axi_awvalid, axi_wvalid, axi_bready));
      end
    end
    if (rst_n && e >= rst_rise_edge + 1 + longint'(clk_sync_lag) && axi_bready !== 1'b1) fail("bready low outside reset");
    if (e >= 4 && crd_slot == 2'd3) fail("crd_slot returns 3 slots");

    grant_monitor(e);

    // Credits, counted before the beats of the same edge
    for (int p = 0; p < PORTS; p++) begin
      if (crd_ing[p]) begin
        if (sender_active(p, e)) begin
          traffic.credits[p]++;
          if (traffic.credits[p] > INGRESS_DEPTH) fail($sformatf("port %0d given more than %0d credits", p, INGRESS_DEPTH));
        end
        if (domain_active(e)) model.credit_pulse(p);
      end
    end
    if (alloc_active(e)) begin
      traffic.slots += int'(crd_slot);
      if (longint'(traffic.slots) + traffic.allocated_total - model.retired_total > STORE_SLOTS) begin
        fail($sformatf("allocator holds %0d slots with %0d records unretired", traffic.slots,
                       traffic.allocated_total - model.retired_total));
      end
    end

    // Window one edge old: a record that the allocator sent lies in the window of the pointer held in the
    // cycle that ends at the edge taking its beat 1, the pointer that the block judges it against. Copies
    // and deliberate errors are left out, because the model retires at once and its pointer can pass a copy
    // that the block still holds in the window.
    if (domain_active(e)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ing_valid[p] && ing_last[p] && window_meant[p]) begin
          window_checked++;
          if (9'(ing_seq[9*p +: 9] - window_pointer) >= 9'd256) begin
            fail($sformatf("seq %0d on port %0d is outside the window of the pointer %0d one edge earlier",
                           ing_seq[9*p +: 9], p, window_pointer));
          end
        end
      end
    end

    // Beats in port order
    if (domain_active(e)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ing_valid[p]) begin
          if (first_beat_check && !ing_last[p] && first_beat_edge == 0) first_beat_edge = e;
          model.beat(p, ing_last[p], ing_seq[9*p +: 9], ing_data[224*p +: 224], 64'(e));
        end
      end
    end

    // Watched arrivals and slot returns
    if (watch_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ing_valid[p] && ing_last[p]) watch_arrivals.push_back({2'(p), ing_seq[9*p +: 9], 64'(e)});
      end
      if (crd_slot != 2'd0) watch_returns.push_back({crd_slot, 64'(e)});
    end

    window_pointer = model.rp;

    axi_observe(e);

    if (model.failures.size() != 0) fail(model.failures[0]);
    if (traffic.failures.size() != 0) fail(traffic.failures[0]);
  endfunction

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  function automatic void ring_drive();
    ring_word_t    word;
    ring_forward_t forward;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'(traffic.rand32());
    if (ring_tx_queue.size() == 0) return;
    word = ring_tx_queue.pop_front();
    ring_in_valid = word.valid;
    if (word.valid) ring_in_data = word.data;
    if (word.forward) begin
      forward.edge_number = 64'(ring_edge_count + 1);
      forward.data        = word.data;
      ring_forward_queue.push_back(forward);
    end
    if (word.request_end) begin
      ring_request_end_edge = ring_edge_count;
      ring_request_end_ps   = now_ps() + longint'(ring_period_ns * 500.0);
    end
  endfunction

  // Output seen now is what the next node takes at this ring edge
  function automatic void ring_observe();
    longint      r;
    ring_frame_t frame;
    bit          in_reset;
    r        = ring_edge_count;
    in_reset = (r >= ring_fall_edge + 1 + longint'(ring_sync_lag)) &&
               (!ring_rst_n || r <= ring_rise_edge + longint'(ring_sync_lag));

    if (r >= 4 && in_reset && ring_out_valid) fail("ring_out_valid high in ring reset");

    if (ring_forward_queue.size() != 0 && ring_forward_queue[0].edge_number == 64'(r)) begin
      if (!ring_out_valid || ring_out_data != ring_forward_queue[0].data) begin
        fail($sformatf("forwarded word %h missing (valid %b data %h)", ring_forward_queue[0].data, ring_out_valid,
                       ring_out_data));
      end
      void'(ring_forward_queue.pop_front());
      return;
    end

    if (r >= 4 && ring_out_valid) begin
      ring_partial.push_back(ring_out_data);
      if (ring_partial.size() == 3) begin
        frame.word0       = ring_partial[0];
        frame.word1       = ring_partial[1];
        frame.word2       = ring_partial[2];
        frame.edge_number = 64'(r - 2);
        frame.time_ps     = 64'(now_ps() + longint'(ring_period_ns * 250.0) - longint'(ring_period_ns * 2000.0));
        ring_partial.delete();
        if (!ring_pending && !ring_loose) fail($sformatf("ring frame %h %h %h with no request", frame.word0,
                                                         frame.word1, frame.word2));
        ring_responses.push_back(frame);
      end
    end else if (ring_partial.size() != 0) begin
      if (!ring_loose) fail($sformatf("ring output frame of %0d words", ring_partial.size()));
      ring_partial.delete();
    end
  endfunction

  // ==========================================================================
  // Processes
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9375;
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    ring_phase_ns = 0.37 + real'((phase_seed * 37) % 90) / 10.0;
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  task automatic clock_process();
    forever begin
      @(negedge clk);
      edge_count++;
      drive_inputs();
      #(clk_period_ns / 4.0);
      observe_edge();
      -> edge_done;
    end
  endtask

  task automatic ring_process();
    forever begin
      @(negedge ring_clk);
      ring_edge_count++;
      ring_drive();
      #(ring_period_ns / 4.0);
      ring_observe();
      -> ring_done;
    end
  endtask

  task automatic traffic_process();
    forever begin
      @(edge_done);
      if (traffic_on && rst_n && traffic.stream.size() < 16) begin
        for (int i = 0; i < 16; i++) traffic.push_vertex(traffic_descriptor, xfb_traffic::ROUTE_POLICY);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void clear_clk_side();
    traffic.clear();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    b_active           = 0;
    outstanding_writes = 0;
    aw_waiting         = 0;
    w_waiting          = 0;
    for (int b = 0; b < BUFFERS; b++) begin
      deferred[b] = 0;
      dut_lines[b].delete();
    end
    model.reset();
    window_pointer = '0;
    group_seen.delete();
    grant_state = 0;
  endfunction

  // rst_n low for exactly the given number of clk edges
  task automatic clk_reset(input int length);
    @(edge_done);
    rst_n          = 1'b0;
    rst_fall_edge  = edge_count;
    rst_fall_ps    = now_ps();
    clk_sync_lag   = scan_mode ? 0 : 2;
    garbage_enable = 1;
    clear_clk_side();
    repeat (length - 1) @(edge_done);
    // In scan mode the domain leaves reset at the edge that first sees rst_n high, so no noise is driven for it
    if (clk_sync_lag == 0) garbage_enable = 0;
    @(edge_done);
    rst_n            = 1'b1;
    rst_rise_edge    = edge_count;
    rst_rise_ps      = now_ps();
    grant_state      = 1;
    first_beat_edge  = 0;
    first_beat_check = 1;
  endtask

  // With drop_words the ring master stops sending as the reset begins
  task automatic ring_reset(input int length, input bit drop_words = 0);
    @(ring_done);
    ring_rst_n     = 1'b0;
    ring_fall_edge = ring_edge_count;
    ring_sync_lag  = scan_mode ? 0 : 2;
    if (drop_words) ring_tx_queue.delete();
    ring_forward_queue.delete();
    repeat (length) @(ring_done);
    ring_rst_n     = 1'b1;
    ring_rise_edge = ring_edge_count;
  endtask

  task automatic wait_grant();
    while (grant_state != 0) @(edge_done);
    repeat (2) @(edge_done);
  endtask

  // The first record goes in at the first edge after the first grant pulse
  task automatic check_first_beat();
    if (first_beat_edge != grant_start + 1) begin
      fail($sformatf("first record after the grant at edge %0d, grant at %0d", first_beat_edge, grant_start));
    end
    first_beat_check = 0;
  endtask

  // Both resets low together from time 0, each for its minimum length
  task automatic power_on_reset();
    fork
      begin
        while (edge_count < 65) @(edge_done);
        rst_n            = 1'b1;
        rst_rise_edge    = edge_count;
        rst_rise_ps      = now_ps();
        grant_state      = 1;
        first_beat_check = 0;
      end
      begin
        while (ring_edge_count < 5) @(ring_done);
        ring_rst_n     = 1'b1;
        ring_rise_edge = ring_edge_count;
      end
    join
    wait_grant();
    repeat (4) @(ring_done);
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  task automatic ring_send(input logic [15:0] word0, input logic [15:0] word1, input logic [15:0] word2,
                           input bit forward, input bit request);
    ring_word_t word;
    word.valid       = 1'b1;
    word.forward     = forward;
    word.request_end = 1'b0;
    word.data        = word0;
    ring_tx_queue.push_back(word);
    word.data        = word1;
    ring_tx_queue.push_back(word);
    word.data        = word2;
    word.request_end = request;
    ring_tx_queue.push_back(word);
  endtask

  task automatic ring_idle(input int cycles);
    ring_word_t word;
    word = '0;
    for (int i = 0; i < cycles; i++) ring_tx_queue.push_back(word);
  endtask

  task automatic ring_wait_sent();
    while (ring_tx_queue.size() != 0) @(ring_done);
  endtask

  task automatic ring_wait_response(input longint deadline, output bit got, output ring_frame_t frame);
    while (ring_responses.size() == 0 && ring_edge_count < deadline) @(ring_done);
    got = ring_responses.size() != 0;
    if (got) frame = ring_responses.pop_front();
  endtask

  // Heavy tasks run once each in a service process and are called through a request, because Verilator
  // otherwise copies a task's body into every caller
  bit          ring_call         = 0;
  bit          ring_call_write   = 0;
  logic [7:0]  ring_call_address = '0;
  logic [31:0] ring_call_data    = '0;
  int          ring_call_lead    = 0;
  int          ring_call_result  = 0;
  logic [31:0] ring_call_read    = '0;
  int          ring_call_latency = 0;

  task automatic ring_access_body();
    ring_frame_t frame;
    bit          got;
    ring_wait_sent();
    ring_responses.delete();
    ring_pending = 1;
    ring_idle(ring_call_lead);
    ring_send({1'b0, ring_call_write, 6'(RING_NODE), ring_call_address}, ring_call_data[31:16],
              ring_call_data[15:0], 1'b0, 1'b1);
    ring_wait_sent();
    ring_wait_response(ring_request_end_edge + 24, got, frame);
    ring_pending = 0;
    ring_accesses++;
    ring_call_read    = '0;
    ring_call_latency = 0;
    if (!got) begin
      ring_call_result = RESULT_NONE;
      return;
    end
    if (frame.word0[13:8] != 6'(RING_NODE) || frame.word0[7:0] != ring_call_address ||
        frame.word0[15:14] < 2'd2) begin
      fail($sformatf("response %h to an access of %h", frame.word0, ring_call_address));
    end
    ring_call_result  = (frame.word0[15:14] == 2'd2) ? RESULT_OK : RESULT_ERROR;
    ring_call_read    = {frame.word1, frame.word2};
    ring_call_latency = int'(longint'(frame.edge_number) - ring_request_end_edge);
    if (!ring_call_write && ring_call_result == RESULT_ERROR && ring_call_read != 32'h0) begin
      fail($sformatf("error read of %h returns %h, not 0", ring_call_address, ring_call_read));
    end
    if (ring_call_write && ring_call_read != ring_call_data) begin
      fail($sformatf("write response to %h carries %h, written %h", ring_call_address, ring_call_read,
                     ring_call_data));
    end
  endtask

  task automatic ring_service();
    forever begin
      wait (ring_call);
      ring_access_body();
      ring_call = 0;
    end
  endtask

  // One access; result is RESULT_OK, RESULT_ERROR or RESULT_NONE
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data, input int lead,
                             output int result, output logic [31:0] read_data, output int latency);
    ring_call_write   = write;
    ring_call_address = address;
    ring_call_data    = data;
    ring_call_lead    = lead;
    ring_call         = 1;
    wait (!ring_call);
    result    = ring_call_result;
    read_data = ring_call_read;
    latency   = ring_call_latency;
  endtask

  function automatic string reg_name(logic [7:0] address);
    return $sformatf("register %h", address);
  endfunction

  int          reg_call         = 0;
  logic [7:0]  reg_call_address = '0;
  logic [31:0] reg_call_data    = '0;

  // An access outside any reset: the outcome and the latency are exact
  task automatic reg_body();
    int          result;
    int          latency;
    bit          write;
    bit          expect_ok;
    logic [31:0] value;
    write = reg_call == 1;
    ring_access(write, reg_call_address, reg_call_data, 0, result, value, latency);
    expect_ok = model.reg_known(reg_call_address) && (!write || model.reg_writable(reg_call_address));
    if (result == RESULT_NONE) fail($sformatf("no response to an access of %s", reg_name(reg_call_address)));
    if (latency > 6) fail($sformatf("response after %0d ring cycles", latency));
    if (latency > ring_latency_worst) ring_latency_worst = latency;
    if ((result == RESULT_OK) != expect_ok) begin
      fail($sformatf("%s of %s answered %s", write ? "write" : "read", reg_name(reg_call_address),
                     (result == RESULT_OK) ? "OK" : "error"));
    end
    if (write && expect_ok) void'(model.reg_write(reg_call_address, reg_call_data));
    if (!write && model.reg_known(reg_call_address) && value != model.reg_value(reg_call_address)) begin
      fail($sformatf("%s reads %h, expected %h", reg_name(reg_call_address), value,
                     model.reg_value(reg_call_address)));
      if (reg_call_address == REG_ERRORS) model.errors = value;
    end
  endtask

  task automatic reg_service();
    forever begin
      wait (reg_call != 0);
      reg_body();
      reg_call = 0;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_call_address = address;
    reg_call_data    = data;
    reg_call         = 1;
    wait (reg_call == 0);
  endtask

  // Reads a register and compares it with the model
  task automatic reg_expect(input logic [7:0] address);
    reg_call_address = address;
    reg_call_data    = '0;
    reg_call         = 2;
    wait (reg_call == 0);
  endtask

  task automatic configure_buffer(input int b, input logic [39:0] base, input logic [23:0] size,
                                  input logic [6:0] stride, input logic [23:0] wp);
    if (model.buffer[b].base[31:6] != base[31:6]) reg_write(REG_BASE_LO + 8'(4*b), {base[31:6], 6'b0});
    if (model.buffer[b].base[39:32] != base[39:32]) reg_write(REG_BASE_HI + 8'(4*b), {24'b0, base[39:32]});
    if (model.buffer[b].size != size) reg_write(REG_SIZE + 8'(4*b), {8'b0, size});
    if (model.buffer[b].stride != stride) reg_write(REG_STRIDE + 8'(4*b), {25'b0, stride});
    if (model.buffer[b].wp != wp) reg_write(REG_WP + 8'(b), {8'b0, wp});
  endtask

  // ==========================================================================
  // Quiescence and register checks
  // ==========================================================================

  function automatic bit stimulus_drained();
    return traffic.drained();
  endfunction

  function automatic bit lines_drained();
    for (int b = 0; b < BUFFERS; b++) begin
      if (!deferred[b] && model.expected[b].size() != 0) return 0;
    end
    if (aw_queue.size() != 0 || w_queue.size() != 0) return 0;
    if (b_active || b_queue.size() != 0 || outstanding_writes != 0) return 0;
    return 1;
  endfunction

  function automatic bit credits_home();
    return traffic.credits_home(model.retired_total);
  endfunction

  function automatic string quiet_report();
    string text;
    text = {traffic.report(model.retired_total), $sformatf(", model rp %0d", model.rp)};
    for (int b = 0; b < BUFFERS; b++) text = {text, $sformatf(", buffer %0d owes %0d lines", b,
                                                              model.expected[b].size())};
    text = {text, $sformatf(", aw %0d w %0d outstanding %0d", aw_queue.size(), w_queue.size(),
                            outstanding_writes)};
    return text;
  endfunction

  bit          quiet_call  = 0;
  string       quiet_where = "";
  int          quiet_limit = 0;

  task automatic quiet_body();
    longint start;
    start = edge_count;
    while (!(stimulus_drained() && lines_drained() && credits_home())) begin
      if (edge_count - start > longint'(quiet_limit)) begin
        fail($sformatf("%s: not quiet after %0d cycles: %s", quiet_where, quiet_limit, quiet_report()));
      end
      @(edge_done);
    end
    repeat (40) @(edge_done);
    if (!(stimulus_drained() && lines_drained() && credits_home())) begin
      fail($sformatf("%s: activity after quiet: %s", quiet_where, quiet_report()));
    end
  endtask

  task automatic quiet_service();
    forever begin
      wait (quiet_call);
      quiet_body();
      quiet_call = 0;
    end
  endtask

  // Every record retired, every finished line written, every credit back
  task automatic wait_quiet(input string where, input int limit = 6000);
    quiet_where = where;
    quiet_limit = limit;
    phase_name  = where;
    quiet_call  = 1;
    wait (!quiet_call);
  endtask

  task automatic check_registers();
    reg_expect(REG_STATUS);
    reg_expect(REG_ERRORS);
    reg_expect(REG_RETIRE);
    reg_expect(REG_RECORDS);
    reg_expect(REG_LINES);
    for (int b = 0; b < BUFFERS; b++) reg_expect(REG_WP + 8'(b));
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(edge_done);
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(ring_done);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  localparam int WORKLOAD_VERTICES = 7000;

  task automatic test_workload();
    real rate;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    traffic.policy        = 0;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;
    latency_check       = 1;
    rate_from_count     = w_total + 400;
    rate_to_count       = w_total + 3200;
    traffic.push_list_draw(WORKLOAD_VERTICES, TRIANGLE_LIST, 4'b0001, 16'h0008, 24'h0, 1'b1);
    wait_quiet("workload", 20000);
    rate = real'(rate_to_count - rate_from_count) / real'(rate_to_edge - rate_from_edge);
    $display("FIGURE lines_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", latency_worst);
    check_registers();
  endtask

  // ==========================================================================
  // Test: every topology, restarts and flushes over one to four buffers
  // ==========================================================================

  // No latency bound in this run: strips and fans emit up to three list vertices a record and hold up
  // retirement, which E(s) does not count
  task automatic test_topology();
    real rate;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'(traffic.range(8, 16)), 24'(traffic.range(0, 40)));
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'(traffic.range(1, 6)), 24'(traffic.range(0, 40)));
    configure_buffer(2, traffic.random_base(), 24'hff_ffff, 7'(traffic.range(12, 24)), 24'(traffic.range(0, 40)));
    configure_buffer(3, traffic.random_base(), 24'hff_ffff, 7'(traffic.range(2, 9)), 24'(traffic.range(0, 40)));
    traffic.policy        = 1;
    traffic.idle_percent = 15;
    traffic.gap_max      = 2;
    for (int round = 0; round < 4; round++) begin
      // One buffer, then two, then three, then all four
      traffic.push_random_draws(18, 1, 24, 4'((1 << (round + 1)) - 1), 1'b0);
      wait_quiet($sformatf("topology round %0d", round));
    end
    check_registers();

    // Triangle strip at 8 dwords with the L2 always ready
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    traffic.policy        = 0;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;
    rate_from_count     = w_total + 200;
    rate_to_count       = w_total + 1100;
    traffic.push_list_draw(800, TRIANGLE_STRIP, 4'b0001, 16'h0008, 24'h0, 1'b1);
    wait_quiet("triangle strip");
    rate = real'(rate_to_count - rate_from_count) / real'(rate_to_edge - rate_from_edge);
    $display("FIGURE strip_lines_per_cycle %0.4f", rate);
    check_registers();
  endtask

  // ==========================================================================
  // Test: buffer addressing, line finishing, holding lines, overflow, stride
  // ==========================================================================

  // Five full lines from two records that retire in one cycle. Earlier vertices leave buffer 0 (stride 12)
  // holding dwords 0 to 11 and buffers 1 to 3 (strides 2, 1 and 1) one dword short of a full line. Record
  // s-1 writes dwords 12 to 23 of buffer 0, and record s writes its dwords 24 to 31 and the last dword of
  // every other buffer's line. Both last beats are taken at one edge on two ports, so E(s-1) = E(s) is that
  // edge, and the list vertices of one cycle finish two lines of buffer 0 and one of each other buffer.
  task automatic five_line_case(input int port);
    logic [8:0] first;
    logic [8:0] second;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd12, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd2, 24'd0);
    for (int b = 2; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd1, 24'd0);
    traffic.push_list_draw(7, TRIANGLE_LIST, 4'b1110, 16'h1120, 24'h0, 1'b0);
    traffic.push_list_draw(8, TRIANGLE_LIST, 4'b1100, 16'h1100, 24'h0, 1'b0);
    traffic.push_list_draw(1, TRIANGLE_LIST, 4'b0001, 16'h000c, 24'h0, 1'b0);
    wait_quiet("five lines, partial lines");

    hold_records(1, traffic.descriptor(4'b0001, 16'h000c, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0), first);
    hold_records(1, traffic.descriptor(4'b1111, 16'h1128, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0), second);
    if (second != first + 9'd1) fail($sformatf("five lines: held records %0d and %0d are not consecutive", first, second));

    watch_arrivals.delete();
    watch_returns.delete();
    watch_on   = 1;
    five_check = 1;
    five_first = first;
    for (int b = 0; b < BUFFERS; b++) five_found[b] = 0;
    traffic.script_held(port, first, 0);
    traffic.script_held((port + 1) % PORTS, second, 0);
    wait_quiet("five lines");
    five_check = 0;
    watch_on   = 0;

    // The case must not shrink to fewer lines or to records retired in two cycles
    if (watch_arrivals.size() != 2 || watch_arrivals[0].edge_number != watch_arrivals[1].edge_number) begin
      fail($sformatf("five lines: %0d records arrived, not two at one edge", watch_arrivals.size()));
    end
    if (watch_returns.size() != 1 || watch_returns[0].count != 2'd2) begin
      fail($sformatf("five lines: seq %0d and %0d return their slots at %0d edges, not both at one",
                     first, second, watch_returns.size()));
    end
    if (five_found[0] != 2 || five_found[1] != 1 || five_found[2] != 1 || five_found[3] != 1) begin
      fail($sformatf("five lines: full lines by buffer %0d %0d %0d %0d, expected 2 1 1 1", five_found[0],
                     five_found[1], five_found[2], five_found[3]));
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (model.buffer[b].open) fail($sformatf("five lines: buffer %0d still has an open line", b));
    end
  endtask

  // Every phase has list topologies and the L2 always ready, so the latency bound applies throughout
  task automatic test_lines();
    real        rate;
    real        crossing_worst;
    logic [8:0] first;
    traffic.policy        = 0;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;
    latency_check        = 1;

    // Four buffers of 2 dwords at an 8-byte stride fill their lines in the same cycle
    for (int b = 0; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd2, 24'd0);
    rate_from_count = w_total + 200;
    rate_to_count   = w_total + 900;
    traffic.push_list_draw(2000, TRIANGLE_LIST, 4'b1111, 16'h2222, 24'h0, 1'b1);
    wait_quiet("four buffers of 2 dwords");
    rate = real'(rate_to_count - rate_from_count) / real'(rate_to_edge - rate_from_edge);
    $display("FIGURE four_buffer_lines_per_cycle %0.4f", rate);

    // Four lines finished at one edge with every holding line empty. Seven vertices leave each line two
    // dwords short, and the eighth goes alone on each port in turn once the seven have retired, so its E is the
    // edge of its own last beat. The last of the four lines waits behind the other three and still has to
    // meet the latency bound, which is judged at the end of the run so that every figure is printed.
    for (int b = 0; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd2, 24'd0);
    for (int port = 0; port < PORTS; port++) begin
      traffic.push_list_draw(7, TRIANGLE_LIST, 4'b1111, 16'h2222, 24'h0, 1'b0);
      wait_quiet("seven vertices");
      hold_records(1, traffic.descriptor(4'b1111, 16'h2222, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0), first);
      together_check = 1;
      traffic.script_held(port, first, 0);
      wait_quiet("four lines at one edge");
      together_check = 0;
    end
    if (together_lines != longint'(BUFFERS * PORTS)) begin
      fail($sformatf("%0d lines measured finishing together, expected %0d", together_lines, BUFFERS * PORTS));
    end
    $display("note: four lines at one edge, E of the last record to axi_wvalid: first line %0d, last %0d, bound %0d",
             together_first, together_worst, latency_bound);
    $display("FIGURE latency_worst_case_cycles %0d", together_worst);

    // Five lines from one cycle of list vertices miss the bound, so the case runs only with +five_lines
    if (five_lines) begin
      for (int port = 0; port < PORTS; port++) five_line_case(port);
      $display("note: five lines from two records retired in one cycle, E to axi_wvalid: last %0d, bound %0d",
               five_worst, latency_bound);
      $display("FIGURE latency_five_line_cycles %0d", five_worst);
    end

    // Two buffers of 4 dwords
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    traffic.push_list_draw(1000, TRIANGLE_LIST, 4'b0011, 16'h0044, 24'h0, 1'b1);
    wait_quiet("two buffers of 4 dwords");

    // Four buffers of 2 dwords at a 16-dword stride: a line finishes in every buffer at every vertex
    for (int b = 0; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd16, 24'd0);
    traffic.push_list_draw(300, TRIANGLE_LIST, 4'b1111, 16'h2222, 24'h0, 1'b1);
    wait_quiet("four buffers at a 16-dword stride");

    // Dense 14 + 4 dwords a cycle: 7 dwords into buffer 0 and 2 into buffer 1 at strides equal to the counts
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd7, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd2, 24'd0);
    traffic.push_list_draw(1000, TRIANGLE_LIST, 4'b0011, 16'h0027, 24'h0, 1'b1);
    wait_quiet("dense 14 + 4");

    // Two lines a vertex in one buffer at a time: 12 dwords at offset 8 of a 32-dword stride cross a line
    // boundary. No step waits, because each finishes one line and the holding line leaves in the same cycle,
    // so the packer must write one line a cycle.
    crossing_worst = 1.0;
    for (int b = 0; b < BUFFERS; b++) begin
      configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd32, 24'd0);
      rate_from_count = w_total + 100;
      rate_to_count   = w_total + 700;
      traffic.push_list_draw(400, TRIANGLE_LIST, 4'(1 << b), 16'(12 << (4 * b)), 24'(8 << (6 * b)), 1'b1);
      wait_quiet($sformatf("buffer %0d crossing lines", b));
      rate = real'(rate_to_count - rate_from_count) / real'(rate_to_edge - rate_from_edge);
      if (rate < crossing_worst) crossing_worst = rate;
      if (rate < 0.98) fail($sformatf("buffer %0d writes %0.4f lines a cycle with one line a step", b, rate));
    end

    // Three lines a vertex pair: 12 dwords at offset 8 of a 24-dword stride cross a line boundary at every
    // other vertex, so each cycle's pair ends in a line of its own that the next pair finishes. Three steps
    // take the pair, each finishing one line, so again the packer must write one line a cycle.
    for (int b = 0; b < BUFFERS; b++) begin
      configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd24, 24'd0);
      rate_from_count = w_total + 100;
      rate_to_count   = w_total + 500;
      traffic.push_list_draw(400, TRIANGLE_LIST, 4'(1 << b), 16'(12 << (4 * b)), 24'(8 << (6 * b)), 1'b1);
      wait_quiet($sformatf("buffer %0d three lines a pair", b));
      rate = real'(rate_to_count - rate_from_count) / real'(rate_to_edge - rate_from_edge);
      if (rate < crossing_worst) crossing_worst = rate;
      if (rate < 0.98) fail($sformatf("buffer %0d writes %0.4f lines a cycle at three lines a pair", b, rate));
    end
    $display("FIGURE crossing_lines_per_cycle %0.4f", crossing_worst);

    // Addresses wrap at 2^40
    configure_buffer(2, 40'hff_ffff_ff80, 24'hff_ffff, 7'd8, 24'd0);
    traffic.push_list_draw(40, LINE_LIST, 4'b0100, 16'h0800, 24'h0, 1'b1);
    wait_quiet("address wrap");

    // Stride errors: 3 dwords at offset 2 do not fit a stride of 4, and WP still advances
    configure_buffer(3, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    for (int i = 0; i < 10; i++) begin
      if (i % 3 == 1) begin
        traffic.push_vertex(traffic.descriptor(4'b1000, 16'h3000, 24'h080000, TRIANGLE_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else begin
        traffic.push_vertex(traffic.descriptor(4'b1000, 16'h4000, 24'h0, TRIANGLE_LIST, 1'b0, i == 9), xfb_traffic::ROUTE_POLICY);
      end
    end
    wait_quiet("stride errors");
    check_registers();
    clear_status();

    // A line flushed at the end of a draw is written again by the next draw
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    traffic.push_list_draw(3, TRIANGLE_LIST, 4'b0001, 16'h0004, 24'h0, 1'b1);
    traffic.push_list_draw(3, TRIANGLE_LIST, 4'b0001, 16'h0004, 24'h0, 1'b1);
    traffic.push_list_draw(2, POINT_LIST, 4'b0001, 16'h0004, 24'h0, 1'b1);
    wait_quiet("line written again");

    // WP and BASE_HI written between draws
    reg_write(REG_WP, 32'd5);
    traffic.push_list_draw(6, TRIANGLE_LIST, 4'b0001, 16'h0004, 24'h0, 1'b1);
    configure_buffer(3, {8'h7f, 26'(traffic.rand32()), 6'b0}, 24'hff_ffff, 7'd3, 24'd1);
    traffic.push_list_draw(7, POINT_LIST, 4'b1000, 16'h3000, 24'h0, 1'b1);
    wait_quiet("registers between draws");
    check_registers();

    // Overflow: five vertices of 8 dwords fit in 43 dwords
    configure_buffer(1, traffic.random_base(), 24'd43, 7'd8, 24'd0);
    traffic.push_list_draw(12, TRIANGLE_LIST, 4'b0010, 16'h0080, 24'h0, 1'b1);
    wait_quiet("buffer overflow");
    check_registers();
    clear_status();

    // STRIDE in two buffers of one vertex, up to two such vertices a cycle: each vertex and buffer counts
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    for (int i = 0; i < 10; i++) begin
      if (i >= 2 && i < 7) begin
        traffic.push_vertex(traffic.descriptor(4'b0011, 16'h0033, 24'h000082, TRIANGLE_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else begin
        traffic.push_vertex(traffic.descriptor(4'b0011, 16'h0044, 24'h0, TRIANGLE_LIST, 1'b0, i == 9), xfb_traffic::ROUTE_POLICY);
      end
    end
    wait_quiet("stride errors in two buffers");
    check_registers();
    clear_status();

    // OVERFLOW in two buffers of one vertex: two vertices fit in 20 dwords at a stride of 8
    configure_buffer(2, traffic.random_base(), 24'd20, 7'd8, 24'd0);
    configure_buffer(3, traffic.random_base(), 24'd20, 7'd8, 24'd0);
    traffic.push_list_draw(7, TRIANGLE_LIST, 4'b1100, 16'h4400, 24'h0, 1'b1);
    wait_quiet("overflow in two buffers");
    check_registers();
  endtask

  // ==========================================================================
  // Test: L2 back-pressure, delayed and failed responses
  // ==========================================================================

  // No latency bound in this run: the L2 is never always ready
  task automatic test_axi();
    longint start;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    traffic.policy        = 1;
    traffic.idle_percent = 10;

    // Random ready on both channels, responses late and sometimes failed
    aw_ready_percent = 50;
    w_ready_percent  = 50;
    b_delay_min      = 0;
    b_delay_max      = 40;
    b_error_percent  = 6;
    traffic.push_list_draw(1200, TRIANGLE_LIST, 4'b0011, 16'h0048, 24'h0, 1'b1);
    wait_quiet("random back-pressure", 12000);
    check_registers();

    // Responses held back: the block must stop at 32 outstanding writes
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_error_percent  = 0;
    b_hold           = 1;
    traffic.push_list_draw(600, TRIANGLE_LIST, 4'b0011, 16'h0048, 24'h0, 1'b1);
    start = edge_count;
    while (outstanding_writes < 32 && edge_count - start < 600) @(edge_done);
    wait_cycles(150);
    b_hold = 0;
    wait_quiet("responses held", 8000);
    $display("note: outstanding writes peaked at %0d", outstanding_peak);

    // Responses with no write outstanding
    b_queue.push_back('{id: 4'd0, response: 2'd0, ready_edge: 64'(edge_count)});
    wait_cycles(10);
    b_queue.push_back('{id: 4'd2, response: 2'd2, ready_edge: 64'(edge_count)});
    wait_cycles(10);
    check_registers();
    clear_status();
  endtask

  // ==========================================================================
  // Copies that contend with the pointer's record
  // ==========================================================================

  // Record r of the pointer arrives alone, with beat 1 at edge A, and retires at its R1 edge R, which moves
  // rp to r+1. Records r+1 and r+2 arrive at R on ports 3 and 2, so r+2 is the record of rp+1 in its first
  // cycle of choice. Records r+1 and r+2 fill one line, r and r+3 write nothing, and r+3 is held back
  // until the slot returns have been counted. Copies, by pattern:
  //   1  late copies of r on port 1 at R and on port 0 at R+1, a copy of r+2 on port 1 at R+2
  //   2  copies of r on ports 0 and 1 at R-1, copies of r+2 on ports 0 and 1 at R+1
  task automatic pointer_copy_case(input int pattern, input logic [63:0] descriptor, output longint arrival,
                                   output longint pointer_return, output longint next_return,
                                   output longint record_return, output longint line_edge);
    logic [63:0] empty;
    logic [8:0]  first;
    longint      retire_edge;
    arrival_t    planned [$];
    int          returned;
    bit          found;

    align_pointer(1'b0);
    empty = traffic.descriptor(4'b0000, 16'h0, 24'h0, descriptor[46:44], 1'b0, 1'b0);
    while (traffic.stream.size() != 0) @(edge_done);
    first = traffic.next_seq;
    traffic.push_vertex(empty, xfb_traffic::ROUTE_HOLD);
    traffic.push_vertex(descriptor, xfb_traffic::ROUTE_HOLD);
    traffic.push_vertex(descriptor, xfb_traffic::ROUTE_HOLD);
    traffic.push_vertex(empty, xfb_traffic::ROUTE_HOLD);
    while (traffic.stream.size() != 0) @(edge_done);
    watch_arrivals.delete();
    watch_returns.delete();
    watch_line_seq  = first + 9'd2;
    watch_line_edge = -1;
    watch_on        = 1;

    // Scripts start at the next edge, so beat 1 of r lands one edge later. A script delay of d puts beat 1
    // d + 2 edges after the script starts, or after the port's previous beat 1.
    arrival     = edge_count + 2;
    retire_edge = arrival + longint'(ARRIVAL_TO_RETIRE_EDGES);
    traffic.script_held(2, first, 0);
    traffic.script_held(2, first + 9'd2, ARRIVAL_TO_RETIRE_EDGES - 2);
    traffic.script_held(3, first + 9'd1, ARRIVAL_TO_RETIRE_EDGES);
    planned.delete();
    planned.push_back({2'd2, first, 64'(arrival)});
    planned.push_back({2'd2, first + 9'd2, 64'(retire_edge)});
    planned.push_back({2'd3, first + 9'd1, 64'(retire_edge)});
    if (pattern == 1) begin
      // The first copy meets rp of the cycle before the move, the second the moved rp
      model.retire_edge_hint(first, 64'(retire_edge));
      traffic.script_record(1, first, altered(first, 41), ARRIVAL_TO_RETIRE_EDGES);
      traffic.script_record(1, first + 9'd2, altered(first + 9'd2, 42), 0);
      traffic.script_record(0, first, altered(first, 43), ARRIVAL_TO_RETIRE_EDGES + 1);
      planned.push_back({2'd1, first, 64'(retire_edge)});
      planned.push_back({2'd0, first, 64'(retire_edge + 1)});
      planned.push_back({2'd1, first + 9'd2, 64'(retire_edge + 2)});
    end

    // The copy of r+2 on port 1 loses to the one on port 0 and waits in its buffer to be dropped
    if (pattern == 2) begin
      for (int p = 0; p < 2; p++) begin
        traffic.script_record(p, first, altered(first, 44 + p), ARRIVAL_TO_RETIRE_EDGES - 1);
        traffic.script_record(p, first + 9'd2, altered(first + 9'd2, 46 + p), 0);
        planned.push_back({2'(p), first, 64'(retire_edge - 1)});
        planned.push_back({2'(p), first + 9'd2, 64'(retire_edge + 1)});
      end
    end
    wait_cycles(40);
    watch_on = 0;

    // Every beat 1 in its planned cycle and no other
    if (watch_arrivals.size() != planned.size()) begin
      fail($sformatf("pointer copies: %0d records arrived, %0d planned", watch_arrivals.size(), planned.size()));
    end
    foreach (planned[i]) begin
      found = 0;
      foreach (watch_arrivals[k]) if (watch_arrivals[k] == planned[i]) found = 1;
      if (!found) begin
        fail($sformatf("pointer copies: seq %0d did not arrive on port %0d at edge %0d", planned[i].seq,
                       planned[i].port, planned[i].edge_number));
      end
    end

    // Slot returns in retire order
    pointer_return = -1;
    next_return    = -1;
    record_return  = -1;
    returned       = 0;
    foreach (watch_returns[i]) begin
      for (int k = 0; k < int'(watch_returns[i].count); k++) begin
        returned++;
        if (returned == 1) pointer_return = longint'(watch_returns[i].edge_number);
        if (returned == 2) next_return = longint'(watch_returns[i].edge_number);
        if (returned == 3) record_return = longint'(watch_returns[i].edge_number);
      end
    end
    if (returned != 3) fail($sformatf("pointer copies: %0d slots returned, 3 expected", returned));
    line_edge = watch_line_edge;
    if (line_edge < 0) fail($sformatf("pointer copies: no full line ending at seq %0d", first + 9'd2));

    traffic.send_held(first + 9'd3, 3);
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet($sformatf("pointer copies, pattern %0d", pattern));
  endtask

  // A lone record r of the pointer with beat 1 at edge A, and one copy of r on another port at A+delay. The
  // copy is judged against rp of the cycle before its beat 1, so it is a DUPLICATE up to the R1 edge of r and
  // outside the window after it. STATUS then shows whether the block retires r at its R1 edge.
  task automatic retire_edge_case(input int delay);
    logic [8:0]  first;
    longint      arrival;
    int          result;
    int          latency;
    logic [31:0] status;
    logic [31:0] expected;
    hold_records(1, traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b0), first);
    if (model.rp != first) fail($sformatf("retire edge: rp is %0d, not %0d", model.rp, first));
    arrival = edge_count + 2;
    model.retire_edge_hint(first, 64'(arrival + longint'(ARRIVAL_TO_RETIRE_EDGES)));
    traffic.script_held(0, first, 0);
    traffic.script_record(1, first, altered(first, 60 + delay), delay);
    wait_quiet($sformatf("copy %0d edges after a lone record", delay));

    expected = 32'(1) << ((delay <= ARRIVAL_TO_RETIRE_EDGES) ? BIT_DUPLICATE : BIT_WINDOW);
    ring_access(1'b0, REG_STATUS, '0, 0, result, status, latency);
    if (result != RESULT_OK || status != expected) begin
      fail($sformatf("copy %0d edges after beat 1 of a lone record sets STATUS %h, expected %h for its R1 edge %0d edges after beat 1",
                     delay, status, expected, ARRIVAL_TO_RETIRE_EDGES));
    end
    check_registers();
    clear_status();
  endtask

  // ==========================================================================
  // Test: ingress errors
  // ==========================================================================

  localparam int COPY_WAIT_BOUND = 2;

  task automatic test_errors();
    logic [63:0]  descriptor;
    logic [8:0]   first;
    logic [8:0]   s;
    logic [8:0]   odd;
    logic [447:0] copy;
    int           evens;
    int           others [$];
    longint       copy_arrival        [3];
    longint       copy_pointer_return [3];
    longint       copy_next_return    [3];
    longint       copy_record_return  [3];
    longint       copy_line_edge      [3];
    longint       lag;
    longint       wait_extra;
    longint       wait_worst;
    longint       line_extra;
    int           credit_order [3] = '{1, 0, 3};

    // A sender that starts a record after the reset but before its credits arrive
    clk_reset(64);
    while (edge_count < rst_rise_edge + 6) @(edge_done);
    traffic.script_beat(2, 1'b0, 9'd0, traffic.random_beat(), 1'b0, 1'b0);
    traffic.script_beat(2, 1'b1, 9'd0, traffic.random_beat(), 1'b0, 1'b0);

    // The other ports in turn, one record each, all before the grant
    foreach (credit_order[k]) begin
      traffic.script_idle(credit_order[k], 2 * (k + 1));
      traffic.script_beat(credit_order[k], 1'b0, 9'(credit_order[k]), traffic.random_beat(), 1'b0, 1'b0);
      traffic.script_beat(credit_order[k], 1'b1, 9'(credit_order[k]), traffic.random_beat(), 1'b0, 1'b0);
    end
    wait_grant();

    // Dropped records neither take nor return a credit
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (traffic.credits[p] != INGRESS_DEPTH) begin
        fail($sformatf("credit drop: port %0d holds %0d credits after the grant, %0d expected", p,
                       traffic.credits[p], INGRESS_DEPTH));
      end
    end
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    check_registers();
    clear_status();
    latency_check = 1;

    descriptor          = traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    traffic.policy        = 1;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;

    // Two copies in one cycle with the pointer at s: the lower port's copy is kept
    for (int i = 0; i < 10; i++) traffic.push_vertex(descriptor, xfb_traffic::ROUTE_POLICY);
    hold_records(4, descriptor, first);
    wait_quiet("before duplicates");
    s    = first;
    copy = traffic.held_record[s] ^ {384'h0, 64'hdead_beef_0000_0001};
    traffic.script_held(1, s, 0);
    traffic.script_record(2, s, copy, 0);
    wait_cycles(30);

    // A copy one cycle behind with the pointer at s: the first copy is kept
    s    = first + 9'd1;
    copy = traffic.held_record[s] ^ {384'h0, 64'hdead_beef_0000_0002};
    traffic.script_held(3, s, 0);
    traffic.script_record(0, s, copy, 1);
    wait_cycles(30);

    // A copy while the first cannot retire yet, then one long after it has retired
    s    = first + 9'd3;
    copy = traffic.held_record[s] ^ {384'h0, 64'hdead_beef_0000_0003};
    traffic.script_held(1, s, 0);
    wait_cycles(30);
    traffic.script_record(2, s, copy, 0);
    wait_cycles(10);
    traffic.send_held(first + 9'd2, 3);
    wait_quiet("duplicates");
    traffic.script_record(0, s, copy, 0);
    wait_quiet("copy after retirement");
    check_registers();
    clear_status();

    // Beat order: beat 1 alone, beat 0 over beat 0, beat 1 of another record
    hold_records(4, descriptor, first);
    traffic.script_beat(0, 1'b1, first, traffic.random_beat(), 1'b0, 1'b0);
    traffic.script_beat(1, 1'b0, first + 9'd1, traffic.random_beat(), 1'b1, 1'b0);
    traffic.script_beat(1, 1'b0, first + 9'd2, traffic.random_beat(), 1'b1, 1'b0);
    traffic.script_beat(2, 1'b0, first + 9'd3, traffic.random_beat(), 1'b1, 1'b0);
    traffic.script_beat(2, 1'b1, first, traffic.random_beat(), 1'b0, 1'b0);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) traffic.send_held(first + 9'(i), traffic.range(0, 3));
    wait_quiet("beat order");
    check_registers();
    clear_status();

    // Records outside the window
    traffic.script_record(3, model.rp + 9'd300, traffic.make_record(descriptor), 0);
    traffic.script_record(1, model.rp + 9'd256, traffic.make_record(descriptor), 0);
    wait_quiet("window");
    check_registers();
    clear_status();

    // WINDOW counts once for each bank in a cycle: three records outside the window in one bank, one in the other
    traffic.script_record(0, model.rp + 9'd300, traffic.make_record(descriptor), 0);
    traffic.script_record(1, model.rp + 9'd302, traffic.make_record(descriptor), 0);
    traffic.script_record(2, model.rp + 9'd301, traffic.make_record(descriptor), 0);
    traffic.script_record(3, model.rp + 9'd400, traffic.make_record(descriptor), 0);
    wait_quiet("window in both banks");
    check_registers();
    clear_status();

    // DUPLICATE counts once for each bank in a cycle: two later copies beside a record outside the window in
    // the same bank, then copies in both banks at once
    hold_records(3, descriptor, first);
    s = first + 9'd1;
    traffic.script_record(0, s + 9'd256, traffic.make_record(descriptor), 0);
    traffic.script_held(1, s, 0);
    traffic.script_record(2, s, traffic.held_record[first] ^ {384'h0, 64'hdead_beef_0000_0004}, 0);
    traffic.script_record(3, s, traffic.held_record[first] ^ {384'h0, 64'hdead_beef_0000_0005}, 0);
    wait_cycles(30);
    copy = traffic.held_record[first + 9'd2] ^ {384'h0, 64'hdead_beef_0000_0006};
    traffic.script_held(0, first + 9'd2, 0);
    traffic.script_record(1, first + 9'd2, copy, 0);
    traffic.script_record(2, s, copy, 0);
    traffic.script_record(3, s, copy, 0);
    wait_cycles(30);
    traffic.send_held(first, 2);
    wait_quiet("duplicates in both banks");
    check_registers();
    clear_status();

    // Four ports flood bank 0 until port 0 runs out of credits, then its sender goes on without one.
    // The latency bound needs at most one record a cycle for each bank, so it is not judged here.
    latency_check = 0;
    hold_records(256, descriptor, first);
    evens = 0;
    odd   = 9'd0;
    for (int i = 0; i < 256; i++) begin
      s = first + 9'(i);
      if (!s[0]) begin
        traffic.send_held(s, evens % PORTS);
        evens++;
      end else if (i >= 100 && odd == 9'd0) begin
        odd = s;
      end
    end
    traffic.script_beat(0, 1'b0, odd, traffic.random_beat(), 1'b0, 1'b1);
    traffic.script_beat(0, 1'b1, odd, traffic.random_beat(), 1'b0, 1'b0);
    while (traffic.script[0].size() != 0) begin
      if (traffic.send_queue[0].size() == 0 && traffic.phase[0] == 0 && traffic.credits[0] > 0) begin
        fail("port 0 never ran out of credits");
      end
      @(edge_done);
    end
    for (int i = 0; i < 256; i++) begin
      s = first + 9'(i);
      if (s[0]) traffic.send_held(s, traffic.range(0, 3));
    end
    wait_quiet("credit overflow", 8000);
    latency_check = 1;
    check_registers();
    clear_status();

    // Invalid descriptors inside a strip and a fan are dropped without starting a new one. No latency bound
    // for strips and fans.
    latency_check = 0;
    for (int i = 0; i < 12; i++) begin
      if (i == 4) begin
        traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0008, 24'h0, 3'd6, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else if (i == 7) begin
        traffic.push_vertex(traffic.descriptor(4'b0011, 16'h0058, 24'h0, TRIANGLE_STRIP, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else if (i == 9) begin
        traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0008, 24'h0, 3'd7, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else begin
        traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_STRIP, 1'b0, i == 11), xfb_traffic::ROUTE_POLICY);
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (i == 2) begin
        traffic.push_vertex(traffic.descriptor(4'b0001, 16'h000d, 24'h0, TRIANGLE_FAN, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      end else begin
        traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_FAN, 1'b0, i == 5), xfb_traffic::ROUTE_POLICY);
      end
    end
    wait_quiet("invalid descriptors");
    check_registers();
    clear_status();
    latency_check = 1;

    // Four same-bank records in one cycle, the pointer's record on each port in turn
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    descriptor    = traffic.descriptor(4'b0010, 16'h0080, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    for (int q = 0; q < PORTS; q++) begin
      if (model.rp[0]) begin
        traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
        wait_quiet("bank alignment");
      end
      hold_records(8, descriptor, first);
      traffic.script_held((q + 1) % PORTS, first + 9'd1, 0);
      wait_cycles(20);
      others.delete();
      for (int p = 0; p < PORTS; p++) if (p != q) others.push_back(p);
      traffic.script_held(q, first, 0);
      for (int k = 0; k < 3; k++) traffic.script_held(others[k], first + 9'(2 * k + 2), 0);
      wait_cycles(30);
      for (int k = 0; k < 3; k++) traffic.send_held(first + 9'(2 * k + 3), traffic.range(0, 3));
      wait_quiet("same bank");
    end
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("same bank end");
    check_registers();
    clear_status();

    // The R1 edge of a lone record, from a copy at that edge and one edge later
    latency_check = 0;
    retire_edge_case(ARRIVAL_TO_RETIRE_EDGES);
    retire_edge_case(ARRIVAL_TO_RETIRE_EDGES + 1);

    // Copies on lower ports against the record of rp+1, once without the copies as the reference
    configure_buffer(2, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    descriptor = traffic.descriptor(4'b0100, 16'h0800, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    for (int pattern = 0; pattern < 3; pattern++) begin
      pointer_copy_case(pattern, descriptor, copy_arrival[pattern], copy_pointer_return[pattern],
                        copy_next_return[pattern], copy_record_return[pattern], copy_line_edge[pattern]);
      check_registers();
      clear_status();
    end
    latency_check = 1;

    // Without copies r+1 and r+2 retire together at their R1 edge, as r does, so their slots return one
    // I1 to R1 path after those of r
    lag = copy_pointer_return[0] - copy_arrival[0];
    if (copy_next_return[0] != copy_record_return[0]
        || copy_record_return[0] - copy_arrival[0] != lag + longint'(ARRIVAL_TO_RETIRE_EDGES)) begin
      fail($sformatf("pointer copies: without copies slots return at %0d, %0d and %0d after beat 1 of r",
                     lag, copy_next_return[0] - copy_arrival[0], copy_record_return[0] - copy_arrival[0]));
    end

    // With copies rp moves at the same edge and r+1 in the other bank is not held up
    wait_worst = 0;
    for (int pattern = 1; pattern < 3; pattern++) begin
      if (copy_pointer_return[pattern] - copy_arrival[pattern] != lag
          || copy_next_return[pattern] - copy_arrival[pattern] != lag + longint'(ARRIVAL_TO_RETIRE_EDGES)) begin
        fail($sformatf("pointer copies %0d: slots of r and r+1 return %0d and %0d edges after beat 1 of r, not %0d and %0d",
                       pattern, copy_pointer_return[pattern] - copy_arrival[pattern],
                       copy_next_return[pattern] - copy_arrival[pattern], lag, lag + ARRIVAL_TO_RETIRE_EDGES));
      end

      wait_extra = (copy_record_return[pattern] - copy_arrival[pattern]) - (copy_record_return[0] - copy_arrival[0]);
      line_extra = (copy_line_edge[pattern] - copy_arrival[pattern]) - (copy_line_edge[0] - copy_arrival[0]);
      if (wait_extra < 0) fail($sformatf("pointer copies %0d: r+2 retires %0d edges early", pattern, -wait_extra));
      if (line_extra != wait_extra) begin
        fail($sformatf("pointer copies %0d: r+2 retires %0d edges late but its line reaches axi_wvalid %0d late",
                       pattern, wait_extra, line_extra));
      end
      $display("note: pointer copies %0d: slots of r, r+1 and r+2 return %0d, %0d and %0d edges after beat 1 of r",
               pattern, copy_pointer_return[pattern] - copy_arrival[pattern],
               copy_next_return[pattern] - copy_arrival[pattern], copy_record_return[pattern] - copy_arrival[pattern]);
      if (wait_extra > wait_worst) wait_worst = wait_extra;
    end
    $display("FIGURE copy_wait_cycles %0d", wait_worst);

    // A buffered record's urgent flag lags rp by two edges, so the record of rp+1 may wait two cycles
    for (int pattern = 1; pattern < 3; pattern++) begin
      wait_extra = (copy_record_return[pattern] - copy_arrival[pattern]) - (copy_record_return[0] - copy_arrival[0]);
      if (wait_extra > COPY_WAIT_BOUND) begin
        fail($sformatf("pointer copies %0d: r+2 waits %0d cycles behind copies, bound %0d", pattern, wait_extra,
                       COPY_WAIT_BOUND));
      end
    end
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================

  // Finds the edge at which an in-use register write took effect from the lines of its buffer
  task automatic resolve_in_use_write(input int b, input logic [7:0] address, input logic [31:0] data);
    line_q_t     candidate;
    logic [23:0] final_wp;
    int          found;
    bit          same;
    found = -1;
    for (int k = 0; k <= model.steps[b].size() && found < 0; k++) begin
      model.replay(b, k, address, data, candidate, final_wp);
      same = candidate.size() == dut_lines[b].size();
      for (int i = 0; i < candidate.size() && same; i++) begin
        if (candidate[i].line != dut_lines[b][i].line || candidate[i].mask != dut_lines[b][i].mask) same = 0;
        for (int j = 0; j < 16 && same; j++) begin
          if (candidate[i].mask[j] && candidate[i].data[32*j +: 32] != dut_lines[b][i].data[32*j +: 32]) same = 0;
        end
      end
      if (same) found = k;
    end
    if (found < 0) begin
      fail($sformatf("buffer %0d: %0d lines match no edge for the write of %h to register %h", b,
                     dut_lines[b].size(), data, address));
    end
    $display("note: write of %h to register %h met buffer %0d at step %0d of %0d, %0d lines", data, address, b,
             found, model.steps[b].size(), dut_lines[b].size());
    model.adopt_replay(b, found, address, data);
    deferred[b] = 0;
    dut_lines[b].delete();
  endtask

  task automatic in_use_write(input logic [7:0] address, input logic [31:0] data);
    int          result;
    int          latency;
    logic [31:0] ignored;
    longint      start;
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    model.start_recording(1);
    deferred[1] = 1;
    start = model.retired_total;
    traffic.push_list_draw(500, TRIANGLE_LIST, 4'b0010, 16'h0040, 24'h0, 1'b1);
    while (model.retired_total < start + 150) @(edge_done);
    ring_access(1'b1, address, data, 0, result, ignored, latency);
    if (result != RESULT_OK || latency > 6) fail("write to a buffer register in use not answered OK in time");
    wait_quiet("register in use");
    resolve_in_use_write(1, address, data);
    reg_expect(address);
    reg_expect(REG_WP + 8'd1);
  endtask

  // No latency bound in this run: the lines of a buffer written in flight are matched to the write only after
  // the phase
  task automatic test_ring();
    logic [7:0]  unknown [$];
    logic [15:0] word0;
    ring_frame_t frame;
    bit          got;
    logic [31:0] value;

    // Every register after reset
    for (int a = 0; a <= 5; a++) reg_expect(8'(a));
    for (int a = 16'h10; a <= 16'h23; a++) reg_expect(8'(a));

    // Every writable register, with the unlisted bits set as well
    for (int a = 16'h10; a <= 16'h23; a++) begin
      reg_write(8'(a), traffic.rand32());
      reg_expect(8'(a));
    end
    for (int a = 16'h10; a <= 16'h23; a++) begin
      reg_write(8'(a), 32'hffff_ffff);
      reg_expect(8'(a));
    end

    // Unknown addresses and read-only registers
    unknown = '{8'h06, 8'h0f, 8'h24, 8'h2f, 8'h80, 8'hff};
    foreach (unknown[i]) begin
      reg_expect(unknown[i]);
      reg_write(unknown[i], traffic.rand32());
    end
    for (int a = 0; a <= 5; a++) begin
      if (a != int'(REG_STATUS)) begin
        reg_write(8'(a), traffic.rand32());
        reg_expect(8'(a));
      end
    end

    // STATUS clears by writing 1
    clk_reset(64);
    wait_grant();
    traffic.script_beat(0, 1'b1, 9'd7, traffic.random_beat(), 1'b0, 1'b0);
    traffic.script_record(1, 9'd300, traffic.make_record(64'h0), 0);
    wait_quiet("status events");
    reg_expect(REG_STATUS);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS);
    reg_expect(REG_ERRORS);

    // Frames for other nodes and responses pass through one cycle late
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 4) begin
        word0 = {2'(traffic.range(2, 3)), 6'(RING_NODE), 8'(traffic.rand32())};
      end else begin
        word0 = {2'(traffic.rand32()), 6'(traffic.rand32()), 8'(traffic.rand32())};
        if (word0[13:8] == 6'(RING_NODE)) word0[13:8] = 6'd63;
      end
      ring_send(word0, 16'(traffic.rand32()), 16'(traffic.rand32()), 1'b1, 1'b0);
      ring_idle(traffic.range(0, 3));
    end
    ring_wait_sent();
    wait_ring_cycles(3);
    if (ring_forward_queue.size() != 0) fail("forwarded frames missing");

    // Requests cut by an idle cycle are dropped without a response
    ring_tx_queue.push_back('{valid: 1'b1, data: {2'd0, 6'(RING_NODE), REG_ID}, forward: 1'b0, request_end: 1'b0});
    ring_idle(2);
    ring_tx_queue.push_back('{valid: 1'b1, data: {2'd1, 6'(RING_NODE), REG_SIZE}, forward: 1'b0,
                              request_end: 1'b0});
    ring_tx_queue.push_back('{valid: 1'b1, data: 16'h1234, forward: 1'b0, request_end: 1'b0});
    ring_idle(2);
    ring_wait_sent();
    wait_ring_cycles(16);
    reg_expect(REG_SIZE);
    reg_expect(REG_ID);

    // A second request while the first is in flight is dropped
    value = traffic.rand32();
    ring_responses.delete();
    ring_pending = 1;
    ring_send({2'd1, 6'(RING_NODE), REG_SIZE + 8'd8}, value[31:16], value[15:0], 1'b0, 1'b1);
    ring_send({2'd1, 6'(RING_NODE), REG_SIZE + 8'd12}, 16'h00ab, 16'hcdef, 1'b0, 1'b0);
    ring_wait_sent();
    ring_wait_response(ring_edge_count + 20, got, frame);
    if (!got || frame.word0 != {2'd2, 6'(RING_NODE), REG_SIZE + 8'd8}) fail("first of two requests not answered");
    wait_ring_cycles(20);
    if (ring_responses.size() != 0) fail("a request that arrived during an access was answered");
    ring_pending = 0;
    void'(model.reg_write(REG_SIZE + 8'd8, value));
    reg_expect(REG_SIZE + 8'd8);
    reg_expect(REG_SIZE + 8'd12);

    // Writes to a buffer register while vertices for it are in flight
    clk_reset(64);
    wait_grant();
    traffic.policy        = 1;
    traffic.idle_percent = 30;
    in_use_write(REG_BASE_LO + 8'd4, {26'(traffic.rand32()), 6'b0});
    in_use_write(REG_WP + 8'd1, 32'h0000_1000);
    check_registers();
    $display("note: %0d ring accesses, worst response %0d ring cycles", ring_accesses, ring_latency_worst);
  endtask

  // ==========================================================================
  // Test: rst_n alone in mid-traffic
  // ==========================================================================

  // No latency bound in this run: the L2 is not always ready and all topologies are mixed
  task automatic test_reset_clk();
    logic [31:0] read_data;
    int          result;
    int          latency;
    for (int round = 0; round < 4; round++) begin
      configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
      configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd6, 24'd0);
      aw_ready_percent    = 70;
      w_ready_percent     = 70;
      b_delay_min         = 0;
      b_delay_max         = 20;
      traffic.policy        = 1;
      traffic.idle_percent = 10;
      traffic.gap_max      = 1;
      traffic.push_random_draws(40, 4, 20, 4'b0011, 1'b0);
      wait_cycles(traffic.range(150, 400));

      // Leave writes half done on one channel when the reset comes
      if (round % 2 == 0) w_ready_percent = 0;
      else aw_ready_percent = 0;
      wait_cycles(12);

      // Late senders and allocator, within the 12 cycles the specification allows
      for (int p = 0; p < PORTS; p++) traffic.release_delay[p] = (round == 1 && p == 0) ? 12 : traffic.range(0, 12);
      traffic.alloc_release = (round == 1) ? 12 : traffic.range(0, 12);
      clk_reset((round == 0) ? 64 : traffic.range(64, 160));
      aw_ready_percent = 70;
      w_ready_percent  = 70;

      // Records wait for the grant and go in at the first edge it allows
      traffic.idle_percent = 0;
      traffic.push_list_draw(8, POINT_LIST, 4'b0000, 16'h0, 24'h0, 1'b0);
      wait_grant();
      check_first_beat();
      traffic.idle_percent = 10;
      wait_quiet($sformatf("records after reset %0d", round));
      if (round == 0) begin
        for (int a = 0; a <= 5; a++) reg_expect(8'(a));
        for (int a = 16'h10; a <= 16'h23; a++) reg_expect(8'(a));
      end

      configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
      configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd6, 24'd0);
      traffic.push_random_draws(16, 4, 20, 4'b0011, 1'b0);
      wait_quiet($sformatf("traffic after reset %0d", round), 10000);
      check_registers();
    end
    for (int p = 0; p < PORTS; p++) traffic.release_delay[p] = 0;
    traffic.alloc_release = 0;

    // Scan mode bypasses both synchronizers, so each reset pin acts at the next edge of its clock. Traffic
    // and forwarded frames run into the resets, and the outputs must be low from the edge after.
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd6, 24'd0);
    aw_ready_percent     = 70;
    w_ready_percent      = 70;
    traffic.idle_percent = 10;
    traffic.push_random_draws(40, 4, 20, 4'b0011, 1'b0);
    wait_cycles(traffic.range(150, 300));
    scan_mode = 1'b1;
    clk_reset(64);
    traffic.idle_percent = 0;
    traffic.push_list_draw(8, POINT_LIST, 4'b0000, 16'h0, 24'h0, 1'b0);
    wait_grant();
    check_first_beat();

    ring_loose = 1;
    for (int i = 0; i < 12; i++) begin
      ring_send({2'd0, 6'd63, 8'(i)}, 16'(traffic.rand32()), 16'(traffic.rand32()), 1'b1, 1'b0);
    end
    wait_ring_cycles(traffic.range(3, 20));
    ring_reset(4, 1'b1);
    ring_access(1'b0, REG_ID, '0, 0, result, read_data, latency);
    if (result != RESULT_OK || read_data != ID_VALUE) fail("first access after a ring reset in scan mode failed");
    ring_loose = 0;
    scan_mode  = 1'b0;

    traffic.idle_percent = 10;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd6, 24'd0);
    traffic.push_random_draws(16, 4, 20, 4'b0011, 1'b0);
    wait_quiet("traffic after resets in scan mode", 10000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: ring_rst_n alone
  // ==========================================================================

  // A write to SIZE_3 cut by a ring reset whose first low edge is offset cycles after the request's first word
  task automatic ring_reset_during_write(input int offset, input int length);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] read_data;
    longint      first_word;
    int          result;
    int          latency;
    bit          answered;
    ring_frame_t frame;

    original = model.reg_value(REG_SIZE + 8'd12);
    value  = {8'h0, 24'(traffic.rand32())};
    ring_wait_sent();
    @(ring_done);
    ring_loose = 1;
    ring_responses.delete();
    first_word = ring_edge_count + 1;
    ring_send({2'd1, 6'(RING_NODE), REG_SIZE + 8'd12}, value[31:16], value[15:0], 1'b0, 1'b1);
    while (ring_edge_count < first_word + offset - 1) @(ring_done);
    ring_reset(length);

    // A complete response frame means the write was performed
    answered = 0;
    while (ring_responses.size() != 0) begin
      frame = ring_responses.pop_front();
      if (frame.word0 != {2'd2, 6'(RING_NODE), REG_SIZE + 8'd12} || {frame.word1, frame.word2} != value) begin
        fail($sformatf("response %h %h %h to a write cut by a ring reset", frame.word0, frame.word1, frame.word2));
      end
      answered = 1;
    end

    // A request in the first cycle the ring node takes after its reset
    ring_access(1'b0, REG_SIZE + 8'd12, '0, 1, result, read_data, latency);
    if (result != RESULT_OK || latency > 6) fail("first access after the ring reset failed");
    if (read_data != original && read_data != value) fail($sformatf("SIZE_3 reads %h after a cut write", read_data));
    if (answered && read_data != value) fail("answered write lost");
    if (offset <= 0 && read_data != original) fail("write whose last word met the ring reset was performed");
    ring_loose = 0;
    void'(model.reg_write(REG_SIZE + 8'd12, read_data));
    reg_write(REG_SIZE + 8'd12, {8'h0, 24'(traffic.rand32())});
    reg_expect(REG_SIZE + 8'd12);
  endtask

  task automatic test_reset_ring();
    logic [31:0] read_data;
    int          result;
    int          latency;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(3, traffic.random_base(), 24'h00_1000, 7'd8, 24'd0);
    traffic_descriptor  = traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    traffic.policy        = 1;
    traffic.idle_percent = 40;
    traffic_on          = 1;
    latency_check       = 1;

    // Ring reset at random points of reads, clk traffic running throughout
    for (int i = 0; i < 4; i++) begin
      fork
        begin
          ring_loose = 1;
          ring_access(1'b0, REG_SIZE + 8'd12, '0, 0, result, read_data, latency);
        end
        begin
          wait_ring_cycles(traffic.range(0, 12));
          ring_reset((i == 0) ? 4 : traffic.range(4, 9));
        end
      join
      ring_access(1'b0, REG_ID, '0, 1, result, read_data, latency);
      if (result != RESULT_OK || read_data != ID_VALUE) fail("read after a ring reset failed");
      ring_loose = 0;
      reg_expect(REG_SIZE + 8'd12);
    end

    // Ring reset in each cycle of a write transfer, at the minimum length
    for (int offset = 0; offset <= 14; offset++) ring_reset_during_write(offset, 4);

    traffic_on = 0;
    traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("ring resets", 12000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: rst_n in each cycle of a ring transfer, and both resets together
  // ==========================================================================

  // Judges a response of an access that rst_n may have met
  task automatic judge_access_under_reset(input ring_frame_t frame, input logic [7:0] address);
    longint lag_ps;
    bit     touched;
    bit     must_error;
    lag_ps     = longint'((3.0 * ring_period_ns + 3.0 * clk_period_ns) * 1000.0);
    touched    = (longint'(frame.time_ps) >= rst_fall_ps) && (ring_request_end_ps <= rst_rise_ps + lag_ps);
    must_error = (longint'(frame.time_ps) >= rst_fall_ps + lag_ps) && (ring_request_end_ps <= rst_rise_ps);
    if (frame.word0[13:0] != {6'(RING_NODE), address} || frame.word0[15:14] < 2'd2) begin
      fail($sformatf("response %h to an access of %h", frame.word0, address));
    end
    if (!touched && frame.word0[15:14] != 2'd2) fail("access clear of the reset answered with an error");
    if (!touched && longint'(frame.edge_number) - ring_request_end_edge > 6) fail("late response");
    if (must_error && frame.word0[15:14] == 2'd2) fail("access during the clk-domain reset answered OK");
    if (longint'(frame.edge_number) - ring_request_end_edge > 16) fail("no timely response during the reset");
  endtask

  task automatic clk_reset_during_write(input int offset);
    logic [31:0] value;
    longint      first_word;
    bit          got;
    ring_frame_t frame;
    reg_write(REG_SIZE, {8'h0, 24'(traffic.rand32())});
    value = {8'h0, 24'(traffic.rand32())};
    ring_wait_sent();
    @(ring_done);
    ring_responses.delete();
    ring_pending = 1;
    first_word   = ring_edge_count + 1;
    ring_send({2'd1, 6'(RING_NODE), REG_SIZE}, value[31:16], value[15:0], 1'b0, 1'b1);
    fork
      begin
        while (ring_edge_count < first_word + offset) @(ring_done);
        clk_reset(64);
      end
      begin
        ring_wait_sent();
        ring_wait_response(ring_request_end_edge + 24, got, frame);
      end
    join
    ring_pending = 0;
    if (!got) fail("no response to a write met by rst_n");
    if ({frame.word1, frame.word2} != value) fail("write response does not carry the written data");
    judge_access_under_reset(frame, REG_SIZE);
    wait_grant();
    reg_expect(REG_SIZE);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] read_data;
    int          result;
    int          latency;

    // rst_n alone, starting in each ring cycle of a write
    for (int offset = 0; offset <= 14; offset++) clk_reset_during_write(offset);

    // An access right after rst_n rises may still see the reset, but never a stale value
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_SIZE + 8'd4, {8'h0, 24'(traffic.rand32())});
      clk_reset(64);
      wait_cycles(i);
      ring_access(1'b0, REG_SIZE + 8'd4, '0, 0, result, read_data, latency);
      if (result == RESULT_NONE) fail("no response right after rst_n");
      if (result == RESULT_OK && read_data != 32'h0) fail("register not cleared by rst_n");
      wait_grant();
      reg_expect(REG_SIZE + 8'd4);
    end

    // Accesses wholly inside a long rst_n are errors
    fork
      clk_reset(400);
      begin
        wait_cycles(80);
        ring_access(1'b0, REG_SIZE + 8'd4, '0, 0, result, read_data, latency);
        if (result != RESULT_ERROR) fail("read during rst_n not answered with an error");
        ring_access(1'b1, REG_STRIDE + 8'd4, 32'h0000_0011, 0, result, read_data, latency);
        if (result != RESULT_ERROR) fail("write during rst_n not answered with an error");
        if (rst_n !== 1'b0) fail("accesses inside rst_n outlasted it");
      end
    join
    wait_grant();
    reg_expect(REG_STRIDE + 8'd4);

    // Both resets together in mid-traffic, with a ring access in flight. The latency bound applies once
    // the L2 is always ready again after the resets.
    latency_check = 1;
    for (int round = 0; round < 3; round++) begin
      configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
      traffic_descriptor  = traffic.descriptor(4'b0001, 16'h0008, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
      traffic.policy        = 1;
      traffic.idle_percent = 20;
      aw_ready_percent    = 80;
      traffic_on          = 1;
      wait_cycles(traffic.range(200, 300));
      ring_loose = 1;
      fork
        begin
          ring_access(1'b0, REG_RECORDS, '0, 0, result, read_data, latency);
        end
        begin
          wait_ring_cycles(round + 1);
          fork
            begin
              if (round == 1) wait_ring_cycles(2);
              traffic_on = 0;
              clk_reset(64);
            end
            begin
              if (round == 2) wait_cycles(7);
              ring_reset(4);
            end
          join
        end
      join
      wait_grant();
      ring_access(1'b0, REG_ID, '0, 1, result, read_data, latency);
      if (result != RESULT_OK) fail("ring access after both resets failed");
      ring_loose       = 0;
      aw_ready_percent = 100;
      check_registers();
      configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
      traffic.push_list_draw(300, TRIANGLE_LIST, 4'b0001, 16'h0008, 24'h0, 1'b1);
      wait_quiet($sformatf("after both resets %0d", round));
      check_registers();
    end
  endtask

  // ==========================================================================
  // Test: from a random start state
  // ==========================================================================

  // No latency bound in this run: all topologies are mixed
  task automatic test_reset_random();
    logic [31:0] read_data;
    int          result;
    int          latency;
    for (int a = 0; a <= 5; a++) reg_expect(8'(a));
    for (int a = 16'h10; a <= 16'h23; a++) reg_expect(8'(a));
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    configure_buffer(2, traffic.random_base(), 24'hff_ffff, 7'd5, 24'd0);
    traffic.policy        = 1;
    traffic.idle_percent = 10;
    traffic.push_random_draws(12, 4, 20, 4'b0101, 1'b0);
    wait_quiet("after power-on reset");
    check_registers();

    // rst_n alone at its minimum length in mid-traffic
    traffic.push_random_draws(12, 4, 20, 4'b0101, 1'b0);
    wait_cycles(120);
    clk_reset(64);
    traffic.idle_percent = 0;
    traffic.push_list_draw(8, POINT_LIST, 4'b0000, 16'h0, 24'h0, 1'b0);
    wait_grant();
    check_first_beat();
    traffic.idle_percent = 10;
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    traffic.push_random_draws(6, 4, 20, 4'b0001, 1'b0);
    wait_quiet("after rst_n");
    check_registers();

    // A strip left open by a reset does not go on after it: with the registers at 0 every list vertex is a
    // STRIDE event, so their number shows where the first strip after the reset starts
    traffic.push_list_draw(21, TRIANGLE_STRIP, 4'b0001, 16'h0008, 24'h0, 1'b0);
    wait_quiet("open strip");
    clk_reset(64);
    traffic.idle_percent = 0;
    traffic.push_list_draw(8, TRIANGLE_STRIP, 4'b0001, 16'h0001, 24'h0, 1'b1);
    wait_grant();
    check_first_beat();
    traffic.idle_percent = 10;
    wait_quiet("strip after reset");
    check_registers();
    clear_status();
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);

    // ring_rst_n alone at its minimum length in mid-traffic and mid-access
    traffic.push_random_draws(12, 4, 20, 4'b0001, 1'b0);
    ring_loose = 1;
    fork
      ring_access(1'b0, REG_RETIRE, '0, 0, result, read_data, latency);
      begin
        wait_ring_cycles(5);
        ring_reset(4);
      end
    join
    ring_access(1'b0, REG_ID, '0, 1, result, read_data, latency);
    if (result != RESULT_OK || read_data != ID_VALUE) fail("first access after the ring reset failed");
    ring_loose = 0;
    wait_quiet("after ring_rst_n");
    check_registers();
  endtask

  // ==========================================================================
  // Test: copies judged at arrival, in the ingress buffers and at the pointer
  // ==========================================================================

  // Brings the retire pointer to the given parity with a vertex that writes nothing
  task automatic align_pointer(input bit parity);
    if (model.rp[0] != parity) begin
      traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
      wait_quiet("pointer alignment");
    end
  endtask

  // Records that could not retire while their copies came in are sent last
  task automatic send_rest(input logic [8:0] first, input int count);
    for (int i = 0; i < count; i++) begin
      if (traffic.held_valid[first + 9'(i)]) traffic.send_held(first + 9'(i), traffic.range(0, 3));
    end
  endtask

  // A changed payload, so that a copy written over its original shows in the lines
  function automatic logic [447:0] altered(logic [8:0] seq, int tag);
    return traffic.held_record[seq] ^ {32'(tag) + 32'h5a5a_0000, 384'h0, 32'h0, 32'h0};
  endfunction

  // Brings the retire pointer to the given value modulo 256 with vertices that write nothing
  task automatic advance_pointer(input logic [7:0] target);
    int steps;
    steps = int'(target - model.rp[7:0]);
    for (int i = 0; i < steps; i++) begin
      traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
    end
    if (steps != 0) wait_quiet("pointer advance");
  endtask

  // One copy that waits in slot far of copy_port; port 0 sends the record itself in the same cycle
  task automatic queued_copy(input int copy_port, input int far, input bit pointer, input bit parity,
                             input logic [63:0] descriptor);
    logic [8:0] first;
    logic [8:0] s;
    int         near;
    // The pointer's copy comes four records before a multiple of 256, whose record is then among those queued
    advance_pointer(pointer ? 8'(252 + int'(parity)) : 8'(traffic.range(0, 127) * 2 + int'(parity)));
    hold_records(110, descriptor, first);
    near = 0;
    for (int round = 0; round < far; round++) begin
      traffic.script_held(copy_port, first + 9'(100 + 2 * round), 0);
      for (int p = 0; p < PORTS; p++) begin
        if (p != copy_port) begin
          traffic.script_held(p, first + 9'(2 + 2 * near), 0);
          near++;
        end
      end
    end
    s = pointer ? first : first + 9'd60;
    traffic.script_held(0, s, 0);
    traffic.script_record(copy_port, s, altered(s, 20 + copy_port), 0);
    wait_cycles(30);
    send_rest(first, 110);
    wait_quiet($sformatf("%s copy in slot %0d of port %0d, bank %0d", pointer ? "pointer" : "waiting", far,
                         copy_port, parity));
  endtask

  // One bank is flooded on three ports with the records that retire needs next, each port's in ascending
  // order, while the other bank's records are already stored. E(s) then rises by one a cycle over the
  // bank's records, and the records arrive ahead of it, so the bank must write one of them at every edge,
  // nearest first. The fourth port sends far records of the same bank with an idle cycle between their
  // beats, so that they settle in each slot of its buffer in turn. They must wait: each one written ahead
  // of a nearer record delays every later line of the burst by a cycle, and two take a line past the bound.
  task automatic bank_burst(input bit bank, input int far_port);
    logic [63:0] descriptor;
    logic [8:0]  first;
    int          port;
    descriptor = traffic.descriptor(4'b0001, 16'h0008, 24'h0, POINT_LIST, 1'b0, 1'b0);
    align_pointer(bank);
    phase_name = $sformatf("burst in bank %0d, far records on port %0d", bank, far_port);
    hold_records(120, descriptor, first);
    for (int i = 1; i < 120; i += 2) traffic.send_held(first + 9'(i), traffic.range(0, 3));
    wait_cycles(60);
    port = 0;
    for (int k = 0; k < 48; k++) begin
      if (port == far_port) port = (port + 1) % PORTS;
      traffic.send_held(first + 9'(2 * k), port);
      port = (port + 1) % PORTS;
    end
    for (int j = 0; j < 10; j++) traffic.send_held(first + 9'(96 + 2 * j), far_port, 1'b0, 1);
    wait_cycles(100);
    send_rest(first, 120);
    wait_quiet($sformatf("burst in bank %0d, far records on port %0d", bank, far_port));
  endtask

  task automatic test_duplicates();
    logic [63:0]  descriptor;
    logic [8:0]   first;
    logic [8:0]   s;
    int           copy_port;
    int           near_port;

    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd12, 24'd0);
    descriptor = traffic.descriptor(4'b0001, 16'h000c, 24'h0, POINT_LIST, 1'b0, 1'b0);
    traffic.policy       = 1;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;

    // Later copies in both banks on each port, while the pointer waits for the record before them
    for (int q = 0; q < PORTS; q++) begin
      hold_records(3, descriptor, first);
      traffic.script_held((q + 1) % PORTS, first + 9'd1, 0);
      traffic.script_held((q + 2) % PORTS, first + 9'd2, 0);
      wait_cycles(20);
      traffic.script_record(q, first + 9'd1, altered(first + 9'd1, 1), 0);
      traffic.script_record(q, first + 9'd2, altered(first + 9'd2, 2), 0);
      wait_cycles(20);
      traffic.send_held(first, q);
      wait_quiet($sformatf("later copies on port %0d", q));
    end
    check_registers();
    clear_status();

    // Copies in one cycle on every pair of ports: the higher port's copy waits in its buffer a cycle
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        hold_records(3, descriptor, first);
        for (int k = 1; k <= 2; k++) begin
          s = first + 9'(k);
          traffic.script_record(q, s, altered(s, 10 + k), 0);
          traffic.script_held(p, s, 0);
          wait_cycles(20);
        end
        traffic.send_held(first, traffic.range(0, 3));
        wait_quiet($sformatf("copies on ports %0d and %0d", p, q));
      end
    end
    check_registers();
    clear_status();

    // A record and its copy in one cycle while the copy's port holds zero to four far records of the same
    // bank behind a queue from the other ports, so that the copy waits in each buffer slot in turn. Either
    // the copy is of a record that cannot retire yet, or of the pointer's record with the record of store
    // row 0 already stored.
    for (int pointer = 0; pointer < 2; pointer++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (copy_port = 1; copy_port < PORTS; copy_port++) begin
          for (int far = 0; far < INGRESS_DEPTH; far++) begin
            queued_copy(copy_port, far, pointer == 1, parity[0], descriptor);
          end
        end
      end
    end
    check_registers();
    clear_status();

    // A port holds five far records behind a queue from the other ports. The middle one becomes the
    // pointer's record and leaves first, and the next record refills its slot, so the port's records
    // must then leave in arrival order and not by slot.
    for (int slow = 0; slow < PORTS; slow++) begin
      align_pointer(1'b0);
      hold_records(120, descriptor, first);
      near_port = 0;
      for (int i = 4; i < 100; i += 2) begin
        if (near_port == slow) near_port = (near_port + 1) % PORTS;
        traffic.send_held(first + 9'(i), near_port);
        near_port = (near_port + 1) % PORTS;
      end
      traffic.script_held(slow, first + 9'd100, 0);
      traffic.script_held(slow, first + 9'd102, 0);
      traffic.script_held(slow, first + 9'd2, 0);
      traffic.script_held(slow, first + 9'd104, 0);
      traffic.script_held(slow, first + 9'd106, 0);
      while (traffic.script[slow].size() != 0 || traffic.phase[slow] != 0) @(edge_done);
      traffic.send_held(first, (slow + 1) % PORTS, 1'b1);
      traffic.send_held(first + 9'd108, slow);
      wait_cycles(80);
      send_rest(first, 120);
      wait_quiet($sformatf("refilled slot on port %0d", slow));
    end
    check_registers();
    clear_status();

    // Bursts into each bank with far records on each port, under the latency bound. The open line is
    // flushed first, so that it does not finish inside the first burst.
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("flush before bursts");
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    latency_check = 1;
    for (int bank = 0; bank < 2; bank++) begin
      for (int far_port = 0; far_port < PORTS; far_port++) bank_burst(bank[0], far_port);
    end
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("bursts end");
    latency_check = 0;
    check_registers();
  endtask

  // ==========================================================================
  // Test: descriptor count sums and strips around discarded vertices
  // ==========================================================================

  task automatic test_descriptors();
    logic [15:0] counts;
    logic [2:0]  topology;
    logic [63:0] descriptor;
    int          sum;
    int          strips;

    // Every split of 12 and of 13 dwords over four buffers, three times over so that each meets both
    // retire lanes
    for (int b = 0; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd12, 24'd0);
    traffic.policy       = 0;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;
    for (int total = 12; total <= 13; total++) begin
      for (int c0 = 0; c0 <= 12; c0++) begin
        for (int c1 = 0; c1 <= 12 && c0 + c1 <= total; c1++) begin
          for (int c2 = 0; c2 <= 12 && c0 + c1 + c2 <= total; c2++) begin
            sum = total - c0 - c1 - c2;
            if (sum > 12) continue;
            counts = {4'(sum), 4'(c2), 4'(c1), 4'(c0)};
            for (int r = 0; r < 3; r++) begin
              traffic.push_vertex(traffic.descriptor(4'b1111, counts, 24'h0, POINT_LIST, 1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
            end
          end
          while (traffic.stream.size() > 64) @(edge_done);
        end
      end
    end
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("count sums", 20000);
    check_registers();
    clear_status();

    // Triangle strips, fans and line strips with discarded vertices, the L2 sometimes not ready
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd9, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd4, 24'd0);
    configure_buffer(2, traffic.random_base(), 24'hff_ffff, 7'd12, 24'd0);
    configure_buffer(3, traffic.random_base(), 24'hff_ffff, 7'd6, 24'd0);
    traffic.policy       = 1;
    aw_ready_percent     = 70;
    w_ready_percent      = 70;
    for (strips = 0; strips < 60; strips++) begin
      topology = (strips % 4 == 3) ? TRIANGLE_FAN : ((strips % 4 == 2) ? LINE_STRIP : TRIANGLE_STRIP);
      for (int i = 0; i < 14; i++) begin
        if (traffic.chance(30)) begin
          // Counts over 12, or a topology of 6 or 7
          if (traffic.chance(70)) begin
            counts     = {4'(traffic.range(0, 12)), 4'(traffic.range(0, 4)), 4'(traffic.range(4, 12)),
                          4'(traffic.range(9, 12))};
            descriptor = traffic.descriptor(4'b0111, counts, 24'h0, topology, 1'b0, 1'b0);
          end else begin
            descriptor = traffic.descriptor(4'b0001, 16'h0004, 24'h0, 3'(traffic.range(6, 7)), 1'b0, 1'b0);
          end
        end else begin
          descriptor = traffic.random_descriptor(topology, 1'b0, i == 13, 4'b1111);
        end
        traffic.push_vertex(descriptor, xfb_traffic::ROUTE_POLICY);
      end
    end
    traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0004, 24'h0, POINT_LIST, 1'b0, 1'b1), xfb_traffic::ROUTE_POLICY);
    wait_quiet("strips with discarded vertices", 20000);
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    check_registers();
  endtask

  // ==========================================================================
  // Test: packer lag at the full input rate
  // ==========================================================================

  localparam int LAG_LEAD    = 12;
  localparam int LAG_SPACING = 10;
  localparam int LAG_TAIL    = 6;

  // Index 0 counts the lines of the streams with two-step cycles, index 1 those of the five-line cases after one
  int             lag_queue_bound     = 0;
  int             lag_lines_judged [2];
  int             lag_worst_queue  [2];
  int             lag_worst_w      [2];
  int             lag_over         [2];
  string          lag_late         [2];

  // The records of lag_plan go out two an edge in order. Ports port and port+1 take the last beats of
  // records 4j and 4j+1 at one edge, and the other two ports those of 4j+2 and 4j+3 at the next. Every
  // record before them has retired, so E(s) is the arrival of s.
  task automatic lag_send(input int port, input string where);
    while (traffic.stream.size() != 0) @(edge_done);
    lag_first = traffic.next_seq;
    foreach (lag_plan[i]) traffic.push_vertex(lag_plan[i], xfb_traffic::ROUTE_HOLD);
    while (traffic.stream.size() != 0) @(edge_done);

    watch_arrivals.delete();
    watch_returns.delete();
    lag_lines.delete();
    watch_on  = 1;
    lag_check = 1;
    for (int i = 0; i < lag_plan.size(); i++) begin
      traffic.script_held((port + i) % PORTS, lag_first + 9'(i), (i == 2 || i == 3) ? 1 : 0);
    end
    wait_quiet(where);
    lag_check = 0;
    watch_on  = 0;

    // The stream must not fall below two records an edge
    lag_arrival.delete();
    for (int i = 0; i < lag_plan.size(); i++) lag_arrival.push_back(-1);
    foreach (watch_arrivals[k]) begin
      int index;
      index = int'(9'(watch_arrivals[k].seq - lag_first));
      if (index < lag_plan.size()) lag_arrival[index] = longint'(watch_arrivals[k].edge_number);
    end
    if (watch_arrivals.size() != lag_plan.size()) begin
      fail($sformatf("%s: %0d arrivals for %0d records", where, watch_arrivals.size(), lag_plan.size()));
    end
    for (int i = 0; i < lag_plan.size(); i++) begin
      if (lag_arrival[i] != lag_arrival[0] + longint'(i / 2)) begin
        fail($sformatf("%s: seq %0d arrived at edge %0d, not at %0d", where, lag_first + 9'(i), lag_arrival[i],
                       lag_arrival[0] + longint'(i / 2)));
      end
    end
    foreach (lag_lines[k]) begin
      if (lag_lines[k].ref_edge != lag_lines[k].last_arrival) begin
        fail($sformatf("%s: E of seq %0d is not its arrival", where, lag_lines[k].last_seq));
      end
    end
  endtask

  // R1 of the record at index from the first of the stream, from the slot returns that crd_slot shows one
  // edge after R1
  function automatic longint lag_retire_edge(int index);
    int returned;
    returned = 0;
    foreach (watch_returns[k]) begin
      returned += int'(watch_returns[k].count);
      if (returned > index) return longint'(watch_returns[k].edge_number) - 2;
    end
    return -1;
  endfunction

  // The push is not seen at the ports. With the L2 ready, axi_awvalid rises one edge after it.
  function automatic void lag_measure(lag_line_t line, output int queue, output int w);
    queue = int'(longint'(line.aw_edge) - 2 - longint'(line.ref_edge));
    w     = int'(longint'(line.w_edge) - longint'(line.ref_edge));
  endfunction

  function automatic void lag_judge(int which, lag_line_t line, string where);
    int    queue;
    int    w;
    string full_text;
    string partial_text;
    full_text    = "full";
    partial_text = "partial";
    lag_measure(line, queue, w);
    lag_lines_judged[which]++;
    if (queue > lag_worst_queue[which]) lag_worst_queue[which] = queue;
    if (w > lag_worst_w[which]) lag_worst_w[which] = w;
    if (queue > lag_queue_bound || w > latency_bound) begin
      lag_over[which]++;
      if (lag_late[which] == "") begin
        lag_late[which] = $sformatf("%s, %s line of buffer %0d finished by seq %0d: %0d cycles to the queue, %0d to axi_wvalid",
                                    where, line.full ? full_text : partial_text, line.buffer, line.last_seq, queue, w);
      end
    end
  endfunction

  // Two count-1 vertices of buffer 0 at a 64-dword stride finish two lines, so their cycle takes two packer
  // steps. Such a cycle comes every tenth cycle between cycles of records with no captured dwords. Five
  // cycles after the last of them, two 8-dword vertices of buffer 1 at a stride of 8 finish one full line
  // alone.
  task automatic lag_steps_case(input int events);
    logic [63:0] idle;
    logic [63:0] crossing;
    logic [63:0] lone;
    logic [63:0] descriptor;
    int          lone_cycle;
    int          queue;
    int          w;
    int          lone_queue;
    int          lone_w;
    int          lone_lines;
    int          event_lines;
    longint      retire_late;
    string       where;
    string       text;

    idle       = traffic.descriptor(4'b0000, 16'h0000, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    crossing   = traffic.descriptor(4'b0001, 16'h0001, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    lone       = traffic.descriptor(4'b0010, 16'h0080, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    lone_cycle = (events == 0) ? LAG_LEAD : LAG_LEAD + LAG_SPACING * (events - 1) + LAG_SPACING / 2;
    lag_plan.delete();
    for (int c = 0; c <= lone_cycle + LAG_TAIL; c++) begin
      descriptor = idle;
      if (c >= LAG_LEAD && (c - LAG_LEAD) % LAG_SPACING == 0 && (c - LAG_LEAD) / LAG_SPACING < events) begin
        descriptor = crossing;
      end
      if (c == lone_cycle) descriptor = lone;
      lag_plan.push_back(descriptor);
      lag_plan.push_back(descriptor);
    end
    where = $sformatf("packer lag, %0d two-step cycles", events);
    lag_send(0, where);

    lone_lines  = 0;
    event_lines = 0;
    lone_queue  = 0;
    lone_w      = 0;
    text        = "";
    foreach (lag_lines[k]) begin
      lag_judge(0, lag_lines[k], where);
      lag_measure(lag_lines[k], queue, w);
      if (lag_lines[k].buffer == 2'd1) begin
        lone_lines++;
        lone_queue = queue;
        lone_w     = w;
        if (!lag_lines[k].full || lag_lines[k].last_seq != lag_first + 9'(2 * lone_cycle + 1)) begin
          fail($sformatf("%s: buffer 1 line of seq %0d is not the lone full line", where, lag_lines[k].last_seq));
        end
      end else begin
        event_lines++;
        text = {text, $sformatf(" %0d/%0d", queue, w)};
      end
    end
    if (lone_lines != 1 || event_lines != 2 * events) begin
      fail($sformatf("%s: %0d lone lines and %0d two-step lines, expected 1 and %0d", where, lone_lines,
                     event_lines, 2 * events));
    end
    retire_late = lag_retire_edge(2 * lone_cycle + 1) - lag_arrival[2 * lone_cycle + 1] -
                  longint'(ARRIVAL_TO_RETIRE_EDGES);
    $display("note: after %0d two-step cycles the lone line takes %0d cycles to the queue and %0d to axi_wvalid, and its record retires %0d edges after E(s) + 3; two-step lines (queue/W):%s",
             events, lone_queue, lone_w, retire_late, (text == "") ? " none" : text);
    $display("FIGURE latency_lag_lone_m%0d_queue_cycles %0d", events, lone_queue);
    $display("FIGURE latency_lag_lone_m%0d_w_cycles %0d", events, lone_w);
  endtask

  // Five full lines from records q-1 and q of one cycle, as in the five-line case of the lines run, one
  // cycle after records p-1 and p finish two lines of buffer 0. Buffer 0 has a 12-dword stride. Without
  // the lines before, it starts at WP 48 with dwords 48 to 59 open, and p-1 and p capture nothing. With
  // them, it starts at WP 24 with dword 24 open, p-1 writes 36 to 47 and p 48 to 59, so each finishes a
  // line. Either way q-1 then writes 60 to 71 and q 72 to 79 and the last dword of buffers 1 to 3.
  int lag_alone_queue = 0;
  int lag_alone_w     = 0;

  task automatic lag_five_case(input int port, input bit lines_before);
    logic [63:0] twelve;
    logic [63:0] first_pair;
    int          found [BUFFERS];
    int          before_lines;
    int          queue;
    int          w;
    int          last_queue;
    int          last_w;
    int          index;
    string       where;
    string       text;
    string       with_text;
    string       without_text;

    with_text    = "with";
    without_text = "without";
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd12, lines_before ? 24'd24 : 24'd48);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd2, 24'd0);
    for (int b = 2; b < BUFFERS; b++) configure_buffer(b, traffic.random_base(), 24'hff_ffff, 7'd1, 24'd0);
    traffic.push_list_draw(7, TRIANGLE_LIST, 4'b1110, 16'h1120, 24'h0, 1'b0);
    traffic.push_list_draw(8, TRIANGLE_LIST, 4'b1100, 16'h1100, 24'h0, 1'b0);
    traffic.push_vertex(traffic.descriptor(4'b0001, lines_before ? 16'h0001 : 16'h000c, 24'h0, TRIANGLE_LIST,
                                           1'b0, 1'b0), xfb_traffic::ROUTE_POLICY);
    wait_quiet("packer lag, partial lines");

    twelve = traffic.descriptor(4'b0001, 16'h000c, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    first_pair = lines_before ? twelve : traffic.descriptor(4'b0000, 16'h0000, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0);
    lag_plan.delete();
    lag_plan.push_back(first_pair);
    lag_plan.push_back(first_pair);
    lag_plan.push_back(twelve);
    lag_plan.push_back(traffic.descriptor(4'b1111, 16'h1128, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0));
    where = $sformatf("packer lag, five lines %s two lines before, port %0d",
                      lines_before ? with_text : without_text, port);
    lag_send(port, where);

    for (int b = 0; b < BUFFERS; b++) found[b] = 0;
    before_lines = 0;
    last_queue   = 0;
    last_w       = 0;
    text         = "";
    foreach (lag_lines[k]) begin
      if (lines_before) lag_judge(1, lag_lines[k], where);
      lag_measure(lag_lines[k], queue, w);
      index = int'(9'(lag_lines[k].last_seq - lag_first));
      if (index >= 2 && lag_lines[k].full) begin
        found[lag_lines[k].buffer]++;
        if (queue > last_queue) last_queue = queue;
        if (w > last_w) last_w = w;
      end else if (index < 2 && !lag_lines[k].full && lag_lines[k].buffer == 2'd0) begin
        before_lines++;
        text = {text, $sformatf(" %0d/%0d", queue, w)};
      end else begin
        fail($sformatf("%s: unexpected line of buffer %0d, seq %0d", where, lag_lines[k].buffer,
                       lag_lines[k].last_seq));
      end
    end

    // The case must not shrink to fewer lines or to records retired in more cycles
    if (found[0] != 2 || found[1] != 1 || found[2] != 1 || found[3] != 1) begin
      fail($sformatf("%s: full lines by buffer %0d %0d %0d %0d, expected 2 1 1 1", where, found[0], found[1],
                     found[2], found[3]));
    end
    if (before_lines != (lines_before ? 2 : 0)) fail($sformatf("%s: %0d lines before", where, before_lines));
    if (lag_retire_edge(2) != lag_retire_edge(3) || lag_retire_edge(0) != lag_retire_edge(1)) begin
      fail($sformatf("%s: a pair of records retires in two cycles", where));
    end

    if (lines_before) begin
      $display("note: %s: last of the five lines %0d cycles to the queue, %0d to axi_wvalid; lines of the cycle before (queue/W):%s",
               where, last_queue, last_w, text);
    end else begin
      if (last_queue > lag_alone_queue) lag_alone_queue = last_queue;
      if (last_w > lag_alone_w) lag_alone_w = last_w;
      $display("note: %s: last of the five lines %0d cycles to the queue, %0d to axi_wvalid", where, last_queue,
               last_w);
    end
  endtask

  task automatic test_lag();
    int events [7] = '{0, 1, 2, 3, 4, 5, 10};
    traffic.policy       = 0;
    traffic.idle_percent = 0;
    traffic.gap_max      = 0;
    lag_queue_bound      = latency_bound - QUEUE_TO_W_EDGES;
    for (int i = 0; i < 2; i++) begin
      lag_lines_judged[i] = 0;
      lag_worst_queue[i]  = 0;
      lag_worst_w[i]      = 0;
      lag_over[i]         = 0;
      lag_late[i]         = "";
    end

    // Two-step cycles every tenth cycle, with buffer 0's line left open between runs so that the first
    // cycle of each run also finishes two lines
    configure_buffer(0, traffic.random_base(), 24'hff_ffff, 7'd64, 24'd0);
    configure_buffer(1, traffic.random_base(), 24'hff_ffff, 7'd8, 24'd0);
    traffic.push_vertex(traffic.descriptor(4'b0001, 16'h0001, 24'h0, TRIANGLE_LIST, 1'b0, 1'b0),
                        xfb_traffic::ROUTE_POLICY);
    wait_quiet("packer lag, open line");
    foreach (events[i]) lag_steps_case(events[i]);
    traffic.push_vertex(traffic.descriptor(4'b0000, 16'h0000, 24'h0, POINT_LIST, 1'b0, 1'b1),
                        xfb_traffic::ROUTE_POLICY);
    wait_quiet("packer lag, flush");
    $display("note: two-step cycles: worst of %0d lines %0d cycles to the queue and %0d to axi_wvalid, bound %0d and %0d, %s",
             lag_lines_judged[0], lag_worst_queue[0], lag_worst_w[0], lag_queue_bound, latency_bound,
             (lag_over[0] == 0) ? "met" : $sformatf("missed by %0d lines", lag_over[0]));
    $display("FIGURE latency_lag_queue_cycles %0d", lag_worst_queue[0]);
    $display("FIGURE latency_lag_w_cycles %0d", lag_worst_w[0]);

    // Five lines one cycle after two lines of one buffer, and alone for comparison
    for (int port = 0; port < PORTS; port++) begin
      lag_five_case(port, 1'b0);
      lag_five_case(port, 1'b1);
    end
    $display("note: five lines after two lines of one buffer: worst of %0d lines %0d cycles to the queue and %0d to axi_wvalid, bound %0d and %0d, %s; five lines alone, not judged here: %0d and %0d",
             lag_lines_judged[1], lag_worst_queue[1], lag_worst_w[1], lag_queue_bound, latency_bound,
             (lag_over[1] == 0) ? "met" : $sformatf("missed by %0d lines", lag_over[1]), lag_alone_queue,
             lag_alone_w);
    $display("FIGURE latency_lag_five_queue_cycles %0d", lag_worst_queue[1]);
    $display("FIGURE latency_lag_five_w_cycles %0d", lag_worst_w[1]);
    $display("FIGURE latency_lag_five_alone_queue_cycles %0d", lag_alone_queue);
    check_registers();

    if (lag_over[0] != 0 || lag_over[1] != 0) begin
      fail($sformatf("packer lag: lines over the bound of %0d cycles to the queue: %0d of %0d in two-step cycles, %0d of %0d after two lines of one buffer; first: %s",
                     lag_queue_bound, lag_over[0], lag_lines_judged[0], lag_over[1], lag_lines_judged[1],
                     (lag_over[0] != 0) ? lag_late[0] : lag_late[1]));
    end
  endtask

  // ==========================================================================
  // Test: write pointer wrap behind a stride error
  // ==========================================================================

  // Buffer 0 has a stride of 16 and WP_0 eight dwords short of 2^24. Record a (3 dwords at offset 14) is a
  // STRIDE error and still wraps WP_0 to 8, so record b (3 dwords at offset 2, end of draw) fits and lands in
  // dwords 10 to 12 of the line at the base (Forsythia-XFB interface, section 4.3). The outcome must be the
  // same whether a and b retire in one cycle or apart.
  localparam logic [23:0] WRAP_WP_START = 24'hff_fff8;
  localparam logic [23:0] WRAP_WP_END   = 24'h00_0018;
  localparam logic [15:0] WRAP_MASK     = 16'h1c00;
  localparam logic [63:0] WRAP_STROBE   = 64'h000f_ff00_0000_0000;
  localparam logic [11:0] WRAP_STATUS   = 12'h020;
  localparam int          WRAP_APART    = 50;

  task automatic wrap_read(input logic [7:0] address, output logic [31:0] value);
    int result;
    int latency;
    ring_access(1'b0, address, '0, 0, result, value, latency);
    if (result != RESULT_OK) fail($sformatf("wrap: read of %s not answered OK", reg_name(address)));
  endtask

  task automatic wrap_case(input bit together);
    string       name;
    logic [39:0] base;
    logic [8:0]  first;
    logic [8:0]  second;
    logic [95:0] dwords;
    logic [31:0] errors_before;
    logic [31:0] model_errors_before;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] wp;
    logic [63:0] strobe;
    line_t       line;

    name = together ? "wrap, retired together" : "wrap, retired apart";

    // Buffer 0 over the ring
    base = traffic.random_base();
    reg_write(REG_BASE_LO, {base[31:6], 6'b0});
    reg_write(REG_BASE_HI, {24'b0, base[39:32]});
    reg_write(REG_SIZE, 32'h00ff_ffff);
    reg_write(REG_STRIDE, 32'd16);
    reg_write(REG_WP, {8'b0, WRAP_WP_START});
    reg_expect(REG_WP);
    clear_status();
    wrap_read(REG_ERRORS, errors_before);
    model_errors_before = model.errors;

    // Records a and b
    hold_records(1, traffic.descriptor(4'b0001, 16'h0003, 24'd14, POINT_LIST, 1'b0, 1'b0), first);
    hold_records(1, traffic.descriptor(4'b0001, 16'h0003, 24'd2, POINT_LIST, 1'b0, 1'b1), second);
    if (first[0] != 1'b0 || second != first + 9'd1) begin
      fail($sformatf("%s: held records %0d and %0d are not an even one and the next", name, first, second));
    end
    dwords = traffic.held_record[second][95:0];

    // Lines of buffer 0 are kept aside and judged below
    deferred[0] = 1;
    watch_arrivals.delete();
    watch_returns.delete();
    watch_on = 1;
    traffic.script_held(0, first, 0);
    traffic.script_held(1, second, together ? 0 : WRAP_APART);
    wait_quiet(name);
    watch_on = 0;

    // Retire timing as planned
    if (watch_arrivals.size() != 2) begin
      fail($sformatf("%s: %0d records arrived, not two", name, watch_arrivals.size()));
    end else if (together) begin
      if (watch_arrivals[0].edge_number != watch_arrivals[1].edge_number || watch_returns.size() != 1 ||
          watch_returns[0].count != 2'd2) begin
        fail($sformatf("%s: seq %0d and %0d did not retire in one cycle", name, first, second));
      end
    end else begin
      if (watch_arrivals[1].edge_number - watch_arrivals[0].edge_number != 64'(WRAP_APART) ||
          watch_returns.size() != 2 || watch_returns[0].count != 2'd1 || watch_returns[1].count != 2'd1) begin
        fail($sformatf("%s: seq %0d and %0d did not retire %0d cycles apart", name, first, second, WRAP_APART));
      end
    end

    wrap_read(REG_STATUS, status);
    wrap_read(REG_ERRORS, errors);
    wrap_read(REG_WP, wp);

    // check_line has already failed any dword with split strobes, so the dword mask gives wstrb
    strobe = '0;
    if (dut_lines[0].size() != 0) begin
      line = dut_lines[0][0];
      for (int i = 0; i < 16; i++) strobe[4*i +: 4] = {4{line.mask[i]}};
    end
    $display("note: %s: %0d lines in buffer 0, first wstrb %h, STATUS %h, ERRORS +%0d, WP_0 %h", name,
             dut_lines[0].size(), strobe, status[11:0], errors - errors_before, wp[23:0]);

    // Line at the base with b's dwords 0 to 2 in dwords 10 to 12
    if (dut_lines[0].size() != 1) begin
      fail($sformatf("%s: buffer 0 wrote %0d lines, expected one at %h with wstrb %h", name, dut_lines[0].size(),
                     base, WRAP_STROBE));
    end else begin
      if (line.line != base[39:6] || strobe != WRAP_STROBE) begin
        fail($sformatf("%s: buffer 0 line at %h with wstrb %h, expected at %h with wstrb %h", name,
                       {line.line, 6'b0}, strobe, base, WRAP_STROBE));
      end
      if (line.data[320 +: 96] != dwords) begin
        fail($sformatf("%s: dwords 12 to 10 of the line are %h, expected %h", name, line.data[320 +: 96], dwords));
      end
    end

    // Registers
    if (status[11:0] != WRAP_STATUS || status[31:12] != 20'h0) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", name, status, {20'h0, WRAP_STATUS}));
    end
    if (errors - errors_before != 32'd1) begin
      fail($sformatf("%s: ERRORS grew by %0d, expected 1", name, errors - errors_before));
    end
    if (wp != {8'h0, WRAP_WP_END}) fail($sformatf("%s: WP_0 reads %h, expected %h", name, wp, {8'h0, WRAP_WP_END}));

    // Reference model against the same values
    if (model.expected[0].size() != 1) begin
      fail($sformatf("%s: reference model gives %0d lines in buffer 0, expected one", name, model.expected[0].size()));
    end else if (model.expected[0][0].line != base[39:6] || model.expected[0][0].mask != WRAP_MASK ||
                 model.expected[0][0].data[320 +: 96] != dwords) begin
      fail($sformatf("%s: reference model gives a line at %h with mask %h, expected at %h with mask %h", name,
                     {model.expected[0][0].line, 6'b0}, model.expected[0][0].mask, base, WRAP_MASK));
    end
    if (model.status != WRAP_STATUS || model.errors - model_errors_before != 32'd1 ||
        model.buffer[0].wp != WRAP_WP_END) begin
      fail($sformatf("%s: reference model gives STATUS %h, ERRORS +%0d, WP_0 %h", name, model.status,
                     model.errors - model_errors_before, model.buffer[0].wp));
    end

    model.expected[0].delete();
    dut_lines[0].delete();
    deferred[0] = 0;
    check_registers();
  endtask

  // Each case from a reset of the clk domain, so that both use seq 0 and 1
  task automatic test_wrap();
    for (int together = 0; together < 2; together++) begin
      clk_reset(64);
      wait_grant();
      wrap_case(together[0]);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    keep_going = $test$plusargs("keep_going");
    five_lines = $test$plusargs("five_lines");
    if (!$value$plusargs("seq_shift=%d", traffic_seq_shift)) traffic_seq_shift = 0;
    if (!$value$plusargs("latency_bound=%d", latency_bound)) latency_bound = LATENCY_BOUND;
    phase_name = test_name;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9375;
    model   = new();
    traffic = new(seed, model);
    traffic.seq_shift = traffic_seq_shift;
    for (int b = 0; b < BUFFERS; b++) deferred[b] = 0;

    case (test_name)
      "workload":     edge_limit = 30000;
      "topology":     edge_limit = 40000;
      "lines":        edge_limit = 40000;
      "axi":          edge_limit = 40000;
      "errors":       edge_limit = 50000;
      "ring":         edge_limit = 40000;
      "reset_clk":    edge_limit = 60000;
      "reset_ring":   edge_limit = 60000;
      "reset_sweep":  edge_limit = 60000;
      "reset_random": edge_limit = 30000;
      "duplicates":   edge_limit = 60000;
      "descriptors":  edge_limit = 60000;
      "lag":          edge_limit = 40000;
      "wrap":         edge_limit = 20000;
      default:        edge_limit = 1000;
    endcase
    if (five_lines) edge_limit += 10000;

    fork
      clock_process();
      ring_process();
      traffic_process();
      ring_service();
      reg_service();
      quiet_service();
    join_none

    power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "topology":     test_topology();
      "lines":        test_lines();
      "axi":          test_axi();
      "errors":       begin test_errors(); test_wrap(); end
      "ring":         test_ring();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "reset_sweep":  test_reset_sweep();
      "reset_random": test_reset_random();
      "duplicates":   test_duplicates();
      "descriptors":  test_descriptors();
      "lag":          test_lag();
      "wrap":         test_wrap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (traffic.held_count != 0) fail("held records never sent");
    if (latency_over != 0) fail($sformatf("%0d lines over the latency bound, first: %s", latency_over, latency_first));
    if (together_over != 0) begin
      fail($sformatf("four lines at one edge: latency_worst_case_cycles %0d over the bound of %0d, %0d of %0d lines late, first: %s",
                     together_worst, latency_bound, together_over, together_lines, together_late));
    end
    if (five_lines && five_total != longint'(5 * PORTS)) begin
      fail($sformatf("five lines: %0d lines measured, expected %0d", five_total, 5 * PORTS));
    end
    if (five_over != 0) begin
      fail($sformatf("five lines from one cycle: latency_five_line_cycles %0d over the bound of %0d, %0d of %0d lines late, first: %s",
                     five_worst, latency_bound, five_over, five_total, five_late));
    end
    if (latency_used && latency_lines == 0) fail("the latency bound judged no line");
    if (window_checked == 0) fail("the window check judged no record");
    $display("note: %0d lines checked, %0d with the latency bound of %0d cycles, worst %0d cycles, %0d edges",
             lines_checked, latency_lines, latency_bound, latency_worst, edge_count);
    $display("note: %0d records judged against the window of the pointer one edge earlier", window_checked);
    if (latency_lines != 0) begin
      string text;
      text = "note: lines by latency";
      for (int i = 0; i < 32; i++) if (latency_count[i] != 0) text = {text, $sformatf(" %0d:%0d", i, latency_count[i])};
      $display("%s", text);
      foreach (phase_worst[name]) $display("note: worst latency %0d cycles in %s", phase_worst[name], name);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
