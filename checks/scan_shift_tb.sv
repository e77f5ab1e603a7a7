// Scan shift through every chain of the rtt netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int MAX_LENGTH = 8192;
  // bits compared at each chain's output after it has filled
  localparam int COMPARED = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic ring_scan_in = 1'b0;
  wire [15:0] scan_out;
  wire ring_scan_out;

  // shift mode: both clocks at 100 MHz, resets inactive, synchronisers bypassed
  rtt dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ring_scan_in      (ring_scan_in),
    .ring_scan_out     (ring_scan_out),
    .north_rx_valid    (1'b0),
    .north_rx_data     ('0),
    .north_tx_credit   (1'b0),
    .north_peer_up     (1'b0),
    .south_rx_valid    (1'b0),
    .south_rx_data     ('0),
    .south_tx_credit   (1'b0),
    .south_peer_up     (1'b0),
    .east_rx_valid     (1'b0),
    .east_rx_data      ('0),
    .east_tx_credit    (1'b0),
    .east_peer_up      (1'b0),
    .west_rx_valid     (1'b0),
    .west_rx_data      ('0),
    .west_tx_credit    (1'b0),
    .west_peer_up      (1'b0),
    .core_inj_valid    (1'b0),
    .core_inj_data     ('0),
    .core_task_ready   (1'b0),
    .core_deq_valid    (1'b0),
    .core_deq_handler  ('0),
    .core_done_valid   (1'b0),
    .core_done_handler ('0),
    .ring_in_valid     (1'b0),
    .ring_in_data      ('0)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // ring_clk a third of a period behind clk, as the clocks are unrelated
  initial begin
    #(PERIOD_NS / 3);
    forever #(PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  // Chain table of the stitcher: chain, clock, length, ...
  int length [CHAINS];
  string clock_name [CHAINS];
  bit listed [CHAINS];
  int longest [2];

  initial begin
    string path;
    string line;
    string clock_field;
    int file;
    int chain;
    int chain_length;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains=TABLE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot read %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%d %s %d", chain, clock_field, chain_length) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        clock_name[chain] = clock_field;
        listed[chain] = 1'b1;
      end
    end
    $fclose(file);
  end

  // Pattern: one 32-bit LFSR per chain, a bit per shift cycle
  bit sent [CHAINS][MAX_LENGTH + COMPARED + 1];
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  bit [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  function automatic logic chain_output(int chain);
    return chain == RING_CHAIN ? ring_scan_out : scan_out[chain];
  endfunction

  // Each flop's QN feeds the next SI, so a chain of odd length inverts.
  // After edge k the output shows the bit sent before edge k - length + 1.
  task automatic compare(int chain, int edge_count);
    int source;
    logic expected;
    logic seen;
    source = edge_count - length[chain] + 1;
    if (source < 1 || compared[chain] >= COMPARED) return;
    expected = sent[chain][source] ^ length[chain][0];
    seen = chain_output(chain);
    compared[chain]++;
    if (seen !== expected) begin
      if (wrong[chain] == 0) first_wrong[chain] = edge_count;
      wrong[chain]++;
    end
  endtask

  task automatic shift_domain(int domain, int cycles);
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (edge_count > 0 && domain == 0) @(negedge clk);
      if (edge_count > 0 && domain == 1) @(negedge ring_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) != (domain == 1)) continue;
        if (edge_count > 0) compare(chain, edge_count);
        sent[chain][edge_count + 1] = next_bit(chain);
        if (chain == RING_CHAIN) ring_scan_in = sent[chain][edge_count + 1];
        else scan_in[chain] = sent[chain][edge_count + 1];
      end
    end
  endtask

  initial begin
    int failed;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string wanted;
      wanted = chain == RING_CHAIN ? "ring_clk" : "clk";
      if (!listed[chain] || clock_name[chain] != wanted || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d missing from the table or wrong (%s, length %0d)",
                 chain, clock_name[chain], length[chain]);
        $finish;
      end
      lfsr[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;
      first_wrong[chain] = -1;
      if (length[chain] > longest[chain == RING_CHAIN]) longest[chain == RING_CHAIN] = length[chain];
    end

    fork
      shift_domain(0, longest[0] + COMPARED);
      shift_domain(1, longest[1] + COMPARED);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == COMPARED) begin
        string polarity;
        polarity = length[chain][0] ? "inverted" : "true";
        $display("scan_shift: chain %2d %-8s length %4d PASS, %0d bits out %s", chain, clock_name[chain],
                 length[chain], compared[chain], polarity);
      end else begin
        failed++;
        $display("scan_shift: chain %2d %-8s length %4d FAIL, %0d of %0d bits wrong, first after edge %0d",
                 chain, clock_name[chain], length[chain], wrong[chain], compared[chain], first_wrong[chain]);
      end
    end
    if (failed == 0) $display("scan_shift: PASS, %0d chains", CHAINS);
    else $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  // watchdog
  initial begin
    #((MAX_LENGTH + COMPARED + 10) * PERIOD_NS);
    $display("scan_shift: FAIL watchdog");
    $finish;
  end

endmodule
