// Ring access to the trigger's tables 1, 2, 3, 4, 5 and 7
module rtt_table_port
  import rtt_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // command from the ring crossing
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [3:0]          cfg_table,
  input  logic [TAG_BITS-1:0] cfg_index,
  input  logic [27:0]         cfg_data,
  output logic                cfg_done,
  output logic [27:0]         cfg_rdata,

  // table controls
  output logic                fan_in_write,
  output logic                level_write,
  output logic                descriptor_access,
  output logic                descriptor_write,
  output logic                descriptor_base,
  output logic [TAG_BITS-1:0] config_index,
  output logic [27:0]         config_data,

  // table contents at config_index
  input  logic [6:0]          fan_in_read,
  input  logic [1:0]          level_read,
  input  logic [9:0]          state_read,
  input  logic [7:0]          queue_entries,
  input  logic [27:0]         code_read,
  input  logic [27:0]         base_read
);

  // command register, with the descriptor decode ahead of it for the select's sake
  logic       command_valid;
  logic       command_write;
  logic [3:0] command_table;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      descriptor_access <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
      descriptor_access <= cfg_valid & ((cfg_table == TABLE_CODE) | (cfg_table == TABLE_BASE));
    end
  end

  always_ff @(posedge clk) begin
    command_write <= cfg_write;
    command_table <= cfg_table;
    config_index <= cfg_index;
    config_data <= cfg_data;
  end

  // decode
  logic register_table;

  assign fan_in_write = command_valid & command_write & (command_table == TABLE_FAN_IN);
  assign level_write = command_valid & command_write & (command_table == TABLE_PRIORITY);
  assign descriptor_write = descriptor_access & command_write;
  assign descriptor_base = (command_table == TABLE_BASE);

  always_comb begin
    case (command_table)
      TABLE_FAN_IN, TABLE_PRIORITY, TABLE_STATE, TABLE_QUEUE: register_table = 1'b1;
      default: register_table = 1'b0;
    endcase
  end

  // descriptor reads return two cycles after the macro request
  logic [1:0] descriptor_pending;
  logic [1:0] descriptor_read;
  logic [1:0] descriptor_from_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_pending <= '0;
    end else begin
      descriptor_pending <= {descriptor_pending[0], descriptor_access};
    end
  end

  always_ff @(posedge clk) begin
    descriptor_read <= {descriptor_read[0], !command_write};
    descriptor_from_base <= {descriptor_from_base[0], descriptor_base};
  end

  // The units' read ports are registered in the cycle after the command, and
  // the table select follows in the answer's cycle, so that the 64-way read
  // multiplexers of the units and the select with its wires across the
  // trigger unit do not share a cycle. The tables are read in the cycle after
  // the command, and the answer comes in the cycle after that.
  logic        register_answer;
  logic        register_reading;
  logic [3:0]  read_table;
  logic [6:0]  fan_in_value;
  logic [1:0]  level_value;
  logic [9:0]  state_value;
  logic [7:0]  queue_value;
  logic [27:0] register_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      register_answer <= 1'b0;
    end else begin
      register_answer <= command_valid & register_table;
    end
  end

  always_ff @(posedge clk) begin
    register_reading <= !command_write;
    read_table <= command_table;
    fan_in_value <= fan_in_read;
    level_value <= level_read;
    state_value <= state_read;
    queue_value <= queue_entries;
  end

  always_comb begin
    case (read_table)
      TABLE_FAN_IN: register_read = 28'(fan_in_value);
      TABLE_PRIORITY: register_read = 28'(level_value);
      TABLE_STATE: register_read = 28'(state_value);
      TABLE_QUEUE: register_read = 28'(queue_value);
      default: register_read = '0;
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= register_answer | descriptor_pending[1];
      if (register_answer & register_reading) begin
        cfg_rdata <= register_read;
      end else if (descriptor_pending[1] & descriptor_read[1]) begin
        cfg_rdata <= descriptor_from_base[1] ? base_read : code_read;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
