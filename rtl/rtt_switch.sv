// Switch: separable allocator, crossbar, output registers and credit counters.
// Each of the four link outputs runs its own round robin over the five receiver heads, and the ramp takes up to two
// heads per cycle, one per lane, from one round robin with a first and a second pick. A head can win several
// outputs in one cycle (multicast). Grants are registered, and the crossbar reads the granted wavelets in the next
// cycle from the slots the heads held at grant time, so allocation and crossbar each get a cycle of their own.
module rtt_switch
  import rtt_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,

  // receivers
  input  logic [LINK_PORTS-1:0][4:0]                head_mask,
  output logic [LINK_PORTS-1:0][4:0]                grant,
  input  logic [LINK_PORTS-1:0][WAVELET_BITS-1:0]   sent_data,

  // link senders, in route bit order (north, south, east, west)
  input  logic [3:0]                                link_up,
  input  logic [3:0]                                peer_ready,
  input  logic [3:0]                                tx_credit,
  output logic [3:0]                                tx_valid,
  output logic [3:0][WAVELET_BITS-1:0]              tx_data,

  // ramp lanes
  output logic [RAMP_LANES-1:0]                     ramp_valid,
  output logic [RAMP_LANES-1:0][WAVELET_BITS-1:0]   ramp_data,
  input  logic [RAMP_LANES-1:0]                     ramp_credit
);

  localparam int LINKS = 4;
  localparam int OUTPUTS = LINKS + RAMP_LANES;
  localparam int LINK_COUNT_BITS = $clog2(LINK_BUFFER_DEPTH) + 1;
  localparam int RAMP_COUNT_BITS = $clog2(RAMP_FIFO_DEPTH) + 1;

  function automatic logic [LINK_PORTS-1:0] lowest(input logic [LINK_PORTS-1:0] bits);
    logic [LINK_PORTS-1:0] result;
    logic                  seen;
    seen = 1'b0;
    for (int i = 0; i < LINK_PORTS; i++) begin
      result[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [LINK_PORTS-1:0] round_robin(input logic [LINK_PORTS-1:0] request,
                                                        input logic [LINK_PORTS-1:0] higher);
    logic [LINK_PORTS-1:0] masked;
    masked = request & higher;
    return (masked != '0) ? lowest(masked) : lowest(request);
  endfunction

  // inputs after the granted one, which go first next time
  function automatic logic [LINK_PORTS-1:0] beyond(input logic [LINK_PORTS-1:0] granted);
    logic [LINK_PORTS-1:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < LINK_PORTS; i++) begin
      result[i] = result[i-1] | granted[i-1];
    end
    return result;
  endfunction

  logic [LINKS-1:0]                       credit_q;
  logic [LINKS-1:0]                       link_was_up;
  logic [LINKS-1:0]                       credit_in;
  logic [LINKS-1:0][LINK_COUNT_BITS-1:0]  link_credits;
  logic [LINKS-1:0]                       link_room;
  logic [LINKS-1:0][LINK_COUNT_BITS-1:0]  link_credits_kept;
  logic [LINKS-1:0][LINK_COUNT_BITS-1:0]  link_credits_sent;
  logic [LINKS-1:0][LINK_PORTS-1:0]       link_higher;
  logic [LINKS-1:0][LINK_PORTS-1:0]       link_grant;

  logic [RAMP_LANES-1:0][RAMP_COUNT_BITS-1:0] ramp_credits;
  logic [RAMP_LANES-1:0]                      ramp_room;
  logic [LINK_PORTS-1:0]                      ramp_higher;
  logic [LINK_PORTS-1:0]                      ramp_request;
  logic [LINK_PORTS-1:0]                      ramp_first;
  logic [LINK_PORTS-1:0]                      ramp_second;
  logic [RAMP_LANES-1:0][LINK_PORTS-1:0]      ramp_grant;
  logic [LINK_PORTS-1:0]                      ramp_last;

  logic [OUTPUTS-1:0][LINK_PORTS-1:0]     out_grant;
  logic [OUTPUTS-1:0][LINK_PORTS-1:0]     out_grant_q;
  logic [OUTPUTS-1:0]                     out_valid;
  logic [LINKS-1:0][WAVELET_BITS-1:0]     link_data;
  logic [RAMP_LANES-1:0][WAVELET_BITS-1:0] lane_data;
  logic [OUTPUTS-1:0][WAVELET_BITS-1:0]   crossbar;

  // credit inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= '0;
      link_was_up <= '0;
    end else begin
      credit_q <= tx_credit;
      link_was_up <= link_up;
    end
  end

  // A pulse counts only if our link_up was 1 at the port with it. After a two-cycle reset the peer can still
  // deliver a grant it made before it saw us go down, in our first cycle out of reset, and that one must be lost.
  assign credit_in = credit_q & link_was_up;

  // link allocation
  for (genvar o = 0; o < LINKS; o++) begin : g_link
    logic [LINK_PORTS-1:0] request;

    for (genvar i = 0; i < LINK_PORTS; i++) begin : g_request
      assign request[i] = head_mask[i][o];
    end

    // Both counts are ready before the grant, which arrives late and only selects.
    assign link_credits_kept[o] = link_credits[o] + LINK_COUNT_BITS'(credit_in[o]);
    assign link_credits_sent[o] = link_credits_kept[o] - LINK_COUNT_BITS'(1);

    // A credit returned in this cycle already counts as room.
    assign link_room[o] = peer_ready[o] & ((link_credits[o] != '0) | credit_in[o]);
    assign link_grant[o] = round_robin(request, link_higher[o]) & {LINK_PORTS{link_room[o]}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        link_higher[o] <= '0;
        link_credits[o] <= '0;
      end else begin
        if (link_grant[o] != '0) begin
          link_higher[o] <= beyond(link_grant[o]);
        end
        if (!peer_ready[o]) begin
          link_credits[o] <= '0;
        end else if (link_grant[o] != '0) begin
          link_credits[o] <= link_credits_sent[o];
        end else begin
          link_credits[o] <= link_credits_kept[o];
        end
      end
    end
  end

  // ramp allocation
  for (genvar i = 0; i < LINK_PORTS; i++) begin : g_ramp_request
    assign ramp_request[i] = head_mask[i][ROUTE_RAMP];
  end

  for (genvar l = 0; l < RAMP_LANES; l++) begin : g_ramp_room
    assign ramp_room[l] = (ramp_credits[l] != '0) | ramp_credit[l];
  end

  assign ramp_first = round_robin(ramp_request, ramp_higher);
  assign ramp_second = round_robin(ramp_request & ~ramp_first, ramp_higher);

  // Lane 0 takes the first pick when it has room, else lane 1 does.
  assign ramp_grant[0] = ramp_first & {LINK_PORTS{ramp_room[0]}};
  assign ramp_grant[1] = (ramp_room[0] ? ramp_second : ramp_first) & {LINK_PORTS{ramp_room[1]}};
  assign ramp_last = (ramp_grant[1] != '0) ? ramp_grant[1] : ramp_grant[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ramp_higher <= '0;
    end else if (ramp_last != '0) begin
      ramp_higher <= beyond(ramp_last);
    end
  end

  for (genvar l = 0; l < RAMP_LANES; l++) begin : g_ramp_credits
    logic [RAMP_COUNT_BITS-1:0] ramp_credits_kept;
    logic [RAMP_COUNT_BITS-1:0] ramp_credits_sent;

    assign ramp_credits_kept = ramp_credits[l] + RAMP_COUNT_BITS'(ramp_credit[l]);
    assign ramp_credits_sent = ramp_credits_kept - RAMP_COUNT_BITS'(1);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ramp_credits[l] <= RAMP_COUNT_BITS'(RAMP_FIFO_DEPTH);
      end else begin
        ramp_credits[l] <= (ramp_grant[l] != '0) ? ramp_credits_sent : ramp_credits_kept;
      end
    end
  end

  // grants back to the receivers
  for (genvar i = 0; i < LINK_PORTS; i++) begin : g_grant
    for (genvar o = 0; o < LINKS; o++) begin : g_link_bit
      assign grant[i][o] = link_grant[o][i];
    end
    assign grant[i][ROUTE_RAMP] = ramp_grant[0][i] | ramp_grant[1][i];
  end

  // grant registers
  assign out_grant[LINKS-1:0] = link_grant;
  assign out_grant[OUTPUTS-1:LINKS] = ramp_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_grant_q <= '0;
    end else begin
      out_grant_q <= out_grant;
    end
  end

  // crossbar and output registers
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_crossbar
    logic [LINK_PORTS-1:0][WAVELET_BITS-1:0] selected;
    logic [WAVELET_BITS-1:0]                 merged;

    for (genvar i = 0; i < LINK_PORTS; i++) begin : g_input
      assign selected[i] = sent_data[i] & {WAVELET_BITS{out_grant_q[o][i]}};
    end

    always_comb begin
      merged = '0;
      for (int i = 0; i < LINK_PORTS; i++) begin
        merged = merged | selected[i];
      end
    end

    assign crossbar[o] = merged;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        out_valid[o] <= out_grant_q[o] != '0;
      end
    end
  end

  // Link data is 0 in reset, as the port table requires. The ramp lanes stay inside the block and need no reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_data <= '0;
    end else begin
      link_data <= crossbar[LINKS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= crossbar[OUTPUTS-1:LINKS];
  end

  assign tx_valid = out_valid[LINKS-1:0];
  assign tx_data = link_data;
  assign ramp_valid = out_valid[OUTPUTS-1:LINKS];
  assign ramp_data = lane_data;

endmodule
