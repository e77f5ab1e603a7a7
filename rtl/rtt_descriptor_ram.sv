// Descriptor macro with its input registers
module rtt_descriptor_ram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [27:0] data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    data_q <= write_data;
  end

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
