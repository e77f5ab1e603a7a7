// Self-checking top-level testbench of rtt
module rtt_tb;
  import rtt_model_pkg::*;

  localparam longint NEVER = 64'sd1 << 40;

  localparam logic [4:0] TO_NORTH = 5'b00001;
  localparam logic [4:0] TO_SOUTH = 5'b00010;
  localparam logic [4:0] TO_EAST = 5'b00100;
  localparam logic [4:0] TO_WEST = 5'b01000;
  localparam logic [4:0] TO_RAMP = 5'b10000;

  localparam logic [1:0] COUNT_STORE = 2'b11;
  localparam logic [1:0] COUNT_ONLY = 2'b10;
  localparam logic [1:0] STORE_ONLY = 2'b01;
  localparam logic [1:0] DISCARD = 2'b00;

  // clocks
  real    period_ns = 1.0;
  real    quarter = 0.25;
  string  test_name = "workload";
  logic   clk = 0;
  logic   ring_clk = 0;
  logic   rst_n = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    quarter = period_ns / 4.0;
    $timeformat(-9, 1, " ns", 0);
    model = new();
    if ($test$plusargs("trace")) model.trace = 1;
  end

  initial begin
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk at 100 MHz with a phase unrelated to clk
  initial begin
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ports
  logic        north_rx_valid, south_rx_valid, east_rx_valid, west_rx_valid;
  logic [39:0] north_rx_data, south_rx_data, east_rx_data, west_rx_data;
  logic        north_rx_credit, south_rx_credit, east_rx_credit, west_rx_credit;
  logic        north_tx_valid, south_tx_valid, east_tx_valid, west_tx_valid;
  logic [39:0] north_tx_data, south_tx_data, east_tx_data, west_tx_data;
  logic        north_tx_credit, south_tx_credit, east_tx_credit, west_tx_credit;
  logic        north_link_up, south_link_up, east_link_up, west_link_up;
  logic        north_peer_up, south_peer_up, east_peer_up, west_peer_up;
  logic        core_inj_valid;
  logic [39:0] core_inj_data;
  logic        core_inj_credit;
  logic        core_inj_up;
  logic        core_inj_peer_up;
  logic        core_task_valid;
  logic [5:0]  core_task_handler;
  logic [27:0] core_task_code;
  logic [27:0] core_task_base;
  logic        core_task_ready;
  logic        core_deq_valid;
  logic [5:0]  core_deq_handler;
  logic        core_deq_ready;
  logic        core_deq_resp_valid;
  logic [33:0] core_deq_resp_data;
  logic        core_deq_resp_empty;
  logic        core_deq_resp_parity_error;
  logic        core_done_valid;
  logic [5:0]  core_done_handler;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [15:0] scan_out;
  logic        ring_scan_out;

  rtt dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .north_rx_valid             (north_rx_valid),
    .north_rx_data              (north_rx_data),
    .north_rx_credit            (north_rx_credit),
    .north_tx_valid             (north_tx_valid),
    .north_tx_data              (north_tx_data),
    .north_tx_credit            (north_tx_credit),
    .north_link_up              (north_link_up),
    .north_peer_up              (north_peer_up),
    .south_rx_valid             (south_rx_valid),
    .south_rx_data              (south_rx_data),
    .south_rx_credit            (south_rx_credit),
    .south_tx_valid             (south_tx_valid),
    .south_tx_data              (south_tx_data),
    .south_tx_credit            (south_tx_credit),
    .south_link_up              (south_link_up),
    .south_peer_up              (south_peer_up),
    .east_rx_valid              (east_rx_valid),
    .east_rx_data               (east_rx_data),
    .east_rx_credit             (east_rx_credit),
    .east_tx_valid              (east_tx_valid),
    .east_tx_data               (east_tx_data),
    .east_tx_credit             (east_tx_credit),
    .east_link_up               (east_link_up),
    .east_peer_up               (east_peer_up),
    .west_rx_valid              (west_rx_valid),
    .west_rx_data               (west_rx_data),
    .west_rx_credit             (west_rx_credit),
    .west_tx_valid              (west_tx_valid),
    .west_tx_data               (west_tx_data),
    .west_tx_credit             (west_tx_credit),
    .west_link_up               (west_link_up),
    .west_peer_up               (west_peer_up),
    .core_inj_valid             (core_inj_valid),
    .core_inj_data              (core_inj_data),
    .core_inj_credit            (core_inj_credit),
    .core_inj_up                (core_inj_up),
    .core_inj_peer_up           (core_inj_peer_up),
    .core_task_valid            (core_task_valid),
    .core_task_handler          (core_task_handler),
    .core_task_code             (core_task_code),
    .core_task_base             (core_task_base),
    .core_task_ready            (core_task_ready),
    .core_deq_valid             (core_deq_valid),
    .core_deq_handler           (core_deq_handler),
    .core_deq_ready             (core_deq_ready),
    .core_deq_resp_valid        (core_deq_resp_valid),
    .core_deq_resp_data         (core_deq_resp_data),
    .core_deq_resp_empty        (core_deq_resp_empty),
    .core_deq_resp_parity_error (core_deq_resp_parity_error),
    .core_done_valid            (core_done_valid),
    .core_done_handler          (core_done_handler),
    .ring_clk                   (ring_clk),
    .ring_rst_n                 (ring_rst_n),
    .ring_in_valid              (ring_in_valid),
    .ring_in_data               (ring_in_data),
    .ring_out_valid             (ring_out_valid),
    .ring_out_data              (ring_out_data),
    .scan_en                    (1'b0),
    .test_mode                  (1'b0),
    .scan_in                    (16'h0000),
    .ring_scan_in               (1'b0),
    .scan_out                   (scan_out),
    .ring_scan_out              (ring_scan_out)
  );

  // neighbours, core and ring host
  rtt_link_peer #(.SIDE(0)) u_north (
    .clk(clk), .rx_valid(north_rx_valid), .rx_data(north_rx_data), .rx_credit(north_rx_credit),
    .tx_valid(north_tx_valid), .tx_data(north_tx_data), .tx_credit(north_tx_credit),
    .link_up(north_link_up), .peer_up(north_peer_up)
  );
  rtt_link_peer #(.SIDE(1)) u_south (
    .clk(clk), .rx_valid(south_rx_valid), .rx_data(south_rx_data), .rx_credit(south_rx_credit),
    .tx_valid(south_tx_valid), .tx_data(south_tx_data), .tx_credit(south_tx_credit),
    .link_up(south_link_up), .peer_up(south_peer_up)
  );
  rtt_link_peer #(.SIDE(2)) u_east (
    .clk(clk), .rx_valid(east_rx_valid), .rx_data(east_rx_data), .rx_credit(east_rx_credit),
    .tx_valid(east_tx_valid), .tx_data(east_tx_data), .tx_credit(east_tx_credit),
    .link_up(east_link_up), .peer_up(east_peer_up)
  );
  rtt_link_peer #(.SIDE(3)) u_west (
    .clk(clk), .rx_valid(west_rx_valid), .rx_data(west_rx_data), .rx_credit(west_rx_credit),
    .tx_valid(west_tx_valid), .tx_data(west_tx_data), .tx_credit(west_tx_credit),
    .link_up(west_link_up), .peer_up(west_peer_up)
  );

  rtt_core_model u_core (
    .clk(clk),
    .inj_valid(core_inj_valid), .inj_data(core_inj_data), .inj_credit(core_inj_credit), .inj_up(core_inj_up),
    .inj_peer_up(core_inj_peer_up),
    .task_valid(core_task_valid), .task_handler(core_task_handler), .task_code(core_task_code),
    .task_base(core_task_base), .task_ready(core_task_ready),
    .deq_valid(core_deq_valid), .deq_handler(core_deq_handler), .deq_ready(core_deq_ready),
    .resp_valid(core_deq_resp_valid), .resp_data(core_deq_resp_data), .resp_empty(core_deq_resp_empty),
    .resp_parity_error(core_deq_resp_parity_error),
    .done_valid(core_done_valid), .done_handler(core_done_handler)
  );

  rtt_ring_host u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // Fabric reset bookkeeping and the checks of every cycle. Outputs must be idle from the cycle after the model is
  // cleared (idle_from) to the second cycle after rst_n rises (idle_to).
  longint cycle = 0;
  bit     checking = 0;
  longint release_cycle = NEVER;
  bit     released = 0;
  longint idle_from = 1;
  longint idle_to = NEVER;
  bit     clear_pending = 0;
  longint link_up_rises = 0;

  always @(negedge clk) begin
    logic [4:0] ups;
    cycle++;
    ups = {core_inj_up, west_link_up, east_link_up, south_link_up, north_link_up};
    if (checking) begin
      if (ups != 5'b00000 && ups != 5'b11111)
        fail($sformatf("link_up and core_inj_up disagree: %05b (inj, west, east, south, north)", ups));
      if (cycle >= idle_from && cycle <= idle_to) begin
        if (ups != 0 || core_deq_ready || core_task_valid || core_deq_resp_valid || core_inj_credit ||
            north_rx_credit || south_rx_credit || east_rx_credit || west_rx_credit ||
            north_tx_valid || south_tx_valid || east_tx_valid || west_tx_valid)
          fail($sformatf("an output is not at its reset value in cycle %0d of the fabric reset (released in %0d)",
                         cycle, release_cycle));
      end
      if (released && cycle >= release_cycle + 3) begin
        if (ups != 5'b11111)
          fail($sformatf("link_up is 0 in cycle %0d, %0d cycles after rst_n rose", cycle, cycle - release_cycle));
        if (cycle == release_cycle + 3 && !core_deq_ready)
          fail("core_deq_ready is 0 in the second cycle after the fabric reset");
      end
      if (core_task_valid && !core_inj_up) fail("core_task_valid while the tile is in reset");
    end
    if (ups == 5'b11111 && link_up_rises < release_cycle) link_up_rises = cycle;
  end

  // watchdog, at about four times the longest test
  initial begin
    #(period_ns);
    #(250_000 * period_ns);
    fail($sformatf("watchdog: test %s still running after 250000 cycles", test_name));
    $display("BENCH FAIL %s", first_error);
    $finish;
  end

  // test thread helpers; everything below acts a quarter period after a falling edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      #(quarter);
    end
  endtask

  task automatic to_cycle(longint target);
    while (cycle < target) step();
  endtask

  function automatic void set_checking(bit on);
    checking = on;
    u_north.checking = on;
    u_south.checking = on;
    u_east.checking = on;
    u_west.checking = on;
    u_core.checking = on;
  endfunction

  int sequence_of [INPUTS] = '{default: 0};

  function automatic logic [39:0] make(int port, logic [1:0] control, int tag);
    logic [39:0] w;
    w = wavelet(control, 6'(tag), payload_of(port, sequence_of[port]));
    sequence_of[port]++;
    return w;
  endfunction

  function automatic void send(int port, logic [39:0] w);
    case (port)
      0: u_north.send_queue.push_back(w);
      1: u_south.send_queue.push_back(w);
      2: u_east.send_queue.push_back(w);
      3: u_west.send_queue.push_back(w);
      default: u_core.inj_queue.push_back(w);
    endcase
  endfunction

  function automatic longint sent_by(int port);
    case (port)
      0: return u_north.sent;
      1: return u_south.sent;
      2: return u_east.sent;
      3: return u_west.sent;
      default: return u_core.injected;
    endcase
  endfunction

  function automatic longint received_by(int port);
    case (port)
      0: return u_north.received;
      1: return u_south.received;
      2: return u_east.received;
      default: return u_west.received;
    endcase
  endfunction

  function automatic int queued();
    return u_north.send_queue.size() + u_south.send_queue.size() + u_east.send_queue.size() +
           u_west.send_queue.size() + u_core.inj_queue.size();
  endfunction

  function automatic void set_send_percent(int percent);
    u_north.send_percent = percent;
    u_south.send_percent = percent;
    u_east.send_percent = percent;
    u_west.send_percent = percent;
    u_core.inj_percent = percent;
  endfunction

  function automatic void set_drain_percent(int percent);
    u_north.drain_percent = percent;
    u_south.drain_percent = percent;
    u_east.drain_percent = percent;
    u_west.drain_percent = percent;
  endfunction

  function automatic void set_garbage(bit on);
    u_north.garbage = on;
    u_south.garbage = on;
    u_east.garbage = on;
    u_west.garbage = on;
    u_core.garbage = on;
  endfunction

  // fabric reset, asserted and released a quarter period after a falling edge
  task automatic fabric_reset_assert();
    step();
    fabric_reset_fall();
  endtask

  // The block resets at the third rising edge of clk after rst_n falls. Until then its outputs still follow the
  // model, which is cleared a quarter period after the falling edge before that rising edge.
  task automatic fabric_reset_fall();
    rst_n = 0;
    $display("%t: rst_n asserted in cycle %0d", $time, cycle);
    release_cycle = NEVER;
    released = 0;
    idle_from = NEVER;
    clear_pending = 1;
    u_ring.fabric_down_at = u_ring.cycle + 1;
    u_ring.fabric_up_at = NEVER;
    u_ring.fabric_ready_at = NEVER;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        #(quarter);
        model.fabric_reset();
        u_core.reset_state();
        idle_from = cycle + 1;
        if (!released) idle_to = NEVER;
        clear_pending = 0;
      end
    join_none
  endtask

  task automatic fabric_reset_rise();
    rst_n = 1;
    $display("%t: rst_n released in cycle %0d", $time, cycle);
    release_cycle = cycle;
    released = 1;
    idle_to = cycle + 2;
    u_ring.fabric_up_at = u_ring.cycle;
    u_ring.fabric_ready_at = u_ring.cycle + 10;
  endtask

  task automatic fabric_reset_release();
    step();
    fabric_reset_rise();
    step();
    wait (!clear_pending);
    model.fabric_down = 0;
  endtask

  // after the fabric reset every receiver whose peer is up grants its 8 entries, starting a cycle after link_up
  task automatic check_initial_credits();
    longint first;
    step(14);
    first = release_cycle + 4;
    check_credit_run("north", u_north.credit_cycles, first, u_north.up && u_north.up_cycle < release_cycle);
    check_credit_run("south", u_south.credit_cycles, first, u_south.up && u_south.up_cycle < release_cycle);
    check_credit_run("east", u_east.credit_cycles, first, u_east.up && u_east.up_cycle < release_cycle);
    check_credit_run("west", u_west.credit_cycles, first, u_west.up && u_west.up_cycle < release_cycle);
    check_credit_run("injection", u_core.inj_credit_cycles, first, u_core.up && u_core.up_cycle < release_cycle);
  endtask

  function automatic void check_credit_run(string name, ref longint credit_cycles[$], input longint first, input bit peer_was_up);
    int seen = 0;
    foreach (credit_cycles[i]) begin
      if (credit_cycles[i] <= release_cycle) continue;
      if (!peer_was_up) continue;
      if (seen < BUFFER_ENTRIES && credit_cycles[i] != first + seen)
        fail($sformatf("%s credit %0d after the fabric reset came in cycle %0d, expected %0d", name, seen,
                       credit_cycles[i] - release_cycle, first + seen - release_cycle));
      seen++;
    end
    if (peer_was_up && seen < BUFFER_ENTRIES)
      fail($sformatf("%s receiver granted %0d credits after the fabric reset, expected %0d", name, seen, BUFFER_ENTRIES));
  endfunction

  // start of every test: both domains reset from time 0
  task automatic start();
    longint ring_mark;
    rst_n = 0;
    release_cycle = NEVER;
    step(3);
    set_checking(1);
    u_ring.assert_reset(ring_mark);
    repeat (2) @(negedge ring_clk);
    u_ring.checking = 1;
    u_ring.release_reset(ring_mark);
    step(4);
    fabric_reset_release();
    check_initial_credits();
  endtask

  // ring access helpers
  task automatic ring_write(int table_select, int index, logic [27:0] data);
    logic [27:0] ignored;
    u_ring.access(OPERATION_WRITE, table_select, index, data, ignored);
    model.ring_write(table_select, index, data);
  endtask

  // start a ring write and return once the stage has taken it
  task automatic ring_write_taken(int table_select, int index, logic [27:0] data);
    u_ring.request_done = 0;
    fork
      ring_write(table_select, index, data);
    join_none
    wait (u_ring.request_done);
  endtask

  task automatic ring_read(int table_select, int index, output logic [27:0] data);
    u_ring.access(OPERATION_READ, table_select, index, '0, data);
  endtask

  task automatic expect_table(int table_select, int index, string where);
    logic [27:0] data;
    logic [27:0] expected;
    ring_read(table_select, index, data);
    expected = model.table_value(table_select, index);
    if (data !== expected)
      fail($sformatf("%s: table %0d entry %0d reads %07h, expected %07h", where, table_select, index, data, expected));
  endtask

  task automatic expect_value(int table_select, int index, logic [27:0] expected, string where);
    logic [27:0] data;
    ring_read(table_select, index, data);
    if (data !== expected)
      fail($sformatf("%s: table %0d entry %0d reads %07h, expected %07h", where, table_select, index, data, expected));
  endtask

  task automatic expect_errors(string where);
    logic [27:0] data;
    ring_read(TABLE_ERRORS, 0, data);
    model.check_errors(data, where);
  endtask

  task automatic clear_errors();
    ring_write(TABLE_ERRORS, 0, 28'h1f);
  endtask

  task automatic program_handler(int h, int fan_in, int level, int operands = 0);
    if (!model.code_known[h]) ring_write(TABLE_CODE, h, 28'($urandom()));
    if (!model.base_known[h]) ring_write(TABLE_BASE, h, 28'($urandom()));
    if (model.priority_level[h] != 2'(level)) ring_write(TABLE_PRIORITY, h, 28'(level));
    ring_write(TABLE_FAN_IN, h, 28'(fan_in));
    model.operands[h] = operands;
  endtask

  task automatic route(int tag, logic [4:0] mask);
    ring_write(TABLE_ROUTE, tag, 28'(mask));
  endtask

  // wait until every wavelet, task, re-arm and dequeue has gone through
  task automatic wait_quiet(string where, int limit = 20000);
    int calm = 0;
    for (int i = 0; i < limit; i++) begin
      step();
      if (queued() == 0 && model.owed_total() == 0 && model.ready_total() == 0 && u_core.idle() && !core_task_valid)
        calm++;
      else
        calm = 0;
      if (calm >= 40) begin
        model.settle();
        return;
      end
    end
    fail($sformatf("%s: block did not drain; queued %0d, owed%s, ready handlers%s, core idle %0d",
                   where, queued(), model.owed_summary(), model.ready_summary(), u_core.idle()));
  endtask

  // credits held by every sender once the block is quiet
  function automatic void expect_full_credits(string where);
    if (u_north.up && u_north.balance != BUFFER_ENTRIES)
      fail($sformatf("%s: north holds %0d credits, expected %0d", where, u_north.balance, BUFFER_ENTRIES));
    if (u_south.up && u_south.balance != BUFFER_ENTRIES)
      fail($sformatf("%s: south holds %0d credits, expected %0d", where, u_south.balance, BUFFER_ENTRIES));
    if (u_east.up && u_east.balance != BUFFER_ENTRIES)
      fail($sformatf("%s: east holds %0d credits, expected %0d", where, u_east.balance, BUFFER_ENTRIES));
    if (u_west.up && u_west.balance != BUFFER_ENTRIES)
      fail($sformatf("%s: west holds %0d credits, expected %0d", where, u_west.balance, BUFFER_ENTRIES));
    if (u_core.up && u_core.inj_balance != BUFFER_ENTRIES)
      fail($sformatf("%s: the core holds %0d injection credits, expected %0d", where, u_core.inj_balance,
                     BUFFER_ENTRIES));
  endfunction

  task automatic expect_states(int first, int last, string where);
    for (int h = first; h <= last; h++) expect_table(TABLE_STATE, h, where);
  endtask

  task automatic expect_queues(int first, int last, string where);
    for (int h = first; h <= last; h++) expect_table(TABLE_QUEUE, h, where);
  endtask

  // common end of a phase: quiet, credits back, error bits as the model has them
  task automatic settle_and_check(string where);
    wait_quiet(where);
    expect_full_credits(where);
    expect_errors(where);
  endtask

  //----------------------------------------------------------------------------------------------
  // workload: every input at one wavelet per cycle, two arrivals and one dispatch per cycle
  //----------------------------------------------------------------------------------------------
  task automatic test_workload();
    int     warm;
    int     window;
    int     length;
    longint inputs_start;
    longint inputs_end;
    longint ramp_start;
    longint ramp_end;
    longint tasks_start;
    longint tasks_end;
    longint window_start;
    real    per_port;
    real    arrivals;
    real    dispatches;

    warm = 400;
    window = 1600;
    length = warm + window + 200;

    for (int t = 32; t < 40; t++) route(t, TO_SOUTH);
    for (int t = 40; t < 48; t++) route(t, TO_NORTH);
    for (int t = 48; t < 56; t++) route(t, TO_WEST);
    for (int t = 0; t < 8; t++) begin
      route(t, TO_EAST | TO_RAMP);
      route(t + 16, TO_EAST | TO_RAMP);
      route(t + 8, TO_RAMP);
      route(t + 24, TO_RAMP);
    end
    // west stores into banks 0 to 7, with a 16-word burst on bank 3; the core feeds injected count-only rounds
    for (int h = 0; h < 8; h++) begin
      program_handler(h, h == 3 ? 16 : 2, 1, h == 3 ? 16 : 2);
      program_handler(h + 16, 2, 1, 0);
      program_handler(h + 8, 1, 0, 0);
      program_handler(h + 24, 1, 0, 0);
    end
    u_core.rearm_delay = 1;

    // bursts with gaps first, so that every credit counter has started and stopped before the measurement
    set_send_percent(40);
    for (int i = 0; i < 200; i++) begin
      send(3, make(3, i % 2 == 0 ? COUNT_STORE : COUNT_ONLY, (i / 2) % 8 + 16 * (i % 2)));
      send(4, make(4, COUNT_ONLY, 8 + (i / 2) % 8 + 16 * (i % 2)));
    end
    wait_quiet("workload, bursts");
    set_send_percent(100);

    for (int i = 0; i < length; i++) begin
      send(0, make(0, 2'($urandom()), 32 + i % 8));
      send(1, make(1, 2'($urandom()), 40 + i % 8));
      send(2, make(2, 2'($urandom()), 48 + i % 8));
      if (i % 2 == 0) begin
        send(3, make(3, COUNT_STORE, (i / 2) % 8));
        send(4, make(4, COUNT_ONLY, 8 + (i / 2) % 8));
      end else begin
        send(3, make(3, COUNT_ONLY, 16 + (i / 2) % 8));
        send(4, make(4, COUNT_ONLY, 24 + (i / 2) % 8));
      end
    end

    step(warm);
    window_start = cycle;
    inputs_start = sent_by(0) + sent_by(1) + sent_by(2) + sent_by(3) + sent_by(4);
    ramp_start = sent_by(3) + sent_by(4);
    tasks_start = u_core.transfers;
    fork
      begin
        // error bits stay clear under load; tables 3 and 4 are left alone so no dispatch slot is taken
        while (cycle < window_start + window - 200) expect_errors("workload, under load");
      end
      step(window);
    join
    inputs_end = sent_by(0) + sent_by(1) + sent_by(2) + sent_by(3) + sent_by(4);
    ramp_end = sent_by(3) + sent_by(4);
    tasks_end = u_core.transfers;
    if (queued() == 0) fail("workload: sources ran dry inside the measuring window");

    per_port = real'(inputs_end - inputs_start) / (5.0 * window);
    arrivals = real'(ramp_end - ramp_start) / window;
    dispatches = real'(tasks_end - tasks_start) / window;
    $display("FIGURE wavelets_per_port_cycle %0.4f", per_port);
    $display("FIGURE arrivals_per_cycle %0.4f", arrivals);
    $display("FIGURE dispatches_per_cycle %0.4f", dispatches);
    if (per_port < 1.0) fail($sformatf("workload: %0.4f wavelets per port per cycle, specified 1", per_port));
    if (arrivals < 2.0) fail($sformatf("workload: %0.4f arrivals per cycle, specified 2", arrivals));
    if (dispatches < 1.0) fail($sformatf("workload: %0.4f dispatches per cycle, specified 1", dispatches));
    $display("workload: %0d cycles measured after %0d of warm-up; deliveries north %0d south %0d east %0d west %0d",
             window, warm, received_by(0), received_by(1), received_by(2), received_by(3));

    settle_and_check("workload end");
    expect_full_credits("workload end");
    expect_states(0, 31, "workload end");
    expect_queues(0, 7, "workload end");
    $display("workload: %0d tasks, %0d dequeue responses, %0d ring words passed", u_core.transfers, u_core.responses,
             u_ring.words_passed);
  endtask

  //----------------------------------------------------------------------------------------------
  // latency without contention
  //----------------------------------------------------------------------------------------------
  function automatic longint send_cycle_of(int port);
    return port == INJECTION ? u_core.last_inj_cycle : port_peer_send(port);
  endfunction

  function automatic longint port_peer_send(int port);
    case (port)
      0: return u_north.last_send_cycle;
      1: return u_south.last_send_cycle;
      2: return u_east.last_send_cycle;
      default: return u_west.last_send_cycle;
    endcase
  endfunction

  function automatic longint last_receive(int port);
    case (port)
      0: return u_north.last_receive_cycle;
      1: return u_south.last_receive_cycle;
      2: return u_east.last_receive_cycle;
      default: return u_west.last_receive_cycle;
    endcase
  endfunction

  task automatic test_latency();
    int hop_max = 0;
    int task_max = 0;
    int hop;
    int to_task;
    longint appeared;

    route(56, TO_NORTH);
    route(57, TO_SOUTH);
    route(58, TO_EAST);
    route(59, TO_WEST);
    route(60, TO_RAMP);
    route(61, TO_RAMP | TO_EAST);
    program_handler(60, 1, 0);
    program_handler(61, 2, 2);
    wait_quiet("latency setup");

    for (int p = 0; p < INPUTS; p++) begin
      for (int o = 0; o < LINKS; o++) begin
        send(p, make(p, 2'($urandom()), 56 + o));
        wait_quiet("latency hop");
        hop = int'(last_receive(o) - send_cycle_of(p));
        if (hop != 4) fail($sformatf("hop from %s to %s took %0d cycles, specified 4", input_name(p), output_name(o), hop));
        if (hop > hop_max) hop_max = hop;
      end
    end

    for (int p = 0; p < INPUTS; p++) begin
      appeared = u_core.appearances;
      send(p, make(p, COUNT_ONLY, 60));
      wait_quiet("latency ramp");
      to_task = int'(u_core.appear_cycles[u_core.appear_cycles.size() - 1] - send_cycle_of(p)) - 4;
      if (u_core.appearances != appeared + 1) fail("latency: one count wavelet did not give exactly one task");
      if (to_task != 7)
        fail($sformatf("ramp to task from %s took %0d cycles after the hop, specified 7", input_name(p), to_task));
      if (to_task > task_max) task_max = to_task;

      // a fan-in 2 round completed by the second wavelet, with a copy to east
      send(p, make(p, COUNT_STORE, 61));
      wait_quiet("latency fan-in 2");
      send(p, make(p, COUNT_STORE, 61));
      wait_quiet("latency fan-in 2");
      to_task = int'(u_core.appear_cycles[u_core.appear_cycles.size() - 1] - send_cycle_of(p)) - 4;
      if (to_task != 7)
        fail($sformatf("ramp to task of a fan-in 2 round from %s took %0d cycles after the hop", input_name(p), to_task));
      if (to_task > task_max) task_max = to_task;
    end
    $display("FIGURE hop_cycles %0d", hop_max);
    $display("FIGURE ramp_to_task_cycles %0d", task_max);
    settle_and_check("latency end");
  endtask

  //----------------------------------------------------------------------------------------------
  // credits: late peer, limited grants, head-of-line, a neighbour's protocol error, peers going down
  //----------------------------------------------------------------------------------------------
  task automatic test_credits();
    longint grant;
    longint rise;
    int     seen;

    // north comes up late, east grants nothing yet. North was up in the
    // bench's first cycle, before any reset of the block, when the block's
    // outputs are still its power-on state, so its credit record starts here.
    u_north.want_up = 0;
    u_north.credits_in = 0;
    u_north.credit_cycles.delete();
    u_east.grant_limit = 0;
    start();
    step(30);
    if (u_north.credits_in != 0) fail("credits: rtt granted credit to north while north_peer_up was 0");
    u_north.want_up = 1;
    step(12);
    rise = u_north.up_cycle;
    seen = 0;
    foreach (u_north.credit_cycles[i]) begin
      if (u_north.credit_cycles[i] != rise + 2 + seen)
        fail($sformatf("credits: north credit %0d came %0d cycles after north_peer_up rose, expected %0d", seen,
                       u_north.credit_cycles[i] - rise, 2 + seen));
      seen++;
    end
    if (seen != BUFFER_ENTRIES) fail($sformatf("credits: north got %0d credits after it came up, expected 8", seen));

    // west fills its buffer behind a head that waits for east
    route(1, TO_EAST);
    route(2, TO_NORTH);
    for (int i = 0; i < 10; i++) send(3, make(3, 2'($urandom()), 1));
    send(3, make(3, 2'($urandom()), 2));
    step(60);
    if (u_east.received != 0 || u_north.received != 0)
      fail("credits: wavelets left while the head of the west buffer had no credit");
    if (u_west.sent != BUFFER_ENTRIES)
      fail($sformatf("credits: west could send %0d wavelets into a blocked 8-entry buffer", u_west.sent));
    u_east.grant_limit = 1;
    step(3);
    grant = u_east.last_grant_cycle;
    step(20);
    if (u_east.received != 1) fail($sformatf("credits: one credit from east let %0d wavelets out", u_east.received));
    else if (u_east.last_receive_cycle != grant + 3)
      fail($sformatf("credits: a waiting wavelet left %0d cycles after its credit, specified 3",
                     u_east.last_receive_cycle - grant));
    u_east.grant_limit = 2;
    step(30);
    if (u_east.received != 3) fail($sformatf("credits: three credits from east let %0d wavelets out", u_east.received));
    if (u_north.received != 0) fail("credits: a wavelet passed the blocked head of its buffer");
    u_east.grant_limit = -1;
    settle_and_check("credits, limited grants");

    // a wavelet that west sends without credit is dropped
    u_east.grant_limit = 0;
    for (int i = 0; i < 8; i++) send(0, make(0, COUNT_ONLY, 1));
    wait_quiet("credits, east credit used up");
    for (int i = 0; i < 8; i++) send(3, make(3, COUNT_ONLY, 1));
    step(40);
    if (u_west.balance != 0) fail("credits: west still holds credit after filling a blocked buffer");
    u_west.send_queue.push_back(wavelet(COUNT_ONLY, 6'd1, 32'hdead_beef));
    u_west.force_sends = 1;
    step(20);
    u_east.grant_limit = -1;
    settle_and_check("credits, dropped wavelet");

    // each neighbour goes down for a while in mid-traffic
    for (int t = 0; t < 32; t++) route(t, 5'($urandom_range(1, 15)));
    set_drain_percent(80);
    set_send_percent(70);
    for (int i = 0; i < 500; i++)
      for (int p = 0; p < INPUTS; p++) send(p, make(p, 2'($urandom()), $urandom_range(0, 31)));
    // while down, the neighbour's rx_valid and tx_credit toggle at random and must be ignored
    for (int side = 0; side < LINKS; side++) begin
      step(60 + $urandom_range(0, 20));
      set_peer(side, 0);
      step(20 + $urandom_range(0, 10));
      set_peer(side, 1);
    end
    settle_and_check("credits, peers down and up");
    set_drain_percent(100);
    set_send_percent(100);
    shortest_fabric_resets();
  endtask

  bit routes_written;

  // rst_n low for the shortest pulse that is sure to reset (three cycles) in full-rate traffic, then again 2 to 9
  // cycles after its release. A credit kept from before a reset shows as a peer holding 9 credits, or as a wavelet
  // that the block drops and the model still owes.
  task automatic shortest_fabric_resets();
    int gaps [4] = '{0, 2, 3, 7};
    string where;
    set_drain_percent(85);
    for (int round = 0; round < 4; round++) begin
      where = $sformatf("credits, shortest fabric reset %0d", round);
      for (int t = 0; t < 8; t++) route(t, 5'($urandom_range(1, 15)));
      for (int i = 0; i < 400; i++)
        for (int p = 0; p < INPUTS; p++) send(p, make(p, COUNT_ONLY, $urandom_range(0, 7)));
      step(40 + 13 * round + $urandom_range(0, 6));

      // two shortest resets, the second inside the first one's credit return
      fabric_reset_assert();
      step(2);
      fabric_reset_release();
      step(gaps[round]);
      fabric_reset_assert();
      step(2);
      fabric_reset_release();

      // the routes are cleared, so traffic goes on unrouted until they are written again
      u_north.send_queue.delete();
      u_south.send_queue.delete();
      u_east.send_queue.delete();
      u_west.send_queue.delete();
      u_core.inj_queue.delete();
      for (int i = 0; i < 1000; i++)
        for (int p = 0; p < INPUTS; p++) send(p, make(p, COUNT_ONLY, $urandom_range(8, 15)));
      step(2);
      check_initial_credits();
      routes_written = 0;
      fork
        begin
          for (int t = 0; t < 8; t++) route(t, 5'($urandom_range(1, 15)));
          routes_written = 1;
        end
      join_none
      while (!routes_written) step();

      // routed traffic for a few hundred cycles, then every credit back
      u_north.send_queue.delete();
      u_south.send_queue.delete();
      u_east.send_queue.delete();
      u_west.send_queue.delete();
      u_core.inj_queue.delete();
      for (int i = 0; i < 300; i++)
        for (int p = 0; p < INPUTS; p++) send(p, make(p, COUNT_ONLY, $urandom_range(0, 7)));
      step(300);
      settle_and_check(where);
    end
    set_drain_percent(100);
  endtask

  function automatic void set_peer(int side, bit on);
    case (side)
      0: begin
        u_north.want_up = on;
        u_north.garbage = !on;
      end
      1: begin
        u_south.want_up = on;
        u_south.garbage = !on;
      end
      2: begin
        u_east.want_up = on;
        u_east.garbage = !on;
      end
      default: begin
        u_west.want_up = on;
        u_west.garbage = !on;
      end
    endcase
  endfunction

  //----------------------------------------------------------------------------------------------
  // resets: rst_n and ring_rst_n alone in mid-traffic, and accesses in the first cycle after each
  //----------------------------------------------------------------------------------------------
  task automatic load_traffic_tables();
    for (int t = 0; t < 16; t++) route(t, TO_RAMP | 5'($urandom_range(0, 15)));
    for (int t = 16; t < 32; t++) route(t, 5'($urandom_range(1, 15)));
    for (int h = 0; h < 16; h++) program_handler(h, $urandom_range(1, 3), $urandom_range(0, 3), 0);
  endtask

  task automatic load_traffic(int count);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < INPUTS; p++) send(p, make(p, 2'($urandom()) | 2'b10, $urandom_range(0, 31)));
  endtask

  task automatic test_resets();
    logic [27:0] data;
    logic [27:0] code_before;
    logic [27:0] base_before;
    longint      asserted;
    longint      released;
    longint      mark;

    load_traffic_tables();
    for (int i = 32; i < 64; i++) route(i, 5'($urandom_range(1, 31)));
    for (int h = 16; h < 64; h++) begin
      ring_write(TABLE_FAN_IN, h, 28'($urandom_range(1, 127)));
      ring_write(TABLE_PRIORITY, h, 28'($urandom_range(1, 3)));
    end
    set_send_percent(60);
    set_drain_percent(90);
    code_before = model.code[5];
    base_before = model.base[5];

    // fabric reset in the middle of a ring write, with traffic everywhere
    load_traffic(300);
    step(150);
    ring_write_taken(TABLE_PRIORITY, 40, 28'd3);
    step($urandom_range(0, 4));
    fabric_reset_assert();
    set_garbage(1);
    u_north.send_queue.delete();
    u_south.send_queue.delete();
    u_east.send_queue.delete();
    u_west.send_queue.delete();
    step(30);
    // a ring write that finds the fabric in reset goes out busy until the reset has crossed back
    u_ring.request_done = 0;
    fork
      ring_write(TABLE_PRIORITY, 41, 28'd2);
    join_none
    step(60);
    set_garbage(0);
    step();
    fabric_reset_release_with_probe(1);
    wait (u_ring.request_done);
    check_initial_credits();
    wait_quiet("resets, after fabric reset");
    expect_full_credits("resets, after fabric reset");
    expect_errors("resets, re-arm one cycle early is ignored");
    ring_read(TABLE_PRIORITY, 40, data);
    if (data !== 28'd0 && data !== 28'd3) fail($sformatf("resets: a ring write in flight at rst_n left priority %0d", data));
    model.priority_level[40] = data[1:0];
    expect_table(TABLE_PRIORITY, 41, "resets, write taken after the fabric reset");
    for (int i = 0; i < 64; i++) begin
      expect_table(TABLE_ROUTE, i, "resets, routes cleared");
      expect_table(TABLE_FAN_IN, i, "resets, fan-in cleared");
      if (i != 40) expect_table(TABLE_PRIORITY, i, "resets, priority cleared");
      expect_table(TABLE_STATE, i, "resets, state cleared");
      if (i < 16) expect_table(TABLE_QUEUE, i, "resets, queue cleared");
    end
    ring_read(TABLE_CODE, 5, data);
    if (data !== code_before) fail("resets: a code entry changed across the fabric reset");
    ring_read(TABLE_BASE, 5, data);
    if (data !== base_before) fail("resets: a base address changed across the fabric reset");

    // second fabric reset: re-arm, dequeue and inject in the first cycles the block takes them
    fabric_reset_assert();
    step(20);
    fabric_reset_release_with_probe(2);
    check_initial_credits();
    wait_quiet("resets, first-cycle accesses");
    expect_full_credits("resets, first-cycle accesses");
    if (u_core.empties_of[7] != 1) fail("resets: the dequeue in the first cycle of core_deq_ready got no empty response");
    expect_errors("resets, re-arm in the first cycle after reset");
    clear_errors();

    // traffic again after the reset
    load_traffic_tables();
    load_traffic(200);
    step(100);

    // ring reset in mid-traffic, after the write was taken: the write is performed
    for (int k = 0; k < 3; k++) begin
      ring_write_taken(TABLE_ROUTE, 62, 28'(5'b00101 + k));
      repeat (k) @(negedge ring_clk);
      u_ring.assert_reset(asserted);
      repeat (3) @(negedge ring_clk);
      ring_reset_release_with_first_access();
      expect_table(TABLE_ROUTE, 62, "resets, ring reset after a write was taken");
    end

    // A write that enters the stage in the first or second ring cycle after ring_rst_n falls is never performed.
    // The stage resets at the third edge at the latest, before it could take the word.
    for (int k = 0; k < 2; k++) begin
      logic [63:0] word;
      word = u_ring.command(OPERATION_WRITE, TABLE_ROUTE, 63, 28'h1f, 0);
      wait (!u_ring.request_pending);
      u_ring.assert_reset(asserted);
      if (k == 1) begin
        @(negedge ring_clk);
        #1.0;
      end
      u_ring.probe_word = word;
      u_ring.probe_pending = 1;
      repeat (3 - k) @(negedge ring_clk);
      ring_reset_release_with_first_access();
      expect_table(TABLE_ROUTE, 63, "resets, ring reset before a write was taken");
    end

    expect_table(TABLE_ROUTE, 3, "resets, routes kept across the ring reset");
    expect_table(TABLE_FAN_IN, 3, "resets, fan-in kept across the ring reset");
    settle_and_check("resets end");
    rearm_meets_arrival();
    set_send_percent(100);
    set_drain_percent(100);
  endtask

  // Fan-in 1 handler, locked after its task: the re-arm and the next wavelet go in 2 cycles apart either way, which
  // covers the re-arm applied in the cycle of the wavelet's arrival.
  task automatic rearm_meets_arrival();
    longint tasks_before;
    route(20, TO_RAMP);
    program_handler(20, 1, 0);
    u_core.hold_rearm[20] = 1;
    send(3, make(3, COUNT_ONLY, 20));
    wait_quiet("re-arm with an arrival, first task");
    for (int lead = -2; lead <= 6; lead++) begin
      tasks_before = model.tasks[20];
      if (lead >= 0) begin
        send(3, make(3, COUNT_ONLY, 20));
        step(lead);
        u_core.manual_done.push_back(20);
      end else begin
        u_core.manual_done.push_back(20);
        step(-lead);
        send(3, make(3, COUNT_ONLY, 20));
      end
      wait_quiet($sformatf("re-arm with an arrival %0d cycles later", lead));
      if (model.tasks[20] != tasks_before + 1)
        fail($sformatf("resets: re-arm with an arrival %0d cycles later gave %0d tasks, expected 1", lead,
                       model.tasks[20] - tasks_before));
      expect_table(TABLE_STATE, 20, $sformatf("resets, re-arm with an arrival %0d cycles later", lead));
    end
    u_core.hold_rearm[20] = 0;
    expect_errors("resets, re-arms with arrivals");
  endtask

  // release rst_n; variant 1 re-arms one cycle early, variant 2 re-arms, dequeues and injects on the first chances
  task automatic fabric_reset_release_with_probe(int variant);
    step();
    fabric_reset_rise();
    if (variant == 1) begin
      // a re-arm in the last cycle of the synchroniser is ignored
      u_core.manual_done.push_back(0);
      step();
      wait (!clear_pending);
      model.fabric_down = 0;
    end else begin
      step();
      wait (!clear_pending);
      model.fabric_down = 0;
      u_core.manual_done.push_back(1);
      step();
      u_core.manual_deq.push_back(7);
      u_core.inj_percent = 100;
      u_west.send_percent = 100;
      u_core.inj_credit_delay = 0;
      u_core.inj_queue.push_back(make(4, COUNT_STORE, 9));
      u_west.credit_delay = 1;
      u_west.send_queue.push_back(make(3, COUNT_STORE, 9));
      step(12);
      u_core.inj_credit_delay = 1;
      u_west.credit_delay = 3;
      set_send_percent(60);
      if (u_core.last_inj_cycle != release_cycle + 4)
        fail($sformatf("resets: the first injection went in %0d cycles after rst_n rose, expected 4",
                       u_core.last_inj_cycle - release_cycle));
      if (u_west.last_send_cycle != release_cycle + 5)
        fail($sformatf("resets: the first west wavelet went in %0d cycles after rst_n rose, expected 5",
                       u_west.last_send_cycle - release_cycle));
    end
  endtask

  // release ring_rst_n; a probe in the last cycle of the synchroniser is lost, a read in the first cycle is taken
  task automatic ring_reset_release_with_first_access();
    longint released;
    logic [27:0] data;
    u_ring.release_reset(released);
    u_ring.probe_word = u_ring.command(OPERATION_READ, TABLE_ROUTE, 0, '0, 0);
    u_ring.probe_pending = 1;
    ring_read(TABLE_FAN_IN, 3, data);
    if (data !== model.table_value(TABLE_FAN_IN, 3))
      fail($sformatf("resets: first ring read after the ring reset returned %07h", data));
  endtask

  //----------------------------------------------------------------------------------------------
  // ring: every table written and read back
  //----------------------------------------------------------------------------------------------
  task automatic test_ring();
    logic [27:0] data;
    logic [27:0] value;
    int          width [5] = '{5, 7, 2, 28, 28};

    for (int t = 0; t < 5; t++)
      for (int i = 0; i < 64; i++) begin
        value = 28'($urandom());
        if (t == TABLE_FAN_IN && value[6:0] == 0) value[0] = 1;
        ring_write(t, i, value);
      end
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < 64; i++) expect_table(t, i, "ring read-back");

    // read-only and absent tables
    ring_write(TABLE_STATE, 9, 28'hfffffff);
    expect_table(TABLE_STATE, 9, "ring, write to the state table");
    ring_write(TABLE_QUEUE, 9, 28'hfffffff);
    expect_table(TABLE_QUEUE, 9, "ring, write to the queue table");
    for (int t = 8; t < 16; t++) begin
      ring_write(t, t, 28'($urandom()));
      ring_read(t, t, data);
      if (data !== '0) fail($sformatf("ring: table %0d reads %07h", t, data));
    end
    for (int t = 0; t < 8; t++) expect_table(t, 8, "ring, after writes to absent tables");

    // index bits 39:38 set: done with no effect, read 0
    for (int t = 0; t < 5; t++) begin
      logic [27:0] ignored;
      int          index;
      index = 8'(64 * $urandom_range(1, 3) + 17);
      u_ring.access(OPERATION_WRITE, t, index, 28'($urandom()), ignored);
      u_ring.access(OPERATION_READ, t, index, '0, data);
      if (data !== '0) fail($sformatf("ring: table %0d index %02h reads %07h", t, index, data));
      expect_table(t, 17, "ring, after an index with bits 39:38 set");
    end

    // a command for a later tile passes with one hop less and is not performed here
    wait (!u_ring.request_pending);
    @(negedge ring_clk);
    #1.0;
    u_ring.probe_word = u_ring.command(OPERATION_WRITE, TABLE_ROUTE, 20, 28'h1f, 1);
    u_ring.probe_pending = 1;
    repeat (4) @(negedge ring_clk);

    // a write taken after a read has started frees the read buffer, so the read returns the new value
    begin
      logic [27:0] ignored;
      u_ring.access(OPERATION_READ, TABLE_CODE, 7, '0, ignored, 0, 1);
      if (u_ring.answer_word[45] !== 1'b1) fail("ring: the first pass of a read was not busy");
      repeat (12) @(negedge ring_clk);
      ring_write(TABLE_CODE, 7, ~model.code[7]);
      expect_table(TABLE_CODE, 7, "ring, read after a write that freed the read buffer");
    end

    // a second command right behind one that the stage takes goes out busy and leaves its entry alone
    for (int k = 0; k < 4; k++) begin
      logic [63:0] second;
      logic [27:0] ignored;
      int          operation;
      operation = k % 2 == 0 ? OPERATION_WRITE : OPERATION_READ;
      second = u_ring.command(operation, TABLE_CODE, 21 + k, 28'hbad_cafe, 0);
      fork
        begin
          if (operation == OPERATION_WRITE) ring_write(TABLE_CODE, 20 + k, 28'($urandom()));
          else ring_read(TABLE_CODE, 20 + k, ignored);
        end
        begin
          wait (u_ring.command_out);
          #1.0;
          u_ring.probe_word = second;
          u_ring.probe_refused = 1;
          u_ring.probe_pending = 1;
        end
      join
      expect_table(TABLE_CODE, 20 + k, "ring, command followed by another");
      expect_table(TABLE_CODE, 21 + k, "ring, command refused behind another");
    end

    // a read of another entry finds the buffer holding someone else's data: it starts afresh
    begin
      logic [27:0] ignored;
      u_ring.access(OPERATION_READ, TABLE_CODE, 10, '0, ignored, 0, 1);
      repeat (14) @(negedge ring_clk);
      expect_table(TABLE_CODE, 11, "ring, read of another entry while one is buffered");
      expect_table(TABLE_CODE, 10, "ring, buffered entry read again");
    end

    // while the stage holds read data, words for that entry that are not addressed here pass unchanged
    begin
      logic [27:0] ignored;
      logic [63:0] word;
      u_ring.access(OPERATION_READ, TABLE_BASE, 9, '0, ignored, 0, 1);
      repeat (12) @(negedge ring_clk);
      for (int k = 0; k < 3; k++) begin
        @(negedge ring_clk);
        #1.0;
        word = u_ring.command(OPERATION_READ, TABLE_BASE, 9, '0, k == 0 ? 1 : 0);
        if (k == 1) word[45] = 1'b1;
        if (k == 2) word[44] = 1'b1;
        u_ring.probe_word = word;
        u_ring.probe_pending = 1;
      end
      repeat (3) @(negedge ring_clk);
      expect_table(TABLE_BASE, 9, "ring, read answered after words for other tiles passed");
    end

    // error bits: index ignored, writes of 1 clear
    ring_read(TABLE_ERRORS, 33, data);
    model.check_errors(data, "ring, error table");
    ring_write(TABLE_ERRORS, 12, 28'hfffffff);
    expect_errors("ring, error clear");
    expect_table(TABLE_ROUTE, 20, "ring, command for another tile");

    // a loaded route and handler work
    route(2, TO_RAMP | TO_SOUTH);
    program_handler(2, 1, 1);
    send(0, make(0, COUNT_ONLY, 2));
    settle_and_check("ring end");
    ring_races();
    $display("ring: %0d commands, %0d busy answers, %0d words passed", u_ring.commands, u_ring.busy_answers,
             u_ring.words_passed);
  endtask

  //----------------------------------------------------------------------------------------------
  // error bits
  //----------------------------------------------------------------------------------------------
  task automatic fill_pipeline(int first, int count);
    for (int h = first; h < first + count; h++) begin
      route(h, TO_RAMP);
      program_handler(h, 1, 0);
    end
    for (int h = first; h < first + count; h++) send(INJECTION, make(4, COUNT_ONLY, h));
  endtask

  task automatic test_errors();
    logic [27:0] data;

    // re-arm of a handler that is not locked
    route(5, TO_RAMP);
    program_handler(5, 2, 0);
    u_core.manual_done.push_back(5);
    step(10);
    expect_errors("errors, re-arm of an unlocked handler");
    expect_table(TABLE_STATE, 5, "errors, state after an ignored re-arm");
    clear_errors();
    expect_errors("errors, cleared");

    // re-arm of a handler that is still ready: dispatch is held, so handler 6 waits with its ready bit
    u_core.ready_mode = u_core.READY_LOW;
    fill_pipeline(40, 12);
    step(60);
    route(6, TO_RAMP);
    program_handler(6, 1, 0);
    send(INJECTION, make(4, COUNT_ONLY, 6));
    step(40);
    expect_table(TABLE_STATE, 6, "errors, handler ready behind a held dispatch");
    u_core.manual_done.push_back(6);
    step(10);
    expect_table(TABLE_STATE, 6, "errors, state after re-arm of a ready handler");
    expect_errors("errors, re-arm of a ready handler");
    u_core.ready_mode = u_core.READY_ALWAYS;
    settle_and_check("errors, ready handler dispatched once");
    clear_errors();

    // count overflow: handler 7 is locked and not re-armed while 130 more arrivals come
    route(7, TO_RAMP);
    program_handler(7, 1, 2);
    u_core.hold_rearm[7] = 1;
    for (int i = 0; i < 131; i++) send(i % 5, make(i % 5, COUNT_ONLY, 7));
    wait_quiet("errors, overflow");
    expect_table(TABLE_STATE, 7, "errors, count held at -128");
    expect_errors("errors, count overflow");
    // while handler 7 sits at -128, counted arrivals for other handlers on both lanes set nothing
    clear_errors();
    for (int h = 20; h < 24; h++) begin
      route(h, TO_RAMP);
      program_handler(h, 2, 1);
    end
    for (int i = 0; i < 80; i++) send(i % 5, make(i % 5, COUNT_ONLY, 20 + i % 4));
    wait_quiet("errors, arrivals beside a saturated handler");
    expect_errors("errors, arrivals beside a saturated handler");
    u_core.manual_done.push_back(7);
    wait_quiet("errors, re-arm of a saturated handler");
    expect_table(TABLE_STATE, 7, "errors, re-arm at -128");
    for (int i = 0; i < 2; i++) send(1, make(1, COUNT_ONLY, 7));
    wait_quiet("errors, overflow again");

    // partial clear keeps the other bits
    u_core.manual_done.push_back(5);
    step(10);
    ring_write(TABLE_ERRORS, 0, 28'd1 << ERROR_COUNT_OVERFLOW);
    expect_errors("errors, one bit cleared");
    ring_write(TABLE_FAN_IN, 7, 28'd1);
    expect_table(TABLE_STATE, 7, "errors, fan-in write re-arms an overflowed handler");
    u_core.hold_rearm[7] = 0;
    clear_errors();

    // queue full; store-only wavelets leave the count of the armed handler alone
    route(9, TO_RAMP);
    ring_write(TABLE_FAN_IN, 9, 28'd127);
    model.ordered[9] = 1;
    for (int i = 0; i < QUEUE_DEPTH + 3; i++) begin
      send(i % 5, make(i % 5, STORE_ONLY, 9));
      step(8);
    end
    wait_quiet("errors, queue full");
    expect_table(TABLE_QUEUE, 9, "errors, full queue");
    expect_table(TABLE_STATE, 9, "errors, store-only wavelets do not count");
    expect_errors("errors, queue full");
    for (int i = 0; i < QUEUE_DEPTH + 2; i++) u_core.manual_deq.push_back(9);
    wait_quiet("errors, queue drained");
    if (u_core.words_of[9] != QUEUE_DEPTH || u_core.empties_of[9] != 2)
      fail($sformatf("errors: a full queue gave %0d words and %0d empty responses", u_core.words_of[9],
                     u_core.empties_of[9]));
    expect_table(TABLE_QUEUE, 9, "errors, drained queue");
    clear_errors();

    // queue state across the pointer wrap: the tail passes twice the depth while the head is still below it
    for (int i = 0; i < QUEUE_DEPTH - 24; i++) begin
      send(i % 5, make(i % 5, STORE_ONLY, 9));
      step(8);
    end
    wait_quiet("errors, stores before the wrap");
    for (int i = 0; i < QUEUE_DEPTH - 24; i++) u_core.manual_deq.push_back(9);
    wait_quiet("errors, dequeues before the wrap");
    for (int i = 0; i < 30; i++) begin
      send(i % 5, make(i % 5, STORE_ONLY, 9));
      step(8);
    end
    wait_quiet("errors, stores across the wrap");
    expect_table(TABLE_QUEUE, 9, "errors, queue state with the tail wrapped and the head not");
    for (int i = 0; i < 30; i++) u_core.manual_deq.push_back(9);
    wait_quiet("errors, dequeues across the wrap");
    expect_table(TABLE_QUEUE, 9, "errors, queue drained after the wrap");

    // tag_range and parity cannot be provoked here
    $display("errors: tag_range cannot occur with HANDLERS = %0d, every 6-bit tag names a handler", HANDLERS);
    $display("errors: parity is provoked only by the probe bench, since every bank word is written with good parity");
    settle_and_check("errors end");
    same_cycle_events();
  endtask

  //----------------------------------------------------------------------------------------------
  // design-review cases
  //----------------------------------------------------------------------------------------------
  task automatic test_dr_cases();
    longint tasks_before;

    for (int h = 0; h < 64; h++) route(h, TO_RAMP);

    // DR-1: ready falls in the cycle a task appears and stays low for 100 cycles
    for (int h = 0; h < 10; h++) program_handler(h, 1, 0);
    u_core.ready_mode = u_core.READY_DROP;
    u_core.drop_cycles = 100;
    for (int h = 0; h < 10; h++) send(h % 5, make(h % 5, COUNT_ONLY, h));
    wait_quiet("DR-1, ready dropped for 100 cycles", 4000);
    if (u_core.transfers != 10) fail($sformatf("DR-1: 10 ready handlers gave %0d tasks", u_core.transfers));

    // DR-1: ready toggling every cycle, then random, with many handlers re-readied
    for (int h = 10; h < 40; h++) program_handler(h, $urandom_range(1, 2), $urandom_range(0, 3));
    for (int mode = 1; mode <= 2; mode++) begin
      tasks_before = u_core.transfers;
      u_core.ready_mode = mode;
      for (int i = 0; i < 300; i++) send(i % 5, make(i % 5, COUNT_ONLY, $urandom_range(0, 39)));
      wait_quiet("DR-1, ready toggling");
      $display("DR-1: ready mode %0d gave %0d tasks", mode, u_core.transfers - tasks_before);
    end
    u_core.ready_mode = u_core.READY_ALWAYS;
    expect_states(0, 39, "DR-1 end");

    // DR-2: 200 wavelets to a fan-in 1 handler give 200 tasks, in two streams of one wavelet per cycle
    program_handler(42, 1, 3);
    tasks_before = u_core.transfers;
    for (int burst = 0; burst < 2; burst++) begin
      for (int i = 0; i < 100; i++) send(3, make(3, COUNT_ONLY, 42));
      wait_quiet("DR-2, fan-in 1 stream");
    end
    if (model.tasks[42] != 200 || u_core.transfers - tasks_before != 200)
      fail($sformatf("DR-2: 200 wavelets to a fan-in 1 handler gave %0d tasks", u_core.transfers - tasks_before));
    expect_table(TABLE_STATE, 42, "DR-2 after the stream");

    // DR-2: fan-in 4 with the producers two rounds ahead of the re-arm
    program_handler(43, 4, 1);
    u_core.hold_rearm[43] = 1;
    for (int i = 0; i < 4; i++) begin
      send(0, make(0, COUNT_ONLY, 43));
      send(1, make(1, COUNT_ONLY, 43));
      send(4, make(4, COUNT_ONLY, 43));
    end
    wait_quiet("DR-2, rounds ahead");
    expect_table(TABLE_STATE, 43, "DR-2, count two rounds below zero");
    for (int round = 0; round < 3; round++) begin
      u_core.manual_done.push_back(43);
      wait_quiet("DR-2, re-arm");
      expect_table(TABLE_STATE, 43, "DR-2, after a re-arm");
    end
    if (model.tasks[43] != 3) fail($sformatf("DR-2: three rounds of fan-in 4 gave %0d tasks", model.tasks[43]));
    u_core.hold_rearm[43] = 0;

    // DR-4: a single ready handler gives exactly one task
    program_handler(44, 1, 0);
    u_core.hold_rearm[44] = 1;
    send(2, make(2, COUNT_ONLY, 44));
    step(200);
    if (model.tasks[44] != 1) fail($sformatf("DR-4: a single ready handler gave %0d tasks", model.tasks[44]));
    expect_table(TABLE_STATE, 44, "DR-4, locked after its one task");
    u_core.manual_done.push_back(44);
    wait_quiet("DR-4, re-arm");
    expect_table(TABLE_STATE, 44, "DR-4, unlocked by the re-arm");
    u_core.hold_rearm[44] = 0;

    // DR-7: fan-in 40, dispatch held, the 25th early store finds the queue full
    program_handler(45, 40, 0, 40);
    model.ordered[45] = 1;
    u_core.ready_mode = u_core.READY_LOW;
    for (int i = 0; i < 80; i++) begin
      send(i % 5, make(i % 5, COUNT_STORE, 45));
      step(8);
    end
    step(40);
    if (!core_task_valid || core_task_handler != 45) fail("DR-7: the task of handler 45 is not offered");
    // the offered task was nominated, so its ready bit is already clear
    expect_value(TABLE_STATE, 45, model.table_value(TABLE_STATE, 45) & ~28'h200, "DR-7, count after the early stores");
    expect_table(TABLE_QUEUE, 45, "DR-7, full queue");
    expect_errors("DR-7, queue_full");
    u_core.ready_mode = u_core.READY_ALWAYS;
    wait_quiet("DR-7, both rounds");
    if (model.tasks[45] != 2) fail($sformatf("DR-7: two rounds gave %0d tasks", model.tasks[45]));
    if (u_core.words_of[45] != QUEUE_DEPTH || u_core.empties_of[45] != 80 - QUEUE_DEPTH)
      fail($sformatf("DR-7: the core found %0d words and %0d empty slots, expected %0d and %0d", u_core.words_of[45],
                     u_core.empties_of[45], QUEUE_DEPTH, 80 - QUEUE_DEPTH));
    expect_table(TABLE_STATE, 45, "DR-7 end");
    expect_table(TABLE_QUEUE, 45, "DR-7 end");
    clear_errors();
    settle_and_check("DR cases end");
  endtask

  //----------------------------------------------------------------------------------------------
  // priority levels and round-robin within a level
  //----------------------------------------------------------------------------------------------
  int level_of [HANDLERS] = '{default: 0};
  int order[$];

  task automatic test_priority();
    logic [27:0] data;
    int          in_pipeline[$];
    int          held;
    longint      start_transfers;
    longint      late_mark;
    int          late_position;

    for (int h = 0; h < 64; h++) route(h, TO_RAMP);
    u_core.ready_mode = u_core.READY_LOW;

    // fillers at level 0 fill the dispatch pipeline
    for (int h = 0; h < 16; h++) program_handler(h, 1, 0);
    for (int h = 0; h < 16; h++) send(INJECTION, make(4, COUNT_ONLY, h));
    step(80);
    for (int h = 0; h < 16; h++) begin
      ring_read(TABLE_STATE, h, data);
      if (data === 28'h100) in_pipeline.push_back(h);
      else if (data !== 28'h300) fail($sformatf("priority: filler %0d in state %03h", h, data));
    end
    held = in_pipeline.size();
    $display("priority: %0d handlers held in the dispatch pipeline", held);
    if (held == 0 || held > 12) fail($sformatf("priority: %0d handlers nominated while dispatch was held", held));

    // three groups become ready while dispatch is held
    for (int h = 0; h < 16; h++) level_of[h] = 0;
    for (int h = 16; h < 40; h++) begin
      level_of[h] = 3 - (h - 16) / 8;
      program_handler(h, 1, level_of[h]);
    end
    for (int i = 0; i < 24; i++) send(i % 5, make(i % 5, COUNT_ONLY, 39 - (i * 7) % 24));
    step(80);
    // a level written while the handler is ready takes effect at once
    ring_write(TABLE_PRIORITY, 38, 28'd3);
    level_of[38] = 3;
    step(20);

    start_transfers = u_core.transfers;
    u_core.ready_mode = u_core.READY_ALWAYS;
    wait_quiet("priority drain");
    order.delete();
    for (int i = int'(start_transfers); i < u_core.task_log.size(); i++) order.push_back(u_core.task_log[i]);
    if (order.size() != 40) fail($sformatf("priority: 40 ready handlers gave %0d tasks", order.size()));
    foreach (in_pipeline[i]) begin
      int found = 0;
      for (int j = 0; j < held && j < order.size(); j++) if (order[j] == in_pipeline[i]) found = 1;
      if (!found) fail($sformatf("priority: handler %0d was nominated first but not dispatched first", in_pipeline[i]));
    end
    for (int i = held + 1; i < order.size(); i++)
      if (level_of[order[i]] > level_of[order[i - 1]])
        fail($sformatf("priority: handler %0d at level %0d went after handler %0d at level %0d", order[i],
                       level_of[order[i]], order[i - 1], level_of[order[i - 1]]));
    check_rotation(held);

    // a handler that becomes ready among twelve busy ones at its level waits less than HANDLERS nominations,
    // once above them and once below them in index
    for (int victim = 60; victim >= 40; victim -= 20) begin
      for (int h = 48; h < 61; h++) program_handler(h, 1, 2);
      for (int h = 40; h < 42; h++) program_handler(h, 1, 2);
      for (int i = 0; i < 800; i++) send(i % 4, make(i % 4, COUNT_ONLY, 48 + i % 12));
      step(150);
      late_mark = u_core.transfers;
      send(INJECTION, make(4, COUNT_ONLY, victim));
      wait_quiet("priority fairness");
      late_position = -1;
      for (int i = int'(late_mark); i < u_core.task_log.size(); i++)
        if (u_core.task_log[i] == victim && late_position < 0) late_position = i - int'(late_mark);
      $display("priority: handler %0d waited %0d nominations beside twelve busy handlers", victim, late_position);
      if (late_position < 0) fail($sformatf("priority: handler %0d was not dispatched", victim));
      else if (late_position > HANDLERS - 1 + 12)
        fail($sformatf("priority: handler %0d waited %0d nominations within its level", victim, late_position));
    end

    // each level's round-robin position, once with fillers at level 0 and once at level 3
    for (int filler_level = 0; filler_level <= 3; filler_level += 3) check_positions(filler_level);
    settle_and_check("priority end");
  endtask

  // Every level except the fillers' one first nominates its middle handler 30 + level alone. Its low handler (the
  // level) and high handler (60 + level) then go ready together behind a held dispatch, and the high one must go
  // first. After rst_n in mid-traffic, with every position between the two, the low one must go first.
  task automatic check_positions(int filler_level);
    for (int level = 0; level < 4; level++) begin
      if (level == filler_level) continue;
      program_handler(level, 1, level);
      program_handler(30 + level, 1, level);
      program_handler(60 + level, 1, level);
      send(INJECTION, make(4, COUNT_ONLY, 30 + level));
    end
    wait_quiet("priority, middle handlers");
    release_pairs(filler_level);
    for (int level = 0; level < 4; level++)
      if (level != filler_level)
        expect_first(60 + level, level, $sformatf("level %0d last nominated handler %0d", level, 30 + level));

    // traffic at every level on handlers 40 to 55, and rst_n while it runs
    for (int h = 40; h < 56; h++) program_handler(h, 1, h % 4);
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < INPUTS; p++) send(p, make(p, COUNT_ONLY, $urandom_range(40, 55)));
    step(120);
    if (queued() == 0) fail("priority: the traffic ended before the fabric reset");
    fabric_reset_in_traffic();
    wait_quiet("priority, after the fabric reset");

    for (int h = 0; h < 64; h++) route(h, TO_RAMP);
    for (int level = 0; level < 4; level++) begin
      if (level == filler_level) continue;
      program_handler(level, 1, level);
      program_handler(60 + level, 1, level);
    end
    release_pairs(filler_level);
    for (int level = 0; level < 4; level++)
      if (level != filler_level) expect_first(level, 60 + level, $sformatf("level %0d served first after rst_n", level));
  endtask

  // sixteen fillers hold the dispatch, the pairs go ready behind them, and the tasks after the release are kept
  task automatic release_pairs(int filler_level);
    longint mark;
    u_core.ready_mode = u_core.READY_LOW;
    for (int h = 8; h < 24; h++) program_handler(h, 1, filler_level);
    for (int h = 8; h < 24; h++) send(INJECTION, make(4, COUNT_ONLY, h));
    step(80);
    for (int level = 0; level < 4; level++) begin
      if (level == filler_level) continue;
      send(INJECTION, make(4, COUNT_ONLY, level));
      send(INJECTION, make(4, COUNT_ONLY, 60 + level));
    end
    step(40);
    for (int level = 0; level < 4; level++) begin
      if (level == filler_level) continue;
      expect_table(TABLE_STATE, level, "priority, low handler ready behind the held dispatch");
      expect_table(TABLE_STATE, 60 + level, "priority, high handler ready behind the held dispatch");
    end
    mark = u_core.transfers;
    u_core.ready_mode = u_core.READY_ALWAYS;
    wait_quiet("priority, pairs released");
    order.delete();
    for (int i = int'(mark); i < u_core.task_log.size(); i++) order.push_back(u_core.task_log[i]);
  endtask

  function automatic void expect_first(int first, int second, string where);
    int first_at = -1;
    int second_at = -1;
    foreach (order[i]) begin
      if (order[i] == first && first_at < 0) first_at = i;
      if (order[i] == second && second_at < 0) second_at = i;
    end
    if (first_at < 0 || second_at < 0 || first_at > second_at)
      fail($sformatf("priority: %s, handler %0d was task %0d and handler %0d task %0d of those released, expected %0d first",
                     where, first, first_at, second, second_at, first));
  endfunction

  // rst_n with traffic in flight; the neighbours drop what they still had to send
  task automatic fabric_reset_in_traffic();
    fabric_reset_assert();
    set_garbage(1);
    u_north.send_queue.delete();
    u_south.send_queue.delete();
    u_east.send_queue.delete();
    u_west.send_queue.delete();
    step(30);
    set_garbage(0);
    step();
    fabric_reset_release();
    check_initial_credits();
  endtask

  // inside each level the order is one round-robin pass: ascending, starting anywhere
  function automatic void check_rotation(int from);
    int descents;
    int run_start;
    run_start = from;
    for (int i = from; i <= order.size(); i++) begin
      if (i == order.size() || (i > run_start && level_of[order[i]] != level_of[order[run_start]])) begin
        descents = 0;
        for (int j = run_start + 1; j < i; j++) if (order[j] < order[j - 1]) descents++;
        if (descents > 1 || (descents == 1 && order[i - 1] > order[run_start]))
          fail($sformatf("priority: level %0d was not served in round-robin order", level_of[order[run_start]]));
        run_start = i;
      end
    end
  endfunction

  //----------------------------------------------------------------------------------------------
  // dequeue: empty responses, order, a burst on one bank against arrivals
  //----------------------------------------------------------------------------------------------
  task automatic test_dequeue();
    int count;

    for (int h = 0; h < 64; h++) route(h, TO_RAMP);

    // empty queues answer empty with data 0, four cycles after a request without contention
    u_core.min_latency = 1 << 30;
    u_core.max_latency = 0;
    for (int h = 0; h < 64; h += 5) begin
      u_core.manual_deq.push_back(h);
      step(8);
    end
    wait_quiet("dequeue, empty queues");
    if (u_core.empties != 13) fail($sformatf("dequeue: 13 requests to empty queues gave %0d empty responses", u_core.empties));
    if (u_core.min_latency != 4 || u_core.max_latency != 4)
      fail($sformatf("dequeue: responses without contention took %0d to %0d cycles, specified 4", u_core.min_latency,
                     u_core.max_latency));

    // back-to-back requests to different banks keep the same latency
    u_core.min_latency = 1 << 30;
    u_core.max_latency = 0;
    for (int h = 0; h < 16; h++) u_core.manual_deq.push_back((h * 7) % 16 + 16 * (h % 4));
    wait_quiet("dequeue, back-to-back requests");
    if (u_core.max_latency > 4 + 2)
      fail($sformatf("dequeue: back-to-back requests to idle banks took up to %0d cycles", u_core.max_latency));

    // spaced stores keep their order; requests at full rate across handlers
    for (int h = 16; h < 32; h++) begin
      ring_write(TABLE_FAN_IN, h, 28'd127);
      model.ordered[h] = 1;
    end
    for (int i = 0; i < 96; i++) begin
      send(i % 5, make(i % 5, STORE_ONLY, 16 + i % 16));
      step(8);
    end
    wait_quiet("dequeue, ordered stores");
    expect_queues(16, 31, "dequeue, queues loaded");
    for (int i = 0; i < 112; i++) u_core.manual_deq.push_back(16 + (i * 5) % 16);
    wait_quiet("dequeue, ordered drain");
    expect_queues(16, 31, "dequeue, queues drained");

    // a dequeue burst on bank 3 while both lanes store into bank 3 at full rate
    for (int h = 3; h < 64; h += 16) begin
      ring_write(TABLE_FAN_IN, h, 28'd127);
      model.ordered[h] = 0;
    end
    for (int i = 0; i < 56; i++)
      for (int p = 0; p < LINKS; p++) send(p, make(p, STORE_ONLY, 3 + 16 * ((i + p) % 4)));
    step(20);
    u_core.max_response_gap = 0;
    for (int i = 0; i < 60; i++) u_core.manual_deq.push_back(3);
    wait_quiet("dequeue, burst against arrivals");
    if (u_core.words_of[3] + u_core.empties_of[3] != 60) fail("dequeue: the burst on bank 3 was not answered");
    $display("dequeue: longest wait for a response during the burst on bank 3: %0d cycles", u_core.max_response_gap);
    if (u_core.max_response_gap > 8)
      fail($sformatf("dequeue: a request on a bank busy with arrivals waited %0d cycles", u_core.max_response_gap));
    expect_queues(3, 3, "dequeue, bank 3 handler after the burst");
    for (int h = 3; h < 64; h += 16) begin
      count = model.stored[h].size();
      for (int i = 0; i < count + 1; i++) u_core.manual_deq.push_back(h);
    end
    wait_quiet("dequeue, bank 3 drained");
    expect_queues(0, 63, "dequeue end");

    // counted stores: the operands of a task are there when the core dequeues them
    for (int h = 32; h < 48; h++) program_handler(h, $urandom_range(1, 4), $urandom_range(0, 3), 0);
    for (int h = 32; h < 48; h++) model.operands[h] = model.fan_in[h];
    for (int i = 0; i < 400; i++) send(i % 5, make(i % 5, COUNT_STORE, 32 + $urandom_range(0, 15)));
    settle_and_check("dequeue, counted stores");
    expect_queues(32, 47, "dequeue, counted stores");
    expect_states(32, 47, "dequeue, counted stores");
  endtask

  //----------------------------------------------------------------------------------------------
  // every handler and queue: re-arm rules, saturation, pointers, entry counts and full queues
  //----------------------------------------------------------------------------------------------
  function automatic int parity_of(int value);
    return $countones(value) % 2;
  endfunction

  task automatic test_handlers();
    int depth [HANDLERS];

    for (int h = 0; h < 64; h++) begin
      route(h, TO_RAMP);
      program_handler(h, 1, h % 4);
      u_core.hold_rearm[h] = 1;
    end

    // a handler and every handler one index bit away are locked in turn; idle ones are re-armed first
    for (int phase = 0; phase < 2; phase++) begin
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) send(h % 5, make(h % 5, COUNT_ONLY, h));
      wait_quiet("handlers, half locked");
      for (int h = 0; h < 64; h++) if (parity_of(h) != phase) u_core.manual_done.push_back(h);
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) u_core.manual_done.push_back(h);
      wait_quiet("handlers, re-armed");
      expect_states(0, 63, "handlers, after legal and illegal re-arms");
      expect_errors("handlers, illegal re-arms");
      clear_errors();
    end

    // a legal re-arm while the handlers one index bit away wait ready behind a held dispatch
    for (int phase = 0; phase < 2; phase++) begin
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) send(h % 5, make(h % 5, COUNT_ONLY, h));
      wait_quiet("handlers, half dispatched");
      u_core.ready_mode = u_core.READY_LOW;
      for (int h = 0; h < 64; h++) if (parity_of(h) != phase) send(h % 5, make(h % 5, COUNT_ONLY, h));
      step(100);
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) u_core.manual_done.push_back(h);
      wait (u_core.manual_done.size() == 0);
      step(10);
      expect_errors("handlers, re-arms beside ready handlers");
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) expect_table(TABLE_STATE, h, "handlers, re-armed beside ready handlers");
      u_core.ready_mode = u_core.READY_ALWAYS;
      wait_quiet("handlers, other half dispatched");
      for (int h = 0; h < 64; h++) if (parity_of(h) != phase) u_core.manual_done.push_back(h);
      wait_quiet("handlers, other half re-armed");
    end

    // half the handlers sit at -128 while the other half count on both lanes, then all of them hold at -128
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 129; i++)
        for (int h = 0; h < 64; h++) if (parity_of(h) == phase) send((h + i) % 5, make((h + i) % 5, COUNT_ONLY, h));
      wait_quiet("handlers, half at -128");
      for (int i = 0; i < 4; i++)
        for (int h = 0; h < 64; h++) if (parity_of(h) != phase) send((h + i) % 5, make((h + i) % 5, COUNT_ONLY, h));
      wait_quiet("handlers, counting beside -128");
      expect_errors("handlers, counting beside handlers at -128");
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) send(h % 5, make(h % 5, COUNT_ONLY, h));
      wait_quiet("handlers, saturation");
      for (int h = 0; h < 64; h++) if (parity_of(h) == phase) expect_table(TABLE_STATE, h, "handlers, saturated");
      expect_errors("handlers, count overflow");
      clear_errors();
      for (int h = 0; h < 64; h++) ring_write(TABLE_FAN_IN, h, 28'(1 + h % 3));
    end
    expect_states(0, 63, "handlers, armed again");

    // queues at several pointer positions; neighbours in index hold different counts
    for (int round = 0; round < 3; round++) begin
      for (int h = 0; h < 64; h++) depth[h] = 2 + parity_of(h) + round;
      for (int i = 0; i < 5; i++)
        for (int h = 0; h < 64; h++) if (i < depth[h]) send((h + i) % 5, make((h + i) % 5, STORE_ONLY, h));
      wait_quiet("handlers, stores");
      if (round != 1) expect_queues(0, 63, "handlers, entries held");
      for (int h = 0; h < 64; h++)
        for (int i = 0; i <= depth[h]; i++) u_core.manual_deq.push_back(h);
      wait_quiet("handlers, queues drained");
    end
    if (u_core.empties != 3 * 64) fail($sformatf("handlers: drained queues gave %0d empty responses, expected 192", u_core.empties));

    // in every bank two queues full: a store into the queue beside a full one sets no error, a store into it does
    for (int layout = 0; layout < 2; layout++) begin
      for (int h = 0; h < 64; h++) model.ordered[h] = 1;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        for (int b = 0; b < 16; b++) begin
          send(INJECTION, make(4, STORE_ONLY, b + 16 * layout));
          send(INJECTION, make(4, STORE_ONLY, b + 16 * (layout + 2)));
        end
      wait_quiet("handlers, queues filled");
      expect_errors("handlers, queues filled to the brim");
      if (layout == 0) expect_queues(0, 63, "handlers, two full queues in every bank");
      for (int b = 0; b < 16; b++) begin
        send(INJECTION, make(4, STORE_ONLY, b + 16 * (layout ^ 1)));
        send(INJECTION, make(4, STORE_ONLY, b + 16 * ((layout ^ 1) + 2)));
        wait_quiet("handlers, stores beside full queues");
        expect_errors("handlers, stores beside full queues");
        for (int group = layout; group < 4; group += 2) begin
          send(INJECTION, make(4, STORE_ONLY, b + 16 * group));
          wait_quiet("handlers, store into a full queue");
          expect_errors("handlers, store into a full queue");
          clear_errors();
        end
      end
      for (int h = 0; h < 64; h++)
        for (int i = 0; i <= model.stored[h].size(); i++) u_core.manual_deq.push_back(h);
      wait_quiet("handlers, full queues drained");
    end
    expect_queues(0, 63, "handlers end");
    clear_errors();
    settle_and_check("handlers end");
  endtask

  //----------------------------------------------------------------------------------------------
  // multicast routing with random masks, back-pressure and every control value
  //----------------------------------------------------------------------------------------------
  task automatic test_multicast();
    logic [4:0] mask;

    for (int t = 0; t < 64; t++) begin
      mask = 5'($urandom());
      if (t < 4) mask = 5'd0;
      if (t >= 4 && t < 8) mask = 5'b11111;
      route(t, mask);
    end
    for (int h = 0; h < 64; h++)
      if (model.route[h][RAMP]) program_handler(h, $urandom_range(1, 3), $urandom_range(0, 3), 0);
    set_drain_percent(70);
    set_send_percent(80);
    u_core.ready_mode = u_core.READY_RANDOM;
    for (int i = 0; i < 500; i++)
      for (int p = 0; p < INPUTS; p++) send(p, make(p, 2'($urandom()), $urandom_range(0, 63)));
    settle_and_check("multicast");
    set_drain_percent(100);
    set_send_percent(100);
    u_core.ready_mode = u_core.READY_ALWAYS;
    for (int h = 0; h < 64; h++)
      for (int i = 0; i < model.stored[h].size() + 1; i++) u_core.manual_deq.push_back(h);
    wait_quiet("multicast, queues drained");
    expect_queues(0, 63, "multicast end");
    expect_states(0, 63, "multicast end");
    for (int o = 0; o < LINKS; o++)
      $display("multicast: %s delivered %0d", output_name(o), model.delivered[o]);
  endtask

  //----------------------------------------------------------------------------------------------
  // review: one case for each finding of the second design review, with a fabric reset between cases
  //----------------------------------------------------------------------------------------------
  int case_errors_before;

  task automatic case_begin();
    case_errors_before = errors_seen;
    case_error = "";
  endtask

  task automatic case_end(int id, string what);
    bit passed;
    clean_slate();
    passed = errors_seen == case_errors_before;
    $display("CASE SR-%0d %s %s%s", id, passed ? "PASS" : "FAIL", what, passed ? "" : {": ", case_error});
  endtask

  // A case that fails leaves wavelets, tasks or requests behind, so every case ends with a fabric reset.
  task automatic clean_slate();
    u_north.send_queue.delete();
    u_south.send_queue.delete();
    u_east.send_queue.delete();
    u_west.send_queue.delete();
    u_core.inj_queue.delete();
    u_core.manual_deq.delete();
    u_core.manual_done.delete();
    u_core.ready_mode = u_core.READY_ALWAYS;
    u_core.want_up = 1;
    for (int h = 0; h < HANDLERS; h++) u_core.hold_rearm[h] = 0;
    set_send_percent(100);
    set_drain_percent(100);
    fabric_reset_assert();
    step(5);
    fabric_reset_release();
    check_initial_credits();
  endtask

  // two wavelets on two inputs in the same cycle
  task automatic send_pair(int first_port, logic [39:0] first, int second_port, logic [39:0] second, string where);
    send(first_port, first);
    send(second_port, second);
    step(2);
    if (port_peer_send(first_port) != port_peer_send(second_port))
      fail($sformatf("%s: the two wavelets left their neighbours %0d cycles apart", where,
                     port_peer_send(second_port) - port_peer_send(first_port)));
  endtask

  task automatic drain_queue(int h, string where);
    int count;
    count = model.stored[h].size();
    for (int i = 0; i <= count; i++) u_core.manual_deq.push_back(h);
    wait_quiet(where, 3000);
  endtask

  // SR-1: two counted arrivals for one handler reach the two ramp lanes in one cycle
  task automatic review_sr1();
    logic [1:0] kinds [3][2] = '{'{COUNT_STORE, COUNT_ONLY}, '{COUNT_ONLY, COUNT_ONLY}, '{STORE_ONLY, COUNT_ONLY}};
    int         tasks_before;
    int         words_before;
    int         counted;
    int         stores;
    string      where;

    case_begin();
    route(5, TO_RAMP);
    for (int pair = 0; pair < 3; pair++) begin
      for (int swap = 0; swap < 2; swap++) begin
        where = $sformatf("SR-1, controls %02b from north and %02b from south in one cycle", kinds[pair][swap],
                          kinds[pair][1 - swap]);
        program_handler(5, 2, 0);
        tasks_before = model.tasks[5];
        words_before = u_core.words_of[5];
        counted = (kinds[pair][0][1] ? 1 : 0) + (kinds[pair][1][1] ? 1 : 0);
        stores = (kinds[pair][0][0] ? 1 : 0) + (kinds[pair][1][0] ? 1 : 0);
        send_pair(0, make(0, kinds[pair][swap], 5), 1, make(1, kinds[pair][1 - swap], 5), where);
        wait_quiet(where, 3000);
        if (model.tasks[5] - tasks_before != (counted == 2 ? 1 : 0))
          fail($sformatf("%s: %0d counts on fan-in 2 gave %0d tasks", where, counted, model.tasks[5] - tasks_before));
        expect_table(TABLE_STATE, 5, where);
        expect_table(TABLE_QUEUE, 5, where);
        drain_queue(5, where);
        if (u_core.words_of[5] - words_before != stores)
          fail($sformatf("%s: %0d stores gave %0d words", where, stores, u_core.words_of[5] - words_before));
      end
    end

    // both lanes count one handler at full rate for 24 cycles, once one round and once a round per wavelet
    route(6, TO_RAMP);
    route(7, TO_RAMP);
    program_handler(6, 48, 1);
    program_handler(7, 1, 2);
    u_core.hold_rearm[6] = 1;
    for (int i = 0; i < 24; i++) begin
      send(0, make(0, COUNT_ONLY, 6));
      send(1, make(1, COUNT_ONLY, 6));
      send(2, make(2, COUNT_ONLY, 7));
      send(3, make(3, COUNT_ONLY, 7));
    end
    wait_quiet("SR-1, two streams on one handler", 3000);
    if (model.tasks[6] != 1 || model.tasks[7] != 48)
      fail($sformatf("SR-1: 48 counts gave %0d tasks on fan-in 48 and %0d on fan-in 1, expected 1 and 48",
                     model.tasks[6], model.tasks[7]));
    expect_states(5, 7, "SR-1, after the streams");
    expect_errors("SR-1");
    case_end(1, "two arrivals for one handler in one cycle: counts, tasks and stores kept");
  endtask

  // SR-2: wavelets of one handler from one sender that take different ramp lanes
  task automatic review_sr2();
    int sources [5][2] = '{'{0, 1}, '{16, 17}, '{32, 33}, '{48, 49}, '{2, 18}};
    int list[$];

    case_begin();
    route(0, TO_RAMP);
    route(5, TO_RAMP);
    ring_write(TABLE_FAN_IN, 0, 28'd127);
    ring_write(TABLE_FAN_IN, 5, 28'd127);

    // North stores into bank 0 at full rate while the core dequeues handler 0, so the dequeue reserves bank 0
    // every few cycles and lane 0 falls behind. West sends W1 and W2 of handler 5 in consecutive cycles, W1 in a
    // gap of the north stream so it takes lane 0, W2 beside a north store so it takes lane 1.
    for (int lead = 0; lead < 4; lead++) begin
      for (int gap = 8; gap < 20; gap++) begin
        model.ordered[0] = 1;
        model.ordered[5] = 1;
        for (int i = 0; i < 32; i++) begin
          if (i == lead + 6) for (int r = 0; r < 8; r++) u_core.manual_deq.push_back(0);
          if (i != gap) send(0, make(0, STORE_ONLY, 0));
          if (i == gap || i == gap + 1) send(3, make(3, STORE_ONLY, 5));
          step();
        end
        wait_quiet("SR-2, two lanes behind a dequeue", 3000);
        drain_queue(5, "SR-2, handler 5 in order");
        drain_queue(0, "SR-2, handler 0 in order");
      end
    end

    // Random streams from every input, each input with handlers of its own in three banks, against dequeues of
    // the same handlers. Every queue has one source, so its order is exact.
    for (int p = 0; p < INPUTS; p++)
      for (int j = 0; j < 2; j++) begin
        route(sources[p][j], TO_RAMP);
        ring_write(TABLE_FAN_IN, sources[p][j], 28'd127);
        list.push_back(sources[p][j]);
      end
    for (int round = 0; round < 4; round++) begin
      foreach (list[i]) model.ordered[list[i]] = 1;
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < INPUTS; p++) send(p, make(p, STORE_ONLY, sources[p][$urandom_range(0, 1)]));
      for (int i = 0; i < 40; i++) begin
        step($urandom_range(0, 2));
        u_core.manual_deq.push_back(list[$urandom_range(0, list.size() - 1)]);
      end
      wait_quiet("SR-2, random streams", 3000);
      foreach (list[i]) drain_queue(list[i], "SR-2, random streams drained");
    end
    expect_queues(0, 63, "SR-2 end");
    expect_errors("SR-2");
    case_end(2, "one sender's wavelets of one handler stored in the order they reached the ramp");
  endtask

  // SR-3: the core leaves reset after the block, and resets alone in mid-traffic
  task automatic review_sr3();
    longint rise;
    longint credits_before;
    longint injected_before;
    int     seen;

    case_begin();

    // the core leaves reset 20 cycles after the block
    u_core.want_up = 0;
    fabric_reset_assert();
    step(5);
    fabric_reset_release();
    check_initial_credits();
    to_cycle(link_up_rises + 20);
    credits_before = u_core.inj_credits_in;
    u_core.want_up = 1;
    step(14);
    rise = u_core.up_cycle;
    seen = 0;
    foreach (u_core.inj_credit_cycles[i]) begin
      if (u_core.inj_credit_cycles[i] <= rise) continue;
      if (u_core.inj_credit_cycles[i] != rise + 2 + seen)
        fail($sformatf("SR-3: injection credit %0d came %0d cycles after core_inj_peer_up rose, expected %0d", seen,
                       u_core.inj_credit_cycles[i] - rise, 2 + seen));
      seen++;
    end
    if (seen != BUFFER_ENTRIES)
      fail($sformatf("SR-3: the core got %0d injection credits after it left reset, expected 8", seen));
    route(20, TO_RAMP | TO_EAST);
    program_handler(20, 1, 0);
    for (int i = 0; i < 16; i++) send(INJECTION, make(4, COUNT_ONLY, 20));
    wait_quiet("SR-3, injection after a late core", 3000);
    if (model.tasks[20] != 16) fail($sformatf("SR-3: 16 injected rounds after a late core gave %0d tasks", model.tasks[20]));
    expect_full_credits("SR-3, late core");

    // the core resets alone while every input sends; the block keeps its state and the core's queue waits
    for (int t = 40; t < 48; t++) begin
      route(t, TO_RAMP | 5'($urandom_range(0, 15)));
      program_handler(t, 1, t % 4);
    end
    for (int t = 48; t < 56; t++) route(t, 5'($urandom_range(1, 15)));
    injected_before = u_core.injected;
    set_drain_percent(90);
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < INPUTS; p++) send(p, make(p, COUNT_ONLY, $urandom_range(40, 55)));
    step(100);
    u_core.want_up = 0;
    step(20);
    credits_before = u_core.inj_credits_in;
    if (u_core.inj_queue.size() == 0) fail("SR-3: the injection traffic ended before the core's reset");
    u_core.want_up = 1;
    step(30);
    rise = u_core.up_cycle;
    if (u_core.inj_credits_in == credits_before)
      fail("SR-3: no injection credit within 30 cycles of the core leaving reset");
    else if (u_core.inj_credit_cycles[credits_before] < rise + 2)
      fail($sformatf("SR-3: the first credit after the core's reset came %0d cycles after core_inj_peer_up rose",
                     u_core.inj_credit_cycles[credits_before] - rise));
    wait_quiet("SR-3, after the core's own reset", 5000);
    if (u_core.injected - injected_before != 150)
      fail($sformatf("SR-3: the core injected %0d of its 150 wavelets", u_core.injected - injected_before));
    expect_full_credits("SR-3, core reset alone");
    expect_states(40, 47, "SR-3, core reset alone");
    expect_errors("SR-3");
    case_end(3, "core leaves reset after the block and resets alone; injection credits and traffic resume");
  endtask

  // SR-4: rst_n falls at every stage of a wavelet's trip through the block, and ring_rst_n pulses
  task automatic review_sr4();
    longint asserted;

    case_begin();
    for (int phase = 0; phase < 2; phase++) begin
      for (int stage = 0; stage < 8; stage++) begin
        route(30, TO_SOUTH | TO_EAST);
        route(31, TO_WEST | TO_RAMP);
        program_handler(31, 1, 0);
        for (int i = 0; i < 40; i++) begin
          send(0, make(0, i % 3 == 0 ? COUNT_ONLY : STORE_ONLY, i % 3 == 0 ? 31 : 30));
          send(1, make(1, COUNT_ONLY, 30 + i % 2));
        end
        step(12 + stage);

        // a pulse of three cycles, falling a quarter or three quarters of a period after the falling edge
        if (phase == 1) #(2 * quarter);
        fabric_reset_fall();
        step(phase == 1 ? 4 : 3);
        fabric_reset_rise();
        u_north.send_queue.delete();
        u_south.send_queue.delete();
        step();
        wait (!clear_pending);
        model.fabric_down = 0;
        check_initial_credits();

        // traffic through the same routes afterwards
        route(30, TO_SOUTH | TO_EAST);
        route(31, TO_WEST | TO_RAMP);
        program_handler(31, 1, 0);
        for (int i = 0; i < 8; i++) send(i % 5, make(i % 5, COUNT_ONLY, 30 + i % 2));
        wait_quiet($sformatf("SR-4, after rst_n at stage %0d", stage), 3000);
        expect_full_credits($sformatf("SR-4, after rst_n at stage %0d", stage));
      end
    end

    // ring_rst_n pulses of three ring cycles after a write was taken, and an access in the first cycle after
    for (int k = 0; k < 2; k++) begin
      ring_write_taken(TABLE_ROUTE, 12, 28'(5'b10001 + k));
      repeat (k) @(negedge ring_clk);
      u_ring.assert_reset(asserted);
      repeat (2) @(negedge ring_clk);
      ring_reset_release_with_first_access();
      expect_table(TABLE_ROUTE, 12, "SR-4, ring reset of three cycles");
    end
    expect_errors("SR-4");
    case_end(4, "rst_n at every stage of a wavelet and 3-cycle pulses: no partial wavelet, outputs idle in 3 cycles");
  endtask

  // SR-5: a fan-in write empties the handler's queue, and a disabled handler keeps nothing
  task automatic review_sr5();
    logic [39:0] first;
    logic [39:0] stream[$];
    logic [27:0] data;
    int          held;
    int          count;
    int          words_before [HANDLERS];
    int          empties_before [HANDLERS];

    case_begin();

    // the review's sequence: W1 before the handler is armed, W2 completes the round, the core dequeues W2
    route(3, TO_RAMP);
    first = make(3, COUNT_STORE, 3);
    send(3, first);
    wait_quiet("SR-5, W1 before the fan-in write", 3000);
    program_handler(3, 1, 0, 1);
    send(3, make(3, COUNT_STORE, 3));
    wait_quiet("SR-5, W2 fires the task", 3000);
    if (model.tasks[3] != 1) fail($sformatf("SR-5: W2 gave %0d tasks", model.tasks[3]));
    expect_queues(3, 3, "SR-5, after W2 was dequeued");

    // stores and counts to a disabled handler leave nothing, then the armed handler starts empty
    route(7, TO_RAMP);
    for (int i = 0; i < 3; i++) send(i, make(i, STORE_ONLY, 7));
    for (int i = 0; i < 2; i++) send(4, make(4, COUNT_ONLY, 7));
    wait_quiet("SR-5, disabled handler", 3000);
    expect_table(TABLE_QUEUE, 7, "SR-5, stores to a disabled handler");
    expect_table(TABLE_STATE, 7, "SR-5, counts to a disabled handler");
    program_handler(7, 2, 0, 2);
    for (int i = 0; i < 2; i++) send(3, make(3, COUNT_STORE, 7));
    wait_quiet("SR-5, disabled handler armed", 3000);
    drain_queue(7, "SR-5, disabled handler armed");
    if (u_core.words_of[7] != 2 || u_core.empties_of[7] != 1)
      fail($sformatf("SR-5: the armed handler gave %0d words and %0d empty answers, expected 2 and 1",
                     u_core.words_of[7], u_core.empties_of[7]));

    // a handler that holds a round and an early store is armed again
    route(9, TO_RAMP);
    program_handler(9, 2, 0);
    u_core.hold_rearm[9] = 1;
    for (int i = 0; i < 3; i++) send(3, make(3, COUNT_STORE, 9));
    wait_quiet("SR-5, early store", 3000);
    expect_table(TABLE_QUEUE, 9, "SR-5, round and early store held");
    ring_write(TABLE_FAN_IN, 9, 28'd3);
    expect_table(TABLE_QUEUE, 9, "SR-5, queue after the fan-in write");
    expect_table(TABLE_STATE, 9, "SR-5, state after the fan-in write");
    model.ordered[9] = 1;
    for (int i = 0; i < 3; i++) send(3, make(3, COUNT_STORE, 9));
    wait_quiet("SR-5, new round", 3000);
    drain_queue(9, "SR-5, new round dequeued");
    expect_states(9, 9, "SR-5, new round");

    // A fan-in write lands inside a stream at one wavelet per cycle. Whatever came before it is gone, from the
    // count and from the queue together, and what came after is counted and stored in order.
    route(11, TO_RAMP);
    ring_write(TABLE_FAN_IN, 11, 28'd127);
    for (int i = 0; i < 80; i++) begin
      stream.push_back(make(3, COUNT_STORE, 11));
      send(3, stream[i]);
    end
    step(20);
    ring_write(TABLE_FAN_IN, 11, 28'd100);
    wait_quiet("SR-5, fan-in write inside a stream", 3000);
    ring_read(TABLE_QUEUE, 11, data);
    held = int'(data);
    ring_read(TABLE_STATE, 11, data);
    count = int'(8'(data[7:0]));
    if (data[9:8] != 2'b00 || 100 - count != held || held == 0 || held >= 80)
      fail($sformatf("SR-5: after a fan-in write of 100 inside 80 stores the queue holds %0d and the state is %03h",
                     held, data));
    model.stored[11].clear();
    for (int i = 80 - held; i < 80; i++) model.stored[11].push({8'(3), stream[i][31:0]});
    model.count[11] = count;
    model.popped[11] = 0;
    model.landed_min[11] = held;
    model.ordered[11] = 1;
    drain_queue(11, "SR-5, stores after the fan-in write");

    // Every handler is disabled with a fan-in write of 0, the armed ones included, and then gets a store-only and a
    // counted store. Each queue must read 0 entries before the dequeue, which must find it empty.
    for (int h = 0; h < HANDLERS; h++) begin
      route(h, TO_RAMP);
      ring_write(TABLE_FAN_IN, h, 28'd0);
    end
    for (int h = 0; h < HANDLERS; h++) begin
      send(h % INPUTS, make(h % INPUTS, STORE_ONLY, h));
      send((h + 1) % INPUTS, make((h + 1) % INPUTS, COUNT_STORE, h));
    end
    wait_quiet("SR-5, stores to every disabled handler", 3000);
    expect_queues(0, HANDLERS - 1, "SR-5, stores to every disabled handler");
    expect_states(0, HANDLERS - 1, "SR-5, counts to every disabled handler");
    for (int h = 0; h < HANDLERS; h++) begin
      words_before[h] = u_core.words_of[h];
      empties_before[h] = u_core.empties_of[h];
      u_core.manual_deq.push_back(h);
    end
    wait_quiet("SR-5, dequeue of every disabled handler", 3000);
    for (int h = 0; h < HANDLERS; h++)
      if (u_core.words_of[h] != words_before[h] || u_core.empties_of[h] != empties_before[h] + 1)
        fail($sformatf("SR-5: the dequeue of disabled handler %0d gave %0d words and %0d empty answers, expected 0 and 1",
                       h, u_core.words_of[h] - words_before[h], u_core.empties_of[h] - empties_before[h]));
    expect_errors("SR-5");
    case_end(5, "fan-in write empties the queue, stores to every disabled handler are discarded");
  endtask

  task automatic test_review();
    error_limit = 1000;
    review_sr1();
    review_sr2();
    review_sr3();
    review_sr4();
    review_sr5();
  endtask

  //----------------------------------------------------------------------------------------------
  // port monitor and ring timing for the cases placed at a planned cycle
  //----------------------------------------------------------------------------------------------
  // The ports record, at the rising edge where the block samples them, the cycle in which each wavelet was taken
  // and the last re-arm and dequeue requests. ring_clk is ten clk cycles at a fixed phase, so a ring write that the
  // host drives at a known falling edge of ring_clk reaches the clk side in a known cycle.
  bit          watching = 0;
  longint      taken_at [logic [39:0]];
  longint      done_at = -1;
  longint      dequeue_at = -1;
  longint      ring_fall_cycle = 0;
  logic [63:0] ring_watch_word = '0;
  longint      ring_watch_first = -1;

  always @(negedge ring_clk) ring_fall_cycle = cycle;

  always @(posedge clk) begin
    if (watching) begin
      if (north_rx_valid && north_peer_up) taken_at[north_rx_data] = cycle;
      if (south_rx_valid && south_peer_up) taken_at[south_rx_data] = cycle;
      if (east_rx_valid && east_peer_up) taken_at[east_rx_data] = cycle;
      if (west_rx_valid && west_peer_up) taken_at[west_rx_data] = cycle;
      if (core_inj_valid && core_inj_peer_up) taken_at[core_inj_data] = cycle;
      if (core_done_valid) done_at = cycle;
      if (core_deq_valid) dequeue_at = cycle;
    end
  end

  always @(posedge ring_clk)
    if (ring_in_valid && ring_in_data === ring_watch_word && ring_watch_first < 0) ring_watch_first = cycle;

  // a string operand of ?: would be padded to the longer one's width
  function automatic string text_if(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic longint ring_edge_from(longint earliest);
    longint fall;
    fall = ring_fall_cycle;
    while (fall < earliest) fall += 10;
    return fall;
  endfunction

  function automatic void watch_ring(logic [63:0] word);
    ring_watch_word = word;
    ring_watch_first = -1;
  endfunction

  // Start a ring write that the host drives at the ring falling edge of cycle `fall`, and return at once. The
  // stage samples it in cycle fall + 5.
  task automatic ring_write_from(int table_select, int index, logic [27:0] data, longint fall);
    wait (!u_ring.request_pending);
    if (cycle > fall - 9) fail($sformatf("ring write planned for cycle %0d set up too late, in cycle %0d", fall, cycle));
    to_cycle(fall - 9);
    watch_ring(u_ring.command(OPERATION_WRITE, table_select, index, data, 0));
    u_ring.request_done = 0;
    fork
      ring_write(table_select, index, data);
    join_none
  endtask

  // the write was taken on its first pass, in the planned cycle
  task automatic ring_write_finish(longint fall, string where);
    wait (u_ring.request_done);
    if (u_ring.passes != 1 || ring_watch_first != fall + 5)
      fail($sformatf("%s: timing drifted, the ring write took %0d passes and was first sampled in cycle %0d, planned %0d",
                     where, u_ring.passes, ring_watch_first, fall + 5));
  endtask

  // Dispatch held with twelve fillers ready behind it, so that the pipeline is full and nothing is nominated.
  task automatic hold_dispatch(int first_filler);
    u_core.ready_mode = u_core.READY_LOW;
    for (int h = first_filler; h < first_filler + 12; h++) send(INJECTION, make(4, COUNT_ONLY, h));
    step(60);
  endtask

  task automatic program_fillers(int first_filler);
    for (int h = first_filler; h < first_filler + 12; h++) begin
      route(h, TO_RAMP);
      program_handler(h, 1, 0);
    end
  endtask

  //----------------------------------------------------------------------------------------------
  // same-cycle events on one bit, queue or handler, each in a planned cycle that the ports confirm
  //----------------------------------------------------------------------------------------------
  localparam int FAN_IN_HANDLER = 12;
  localparam int CLEAR_HANDLER = 13;
  localparam int QUEUE_HANDLER = 14;
  localparam int STREAM_LENGTH = 40;
  localparam int NO_REARM = 99;

  int write_delay = -1;
  int pop_delay = -1;

  // Handler 12 meets a fan-in write of 100 inside a stream of counted stores from west, one per cycle. The first
  // store kept was applied in the cycle after the write cycle (Arming a handler), which places the write cycle.
  // With old_locked the old round has fired and waits for its re-arm (fan-in 1), otherwise it is unlocked with
  // fan-in 100. A re-arm is applied rearm_offset cycles after the calibrated write cycle.
  task automatic fan_in_trial(bit old_locked, int rearm_offset, output int delay);
    int          h;
    longint      fall;
    longint      rearm_port;
    longint      write_cycle;
    logic [39:0] stream[$];
    logic [27:0] data;
    logic [4:0]  must_before;
    logic [4:0]  may_before;
    int          held;
    int          first_kept;
    int          index;
    bit          with_rearm;
    string       where;
    logic [47:0] item;

    h = FAN_IN_HANDLER;
    with_rearm = rearm_offset != NO_REARM;
    where = $sformatf("same cycle, fan-in write with %s old round%s", text_if(old_locked, "a locked", "an unlocked"),
                      with_rearm ? $sformatf(" and a re-arm %0d cycles from the write cycle", rearm_offset) : "");
    delay = -1;
    if (old_locked) begin
      program_handler(h, 1, 0);
      u_core.hold_rearm[h] = 1;
      send(3, make(3, COUNT_ONLY, h));
      wait_quiet(where);
    end else begin
      program_handler(h, 100, 0);
    end
    hold_dispatch(40);
    probe_handler = h;
    probe_restart();
    must_before = model.errors_must;
    may_before = model.errors_may;
    model.deferred[h] = 1;
    model.held.items.delete();
    taken_at.delete();
    done_at = -1;
    watching = 1;

    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_FAN_IN, h, 28'd100, fall);
    to_cycle(fall + 5 - 13);
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      stream.push_back(make(3, COUNT_STORE, h));
      send(3, stream[i]);
    end
    rearm_port = fall + 5 + write_delay + rearm_offset - 2;
    if (with_rearm) begin
      to_cycle(rearm_port - 1);
      u_core.manual_done.push_back(h);
    end
    ring_write_finish(fall, where);
    wait (u_west.send_queue.size() == 0);
    step(20);
    watching = 0;
    u_core.ready_mode = u_core.READY_ALWAYS;
    wait_quiet(where);

    // the write cycle, from the first store kept and the one before it
    ring_read(TABLE_QUEUE, h, data);
    held = int'(data);
    first_kept = STREAM_LENGTH - held;
    if (held <= 0 || held >= STREAM_LENGTH) begin
      fail($sformatf("%s: timing drifted, %0d of %0d stores kept, so the write cycle fell outside the stream", where,
                     held, STREAM_LENGTH));
      first_kept = STREAM_LENGTH / 2;
    end else if (!taken_at.exists(stream[first_kept]) || !taken_at.exists(stream[first_kept - 1]) ||
                 taken_at[stream[first_kept]] != taken_at[stream[first_kept - 1]] + 1) begin
      fail($sformatf("%s: the stream had a gap at the write cycle", where));
    end
    write_cycle = taken_at[stream[first_kept]] + 4;
    delay = int'(write_cycle - (fall + 5));
    if (write_delay >= 0 && delay != write_delay)
      fail($sformatf("%s: timing drifted, write cycle %0d cycles after the stage sampled the write, calibrated %0d",
                     where, delay, write_delay));
    if (with_rearm && done_at != rearm_port)
      fail($sformatf("%s: timing drifted, the re-arm was at the port in cycle %0d, planned %0d", where, done_at,
                     rearm_port));
    if (probe_hook && probe_fan_in_write != write_cycle)
      fail($sformatf("%s: the fan-in write was performed in cycle %0d, the ports place it in %0d", where,
                     probe_fan_in_write, write_cycle));

    // Stores applied in the write cycle or before are gone with their counts, later ones count against fan-in 100.
    // A re-arm in the write cycle or before is discarded and sets rearm only if it was not legal then; one applied
    // later meets the freshly armed, unlocked handler and sets rearm.
    model.deferred[h] = 0;
    model.errors_must = must_before;
    model.errors_may = may_before;
    index = 0;
    foreach (model.held.items[i]) begin
      item = model.held.items[i];
      if (item[47:44] == HELD_ARRIVAL) begin
        if (index >= first_kept) model.arrival(int'(item[43:40]), item[39:0]);
        index++;
      end else if (item[47:44] == HELD_REARM) begin
        if (done_at + 2 > write_cycle || !old_locked) model.errors_must[ERROR_REARM] = 1;
      end
    end
    expect_table(TABLE_STATE, h, where);
    expect_table(TABLE_QUEUE, h, where);
    expect_errors(where);
    model.ordered[h] = 1;
    drain_queue(h, where);
    u_core.hold_rearm[h] = 0;
    clear_errors();
  endtask

  // Handler 13 is unlocked, so each re-arm of it sets rearm. The clear of rearm has its write cycle, as calibrated
  // for a fan-in write, `offset` cycles after the re-arm is applied. Error clear and a new error event on one bit:
  // the bit stays set. When the event reaches the bit is not visible at the ports, so the sweep must show one
  // threshold, and the probe bench checks the rule on the cycles themselves.
  bit clear_met_event = 0;

  task automatic error_clear_trial(int offset, output bit stays);
    longint      fall;
    longint      rearm_port;
    logic [27:0] data;
    string       where;

    where = $sformatf("same cycle, rearm cleared %0d cycles after a re-arm sets it", offset);
    u_core.manual_done.push_back(CLEAR_HANDLER);
    step(10);
    expect_errors(where);
    probe_restart();
    done_at = -1;
    watching = 1;
    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_ERRORS, 0, 28'd1 << ERROR_REARM, fall);
    rearm_port = fall + 5 + write_delay - offset - 2;
    to_cycle(rearm_port - 1);
    u_core.manual_done.push_back(CLEAR_HANDLER);
    ring_write_finish(fall, where);
    step(20);
    watching = 0;
    if (done_at != rearm_port)
      fail($sformatf("%s: timing drifted, the re-arm was at the port in cycle %0d, planned %0d", where, done_at,
                     rearm_port));
    model.errors_must[ERROR_REARM] = 0;
    model.errors_may[ERROR_REARM] = 1;
    ring_read(TABLE_ERRORS, 0, data);
    model.check_errors(data, where);
    stays = data[ERROR_REARM];
    if (probe_hook) begin
      if (probe_error_clear < 0 || probe_rearm_error < 0)
        fail($sformatf("%s: the probes saw the clear in cycle %0d and the event in %0d", where, probe_error_clear,
                       probe_rearm_error));
      else if (stays !== (probe_rearm_error >= probe_error_clear))
        fail($sformatf("%s: rearm reads %0d after an event in cycle %0d and a clear in cycle %0d", where, stays,
                       probe_rearm_error, probe_error_clear));
      if (probe_rearm_error == probe_error_clear) begin
        clear_met_event = 1;
        $display("same cycle: probes put the re-arm's error event and the clear in cycle %0d, at offset %0d, and rearm %s",
                 probe_error_clear, offset, text_if(stays, "stayed set", "was cleared"));
      end
    end
    clear_errors();
  endtask

  // Handler 14 holds one word. A fan-in write empties the queue in a known write cycle, and a dequeue request is at
  // the port `lead` cycles before it. A request that pops in the write cycle or before returns the word, a later
  // one finds the queue empty, so the sweep over `lead` gives the cycles from request to pop.
  task automatic pop_trial(int lead, output bit got_word);
    int          h;
    longint      fall;
    longint      request_port;
    logic [39:0] word;
    logic [47:0] item;
    string       where;

    h = QUEUE_HANDLER;
    probe_handler = h;
    where = $sformatf("same cycle, dequeue at the port %0d cycles before a fan-in write cycle", lead);
    got_word = 0;
    ring_write(TABLE_FAN_IN, h, 28'd127);
    model.ordered[h] = 1;
    word = make(3, STORE_ONLY, h);
    send(3, word);
    wait_quiet(where);
    model.deferred[h] = 1;
    model.held.items.delete();
    u_core.min_latency = 1 << 30;
    u_core.max_latency = 0;
    dequeue_at = -1;
    probe_restart();
    watching = 1;
    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_FAN_IN, h, 28'd127, fall);
    request_port = fall + 5 + write_delay - lead;
    to_cycle(request_port - 1);
    u_core.manual_deq.push_back(h);
    ring_write_finish(fall, where);
    step(20);
    watching = 0;
    wait_quiet(where);
    if (dequeue_at != request_port)
      fail($sformatf("%s: timing drifted, the request was at the port in cycle %0d, planned %0d", where, dequeue_at,
                     request_port));
    if (u_core.min_latency != 4 || u_core.max_latency != 4)
      fail($sformatf("%s: timing drifted, the response took %0d cycles instead of 4", where, u_core.max_latency));
    model.deferred[h] = 0;
    if (model.held.items.size() != 1) begin
      fail($sformatf("%s: %0d responses", where, model.held.items.size()));
      return;
    end
    item = model.held.items[0];
    got_word = item[47:44] == HELD_WORD;
    if (got_word && (item[33:0] !== bank_word(word[31:0]) || item[40] !== 1'b0))
      fail($sformatf("%s: the response is %09h, expected the stored word %09h", where, item[33:0], bank_word(word[31:0])));
    if (!got_word && (item[33:0] !== '0 || item[40] !== 1'b0))
      fail($sformatf("%s: the empty response carries %09h", where, item[33:0]));
    if (probe_hook && got_word != (probe_pop >= 0 && probe_pop <= probe_fan_in_write))
      fail($sformatf("%s: %s after a pop in cycle %0d and a fan-in write in %0d", where,
                     text_if(got_word, "the word", "empty"), probe_pop, probe_fan_in_write));
    expect_table(TABLE_QUEUE, h, where);
  endtask

  // Handler 14's queue is full. A store from west is applied `offset` cycles after the pop of a dequeue request.
  // Store into a full queue and a dequeue of that queue in the same cycle: the store is discarded and queue_full
  // is set.
  task automatic full_pop_trial(int offset);
    int          h;
    longint      request_port;
    longint      store_port;
    logic [39:0] store;
    logic [47:0] item;
    logic [47:0] response;
    bit          have_response;
    string       where;

    h = QUEUE_HANDLER;
    probe_handler = h;
    where = $sformatf("same cycle, store into a full queue %0d cycles after its pop", offset);
    ring_write(TABLE_FAN_IN, h, 28'd127);
    model.ordered[h] = 1;
    for (int i = 0; i < QUEUE_DEPTH; i++) send(INJECTION, make(4, STORE_ONLY, h));
    wait_quiet(where);
    expect_table(TABLE_QUEUE, h, where);
    model.deferred[h] = 1;
    model.held.items.delete();
    u_core.min_latency = 1 << 30;
    u_core.max_latency = 0;
    taken_at.delete();
    dequeue_at = -1;
    probe_restart();
    watching = 1;
    request_port = cycle + 20;
    store_port = request_port + pop_delay + offset - 5;
    store = make(3, STORE_ONLY, h);
    if (store_port < request_port) begin
      to_cycle(store_port - 1);
      send(3, store);
      to_cycle(request_port - 1);
      u_core.manual_deq.push_back(h);
    end else begin
      to_cycle(request_port - 1);
      u_core.manual_deq.push_back(h);
      to_cycle(store_port - 1);
      send(3, store);
    end
    step(30);
    watching = 0;
    wait_quiet(where);
    if (dequeue_at != request_port || !taken_at.exists(store) || taken_at[store] != store_port)
      fail($sformatf("%s: timing drifted, request at the port in cycle %0d and store in %0d, planned %0d and %0d",
                     where, dequeue_at, taken_at.exists(store) ? taken_at[store] : -1, request_port, store_port));
    // Store arrivals and a dequeue on one bank: the arrival writes the bank and the dequeue waits, so a store in
    // the cycle of the pop may push the pop, and the response, one cycle later.
    if (u_core.max_latency != 4 && !(offset == 0 && u_core.max_latency == 5))
      fail($sformatf("%s: timing drifted, the response took %0d cycles", where, u_core.max_latency));
    if (offset == 0)
      $display("same cycle: a store into a full queue in the cycle of its pop %s", text_if(u_core.max_latency == 4,
               "met the pop in that cycle", "held the bank, and the pop followed a cycle later"));
    if (probe_hook) begin
      if (probe_store < 0 || probe_pop < 0)
        fail($sformatf("%s: the probes saw the store in cycle %0d and the pop in %0d", where, probe_store, probe_pop));
      else if ((offset > 0) != (probe_pop < probe_store))
        fail($sformatf("%s: the store is %s after a pop in cycle %0d and the store in %0d", where,
                       text_if(offset > 0, "kept", "discarded"), probe_pop, probe_store));
      else if (offset == 0)
        $display("same cycle: probes put the store in cycle %0d and the pop in %0d", probe_store, probe_pop);
    end

    // replay in the order that the rule gives: a store applied in the pop cycle or before finds the queue full
    model.deferred[h] = 0;
    have_response = 0;
    foreach (model.held.items[i]) begin
      item = model.held.items[i];
      if (item[47:44] == HELD_WORD || item[47:44] == HELD_EMPTY) begin
        response = item;
        have_response = 1;
      end
    end
    if (!have_response) begin
      fail($sformatf("%s: no dequeue response", where));
      return;
    end
    if (offset <= 0) model.arrival(3, store);
    model.dequeue_response(h, response[33:0], response[47:44] == HELD_EMPTY, response[40]);
    if (offset > 0) model.arrival(3, store);
    expect_table(TABLE_QUEUE, h, where);
    expect_errors(where);
    clear_errors();
    drain_queue(h, where);
  endtask

  task automatic same_cycle_events();
    int delay;
    bit got_word;
    bit stays;
    int first_cleared;
    int last_set;
    int first_lead;
    int last_empty;

    if (period_ns != 1.0) fail("same-cycle events are planned for a 1 ns clk against the 10 ns ring_clk");
    program_fillers(40);
    route(FAN_IN_HANDLER, TO_RAMP);
    route(CLEAR_HANDLER, TO_RAMP);
    route(QUEUE_HANDLER, TO_RAMP);
    program_handler(CLEAR_HANDLER, 5, 0);

    // fan-in write meeting an arrival: the write cycle comes from the stream alone
    fan_in_trial(1, NO_REARM, delay);
    write_delay = delay;
    $display("same cycle: a fan-in write's write cycle is %0d cycles after the stage samples it", write_delay);

    // fan-in write meeting a re-arm one cycle before, in, and one cycle after the write cycle
    for (int offset = -1; offset <= 1; offset++) fan_in_trial(1, offset, delay);
    fan_in_trial(0, 0, delay);

    // error clear around a new event on that bit: set while the event is not before the clear, then cleared
    first_cleared = 99;
    last_set = -99;
    for (int offset = -1; offset <= 4; offset++) begin
      error_clear_trial(offset, stays);
      if (stays) last_set = offset;
      else if (first_cleared == 99) first_cleared = offset;
    end
    if (last_set < -1 || first_cleared == 99 || first_cleared != last_set + 1)
      fail($sformatf("same cycle: a clear of rearm left it set up to offset %0d and cleared it from %0d", last_set,
                     first_cleared));
    $display("same cycle: rearm stays set when its event is at most %0d cycles before the clear's write cycle", last_set);
    if (probe_hook && !clear_met_event) fail("same cycle: no error clear met its event in one cycle");

    // cycles from a dequeue request to its pop
    first_lead = -1;
    last_empty = -1;
    for (int lead = 0; lead <= 6; lead++) begin
      pop_trial(lead, got_word);
      if (got_word && first_lead < 0) first_lead = lead;
      if (!got_word) last_empty = lead;
    end
    if (first_lead <= 0 || last_empty != first_lead - 1)
      fail($sformatf("same cycle: dequeues before a fan-in write found the word from lead %0d and the empty queue up to %0d",
                     first_lead, last_empty));
    pop_delay = first_lead;
    $display("same cycle: a dequeue request pops its queue %0d cycles after the port", pop_delay);

    // store into a full queue one cycle before, in, and one cycle after the cycle of its pop
    for (int offset = -1; offset <= 1; offset++) full_pop_trial(offset);
    settle_and_check("same cycle end");
  endtask

  //----------------------------------------------------------------------------------------------
  // ring accesses racing traffic on the same entry
  //----------------------------------------------------------------------------------------------
  // cycles from first to last without a task transfer
  function automatic int missed_slots(longint first, longint last);
    int hits = 0;
    for (int i = u_core.task_cycles.size() - 1; i >= 0; i--) begin
      if (u_core.task_cycles[i] < first) break;
      if (u_core.task_cycles[i] <= last) hits++;
    end
    return int'(last - first + 1) - hits;
  endfunction

  // Tag 33 goes from north and east to south and the ramp while three inputs send it in every cycle. Ring write of
  // a route and traffic with that tag: each wavelet uses the old or the new mask whole, and every wavelet that
  // enters a buffer after the next command to this stage has been taken uses the new mask. Wavelets sent before the
  // write reached the ring use the old one.
  task automatic route_race();
    localparam int TAG = 33;
    localparam logic [4:0] BEFORE = TO_NORTH | TO_EAST;
    localparam logic [4:0] AFTER = TO_SOUTH | TO_RAMP;
    longint fall;
    longint taken;
    int     old_used;
    int     new_used;

    route(TAG, BEFORE);
    ring_write(TABLE_FAN_IN, TAG, 28'd127);
    model.ordered[TAG] = 0;
    model.route_old_words.delete();
    old_used = model.route_old_used;
    new_used = model.route_new_used;
    taken_at.delete();
    watching = 1;
    fall = ring_edge_from(cycle + 60);
    to_cycle(fall - 21);
    for (int i = 0; i < 52; i++) begin
      send(3, make(3, COUNT_STORE, TAG));
      send(4, make(4, COUNT_ONLY, TAG));
      send(0, make(0, DISCARD, TAG));
    end
    ring_write_from(TABLE_ROUTE, TAG, 28'(AFTER), fall);
    to_cycle(fall);
    model.route_old[TAG] = BEFORE;
    model.route[TAG] = AFTER;
    model.route_free[TAG] = 1;
    ring_write_finish(fall, "ring races, route write");

    // The next command; wavelets taken from here on must use the new mask. The model lets the rest of the stream
    // take either and checks them below, so that it applies their stores in the order they were sent.
    route(TAG + 1, TO_WEST);
    taken = cycle;
    while (queued() != 0) step();
    model.route_free[TAG] = 0;
    for (int i = 0; i < 4; i++) begin
      send(3, make(3, COUNT_ONLY, TAG));
      send(4, make(4, COUNT_ONLY, TAG));
      send(0, make(0, DISCARD, TAG));
    end
    wait_quiet("ring races, route write");
    watching = 0;
    foreach (model.route_old_words[i])
      if (!taken_at.exists(model.route_old_words[i]) || taken_at[model.route_old_words[i]] >= taken)
        fail($sformatf("ring races: wavelet %010h took the old route, though it entered after the next command was taken",
                       model.route_old_words[i]));
    old_used = model.route_old_used - old_used;
    new_used = model.route_new_used - new_used;
    $display("ring races: %0d wavelets took the old route of tag %0d and %0d the new one", old_used, TAG, new_used);
    if (old_used == 0 || new_used == 0) fail("ring races: timing drifted, the route write did not land inside the stream");
    expect_table(TABLE_STATE, TAG, "ring races, counts of the new route");
    expect_table(TABLE_QUEUE, TAG, "ring races, stores of the new route");
    drain_queue(TAG, "ring races, stores of the new route");
  endtask

  // Handlers 16 to 31 at level 1 keep one task in every cycle while handler 40 waits at level 0. Against that
  // load: a route write, the code entry and base address of handler 16, a read of them, and the priority of 40.
  task automatic dispatch_races();
    localparam int LATE = 40;
    localparam int RACED = 16;
    longint      fall;
    longint      first;
    longint      late_task;
    logic [27:0] new_code;
    logic [27:0] new_base;
    int          slots;
    int          old_used;
    int          new_used;

    for (int h = 16; h < 32; h++) begin
      route(h, TO_RAMP);
      program_handler(h, 1, 1);
    end
    route(LATE, TO_RAMP);
    program_handler(LATE, 1, 0);
    u_core.ready_mode = u_core.READY_LOW;
    for (int i = 0; i < 61; i++)
      for (int h = 16; h < 32; h++) send((i + h) % INPUTS, make((i + h) % INPUTS, COUNT_ONLY, h));
    send(INJECTION, make(4, COUNT_ONLY, LATE));
    while (queued() != 0) step();
    step(20);
    u_core.ready_mode = u_core.READY_ALWAYS;
    step(30);
    old_used = model.descriptor_old_used;
    new_used = model.descriptor_new_used;

    // Dispatch and the task link: with ready held at 1 and handlers ready, one task in every cycle
    first = cycle;
    step(60);
    slots = missed_slots(first, cycle - 1);
    if (slots != 0) fail($sformatf("ring races: %0d dispatch slots lost without ring traffic", slots));

    // a route write uses no dispatch slot
    first = cycle;
    route(60, TO_WEST);
    step(10);
    slots = missed_slots(first, cycle - 1);
    if (slots != 0) fail($sformatf("ring races: a route write cost %0d dispatch slots", slots));

    // Ring write of a descriptor and a dispatch of that handler: old or new code entry, and separately old or new
    // base address. A ring access to table 3 or 4 costs at most one dispatch slot.
    new_code = ~model.code[RACED];
    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_CODE, RACED, new_code, fall);
    to_cycle(fall);
    model.code_old[RACED] = model.code[RACED];
    model.code[RACED] = new_code;
    model.code_free[RACED] = 1;
    ring_write_finish(fall, "ring races, code entry write");
    step(10);
    slots = missed_slots(fall, cycle - 1);
    if (slots > 1) fail($sformatf("ring races: a code entry write cost %0d dispatch slots", slots));
    $display("ring races: a code entry write under load cost %0d dispatch slots", slots);

    // the base address write is the next command, so tasks from 8 cycles after it carry the new code entry
    new_base = ~model.base[RACED];
    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_BASE, RACED, new_base, fall);
    to_cycle(fall);
    model.base_old[RACED] = model.base[RACED];
    model.base[RACED] = new_base;
    model.base_free[RACED] = 1;
    ring_write_finish(fall, "ring races, base address write");
    step(8);
    model.code_free[RACED] = 0;
    step(2);
    slots = missed_slots(fall, cycle - 1);
    if (slots > 1) fail($sformatf("ring races: a base address write cost %0d dispatch slots", slots));
    $display("ring races: a base address write under load cost %0d dispatch slots", slots);

    // a read of table 4 uses the macro once, on the pass that starts it
    first = cycle;
    expect_value(TABLE_BASE, RACED, new_base, "ring races, base address read under load");
    step(8);
    model.base_free[RACED] = 0;
    step(2);
    slots = missed_slots(first, cycle - 1);
    if (slots > 1) fail($sformatf("ring races: a base address read cost %0d dispatch slots", slots));
    $display("ring races: a base address read under load cost %0d dispatch slots", slots);
    if (model.descriptor_new_used == new_used)
      fail("ring races: timing drifted, no task of the rewritten descriptor was seen");
    $display("ring races: tasks of handler %0d carried %0d old and %0d new descriptor fields", RACED,
             model.descriptor_old_used - old_used, model.descriptor_new_used - new_used);

    // Ring write of priority and a nomination: the old level or the new one. Handler 40 waits at level 0 until
    // the write; at level 3 it is the next handler nominated, once the next command has been taken.
    if (model.tasks[LATE] != 0) fail("ring races: handler 40 at level 0 was dispatched beside ready handlers at level 1");
    first = cycle;
    fall = ring_edge_from(cycle + 60);
    ring_write_from(TABLE_PRIORITY, LATE, 28'd3, fall);
    to_cycle(fall);
    if (model.tasks[LATE] != 0) fail("ring races: handler 40 was dispatched before its priority write reached the ring");
    ring_write_finish(fall, "ring races, priority write");
    expect_value(TABLE_PRIORITY, LATE, 28'd3, "ring races, priority read after the write");
    step(8);
    late_task = -1;
    foreach (u_core.task_log[i]) if (u_core.task_log[i] == LATE) late_task = u_core.task_cycles[i];
    if (late_task < 0) fail("ring races: handler 40 not dispatched after its priority write and the next command");
    else $display("ring races: handler %0d dispatched %0d cycles after its priority write reached the ring", LATE,
                  late_task - fall);
    slots = missed_slots(first, cycle - 1);
    if (slots != 0) fail($sformatf("ring races: a priority write and read cost %0d dispatch slots", slots));

    // the load lasted through every window
    for (int h = 16; h < 32; h++)
      if (model.count[h] > -2) fail($sformatf("ring races: handler %0d ran out of early arrivals during the checks", h));
    wait_quiet("ring races, dispatch load");
  endtask

  // Handler 44 (fan-in 20) counts and stores a stream from west, one per cycle, with dispatch held, while the ring
  // reads its state and queue. Ring read and traffic: the read returns the table as it was in one cycle, which
  // is some cycle between the read reaching the ring and its answer.
  task automatic read_races();
    localparam int HANDLER = 44;
    logic [39:0] stream[$];
    logic [27:0] data;
    logic [27:0] value;
    longint      first;
    longint      last;
    int          low;
    int          high;
    int          table_select;
    int          reads;
    int          spanning;
    bit          matched;

    route(HANDLER, TO_RAMP);
    program_fillers(48);
    spanning = 0;
    for (int trial = 0; trial < 6; trial++) begin
      ring_write(TABLE_FAN_IN, HANDLER, 28'd20);
      model.ordered[HANDLER] = 1;
      hold_dispatch(48);
      taken_at.delete();
      watching = 1;
      step(7 * trial);
      stream.delete();
      for (int i = 0; i < 60; i++) begin
        stream.push_back(make(3, COUNT_STORE, HANDLER));
        send(3, stream[i]);
      end
      reads = 0;
      while (u_west.send_queue.size() != 0 || reads < 3) begin
        table_select = reads % 3 == 2 ? TABLE_QUEUE : TABLE_STATE;
        watch_ring(u_ring.command(OPERATION_READ, table_select, HANDLER, '0, 0));
        ring_read(table_select, HANDLER, data);
        first = ring_watch_first;
        last = cycle;
        low = 0;
        high = 0;
        foreach (stream[i]) begin
          if (taken_at.exists(stream[i]) && taken_at[stream[i]] <= first - 5) low++;
          if (taken_at.exists(stream[i]) && taken_at[stream[i]] <= last) high++;
        end
        matched = 0;
        for (int k = low; k <= high; k++) begin
          if (table_select == TABLE_QUEUE) value = 28'(k);
          else value = 28'({k >= 20, k >= 20, 8'(20 - k)});
          if (data === value) matched = 1;
        end
        if (!matched)
          fail($sformatf("ring races: table %0d of handler %0d read %03h, no state between %0d and %0d arrivals",
                         table_select, HANDLER, data, low, high));
        if (table_select == TABLE_STATE && low < 20 && high >= 20) spanning++;
        reads++;
      end
      watching = 0;
      u_core.ready_mode = u_core.READY_ALWAYS;
      wait_quiet("ring races, reads against a stream");
      expect_table(TABLE_STATE, HANDLER, "ring races, reads against a stream");
      drain_queue(HANDLER, "ring races, reads against a stream");
    end
    $display("ring races: %0d state reads spanned handler %0d reaching zero", spanning, HANDLER);
    if (spanning == 0) fail("ring races: timing drifted, no state read spanned the count reaching zero");
  endtask

  task automatic ring_races();
    if (period_ns != 1.0) fail("ring races are planned for a 1 ns clk against the 10 ns ring_clk");
    route_race();
    dispatch_races();
    read_races();
    settle_and_check("ring races end");
  endtask

  //----------------------------------------------------------------------------------------------
  // parity: queue-bank words corrupted by the rtt_probe_tb top, then dequeued
  //----------------------------------------------------------------------------------------------
  // Flip bits of the word in slot `slot` of handler h's queue, at word address {h / 16, slot} of bank h mod 16.
  task automatic corrupt(int h, int slot, logic [33:0] mask, logic [39:0] stored);
    corrupt_bank = h % 16;
    corrupt_address = (h / 16) * QUEUE_DEPTH + slot;
    corrupt_mask = mask;
    corrupt_pending = 1;
    wait (!corrupt_pending);
    model.bank_flip[{h, stored[31:0]}] = mask;
  endtask

  task automatic test_parity();
    logic [39:0] high[$];
    logic [39:0] low[$];
    int          flags_high;
    int          flags_low;

    if (!probe_hook) begin
      fail("test parity needs the rtt_probe_tb top, which corrupts queue-bank words");
      return;
    end

    // handlers 21 and 5 share bank 5, at word addresses 64 + slot and slot
    route(21, TO_RAMP);
    route(5, TO_RAMP);
    ring_write(TABLE_FAN_IN, 21, 28'd127);
    ring_write(TABLE_FAN_IN, 5, 28'd127);
    model.ordered[21] = 1;
    model.ordered[5] = 1;
    for (int i = 0; i < 6; i++) begin
      high.push_back(make(3, STORE_ONLY, 21));
      low.push_back(make(3, STORE_ONLY, 5));
      send(3, high[i]);
      send(3, low[i]);
    end
    wait_quiet("parity, stores");
    expect_queues(5, 5, "parity, stores");
    expect_queues(21, 21, "parity, stores");

    // Handler 21: a payload bit in slot 1, a parity bit in slot 2, and two bits of one half in slot 3, which keep the
    // parity even and go unseen. Handler 5: a payload bit in slot 4 only.
    corrupt(21, 1, 34'h0_0000_0008, high[1]);
    corrupt(21, 2, 34'h2_0000_0000, high[2]);
    corrupt(21, 3, 34'h0_0030_0000, high[3]);
    corrupt(5, 4, 34'h0_8000_0000, low[4]);
    flags_high = model.parity_flags[21];
    flags_low = model.parity_flags[5];

    // The word is returned and popped with core_deq_resp_parity_error, and the parity bit is set
    for (int i = 0; i < 3; i++) u_core.manual_deq.push_back(21);
    for (int i = 0; i < 3; i++) u_core.manual_deq.push_back(5);
    wait_quiet("parity, first dequeues");
    if (model.parity_flags[21] - flags_high != 2 || model.parity_flags[5] != flags_low)
      fail($sformatf("parity: the first dequeues flagged %0d words of handler 21 and %0d of handler 5, expected 2 and 0",
                     model.parity_flags[21] - flags_high, model.parity_flags[5] - flags_low));
    expect_queues(21, 21, "parity, after a flagged word was popped");
    expect_queues(5, 5, "parity, beside the flagged words");
    expect_states(5, 5, "parity, beside the flagged words");
    expect_states(21, 21, "parity, after a flagged word was popped");
    expect_errors("parity, after the flagged words");
    clear_errors();
    expect_errors("parity, bit cleared");

    // the rest of both queues, the unseen double flip and the flagged word of handler 5 among them
    drain_queue(21, "parity, rest of handler 21");
    drain_queue(5, "parity, rest of handler 5");
    if (model.parity_flags[21] - flags_high != 2 || model.parity_flags[5] - flags_low != 1)
      fail($sformatf("parity: %0d words of handler 21 and %0d of handler 5 flagged, expected 2 and 1",
                     model.parity_flags[21] - flags_high, model.parity_flags[5] - flags_low));
    expect_errors("parity, flagged word of handler 5");
    clear_errors();

    // the queues go on from the slots after the flagged words
    for (int i = 0; i < 3; i++) begin
      send(3, make(3, STORE_ONLY, 21));
      send(3, make(3, STORE_ONLY, 5));
    end
    wait_quiet("parity, stores after the flagged words");
    expect_queues(5, 5, "parity, stores after the flagged words");
    expect_queues(21, 21, "parity, stores after the flagged words");
    drain_queue(21, "parity, stores after the flagged words");
    drain_queue(5, "parity, stores after the flagged words");
    settle_and_check("parity end");
  endtask

  //----------------------------------------------------------------------------------------------
  initial begin
    step();
    if (test_name != "credits") start();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "credits": test_credits();
      "resets": test_resets();
      "ring": test_ring();
      "errors": test_errors();
      "dr_cases": test_dr_cases();
      "priority": test_priority();
      "dequeue": test_dequeue();
      "multicast": test_multicast();
      "handlers": test_handlers();
      "review": test_review();
      "parity": test_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(20);
    if (errors_seen == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
