// ----------------------------------------------------------------------------
// xfb_ingress.sv : ingress port, record buffer and credits
// ----------------------------------------------------------------------------
module xfb_ingress #(
  parameter int INGRESS_DEPTH = 8
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  // Port pins
  input  logic                                         ing_valid,
  input  logic                                         ing_last,
  input  logic [8:0]                                   ing_seq,
  input  logic [223:0]                                 ing_data,
  output logic                                         crd_ing,

  // Record completed in the input register
  output logic                                         arrival_valid,
  output logic [8:0]                                   arrival_seq,
  output logic [447:0]                                 arrival_data,
  input  logic [1:0]                                   arrival_outside,
  input  logic [1:0]                                   arrival_copy,
  input  logic [1:0]                                   take_arrival,

  // Record buffer, offered to both banks
  output logic [INGRESS_DEPTH-1:0]                     slot_valid,
  output logic [INGRESS_DEPTH-1:0][8:0]                slot_seq,
  output logic [INGRESS_DEPTH-1:0]                     slot_outside,
  output logic [INGRESS_DEPTH-1:0]                     slot_copy,
  output logic [INGRESS_DEPTH-1:0][INGRESS_DEPTH-1:0]  slot_older,
  output logic [INGRESS_DEPTH-1:0][447:0]              slot_data,
  input  logic [1:0][INGRESS_DEPTH-1:0]                take_slot,

  // Error events
  output logic                                         err_beat_order,
  output logic                                         err_credit
);

  localparam int COUNT_BITS = $clog2(INGRESS_DEPTH + 1);

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  logic         in_valid;
  logic         in_last;
  logic [8:0]   in_seq;
  logic [223:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= ing_last;
    in_seq  <= ing_seq;
    in_data <= ing_data;
  end

  // ------------------------------------------------------------------
  // Beat order and credit checks
  // ------------------------------------------------------------------
  logic                  beat0;
  logic                  beat1;
  logic                  held;
  logic                  held_credit;
  logic [8:0]            held_seq;
  logic [223:0]          held_data;
  logic [COUNT_BITS-1:0] outstanding;
  logic                  credit_available;
  logic                  seq_match;
  logic                  order_error;
  logic                  credit_error;
  logic                  consume;

  assign beat0            = in_valid & ~in_last;
  assign beat1            = in_valid & in_last;
  assign credit_available = (outstanding != '0);
  assign seq_match        = held & (held_seq == in_seq);
  assign order_error      = (beat0 & held) | (beat1 & ~seq_match);
  assign credit_error     = beat0 & ~credit_available;
  assign consume          = beat0 & credit_available;

  // A record whose beat 0 had no credit is dropped here, its error already counted
  assign arrival_valid = beat1 & seq_match & held_credit;
  assign arrival_seq   = in_seq;
  assign arrival_data  = {in_data, held_data};

  // Beat-0 register
  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      held_credit <= 1'b0;
    end else if (beat0) begin
      held        <= ~held;
      held_credit <= credit_available;
    end else if (beat1) begin
      held        <= 1'b0;
    end
  end

  logic held_clk;

  xfb_icg u_held_gate (
    .clk         (clk),
    .enable      (beat0),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_seq  <= in_seq;
    held_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_beat_order <= 1'b0;
      err_credit     <= 1'b0;
    end else begin
      err_beat_order <= order_error;
      err_credit     <= credit_error;
    end
  end

  // ------------------------------------------------------------------
  // Record buffer
  // ------------------------------------------------------------------
  logic [INGRESS_DEPTH-1:0] free_slot;
  logic [INGRESS_DEPTH-1:0] write_slot;
  logic [INGRESS_DEPTH-1:0] taken_slot;
  logic                     keep_arrival;
  logic                     arrival_bank;

  // Lowest empty slot. The credit check leaves one free for every record that completes.
  assign free_slot    = ~slot_valid & (slot_valid + 1'b1);
  assign write_slot   = arrival_valid ? free_slot : '0;
  assign taken_slot   = take_slot[0] | take_slot[1];
  assign keep_arrival = arrival_valid & ~(|take_arrival);
  assign arrival_bank = in_seq[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~taken_slot) | (keep_arrival ? free_slot : '0);
    end
  end

  // Slot storage, one clock gate a slot. A record taken straight from the input
  // register is still written into its free slot, which stays empty.
  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_slot
    logic         slot_clk;
    logic [8:0]   seq_q;
    logic         outside_q;
    logic         copy_q;
    logic [447:0] data_q;

    xfb_icg u_gate (
      .clk         (clk),
      .enable      (write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      seq_q     <= in_seq;
      outside_q <= arrival_outside[arrival_bank];
      copy_q    <= arrival_copy[arrival_bank];
      data_q    <= arrival_data;
    end

    assign slot_seq[i]     = seq_q;
    assign slot_outside[i] = outside_q;
    assign slot_copy[i]    = copy_q;
    assign slot_data[i]    = data_q;
  end

  // Arrival order
  // One bit per pair of slots, set when the higher slot is written. Pairs with an
  // empty slot are never read, so the bits need no reset.
  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < INGRESS_DEPTH; j++) begin : g_age
      if (i < j) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (write_slot[j]) begin
            older_q <= 1'b1;
          end else if (write_slot[i]) begin
            older_q <= 1'b0;
          end
        end

        assign slot_older[i][j] = older_q;
        assign slot_older[j][i] = ~older_q;
      end else if (i == j) begin : g_self
        assign slot_older[i][j] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------
  logic [1:0]            bank_taken;
  logic                  held_dropped;
  logic                  beat_dropped;
  logic [COUNT_BITS-1:0] freed;
  logic [COUNT_BITS-1:0] credit_count;
  logic                  credit_pulse;
  logic [3:0]            grant_timer;
  logic                  grant;

  // Every beat 0 that took a credit returns it once: when its record leaves for a
  // bank, or when the record is dropped here for beat order.
  assign bank_taken[0] = (|take_slot[0]) | take_arrival[0];
  assign bank_taken[1] = (|take_slot[1]) | take_arrival[1];
  assign held_dropped  = order_error & held & held_credit;
  assign beat_dropped  = beat0 & held & credit_available;

  assign freed = COUNT_BITS'(bank_taken[0]) + COUNT_BITS'(bank_taken[1]) + COUNT_BITS'(held_dropped) + COUNT_BITS'(beat_dropped);

  // The grant of INGRESS_DEPTH credits starts at the 16th edge after reset
  assign grant        = (grant_timer == 4'd14);
  assign credit_pulse = (credit_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_timer <= '0;
    end else if (grant_timer != 4'd15) begin
      grant_timer <= grant_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      crd_ing      <= 1'b0;
      outstanding  <= '0;
    end else begin
      credit_count <= credit_count + freed + (grant ? COUNT_BITS'(INGRESS_DEPTH) : '0) - COUNT_BITS'(credit_pulse);
      crd_ing      <= credit_pulse;
      outstanding  <= outstanding + COUNT_BITS'(crd_ing) - COUNT_BITS'(consume);
    end
  end

endmodule
