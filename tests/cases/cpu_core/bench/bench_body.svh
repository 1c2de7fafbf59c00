// Shared body of the cpu_core testbenches; the including module sets XLEN, NREG and
// REQUEST_FIFO_DEPTH, includes its program and names the design under test with BENCH_DUT.

localparam int STRB = XLEN / 8;
localparam int LINE_WORDS = 4;
localparam int MEMORY_WORDS = 16384 / STRB;
localparam int WAY_BYTES = 64 * LINE_WORDS * STRB;
localparam logic [31:0] SCRATCH_ADDR = 32'h0000_3800;
localparam logic [31:0] UNCACHED_ADDR = 32'h0000_3c00;
localparam int STORES_LOST_MAX = REQUEST_FIFO_DEPTH + 1;

localparam logic [2:0] OP_HALT = 3'd0, OP_RESUME = 3'd1, OP_READ_REGISTER = 3'd2,
                       OP_WRITE_REGISTER = 3'd3, OP_READ_MEMORY = 3'd4, OP_WRITE_MEMORY = 3'd5,
                       OP_STEP = 3'd6, OP_READ_PC = 3'd7;

// clocks
real period_ns = 1.0;
logic clk_core = 1'b0;
logic clk_bus = 1'b0;
logic clk_dbg = 1'b0;
logic clk_sel = 1'b0;
logic rst_core_n = 1'b0;
logic rst_bus_n = 1'b0;
logic rst_dbg_n = 1'b0;

logic              bus_req_valid;
logic              bus_req_ready = 1'b0;
logic              bus_req_write;
logic [31:0]       bus_req_addr;
logic [XLEN-1:0]   bus_req_wdata;
logic [STRB-1:0]   bus_req_wstrb;
logic              bus_rsp_valid = 1'b0;
logic [XLEN-1:0]   bus_rsp_data = '0;
logic              bus_rsp_last = 1'b0;
logic              dbg_req_valid = 1'b0;
logic              dbg_req_ready;
logic [2:0]        dbg_req_op = '0;
logic [31:0]       dbg_req_addr = '0;
logic [XLEN-1:0]   dbg_req_wdata = '0;
logic              dbg_rsp_valid;
logic [XLEN-1:0]   dbg_rsp_data;
logic              dbg_halted;

`BENCH_DUT dut (
  .clk_core, .clk_bus, .clk_dbg, .clk_sel, .rst_core_n, .rst_bus_n, .rst_dbg_n,
  .bus_req_valid, .bus_req_ready, .bus_req_write, .bus_req_addr, .bus_req_wdata, .bus_req_wstrb,
  .bus_rsp_valid, .bus_rsp_data, .bus_rsp_last,
  .dbg_req_valid, .dbg_req_ready, .dbg_req_op, .dbg_req_addr, .dbg_req_wdata,
  .dbg_rsp_valid, .dbg_rsp_data, .dbg_halted
);

// Edges of the three clocks are kept apart, as they would be between unrelated sources.
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  #(period_ns * 0.3);
  forever #(period_ns / 2.0) clk_core = !clk_core;
end

initial begin
  #(period_ns * 0.55);
  forever #(period_ns) clk_bus = !clk_bus;
end

initial begin
  #(period_ns * 0.8);
  forever #(period_ns * 2.0) clk_dbg = !clk_dbg;
end

// run selection
string test_name = "program";
int    seed = 1;
logic [31:0] random_state;

function automatic logic [31:0] random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

// The caller waits here, since $finish only takes effect at the end of the time step.
task automatic fail(input string message);
  $display("BENCH FAIL %s (test %s at %0t)", message, test_name, $time);
  $finish;
  wait (1'b0);
endtask

// watchdog
initial begin
  #(period_ns * 400000.0);
  fail("watchdog expired");
end

//----------------------------------------------------------------------------
// bus memory model

logic [XLEN-1:0] memory [MEMORY_WORDS];
logic [31:0]     expected_addr [64];
logic [XLEN-1:0] expected_data [64];
logic [STRB-1:0] expected_strb [64];
logic [XLEN-1:0] expected_register [16];
logic [XLEN-1:0] expected_result [8];
int              expected_writes;

// debug scripts of the step and MISC-MEM runs
typedef enum {SCRIPT_STOP, SCRIPT_RESUME, SCRIPT_STEP, SCRIPT_READ_REGISTER, SCRIPT_READ_MEMORY,
              SCRIPT_WRITE_REGISTER, SCRIPT_RESTART} script_action_t;
script_action_t  script_action [$];
logic [31:0]     script_addr [$];
logic [XLEN-1:0] script_value [$];
string           script_what [$];

function automatic void script(input script_action_t action, input logic [31:0] addr,
                               input logic [XLEN-1:0] value, input string what);
  script_action.push_back(action);
  script_addr.push_back(addr);
  script_value.push_back(value);
  script_what.push_back(what);
endfunction

`include `BENCH_PROGRAM

// A scratch register number at or above NREG aliases a register of the workload, so
// the debug run puts that register back before it resumes.
localparam bit SCRATCH_SHARED = SCRATCH_REGISTER >= NREG;

int  write_index = 0;
bit  restart_allowed = 1'b0;
bit  loss_allowed = 1'b0;
int  writes_lost = 0;
bit  debug_write_pending = 1'b0;
logic [31:0]     debug_write_addr;
logic [XLEN-1:0] debug_write_data;
int  reads_accepted = 0;
int  ready_percent = 70;
bit  force_ready = 1'b0;
bit  hold_next_read = 1'b0;

logic [XLEN-1:0] line_buffer [LINE_WORDS];
bit  line_pending = 1'b0;
int  line_delay = 0;
int  line_beat = 0;

function automatic logic [XLEN-1:0] lane_mask(input logic [STRB-1:0] strobe);
  for (int lane = 0; lane < STRB; lane++)
    lane_mask[8*lane +: 8] = {8{strobe[lane]}};
endfunction

function automatic bit write_matches(input int index);
  return index < expected_writes && bus_req_addr == expected_addr[index] && bus_req_wstrb == expected_strb[index]
         && (bus_req_wdata & lane_mask(bus_req_wstrb)) == expected_data[index];
endfunction

// Once stores have been lost, later data may differ, so only places are compared.
function automatic bit place_matches(input int index);
  return index < expected_writes && bus_req_addr == expected_addr[index] && bus_req_wstrb == expected_strb[index];
endfunction

function automatic bit lost_writes_skipped();
  for (int skip = 1; skip <= STORES_LOST_MAX; skip++)
    if (place_matches(write_index + skip)) begin
      writes_lost += skip;
      write_index += skip + 1;
      return 1'b1;
    end
  return 1'b0;
endfunction

task automatic check_write();
  if (test_name == "reset_random")
    return;
  if (debug_write_pending && bus_req_addr == debug_write_addr) begin
    if (bus_req_wstrb != '1 || bus_req_wdata != debug_write_data)
      fail($sformatf("debug write to %h carried %h/%h", bus_req_addr, bus_req_wdata, bus_req_wstrb));
    debug_write_pending = 1'b0;
  end else if (restart_allowed && write_matches(0)) begin
    restart_allowed = 1'b0;
    write_index = 1;
  end else if (write_matches(write_index) || writes_lost > 0 && place_matches(write_index)) begin
    write_index++;
  end else if (loss_allowed && lost_writes_skipped())
    ;
  else
    fail($sformatf("unexpected bus write %0d: addr %h data %h strb %h", write_index, bus_req_addr,
                   bus_req_wdata, bus_req_wstrb));
endtask

task automatic apply_write();
  int index = int'(bus_req_addr >> $clog2(STRB)) % MEMORY_WORDS;
  memory[index] = (memory[index] & ~lane_mask(bus_req_wstrb)) | (bus_req_wdata & lane_mask(bus_req_wstrb));
endtask

// The model works on falling edges: outputs of the block are stable there, and what it
// drives is taken on the next rising edge.
// A reset reaches its own domain's ports at the second rising edge of that domain's clock,
// and the debug port on a core reset within three core and three debug cycles, as the
// specification gives. The port checks count rising edges since each reset was asserted.
int  bus_reset_edges = 0;
int  dbg_reset_edges = 0;
bit  core_reset_low = 1'b1;
real core_reset_time = 0.0;

always @(posedge clk_bus)
  bus_reset_edges = rst_bus_n ? 0 : bus_reset_edges + 1;

always @(posedge clk_dbg)
  dbg_reset_edges = rst_dbg_n ? 0 : dbg_reset_edges + 1;

// The check reads the pin level recorded here with its time stamp, not the pin itself.
// A task that drives the pin on a falling edge of clk_dbg wakes on the same event as the
// port checks, and the simulator may run either first.
always @(negedge rst_core_n) begin
  core_reset_low  = 1'b1;
  core_reset_time = $realtime;
end

always @(posedge rst_core_n)
  core_reset_low = 1'b0;

// A run that draws its own clock periods sets these, in ns.
real core_clock_ns = 0.0;
real debug_clock_ns = 0.0;

function automatic real core_period();
  return core_clock_ns > 0.0 ? core_clock_ns : clk_sel ? 2.0 * period_ns : period_ns;
endfunction

function automatic real debug_period();
  return debug_clock_ns > 0.0 ? debug_clock_ns : 4.0 * period_ns;
endfunction

function automatic bit core_reset_at_debug_port();
  return core_reset_low && $realtime - core_reset_time > 3.0 * core_period() + 3.0 * debug_period();
endfunction

// core domain, two flops after the pin
wire core_clock = clk_sel ? clk_bus : clk_core;
bit  core_stage_up = 1'b0;
bit  core_domain_up = 1'b0;
bit  debug_link_down = 1'b0;
int  bring_up_step = 0;
int  bring_up_edges = 0;
real bring_up_time = 0.0;

// Once a core reset has reached the debug side, the port stays down until the core side of the
// debug link is up again. That side drops its request a cycle after the core domain has left
// reset, the debug side drops its acknowledge at the third clk_dbg edge after that, and the core
// side can come up at the third core edge after that, with its domain still out of reset. The
// steps below follow this earliest bring-up, edge by edge. A second core reset that takes the
// domain back into reset before then, or at that very edge, keeps the port down from the first.
always @(posedge core_clock) begin
  core_domain_up = core_stage_up;
  core_stage_up  = rst_core_n;
  if (core_reset_at_debug_port())
    debug_link_down = 1'b1;
  if (!core_domain_up)
    bring_up_step = 0;
  else if (bring_up_step == 0)
    bring_up_step = 1;
  else if (bring_up_step == 1) begin
    bring_up_step  = 2;
    bring_up_edges = 0;
    bring_up_time  = $realtime;
  end else if (bring_up_step == 3 && $realtime > bring_up_time) begin
    bring_up_edges++;
    if (bring_up_edges == 3) begin
      bring_up_step   = 4;
      debug_link_down = 1'b0;
    end
  end
end

always @(posedge clk_dbg)
  if (bring_up_step == 2 && $realtime > bring_up_time) begin
    bring_up_edges++;
    if (bring_up_edges == 3) begin
      bring_up_step  = 3;
      bring_up_edges = 0;
      bring_up_time  = $realtime;
    end
  end

always @(negedge clk_bus) begin
  logic ready;

  if (bus_reset_edges >= 2 && bus_req_valid)
    fail("bus request raised during bus reset");

  ready = force_ready || (random_word() % 100) < ready_percent;

  if (!rst_bus_n) begin
    line_pending  = 1'b0;
    bus_rsp_valid <= 1'b0;
    bus_rsp_last  <= 1'b0;
  end else begin
    // requests
    if (bus_req_valid && ready) begin
      if (bus_req_write) begin
        check_write();
        apply_write();
      end else begin
        if (line_pending)
          fail("second line read while one is open");
        if (bus_req_addr % (LINE_WORDS * STRB) != 0)
          fail($sformatf("line read at unaligned address %h", bus_req_addr));
        for (int beat = 0; beat < LINE_WORDS; beat++)
          line_buffer[beat] = memory[(int'(bus_req_addr >> $clog2(STRB)) + beat) % MEMORY_WORDS];
        line_pending = 1'b1;
        line_delay   = hold_next_read ? 40 : 1 + int'(random_word() % 6);
        hold_next_read = 1'b0;
        line_beat    = 0;
        reads_accepted++;
      end
    end

    // response beats
    bus_rsp_valid <= 1'b0;
    bus_rsp_last  <= 1'b0;
    if (line_pending) begin
      if (line_delay > 0)
        line_delay--;
      else if ((random_word() % 4) != 0) begin
        bus_rsp_valid <= 1'b1;
        bus_rsp_data  <= line_buffer[line_beat];
        bus_rsp_last  <= line_beat == LINE_WORDS - 1;
        line_beat++;
        if (line_beat == LINE_WORDS)
          line_pending = 1'b0;
      end
    end
  end
  bus_req_ready <= ready;
end

//----------------------------------------------------------------------------
// debug port

int debug_accepted = 0;
int debug_answered = 0;

// A request counts as accepted at the rising edge that takes it.
always @(posedge clk_dbg)
  if (rst_dbg_n && dbg_req_valid && dbg_req_ready)
    debug_accepted++;

always @(negedge clk_dbg) begin
  if (dbg_reset_edges >= 2 && (dbg_req_ready || dbg_rsp_valid))
    fail("debug port active during debug reset");
  if (core_reset_at_debug_port())
    debug_link_down = 1'b1;
  if (debug_link_down && dbg_req_ready)
    fail(core_reset_at_debug_port() ? "debug port ready during core reset"
         : core_reset_low ? "debug port ready during a second core reset, before the link was up after the first"
         : "debug port ready after a core reset before the debug link was up again");
  if (!rst_dbg_n) begin
    debug_accepted = 0;
    debug_answered = 0;
  end else begin
    if (dbg_rsp_valid)
      debug_answered++;
    if (debug_answered > debug_accepted)
      fail("debug answer without a request");
  end
end

// Raise a request from the falling edge and hold it until it is taken.
task automatic debug_send(input logic [2:0] op, input logic [31:0] addr, input logic [XLEN-1:0] wdata);
  int wait_cycles = 0;
  dbg_req_valid = 1'b1;
  dbg_req_op    = op;
  dbg_req_addr  = addr;
  dbg_req_wdata = wdata;
  while (!dbg_req_ready) begin
    @(negedge clk_dbg);
    wait_cycles++;
    if (wait_cycles > 20000)
      fail("debug request never taken");
  end
  @(negedge clk_dbg);
  dbg_req_valid = 1'b0;
endtask

task automatic debug_receive(output logic [XLEN-1:0] data);
  int wait_cycles = 0;
  while (!dbg_rsp_valid) begin
    @(negedge clk_dbg);
    wait_cycles++;
    if (wait_cycles > 20000)
      fail("debug answer never came");
  end
  data = dbg_rsp_data;
  @(negedge clk_dbg);
endtask

task automatic debug(input logic [2:0] op, input logic [31:0] addr, input logic [XLEN-1:0] wdata,
                     output logic [XLEN-1:0] data);
  @(negedge clk_dbg);
  debug_send(op, addr, wdata);
  debug_receive(data);
endtask

task automatic expect_debug(input logic [2:0] op, input logic [31:0] addr, input logic [XLEN-1:0] wdata,
                            input logic [XLEN-1:0] expected, input string what);
  logic [XLEN-1:0] data;
  debug(op, addr, wdata, data);
  if (data !== expected)
    fail($sformatf("%s: read %h, expected %h", what, data, expected));
endtask

task automatic wait_halted();
  while (!dbg_halted)
    @(negedge clk_dbg);
endtask

task automatic wait_writes(input int count);
  while (write_index < count)
    @(negedge clk_bus);
endtask

// Every PC that the scripts halt on is above zero, and a PC read while the core runs is
// answered with zero, so we poll until the answer is not zero. dbg_halted cannot be
// used after a resume, since it may not have fallen yet when the resume is answered.
task automatic stop_at(input logic [31:0] pc, input string what);
  logic [XLEN-1:0] data;
  int reads = 0;
  do begin
    debug(OP_READ_PC, '0, '0, data);
    reads++;
    if (reads > 2000)
      fail($sformatf("%s: core never halted", what));
  end while (data == '0);
  if (data !== XLEN'(pc))
    fail($sformatf("%s: read %h, expected %h", what, data, XLEN'(pc)));
endtask

task automatic resume_to(input logic [31:0] pc, input string what);
  expect_debug(OP_RESUME, '0, '0, '0, {what, ", resume answer"});
  stop_at(pc, what);
endtask

task automatic step_to(input logic [31:0] pc, input string what);
  expect_debug(OP_STEP, '0, '0, '0, {what, ", step answer"});
  expect_debug(OP_READ_PC, '0, '0, XLEN'(pc), what);
endtask

//----------------------------------------------------------------------------
// checks after the program has stopped on its ecall

task automatic check_values();
  for (int number = 1; number < 14; number++)
    expect_debug(OP_READ_REGISTER, number, '0, expected_register[number], $sformatf("register x%0d", number));
  for (int index = 0; index < 8; index++)
    expect_debug(OP_READ_MEMORY, RESULT_BASE + index * STRB, '0, expected_result[index],
                 $sformatf("result word %0d", index));
  expect_debug(OP_READ_MEMORY, DATA_BASE + WAY_BYTES, '0, XLEN'(32'h55), "conflict line word");
endtask

task automatic final_checks();
  wait_halted();
  expect_debug(OP_READ_PC, '0, '0, XLEN'(FINAL_PC), "final pc");

  // Posted stores may still be on their way when the core stops.
  for (int count = 0; count < 1000 && write_index < expected_writes; count++)
    @(negedge clk_bus);
  if (write_index != expected_writes)
    fail($sformatf("%0d of %0d bus writes seen", write_index, expected_writes));
  if (debug_write_pending)
    fail("debug memory write never reached the bus");

  if (writes_lost == 0)
    check_values();
  else if (writes_lost > STORES_LOST_MAX)
    fail($sformatf("%0d stores lost to one bus reset", writes_lost));
  else
    $display("%0d stores lost to the bus reset; register and memory values not compared", writes_lost);
  if (debug_accepted != debug_answered)
    fail($sformatf("%0d debug requests but %0d answers", debug_accepted, debug_answered));
endtask

//----------------------------------------------------------------------------
// runs

task automatic start_block();
  rst_core_n = 1'b0;
  rst_bus_n  = 1'b0;
  rst_dbg_n  = 1'b0;
  repeat (20) @(negedge clk_dbg);
  rst_bus_n  = 1'b1;
  rst_dbg_n  = 1'b1;
  repeat (2) @(negedge clk_bus);
  rst_core_n = 1'b1;
endtask

task automatic run_program();
  time start;
  start_block();
  start = $time;
  wait_halted();
  $display("FIGURE cycles %0d", int'(($time - start) / period_ns));
  final_checks();
endtask

task automatic run_debug();
  logic [XLEN-1:0] data;
  logic [31:0]     pc;
  logic [XLEN-1:0] pattern;
  logic [XLEN-1:0] saved;

  start_block();
  wait_writes(3);

  // while running
  expect_debug(OP_READ_REGISTER, 1, '0, '0, "register read while running");
  expect_debug(OP_READ_PC, '0, '0, '0, "pc read while running");
  expect_debug(OP_RESUME, '0, '0, '0, "resume while running");

  expect_debug(OP_HALT, '0, '0, '0, "halt");
  if (!dbg_halted) begin
    repeat (3) @(negedge clk_dbg);
    if (!dbg_halted)
      fail("halt answered but core not halted");
  end
  expect_debug(OP_HALT, '0, '0, '0, "halt while halted");

  // single steps follow the program's own order
  debug(OP_READ_PC, '0, '0, data);
  pc = data[31:0];
  for (int count = 0; count < 6; count++) begin
    expect_debug(OP_STEP, '0, '0, '0, "step");
    debug(OP_READ_PC, '0, '0, data);
    if (!valid_successor(pc, data[31:0]))
      fail($sformatf("step went from %h to %h", pc, data[31:0]));
    pc = data[31:0];
  end

  // registers and memory
  pattern = {(XLEN/32){32'h5a0f_c3e1}} ^ XLEN'(seed);
  if (SCRATCH_SHARED)
    debug(OP_READ_REGISTER, SCRATCH_REGISTER, '0, saved);
  expect_debug(OP_WRITE_REGISTER, SCRATCH_REGISTER, pattern, '0, "register write");
  expect_debug(OP_READ_REGISTER, SCRATCH_REGISTER, '0, pattern, "register read back");
  if (SCRATCH_SHARED)
    expect_debug(OP_READ_REGISTER, SCRATCH_REGISTER % NREG, '0, pattern, "register read back by its alias");
  expect_debug(OP_READ_REGISTER, 0, '0, '0, "register zero");
  expect_debug(OP_READ_MEMORY, 0, '0, memory[0], "memory word zero");
  debug_write_addr    = SCRATCH_ADDR;
  debug_write_data    = ~pattern;
  debug_write_pending = 1'b1;
  expect_debug(OP_WRITE_MEMORY, SCRATCH_ADDR, ~pattern, '0, "memory write");
  expect_debug(OP_READ_MEMORY, SCRATCH_ADDR, '0, ~pattern, "memory read back");
  expect_debug(OP_READ_PC, '0, '0, XLEN'(pc), "pc unchanged by debug accesses");
  if (SCRATCH_SHARED) begin
    expect_debug(OP_WRITE_REGISTER, SCRATCH_REGISTER, saved, '0, "register restore");
    expect_debug(OP_READ_REGISTER, SCRATCH_REGISTER % NREG, '0, saved, "register restored");
  end

  expect_debug(OP_RESUME, '0, '0, '0, "resume");
  final_checks();
  expect_debug(OP_READ_REGISTER, SCRATCH_REGISTER, '0,
               SCRATCH_SHARED ? expected_register[SCRATCH_REGISTER % NREG] : pattern, "scratch register at the end");
  expect_debug(OP_READ_MEMORY, SCRATCH_ADDR, '0, ~pattern, "scratch word at the end");
endtask

task automatic run_reset_core();
  int reads;

  start_block();
  wait_writes(8);

  // Reset just after a line read has gone out, and hold its beats back until the
  // block is running again, so that they arrive for a core that never asked for them.
  reads = reads_accepted;
  hold_next_read = 1'b1;
  while (reads_accepted == reads)
    @(negedge clk_bus);
  @(negedge clk_bus);
  rst_core_n = 1'b0;
  restart_allowed = 1'b1;
  @(negedge clk_dbg);
  dbg_req_valid = 1'b1;
  dbg_req_op    = OP_READ_PC;
  repeat (3) @(negedge clk_dbg);
  dbg_req_valid = 1'b0;

  // The debug request goes in with the first cycle after the release.
  @(negedge clk_core);
  rst_core_n = 1'b1;
  @(negedge clk_dbg);
  debug_send(OP_READ_PC, '0, '0);
  begin
    logic [XLEN-1:0] data;
    debug_receive(data);
    if (data != '0)
      fail("pc read while running after core reset was not zero");
  end
  final_checks();
endtask

task automatic run_reset_bus();
  start_block();

  // in the middle of the second line read
  while (reads_accepted < 2 || line_beat < 2)
    @(negedge clk_bus);
  rst_bus_n = 1'b0;
  repeat (5) @(negedge clk_bus);
  force_ready = 1'b1;
  rst_bus_n   = 1'b1;
  repeat (20) @(negedge clk_bus);
  force_ready = 1'b0;
  final_checks();
endtask

task automatic run_reset_core_debug();
  logic [XLEN-1:0] data;

  start_block();
  wait_writes(5);
  expect_debug(OP_HALT, '0, '0, '0, "halt");

  // The core is reset while it fetches a line for a debug read. The read is kept through the
  // reset and answered with zero once the link is up, since the core then runs.
  @(negedge clk_dbg);
  debug_send(OP_READ_MEMORY, UNCACHED_ADDR, '0);
  rst_core_n = 1'b0;
  restart_allowed = 1'b1;
  repeat (8) begin
    @(negedge clk_dbg);
    if (dbg_rsp_valid)
      fail("debug read cut off by a core reset was answered while the reset was held");
  end
  rst_core_n = 1'b1;
  debug_receive(data);
  if (data != '0)
    fail("debug read cut off by a core reset was not answered with zero");
  repeat (4) @(negedge clk_dbg);
  if (dbg_halted)
    fail("core still halted after its reset");
  final_checks();
endtask

// core resets close to the debug clock

// Reset pins change a tenth of a core cycle after a core clock edge, as a pin driven from
// another clock would, and the runs below use mode func. Core edges fall on the edges of
// clk_dbg here, so a phase is counted in core edges after a clk_dbg edge.
task automatic after_core_edges(input int count);
  repeat (count) @(posedge clk_core);
  #(period_ns * 0.1);
endtask

// Raise a request at once rather than on a falling edge. The port's ready only changes on a
// rising edge of clk_dbg, so its level now is what the next rising edge sees.
task automatic debug_offer(input logic [2:0] op);
  int wait_cycles = 0;
  dbg_req_valid = 1'b1;
  dbg_req_op    = op;
  dbg_req_addr  = '0;
  dbg_req_wdata = '0;
  while (!dbg_req_ready) begin
    @(negedge clk_dbg);
    if (++wait_cycles > 20000)
      fail("debug request never taken");
  end
  @(posedge clk_dbg);
  @(negedge clk_dbg);
  dbg_req_valid = 1'b0;
endtask

// Where the halt goes in after a reset ends: with the rise of rst_core_n or just after the
// core domain has left reset, and either at once or just after the next rising edge of clk_dbg.
task automatic offer_halt_after_reset(input int point);
  if (point >= 2)
    after_core_edges(2);
  if (point % 2 == 1) begin
    @(posedge clk_dbg);
    #(period_ns * 0.1);
  end
  debug_offer(OP_HALT);
endtask

// The halt must be answered once, with dbg_halted already high, and the core must stay
// halted inside its program. A halt that arrives before the first fetch has returned leaves
// the PC at zero, which a PC read while running also gives, so dbg_halted must stay high too.
task automatic expect_held_halt(input string what);
  logic [XLEN-1:0] first;
  logic [XLEN-1:0] second;
  int wait_cycles = 0;

  while (!dbg_rsp_valid) begin
    @(negedge clk_dbg);
    if (++wait_cycles > 2000)
      fail($sformatf("%s: halt never answered", what));
  end
  if (!dbg_halted)
    fail($sformatf("%s: halt answered with dbg_halted low", what));
  if (dbg_rsp_data != '0)
    fail($sformatf("%s: halt answered with %h", what, dbg_rsp_data));
  @(negedge clk_dbg);

  debug(OP_READ_PC, '0, '0, first);
  debug(OP_READ_PC, '0, '0, second);
  if (first[1:0] != 2'b00 || first >= XLEN'(PROGRAM_WORDS * STRB) || second != first || !dbg_halted)
    fail($sformatf("%s: core not held after the halt (pc %h, then %h, dbg_halted %b)", what, first, second, dbg_halted));
  if (debug_accepted != debug_answered)
    fail($sformatf("%s: %0d debug requests but %0d answers", what, debug_accepted, debug_answered));
endtask

task automatic short_core_reset(input int cycles, input int phase, input int point);
  string what = $sformatf("core reset of %0d cycles from core edge %0d after a debug edge, halt at point %0d",
                          cycles, phase + 1, point);
  @(posedge clk_dbg);
  #(period_ns * 0.1);
  after_core_edges(phase + 1);
  rst_core_n = 1'b0;
  restart_allowed = 1'b1;
  after_core_edges(cycles);
  rst_core_n = 1'b1;
  offer_halt_after_reset(point);
  expect_held_halt(what);
endtask

// Every core reset of 2 to 6 cycles, at each core edge of a debug cycle, followed by a halt
// at each point of offer_halt_after_reset. Most of these resets end before they reach the
// debug side. The reset of 2 cycles from the second core edge with the halt at point 3 is
// the case of a debugger that halts the core in the first debug cycle after the core domain
// has left reset.
task automatic run_reset_core_short();
  start_block();
  wait_writes(3);
  expect_debug(OP_HALT, '0, '0, '0, "halt");
  for (int cycles = 2; cycles <= 6; cycles++)
    for (int phase = 0; phase < 4; phase++)
      for (int point = 0; point < 4; point++)
        short_core_reset(cycles, phase, point);
  expect_debug(OP_RESUME, '0, '0, '0, "resume");
  final_checks();
endtask

// A second core reset that takes the domain back into reset gap cycles after it left the first,
// while the link is still coming up. The port must stay down from the time the first reached
// the debug side until the link is up after the second, which the port check in every run
// watches. The halt after the second must then complete normally.
task automatic double_core_reset(input int first_cycles, input int gap, input int second_cycles, input int phase,
                                 input int point);
  string what = $sformatf("core resets of %0d and %0d cycles %0d cycles apart from core edge %0d, halt at point %0d",
                          first_cycles, second_cycles, gap, phase + 1, point);
  @(posedge clk_dbg);
  #(period_ns * 0.1);
  after_core_edges(phase + 1);
  rst_core_n = 1'b0;
  restart_allowed = 1'b1;
  after_core_edges(first_cycles);
  if (!debug_link_down)
    fail($sformatf("%s: first reset never reached the debug port", what));
  rst_core_n = 1'b1;
  after_core_edges(gap);
  rst_core_n = 1'b0;
  after_core_edges(second_cycles);
  rst_core_n = 1'b1;
  offer_halt_after_reset(point);
  expect_held_halt(what);
endtask

// The pair of 18 and 17 cycles, 2 apart from the second core edge, brings the domain out of
// reset for two cycles. The pair of 20 and 17 cycles, 3 apart, has the second reset one cycle
// after the domain has left the first, with the halt in the first debug cycle after it ends.
task automatic run_reset_core_twice();
  start_block();
  wait_writes(3);
  expect_debug(OP_HALT, '0, '0, '0, "halt");
  for (int phase = 0; phase < 4; phase++)
    for (int gap = 1; gap <= 18; gap++)
      double_core_reset(gap % 2 == 0 ? 18 : 20, gap, 17, phase, gap == 3 ? 3 : (phase + gap) % 4);
  expect_debug(OP_RESUME, '0, '0, '0, "resume");
  final_checks();
endtask

task automatic run_reset_bus_stores();
  start_block();
  wait_writes(3);

  // Queued stores are lost with the bus reset; the rest must arrive in order.
  ready_percent = 0;
  @(negedge clk_bus);
  while (!(bus_req_valid && bus_req_write))
    @(negedge clk_bus);
  repeat (3) @(negedge clk_bus);
  loss_allowed = 1'b1;
  rst_bus_n = 1'b0;
  repeat (5) @(negedge clk_bus);
  ready_percent = 70;
  force_ready = 1'b1;
  rst_bus_n   = 1'b1;
  repeat (20) @(negedge clk_bus);
  force_ready = 1'b0;
  final_checks();
  if (writes_lost == 0)
    fail("no store was queued at the bus reset");
endtask

task automatic run_reset_dbg();
  logic [XLEN-1:0] data;
  logic [31:0]     pc;

  start_block();
  wait_writes(5);
  expect_debug(OP_HALT, '0, '0, '0, "halt");
  debug(OP_READ_PC, '0, '0, data);
  pc = data[31:0];

  // a memory read that has to go to the bus, cut off by the reset
  @(negedge clk_dbg);
  debug_send(OP_READ_MEMORY, UNCACHED_ADDR, '0);
  @(negedge clk_dbg);
  rst_dbg_n = 1'b0;
  dbg_req_valid = 1'b1;
  dbg_req_op    = OP_READ_PC;
  repeat (6) @(negedge clk_dbg);
  rst_dbg_n = 1'b1;

  // The request is already raised in the first cycle after the release.
  debug_send(OP_READ_PC, '0, '0);
  debug_receive(data);
  if (data[31:0] != pc)
    fail($sformatf("pc after debug reset %h, expected %h", data[31:0], pc));
  if (!dbg_halted)
    fail("core not halted after debug reset");

  expect_debug(OP_RESUME, '0, '0, '0, "resume");
  final_checks();
endtask

// script runs on their own programs

task automatic restart_core();
  @(negedge clk_dbg);
  rst_core_n = 1'b0;
  repeat (2) @(negedge clk_dbg);
  rst_core_n = 1'b1;
endtask

task automatic end_script();
  for (int count = 0; count < 1000 && write_index < expected_writes; count++)
    @(negedge clk_bus);
  if (write_index != expected_writes)
    fail($sformatf("%0d of %0d bus writes seen", write_index, expected_writes));
  if (debug_accepted != debug_answered)
    fail($sformatf("%0d debug requests but %0d answers", debug_accepted, debug_answered));
endtask

task automatic run_script();
  for (int index = 0; index < script_action.size(); index++) begin
    logic [31:0]     addr = script_addr[index];
    logic [XLEN-1:0] value = script_value[index];
    string           what = script_what[index];
    case (script_action[index])
      SCRIPT_STOP:           stop_at(addr, what);
      SCRIPT_RESUME:         resume_to(addr, what);
      SCRIPT_STEP:           step_to(addr, what);
      SCRIPT_READ_REGISTER:  expect_debug(OP_READ_REGISTER, addr, '0, value, what);
      SCRIPT_READ_MEMORY:    expect_debug(OP_READ_MEMORY, addr, '0, value, what);
      SCRIPT_WRITE_REGISTER: expect_debug(OP_WRITE_REGISTER, addr, value, '0, what);
      SCRIPT_RESTART:        restart_core();
    endcase
  end
  end_script();
endtask

task automatic run_step();
  for (int index = 0; index < MEMORY_WORDS; index++)
    memory[index] = '0;
  load_step_program();
  load_step_expected();
  load_step_script();
  start_block();
  run_script();
endtask

task automatic run_misc_mem();
  for (int index = 0; index < MEMORY_WORDS; index++)
    memory[index] = '0;
  load_misc_mem_program();
  expected_writes = 0;
  load_misc_mem_script();
  start_block();
  run_script();
endtask

`include "bench_reset_random.svh"

initial begin
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("ready=%d", ready_percent));
  random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
  if (random_state == 0)
    random_state = 1;
  if ($test$plusargs("bus_clock"))
    clk_sel = 1'b1;

  if (EXPECTED_WRITES > 64)
    fail("program makes more writes than the bench can hold");
  for (int index = 0; index < MEMORY_WORDS; index++)
    memory[index] = '0;
  load_program();
  load_expected();
  expected_writes = EXPECTED_WRITES;

  case (test_name)
    "program":    run_program();
    "mode_bus":   begin clk_sel = 1'b1; run_program(); end
    "debug":      run_debug();
    "reset_core": run_reset_core();
    "reset_core_debug": run_reset_core_debug();
    "reset_core_short": run_reset_core_short();
    "reset_core_twice": run_reset_core_twice();
    "reset_bus":  run_reset_bus();
    "reset_bus_stores": run_reset_bus_stores();
    "reset_dbg":  run_reset_dbg();
    "step":       run_step();
    "misc_mem":   run_misc_mem();
    "reset_random": run_reset_random();
    default:      fail("unknown test");
  endcase
  $display("BENCH PASS");
  $finish;
end
