// Ready select: two stages, highest level first, round-robin within a level.
// The first stage picks a candidate from the ready bits, the second nominates
// it if it is still ready and dispatch has room, which clears its ready bit in
// the counter table that same cycle. The first stage leaves out the candidate
// being nominated, because its ready bit is still set during that cycle.
module rtt_ready_select
  import rtt_pkg::*;
#(
  parameter int HANDLERS = 64
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [HANDLERS-1:0]      ready,
  input  logic [HANDLERS-1:0][1:0] level,
  input  logic                     room,

  output logic                     nominate,
  output logic [HANDLERS-1:0]      nominate_select,
  output logic [TAG_BITS-1:0]      nominate_handler
);

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [HANDLERS-1:0] lowest_set(input logic [HANDLERS-1:0] requests);
    logic [HANDLERS-1:0] prefix;
    prefix = requests;
    for (int step = 0; step < TAG_BITS; step++) begin
      prefix = prefix | (prefix << (1 << step));
    end
    return requests & ~(prefix << 1);
  endfunction

  logic [HANDLERS-1:0]      candidate_select;
  logic [1:0]               candidate_level;
  logic [3:0][TAG_BITS-1:0] last;

  // stage 1: candidate
  logic [HANDLERS-1:0] request;
  logic [3:0]          level_active;
  logic [1:0]          top_level;
  logic [HANDLERS-1:0] chosen;
  logic [HANDLERS-1:0] after_last;
  logic [HANDLERS-1:0] upper;
  logic [HANDLERS-1:0] pick;

  assign request = ready & ~(candidate_select & {HANDLERS{room}});

  always_comb begin
    level_active = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      level_active[level[handler]] |= request[handler];
    end
  end

  always_comb begin
    if (level_active[3]) begin
      top_level = 2'd3;
    end else if (level_active[2]) begin
      top_level = 2'd2;
    end else if (level_active[1]) begin
      top_level = 2'd1;
    end else begin
      top_level = 2'd0;
    end
  end

  for (genvar handler = 0; handler < HANDLERS; handler++) begin : g_chosen
    assign chosen[handler] = request[handler] & (level[handler] == top_level);
  end

  assign after_last = {{HANDLERS{1'b1}} << last[top_level]} << 1;

  assign upper = chosen & after_last;
  assign pick = (|upper) ? lowest_set(upper) : lowest_set(chosen);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_select <= '0;
    end else begin
      candidate_select <= pick;
    end
  end

  always_ff @(posedge clk) begin
    candidate_level <= top_level;
  end

  // stage 2: nomination
  assign nominate = room & |(candidate_select & ready);
  assign nominate_select = candidate_select & {HANDLERS{nominate}};

  always_comb begin
    nominate_handler = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      nominate_handler |= TAG_BITS'(handler) & {TAG_BITS{candidate_select[handler]}};
    end
  end

  // round-robin pointers, one per level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= '1;
    end else if (nominate) begin
      last[candidate_level] <= nominate_handler;
    end
  end

endmodule
