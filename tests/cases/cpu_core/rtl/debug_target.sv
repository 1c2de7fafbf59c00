// Core side of the debug handshake. A request is taken when its synchronized request
// line rises, carried out through the pipeline's run control, and answered by raising
// the acknowledge with the answer word already in place. The state machine runs on the
// core reset alone, so an operation that has started always finishes; if the link went
// down meanwhile (a debug reset), the finished operation is not acknowledged.
module debug_target #(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_up,
  input  logic            link_rst_n,

  // handshake
  input  logic            request,
  input  logic [2:0]      request_op,
  input  logic [31:0]     request_addr,
  input  logic [XLEN-1:0] request_wdata,
  output logic            acknowledge,
  output logic [XLEN-1:0] answer,

  // run control
  input  logic            halted,
  input  logic [31:0]     pc,
  output logic            halt,
  output logic            resume,
  output logic            step,
  output logic            execute,
  output logic [2:0]      execute_op,
  output logic [31:0]     execute_addr,
  output logic [XLEN-1:0] execute_wdata,
  input  logic            execute_done,
  input  logic [XLEN-1:0] execute_data
);

  localparam logic [2:0] OP_HALT = 3'd0, OP_RESUME = 3'd1, OP_STEP = 3'd6, OP_READ_PC = 3'd7;

  typedef enum logic [2:0] {IDLE, HALTING, STEPPING, EXECUTING, ANSWERING} state_t;

  state_t state;
  logic   request_sync;
  logic   stale;
  logic   start;
  logic   finish;
  logic [XLEN-1:0] result;

  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = (state == IDLE) && link_up && request_sync && !acknowledge;

  // capture the request
  always_ff @(posedge clk)
    if (start) begin
      execute_op    <= request_op;
      execute_addr  <= request_addr;
      execute_wdata <= request_wdata;
    end

  // Run control pulses leave a cycle after the request is captured, together with its words.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      resume  <= 1'b0;
      step    <= 1'b0;
      execute <= 1'b0;
    end else begin
      resume  <= start && halted && request_op == OP_RESUME;
      step    <= start && halted && request_op == OP_STEP;
      execute <= start && halted && (request_op[2:1] == 2'b01 || request_op[2:1] == 2'b10);
    end

  assign halt = state == HALTING && !halted;

  // The answer for reads of a register or of memory comes from the pipeline.
  always_comb begin
    finish = 1'b0;
    result = '0;
    case (state)
      IDLE:      finish = start && (request_op == OP_READ_PC || request_op == OP_RESUME
                                    || (request_op == OP_HALT) == halted);
      HALTING:   finish = halted;
      STEPPING:  finish = halted && !step;
      EXECUTING: begin
        finish = execute_done;
        if (execute_op == 3'd2 || execute_op == 3'd4)
          result = execute_data;
      end
      default:   finish = 1'b0;
    endcase
    if (state == IDLE && request_op == OP_READ_PC && halted)
      result = XLEN'(pc);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      stale <= 1'b0;
    end else begin
      if (state != IDLE && !link_up)
        stale <= 1'b1;
      case (state)
        IDLE:
          if (start) begin
            stale <= 1'b0;
            if (finish)
              state <= ANSWERING;
            else if (request_op == OP_HALT)
              state <= HALTING;
            else if (request_op == OP_STEP)
              state <= STEPPING;
            else
              state <= EXECUTING;
          end
        HALTING, STEPPING, EXECUTING:
          if (finish)
            state <= (stale || !link_up) ? IDLE : ANSWERING;
        ANSWERING:
          if (!link_up || !request_sync)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (finish)
      answer <= result;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= (state == ANSWERING) && request_sync;

  // The answer stays still while the acknowledge is raised.
  always_ff @(posedge clk)
    if (link_up && $past(acknowledge) && acknowledge)
      answer_stable: assert (answer == $past(answer));

endmodule
