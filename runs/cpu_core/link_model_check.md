# Model check of the link reset handshake

`tests/cases/cpu_core/formal/run.sh` (SymbiYosys, the model and properties of that folder's README) ran on one
`link_reset` with its two reset synchronizers, from any power-up state, at commit 69efa03 and on the two earlier
versions of the link. The machine's 15 cores were shared with the full-size flow and pass.

On the link of 69efa03, with `main_ready` taken a cycle after MAIN_UP:

| task | result |
|---|---|
| `bmc` | no assertion fails in steps 0 to 87 (55 minutes). Power-up ends at step 39 at the earliest, so the bound covers about 24 cycles of each clock after it at a ratio of 1 and little beyond power-up at a ratio of 2 or more. |
| `prove` | `main_up_cleared`, `far_up_cleared`, `main_clear_after_reset` and `far_clear_after_reset` proved within seconds. `clear_order`, `far_after_core_up` and `far_after_core_reset` were still open after 91 minutes. |
| `induction` | base case passes to step 60, and the induction step fails on `clear_order` from an unreachable state, so k-induction proves nothing here. |
| `cover` | `link_up` reached at step 67 in a minute. The two second-reset covers were not reached in an hour (the solver stalled at step 85). In a scratch run with the covers written as negated assertions, `abc bmc3` reached both at step 91 in 7 and 10 minutes. |

On the version before that change (`main_ready` taken from `main_next`), bmc fails `far_after_core_up` and
`far_after_core_reset` at step 65. A core reset that takes hold on the edge into MAIN_UP leaves `main_up` low
but raises `main_ready` for one core cycle, and the far end comes up on it. On the version without
`main_ready`, the same two fail at step 57, where the far end comes up while the core end still waits, and
`clear_order` holds there to step 69 with those two removed. Both versions have the four properties that
`prove` closes proved as well.

Four planted faults in copies of the RTL are caught by bmc.

| fault | fails |
|---|---|
| MAIN_DOWN goes to MAIN_CLEAR without the acknowledge | `clear_order`, step 62 |
| `main_up` true in every state but MAIN_DOWN | `main_up_cleared` and `main_clear_after_reset`, step 48 |
| MAIN_WAIT comes up without `main_cleared` | `main_clear_after_reset`, step 60 |
| the far end ignores `need` in FAR_WAIT and in `far_up` | `far_clear_after_reset`, step 67 |


The bound is the weak point: 88 steps is about 24 cycles of each clock after power-up at a ratio of 1, and
`clear_order` and the two new order properties have no unbounded proof on the current link. The link bench
(1,000 seeds, `runs/cpu_core/debug_link_mends.md`) covers longer runs by simulation.
