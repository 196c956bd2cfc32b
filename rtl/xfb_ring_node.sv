// ----------------------------------------------------------------------------
// xfb_ring_node.sv : register ring node in the ring clock domain
// ----------------------------------------------------------------------------
module xfb_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd5
) (
  input  logic           ring_clk,
  input  logic           ring_rst,

  // Register ring
  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data,

  // Request to the clk domain, held while ring_req is high
  output logic           ring_req,
  output logic           ring_write,
  output logic [7:0]     ring_addr,
  output logic [31:0]    ring_wdata,

  // Answer from the clk domain, held while reg_ack is high
  input  logic           reg_ack,
  input  logic [31:0]    reg_rdata,
  input  logic           reg_error,

  // Reset state of the clk domain
  input  logic           clk_rst
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    SEND1,
    SEND2
  } state_t;

  localparam logic [1:0] KIND_OK    = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // No reset, so the outputs are already valid when ring_rst ends
  logic           ack_sync;
  logic           clk_reset_sync;

  xfb_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  xfb_sync u_clk_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (clk_rst),
    .q   (clk_reset_sync)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  state_t         state_q;
  logic [1:0]     word_index_q;
  logic           forward_q;
  logic           take_q;
  logic           for_node;
  logic           forward_word;
  logic           take_word;

  assign for_node = !ring_in_data[15] && (ring_in_data[13:8] == RING_NODE);

  assign forward_word = ring_in_valid && ((word_index_q == 2'd0) ? !for_node : forward_q);
  assign take_word    = ring_in_valid && ((word_index_q == 2'd0) ? (for_node && (state_q == IDLE)) : take_q);

  // An idle cycle inside a frame discards it
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word_index_q <= 2'd0;
      forward_q    <= 1'b0;
      take_q       <= 1'b0;
    end else if (!ring_in_valid || (word_index_q == 2'd2)) begin
      word_index_q <= 2'd0;
    end else begin
      word_index_q <= word_index_q + 2'd1;
      forward_q    <= forward_word;
      take_q       <= take_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // Held from the last word of the request until the node is idle again
  logic           req_q;
  logic           req_write_q;
  logic [7:0]     req_addr_q;
  logic [31:0]    req_wdata_q;

  always_ff @(posedge ring_clk) begin
    if (take_word && (word_index_q == 2'd0)) begin
      req_write_q <= ring_in_data[14];
      req_addr_q  <= ring_in_data[7:0];
    end
    if (take_word && (word_index_q == 2'd1)) begin
      req_wdata_q[31:16] <= ring_in_data;
    end
    if (take_word && (word_index_q == 2'd2)) begin
      req_wdata_q[15:0] <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // The clk domain is checked from the cycle after the last request word, and
  // the request is raised only while it is out of reset, so that an access
  // answered with an error is never performed
  logic           respond;
  logic           response_error;
  logic [15:0]    response_word;
  logic [31:0]    response_data_q;

  assign respond = ((state_q == CHECK) && clk_reset_sync) || ((state_q == WAIT) && (ack_sync || clk_reset_sync));

  // reg_error is qualified by its own acknowledge, as the crossing check expects
  assign response_error = clk_reset_sync || (ack_sync && reg_error);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_word && (word_index_q == 2'd2)) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          if (clk_reset_sync) begin
            state_q <= SEND1;
          end else if (!ack_sync) begin
            state_q <= WAIT;
            req_q   <= 1'b1;
          end
        end
        WAIT: begin
          if (respond) begin
            state_q <= SEND1;
            req_q   <= 1'b0;
          end
        end
        SEND1: begin
          state_q <= SEND2;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Written data for a write, read data for a read, zero for a read in error
  always_ff @(posedge ring_clk) begin
    if (respond) begin
      response_data_q <= req_write_q ? req_wdata_q : (clk_reset_sync ? 32'd0 : reg_rdata);
    end
  end

  always_comb begin
    case (state_q)
      SEND1:   response_word = response_data_q[31:16];
      SEND2:   response_word = response_data_q[15:0];
      default: response_word = {response_error ? KIND_ERROR : KIND_OK, RING_NODE, req_addr_q};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  // A response has the output to itself, since the ring master keeps one frame
  // on the ring at a time
  logic           sending;
  logic           ring_out_valid_q;
  logic [15:0]    ring_out_data_q;

  assign sending = respond || (state_q == SEND1) || (state_q == SEND2);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= sending || forward_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data_q <= sending ? response_word : ring_in_data;
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data  = ring_out_data_q;
  assign ring_req       = req_q;
  assign ring_write     = req_write_q;
  assign ring_addr      = req_addr_q;
  assign ring_wdata     = req_wdata_q;

endmodule
