// Testbench of the full-size cpu_core
`timescale 1ns/1ps
module cpu_core_tb;
  localparam int XLEN = 64;
  localparam int NREG = 32;
  localparam int REQUEST_FIFO_DEPTH = 4;
`define BENCH_DUT cpu_core
`define BENCH_PROGRAM "program_xlen64.svh"
`include "bench_body.svh"
endmodule
