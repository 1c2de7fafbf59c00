# cpu_core testbench under Icarus: false core-reset failure of misc_mem

Under Icarus 13 (`iverilog -g2012`), `+test=misc_mem` failed in all three configurations with the same line,
while Verilator 5.046 passed it:

    BENCH FAIL debug port ready during core reset (test misc_mem at 285000)

## Cause

The failure was in the testbench. `restart_core` drops `rst_core_n` with a blocking assignment right after
`@(negedge clk_dbg)`, and the port checks run in an `always @(negedge clk_dbg)` block that wakes on the same
event. The check took the pin level from `rst_core_n` and the time of the fall from `core_reset_time`, which a
third process (`always @(negedge rst_core_n)`) set. The order of processes woken by one event is free, and the
two simulators differ here:

| at 284.800 ns, first core restart of misc_mem | Icarus | Verilator |
|---|---|---|
| `rst_core_n` seen by the check | 0 | 1 |
| `core_reset_time` seen by the check | 0.000 (the power-up reset) | 0.000 |
| elapsed time the check computed | 284.8 ns, over the 15 ns bound | none, since the pin read high |
| `core_reset_time` after the time step | 284.800 | 284.800 |

So Icarus saw a core reset 284.8 ns old at the very edge where the pin fell. The block was right to show
`dbg_req_ready` high there. At that edge `core_rst_n` was still 1, the debug link was up (`u_dbg_link` in
MAIN_UP and FAR_UP, `far_up` 1, `request_far` 0) and the debug unit was idle (`open`, `request` and
`acknowledge_sync` 0). A core reset reaches the debug side only after the third core edge and two or three debug
edges (cpu_core test block, Resets), and `restart_core` holds the pin for only 8 ns, less than the 15 ns from
which the check applies.

## Fix

The check now reads a pin level recorded by the same edge-triggered blocks that take the time stamp
(`core_reset_low`), so it sees either the old level with the old stamp or the new level with the new one. An
`always @(rst_core_n)` block was tried first, but Verilator reran it while the pin stayed low, so at each
falling edge of `clk_dbg` the stamp read that edge's own time and the check could not fail.

| configuration | Verilator before | Verilator after | Icarus before | Icarus after |
|---|---|---|---|---|
| full | 19 of 19 | 19 of 19 | 18 of 19, misc_mem fails | 19 of 19 |
| xlen32 | 19 of 19 | 19 of 19 | 18 of 19, misc_mem fails | 19 of 19 |
| small | 19 of 19 | 19 of 19 | 18 of 19, misc_mem fails | 19 of 19 |
| link | not run | 40 of 40 seeds | not built | not built |

Every column comes from `run_bench.sh`, or from the same list of runs on the Icarus copy, at commit 3dddb8d with
and without the change. To see the check fail, we held the restart of misc_mem for 8 debug cycles and planted a
`dbg_req_ready` that ignores the link while the debug domain is out of reset. Both simulators then failed
misc_mem at 296.8 ns, 16 ns after the pin fell at 280.8 ns, and both passed it with the intact RTL.

## What the Icarus runs needed

Icarus 13 does not elaborate the sources as committed, so the Icarus runs used a scratch copy with these
changes, which is not in the repository:

- casts on the enum-valued conditional expressions of `link_reset` and `debug_target`;
- the three `$past` stability assertions rewritten with registers of last cycle's values, compared with `===`;
- the bench's queue of `script_action_t` made a queue of `int`, and its `case` on the test name made an `if`
  chain, since Icarus compares a string `case` as a vector of width zero.

With `==` in place of `===`, `answer_stable` fails 44 to 1,142 times in each `reset_random` run of full under
Icarus. The answer held there is the unknown word of a register read (x14 to x28 in seed 4, which the workload
never writes), and it is stable. Since an unknown assertion result counts as a failure, the assertion as written
fails in a four-state simulator on such a read, and only two-state Verilator passes it.
