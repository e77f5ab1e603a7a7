// Ready select: two stages, highest level first, round-robin within a level.
// The first stage registers the highest level that will still hold a ready
// handler next cycle, counting out the handler being nominated now if it is the
// last of its level. The second stage nominates the first ready handler of that
// level after the level's pointer, when dispatch has room, and clears its ready
// bit in the same cycle; it reads the live ready bits, so it never nominates a
// handler twice.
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

  // index of the lowest set bit, as a binary tree
  function automatic logic [TAG_BITS-1:0] first_set(input logic [HANDLERS-1:0] requests);
    logic [63:0]               found;
    logic [63:0][TAG_BITS-1:0] index;
    found = 64'(requests);
    index = '0;
    for (int step = 0; step < TAG_BITS; step++) begin
      for (int node = 0; node < (32 >> step); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | TAG_BITS'(1 << step));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // more than one bit set, as a pairwise tree
  function automatic logic several_set(input logic [HANDLERS-1:0] requests);
    logic [63:0] any;
    logic [63:0] two;
    any = 64'(requests);
    two = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        two[node] = two[2 * node] | two[2 * node + 1] | (any[2 * node] & any[2 * node + 1]);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return two[0];
  endfunction

  logic [3:0]               top;
  logic [3:0][TAG_BITS-1:0] last;

  // stage 1: level
  logic [3:0][HANDLERS-1:0] level_request;
  logic [3:0]               level_active;
  logic [3:0]               level_several;
  logic [3:0]               level_left;

  for (genvar index = 0; index < 4; index++) begin : g_level
    for (genvar handler = 0; handler < HANDLERS; handler++) begin : g_handler
      assign level_request[index][handler] = ready[handler] & (level[handler] == 2'(index));
    end

    assign level_active[index] = |level_request[index];
    assign level_several[index] = several_set(level_request[index]);
    assign level_left[index] = level_active[index] & !(nominate & top[index] & !level_several[index]);
  end

  // the second stage's candidates are exactly the ready handlers of the top level
  assign nominate = room & |(level_active & top);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top <= '0;
    end else begin
      top[3] <= level_left[3];
      top[2] <= level_left[2] & !level_left[3];
      top[1] <= level_left[1] & !level_left[2] & !level_left[3];
      top[0] <= level_left[0] & !level_left[1] & !level_left[2] & !level_left[3];
    end
  end

  // stage 2: round-robin pick within the level
  logic [HANDLERS-1:0] chosen;
  logic [HANDLERS-1:0] after_last;
  logic [HANDLERS-1:0] upper;

  always_comb begin
    chosen = '0;
    after_last = '0;
    for (int index = 0; index < 4; index++) begin
      chosen |= level_request[index] & {HANDLERS{top[index]}};
      after_last |= ({{HANDLERS{1'b1}} << last[index]} << 1) & {HANDLERS{top[index]}};
    end
  end

  assign upper = chosen & after_last;
  assign nominate_handler = (|upper) ? first_set(upper) : first_set(chosen);

  for (genvar handler = 0; handler < HANDLERS; handler++) begin : g_select
    assign nominate_select[handler] = nominate & (nominate_handler == TAG_BITS'(handler));
  end

  // round-robin pointers, one per level
  for (genvar index = 0; index < 4; index++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last[index] <= '1;
      end else if (nominate & top[index]) begin
        last[index] <= nominate_handler;
      end
    end
  end

endmodule
