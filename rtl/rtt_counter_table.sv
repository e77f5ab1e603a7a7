// Counter table: fan-in, live count, lock, ready and level of every handler.
// Up to two counted arrivals are applied in the cycle after they are
// registered, each entry decrementing on its own and finding zero from a
// registered count-is-one flag. A re-arm is summed once, on a shared adder, and
// applied to its entry two cycles after the port. A ring write of the fan-in
// overrides everything else on that entry in the same cycle.
module rtt_counter_table
  import rtt_pkg::*;
#(
  parameter int HANDLERS = 64
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // counted arrivals
  input  logic [RAMP_LANES-1:0]               count_valid,
  input  logic [RAMP_LANES-1:0][TAG_BITS-1:0] count_handler,

  // re-arm port
  input  logic                                core_done_valid,
  input  logic [TAG_BITS-1:0]                 core_done_handler,

  // ring access
  input  logic                                fan_in_write,
  input  logic                                level_write,
  input  logic [TAG_BITS-1:0]                 config_index,
  input  logic [6:0]                          config_data,
  output logic [6:0]                          fan_in_read,
  output logic [1:0]                          level_read,
  output logic [9:0]                          state_read,

  // nomination clears ready
  input  logic [HANDLERS-1:0]                 nominate_select,

  output logic [HANDLERS-1:0]                 ready,
  output logic [HANDLERS-1:0][1:0]            level,
  output logic [HANDLERS-1:0]                 enabled,

  output logic                                count_overflow_error,
  output logic                                rearm_error
);

  logic [HANDLERS-1:0][6:0] fan_in;
  logic [HANDLERS-1:0][7:0] count;
  logic [HANDLERS-1:0]      count_is_one;
  logic [HANDLERS-1:0]      lock;

  // re-arm input register
  logic                done_valid;
  logic [TAG_BITS-1:0] done_handler;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= core_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_handler <= core_done_handler;
  end

  // The re-arm takes two cycles after the port. In the first, the shared adder
  // forms count + fan-in, already less an arrival applied in that cycle. In
  // the second, the re-arm is judged on the entry's lock and ready bits and
  // applied, less one more for an arrival in that cycle. A legal re-arm finds
  // lock = 1, so the count is at most 0 and the fan-in at least 1, and the
  // result stays within -128 to 127 without saturation.
  logic [7:0] sum_base;
  logic [6:0] sum_fan_in;
  logic       sum_same_cycle;
  logic [7:0] sum;

  always_comb begin
    sum_base = '0;
    sum_fan_in = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      sum_base |= count[handler] & {8{done_handler == TAG_BITS'(handler)}};
      sum_fan_in |= fan_in[handler] & {7{done_handler == TAG_BITS'(handler)}};
    end
  end

  // a decrement at -128 leaves the count where it is
  assign sum_same_cycle = ((count_valid[0] & (count_handler[0] == done_handler)) | (count_valid[1] & (count_handler[1] == done_handler))) & (sum_base != 8'h80);
  assign sum = sum_base + {1'b0, sum_fan_in} - {7'd0, sum_same_cycle};

  // second cycle: the result with and without an arrival in the same cycle
  logic                apply_valid;
  logic [TAG_BITS-1:0] apply_handler;
  logic [7:0]          apply_count;
  logic [7:0]          apply_count_less;
  logic                apply_fires;
  logic                apply_fires_less;
  logic                apply_is_one;
  logic                apply_is_one_less;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_handler <= done_handler;
    apply_count <= sum;
    apply_count_less <= sum - 8'd1;
    apply_fires <= sum[7] | (sum == 8'd0);
    apply_fires_less <= sum[7] | (sum == 8'd0) | (sum == 8'd1);
    apply_is_one <= (sum == 8'd1);
    apply_is_one_less <= (sum == 8'd2);
  end

  logic       rearm_lock;
  logic       rearm_ready;
  logic       rearm_same_cycle;
  logic       rearm_legal;
  logic       rearm_apply;
  logic [7:0] rearm_count;
  logic       rearm_fires;
  logic       rearm_is_one;

  always_comb begin
    rearm_lock = 1'b0;
    rearm_ready = 1'b0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      rearm_lock |= lock[handler] & (apply_handler == TAG_BITS'(handler));
      rearm_ready |= ready[handler] & (apply_handler == TAG_BITS'(handler));
    end
  end

  assign rearm_same_cycle = (count_valid[0] & (count_handler[0] == apply_handler)) | (count_valid[1] & (count_handler[1] == apply_handler));
  assign rearm_legal = rearm_lock & !rearm_ready;
  assign rearm_apply = apply_valid & rearm_legal;
  assign rearm_count = rearm_same_cycle ? apply_count_less : apply_count;
  assign rearm_fires = rearm_same_cycle ? apply_fires_less : apply_fires;
  assign rearm_is_one = rearm_same_cycle ? apply_is_one_less : apply_is_one;

  // entries
  logic [HANDLERS-1:0] at_minimum;

  for (genvar handler = 0; handler < HANDLERS; handler++) begin : g_entry
    logic config_hit;
    logic rearm_hit;
    logic decrement;
    logic step;
    logic       state_clock;
    logic       fan_in_clock;
    logic       level_clock;
    logic [6:0] fan_in_value;
    logic [1:0] level_value;

    assign config_hit = fan_in_write & (config_index == TAG_BITS'(handler));
    assign rearm_hit = rearm_apply & (apply_handler == TAG_BITS'(handler));
    assign enabled[handler] = (fan_in[handler] != 7'd0);
    assign at_minimum[handler] = (count[handler] == 8'h80);
    assign decrement = ((count_valid[0] & (count_handler[0] == TAG_BITS'(handler))) | (count_valid[1] & (count_handler[1] == TAG_BITS'(handler)))) & enabled[handler];
    assign step = decrement & !at_minimum[handler];

    // most of these registers are quiet in over 99% of cycles in signoff-19's power account
    rtt_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (config_hit | rearm_hit | step | nominate_select[handler] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!reset_n) begin
        count[handler] <= '0;
        count_is_one[handler] <= 1'b0;
        lock[handler] <= 1'b0;
        ready[handler] <= 1'b0;
      end else if (config_hit) begin
        count[handler] <= {1'b0, config_data};
        count_is_one[handler] <= (config_data == 7'd1);
        lock[handler] <= 1'b0;
        ready[handler] <= 1'b0;
      end else if (rearm_hit) begin
        count[handler] <= rearm_count;
        count_is_one[handler] <= rearm_is_one;
        lock[handler] <= rearm_fires;
        ready[handler] <= rearm_fires;
      end else begin
        if (step) begin
          count[handler] <= count[handler] - 8'd1;
          count_is_one[handler] <= (count[handler] == 8'd2);
        end
        // count_is_one implies lock = 0, since a locked count is never above 0
        lock[handler] <= lock[handler] | (step & count_is_one[handler]);
        ready[handler] <= (ready[handler] & !nominate_select[handler]) | (step & count_is_one[handler]);
      end
    end

    rtt_clock_gate u_fan_in_gate (
      .clk         (clk),
      .enable      (config_hit | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (fan_in_clock)
    );

    always_ff @(posedge fan_in_clock) begin
      if (!reset_n) begin
        fan_in_value <= '0;
      end else begin
        fan_in_value <= config_data;
      end
    end

    assign fan_in[handler] = fan_in_value;

    rtt_clock_gate u_level_gate (
      .clk         (clk),
      .enable      ((level_write & (config_index == TAG_BITS'(handler))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (level_clock)
    );

    always_ff @(posedge level_clock) begin
      if (!reset_n) begin
        level_value <= '0;
      end else begin
        level_value <= config_data[1:0];
      end
    end

    assign level[handler] = level_value;
  end

  // Overflow is found per lane, off the re-arm path: a decrement at -128 that
  // neither a fan-in write nor a re-arm of the same handler takes over.
  logic [RAMP_LANES-1:0] overflow;

  for (genvar lane = 0; lane < RAMP_LANES; lane++) begin : g_overflow
    logic lane_enabled;
    logic lane_at_minimum;

    always_comb begin
      lane_enabled = 1'b0;
      lane_at_minimum = 1'b0;
      for (int handler = 0; handler < HANDLERS; handler++) begin
        lane_enabled |= enabled[handler] & (count_handler[lane] == TAG_BITS'(handler));
        lane_at_minimum |= at_minimum[handler] & (count_handler[lane] == TAG_BITS'(handler));
      end
    end

    assign overflow[lane] = count_valid[lane] & lane_enabled & lane_at_minimum & !(fan_in_write & (count_handler[lane] == config_index)) & !(rearm_apply & (count_handler[lane] == apply_handler));
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_overflow_error <= 1'b0;
      rearm_error <= 1'b0;
    end else begin
      count_overflow_error <= |overflow;
      rearm_error <= apply_valid & !rearm_legal;
    end
  end

  // ring reads
  always_comb begin
    fan_in_read = '0;
    level_read = '0;
    state_read = '0;
    for (int handler = 0; handler < HANDLERS; handler++) begin
      fan_in_read |= fan_in[handler] & {7{config_index == TAG_BITS'(handler)}};
      level_read |= level[handler] & {2{config_index == TAG_BITS'(handler)}};
      state_read |= {ready[handler], lock[handler], count[handler]} & {10{config_index == TAG_BITS'(handler)}};
    end
  end

endmodule
