// Bus side of the block. Requests leave the request FIFO in order through one output
// register, and a line read goes out only when no other read is open and the response
// FIFO has room for its whole line, so the block can take every beat. Requests and
// beats that belong to a core that has since been reset are still completed on the
// bus, but their beats are dropped.
module bus_interface #(
  parameter int XLEN = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_rst_n,

  // request FIFO, read side
  input  logic                 fifo_valid,
  output logic                 fifo_ready,
  input  logic                 fifo_write,
  input  logic [31:0]          fifo_addr,
  input  logic [XLEN-1:0]      fifo_wdata,
  input  logic [XLEN/8-1:0]    fifo_wstrb,

  // response FIFO, write side
  output logic                 beat_valid,
  input  logic                 beat_room,
  output logic [XLEN-1:0]      beat_data,

  // bus
  output logic                 bus_req_valid,
  input  logic                 bus_req_ready,
  output logic                 bus_req_write,
  output logic [31:0]          bus_req_addr,
  output logic [XLEN-1:0]      bus_req_wdata,
  output logic [XLEN/8-1:0]    bus_req_wstrb,
  input  logic                 bus_rsp_valid,
  input  logic [XLEN-1:0]      bus_rsp_data,
  input  logic                 bus_rsp_last
);

  logic request_valid;
  logic request_keep;
  logic read_open;
  logic read_keep;
  logic request_taken;
  logic read_blocked;

  assign bus_req_valid = request_valid;
  assign request_taken = request_valid && bus_req_ready;

  // load the output register
  assign read_blocked = read_open || (request_valid && !bus_req_write) || !beat_room;
  assign fifo_ready   = (!request_valid || request_taken) && (fifo_write || !read_blocked);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_valid <= 1'b0;
    else if (fifo_valid && fifo_ready)
      request_valid <= 1'b1;
    else if (request_taken)
      request_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_valid && fifo_ready) begin
      bus_req_write <= fifo_write;
      bus_req_addr  <= fifo_addr;
      bus_req_wdata <= fifo_wdata;
      bus_req_wstrb <= fifo_wstrb;
    end

  // The link's clear drops the keep flags, so beats of a read from before the link went down never reach the FIFO.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      request_keep <= 1'b0;
    else if (fifo_valid && fifo_ready)
      request_keep <= 1'b1;

  // open read and its beats
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_open <= 1'b0;
    else if (request_taken && !bus_req_write)
      read_open <= 1'b1;
    else if (bus_rsp_valid && bus_rsp_last)
      read_open <= 1'b0;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      read_keep <= 1'b0;
    else if (request_taken && !bus_req_write)
      read_keep <= request_keep;

  assign beat_valid = bus_rsp_valid && read_open && read_keep;
  assign beat_data  = bus_rsp_data;

endmodule
