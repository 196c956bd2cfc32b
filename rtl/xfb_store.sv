// ----------------------------------------------------------------------------
// xfb_store.sv : two-bank reorder store with read swap
// ----------------------------------------------------------------------------
module xfb_store (
  input  logic              clk,

  // Pointer registers, rp and rp+1
  input  logic [7:0]        rp,
  input  logic [7:1]        rp_ahead,

  // Bank writes, enable and row from registers
  input  logic [1:0]        write_valid,
  input  logic [1:0][6:0]   write_row,
  input  logic [1:0][447:0] write_data,

  // Read data in the cycle after the read edge, slot 0 the older record
  output logic [1:0][447:0] rec_data
);

  // Read rows
  // Bank 0 holds the even one of rp and rp+1 and bank 1 the odd one, so bank 0 reads
  // row (rp+1)[7:1] and bank 1 row rp[7:1], each straight from a pointer register.
  logic [1:0][6:0]   read_row;
  logic [1:0][447:0] read_data;

  assign read_row[0] = rp_ahead[7:1];
  assign read_row[1] = rp[7:1];

  // Macros, one 448-bit record a row
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 7; k++) begin : g_macro
      xfb_sram_128x64 u_sram (
        .clk     (clk),
        .rd_en   (1'b1),
        .rd_addr (read_row[b]),
        .rd_data (read_data[b][64*k +: 64]),
        .wr_en   (write_valid[b]),
        .wr_addr (write_row[b]),
        .wr_data (write_data[b][64*k +: 64])
      );
    end
  end

  // Read swap
  // The parity is taken at the read edge from the pointer that gave the rows, so it
  // names the bank of the older record even when rp moves on at that edge. Each
  // macro pair has its own copy of the select, placed in the channel beside it.
  logic [6:0] read_swap;

  for (genvar k = 0; k < 7; k++) begin : g_swap
    (* keep *)
    always_ff @(posedge clk) begin
      read_swap[k] <= rp[0];
    end

    assign rec_data[0][64*k +: 64] = read_swap[k] ? read_data[1][64*k +: 64] : read_data[0][64*k +: 64];
    assign rec_data[1][64*k +: 64] = read_swap[k] ? read_data[0][64*k +: 64] : read_data[1][64*k +: 64];
  end

endmodule
