// Register ring stage and its crossing into the fabric clock.
// Each word passes an input and an output register on ring_clk, and a word whose hop count is zero addresses this
// tile. It is taken when the crossing is idle and the fabric is up, or else goes out busy for the host to repeat.
// A taken command waits in an unreset holding register and crosses by a four-phase req/ack handshake, and the clk
// side hands it to the table owners over the cfg bus. A read returns its data on a later pass of the same command,
// from the stage's read buffer.
module rtt_ring
  import rtt_pkg::*;
(
  // ring domain
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  input  logic                  ring_in_valid,
  input  logic [63:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [63:0]           ring_out_data,

  // fabric domain
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  ring_reset_clk_n,
  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [3:0]            cfg_table,
  output logic [TAG_BITS-1:0]   cfg_index,
  output logic [27:0]           cfg_data,
  input  logic                  cfg_done,
  input  logic [27:0]           cfg_rdata,
  input  logic [ERROR_BITS-1:0] error_pulse
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // ring side
  logic        in_valid;
  logic [63:0] in_word;
  logic        out_valid;
  logic [63:0] out_word;

  logic [15:0] word_hop;
  logic [1:0]  word_op;
  logic        word_busy;
  logic        word_done;
  logic [3:0]  word_table;
  logic [7:0]  word_index;
  logic [27:0] word_data;

  logic        command;
  logic        addressed;
  logic        idle;
  logic        can_take;
  logic        read_hit;
  logic        answer_read;
  logic        take;
  logic        finish;

  logic        req;
  logic        ack_seen;
  logic        alive_seen;
  logic        held_write;
  logic [3:0]  held_table;
  logic [7:0]  held_index;
  logic [27:0] held_data;

  logic        buffer_valid;
  logic [3:0]  buffer_table;
  logic [7:0]  buffer_index;
  logic [27:0] buffer_data;

  // fabric side
  logic        crossing_reset_n;
  logic        req_seen;
  logic        alive;
  logic        captured;
  logic        pending;
  logic        ack;
  logic        start;
  logic        in_range;
  logic        forward;
  logic        local_answer;
  logic        unit_finish;
  logic        unit_reset;
  logic        error_clear;
  logic [27:0] local_data;
  logic [27:0] cross_read_data;
  logic        command_write;
  logic [3:0]  command_table;
  logic [7:0]  command_index;
  logic [27:0] command_data;
  logic [ERROR_BITS-1:0] errors;

  // ring boundary registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_word <= ring_in_data;
    end
  end

  // word fields
  assign word_hop = in_word[63:48];
  assign word_op = in_word[47:46];
  assign word_busy = in_word[45];
  assign word_done = in_word[44];
  assign word_table = in_word[43:40];
  assign word_index = in_word[39:32];
  assign word_data = in_word[27:0];

  assign command = in_valid & !word_busy & !word_done & ((word_op == OP_WRITE) | (word_op == OP_READ));
  assign addressed = command & (word_hop == '0);

  // stage decision
  assign idle = !req & !ack_seen;
  assign can_take = idle & alive_seen;
  assign read_hit = buffer_valid & (buffer_table == word_table) & (buffer_index == word_index);
  assign answer_read = addressed & (word_op == OP_READ) & read_hit;
  assign take = addressed & can_take & !answer_read;
  assign finish = req & ack_seen;

  always_comb begin
    out_word = in_word;
    if (command & !addressed) begin
      out_word[63:48] = word_hop - 16'd1;
    end
    if (answer_read) begin
      out_word[44] = 1'b1;
      out_word[31:0] = {4'd0, buffer_data};
    end else if (take & (word_op == OP_WRITE)) begin
      out_word[44] = 1'b1;
    end else if (addressed) begin
      out_word[45] = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= in_valid;
      ring_out_data <= out_word;
    end
  end

  assign ring_out_valid = out_valid;

  // The held command has no reset, so that a ring reset can never change a command the fabric is capturing.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= word_op == OP_WRITE;
      held_table <= word_table;
      held_index <= word_index;
      held_data <= word_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      req <= 1'b0;
    end else if (take) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  // read buffer
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      buffer_valid <= 1'b0;
    end else if (take | answer_read) begin
      buffer_valid <= 1'b0;
    end else if (finish & !held_write) begin
      buffer_valid <= 1'b1;
    end
  end

  // cross_read_data is stable while ack is high, and ack is seen here only through u_ack_sync.
  always_ff @(posedge ring_clk) begin
    if (finish & !held_write) begin
      buffer_table <= held_table;
      buffer_index <= held_index;
      buffer_data <= cross_read_data;
    end
  end

  // Held at 1 by a ring reset, so the stage waits for the real ack to be low before it is idle.
  rtt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  rtt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .async_in (alive),
    .sync_out (alive_seen)
  );

  // fabric side
  // The clk side of the crossing is cleared only when both domains are in reset. A fabric reset alone lets the
  // handshake in flight finish, and a command captured during it waits for the fabric to leave reset, so the
  // ring side never sees an acknowledge that does not belong to its request.
  assign crossing_reset_n = reset_n | ring_reset_clk_n;

  rtt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .reset_n  (crossing_reset_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  assign start = req_seen & !captured & !pending & !ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // The held command has been stable for two clk edges when req_seen rises.
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= held_write;
      command_table <= held_table;
      command_index <= held_index;
      command_data <= held_data;
    end
  end

  // Indexes above 63, the error table and tables 8 to 15 are answered here.
  assign in_range = command_index[7:TAG_BITS] == '0;
  assign forward = in_range & (command_table != TABLE_ERRORS) & !command_table[3];
  assign local_answer = captured & reset_n & !forward;
  assign error_clear = local_answer & in_range & command_write & (command_table == TABLE_ERRORS);
  assign local_data = (in_range & !command_write & (command_table == TABLE_ERRORS)) ? 28'(errors) : '0;

  assign cfg_valid = captured & reset_n & forward;
  assign cfg_write = command_write;
  assign cfg_table = command_table;
  assign cfg_index = command_index[TAG_BITS-1:0];
  assign cfg_data = command_data;

  // A fabric reset ends a command in the units, which then never answer, so the command goes back to waiting
  // for the fabric and is performed again on the cleared tables.
  assign unit_finish = pending & cfg_done;
  assign unit_reset = pending & !cfg_done & !reset_n;

  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      captured <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      captured <= start | (captured & !reset_n) | unit_reset;
      if (cfg_valid) begin
        pending <= 1'b1;
      end else if (unit_finish | unit_reset) begin
        pending <= 1'b0;
      end
      // A request withdrawn by a ring reset gets its command performed but no ack.
      if ((local_answer | unit_finish) & req_seen) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Not reset, so that no reset changes data the ring side may be sampling.
  always_ff @(posedge clk) begin
    if (local_answer) begin
      cross_read_data <= local_data;
    end else if (unit_finish) begin
      cross_read_data <= cfg_rdata;
    end
  end

  // sticky error bits; an event in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(command_data[ERROR_BITS-1:0] & {ERROR_BITS{error_clear}})) | error_pulse;
    end
  end

endmodule
