cpu_core test block
===================

``cpu_core`` is the CPU test block that strathspey-eco is tried on. It is a small
in-order RISC-V core with instruction and data caches, a bus interface and a debug
port, written to be a real design of about 45,000 ASAP7 cells with three clock
domains and a second clocking mode. ``cpu_core_small`` is the same RTL with reduced
parameters, for CI.

Design
------

The core runs RV64I (RV32I when ``XLEN`` is 32) in user mode, plus ``MUL`` and, at 64
bits, ``MULW``, unless ``MUL_STAGES`` is 0. That configuration has no multiplier, and a
multiply is an unknown instruction. There are no CSRs. ``ECALL`` and ``EBREAK`` halt the core with the PC
on the next instruction, and any other instruction that it does not know halts it
with the PC on that instruction. ``FENCE`` (MISC-MEM with funct3 000, whatever its
other fields) runs as a no-op. FENCE.I (Zifencei) is not implemented and halts the core
like any other unknown instruction, as do the other MISC-MEM encodings. After a core
reset it starts fetching at address 0. The register file is not reset, so registers
other than ``x0`` are undefined after power-up and keep their values through a core
reset.

The pipeline has a fetch stage, a decode stage, execute stages X1 to Xn and a
writeback stage, where n is ``MUL_STAGES`` but at least two. X1 holds the ALU and
resolves branches and jumps (there is no prediction, so a taken branch costs two
bubbles), and it starts the data cache read. Fetch runs ahead without prediction, so it
can read the line of either of the two instructions after a taken branch or jump, or of
the instruction after one that halts the core, although they never run. X2 compares the data cache tags and
aligns load data. A multiply adds one slice of its second operand in each of the
first ``MUL_STAGES`` execute stages. Every instruction passes every stage, so the
register file needs one write port. Decode picks operands from the register file and
from every later stage whose result is final, and from the ALU output of X1, so an ALU
result is used by the next instruction without a stall. A load result is final after
X2 and a product after stage ``MUL_STAGES``, and decode waits until then.

Both caches are ``WAYS``-way set associative with ``SETS`` sets of ``LINE_WORDS``
words. A way holds its data in ``XLEN/32`` ``fakeram7_256x32`` arrays and its tags in
one ``fakeram7_64x21``. Valid bits sit in flip-flops, so a reset clears them at once.
The 32-bit configuration needs 22 tag bits, and the one that the SRAM has no room for
is kept in flip-flops too. A refill takes the first invalid way, else the way after
the most recently used one (least recently used for two ways). A fetch, a load or
store hit and a refill each make their way the most recently used one. The data cache writes
through and does not allocate on a store miss. Each SRAM port does one thing a cycle,
so a store hit that writes the array makes the next load read again a cycle later.
The instruction cache never sees stores, so code must not be changed while it may be
cached.

Stores and line reads of both caches leave in program order through one request
FIFO, so a line read that follows a store reaches the bus after it. Only one line
read is open at a time. The bus interface sends a read only when the response FIFO
has room for the whole line, which is why the block can take every beat.

The debug unit takes requests on ``clk_dbg`` and passes them to the core by a
four-phase request and acknowledge handshake. Register and memory accesses run
through the pipeline as injected instructions while the core is halted, so a memory
access uses the data cache and the bus like a load or store of the program.

Modules
-------

==================  ==========================================================
module              contents
==================  ==========================================================
``cpu_core``        top level: clock mux, reset synchronizers, crossings
``cpu_core_small``  the reduced configuration
``clock_mux``       ``clk_sel ? clk_bus : clk_core`` for the core logic
``reset_sync``      two-flop reset synchronizer
``link_reset``      reset handshake of one crossing
``bit_sync``        two-flop synchronizer for pointers and handshake lines
``async_fifo``      FIFO with Gray pointers between two clocks
``bus_interface``   bus side of the request and response FIFOs
``memory_port``     ordered request path of both caches, refill beats
``cache_array``     SRAMs, valid bits and way choice of one cache
``cpu_pipeline``    fetch, decode, execute, writeback and run control
``regfile``         flip-flop register file
``alu``             integer ALU
``multiplier``      pipelined multiplier, low ``XLEN`` bits
``debug_unit``      debug port on ``clk_dbg``
``debug_target``    core side of the debug handshake
==================  ==========================================================

Parameters
----------

===================== ====== ======= ==================================================
parameter             full   reduced meaning
===================== ====== ======= ==================================================
``XLEN``              64     32      register and bus word width
``NREG``              32     4       registers (register numbers are taken modulo NREG)
``WAYS``              2      1       ways of each cache
``SETS``              64     64      sets of each cache
``LINE_WORDS``        4      4       words of ``XLEN`` bits in a line
``MUL_STAGES``        3      0       multiplier stages, 0 for none
``REQUEST_FIFO_BITS`` 2      1       log2 of the request FIFO's depth
===================== ====== ======= ==================================================

The SRAMs fix ``SETS * LINE_WORDS`` at 256. The full block has 12 SRAMs and the
reduced one 4. The reduced block keeps the 32-bit datapath, both caches with their
SRAMs, the three clocks with every crossing and both clocking modes, and leaves out
the multiplier, most registers and half the request FIFO. It synthesizes to about
10,000 cells against 43,300 for the full block. Its programs can use ``x0`` to
``x3`` only.

Ports
-----

=================== === ========== ====================================================
port                dir width      meaning
=================== === ========== ====================================================
``clk_core``        in  1          core clock in mode func
``clk_bus``         in  1          bus clock, and core clock in mode bus
``clk_dbg``         in  1          debug clock
``clk_sel``         in  1          static: 0 selects mode func, 1 mode bus
``rst_core_n``      in  1          core reset, active low, asynchronous (see Resets)
``rst_bus_n``       in  1          bus reset, as above
``rst_dbg_n``       in  1          debug reset, as above
``bus_req_valid``   out 1          request valid (``clk_bus``)
``bus_req_ready``   in  1          request taken when valid and ready
``bus_req_write``   out 1          1 for a one-beat posted write, 0 for a line read
``bus_req_addr``    out 32         byte address, line aligned for reads
``bus_req_wdata``   out XLEN       write data in its byte lanes
``bus_req_wstrb``   out XLEN/8     byte enables
``bus_rsp_valid``   in  1          read beat valid, always taken
``bus_rsp_data``    in  XLEN       read data, words of the line in order
``bus_rsp_last``    in  1          last beat of the line
``dbg_req_valid``   in  1          debug request valid (``clk_dbg``)
``dbg_req_ready``   out 1          request taken when valid and ready
``dbg_req_op``      in  3          operation, see below
``dbg_req_addr``    in  32         register number or byte address
``dbg_req_wdata``   in  XLEN       write data
``dbg_rsp_valid``   out 1          one answer for each request taken, in order
``dbg_rsp_data``    out XLEN       read data, zero for operations without data
``dbg_halted``      out 1          core halted, through two flops on ``clk_dbg``; low
                                   during a debug reset, and already high when a halt or
                                   step is answered
=================== === ========== ====================================================

A request keeps ``bus_req_valid`` and its fields until it is taken, unless a bus reset
drops it.

A store's ``bus_req_addr`` is the address of its first byte, and its data sits in the
lanes that ``bus_req_wstrb`` enables. Misaligned loads and stores are not supported.
They do not trap, and their result is undefined.

Debug operations
----------------

== ================= =============================================================
op name              effect
== ================= =============================================================
0  halt              stops issuing, drains the pipeline, answers once halted
1  resume            runs from the halted PC
2  read register     answers the register (address bits 4 to 0)
3  write register    writes the register
4  read memory       answers the ``XLEN``-bit word that holds the address
5  write memory      writes that word through the data cache to the bus
6  single step       runs one instruction and answers once halted again
7  read PC           answers the PC of the next instruction
== ================= =============================================================

Operations 2 to 5 and 7 need a halted core. While the core runs they do nothing and
are answered with zero, as are resume and single step.

Clocks and crossings
--------------------

The core logic runs on the output of ``clock_mux``, which is ``clk_core`` in mode
func and ``clk_bus`` in mode bus. The bus interface runs on ``clk_bus`` and the debug
unit on ``clk_dbg``. In the benches and constraints the bus period is twice the core
period and the debug period four times it. The three clocks are unrelated. The logic
works at any ratio and phase, but the constraints and the layout are for 1:2:4 only.

Every crossing is one of these: the Gray pointers of the two FIFOs, the debug
request and acknowledge lines, ``dbg_halted``, and the lines of the two reset
handshakes. Data words never pass through a synchronizer. A FIFO entry is read
only after its write pointer has crossed, and the debug words only after the request
or acknowledge line has crossed. Assertions in ``async_fifo``, ``debug_unit`` and
``debug_target`` check that such a word holds still from the cycle it is published
until the other side has released it. This is what allows the constraints to drop
hold checks on these paths and to bound their delay, in mode bus too.

Modes and constraints
---------------------

There is one SDC for each mode in ``tests/cases/cpu_core/sdc/``, in ps and fF. In mode func ``clk_sel`` is held
at 0 by case analysis and the core logic runs on ``clk_core``. In mode bus it is held at 1 and the core logic runs
on ``clk_bus`` through ``clock_mux``. The bus period is twice the core period and the debug period four times it.
Port budgets count from the mean clock arrival of each port's clock, at 40% of its period for inputs and outputs.

Every crossing between the core, bus and debug domains is bounded by one core period with
``set_max_delay -ignore_clock_latency`` and has no hold check. In mode bus the core and bus sides share
``clk_bus``, so these are exceptions inside one clock there. They rest on the FIFO and handshake design above and
on the stability assertions, which every bench run checks, including ``+test=mode_bus`` and
``+test=reset_core +bus_clock``. The resets are bounded the same way. The SRAMs have one typical view for every
corner, so their cell delays take a 10% derate each way, against 5% for every other cell and net.

Resets
------

Each reset pin passes two flops on its own domain's clock, so the domain enters reset
at the second rising edge of its clock after the pin falls and leaves it at the second
rising edge after the pin rises (a third, where the pin changes close to an edge). A
reset must therefore be held for at least two cycles of its own clock while that clock
runs, and a port follows its own domain's reset from that second edge on. At power-up
the three resets must be asserted together for at least 20 cycles of the slowest clock,
with every clock running, so that the reset handshakes settle from whatever state their
flops power up in. Until each clock has run two edges into the reset, the outputs are
undefined, and until a link's first handshake has finished its two clears can come out
of order, while both domains are still in reset. Every flop clear in the
block comes from a flop on the clock of the flops that it clears, so no reset lands at
an arbitrary phase of a clock that keeps running.

Each crossing has a reset handshake of its own (``link_reset``), one for the two FIFOs
between core and bus and one for the debug handshake. A reset of either domain takes
the link down. Both sides first stop their transfers, then the far side (bus or debug)
clears its end and acknowledges, and only then does the core side clear its own end.
Neither end therefore sees the other's pointer or handshake line return to zero while
it still uses it. Each side stops its transfers a cycle before its clear asserts and
resumes them a cycle after the clear is released. When both domains are out of reset,
the core side comes up first and tells the far side through a synchronizer, and only then
does the far side come up. A core reset that arrives before the core side is up sends
the far side through a second handshake, so it stays down from the first reset until
the link is up after the second. Once both domains are out of reset, the link comes up
again within twelve cycles of each of its two clocks, which is a whole handshake after
a reset that arrived while the link was still coming up.

Seen from the other side of a crossing, a reset begins when it arrives there through a
synchronizer. A core reset reaches the bus and debug sides two or three edges of their
clock after the third rising edge of the core clock that follows the fall of
``rst_core_n``. A bus or debug reset reaches the core side two or three core clock
edges after the third rising edge of its own clock. Until then that side carries on as
before, and a request that it takes still gets exactly one answer. The table gives what
a reset of one domain alone does.

=========== ==================================================================================
reset       effect
=========== ==================================================================================
core        The pipeline, both caches (valid bits), the memory port and the core side of both
            crossings are cleared, and the core runs from address 0 once released. Both FIFOs
            are emptied. Until the reset reaches the bus side, the bus interface can still take
            requests from the request FIFO. Those and a request already in the bus output
            register complete on the bus, and the beats of every line read issued before then
            are taken from the bus and dropped. ``dbg_req_ready`` is low from the time the reset
            reaches the debug side until the link is up again. A debug request that is open
            then, and whose answer is not yet on its way, is kept and offered to the core
            again once the link is up, since it may have been taken after a short reset had
            already ended. It is then carried out and answered as usual. The core runs after
            its reset, so a halt halts it and any other request is answered with zero at
            once, unless the core has halted by itself in the meantime.
bus         ``bus_req_valid`` drops at the second rising edge of ``clk_bus``, and bus responses
            are ignored from then on. Both FIFOs are emptied, so queued requests are lost (at
            most the request FIFO's depth and one in the output register, five in the full
            block). The bus outside is expected to drop an open read with the same reset. Until
            the reset reaches the core side, the core still queues requests and takes beats
            that are already in the response FIFO. A line read that was lost is sent again, so
            fetches and loads carry on. Stores that were lost are not repeated, and software
            must treat a bus reset as a loss of memory contents. Both caches keep their lines,
            so a store that hit in the data cache and was then lost stays visible to loads until
            its line is evicted. Stores issued while the link is down wait.
debug       The debug unit and the debug side of the handshake are cleared, and
            ``dbg_req_ready`` and ``dbg_rsp_valid`` are low from the second rising edge of
            ``clk_dbg`` until the link is up again. An operation that the core has started
            before the reset reaches it still finishes, but it is not answered. The core keeps
            running or stays halted as it was.
=========== ==================================================================================

A first request in the cycle after a reset ends is held off by ``dbg_req_ready`` or
by the FIFOs until the crossing is up again, and it then completes normally. A debug
request taken after a short core reset has ended but before that reset has reached the
debug side is kept in the same way and also completes normally.

SRAM models
-----------

``models/`` holds our own simulation models of ``fakeram7_256x32`` and
``fakeram7_64x21`` with the kit's module and port names. A read returns the word
stored before a write in the same cycle (read first), and ``rd_out`` keeps its last
value while ``ce_in`` is low. The RTL never relies on that, since it reads the data
only in the cycle after its own read. The kit's own models OR the write data into the
old word, so they must not be used. The models are for simulation only, and synthesis
treats both SRAMs as black boxes.

Testbench
---------

Three testbenches in ``bench/`` share one body and differ in the design under test and
its program. The xlen32 configuration keeps the 32-bit datapath with 16 registers and
the multiplier under test, which the reduced block no longer has.

============= ========================= ============================================= ======================
configuration testbench                 design under test                             program
============= ========================= ============================================= ======================
``full``      ``cpu_core_tb.sv``        ``cpu_core`` with its default parameters      ``program_xlen64.svh``
``xlen32``    ``cpu_core_xlen32_tb.sv`` ``cpu_core`` with ``XLEN`` 32, ``NREG`` 16,    ``program_xlen32.svh``
                                        ``WAYS`` 1 and ``MUL_STAGES`` 3
``small``     ``cpu_core_small_tb.sv``  ``cpu_core_small``                            ``program_small.svh``
============= ========================= ============================================= ======================

A bus memory model on ``clk_bus`` holds the program and answers with random ready and
response stalls. It checks every bus write against the list that the instruction-set
model expects. At the end the bench reads the PC, the registers and the result words
through the debug port and compares them with the model's values. The core period
comes from ``+period_ns`` and the bus and debug periods follow from it.

``bench/asm.py`` assembles the workloads, runs each on its own instruction-set model
and writes the three programs (run ``python3 tests/cases/cpu_core/bench/asm.py``). The
model takes register numbers modulo ``NREG``, and without a multiplier it stops on a
multiply with the PC on it, as the core does. Its only MISC-MEM instruction is
``FENCE`` (funct3 000), and it stops on any other with the PC on it. The workload of full and xlen32 has
back-to-back dependent ALU instructions, loads used at once, a multiply chain, byte
and halfword accesses, three lines of one set (so both ways fill and one is evicted),
every branch kind, and a call and return. Every workload writes each data word before
it reads it, so a run that a core reset restarts makes the same bus writes again.

The small workload covers the same ground with ``x1`` to ``x3`` and no multiply. Its
three lines of one set make each refill evict the line before, every branch kind is
taken once and not taken once, and a loop of stores close together fills the request
FIFO. A few instructions name ``x5`` to ``x8`` to check that register numbers wrap, and
the write to ``x8`` must be dropped like a write to ``x0``. The workload ends on a
``MUL``, so the final PC is the address of the multiply, and the store behind it makes
the run fail if the core executes the multiply.

The step and MISC-MEM runs load programs of their own in place of the workload and
drive them with a debug script. ``asm.py`` writes both into each program file and takes
every PC, register and memory word that the script expects from its model. The script
waits for a halt by reading the PC until the answer is not zero, because a read while
the core runs is answered with zero.

In the step program, each case sets up ``x1`` to ``x3`` and halts on an ``EBREAK`` in
front of the instruction under test. One single step must then leave the PC on that
instruction's successor, with its result already in the register or memory word, and a
further step or a resume runs the successor. For every kind of instruction the
successor is once an ``ECALL`` and once an ``EBREAK``: ALU, ``LUI``, ``AUIPC``, a load
that hits and one that misses, a store that hits and one that misses, a branch taken
and not taken, ``JAL``, ``JALR``, ``MUL`` where the configuration has a multiplier, and
``FENCE``. A taken branch or jump skips two traps on its way to the one at its target.
These cases place the stepped instruction and its successor in one instruction cache
line, so the trap is already in decode when the step drains. Three more cases put the
trap at the start of the next line, three have an ordinary successor, and in small a
last one steps onto a multiply, which must leave the PC where it was.

The MISC-MEM program starts every case from a core reset. An ``EBREAK`` at address 0
halts the core, the script writes the case's address into ``x1``, and a resume jumps
there through a ``JALR``. The words with funct3 010 to 111 (``0x0000a00f`` to
``0x0000f00f``) and ``FENCE.I`` (``0x0000100f`` and ``0x0ff0100f``) must halt the core
with the PC on them and ``x2`` unchanged, so the instruction behind them has not run.
Four ``FENCE`` words with other fm, pred, succ, rd and rs1 fields (``0x0000000f``,
``0x0ff0000f``, ``0x8330000f`` and ``0x0ff0810f``) must run as no-ops.

``bench/run_bench.sh full`` (or ``xlen32`` or ``small``) builds and runs all runs with
Verilator and fails if any of them does. ``RUNS`` selects some of the runs, and
``RTL_DIR`` points the build at another copy of the RTL, for planted faults.

===================================== ========================================================
plusargs                              what the run checks
===================================== ========================================================
``+test=program``                     the workload in mode func
``+test=program +seed=2 +ready=15``   the same with the bus ready 15% of the time, so the
                                      request FIFO fills
``+test=mode_bus``                    the workload with ``clk_sel`` at 1
``+test=debug``                       operations while running, halt, six single steps (each
                                      PC must follow the last in the model's trace), register
                                      and memory accesses, resume
``+test=reset_core``                  core reset just after a line read went out, with its
                                      beats held back until the core runs again, and a debug
                                      request in the first cycle after release
``+test=reset_core +bus_clock``       the same in mode bus
``+test=reset_core_debug``            core reset during a debug memory read, which must not be
                                      answered while the reset is held and is then answered
                                      with zero, with the core running
``+test=reset_core_short``            core resets of 2 to 6 cycles from each core edge of a
                                      debug cycle, each followed by a halt offered with the
                                      rise of ``rst_core_n`` or after the core domain has left
                                      reset, at once or after the next ``clk_dbg`` edge; each
                                      halt is answered once with ``dbg_halted`` high and the
                                      core stays halted (80 cases)
``+test=reset_core_twice``            a core reset of 18 or 20 cycles followed 1 to 18 cycles
                                      later by one of 17, while the link is coming up, at each
                                      phase, and then a halt that must complete as above
                                      (72 cases)
``+test=reset_bus``                   bus reset in the middle of a line read, which is sent
                                      again
``+test=reset_bus_stores``            bus reset while stores are queued; at most the request
                                      FIFO's depth plus one may be lost (five, or three in
                                      small) and the rest must arrive in order
``+test=reset_dbg``                   debug reset during a debug memory read, and a new
                                      request raised in the first cycle after release
``+test=step``                        the step program: one single step over every kind of
                                      instruction, followed by a trap or an ordinary one
``+test=step +seed=3 +ready=20``      the same with the bus ready 20% of the time
``+test=step +bus_clock``             the same in mode bus
``+test=misc_mem``                    the MISC-MEM program: every encoding other than
                                      ``FENCE`` halts the core on it, and ``FENCE`` is a no-op
``+test=reset_random +seed=N``        24 resets of one domain at a time at random times, with
                                      bus stalls and debug traffic, over random clock periods
                                      and phases, then a last core reset after which the
                                      workload must run as in ``+test=program``; the bench
                                      runs seeds 1 and 2, seed 3 with ``+bus_fast``, seed 4
                                      with ``+bus_clock`` and seed 5 with ``+resets=64``
===================================== ========================================================

The debug run writes and reads back register ``x14``. In small that register is
``x2``, which the workload uses, so the run also reads it back as ``x2`` and writes the
old value back before it resumes.

Every run also checks that no port takes a transfer while its domain is in reset and
that every debug request gets exactly one answer, and the stability assertions are
checked in every run. The port checks allow each reset the latency that Resets gives.
Once a core reset has reached the debug side, ``dbg_req_ready`` must stay low until the
core side of the debug link could be up again, which the bench follows edge by edge from
the domain's release. A second core reset that takes hold before then keeps the port down
from the first.

The random reset run takes its clocks from the seed: a bus period of 1.3 to 3.7 core
periods (0.3 to 0.77 with ``+bus_fast``), a debug period of 2 to 6 core periods, and a
random first edge for each clock. ``+bus_ratio`` and ``+dbg_ratio`` fix the ratios. After
the power-up reset of Resets, each reset lasts two to forty cycles of its own clock
(``+shortest_reset`` sets the lower end). It comes after a random wait, which in three
cases of four ends shortly after a bus write, the last beat of a line or a debug request
being offered. A core reset is one of three kinds, in equal shares: a plain one, one of
two to six cycles followed by a request offered in the first debug cycle after it (half
of them halts), and one followed by a second core reset that takes the domain back into
reset while the link is coming up. A debugger model sends one request at a time (halt, resume, read PC, read
register, read memory and write memory to four scratch words) and holds it until it is
taken. The run checks:

- every bus write is one of the program's, in its order, with the losses that a bus
  reset allows and the drain of the old run after a core reset, or one of the
  debugger's writes, at most once.
- every request taken gets exactly one answer unless the debug domain enters reset
  first, and the answer is zero, or while the core is halted the right code word, a PC
  that holds still, and registers that hold still. A halt taken since the last core
  reset began is answered with ``dbg_halted`` high.
- a core found halted without a halt request stands at the workload's end, the core
  runs after a core reset, and a core halted by the debugger stays halted through a
  debug reset.
- no bus request is raised and no debug request is taken once a domain's own reset has
  reached its port, or once a core reset has reached the bus or debug side (after three
  edges of the core clock and three of the port's clock, ``+reach`` sets the count), and
  a running core keeps using the bus.
- with a four-state simulator, no control output is unknown after the first release,
  and no answer is unknown except a read of a register not yet written.

The memory model is reset with the bus reset pin, so a write that the block puts out in
the two cycles before its own bus reset takes hold is lost, and the run treats it as a
lost store. ``+trace`` prints every bus write and debug answer with the checker's state.

``bench/run_bench.sh link`` runs ``link_reset_tb.sv``, a bench of one reset handshake
with its two reset synchronizers alone. Each of its 40 runs (``+seed=1`` to ``+seed=40``)
starts every flop at a random value, as at power-up, picks both clock periods between
1 and 6 ns with random phases, holds both resets for the power-up time of Resets, and
then applies 300 resets of one side, of the other or of both, some of them while the
link is still coming up and some a second core reset timed to take hold while the core
end waits to come up (a run with none of these fails). It checks that the core end
clears only while the far end is cleared, that neither end is up while cleared, that
each end stops a cycle before its clear and comes up a cycle after it, that an end comes
up only after a clear that followed its domain's last reset (and, for the far end, the
last core reset), that the far end comes up only once the core end has been up since the
far end's last clear, and that the link is up again after the last release within the
time that Resets gives.

``make cpu_core-reset-check`` (``tools/reset_clear_check.py``) checks the structure
that Resets relies on. It reads each size of the block with Yosys and traces the
asynchronous clear or set of every flop back through logic and through other flops'
clears, and it fails if a reset pin, or a flop on another clock, reaches one.
