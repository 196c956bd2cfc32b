// ----------------------------------------------------------------------------
// xfb_retire.sv : retire pointer, valid bitmap and store credits
// ----------------------------------------------------------------------------
module xfb_retire #(
  parameter int RETIRE_WIDTH = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            pa_ready,

  // Bank write terms
  input  logic [1:0]      write_valid,
  input  logic [1:0][6:0] write_row,

  // Pointer and read marks
  output logic [8:0]      rp,
  output logic [8:1]      rp_ahead,
  output logic [1:0]      rec_valid,
  output logic [1:0]      retired_count,

  // Store slots returned
  output logic [1:0]      crd_slot
);

  // ------------------------------------------------------------------
  // Retire loop
  // ------------------------------------------------------------------
  // Only registers feed the decision: the bitmap, pa_ready and a one-hot copy of
  // rp[7:0] (head), which keeps the pointer's decode out of the loop. The register
  // ahead holds rp+1, so neither the loop nor the read rows wait for an incrementer.
  logic [255:0] valid;
  logic [255:0] head;
  logic [255:0] head_ahead;
  logic [255:0] clear;
  logic [255:0] set;
  logic         retire_one;
  logic         retire_two;
  logic [8:0]   ahead;
  logic [8:0]   rp_plus_two;
  logic [8:0]   rp_plus_three;

  assign head_ahead    = {head[254:0], head[255]};
  assign retire_one    = pa_ready & (|(valid & head));
  assign retire_two    = (RETIRE_WIDTH > 1) & retire_one & (|(valid & head_ahead));
  assign rp_plus_two   = ahead + 9'd1;
  assign rp_plus_three = ahead + 9'd2;
  assign rp_ahead      = ahead[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rp    <= 9'd0;
      ahead <= 9'd1;
      head  <= 256'd1;
    end else if (retire_two) begin
      rp    <= rp_plus_two;
      ahead <= rp_plus_three;
      head  <= {head[253:0], head[255:254]};
    end else if (retire_one) begin
      rp    <= ahead;
      ahead <= rp_plus_two;
      head  <= head_ahead;
    end
  end

  // Valid bits of retired slots clear and those of written slots set at one edge.
  // The set is decoded from the same registers that enable the macro writes.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      set[i] = write_valid[i % 2] & (write_row[i % 2] == 7'(i / 2));
    end
  end

  assign clear = (retire_one ? head : '0) | (retire_two ? head_ahead : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~clear) | set;
    end
  end

`ifndef SYNTHESIS
  // Checked from the first reset on, since the flops start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  // A store write marks a row whose bit is clear and that no retirement clears
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ((set & (valid | clear)) == '0)
        else $error("store write to a row already marked valid");
    end
  end
`endif

  // ------------------------------------------------------------------
  // Read marks
  // ------------------------------------------------------------------
  // The macros read the rows of rp and rp+1 at the edge that retires them, so the
  // advance is kept beside that read and marks the macro outputs of the next cycle.
  logic [1:0] read_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_advance <= '0;
    end else begin
      read_advance <= {retire_two, retire_one};
    end
  end

  assign rec_valid     = read_advance;
  assign retired_count = {read_advance[1], read_advance[0] & ~read_advance[1]};

  // ------------------------------------------------------------------
  // Store credits
  // ------------------------------------------------------------------
  logic [8:0] slot_count;
  logic [1:0] slot_pulse;
  logic [1:0] advance;
  logic [3:0] grant_timer;
  logic       grant;

  // The grant of 256 slots starts at the 16th edge after reset
  assign grant      = (grant_timer == 4'd14);
  assign advance    = {retire_two, retire_one & ~retire_two};
  assign slot_pulse = (slot_count >= 9'd2) ? 2'd2 : slot_count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_timer <= '0;
    end else if (grant_timer != 4'd15) begin
      grant_timer <= grant_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      crd_slot   <= '0;
    end else begin
      slot_count <= slot_count + {7'd0, advance} + (grant ? 9'd256 : 9'd0) - {7'd0, slot_pulse};
      crd_slot   <= slot_pulse;
    end
  end

endmodule
