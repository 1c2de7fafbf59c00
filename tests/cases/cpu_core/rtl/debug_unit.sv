// Debug port on the debug clock. An accepted request is held in registers and offered
// to the core by a four-phase request/acknowledge handshake, and the core's answer is
// taken when the acknowledge arrives. If the link goes down while a request is open
// (a core reset), the request stays open and is offered to the core again once the link is
// back up, since the debug side cannot tell whether the reset had ended before it was taken.
module debug_unit #(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_up,
  input  logic            link_rst_n,

  input  logic            dbg_req_valid,
  output logic            dbg_req_ready,
  input  logic [2:0]      dbg_req_op,
  input  logic [31:0]     dbg_req_addr,
  input  logic [XLEN-1:0] dbg_req_wdata,
  output logic            dbg_rsp_valid,
  output logic [XLEN-1:0] dbg_rsp_data,

  // handshake
  output logic            request,
  output logic [2:0]      request_op,
  output logic [31:0]     request_addr,
  output logic [XLEN-1:0] request_wdata,
  input  logic            acknowledge,
  input  logic [XLEN-1:0] answer
);

  logic acknowledge_sync;
  logic open;
  logic accept;
  logic offer;

  bit_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign dbg_req_ready = link_up && !open && !request && !acknowledge_sync;
  assign accept        = dbg_req_valid && dbg_req_ready;
  assign offer         = accept || open && link_up && !request && !acknowledge_sync;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      request <= 1'b0;
    else if (offer)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;

  always_ff @(posedge clk)
    if (accept) begin
      request_op    <= dbg_req_op;
      request_addr  <= dbg_req_addr;
      request_wdata <= dbg_req_wdata;
    end

  // one answer for every accepted request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open          <= 1'b0;
      dbg_rsp_valid <= 1'b0;
      dbg_rsp_data  <= '0;
    end else begin
      dbg_rsp_valid <= 1'b0;
      if (accept)
        open <= 1'b1;
      else if (open && request && acknowledge_sync) begin
        open          <= 1'b0;
        dbg_rsp_valid <= 1'b1;
        dbg_rsp_data  <= answer;
      end
    end

  // The request words stay still while the request is raised, which is what allows the
  // crossing constraints to drop their hold checks.
  always_ff @(posedge clk)
    if (link_up && $past(request) && request)
      request_stable: assert (request_op == $past(request_op) && request_addr == $past(request_addr)
                              && request_wdata == $past(request_wdata));

endmodule
