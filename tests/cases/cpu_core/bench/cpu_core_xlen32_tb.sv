// Testbench of cpu_core with a 32-bit datapath, 16 registers and the multiplier
`timescale 1ns/1ps
module cpu_core_xlen32_tb;
  localparam int XLEN = 32;
  localparam int NREG = 16;
  localparam int REQUEST_FIFO_DEPTH = 4;
`define BENCH_DUT cpu_core #(.XLEN(XLEN), .NREG(NREG), .WAYS(1), .SETS(64), .LINE_WORDS(4), .MUL_STAGES(3))
`define BENCH_PROGRAM "program_xlen32.svh"
`include "bench_body.svh"
endmodule
