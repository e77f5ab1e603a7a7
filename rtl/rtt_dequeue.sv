// Dequeue: request queue, head pointers, bank reads and in-order responses.
// The oldest request reads its handler's bank in a cycle with no arrival store
// for that bank and pops the head pointer, or answers empty without a read.
// Either way it enters a fixed three-stage response pipeline, so responses
// leave in request order. A request held off for three cycles reserves its
// bank, which keeps arrival stores off it for one cycle.
module rtt_dequeue
  import rtt_pkg::*;
#(
  parameter int HANDLERS = 64,
  localparam int SLOT_BITS = (HANDLERS == 32) ? 7 : 6,
  localparam int POINTER_BITS = SLOT_BITS + 1
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // dequeue port
  input  logic                                  core_deq_valid,
  input  logic [TAG_BITS-1:0]                   core_deq_handler,
  output logic                                  core_deq_ready,
  output logic                                  core_deq_resp_valid,
  output logic [WORD_BITS-1:0]                  core_deq_resp_data,
  output logic                                  core_deq_resp_empty,
  output logic                                  core_deq_resp_parity_error,

  // banks
  input  logic [BANKS-1:0]                      bank_busy,
  output logic                                  hold_valid,
  output logic [3:0]                            hold_bank,
  output logic [BANKS-1:0]                      bank_read,
  output logic [7:0]                            read_address,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       bank_read_data,

  // queue pointers
  input  logic [HANDLERS-1:0][POINTER_BITS-1:0] tail,
  output logic [HANDLERS-1:0][POINTER_BITS-1:0] head,

  // a fan-in write empties the handler's queue
  input  logic                                  clear_valid,
  input  logic [TAG_BITS-1:0]                   clear_handler,

  // ring read of table 7
  input  logic [TAG_BITS-1:0]                   config_index,
  output logic [7:0]                            queue_entries
);

  localparam int QUEUE_DEPTH = 4;
  localparam int GROUP_BITS = (HANDLERS == 32) ? 1 : 2;

  // input register
  logic                request_valid;
  logic [TAG_BITS-1:0] request_handler;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= core_deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_handler <= core_deq_handler;
  end

  // Request queue as a shift register: the oldest request is always in slot 0,
  // and a new one bypasses the queue while it is empty. Slots fill from 0 up.
  logic [QUEUE_DEPTH-1:0]               held;
  logic [QUEUE_DEPTH-1:0]               held_next;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0] entry;
  logic                                 oldest_valid;
  logic [TAG_BITS-1:0]                  oldest;
  logic                                 issue;
  logic                                 push;
  logic                                 pop;

  assign oldest_valid = held[0] | request_valid;
  assign oldest = held[0] ? entry[0] : request_handler;
  assign push = request_valid & (held[0] | !issue);
  assign pop = issue & held[0];

  // neighbours of each slot, with an empty slot above the top and a full one below the bottom
  logic [QUEUE_DEPTH-1:0]               held_above;
  logic [QUEUE_DEPTH-1:0]               held_below;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0] entry_above;

  assign held_above = {1'b0, held[QUEUE_DEPTH-1:1]};
  assign held_below = {held[QUEUE_DEPTH-2:0], 1'b1};
  assign entry_above = {request_handler, entry[QUEUE_DEPTH-1:1]};

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    assign held_next[slot] = pop ? (held_above[slot] | (push & held[slot])) : (held[slot] | (push & held_below[slot]));

    always_ff @(posedge clk) begin
      if (pop) begin
        entry[slot] <= held_above[slot] ? entry_above[slot] : request_handler;
      end else if (!held[slot]) begin
        entry[slot] <= request_handler;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      core_deq_ready <= 1'b0;
    end else begin
      held <= held_next;
      core_deq_ready <= !held_next[QUEUE_DEPTH - 2];
    end
  end

  // oldest request against its queue and its bank
  logic                    empty_selected;
  logic [POINTER_BITS-1:0] head_selected;
  logic [3:0]              bank;
  logic                    read;
  logic [1:0]              waited;

  assign bank = oldest[3:0];

  // a handler at or above HANDLERS matches no entry, so it reads as empty
  always_comb begin
    empty_selected = 1'b1;
    head_selected = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      empty_selected &= (tail[handler] == head[handler]) | (oldest != TAG_BITS'(handler));
      head_selected |= head[handler] & {POINTER_BITS{oldest == TAG_BITS'(handler)}};
    end
  end

  assign issue = oldest_valid & (empty_selected | !bank_busy[bank]);
  assign read = issue & !empty_selected;
  assign read_address = 8'({oldest[4 +: GROUP_BITS], head_selected[SLOT_BITS-1:0]});

  for (genvar index = 0; index < BANKS; index++) begin : g_read
    assign bank_read[index] = read & (bank == 4'(index));
  end

  // wait count and bank reservation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waited <= 2'd0;
      hold_valid <= 1'b0;
    end else begin
      waited <= issue ? 2'd0 : waited + {1'b0, oldest_valid};
      hold_valid <= oldest_valid & !issue & (waited == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    hold_bank <= bank;
  end

  // head pointers; a read in the cycle of a clear still returns its word
  for (genvar handler = 0; handler < HANDLERS; handler++) begin : g_head
    logic                    head_clock;
    logic [POINTER_BITS-1:0] pointer;
    logic                    clear;

    assign clear = clear_valid & (clear_handler == TAG_BITS'(handler));

    rtt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read & (oldest == TAG_BITS'(handler))) | clear | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (!reset_n | clear) begin
        pointer <= '0;
      end else begin
        pointer <= head_selected + 1'b1;
      end
    end

    assign head[handler] = pointer;
  end

  // response pipeline: issue, macro read, capture
  logic                   issued_valid;
  logic                   issued_empty;
  logic [BANKS-1:0]       issued_select;
  logic                   reading_valid;
  logic                   reading_empty;
  logic [BANKS-1:0]       reading_select;
  logic [WORD_BITS-1:0]   word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
      core_deq_resp_valid <= 1'b0;
      issued_select <= '0;
      reading_select <= '0;
    end else begin
      issued_valid <= issue;
      reading_valid <= issued_valid;
      core_deq_resp_valid <= reading_valid;
      issued_select <= bank_read;
      reading_select <= issued_select;
    end
  end

  always_comb begin
    word = '0;
    for (int index = 0; index < BANKS; index++) begin
      word |= bank_read_data[index] & {WORD_BITS{reading_select[index]}};
    end
  end

  always_ff @(posedge clk) begin
    issued_empty <= !read;
    reading_empty <= issued_empty;
    core_deq_resp_empty <= reading_empty;
    core_deq_resp_data <= word;
  end

  // parity check; the word is 0 in every cycle without a read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_deq_resp_parity_error <= 1'b0;
    end else begin
      core_deq_resp_parity_error <= (word[33] ^ (^word[31:16])) | (word[32] ^ (^word[15:0]));
    end
  end

  // ring read of table 7
  logic [POINTER_BITS-1:0] tail_read;
  logic [POINTER_BITS-1:0] head_read;

  always_comb begin
    tail_read = '0;
    head_read = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      tail_read |= tail[handler] & {POINTER_BITS{config_index == TAG_BITS'(handler)}};
      head_read |= head[handler] & {POINTER_BITS{config_index == TAG_BITS'(handler)}};
    end
  end

  // the difference is formed at the pointers' own width, so a tail that has
  // wrapped and a head that has not still give the entries held, then widened
  logic [POINTER_BITS-1:0] entries_held;

  assign entries_held = tail_read - head_read;
  assign queue_entries = 8'(entries_held);

endmodule
