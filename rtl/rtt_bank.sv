// Queue bank: one 256 x 34 macro behind its own input registers
module rtt_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [33:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [33:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [33:0] data_q;

  // a write and a read never meet here: the arrival and dequeue units share the bank by turns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= write_enable | read_enable;
      write_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_enable ? write_address : read_address;
    data_q <= write_data;
  end

  fakeram7_256x34 u_macro (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
