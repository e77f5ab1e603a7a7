// Reset synchroniser: asserted asynchronously, released after two clock edges
module rtt_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic meta;
  logic stable;

  // These two flops are the only ones in the block with an asynchronous reset.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Scan drives the reset straight from the pin
  assign reset_n = test_mode ? async_reset_n : stable;

endmodule
