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

  // Record started and completed in the input register
  output logic                                         record_start,
  output logic                                         arrival_early,
  output logic                                         arrival_valid,
  output logic [8:0]                                   arrival_seq,
  output logic [INGRESS_DEPTH-1:0]                     arrival_slot,

  // Record buffer, read by both banks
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
  logic                  descriptor_ok;
  logic [447:0]          arrival_data;

  assign beat0            = in_valid & ~in_last;
  assign beat1            = in_valid & in_last;
  assign credit_available = (outstanding != '0);
  assign seq_match        = held & (held_seq == in_seq);
  assign order_error      = (beat0 & held) | (beat1 & ~seq_match);
  assign credit_error     = beat0 & ~credit_available;
  assign consume          = beat0 & credit_available;

  // A record whose beat 0 had no credit is dropped here, its error already counted.
  // The banks keep their own copy of held_seq from record_start and may offer a
  // record on arrival_early, which leaves out the sequence compare. A record that
  // then fails it is never written, so a bank that chose it takes nothing.
  assign arrival_valid = beat1 & seq_match & held_credit;
  assign arrival_early = beat1 & held & held_credit;
  assign arrival_seq   = in_seq;
  assign record_start  = beat0;
  assign arrival_data  = {in_data[223:210], descriptor_ok, in_data[208:0], held_data};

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
  // Descriptor check
  // ------------------------------------------------------------------
  // The check is made here on the beat 1 in the input register, because the
  // store macro outputs leave primitive assembly no time for it. Its result
  // replaces descriptor bit 49 (record bit 433), which the interface ignores
  // and which never leaves primitive assembly.
  logic [63:0] descriptor;
  logic [5:0]  count_sum;

  assign descriptor = in_data[223:160];

  always_comb begin
    count_sum = '0;
    for (int b = 0; b < 4; b++) begin
      count_sum = count_sum + (descriptor[b] ? 6'(descriptor[4*b+4 +: 4]) : 6'd0);
    end
    descriptor_ok = (descriptor[46:44] < 3'd6) & (count_sum <= 6'd12);
  end

  // ------------------------------------------------------------------
  // Record buffer
  // ------------------------------------------------------------------
  logic [INGRESS_DEPTH-1:0] slot_valid;
  logic [INGRESS_DEPTH-1:0] slot_valid_next;
  logic [INGRESS_DEPTH-1:0] free_slot;
  logic [INGRESS_DEPTH-1:0] write_slot;
  logic [INGRESS_DEPTH-1:0] taken_slot;

  // Lowest empty slot, registered from the next slot state. The credit check
  // leaves one free for every record that completes.
  assign write_slot      = arrival_valid ? free_slot : '0;
  assign arrival_slot    = write_slot;
  assign taken_slot      = take_slot[0] | take_slot[1];
  assign slot_valid_next = (slot_valid & ~taken_slot) | write_slot;

  // Every record is written to a slot, also one that a bank takes at once. The
  // banks' takes come from registers and clear the slot one edge later, after the
  // bank has read the record's data from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      free_slot  <= INGRESS_DEPTH'(1);
    end else begin
      slot_valid <= slot_valid_next;
      free_slot  <= ~slot_valid_next & (slot_valid_next + 1'b1);
    end
  end

  // Slot data, one clock gate a slot
  // The gate opens for every beat 1 and leaves out the sequence and credit
  // checks, so that its enable is one gate from registers. A record that
  // fails them only fills the free slot, which stays empty.
  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_slot
    logic         slot_clk;
    logic [447:0] data_q;

    xfb_icg u_gate (
      .clk         (clk),
      .enable      (beat1 & free_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= arrival_data;
    end

    assign slot_data[i] = data_q;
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

  // Every beat 0 that took a credit returns it once: when its record leaves its
  // slot for a bank, or when the record is dropped here for beat order.
  assign bank_taken[0] = |take_slot[0];
  assign bank_taken[1] = |take_slot[1];
  assign held_dropped  = order_error & held & held_credit;
  assign beat_dropped  = beat0 & held & credit_available;

  assign freed = COUNT_BITS'(bank_taken[0]) + COUNT_BITS'(bank_taken[1]) + COUNT_BITS'(held_dropped) + COUNT_BITS'(beat_dropped);

  // The grant of INGRESS_DEPTH credits starts at the 16th edge after reset
  assign grant = (grant_timer == 4'd14);

  // The banks' takes arrive from registers one edge after the choice, so a credit
  // freed in this cycle pulses at once instead of passing through the count. That
  // keeps the credit loop as short as when the count was loaded at the choice.
  assign credit_pulse = (credit_count != '0) | (freed != '0);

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
