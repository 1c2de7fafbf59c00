// Reset handshake of one crossing alone, with random clocks, random power-up values and random resets
`timescale 1ns/1ps
module link_reset_tb;

  real  main_period, far_period, slow_period;
  logic main_clk = 1'b0, far_clk = 1'b0;
  logic main_pin = 1'b0, far_pin = 1'b0;
  logic main_rst_n, far_rst_n, main_up, far_up, main_clear_n, far_clear_n;
  int   seed = 1;

  reset_sync u_main_reset (.clk(main_clk), .arst_n(main_pin), .rst_n(main_rst_n));
  reset_sync u_far_reset  (.clk(far_clk),  .arst_n(far_pin),  .rst_n(far_rst_n));
  link_reset dut (.*);

  task automatic fail(input string message);
    $display("BENCH FAIL %s (seed %0d, main %.2f ns, far %.2f ns, at %0t)", message, seed, main_period, far_period, $time);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    main_period = 1.0 + ($urandom % 1000) / 200.0;
    far_period  = 1.0 + ($urandom % 1000) / 200.0;
    slow_period = main_period > far_period ? main_period : far_period;
  end

  initial begin
    #(($urandom % 100) / 37.0);
    forever #(main_period / 2.0) main_clk = !main_clk;
  end

  initial begin
    #(($urandom % 100) / 41.0);
    forever #(far_period / 2.0) far_clk = !far_clk;
  end

  // The flops power up at random, so the checks start only once each clock has run two edges into the
  // power-up reset. The order of the two clears is checked from the first link up after that, because a far
  // clear started from a power-up state can leave an acknowledge that reaches the core end after the far end
  // has left its clear, while both sides are still in the power-up reset.
  int main_edges = 0, far_edges = 0;
  bit settled = 0;
  bit armed = 0;
  bit main_armed = 0, far_armed = 0;

  always @(posedge main_clk)
    if (main_edges < 2)
      main_edges++;

  always @(posedge far_clk)
    if (far_edges < 2)
      far_edges++;

  always @(main_clk or far_clk)
    if (settled && main_up && far_up)
      armed = 1;

  // order of the clears
  always @(main_clk or far_clk) begin
    #0.001;
    if (armed && !main_clear_n && far_clear_n)
      fail("core end clears while the far end is not cleared");
    if (settled && main_up && !main_clear_n)
      fail("core end up while cleared");
    if (settled && far_up && !far_clear_n)
      fail("far end up while cleared");
  end

  // An end stops a cycle before its clear and comes up a cycle after the clear is released.
  logic main_up_q, far_up_q, main_clear_q, far_clear_q;

  always @(posedge main_clk) begin
    main_armed <= settled;
    if (main_armed && !main_clear_n && main_clear_q && main_up_q)
      fail("core end cleared in the cycle after it was up");
    if (main_armed && main_up && !main_up_q && !main_clear_q)
      fail("core end up in the cycle after its clear");
    main_up_q    <= main_up;
    main_clear_q <= main_clear_n;
  end

  always @(posedge far_clk) begin
    far_armed <= settled;
    if (far_armed && !far_clear_n && far_clear_q && far_up_q)
      fail("far end cleared in the cycle after it was up");
    if (far_armed && far_up && !far_up_q && !far_clear_q)
      fail("far end up in the cycle after its clear");
    far_up_q    <= far_up;
    far_clear_q <= far_clear_n;
  end

  // An end comes up only after a clear that followed its own domain's last reset, and the far end also
  // after a clear that followed a core reset once that reset has had time to reach it. The far end comes
  // up only once the core end has been up since the far end's last clear.
  real  main_reset_start = 0.0, far_reset_start = 0.0;
  real  main_cleared_at = -1.0, far_cleared_at = -1.0;
  logic main_reset_q = 1'b0, far_reset_q = 1'b0;
  logic main_up_seen = 1'b0, far_up_seen = 1'b0;
  logic main_up_since_far_clear = 1'b0;
  logic main_up_since_reset = 1'b0;
  int   waiting_resets = 0;

  always @(main_clk or far_clk) begin
    #0.002;
    // A second core reset that takes hold after the core end's clear was released, before it was up
    if (settled && !main_rst_n && !main_reset_q && main_cleared_at > main_reset_start && main_clear_n
        && !main_up_since_reset)
      waiting_resets++;
    if (!main_rst_n && !main_reset_q) begin
      main_reset_start    = $realtime;
      main_up_since_reset = 1'b0;
    end
    if (main_up)
      main_up_since_reset = 1'b1;
    if (!far_rst_n && !far_reset_q)
      far_reset_start = $realtime;
    if (!main_rst_n && !far_rst_n && main_edges == 2 && far_edges == 2)
      settled = 1;
    main_reset_q = !main_rst_n;
    far_reset_q  = !far_rst_n;
    if (!main_clear_n)
      main_cleared_at = $realtime;
    if (!far_clear_n)
      far_cleared_at = $realtime;
    if (!far_clear_n)
      main_up_since_far_clear = 1'b0;
    else if (main_up)
      main_up_since_far_clear = 1'b1;
    if (settled && main_up && !main_up_seen && main_cleared_at < main_reset_start)
      fail("core end up without a clear since its reset");
    if (settled && far_up && !far_up_seen && far_cleared_at < far_reset_start)
      fail("far end up without a clear since its reset");
    if (settled && far_up && !far_up_seen && far_cleared_at < main_reset_start
        && $realtime > main_reset_start + 4.0 * (main_period + far_period))
      fail("far end up without a clear since the core reset");
    if (settled && far_up && !far_up_seen && !main_up_since_far_clear)
      fail("far end up before the core end had come up since the far end's clear");
    main_up_seen = main_up;
    far_up_seen  = far_up;
  end

  // Power-up as the specification asks, then 300 resets of one side, the other or both, some of them a
  // second core reset timed to take hold while the core end waits to come up. After each, the link must be
  // up within twelve cycles of each clock of the last release.
  initial begin
    real release_time;
    int  rounds;
    int  shape;

    fork
      begin #(20.0 * slow_period + ($urandom % 10) * main_period); main_pin = 1'b1; end
      begin #(20.0 * slow_period + ($urandom % 10) * far_period);  far_pin = 1'b1; end
    join
    release_time = $realtime;

    for (rounds = 0; rounds < 300; rounds++) begin
      while (!(main_up && far_up)) begin
        #0.05;
        if ($realtime - release_time > 12.0 * (main_period + far_period) + 0.1)
          fail($sformatf("link not up twelve cycles of each clock after the release (core %b, far %b)", main_up, far_up));
      end

      #(($urandom % 20) * (main_period + far_period) / 7.0);
      shape = $urandom % 5;
      case (shape)
        0: begin
          main_pin = 1'b0;
          #((2 + $urandom % 20) * main_period + ($urandom % 10) / 13.0);
          main_pin = 1'b1;
        end
        1: begin
          far_pin = 1'b0;
          #((2 + $urandom % 20) * far_period + ($urandom % 10) / 13.0);
          far_pin = 1'b1;
        end
        2: begin
          main_pin = 1'b0;
          #(($urandom % 10) * far_period);
          far_pin = 1'b0;
          #((2 + $urandom % 5) * main_period);
          main_pin = 1'b1;
          #((2 + $urandom % 9) * far_period);
          far_pin = 1'b1;
        end
        3: begin
          far_pin = 1'b0;
          #((2 + $urandom % 3) * far_period);
          far_pin = 1'b1;
          #(($urandom % 6) * main_period / 3.0);
          main_pin = 1'b0;
          #((2 + $urandom % 3) * main_period);
          main_pin = 1'b1;
        end
        // The core end waits from about three core cycles after the release until the far end's
        // acknowledge has fallen, three far and three core cycles later.
        default: begin
          main_pin = 1'b0;
          #((2 + $urandom % 20) * main_period + ($urandom % 10) / 13.0);
          main_pin = 1'b1;
          #(($urandom % 1000) / 1000.0 * (4.0 * main_period + 3.0 * far_period));
          main_pin = 1'b0;
          #((2 + $urandom % 20) * main_period + ($urandom % 10) / 13.0);
          main_pin = 1'b1;
        end
      endcase
      release_time = $realtime;
    end
    $display("%0d second core resets took hold while the core end waited to come up", waiting_resets);
    if (waiting_resets == 0)
      fail("no second core reset took hold while the core end waited to come up");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
