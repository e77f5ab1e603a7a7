// Dispatch: descriptor reads for nominated handlers, skid FIFO and task register.
// A nominated handler addresses both descriptor macros, its data is captured two
// cycles later and moves into the task register or, while the core holds
// core_task_ready low, into the skid FIFO. The select only nominates against a
// credit, one per slot of the FIFO and the task register, so nothing in flight
// ever has to stop and the stall into the select stays registered.
module rtt_dispatch
  import rtt_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // nomination
  input  logic                nominate,
  input  logic [TAG_BITS-1:0] nominate_handler,
  output logic                room,

  // ring access to tables 3 and 4
  input  logic                descriptor_access,
  input  logic                descriptor_write,
  input  logic                descriptor_base,
  input  logic [TAG_BITS-1:0] config_index,
  input  logic [27:0]         config_data,
  output logic [27:0]         code_read,
  output logic [27:0]         base_read,

  // task link
  output logic                core_task_valid,
  output logic [TAG_BITS-1:0] core_task_handler,
  output logic [27:0]         core_task_code,
  output logic [27:0]         core_task_base,
  input  logic                core_task_ready
);

  localparam int FIFO_DEPTH = 4;
  localparam int TASK_BITS = TAG_BITS + 56;

  // descriptor macros
  logic [TAG_BITS-1:0] descriptor_address;

  assign descriptor_address = descriptor_access ? config_index : nominate_handler;

  rtt_descriptor_ram u_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (nominate | (descriptor_access & !descriptor_base)),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (config_data),
    .read_data  (code_read)
  );

  rtt_descriptor_ram u_base (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (nominate | (descriptor_access & descriptor_base)),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (config_data),
    .read_data  (base_read)
  );

  // handler alongside the macro read, then capture
  logic                 read_valid;
  logic                 data_valid;
  logic                 capture_valid;
  logic [TAG_BITS-1:0]  read_handler;
  logic [TAG_BITS-1:0]  data_handler;
  logic [TASK_BITS-1:0] capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= nominate;
      data_valid <= read_valid;
      capture_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_handler <= nominate_handler;
    data_handler <= read_handler;
    capture <= {data_handler, code_read, base_read};
  end

  // skid FIFO
  logic [FIFO_DEPTH-1:0][TASK_BITS-1:0] entry;
  logic [1:0]                           read_pointer;
  logic [1:0]                           write_pointer;
  logic [2:0]                           fill;
  logic                                 fifo_empty;
  logic                                 load;
  logic                                 push;
  logic                                 pop;

  assign fifo_empty = (fill == 3'd0);

  // core_task_ready is taken straight from the port here, and only here
  assign load = !core_task_valid | core_task_ready;
  assign pop = load & !fifo_empty;
  assign push = capture_valid & !(load & fifo_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      fill <= fill + {2'd0, push} - {2'd0, pop};
      read_pointer <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, push};
    end
  end

  // The slot under the write pointer is free whenever a capture arrives, since
  // credits cover every slot, so it takes the capture even when the task
  // register takes it instead.
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic                 entry_clock;
    logic [TASK_BITS-1:0] task_value;

    rtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid & (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      task_value <= capture;
    end

    assign entry[slot] = task_value;
  end

  // task register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_task_valid <= 1'b0;
    end else if (load) begin
      core_task_valid <= !fifo_empty | capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {core_task_handler, core_task_code, core_task_base} <= fifo_empty ? capture : entry[read_pointer];
    end
  end

  // credits: one per FIFO slot plus the task register
  logic       transfer;
  logic [2:0] credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer <= 1'b0;
      credit <= 3'(FIFO_DEPTH + 1);
    end else begin
      transfer <= core_task_valid & core_task_ready;
      credit <= credit + {2'd0, transfer} - {2'd0, nominate};
    end
  end

  assign room = ((credit != 3'd0) | transfer) & !descriptor_access;

endmodule
