// Two-flop synchroniser for level signals from another clock domain
module rtt_sync #(
  parameter int WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta <= {WIDTH{RESET_VALUE}};
      stable <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= async_in;
      stable <= meta;
    end
  end

  assign sync_out = stable;

endmodule
