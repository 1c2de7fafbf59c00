// Random single-domain resets over random clock ratios and phases (+test=reset_random)

localparam int VIEW_RUNNING = 0, VIEW_HELD = 1, VIEW_UNKNOWN = 2;
localparam int RESET_CORE = 0, RESET_BUS = 1, RESET_DEBUG = 2;
localparam int SCRATCH_WORDS = 4;
localparam int HISTORY_MAX = 4096;
localparam int DEBUG_STORES_MAX = 1024;
localparam int DEBUG_WAIT_MAX = 5000;

// Until a core reset reaches the bus side, the bus interface drains the request FIFO,
// and the core can still queue a store in each of the cycles before its own reset
// takes hold, so the old run may put up to three writes more than the FIFO holds.
localparam int DRAIN_MAX = STORES_LOST_MAX + 3;
localparam logic [31:0] CODE_BYTES = PROGRAM_WORDS * STRB;

//----------------------------------------------------------------------------
// clocks of the run

// The run drives the three clock pins by force from its own generators, so their
// periods and phases come from the seed while the other runs keep the fixed ones.
logic stress_clk_core = 1'b0;
logic stress_clk_bus  = 1'b0;
logic stress_clk_dbg  = 1'b0;
bit   stress_clocks   = 1'b0;
int   core_half_ps, bus_half_ps, dbg_half_ps;
int   core_phase_ps, bus_phase_ps, dbg_phase_ps;
longint cpu_period_ps, bus_period_ps, dbg_period_ps;
real  bus_ratio, dbg_ratio;

initial begin
  wait (stress_clocks);
  #(core_phase_ps / 1000.0);
  forever #(core_half_ps / 1000.0) stress_clk_core = !stress_clk_core;
end

initial begin
  wait (stress_clocks);
  #(bus_phase_ps / 1000.0);
  forever #(bus_half_ps / 1000.0) stress_clk_bus = !stress_clk_bus;
end

initial begin
  wait (stress_clocks);
  #(dbg_phase_ps / 1000.0);
  forever #(dbg_half_ps / 1000.0) stress_clk_dbg = !stress_clk_dbg;
end

function automatic longint now_ps();
  real now = $realtime;
  return longint'(now * 1000.0);
endfunction

// Clock edges fall on even picoseconds and reset pins change on odd ones, so a reset
// edge never shares a time step with a clock edge and the bench's view has no race.
task automatic wait_ps_odd(input longint delay_ps);
  if (delay_ps > 0)
    #(delay_ps / 1000.0);
  if (now_ps() % 2 == 0)
    #0.001;
endtask

function automatic int random_below(input int limit);
  return int'(random_word() % limit);
endfunction

function automatic longint random_span(input longint low, input longint high);
  return low + longint'(random_word()) % (high - low + 1);
endfunction

function automatic real random_real(input real low, input real high);
  return low + (high - low) * real'(random_word() % 100001) / 100000.0;
endfunction

function automatic logic [XLEN-1:0] random_data();
  for (int part = 0; part < XLEN / 32; part++)
    random_data[32*part +: 32] = random_word();
endfunction

//----------------------------------------------------------------------------
// bus writes

bit  stress_writes = 1'b0;
typedef logic [64:0] places_t;
places_t split_places [DRAIN_MAX + 1];
bit      split_relaxed [DRAIN_MAX + 1];
bit      split_valid [DRAIN_MAX + 1];
places_t old_places = '0;
bit      old_relaxed = 1'b0;
bit      old_draining = 1'b0;
int      writes_since_core_reset = 0;
int      stream_skip = 0;
int      old_skip = 0;
int      losses_seen = 0;
places_t last_places;
int  bus_transfers = 0;
int  bus_writes_seen = 0;
int  last_beats_seen = 0;
// Each domain's reset passes two flops on its own clock, so the domain is in reset from
// the second rising edge after its pin falls to the second after the pin rises. The
// stage bits copy those flops.
bit  bus_stage_up = 1'b0;
bit  bus_domain_up = 1'b0;
longint core_fall_ps = 0;
bit  previous_valid = 1'b0;
bit  previous_transfer = 1'b0;
int  reach_cycles = 3;
int  reset_count = 24;
int  shortest_reset = 2;
bit  stress_trace = 1'b0;

logic [31:0]     debug_store_addr [DEBUG_STORES_MAX];
logic [XLEN-1:0] debug_store_data [DEBUG_STORES_MAX];
bit              debug_store_landed [DEBUG_STORES_MAX];
int              debug_stores = 0;

logic [31:0]     history_addr [HISTORY_MAX];
logic [XLEN-1:0] history_data [HISTORY_MAX];
int              history_count = 0;

function automatic bit in_scratch(input logic [31:0] addr);
  return addr >= SCRATCH_ADDR && addr < SCRATCH_ADDR + SCRATCH_WORDS * STRB;
endfunction

function automatic string bus_write_text();
  return $sformatf("addr %h data %h strb %h", bus_req_addr, bus_req_wdata, bus_req_wstrb);
endfunction

task automatic check_debug_store();
  for (int index = 0; index < debug_stores; index++)
    if (!debug_store_landed[index] && debug_store_addr[index] == bus_req_addr
        && debug_store_data[index] == bus_req_wdata && bus_req_wstrb == '1) begin
      debug_store_landed[index] = 1'b1;
      return;
    end
  fail($sformatf("bus write to the scratch words that the debugger never sent: %s", bus_write_text()));
endtask

// The program's writes come in its own order, and the checker keeps the set of places
// in the list that the run may have reached. A bus reset may drop up to
// STORES_LOST_MAX queued stores (the writes that it lets through before it takes hold
// leave that allowance alone), and after a loss the data may differ from the model's
// (loads can see the old memory), so only places are compared from then on.
bit advance_exact;
bit advance_lost;

function automatic places_t advance(input places_t places, input bit relaxed, input int skip_max);
  advance = '0;
  for (int place = 0; place < EXPECTED_WRITES; place++)
    if (places[place])
      for (int skip = 0; skip <= skip_max && place + skip < EXPECTED_WRITES; skip++)
        if (skip == 0 && !relaxed ? write_matches(place) : place_matches(place + skip)) begin
          advance[place + skip + 1] = 1'b1;
          advance_exact |= skip == 0;
          advance_lost  |= skip > 0;
        end
endfunction

function automatic string places_text(input places_t places);
  string text = "";
  for (int place = 0; place <= EXPECTED_WRITES; place++)
    if (places[place])
      text = {text, $sformatf(" %0d", place)};
  if (text == "")
    return "none";
  return text.substr(1, text.len() - 1);
endfunction

function automatic places_t run_places();
  run_places = '0;
  for (int split = 0; split <= DRAIN_MAX; split++)
    if (split_valid[split])
      run_places |= split_places[split];
endfunction

function automatic bit run_relaxed();
  run_relaxed = 1'b0;
  for (int split = 0; split <= DRAIN_MAX; split++)
    run_relaxed |= split_valid[split] && split_relaxed[split];
endfunction

// After a core reset the writes still queued from the old run drain first (at most
// DRAIN_MAX of them, none once a bus reset has taken hold) and the new run starts the
// list again. Which writes were old is open until the list tells, so there is one guess
// for each number of old writes. The old run keeps its own allowance for lost stores, since
// the last core reset clears the new run's.
task automatic start_run();
  old_places   = run_places() | (old_draining ? old_places : '0);
  old_relaxed  = run_relaxed() || old_draining && old_relaxed;
  old_skip     = old_draining && old_skip > stream_skip ? old_skip : stream_skip;
  old_draining = 1'b1;
  writes_since_core_reset = 0;
  for (int split = 0; split <= DRAIN_MAX; split++)
    split_valid[split] = split == 0;
  split_places[0]  = places_t'(1);
  split_relaxed[0] = 1'b0;
endtask

task automatic check_program_write();
  bit valid_any = 1'b0;

  advance_exact = 1'b0;
  for (int split = 0; split <= DRAIN_MAX; split++)
    if (split_valid[split]) begin
      advance_lost = 1'b0;
      split_places[split]  = advance(split_places[split], split_relaxed[split], stream_skip);
      split_relaxed[split] = split_relaxed[split] || advance_lost;
      split_valid[split]   = split_places[split] != '0;
    end

  if (old_draining) begin
    advance_lost = 1'b0;
    old_places  = advance(old_places, old_relaxed, old_skip);
    old_relaxed = old_relaxed || advance_lost;
    writes_since_core_reset++;
    old_draining = old_places != '0 && writes_since_core_reset <= DRAIN_MAX;
    if (old_draining) begin
      split_valid[writes_since_core_reset]   = 1'b1;
      split_places[writes_since_core_reset]  = places_t'(1);
      split_relaxed[writes_since_core_reset] = 1'b0;
    end
  end

  for (int split = 0; split <= DRAIN_MAX; split++)
    valid_any |= split_valid[split];
  if (!valid_any)
    fail($sformatf("bus write that the program never made: %s (next places in the list %s, %0d losses allowed)",
                   bus_write_text(), places_text(last_places), stream_skip));
  if (!advance_exact)
    losses_seen++;
  if (rst_bus_n) begin
    stream_skip = 0;
    old_skip    = 0;
  end

  // The memory model is reset with the pin, so a write that the block still puts out
  // before its own bus reset takes hold is lost there.
  if (!rst_bus_n) begin
    for (int split = 0; split <= DRAIN_MAX; split++)
      split_relaxed[split] = 1'b1;
    old_relaxed = 1'b1;
  end
endtask

task automatic check_stress_write();
  bus_writes_seen++;
  if (stress_trace)
    $display("%0d ps: bus write %s, places %s, old run %s, losses allowed %0d", now_ps(), bus_write_text(),
             places_text(run_places()), places_text(old_draining ? old_places : '0), stream_skip);
  if (in_scratch(bus_req_addr))
    check_debug_store();
  else begin
    last_places = run_places() | (old_draining ? old_places : '0);
    check_program_write();
  end
endtask

// Every write the block shows with valid high goes into the history, since the memory
// model takes it on the falling edge even if a bus reset withdraws it before the rise.
always @(negedge clk_bus)
  if (stress_writes && bus_req_valid && bus_req_write && bus_req_wstrb == '1
      && !in_scratch(bus_req_addr) && history_count < HISTORY_MAX) begin
    bit known;
    known = 1'b0;
    for (int index = 0; index < history_count && !known; index++)
      known = history_addr[index] == bus_req_addr && history_data[index] == bus_req_wdata;
    if (!known) begin
      history_addr[history_count] = bus_req_addr;
      history_data[history_count] = bus_req_wdata;
      history_count++;
    end
  end

// A core reset reaches a far side within reach_cycles edges of the core clock and then as
// many of the far clock. The bus side may still load its output register at that edge.
function automatic bit core_reset_reached(input longint far_period_ps, input longint extra_ps);
  return !rst_core_n && now_ps() - core_fall_ps > reach_cycles * (cpu_period_ps + far_period_ps) + extra_ps;
endfunction

always @(posedge clk_bus)
  if (stress_writes) begin
    if (!bus_domain_up)
      old_draining = 1'b0;

    if (!bus_domain_up && bus_req_valid)
      fail("bus request valid while the bus domain is in reset");
    if (bus_req_valid && (!previous_valid || previous_transfer) && core_reset_reached(bus_period_ps, bus_period_ps))
      fail($sformatf("bus request raised %0d ps into a core reset: write %b %s", now_ps() - core_fall_ps,
                     bus_req_write, bus_write_text()));

    previous_valid    = bus_req_valid;
    previous_transfer = bus_req_valid && bus_req_ready;
    if (previous_transfer) begin
      bus_transfers++;
      if (bus_req_write)
        check_stress_write();
    end
    if (rst_bus_n && bus_rsp_valid && bus_rsp_last)
      last_beats_seen++;
    bus_domain_up = bus_stage_up;
    bus_stage_up  = rst_bus_n;
  end

//----------------------------------------------------------------------------
// debug port

bit   stress_tracking = 1'b0;
bit   request_open = 1'b0;
bit   request_taken = 1'b0;
bit   request_closed = 1'b0;
logic [2:0]      open_op;
logic [31:0]     open_addr;
int   open_view;
int   open_epoch;
bit   open_in_core_reset;
int   core_epoch = 0;
int   view = VIEW_RUNNING;
longint view_since_ps = 0;
longint dbg_release_ps = 0;
bit   halted_pc_known = 1'b0;
logic [31:0]     halted_pc;
bit              register_known [32];
logic [XLEN-1:0] register_value [32];
bit   halt_since_core_reset = 1'b0;
bit   dbg_stage_up = 1'b0;
bit   dbg_domain_up = 1'b0;
int   requests_taken = 0;
int   requests_lost = 0;
int   nonzero_answers = 0;
int   halts_held = 0;

logic [31:0] data_words [64];
int          data_word_count = 0;

function automatic string request_text(input logic [2:0] op, input logic [31:0] addr);
  string name;
  case (op)
    OP_HALT:           name = "halt";
    OP_RESUME:         name = "resume";
    OP_READ_REGISTER:  name = "read register";
    OP_WRITE_REGISTER: name = "write register";
    OP_READ_MEMORY:    name = "read memory";
    OP_WRITE_MEMORY:   name = "write memory";
    OP_STEP:           name = "single step";
    default:           name = "read pc";
  endcase
  return $sformatf("%s %h", name, addr);
endfunction

// Leaving the held view forgets what was read while halted.
function automatic void enter_view(input int next);
  if (!(view == VIEW_HELD && next == VIEW_HELD)) begin
    halted_pc_known = 1'b0;
    for (int index = 0; index < 32; index++)
      register_known[index] = 1'b0;
  end
  view = next;
  view_since_ps = now_ps();
endfunction

function automatic bit code_address(input logic [XLEN-1:0] value);
  return value[1:0] == 2'b00 && value < XLEN'(CODE_BYTES);
endfunction

function automatic bit stream_complete();
  return run_places() == places_t'(1) << EXPECTED_WRITES && !run_relaxed() && stream_skip == 0;
endfunction

function automatic bit data_value_known(input logic [31:0] addr, input logic [XLEN-1:0] value);
  if (value == '0)
    return 1'b1;
  for (int index = 0; index < EXPECTED_WRITES; index++)
    if (expected_addr[index] == addr && expected_strb[index] == '1 && expected_data[index] == value)
      return 1'b1;
  for (int index = 0; index < history_count; index++)
    if (history_addr[index] == addr && history_data[index] == value)
      return 1'b1;
  return history_count == HISTORY_MAX;
endfunction

function automatic bit scratch_value_known(input logic [31:0] addr, input logic [XLEN-1:0] value);
  if (value == '0)
    return 1'b1;
  for (int index = 0; index < debug_stores; index++)
    if (debug_store_addr[index] == addr && debug_store_data[index] == value)
      return 1'b1;
  return 1'b0;
endfunction

task automatic check_end_register(input int number, input logic [XLEN-1:0] data, input string what);
  if (number >= 1 && number <= 13 && stream_complete() && data !== expected_register[number])
    fail($sformatf("%s at the program's end gave %h, expected %h", what, data, expected_register[number]));
endtask

task automatic check_pc(input logic [XLEN-1:0] data, input bit disturbed, input bit held, input string what);
  if (held) begin
    if (!code_address(data))
      fail($sformatf("%s of the halted core gave %h, outside the program", what, data));
    if (halted_pc_known && data[31:0] != halted_pc)
      fail($sformatf("%s: pc of the halted core moved from %h to %h", what, halted_pc, data[31:0]));
    halted_pc = data[31:0];
    halted_pc_known = 1'b1;
  end else if (data != '0) begin
    if (!code_address(data))
      fail($sformatf("%s gave %h, outside the program", what, data));
    if (!disturbed && open_view == VIEW_RUNNING && data[31:0] != FINAL_PC)
      fail($sformatf("%s: core found halted at %h, neither at the program's end nor by a debug halt", what,
                     data[31:0]));
    if (!disturbed && open_view == VIEW_UNKNOWN && view == VIEW_UNKNOWN) begin
      enter_view(VIEW_HELD);
      halted_pc = data[31:0];
      halted_pc_known = 1'b1;
    end
  end
endtask

task automatic check_register(input logic [XLEN-1:0] data, input bit disturbed, input bit held, input string what);
  int number = int'(open_addr[4:0]);
  int index  = number % NREG;
  if (index == 0 && data !== '0)
    fail($sformatf("%s: register zero read as %h", what, data));
  if (held) begin
    if (register_known[index] && register_value[index] !== data)
      fail($sformatf("%s: register of the halted core changed from %h to %h", what, register_value[index], data));
    register_known[index] = 1'b1;
    register_value[index] = data;
    if (halted_pc_known && halted_pc == FINAL_PC)
      check_end_register(number, data, what);
  end else if (!disturbed && open_view == VIEW_RUNNING && data != '0)
    check_end_register(number, data, what);
endtask

task automatic check_memory(input logic [XLEN-1:0] data, input bit held, input string what);
  logic [31:0] word = open_addr & ~32'(STRB - 1);
  if (word < CODE_BYTES) begin
    logic [XLEN-1:0] expected = memory[word >> $clog2(STRB)];
    if (data != expected && (held || data != '0))
      fail($sformatf("%s gave %h, the code word is %h", what, data, expected));
  end else if (in_scratch(word)) begin
    if (!scratch_value_known(word, data))
      fail($sformatf("%s gave %h, which the debugger never wrote there", what, data));
  end else if (word >= UNCACHED_ADDR) begin
    if (data != '0)
      fail($sformatf("%s gave %h from a word that nothing writes", what, data));
  end else if (!run_relaxed() && stream_skip == 0 && !data_value_known(word, data))
    fail($sformatf("%s gave %h, which neither the program nor the bus ever had there", what, data));
endtask

task automatic close_request(input logic [XLEN-1:0] data);
  bit    disturbed = open_epoch != core_epoch || open_in_core_reset || !rst_core_n;
  bit    held = !disturbed && open_view == VIEW_HELD;
  string what = request_text(open_op, open_addr);

  if (stress_trace)
    $display("%0d ps: debug %s answered %h, view %0d at the request and %0d now, core resets %0d", now_ps(), what, data,
             open_view, view, core_epoch - open_epoch);

  if (data != '0)
    nonzero_answers++;
  case (open_op)
    OP_READ_PC:       check_pc(data, disturbed, held, what);
    OP_READ_REGISTER: check_register(data, disturbed, held, what);
    OP_READ_MEMORY:   check_memory(data, held, what);
    default:
      if (data != '0)
        fail($sformatf("%s answered with %h instead of zero", what, data));
  endcase

  // A halt taken since the last core reset began is carried out after that reset, however
  // early it was taken, so the core is halted when it is answered. One taken before it may
  // have been answered on its way into the reset, and the view stays unknown.
  if (open_epoch == core_epoch && open_op == OP_HALT) begin
    if (!dbg_halted)
      fail($sformatf("%s answered with dbg_halted low", what));
    enter_view(VIEW_HELD);
    halts_held++;
  end
  if (!disturbed && open_op == OP_RESUME)
    enter_view(VIEW_RUNNING);
  request_open   = 1'b0;
  request_closed = 1'b1;
endtask

task automatic open_request();
  if (!dbg_domain_up)
    fail("debug request taken while the debug domain is in reset");
  if (core_reset_reached(dbg_period_ps, 0))
    fail($sformatf("debug request taken %0d ps into a core reset", now_ps() - core_fall_ps));
  if (request_open)
    fail("second debug request taken before the first was answered");
  request_open       = 1'b1;
  request_taken      = 1'b1;
  open_op            = dbg_req_op;
  open_addr          = dbg_req_addr;
  open_view          = view;
  open_epoch         = core_epoch;
  open_in_core_reset = !rst_core_n || core_epoch > 0 && now_ps() - core_fall_ps <= reach_cycles * (cpu_period_ps
                                                                                              + dbg_period_ps);
  requests_taken++;

  if (dbg_req_op == OP_HALT || dbg_req_op == OP_STEP)
    halt_since_core_reset = 1'b1;
  if ((dbg_req_op == OP_HALT || dbg_req_op == OP_STEP) && view != VIEW_HELD || dbg_req_op == OP_RESUME)
    enter_view(VIEW_UNKNOWN);
  if (dbg_req_op == OP_WRITE_MEMORY) begin
    if (debug_stores == DEBUG_STORES_MAX)
      fail("more debug stores than the bench can hold");
    debug_store_addr[debug_stores]   = dbg_req_addr & ~32'(STRB - 1);
    debug_store_data[debug_stores]   = dbg_req_wdata;
    debug_store_landed[debug_stores] = 1'b0;
    debug_stores++;
  end
endtask

// The debugger samples the port on the rising edge, as the block does. A request that
// is open when the debug reset takes hold is never answered.
always @(posedge clk_dbg) begin
  if (stress_tracking) begin
    if (dbg_rsp_valid) begin
      if (!dbg_domain_up)
        fail("debug answer while the debug domain is in reset");
      if (!request_open)
        fail("debug answer with no request open");
      close_request(dbg_rsp_data);
    end
    if (!dbg_domain_up && request_open) begin
      request_open   = 1'b0;
      request_closed = 1'b1;
      requests_lost++;
    end
    if (dbg_req_valid && dbg_req_ready)
      open_request();
  end
  dbg_domain_up = dbg_stage_up;
  dbg_stage_up  = rst_dbg_n;
end

//----------------------------------------------------------------------------
// debugger

bit stress_traffic = 1'b0;
bit sender_idle = 1'b1;
// A reset episode can park the sender between requests and release it with a request of
// its choice at a moment of its choice.
bit sender_hold = 1'b0;
bit sender_parked = 1'b0;
bit sender_halts = 1'b0;

task automatic check_halted_pin();
  if (view == VIEW_HELD && rst_dbg_n && rst_core_n && !dbg_halted && now_ps() - view_since_ps > 8 * dbg_period_ps
      && now_ps() - dbg_release_ps > 8 * dbg_period_ps)
    fail("dbg_halted low although the debugger halted the core");
endtask

task automatic choose_request(output logic [2:0] op, output logic [31:0] addr, output logic [XLEN-1:0] wdata);
  int roll = random_below(100);
  addr  = random_word();
  wdata = random_data();
  if (view == VIEW_RUNNING && dbg_halted || view == VIEW_HELD && !halted_pc_known && roll < 60)
    op = OP_READ_PC;
  else if (roll < 12)
    op = OP_HALT;
  else if (roll < 24)
    op = view == VIEW_HELD && halted_pc_known && halted_pc != FINAL_PC ? OP_RESUME : OP_READ_PC;
  else if (roll < 36)
    op = OP_READ_PC;
  else if (roll < 56) begin
    op   = OP_READ_REGISTER;
    addr = random_below(32);
  end else if (roll < 90) begin
    int kind = random_below(100);
    op = OP_READ_MEMORY;
    if (kind < 35)
      addr = random_below(PROGRAM_WORDS) * STRB;
    else if (kind < 65)
      addr = data_words[random_below(data_word_count)];
    else if (kind < 85)
      addr = SCRATCH_ADDR + random_below(SCRATCH_WORDS) * STRB;
    else
      addr = UNCACHED_ADDR + random_below(4) * STRB;
  end else begin
    op   = OP_WRITE_MEMORY;
    addr = SCRATCH_ADDR + random_below(SCRATCH_WORDS) * STRB;
  end
endtask

// One request at a time: raise it on a falling edge, hold it until it is taken (or
// drop it at random if a debug reset comes first), then wait for its answer.
task automatic debug_traffic();
  while (stress_traffic) begin
    logic [2:0]      op;
    logic [31:0]     addr;
    logic [XLEN-1:0] wdata;
    int waited;
    bit hold_through_reset;

    sender_idle = 1'b0;
    if (sender_hold) begin
      sender_parked = 1'b1;
      wait (!sender_hold);
      sender_parked = 1'b0;
      choose_request(op, addr, wdata);
      if (sender_halts)
        op = OP_HALT;
    end else begin
      @(negedge clk_dbg);
      check_halted_pin();
      choose_request(op, addr, wdata);
    end
    hold_through_reset = random_below(2) == 0;
    request_taken  = 1'b0;
    request_closed = 1'b0;
    dbg_req_valid  = 1'b1;
    dbg_req_op     = op;
    dbg_req_addr   = addr;
    dbg_req_wdata  = wdata;
    waited = 0;
    while (!request_taken) begin
      @(negedge clk_dbg);
      if (!request_taken && !rst_dbg_n && !hold_through_reset)
        break;
      if (++waited > DEBUG_WAIT_MAX)
        fail($sformatf("debug request %s not taken in %0d debug cycles", request_text(op, addr), waited));
    end

    // The fields go to random values as soon as the request is down.
    dbg_req_valid = 1'b0;
    dbg_req_op    = random_word();
    dbg_req_addr  = random_word();
    dbg_req_wdata = random_data();

    waited = 0;
    while (request_taken && !request_closed) begin
      @(negedge clk_dbg);
      if (++waited > DEBUG_WAIT_MAX)
        fail($sformatf("debug request %s not answered in %0d debug cycles", request_text(op, addr), waited));
    end
    repeat (random_below(8)) @(negedge clk_dbg);
  end
  sender_idle = 1'b1;
endtask

//----------------------------------------------------------------------------
// unknown outputs, four-state simulators only

// The register file has no reset, so a register that the program has not yet written
// reads as unknown, and such answers are only counted.
bit outputs_live = 1'b0;
int unknown_data_samples = 0;
int unknown_registers = 0;

// Icarus gives $isunknown of a concatenation as true, so the reduction is used instead.
function automatic bit unknown(input logic [255:0] value);
  return ^value === 1'bx;
endfunction

always @(posedge clk_bus)
  if (outputs_live) begin
    if (unknown(bus_req_valid))
      fail("bus_req_valid unknown");
    if (bus_req_valid && unknown({bus_req_write, bus_req_addr}))
      fail("bus request address or kind unknown while valid");
    if (bus_req_valid && bus_req_write && (unknown(bus_req_wstrb)
                                           || unknown(bus_req_wdata & lane_mask(bus_req_wstrb))))
      fail("bus write data or strobe unknown while valid");
    if (unknown({bus_req_write, bus_req_addr, bus_req_wdata, bus_req_wstrb}))
      unknown_data_samples++;
  end

always @(posedge clk_dbg)
  if (outputs_live) begin
    if (unknown({dbg_req_ready, dbg_rsp_valid, dbg_halted}))
      fail($sformatf("debug control output unknown: ready %b, answer valid %b, halted %b", dbg_req_ready, dbg_rsp_valid,
                     dbg_halted));
    if (dbg_rsp_valid && unknown(dbg_rsp_data) && open_op == OP_READ_REGISTER)
      unknown_registers++;
    else if (dbg_rsp_valid && unknown(dbg_rsp_data))
      fail($sformatf("debug answer %h unknown while valid, to %s", dbg_rsp_data, request_text(open_op, open_addr)));
    if (unknown(dbg_rsp_data))
      unknown_data_samples++;
  end

//----------------------------------------------------------------------------
// resets

int resets_of_kind [3];
int transfers_at_release = 0;

task automatic assert_reset(input int kind);
  case (kind)
    RESET_CORE: begin
      rst_core_n = 1'b0;
      core_fall_ps = now_ps();
      core_epoch++;
      enter_view(VIEW_UNKNOWN);
      // An open halt is kept through the reset and may halt the core after it.
      halt_since_core_reset = request_open && open_op == OP_HALT;
      start_run();
    end
    RESET_BUS: begin
      rst_bus_n = 1'b0;
      stream_skip += STORES_LOST_MAX;
      old_skip    += STORES_LOST_MAX;
    end
    default:
      rst_dbg_n = 1'b0;
  endcase
  resets_of_kind[kind]++;
endtask

task automatic release_reset(input int kind);
  case (kind)
    RESET_CORE: begin
      rst_core_n = 1'b1;
      if (!halt_since_core_reset)
        enter_view(VIEW_RUNNING);
    end
    RESET_BUS: rst_bus_n = 1'b1;
    default: begin
      rst_dbg_n = 1'b1;
      dbg_release_ps = now_ps();
    end
  endcase
  transfers_at_release = bus_transfers;
endtask

// A core that the debugger lets run must keep using the bus until it halts at its end.
task automatic check_progress(input int number);
  int waited = 0;
  while (view == VIEW_RUNNING && !dbg_halted && bus_transfers == transfers_at_release) begin
    @(posedge clk_bus);
    if (++waited > 4000)
      fail($sformatf("no bus transfer in 4000 bus cycles after reset %0d while the core runs", number - 1));
  end
endtask

int debug_offers = 0;

function automatic int trigger_count(input int trigger);
  return trigger == 1 ? bus_writes_seen : trigger == 2 ? last_beats_seen : debug_offers;
endfunction

task automatic wait_for_trigger(input int trigger);
  int start = trigger_count(trigger);
  for (int waited = 0; trigger_count(trigger) == start && waited < 3000; waited++)
    @(posedge clk_bus);
endtask

function automatic string reset_name(input int kind);
  return kind == RESET_CORE ? "core" : kind == RESET_BUS ? "bus" : "debug";
endfunction

function automatic string trigger_text(input int trigger);
  case (trigger)
    1:       return " after a bus write";
    2:       return " after a last beat";
    3:       return " while a debug request was offered";
    default: return "";
  endcase
endfunction

always @(negedge clk_dbg)
  if (stress_tracking && dbg_req_valid && dbg_req_ready)
    debug_offers++;

// The core runs again after its reset unless the debugger has halted it since.
task automatic check_core_runs();
  int epoch = core_epoch;
  repeat (16 + reach_cycles) @(negedge clk_dbg);
  if (core_epoch == epoch && view == VIEW_RUNNING && dbg_halted)
    fail("core still halted after its reset");
endtask

int second_core_resets = 0;
int requests_after_reset = 0;

task automatic park_sender();
  sender_hold = 1'b1;
  wait (sender_parked);
endtask

// The parked sender raises its request in the first debug cycle after a core reset ends:
// with the rise of the pin or just after the core domain has left reset, and either at once
// or just after the next rising edge of clk_dbg. Half of these requests are halts.
task automatic request_after_reset();
  int point = random_below(4);
  if (point >= 2)
    repeat (2) @(posedge core_clock);
  if (point % 2 == 1)
    @(posedge clk_dbg);
  wait_ps_odd(0);
  sender_halts = random_below(2) == 0;
  sender_hold  = 1'b0;
  requests_after_reset++;
  if (stress_trace)
    $display("%0d ps: request %0d after the core reset%s", now_ps(), point, sender_halts ? ", a halt" : "");
endtask

task automatic reset_episode(input int number);
  int     kind;
  int     trigger;
  int     shape;
  longint own_period_ps;
  longint length_ps;
  longint gap_ps;
  bit     at_end;

  // A core that has stopped at its end, or may be left halted, is mostly restarted.
  check_progress(number);
  at_end = view == VIEW_RUNNING && dbg_halted || view == VIEW_HELD && halted_pc_known && halted_pc == FINAL_PC;
  if (view == VIEW_UNKNOWN && dbg_halted && random_below(2) == 0)
    at_end = 1'b1;
  kind = at_end ? RESET_CORE : random_below(3);
  own_period_ps = kind == RESET_CORE ? cpu_period_ps : kind == RESET_BUS ? bus_period_ps : dbg_period_ps;
  ready_percent = 20 + random_below(76);

  // when
  trigger = random_below(4);
  case (trigger)
    0: wait_ps_odd(random_span(150 * cpu_period_ps, 1500 * cpu_period_ps));
    1, 2: begin
      wait_ps_odd(random_span(40 * cpu_period_ps, 400 * cpu_period_ps));
      wait_for_trigger(trigger);
      wait_ps_odd(random_span(0, 2 * bus_period_ps + 4 * cpu_period_ps));
    end
    default: begin
      wait_ps_odd(random_span(40 * cpu_period_ps, 400 * cpu_period_ps));
      wait_for_trigger(trigger);
      wait_ps_odd(random_span(0, dbg_period_ps));
    end
  endcase

  // A core reset is one of three shapes: a plain one, a short one followed by a debug request
  // in its first cycle, or one followed by a second while the link is coming up.
  shape = kind == RESET_CORE ? random_below(3) : 0;
  length_ps = shape == 1 ? random_span(shortest_reset * own_period_ps, (shortest_reset > 6 ? shortest_reset : 6) * own_period_ps)
                         : random_span(shortest_reset * own_period_ps, 40 * own_period_ps);
  if (shape == 1 || shape == 2 && random_below(2) == 0)
    park_sender();
  $display("reset %0d: %s reset at %0d ps for %0d ps%s, bus ready %0d%%", number, reset_name(kind), now_ps(), length_ps,
           trigger_text(trigger), ready_percent);
  assert_reset(kind);
  wait_ps_odd(length_ps);
  release_reset(kind);

  // The second reset takes the core domain back into reset before the core side of the link
  // could be up, or a little after.
  if (shape == 2) begin
    gap_ps    = random_span(cpu_period_ps, 4 * cpu_period_ps + 3 * dbg_period_ps);
    length_ps = random_span(shortest_reset * cpu_period_ps, 40 * cpu_period_ps);
    wait_ps_odd(gap_ps);
    $display("reset %0d: second core reset at %0d ps for %0d ps, %0d ps after the first ended", number, now_ps(), length_ps,
             gap_ps);
    assert_reset(RESET_CORE);
    second_core_resets++;
    wait_ps_odd(length_ps);
    release_reset(RESET_CORE);
  end
  if (sender_hold)
    request_after_reset();

  if (kind == RESET_CORE)
    check_core_runs();
endtask

//----------------------------------------------------------------------------
// the run

task automatic configure_stress();
  longint slowest_ps;

  void'($value$plusargs("period_ns=%f", period_ns));
  void'($value$plusargs("resets=%d", reset_count));
  void'($value$plusargs("reach=%d", reach_cycles));
  void'($value$plusargs("shortest_reset=%d", shortest_reset));
  stress_trace = $test$plusargs("trace");
  bus_ratio = $test$plusargs("bus_fast") ? random_real(0.3, 0.77) : random_real(1.3, 3.7);
  dbg_ratio = random_real(2.0, 6.0);
  void'($value$plusargs("bus_ratio=%f", bus_ratio));
  void'($value$plusargs("dbg_ratio=%f", dbg_ratio));

  core_half_ps  = 2 * int'(period_ns * 250.0);
  bus_half_ps   = 2 * int'(core_half_ps * bus_ratio / 2.0);
  dbg_half_ps   = 2 * int'(core_half_ps * dbg_ratio / 2.0);
  core_phase_ps = 2 * random_below(core_half_ps);
  bus_phase_ps  = 2 * random_below(bus_half_ps);
  dbg_phase_ps  = 2 * random_below(dbg_half_ps);
  bus_period_ps = 2 * bus_half_ps;
  dbg_period_ps = 2 * dbg_half_ps;
  cpu_period_ps = clk_sel ? bus_period_ps : 2 * core_half_ps;
  core_clock_ns  = cpu_period_ps / 1000.0;
  debug_clock_ns = dbg_period_ps / 1000.0;

  stress_clocks = 1'b1;
  force clk_core = stress_clk_core;
  force clk_bus  = stress_clk_bus;
  force clk_dbg  = stress_clk_dbg;
  $display("reset_random seed %0d: periods core %0d ps, bus %0d ps, debug %0d ps; first edges %0d, %0d, %0d ps; mode %s",
           seed, 2 * core_half_ps, bus_period_ps, dbg_period_ps, core_phase_ps, bus_phase_ps, dbg_phase_ps,
           clk_sel ? "bus" : "func");

  // words that the debugger reads
  for (int index = 0; index < EXPECTED_WRITES; index++) begin
    bit whole = expected_strb[index] == '1;
    if (in_scratch(expected_addr[index]) || expected_addr[index] >= UNCACHED_ADDR)
      fail("the program writes the words that the run keeps for the debugger");
    for (int other = 0; other < EXPECTED_WRITES; other++)
      if (expected_addr[other] >> $clog2(STRB) == expected_addr[index] >> $clog2(STRB) && expected_strb[other] != '1)
        whole = 1'b0;
    for (int known = 0; known < data_word_count; known++)
      if (data_words[known] == expected_addr[index])
        whole = 1'b0;
    if (whole) begin
      data_words[data_word_count] = expected_addr[index];
      data_word_count++;
    end
  end
  if (data_word_count == 0)
    fail("no whole data word to read");

  slowest_ps = bus_period_ps > dbg_period_ps ? bus_period_ps : dbg_period_ps;
  start_run();
  old_draining    = 1'b0;
  stress_writes   = 1'b1;
  stress_tracking = 1'b1;
  // power-up reset, all three together for 20 cycles or more of the slowest clock
  rst_core_n = 1'b0;
  rst_bus_n  = 1'b0;
  rst_dbg_n  = 1'b0;
  wait_ps_odd(random_span(21 * slowest_ps, 30 * slowest_ps));
  rst_bus_n = 1'b1;
  wait_ps_odd(random_span(0, 2 * dbg_period_ps));
  rst_dbg_n = 1'b1;
  wait_ps_odd(random_span(2 * bus_period_ps, 6 * bus_period_ps));
  rst_core_n = 1'b1;
  outputs_live = 1'b1;
endtask

// Last core reset with the others quiet: the program must then run to its end as in
// +test=program, with every write exact and in order.
task automatic finish_stress();
  int waited = 0;

  stress_traffic = 1'b0;
  wait (sender_idle);
  @(negedge clk_dbg);
  stress_tracking = 1'b0;
  if (debug_accepted != debug_answered)
    fail($sformatf("%0d debug requests taken since the last debug reset but %0d answers", debug_accepted,
                   debug_answered));

  wait_ps_odd(random_span(10 * bus_period_ps, 40 * bus_period_ps));
  $display("final core reset at %0d ps", now_ps());
  assert_reset(RESET_CORE);
  stream_skip = 0;
  wait_ps_odd(8 * cpu_period_ps);
  release_reset(RESET_CORE);
  check_core_runs();

  while (!dbg_halted) begin
    @(negedge clk_dbg);
    if (++waited > 20000)
      fail("program did not reach its end in 20000 debug cycles after the last core reset");
  end
  expect_debug(OP_READ_PC, '0, '0, XLEN'(FINAL_PC), "final pc");
  for (waited = 0; waited < 1000 && !stream_complete(); waited++)
    @(negedge clk_bus);
  if (!stream_complete())
    fail($sformatf("bus writes after the last core reset end at places %s of %0d", places_text(run_places()),
                   EXPECTED_WRITES));
  check_values();
  if (debug_accepted != debug_answered)
    fail($sformatf("%0d debug requests but %0d answers", debug_accepted, debug_answered));
endtask

task automatic run_reset_random();
  configure_stress();
  stress_traffic = 1'b1;
  fork
    debug_traffic();
  join_none
  for (int number = 1; number <= reset_count; number++)
    reset_episode(number);
  wait_ps_odd(300 * cpu_period_ps);
  finish_stress();

  $display("resets: %0d core (%0d of them second ones while the link came up), %0d bus, %0d debug; %0d bus writes after lost stores",
           resets_of_kind[RESET_CORE] - 1, second_core_resets, resets_of_kind[RESET_BUS], resets_of_kind[RESET_DEBUG],
           losses_seen);
  $display("debug: %0d requests in the first cycle after a core reset", requests_after_reset);
  $display("debug: %0d requests taken, %0d lost to debug resets, %0d nonzero answers, %0d halts held; %0d bus transfers",
           requests_taken, requests_lost, nonzero_answers, halts_held, bus_transfers);
  if (unknown_data_samples > 0 || unknown_registers > 0)
    $display("unknown data outputs: %0d clock edges while not valid, %0d register reads", unknown_data_samples,
             unknown_registers);
endtask
