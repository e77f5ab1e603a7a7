// Route table: one 5-bit output mask per tag, written and read over the ring
module rtt_route_table
  import rtt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // lookups of the five receivers
  input  logic [LINK_PORTS-1:0][TAG_BITS-1:0]   lookup_tag,
  output logic [LINK_PORTS-1:0][4:0]            lookup_mask,

  // table access from the ring
  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  input  logic [3:0]                            cfg_table,
  input  logic [TAG_BITS-1:0]                   cfg_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0]                           cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                  cfg_done,
  output logic [27:0]                           cfg_rdata
);

  localparam int TAGS = 2 ** TAG_BITS;

  logic [TAGS-1:0][4:0] route;
  logic [TAGS-1:0]      route_clk;
  logic [TAGS-1:0]      route_load;
  logic                 selected;
  logic                 done_q;
  logic [4:0]           rdata_q;

  assign selected = cfg_valid & (cfg_table == TABLE_ROUTE);

  // Reset opens every gate so that the table clears.
  for (genvar t = 0; t < TAGS; t++) begin : g_route
    assign route_load[t] = !reset_n | (selected & cfg_write & (cfg_index == TAG_BITS'(t)));

    rtt_clock_gate u_route_gate (
      .clk         (clk),
      .enable      (route_load[t]),
      .test_enable (scan_en),
      .gated_clk   (route_clk[t])
    );

    logic [4:0] stored;

    always_ff @(posedge route_clk[t]) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= cfg_data[4:0];
      end
    end

    assign route[t] = stored;
  end

  for (genvar p = 0; p < LINK_PORTS; p++) begin : g_lookup
    assign lookup_mask[p] = route[lookup_tag[p]];
  end

  // ring answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q <= selected;
      rdata_q <= (selected & !cfg_write) ? route[cfg_index] : '0;
    end
  end

  assign cfg_done = done_q;
  assign cfg_rdata = {23'd0, rdata_q};

endmodule
