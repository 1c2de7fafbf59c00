// Reset handshake of one crossing between the core side (main) and a far domain. A reset of
// either domain takes the link down. Both sides stop their transfers, the far side clears its end
// of the crossing and acknowledges, and only then does the main side clear its own end, so that
// neither end sees the other's pointers or handshake lines return to zero while it still uses
// them. The link comes up again once both domains are out of reset, the core side first and the far
// side only once it has heard that the core side is up.
module link_reset (
  input  logic main_clk,
  input  logic main_rst_n,
  output logic main_up,
  output logic main_clear_n,

  input  logic far_clk,
  input  logic far_rst_n,
  output logic far_up,
  output logic far_clear_n
);

  typedef enum logic [1:0] {MAIN_UP, MAIN_DOWN, MAIN_CLEAR, MAIN_WAIT} main_state_t;
  typedef enum logic [1:0] {FAR_UP, FAR_DOWN, FAR_CLEAR, FAR_WAIT} far_state_t;

  main_state_t main_state, main_next;
  far_state_t  far_state, far_next;
  logic        main_cleared;
  logic        request;
  logic        main_ready;
  logic        acknowledge;
  logic        need;
  logic        request_far;
  logic        main_ready_far;
  logic        acknowledge_main;
  logic        need_main;

  bit_sync #(.WIDTH(2)) u_main_sync (
    .clk   (main_clk),
    .rst_n (1'b1),
    .d     ({acknowledge, need}),
    .q     ({acknowledge_main, need_main})
  );

  bit_sync #(.WIDTH(2)) u_far_sync (
    .clk   (far_clk),
    .rst_n (1'b1),
    .d     ({request, main_ready}),
    .q     ({request_far, main_ready_far})
  );

  // main side
  // The state flops have no reset of their own, since they carry the reset across, so they power up
  // in any state. main_cleared records that this end was cleared after the last main reset, and the
  // link comes up only with it, so that a state from power-up never brings up an end that was not
  // cleared.
  always_comb
    case (main_state)
      MAIN_UP:    main_next = (!main_rst_n || need_main) ? MAIN_DOWN : MAIN_UP;
      MAIN_DOWN:  main_next = acknowledge_main ? MAIN_CLEAR : MAIN_DOWN;
      MAIN_CLEAR: main_next = (main_rst_n && !need_main) ? MAIN_WAIT : MAIN_CLEAR;
      MAIN_WAIT:  main_next = acknowledge_main ? MAIN_WAIT
                              : (main_rst_n && !need_main && main_cleared) ? MAIN_UP : MAIN_DOWN;
      default:    main_next = MAIN_DOWN;
    endcase

  always_ff @(posedge main_clk) begin
    main_state   <= main_next;
    main_cleared <= main_rst_n && (main_state == MAIN_CLEAR || main_state == MAIN_WAIT && main_cleared);
    request      <= main_next == MAIN_DOWN || main_next == MAIN_CLEAR;
    main_ready   <= main_state == MAIN_UP && main_next == MAIN_UP;
    main_clear_n <= main_next != MAIN_CLEAR;
  end

  assign main_up = main_state == MAIN_UP && main_rst_n && !need_main;

  // far side
  // need holds a far reset until the main side has answered it with a request, however short it was.
  // It also keeps a state from power-up from bringing this end up before it has been cleared, since
  // a request always passes through FAR_CLEAR. The far end waits for main_ready after its clear, since
  // the main side can still be reset between dropping its request and coming up, and then sends a
  // second request instead. main_ready rises a cycle after MAIN_UP, so that a reset taking hold on the
  // edge into MAIN_UP never raises it.
  always_comb
    case (far_state)
      FAR_UP:    far_next = request_far ? FAR_DOWN : FAR_UP;
      FAR_DOWN:  far_next = FAR_CLEAR;
      FAR_CLEAR: far_next = request_far ? FAR_CLEAR : FAR_WAIT;
      FAR_WAIT:  far_next = request_far ? FAR_DOWN
                           : (main_ready_far && far_rst_n && !need) ? FAR_UP : FAR_WAIT;
      default:   far_next = FAR_DOWN;
    endcase

  always_ff @(posedge far_clk) begin
    far_state   <= far_next;
    acknowledge <= far_next == FAR_CLEAR;
    far_clear_n <= far_next != FAR_CLEAR;
    need        <= !far_rst_n || need && !request_far;
  end

  assign far_up = far_state == FAR_UP && !request_far && far_rst_n && !need;

endmodule
