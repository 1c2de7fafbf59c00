# cpu_core RTL mends: single step before a trap, MISC-MEM decode, reset assertion across domains

Three faults of the RTL behind the frozen baseline of run s10, each with a test that fails on that RTL and passes on
the mended one. The layout was then built anew from the mended RTL (`runs/cpu_core/baseline_65.md`).

## Single step before ECALL or EBREAK

A step sets `stop_request` once the stepped instruction issues. An ECALL or EBREAK behind it waited in decode with
`trap` high, `halt_now` fired, and `resume_pc` took the trap branch (`d_pc + 4`), so the trap counted as executed
and the PC skipped it. `resume_pc` now takes the trap branch only while no stop is pending (`trap && !stop`, commit
3d58462), so a halt request meeting a trap in decode also leaves the PC on the trap.

`+test=step` (three variants) steps over every kind of instruction followed once by ECALL and once by EBREAK. On
the old RTL it failed in all three configurations:

    BENCH FAIL alu then ecall: pc after the step: read 0000000000000018, expected 0000000000000014 (test step at 185000)

Run case by case on a scratch copy, every trap case failed with the PC 4 too far, the cases with an ordinary
successor passed, and of the three cases with the trap in the next line only the load miss failed (the trap is
fetched while the miss is served).

## MISC-MEM

Decode took every MISC-MEM funct3 as legal. Only funct3 000 (FENCE) is now legal, so FENCE.I and funct3 010 to 111
halt the core with the PC on them. `+test=misc_mem` failed on the old RTL:

    BENCH FAIL misc-mem word 0000a00f: pc at the halt: read 0000000000000018, expected 000000000000000c (test misc_mem at 177000)

All eight unknown words failed on the PC and on `x2`, and all four FENCE forms passed. A scratch RTL that refuses
FENCE with nonzero fields was caught at `0ff0000f`.

## Reset assertion across domains

Each crossing's reset was the AND of both domains' resets on an asynchronous clear, so a reset of one domain
cleared FIFO pointers, `*_up` flags and handshake lines on another running clock at any phase of it. The mend
(commit 86dbcbd, completed in 22d0c54):

- `reset_sync` takes the reset pin through two flops for assertion as well as release.
- `link_reset`, one for the bus crossing and one for the debug crossing, stops both sides' transfers, clears the
  far end, acknowledges, and only then clears the core end. Every up and clear output changes with its own side's
  clock, and a side stops its transfers a cycle before its clear.

`make cpu_core-reset-check` traces every asynchronous clear or set back through logic and through other flops'
clears. On the old RTL it failed for both sizes with 30 offences over 14 groups (586 flops in the full block),
among them:

    cpu_core: u_core_bus_reset.rst_n, u_core_bus_reset.stage_n (2 flops) on clk_cpu reset from u_bus_reset.rst_n on clk_bus
    cpu_core: u_bus_interface.read_keep, u_bus_interface.request_keep, u_request_fifo.read_count, ... (28 flops) on clk_bus reset from u_core_reset.rst_n on clk_cpu through u_bus_core_reset.rst_n
    cpu_core: u_debug_unit.link_up, u_debug_unit.request, u_debug_unit.u_acknowledge_sync.meta, u_debug_unit.u_acknowledge_sync.q (4 flops) on clk_dbg reset from u_core_reset.rst_n on clk_cpu through u_dbg_core_reset.rst_n

On the mended RTL it passes: 565 flops in 7 groups on 3 clocks in the full block and 268 in the reduced, each
group cleared by one same-clock flop (the three reset synchronizers and the four clear outputs of the two links).

A review of the first version from power-up states found that a link whose state flops powered up in MAIN_WAIT
came up with the core end never cleared when the core reset lasted four core edges, so the core filled line 0
with stale beats or started a debug halt that nobody sent. It also found that each domain's ports follow their own
reset only from the second edge of its clock. The core end now comes up only after a clear that followed its own
last reset, and the Resets section asks for all three resets together for 20 cycles of the slowest clock at
power-up, during which the handshake settles from any state (far end in FAR_CLEAR, core end in MAIN_CLEAR). The
port latency is stated in the Resets section and listed as a known issue.

The bench's port checks follow the new latencies, and its debug accept count moved to the rising edge that takes a
request, since a request taken before a core reset reaches the debug port is now answered with zero. All 14 runs
pass in the full, xlen32 and small configurations. The link bench (`run_bench.sh link`, random power-up values,
random clock periods from 1 to 6 ns, 300 resets a seed) passes 40 seeds in CI and passed 1,000 seeds by hand; a
link whose core end leaves MAIN_WAIT without the far acknowledge falling fails 23 of the 40, while a link without
the power-up guard passes all 40.

A bounded model check of the bus crossing (SymbiYosys with Yices: the link, both FIFOs, synchronizers that may
resolve a cycle late, free clocks and free resets of at least two cycles, every flop at any power-up value) asserts
that each side pops only words pushed since the last clears and that the clears come in order. Its harness was
written for the review and is not committed. From a clean start it found no failure to step 45. From any power-up
state with both resets held for two edges, it failed at step 9 on the first link and at step 13 on the mended one;
with both held for 8 edges of each clock it failed at step 35 on both, the handshake still settling when the resets
ended. With both held for 20 edges of each clock, as the Resets section now asks, it passed to step 80 on the mended
link (2 hours 10 minutes). The bound leaves about 40 steps after the release, one handshake and some traffic, so it
is no proof for longer runs.

Not checked: the port outputs during the first two edges of a reset (zero-delay Verilator starts every flop at 0 in
the workload benches), and the spread of a same-clock clear over its flops, which rests on the recovery and
removal checks of the judge's timing.
