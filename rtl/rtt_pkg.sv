// Shared widths and codes
package rtt_pkg;

  localparam int WAVELET_BITS = 40;
  localparam int PAYLOAD_BITS = 32;
  localparam int TAG_BITS = 6;
  localparam int WORD_BITS = 34;
  localparam int BANKS = 16;
  localparam int LINK_PORTS = 5;
  localparam int RAMP_LANES = 2;
  localparam int RAMP_FIFO_DEPTH = 4;
  localparam int LINK_BUFFER_DEPTH = 8;

  // route mask bits
  localparam int ROUTE_NORTH = 0;
  localparam int ROUTE_SOUTH = 1;
  localparam int ROUTE_EAST = 2;
  localparam int ROUTE_WEST = 3;
  localparam int ROUTE_RAMP = 4;

  // input port order of the switch
  localparam int PORT_NORTH = 0;
  localparam int PORT_SOUTH = 1;
  localparam int PORT_EAST = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_CORE = 4;

  // ring tables
  localparam logic [3:0] TABLE_ROUTE = 4'd0;
  localparam logic [3:0] TABLE_FAN_IN = 4'd1;
  localparam logic [3:0] TABLE_PRIORITY = 4'd2;
  localparam logic [3:0] TABLE_CODE = 4'd3;
  localparam logic [3:0] TABLE_BASE = 4'd4;
  localparam logic [3:0] TABLE_STATE = 4'd5;
  localparam logic [3:0] TABLE_ERRORS = 4'd6;
  localparam logic [3:0] TABLE_QUEUE = 4'd7;

  // error bits
  localparam int ERROR_QUEUE_FULL = 0;
  localparam int ERROR_COUNT_OVERFLOW = 1;
  localparam int ERROR_REARM = 2;
  localparam int ERROR_TAG_RANGE = 3;
  localparam int ERROR_PARITY = 4;
  localparam int ERROR_BITS = 5;

endpackage
