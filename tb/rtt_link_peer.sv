// Modelled mesh neighbour: credit sender into rtt, credit receiver of its output
module rtt_link_peer
  import rtt_model_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic        clk,
  output logic        rx_valid,
  output logic [39:0] rx_data,
  input  logic        rx_credit,
  input  logic        tx_valid,
  input  logic [39:0] tx_data,
  output logic        tx_credit,
  input  logic        link_up,
  output logic        peer_up
);

  // controls
  bit     want_up = 1;
  bit     checking = 0;
  int     send_percent = 100;
  int     drain_percent = 100;
  int     grant_limit = -1;
  int     credit_delay = 3;
  int     force_sends = 0;
  bit     garbage = 0;
  logic [39:0] send_queue[$];

  // state
  bit     up = 0;
  longint cycle = 0;
  longint up_cycle = 0;
  longint down_cycle = -100;
  bit     peer_history[3] = '{0, 0, 0};
  bit     link_seen = 0;
  longint credit_due[$];
  int     credits = 0;
  int     balance = 0;
  int     held = 0;
  int     outstanding = 0;

  // statistics
  longint sent = 0;
  longint received = 0;
  longint credits_in = 0;
  longint credit_cycles[$];
  longint last_receive_cycle = -1;
  longint last_send_cycle = -1;
  longint last_grant_cycle = -1;

  initial begin
    rx_valid = 0;
    rx_data = '0;
    tx_credit = 0;
    peer_up = 0;
  end

  always @(negedge clk) begin
    cycle++;

    // this tile's own reset
    if (want_up != up) begin
      up = want_up;
      if (up) up_cycle = cycle;
      else down_cycle = cycle;
      credit_due.delete();
      credits = 0;
      balance = 0;
      held = 0;
      outstanding = 0;
      link_seen = 0;
    end
    peer_history[2] = peer_history[1];
    peer_history[1] = peer_history[0];
    peer_history[0] = up;

    // credits from rtt for our sender
    if (checking && rx_credit) begin
      if (!link_up)
        fail($sformatf("%s_rx_credit is 1 while %s_link_up is 0", input_name(SIDE), input_name(SIDE)));
      if (!peer_history[2])
        fail($sformatf("%s_rx_credit pulse with %s_peer_up low two cycles before", input_name(SIDE), input_name(SIDE)));
    end
    if (rx_credit && link_up && up) begin
      credits_in++;
      credit_cycles.push_back(cycle);
      credit_due.push_back(cycle + credit_delay);
      balance++;
      if (checking && balance > BUFFER_ENTRIES)
        fail($sformatf("%s receiver of rtt grants %0d credits, more than its %0d entries", input_name(SIDE), balance,
                       BUFFER_ENTRIES));
    end
    if (!link_up) begin
      credit_due.delete();
      credits = 0;
      balance = 0;
    end

    // wavelets from rtt into our buffer
    if (up && held > 0 && $urandom_range(99) < drain_percent) held--;
    if (checking && !tx_valid && tx_data !== '0)
      fail($sformatf("%s_tx_data is %010h while tx_valid is 0", input_name(SIDE), tx_data));
    if (checking && tx_valid) begin
      if (!link_up)
        fail($sformatf("%s_tx_valid is 1 while %s_link_up is 0", input_name(SIDE), input_name(SIDE)));
      if (up) begin
        if (outstanding == 0)
          fail($sformatf("%s_tx_valid without a credit (wavelet %010h)", input_name(SIDE), tx_data));
        else
          outstanding--;
        held++;
        received++;
        last_receive_cycle = cycle;
        model.wavelet_out(SIDE, tx_data, 0);
      end else if (cycle <= down_cycle + 2) begin
        model.wavelet_out(SIDE, tx_data, 1);
      end else begin
        fail($sformatf("%s_tx_valid %0d cycles after %s_peer_up fell", input_name(SIDE), cycle - down_cycle,
                       input_name(SIDE)));
      end
    end

    // our receiver grants credits while it sees rtt up
    tx_credit <= 0;
    if (up) begin
      if (!link_seen) outstanding = 0;
      if (link_seen && held + outstanding < BUFFER_ENTRIES && grant_limit != 0) begin
        tx_credit <= 1;
        last_grant_cycle = cycle;
        outstanding++;
        if (grant_limit > 0) grant_limit--;
      end
    end
    link_seen = link_up;

    // our sender
    while (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits++;
    end
    rx_valid <= 0;
    rx_data <= '0;
    if (garbage) begin
      rx_valid <= 1'($urandom_range(1));
      rx_data <= {$urandom(), 8'($urandom())};
      tx_credit <= 1'($urandom_range(1));
    end else if (up && force_sends > 0 && send_queue.size() != 0) begin
      // a wavelet without a credit: rtt must drop it
      force_sends--;
      rx_valid <= 1;
      rx_data <= send_queue.pop_front();
    end else if (up && credits > 0 && send_queue.size() != 0 && $urandom_range(99) < send_percent) begin
      credits--;
      balance--;
      sent++;
      last_send_cycle = cycle;
      rx_valid <= 1;
      rx_data <= send_queue[0];
      if (!model.fabric_down) model.wavelet_in(SIDE, send_queue[0]);
      void'(send_queue.pop_front());
    end
    peer_up <= up;
  end

endmodule
