// Task trigger: arrival, counter table, ready select, dispatch and dequeue
module rtt_trigger
  import rtt_pkg::*;
#(
  parameter int HANDLERS = 64
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  // ramp lanes from the switch
  input  logic [RAMP_LANES-1:0]              ramp_valid,
  input  logic [RAMP_LANES-1:0][WAVELET_BITS-1:0] ramp_data,
  output logic [RAMP_LANES-1:0]              ramp_credit,

  // table access from the ring
  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [3:0]                         cfg_table,
  input  logic [TAG_BITS-1:0]                cfg_index,
  input  logic [27:0]                        cfg_data,
  output logic                               cfg_done,
  output logic [27:0]                        cfg_rdata,

  output logic [ERROR_BITS-1:0]              error_pulse,

  // task link
  output logic                               core_task_valid,
  output logic [TAG_BITS-1:0]                core_task_handler,
  output logic [27:0]                        core_task_code,
  output logic [27:0]                        core_task_base,
  input  logic                               core_task_ready,

  // dequeue
  input  logic                               core_deq_valid,
  input  logic [TAG_BITS-1:0]                core_deq_handler,
  output logic                               core_deq_ready,
  output logic                               core_deq_resp_valid,
  output logic [WORD_BITS-1:0]               core_deq_resp_data,
  output logic                               core_deq_resp_empty,
  output logic                               core_deq_resp_parity_error,

  // re-arm
  input  logic                               core_done_valid,
  input  logic [TAG_BITS-1:0]                core_done_handler
);

  assign ramp_credit = '0;
  assign cfg_done = 1'b0;
  assign cfg_rdata = '0;
  assign error_pulse = '0;
  assign core_task_valid = 1'b0;
  assign core_task_handler = '0;
  assign core_task_code = '0;
  assign core_task_base = '0;
  assign core_deq_ready = 1'b0;
  assign core_deq_resp_valid = 1'b0;
  assign core_deq_resp_data = '0;
  assign core_deq_resp_empty = 1'b0;
  assign core_deq_resp_parity_error = 1'b0;

endmodule
