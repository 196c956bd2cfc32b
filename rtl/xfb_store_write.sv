// ----------------------------------------------------------------------------
// xfb_store_write.sv : bank choice, window and duplicate checks
// ----------------------------------------------------------------------------
module xfb_store_write #(
  parameter int BANK          = 0,
  parameter int INGRESS_DEPTH = 8
) (
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic [8:0]                                        rp,
  input  logic [8:1]                                        wanted_seq,

  // Records started and completed on the four ports, and the slots they are written to
  input  logic [3:0]                                        record_start,
  input  logic [3:0]                                        arrival_early,
  input  logic [3:0]                                        arrival_valid,
  input  logic [3:0][8:0]                                   arrival_seq,
  input  logic [3:0][INGRESS_DEPTH-1:0]                     arrival_slot,

  // Buffered records of the four ports
  input  logic [3:0][INGRESS_DEPTH-1:0][447:0]              slot_data,
  output logic [3:0][INGRESS_DEPTH-1:0]                     take_slot,

  // Store write, enable and row from registers, data from the taken slot
  output logic                                              write_valid,
  output logic [6:0]                                        write_row,
  output logic [447:0]                                      write_data,

  // Error events
  output logic                                              err_window,
  output logic                                              err_duplicate
);

  // ------------------------------------------------------------------
  // Pointer copies
  // ------------------------------------------------------------------
  // The bank works from rp and wanted_seq as they were one edge earlier, which
  // keeps the pointer's wire across the die out of the choice. Retire moves on by
  // two records at most, so an old wanted_seq only costs an urgent pick now and
  // then, and the nearest order still favours the right record.
  logic [8:0] rp_last;
  logic [8:1] wanted_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_last     <= '0;
      wanted_last <= '0;
    end else begin
      rp_last     <= rp;
      wanted_last <= wanted_seq;
    end
  end

  // ------------------------------------------------------------------
  // Records in the input registers
  // ------------------------------------------------------------------
  // Each port's sequence number is copied here from beat 0, as the port does for
  // its own beat-1 compare, so the choice needs only arrival_early from the port.
  logic [3:0][8:0] pending_seq;
  logic [3:0]      pending_mine;
  logic [3:0]      pending_outside;
  logic [3:0]      pending_urgent;
  logic [3:0]      mine;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (record_start[p]) begin
        pending_seq[p] <= arrival_seq[p];
      end
    end
  end

  // Bit 8 of seq - rp_last, the borrow of the low byte folded into the top bit
  for (genvar p = 0; p < 4; p++) begin : g_pending
    logic [8:0] seq;

    assign seq                = pending_seq[p];
    assign pending_mine[p]    = (seq[0] == BANK[0]);
    assign pending_outside[p] = seq[8] ^ rp_last[8] ^ (seq[7:0] < rp_last[7:0]);
    assign pending_urgent[p]  = (seq[8:1] == wanted_last);
    assign mine[p]            = arrival_valid[p] & pending_mine[p];
  end

  // ------------------------------------------------------------------
  // Arrival checks
  // ------------------------------------------------------------------
  // Copies are judged in arrival order. Each row keeps seq[8] of the last record
  // accepted into it, so an arrival in the window with the same seq[8] copies a
  // record still buffered, being written or stored. Rows start at 1 because the
  // first window holds seqs 0 to 255 only.
  //
  // The window is judged against rp_last. A seq is sent only after crd_slot has
  // returned its slot, which leaves the register at least one edge after the
  // retirement that freed it, and beat 1 reaches the input register two edges
  // later still. So every record sent in the window of rp lies in the window of
  // rp_last. A late copy of a record retired at the last edge is dropped as a
  // duplicate instead of as outside the window.
  logic [127:0] lap;
  logic [3:0]   accept;
  logic [3:0]   arrival_outside;
  logic [3:0]   arrival_copy;

  for (genvar p = 0; p < 4; p++) begin : g_arrival
    logic [8:0] seq;
    logic       lap_hit;
    logic [3:0] same;

    assign seq     = pending_seq[p];
    assign lap_hit = (lap[seq[7:1]] == seq[8]);

    for (genvar q = 0; q < 4; q++) begin : g_lower
      if (q < p) begin : g_compare
        assign same[q] = arrival_valid[q] & (pending_seq[q] == seq);
      end else begin : g_none
        assign same[q] = 1'b0;
      end
    end

    assign arrival_outside[p] = mine[p] & pending_outside[p];
    assign arrival_copy[p]    = mine[p] & ~pending_outside[p] & (lap_hit | (|same));
    assign accept[p]          = mine[p] & ~pending_outside[p] & ~lap_hit & ~(|same);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lap <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (accept[p]) begin
          lap[pending_seq[p][7:1]] <= pending_seq[p][8];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Buffered records
  // ------------------------------------------------------------------
  // The bank keeps its own view of the port buffers: which slots hold its records
  // and have not been taken, their seq[8:1], drop flags and arrival order, and
  // whether each is the record of wanted_seq. The ports write their slots at the
  // same edges through arrival_slot. Only valid slots are read, so the rest need
  // no reset.
  logic [3:0][INGRESS_DEPTH-1:0]                    slot_valid;
  logic [3:0][INGRESS_DEPTH-1:0][8:1]               slot_seq;
  logic [3:0][INGRESS_DEPTH-1:0]                    slot_outside;
  logic [3:0][INGRESS_DEPTH-1:0]                    slot_copy;
  logic [3:0][INGRESS_DEPTH-1:0]                    slot_urgent;
  logic [3:0][INGRESS_DEPTH-1:0][INGRESS_DEPTH-1:0] slot_older;
  logic [3:0][INGRESS_DEPTH-1:0]                    next_take;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        if (arrival_slot[p][i]) begin
          slot_seq[p][i]     <= pending_seq[p][8:1];
          slot_outside[p][i] <= arrival_outside[p];
          slot_copy[p][i]    <= arrival_copy[p];
        end
      end
    end
  end

  // Urgent flags, registered from wanted_last. A slot's flag thus lags the pointer
  // by two cycles and the arrival's compare by one, which only delays an urgent pick.
  // A record to be dropped never gets the flag, so a buffered copy cannot hold its
  // original out of the bank.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        if (arrival_slot[p][i]) begin
          slot_urgent[p][i] <= (pending_seq[p][8:1] == wanted_last) & ~arrival_outside[p] & ~arrival_copy[p];
        end else begin
          slot_urgent[p][i] <= (slot_seq[p][i] == wanted_last) & ~slot_outside[p][i] & ~slot_copy[p][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        slot_valid[p] <= (slot_valid[p] | (pending_mine[p] ? arrival_slot[p] : '0)) & ~next_take[p];
      end
    end
  end

  // Arrival order, one bit per pair of slots, set when the higher slot is written
  for (genvar p = 0; p < 4; p++) begin : g_age_port
    for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_age_row
      for (genvar j = 0; j < INGRESS_DEPTH; j++) begin : g_age
        if (i < j) begin : g_pair
          logic older_q;

          always_ff @(posedge clk) begin
            if (arrival_slot[p][j]) begin
              older_q <= 1'b1;
            end else if (arrival_slot[p][i]) begin
              older_q <= 1'b0;
            end
          end

          assign slot_older[p][i][j] = older_q;
          assign slot_older[p][j][i] = ~older_q;
        end else if (i == j) begin : g_self
          assign slot_older[p][i][j] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Choice within each port
  // ------------------------------------------------------------------
  // The bank's record of rp or rp+1 (wanted_seq) is urgent, except in a slot flagged
  // for a drop. A port offers its lowest urgent slot, else an urgent arrival, else
  // its oldest slot, else its arrival. The slot offer is formed first, and the
  // arrival, known late, replaces it.
  logic [3:0][INGRESS_DEPTH-1:0] pick_slot;
  logic [3:0]                    pick_arrival;
  logic [3:0]                    port_valid;
  logic [3:0]                    port_held_urgent;
  logic [3:0]                    port_arrival_urgent;
  logic [3:0][8:1]               port_slot_seq;
  logic [3:0]                    port_slot_drop;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [INGRESS_DEPTH-1:0] candidate;
    logic [INGRESS_DEPTH-1:0] urgent;
    logic [INGRESS_DEPTH-1:0] first_urgent;
    logic [INGRESS_DEPTH-1:0] oldest;
    logic [INGRESS_DEPTH-1:0] slot_offer;
    logic [8:1]               slot_offer_seq;
    logic                     slot_offer_drop;
    logic                     offered;
    logic                     urgent_arrival;
    logic                     arrival_offer;
    logic                     arrival_pick;

    assign candidate = slot_valid[p];
    assign urgent    = candidate & slot_urgent[p];

    for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_slot
      logic [INGRESS_DEPTH-1:0] older;

      for (genvar j = 0; j < INGRESS_DEPTH; j++) begin : g_older
        assign older[j] = slot_older[p][j][i];
      end

      assign oldest[i] = candidate[i] & ~(|(candidate & older));
    end

    assign first_urgent = urgent & (~urgent + 1'b1);
    assign slot_offer   = (|urgent) ? first_urgent : oldest;
    assign offered      = |candidate;

    always_comb begin
      slot_offer_seq  = '0;
      slot_offer_drop = 1'b0;
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        slot_offer_seq  = slot_offer_seq | (slot_offer[i] ? slot_seq[p][i] : 8'd0);
        slot_offer_drop = slot_offer_drop | (slot_offer[i] & (slot_outside[p][i] | slot_copy[p][i]));
      end
    end

    // The order across ports takes only the fast window check of an arrival,
    // since its copy check waits for the row table.
    assign arrival_offer  = arrival_early[p] & pending_mine[p];
    assign urgent_arrival = arrival_offer & pending_urgent[p];
    assign arrival_pick   = arrival_offer & ~(|urgent) & (urgent_arrival | ~offered);

    assign pick_slot[p]           = slot_offer;
    assign pick_arrival[p]        = arrival_pick;
    assign port_valid[p]          = offered | arrival_offer;
    assign port_held_urgent[p]    = |urgent;
    assign port_arrival_urgent[p] = urgent_arrival;
    assign port_slot_seq[p]       = slot_offer_seq;
    assign port_slot_drop[p]      = slot_offer_drop;
  end

  // ------------------------------------------------------------------
  // Choice across ports
  // ------------------------------------------------------------------
  // An urgent buffered record wins over an urgent arrival, and among either kind the
  // lowest port wins. The copy check of an arrival comes too late for this order, so
  // a late copy would otherwise beat its original from a lower port. The original is
  // already buffered when its copy arrives, and of two copies arriving together the
  // lower port's is the original.
  //
  // Without an urgent record the offer nearest to rp wins, so the bank writes records
  // in about the order that retire needs them; at two records a cycle a turn-based
  // choice leaves the pointer waiting. Offers in the window differ by less than 256,
  // so the top bit of the difference of their seq[8:1] orders them without rp.
  // Records to be dropped go first, so that they never wait for long.
  //
  // Each pair of ports is ordered four times ahead of the arrivals, for a slot or an
  // arrival offered on either side, and the late arrival picks select the result.
  // The lower port's result decides both directions, so two offers never both win.
  logic [3:0][3:0] ahead;
  logic [3:0]      urgent_request;
  logic [3:0]      urgent_grant;
  logic [3:0]      nearest_grant;
  logic [3:0]      grant;
  logic            any_held_urgent;
  logic            any_urgent;

  // The buffered side comes from flops and selects early
  assign any_held_urgent = |port_held_urgent;
  assign urgent_request  = any_held_urgent ? port_held_urgent : port_arrival_urgent;
  assign any_urgent      = |urgent_request;
  assign urgent_grant    = urgent_request & (~urgent_request + 1'b1);

  for (genvar p = 0; p < 4; p++) begin : g_order
    for (genvar q = 0; q < 4; q++) begin : g_other
      if (p < q) begin : g_pair
        logic [3:0] ahead_case;

        always_comb begin
          for (int c = 0; c < 4; c++) begin
            logic [8:1] seq_p;
            logic [8:1] seq_q;
            logic       drop_p;
            logic       drop_q;
            logic [8:1] distance;
            seq_p         = c[1] ? pending_seq[p][8:1] : port_slot_seq[p];
            seq_q         = c[0] ? pending_seq[q][8:1] : port_slot_seq[q];
            drop_p        = c[1] ? pending_outside[p] : port_slot_drop[p];
            drop_q        = c[0] ? pending_outside[q] : port_slot_drop[q];
            distance      = seq_p - seq_q;
            ahead_case[c] = (drop_p & ~drop_q) | ((drop_p == drop_q) & (distance[8] | (distance == 8'd0)));
          end
        end

        assign ahead[p][q] = ahead_case[{pick_arrival[p], pick_arrival[q]}];
        assign ahead[q][p] = ~ahead[p][q];
      end else if (p == q) begin : g_self
        assign ahead[p][q] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      nearest_grant[p] = port_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          nearest_grant[p] = nearest_grant[p] & (~port_valid[q] | ahead[p][q]);
        end
      end
    end
  end

  assign grant = any_urgent ? urgent_grant : nearest_grant;

  // An arrival is written to its slot at the edge that takes it, so the take names
  // a slot in every case. The record's data is read from that slot in the next
  // cycle and written straight into the macros.
  //
  // The take is registered twice: take_slot for the ports and take_select beside
  // the data select, so that neither load pulls the other's register across the
  // die. take_select has no reset to keep the two apart in synthesis. It is zero
  // from the second edge of reset, once no slot is valid and no arrival offered,
  // and it selects only data, which the write enable qualifies.
  logic [3:0][INGRESS_DEPTH-1:0] take_select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_take[p] = grant[p] ? (pick_arrival[p] ? arrival_slot[p] : pick_slot[p]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_slot <= '0;
    end else begin
      take_slot <= next_take;
    end
  end

  always_ff @(posedge clk) begin
    take_select <= next_take;
  end

  // ------------------------------------------------------------------
  // Write term
  // ------------------------------------------------------------------
  // One register decides both the macro write and the valid bit, so a record that
  // is dropped, or that failed the beat-1 sequence compare, is neither written
  // nor marked. A taken arrival writes only when it passed every check (accept),
  // which holds the compare through arrival_valid. A taken slot writes unless it
  // carries a drop flag. The row is registered beside it, so the valid decode and
  // the macro rows start from flops.
  logic       next_write;
  logic [6:0] next_row;

  always_comb begin
    next_write = 1'b0;
    next_row   = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        next_write = next_write | (pick_arrival[p] ? accept[p] : ~port_slot_drop[p]);
        next_row   = next_row | (pick_arrival[p] ? pending_seq[p][7:1] : port_slot_seq[p][7:1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_row   <= '0;
    end else begin
      write_valid <= next_write;
      write_row   <= next_row;
    end
  end

  // ------------------------------------------------------------------
  // Write data and error events
  // ------------------------------------------------------------------
  logic taken_outside;
  logic taken_copy;

  always_comb begin
    taken_outside = 1'b0;
    taken_copy    = 1'b0;
    write_data    = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        taken_outside = taken_outside | (take_select[p][i] & slot_outside[p][i]);
        taken_copy    = taken_copy | (take_select[p][i] & slot_copy[p][i]);
        write_data    = write_data | (take_select[p][i] ? slot_data[p][i] : 448'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_window    <= 1'b0;
      err_duplicate <= 1'b0;
    end else begin
      err_window    <= taken_outside;
      err_duplicate <= taken_copy;
    end
  end

`ifndef SYNTHESIS
  // Checked from the first reset on, since the flops start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  // A write always agrees with the slot that the data select reads
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && write_valid) begin
      assert ($onehot(take_select) && !taken_outside && !taken_copy)
        else $error("store write without a single clean slot");
    end
  end
`endif

endmodule
