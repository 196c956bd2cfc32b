// ----------------------------------------------------------------------------
// xfb_store_write.sv : bank choice, window and duplicate checks
// ----------------------------------------------------------------------------
module xfb_store_write #(
  parameter int BANK          = 0,
  parameter int INGRESS_DEPTH = 8
) (
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic                                              scan_en,
  input  logic [8:0]                                        rp,
  input  logic [8:1]                                        wanted_seq,

  // Records just completed on the four ports
  input  logic [3:0]                                        arrival_valid,
  input  logic [3:0][8:0]                                   arrival_seq,
  input  logic [3:0][447:0]                                 arrival_data,
  output logic [3:0]                                        arrival_outside,
  output logic [3:0]                                        arrival_copy,
  output logic [3:0]                                        take_arrival,

  // Buffered records of the four ports
  input  logic [3:0][INGRESS_DEPTH-1:0]                     slot_valid,
  input  logic [3:0][INGRESS_DEPTH-1:0][8:0]                slot_seq,
  input  logic [3:0][INGRESS_DEPTH-1:0]                     slot_outside,
  input  logic [3:0][INGRESS_DEPTH-1:0]                     slot_copy,
  input  logic [3:0][INGRESS_DEPTH-1:0][INGRESS_DEPTH-1:0]  slot_older,
  input  logic [3:0][INGRESS_DEPTH-1:0][447:0]              slot_data,
  output logic [3:0][INGRESS_DEPTH-1:0]                     take_slot,

  // Write register
  output logic                                              write_valid,
  output logic [6:0]                                        write_row,
  output logic [447:0]                                      write_data,

  // Error events
  output logic                                              err_window,
  output logic                                              err_duplicate
);

  // ------------------------------------------------------------------
  // Arrival checks
  // ------------------------------------------------------------------
  // Copies are judged in arrival order. Each row keeps seq[8] of the last record
  // accepted into it, so an arrival in the window with the same seq[8] copies a
  // record still buffered, being written or stored. Rows start at 1 because the
  // first window holds seqs 0 to 255 only.
  logic [127:0]    lap;
  logic [3:0]      mine;
  logic [3:0]      accept;
  logic [3:0][6:0] arrival_row;
  logic [3:0]      arrival_lap;

  for (genvar p = 0; p < 4; p++) begin : g_arrival
    logic [8:0] seq;
    logic       outside;
    logic       lap_hit;
    logic [3:0] same;

    assign seq            = arrival_seq[p];
    assign arrival_row[p] = seq[7:1];
    assign arrival_lap[p] = seq[8];
    assign mine[p]        = arrival_valid[p] & (seq[0] == BANK[0]);

    // Bit 8 of seq - rp, the borrow of the low byte folded into the top bit
    assign outside = seq[8] ^ rp[8] ^ (seq[7:0] < rp[7:0]);
    assign lap_hit = (lap[seq[7:1]] == seq[8]);

    for (genvar q = 0; q < 4; q++) begin : g_lower
      if (q < p) begin : g_compare
        assign same[q] = arrival_valid[q] & (arrival_seq[q] == seq);
      end else begin : g_none
        assign same[q] = 1'b0;
      end
    end

    assign arrival_outside[p] = mine[p] & outside;
    assign arrival_copy[p]    = mine[p] & ~outside & (lap_hit | (|same));
    assign accept[p]          = mine[p] & ~outside & ~lap_hit & ~(|same);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lap <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (accept[p]) begin
          lap[arrival_row[p]] <= arrival_lap[p];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Choice within each port
  // ------------------------------------------------------------------
  // The bank's record of rp or rp+1 (wanted_seq) is urgent. A port offers its lowest
  // urgent slot, else an urgent arrival, else its oldest slot, else its arrival.
  logic [3:0][INGRESS_DEPTH-1:0] pick_slot;
  logic [3:0]                    pick_arrival;
  logic [3:0]                    port_valid;
  logic [3:0]                    port_urgent;
  logic [3:0]                    port_outside;
  logic [3:0]                    port_copy;
  logic [3:0][6:0]               port_row;
  logic [3:0][8:0]               port_seq;
  logic [3:0]                    port_drop;
  logic [3:0][447:0]             port_data;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [INGRESS_DEPTH-1:0]              candidate;
    logic [INGRESS_DEPTH-1:0]              urgent;
    logic [INGRESS_DEPTH-1:0]              first_urgent;
    logic [INGRESS_DEPTH-1:0]              oldest;
    logic [INGRESS_DEPTH-1:0][6:0]         row;
    logic [INGRESS_DEPTH-1:0]              slot_pick;
    logic                                  arrival_pick;
    logic [INGRESS_DEPTH-1:0]              outside_flags;
    logic [INGRESS_DEPTH-1:0]              copy_flags;
    logic [INGRESS_DEPTH-1:0][447:0]       slot_record;
    logic                                  urgent_arrival;
    logic                                  arrival_outside_pick;
    logic                                  arrival_copy_pick;
    logic [6:0]                            arrival_row_pick;
    logic [447:0]                          arrival_data_pick;
    logic                                  offer_outside;
    logic                                  offer_copy;
    logic [6:0]                            offer_row;
    logic [8:0]                            offer_seq;
    logic [447:0]                          offer_data;

    for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_slot
      logic [8:0]               seq;
      logic [INGRESS_DEPTH-1:0] older;

      assign seq          = slot_seq[p][i];
      assign row[i]       = seq[7:1];
      assign candidate[i] = slot_valid[p][i] & (seq[0] == BANK[0]);
      assign urgent[i]    = candidate[i] & (seq[8:1] == wanted_seq);

      for (genvar j = 0; j < INGRESS_DEPTH; j++) begin : g_older
        assign older[j] = slot_older[p][j][i];
      end

      assign oldest[i] = candidate[i] & ~(|(candidate & older));
    end

    assign urgent_arrival = mine[p] & (arrival_row[p] == wanted_seq[7:1]) & (arrival_lap[p] == wanted_seq[8]);
    assign first_urgent   = urgent & (~urgent + 1'b1);

    assign slot_pick     = (|urgent) ? first_urgent : (urgent_arrival ? '0 : oldest);
    assign arrival_pick  = mine[p] & ~(|urgent) & (urgent_arrival | ~(|candidate));
    assign outside_flags = slot_outside[p];
    assign copy_flags    = slot_copy[p];
    assign slot_record   = slot_data[p];

    assign pick_slot[p]    = slot_pick;
    assign pick_arrival[p] = arrival_pick;
    assign port_valid[p]   = (|candidate) | mine[p];
    assign port_urgent[p]  = (|urgent) | urgent_arrival;

    // Offered record
    assign arrival_outside_pick = arrival_pick & arrival_outside[p];
    assign arrival_copy_pick    = arrival_pick & arrival_copy[p];
    assign arrival_row_pick     = arrival_pick ? arrival_row[p] : 7'd0;
    assign arrival_data_pick    = arrival_pick ? arrival_data[p] : 448'd0;

    always_comb begin
      offer_outside = arrival_outside_pick;
      offer_copy    = arrival_copy_pick;
      offer_row     = arrival_row_pick;
      offer_data    = arrival_data_pick;
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        offer_outside = offer_outside | (slot_pick[i] & outside_flags[i]);
        offer_copy    = offer_copy | (slot_pick[i] & copy_flags[i]);
        offer_row     = offer_row | (slot_pick[i] ? row[i] : 7'd0);
        offer_data    = offer_data | (slot_pick[i] ? slot_record[i] : 448'd0);
      end
    end

    // The order across ports takes only the fast window check of an arrival,
    // since its copy check waits for the row table.
    always_comb begin
      offer_seq = arrival_pick ? arrival_seq[p] : 9'd0;
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        offer_seq = offer_seq | (slot_pick[i] ? slot_seq[p][i] : 9'd0);
      end
    end
    assign port_seq[p]  = offer_seq;
    assign port_drop[p] = offer_outside | (|(slot_pick & copy_flags));

    assign port_outside[p] = offer_outside;
    assign port_copy[p]    = offer_copy;
    assign port_row[p]     = offer_row;
    assign port_data[p]    = offer_data;
  end

  // ------------------------------------------------------------------
  // Choice across ports
  // ------------------------------------------------------------------
  // The lowest port with an urgent record wins, so of two copies of the record that
  // retire waits for, the lower port's goes first. Otherwise the offer nearest to rp
  // wins, so the bank writes records in about the order that retire needs them; at
  // two records a cycle a turn-based choice leaves the pointer waiting. Offers in the
  // window differ by less than 256, so bit 8 of their difference orders them without
  // rp. Records to be dropped go first, so that they never wait for long.
  logic [3:0] urgent_grant;
  logic [3:0] nearest_grant;
  logic [3:0] grant;
  logic       any_urgent;
  logic       take;

  assign any_urgent   = |port_urgent;
  assign take         = |port_valid;
  assign urgent_grant = port_urgent & (~port_urgent + 1'b1);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      nearest_grant[p] = port_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          logic [8:0] distance;
          logic       ahead;
          distance = port_seq[p] - port_seq[q];
          ahead    = (port_drop[p] & ~port_drop[q]) |
                     ((port_drop[p] == port_drop[q]) & (distance[8] | ((distance == 9'd0) & (p < q))));
          nearest_grant[p] = nearest_grant[p] & (~port_valid[q] | ahead);
        end
      end
    end
  end

  assign grant = any_urgent ? urgent_grant : nearest_grant;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take_slot[p]    = grant[p] ? pick_slot[p] : '0;
      take_arrival[p] = grant[p] & pick_arrival[p];
    end
  end

  // ------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------
  logic         next_outside;
  logic         next_copy;
  logic [6:0]   next_row;
  logic [447:0] next_data;

  always_comb begin
    next_outside = 1'b0;
    next_copy    = 1'b0;
    next_row     = '0;
    next_data    = '0;
    for (int p = 0; p < 4; p++) begin
      next_outside = next_outside | (grant[p] & port_outside[p]);
      next_copy    = next_copy | (grant[p] & port_copy[p]);
      next_row     = next_row | (grant[p] ? port_row[p] : 7'd0);
      next_data    = next_data | (grant[p] ? port_data[p] : 448'd0);
    end
  end

  // A record taken for a drop leaves the write register empty and returns its credit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid   <= 1'b0;
      err_window    <= 1'b0;
      err_duplicate <= 1'b0;
    end else begin
      write_valid   <= take & ~next_outside & ~next_copy;
      err_window    <= next_outside;
      err_duplicate <= next_copy;
    end
  end

  logic write_clk;

  xfb_icg u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= next_row;
    write_data <= next_data;
  end

endmodule
