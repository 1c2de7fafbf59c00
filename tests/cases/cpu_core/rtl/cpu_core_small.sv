// Reduced configuration of cpu_core for continuous integration
module cpu_core_small (
  input  logic        clk_core,
  input  logic        clk_bus,
  input  logic        clk_dbg,
  input  logic        clk_sel,
  input  logic        rst_core_n,
  input  logic        rst_bus_n,
  input  logic        rst_dbg_n,

  output logic        bus_req_valid,
  input  logic        bus_req_ready,
  output logic        bus_req_write,
  output logic [31:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  output logic [3:0]  bus_req_wstrb,
  input  logic        bus_rsp_valid,
  input  logic [31:0] bus_rsp_data,
  input  logic        bus_rsp_last,

  input  logic        dbg_req_valid,
  output logic        dbg_req_ready,
  input  logic [2:0]  dbg_req_op,
  input  logic [31:0] dbg_req_addr,
  input  logic [31:0] dbg_req_wdata,
  output logic        dbg_rsp_valid,
  output logic [31:0] dbg_rsp_data,
  output logic        dbg_halted
);

  cpu_core #(
    .XLEN       (32),
    .NREG       (4),
    .WAYS       (1),
    .SETS       (64),
    .LINE_WORDS (4),
    .MUL_STAGES (0),
    .REQUEST_FIFO_BITS (1)
  ) u_core (
    .clk_core      (clk_core),
    .clk_bus       (clk_bus),
    .clk_dbg       (clk_dbg),
    .clk_sel       (clk_sel),
    .rst_core_n    (rst_core_n),
    .rst_bus_n     (rst_bus_n),
    .rst_dbg_n     (rst_dbg_n),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_wstrb (bus_req_wstrb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_data  (bus_rsp_data),
    .bus_rsp_last  (bus_rsp_last),
    .dbg_req_valid (dbg_req_valid),
    .dbg_req_ready (dbg_req_ready),
    .dbg_req_op    (dbg_req_op),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_req_wdata (dbg_req_wdata),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data),
    .dbg_halted    (dbg_halted)
  );

endmodule
