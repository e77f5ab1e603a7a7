// Link receiver: input register, route lookup, 8-entry buffer and credit return.
// A wavelet is looked up in the cycle after the input register and written with its route mask into the buffer.
// The head's remaining mask sits in its own register, so the switch sees it without a read mux. Each switch grant
// clears bits of that mask, and the head leaves the buffer once none is left. Credits are granted to the peer
// while occupancy plus outstanding credits is below the buffer depth, and none while the peer is down.
module rtt_link_rx
  import rtt_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // link pins
  input  logic                    rx_valid,
  input  logic [WAVELET_BITS-1:0] rx_data,
  output logic                    rx_credit,
  input  logic                    peer_up,
  output logic                    link_up,

  // registered peer state, shared with the sender of this link
  output logic                    peer_ready,

  // route table read port
  output logic [TAG_BITS-1:0]     lookup_tag,
  input  logic [4:0]              lookup_mask,

  // switch
  output logic [4:0]              head_mask,
  input  logic [4:0]              grant,
  output logic [WAVELET_BITS-1:0] sent_data
);

  localparam int PTR_BITS = $clog2(LINK_BUFFER_DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;

  logic                    in_valid;
  logic [WAVELET_BITS-1:0] in_data;
  logic                    credit_q;
  logic                    link_up_q;
  logic                    peer_up_q;

  logic [PTR_BITS-1:0]     write_ptr;
  logic [PTR_BITS-1:0]     read_ptr;
  logic [PTR_BITS-1:0]     sent_ptr;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   outstanding;
  logic [4:0]              head_mask_q;

  logic [LINK_BUFFER_DEPTH-1:0][WAVELET_BITS-1:0] entry_data;
  logic [LINK_BUFFER_DEPTH-1:0][4:0]              entry_mask;
  logic [LINK_BUFFER_DEPTH-1:0]                   entry_clk;
  logic [LINK_BUFFER_DEPTH-1:0]                   entry_load;

  logic                    accept;
  logic                    issue;
  logic [4:0]              remaining;
  logic                    pop;
  logic [PTR_BITS-1:0]     next_ptr;
  logic [COUNT_BITS-1:0]   occupancy_kept;
  logic [COUNT_BITS-1:0]   occupancy_popped;
  logic [4:0]              next_head;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      link_up_q <= 1'b0;
      peer_up_q <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      link_up_q <= 1'b1;
      peer_up_q <= peer_up;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  assign link_up = link_up_q;
  assign peer_ready = peer_up_q;
  assign rx_credit = credit_q;

  // route lookup
  assign lookup_tag = in_data[PAYLOAD_BITS +: TAG_BITS];

  // A wavelet without an outstanding credit is dropped. After our own reset it is one that the peer sent before it
  // saw link_up fall. A wavelet with an empty route is written all the same and leaves as soon as it is the head,
  // which keeps the route lookup off the pointer, count and clock-gate enable paths.
  assign accept = in_valid & peer_up_q & (outstanding != '0);

  // buffer entries
  for (genvar e = 0; e < LINK_BUFFER_DEPTH; e++) begin : g_entry
    assign entry_load[e] = accept & (write_ptr == PTR_BITS'(e));

    rtt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WAVELET_BITS-1:0] stored_data;
    logic [4:0]              stored_mask;

    always_ff @(posedge entry_clk[e]) begin
      stored_data <= in_data;
      stored_mask <= lookup_mask;
    end

    assign entry_data[e] = stored_data;
    assign entry_mask[e] = stored_mask;
  end

  // head of the buffer
  assign remaining = head_mask_q & ~grant;
  assign pop = (occupancy != '0) & (remaining == '0);
  assign next_ptr = read_ptr + 1'b1;

  // Both counts are ready before the grants, which arrive late and only select.
  assign occupancy_kept = occupancy + COUNT_BITS'(accept);
  assign occupancy_popped = occupancy_kept - COUNT_BITS'(1);

  always_comb begin
    if (remaining != '0) begin
      next_head = remaining;
    end else if (occupancy > COUNT_BITS'(1)) begin
      next_head = entry_mask[next_ptr];
    end else if (accept) begin
      next_head = lookup_mask;
    end else begin
      next_head = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      occupancy <= '0;
      head_mask_q <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(accept);
      read_ptr <= pop ? next_ptr : read_ptr;
      occupancy <= pop ? occupancy_popped : occupancy_kept;
      head_mask_q <= next_head;
    end
  end

  assign head_mask = head_mask_q;

  // The switch reads the granted wavelet one cycle after the grant, from the slot the head had then.
  always_ff @(posedge clk) begin
    sent_ptr <= read_ptr;
  end

  assign sent_data = entry_data[sent_ptr];

  // credit return
  assign issue = peer_up_q & ((occupancy + outstanding) < COUNT_BITS'(LINK_BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      outstanding <= '0;
    end else begin
      credit_q <= issue;
      if (!peer_up_q) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(accept);
      end
    end
  end

endmodule
