// Formal harness of one reset handshake with its two reset synchronizers
module link_reset_check #(
  parameter int POWERUP_EDGES = 20,
  parameter int RATIO = 4
);

  // clocks
  // Each clock toggles in any step where its free enable is high, so both can rise in the same
  // step and their phase is free. The slower clock holds each level while the faster one toggles
  // ratio or ratio + 1 times (a toggle in the same step counts), and the faster one holds each
  // level while the slower one toggles at most once. Every pair of fixed periods whose ratio lies
  // between ratio and ratio + 1 gives such a sequence. Both are free choices at power-up, so the
  // check covers period ratios from 1 to RATIO + 1, either clock the faster. A clock that could
  // speed up or stall would make the 20-cycle power-up rule meaningless.
  (* anyconst *) logic       far_faster;
  (* anyconst *) logic [3:0] ratio;
  (* anyseq *)   logic       main_toggle, far_toggle;

  logic       main_clk = 1'b0, far_clk = 1'b0;
  logic       main_clk_before = 1'b0, far_clk_before = 1'b0;
  logic       main_started = 1'b0, far_started = 1'b0;
  logic [3:0] main_held = '0, far_held = '0;

  wire       main_moves = main_clk != main_clk_before;
  wire       far_moves  = far_clk != far_clk_before;
  wire       main_edge  = main_clk && !main_clk_before;
  wire       far_edge   = far_clk && !far_clk_before;
  wire [3:0] main_seen  = main_held + far_moves;
  wire [3:0] far_seen   = far_held + main_moves;

  always @($global_clock) begin
    main_clk        <= main_clk ^ main_toggle;
    far_clk         <= far_clk ^ far_toggle;
    main_clk_before <= main_clk;
    far_clk_before  <= far_clk;
    main_started    <= main_started || main_moves;
    far_started     <= far_started || far_moves;
    main_held       <= main_moves ? 4'd0 : main_seen;
    far_held        <= far_moves ? 4'd0 : far_seen;
  end

  wire       slow_moves   = far_faster ? main_moves : far_moves;
  wire       slow_started = far_faster ? main_started : far_started;
  wire [3:0] slow_seen    = far_faster ? main_seen : far_seen;
  wire [3:0] fast_seen    = far_faster ? far_seen : main_seen;

  always @* begin
    ratio_range: assume (ratio >= 1 && ratio <= RATIO);
    slow_level_longest: assume (slow_seen <= ratio + 1);
    if (slow_moves && slow_started) slow_level_shortest: assume (slow_seen >= ratio);
    fast_level_longest: assume (fast_seen <= 1);
  end

  // design under test
  (* anyseq *) logic main_pin, far_pin;
  logic main_pin_captured, far_pin_captured;
  logic main_rst_n, far_rst_n, main_up, far_up, main_clear_n, far_clear_n;

  late_sample u_main_pin (.clk(main_clk), .d(main_pin), .q(main_pin_captured));
  late_sample u_far_pin  (.clk(far_clk),  .d(far_pin),  .q(far_pin_captured));

  reset_sync u_main_reset (.clk(main_clk), .arst_n(main_pin_captured), .rst_n(main_rst_n));
  reset_sync u_far_reset  (.clk(far_clk),  .arst_n(far_pin_captured),  .rst_n(far_rst_n));

  link_reset dut (.*);

  // power-up
  // Both pins are low until each clock has risen POWERUP_EDGES times, which every pair of clocks
  // does within 20 cycles of the slower one. The properties are checked from then on.
  logic [7:0] main_edges = '0, far_edges = '0;

  wire [7:0] main_edges_now = main_edges + main_edge;
  wire [7:0] far_edges_now  = far_edges + far_edge;
  wire       settled        = main_edges_now >= POWERUP_EDGES && far_edges_now >= POWERUP_EDGES;

  always @($global_clock) begin
    main_edges <= main_edges_now >= POWERUP_EDGES ? POWERUP_EDGES : main_edges_now;
    far_edges  <= far_edges_now >= POWERUP_EDGES ? POWERUP_EDGES : far_edges_now;
  end

  always @* if (!settled) powerup_low: assume (!main_pin && !far_pin);

  // reset length
  // A pin that falls stays low until two rising edges of its own clock have sampled it low. An
  // edge samples the pin as it was in the step before.
  logic       main_pin_before = 1'b0, far_pin_before = 1'b0;
  logic [1:0] main_low_edges = '0, far_low_edges = '0;

  wire [1:0] main_low_edges_now = main_low_edges + (main_edge && !main_pin_before && main_low_edges != 2'd3);
  wire [1:0] far_low_edges_now  = far_low_edges + (far_edge && !far_pin_before && far_low_edges != 2'd3);

  always @($global_clock) begin
    main_pin_before <= main_pin;
    far_pin_before  <= far_pin;
    main_low_edges  <= main_pin ? 2'd0 : main_low_edges_now;
    far_low_edges   <= far_pin ? 2'd0 : far_low_edges_now;
  end

  always @* begin
    if (main_pin && !main_pin_before) main_reset_length: assume (main_low_edges_now >= 2);
    if (far_pin && !far_pin_before) far_reset_length: assume (far_low_edges_now >= 2);
  end

  // history of the two ends
  // Each flag is held in a register for the steps before and combined with the present step.
  logic main_rst_n_before = 1'b1;
  logic main_up_before = 1'b1, far_up_before = 1'b1;
  logic main_clear_since_reset = 1'b0, far_clear_since_reset = 1'b0;
  logic main_up_since_far_clear = 1'b0;
  logic core_reset_since_up = 1'b0, core_reset_taken = 1'b0;
  logic [1:0] core_reset_far_edges = '0;

  wire main_comes_up = main_up && !main_up_before;
  wire far_comes_up  = far_up && !far_up_before;

  wire main_clear_since_reset_now  = main_rst_n && (main_clear_since_reset || !main_clear_n);
  wire far_clear_since_reset_now   = far_rst_n && (far_clear_since_reset || !far_clear_n);
  wire main_up_since_far_clear_now = far_clear_n && (main_up_since_far_clear || main_up);

  // A core reset reaches the far end through the core state machine and the request line. Once
  // a core edge has sampled main_rst_n low and three far edges have followed, request_far is high.
  wire       core_reset_since_up_now  = !main_up && (core_reset_since_up || !main_rst_n);
  wire       core_reset_taken_now     = core_reset_since_up_now
                                        && (core_reset_taken || main_edge && !main_rst_n_before);
  wire [1:0] core_reset_far_edges_now = !core_reset_since_up_now ? 2'd0
                                        : core_reset_far_edges
                                          + (far_edge && core_reset_taken && core_reset_far_edges != 2'd3);
  wire       core_reset_reached       = core_reset_far_edges_now == 2'd3;

  always @($global_clock) begin
    main_rst_n_before       <= main_rst_n;
    main_up_before          <= main_up;
    far_up_before           <= far_up;
    main_clear_since_reset  <= main_clear_since_reset_now;
    far_clear_since_reset   <= far_clear_since_reset_now;
    main_up_since_far_clear <= main_up_since_far_clear_now;
    core_reset_since_up     <= core_reset_since_up_now;
    core_reset_taken        <= core_reset_taken_now;
    core_reset_far_edges    <= core_reset_far_edges_now;
  end

  // properties
  always @* if (settled) begin
    clear_order: assert (main_clear_n || !far_clear_n);

    main_up_cleared: assert (!(main_up && !main_clear_n));
    far_up_cleared: assert (!(far_up && !far_clear_n));

    if (far_comes_up) begin
      far_after_core_up: assert (main_up_since_far_clear);
      far_after_core_reset: assert (!(core_reset_since_up_now && core_reset_reached));
    end

    if (main_comes_up) main_clear_after_reset: assert (main_clear_since_reset);
    if (far_comes_up) far_clear_after_reset: assert (far_clear_since_reset);
  end

  // second core reset while the core end waits
  // The core end waits once it has been cleared and released and is not yet up.
  logic main_cleared_since_up = 1'b0;
  logic second_reset = 1'b0, second_reset_far_waiting = 1'b0;
  logic far_cleared_since_up = 1'b0;

  wire main_cleared_since_up_now = !main_up && (main_cleared_since_up || !main_clear_n);
  wire far_cleared_since_up_now  = !far_up && (far_cleared_since_up || !far_clear_n);
  wire main_waits                = main_cleared_since_up && main_clear_n && !main_up;
  wire far_waits                 = far_cleared_since_up && far_clear_n && !far_up;
  wire core_reset_arrives        = settled && main_waits && main_rst_n_before && !main_rst_n;

  always @($global_clock) begin
    main_cleared_since_up    <= main_cleared_since_up_now;
    far_cleared_since_up     <= far_cleared_since_up_now;
    second_reset             <= second_reset || core_reset_arrives;
    second_reset_far_waiting <= second_reset_far_waiting || core_reset_arrives && far_waits;
  end

  always @* if (settled) begin
    link_up: cover (main_up && far_up);
    up_after_second_reset: cover (second_reset && main_up && far_up);
    up_after_second_reset_far_waiting: cover (second_reset_far_waiting && main_up && far_up);
  end

endmodule
