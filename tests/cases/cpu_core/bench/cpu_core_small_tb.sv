// Testbench of the reduced cpu_core_small
`timescale 1ns/1ps
module cpu_core_small_tb;
  localparam int XLEN = 32;
  localparam int NREG = 4;
  localparam int REQUEST_FIFO_DEPTH = 2;
`define BENCH_DUT cpu_core_small
`define BENCH_PROGRAM "program_small.svh"
`include "bench_body.svh"
endmodule
