# Formal check of the link reset handshake

This folder holds a SymbiYosys check of one `link_reset` with the two `reset_sync` instances that feed it, as
the link bench (`bench/link_reset_tb.sv`) wires them. The RTL is read from `../rtl/` unchanged. Every flop of the
design under test starts at an arbitrary value, so the check starts from any power-up state.

Run it from the repository root:

    tests/cases/cpu_core/formal/run.sh              # bmc
    tests/cases/cpu_core/formal/run.sh prove        # any of bmc, cover, prove, induction
    RTL_DIR=/path/to/rtl DEPTH=60 tests/cases/cpu_core/formal/run.sh bmc

`RTL_DIR` points the check at another copy of `link_reset.sv`, `bit_sync.sv` and `reset_sync.sv`, and `DEPTH`
overrides the bound of bmc, cover and induction. Each task works in `build/formal/link_reset_TASK/`, and sby's
summary lines name every failed assertion with its trace. The check is not part of CI.

| task | engine | bound |
|---|---|---|
| `bmc` | `abc bmc3` | 88 steps, about an hour |
| `cover` | `smtbmc yices` | 95 steps, with `RATIO` set to 1 to keep the search small |
| `prove` | `abc pdr` on every property | stops after 90 minutes |
| `induction` | `smtbmc yices` | k = 60 |

## Model

The harness (`link_reset_check.sv`) runs on the formal global clock, one step per event.

| item | model |
|---|---|
| clocks | Each clock toggles in any step where its free enable is high, so either can lead and both can rise in one step. One clock is the slower one (a free choice) and holds each level while the other toggles `ratio` or `ratio + 1` times, and the faster one holds each level while the slower one toggles at most once. `ratio` is a free constant from 1 to `RATIO` (4), so every pair of fixed periods from 1:1 to 1:5 at any phase is covered. |
| power-up | Both pins are low until each clock has risen `POWERUP_EDGES` (20) times, which any clock pair does within 20 cycles of the slower clock. The properties are checked from that step on. |
| reset pins | Free after power-up. A pin that falls stays low until two rising edges of its own clock have sampled it low. |
| synchronizers | Both `bit_sync` instances and the first flop of each `reset_sync` see their input through `late_sample.sv`. A bit that has changed since the clock last toggled may be captured at either value, so it can arrive a cycle late, on time, or as a caught glitch. `bit_sync_late.sv` puts this in front of the RTL's `bit_sync`, which the script renames `bit_sync_rtl`. |

A clock that could speed up or stall between power-up and release would make the 20-cycle rule meaningless,
because the handshake then finishes long after the count is reached. A first version of the harness allowed
that, and `clear_order` then failed at the end of power-up with the handshake still under way.

## Properties

| name | asserts, from the end of power-up |
|---|---|
| `clear_order` | `main_clear_n` is low only while `far_clear_n` is low |
| `main_up_cleared`, `far_up_cleared` | neither end is up while its clear is asserted |
| `far_after_core_up` | the far end comes up only if `main_up` has been high since `far_clear_n` was last low |
| `far_after_core_reset` | the far end does not come up while `main_rst_n` has been low since `main_up` was last high, once that reset has reached the far side (a core edge has sampled it and three far edges have followed, after which `request_far` is high) |
| `main_clear_after_reset`, `far_clear_after_reset` | an end comes up only after its clear was asserted while its own domain was out of reset, after that domain's last reset |

| cover | reached when |
|---|---|
| `link_up` | both ends are up after power-up |
| `up_after_second_reset` | a core reset has taken hold while the core end waited to come up (cleared and released but not yet up), and the link has come up since |
| `up_after_second_reset_far_waiting` | the same, with the far end also cleared and waiting when that reset took hold |

## Not covered

- Period ratios above 5, a slow drift of the ratio outside one toggle per level, and duty cycles far from 50%.
- Liveness. The link coming up within twelve cycles of each clock is left to the link bench.
- A metastable first flop that stays unresolved for a whole cycle. The synchronizers are assumed to resolve
  within one cycle.
- The FIFOs and the debug handshake that the clears act on, and the stop a cycle before each clear.
- The port outputs during the first two edges of a reset, since the properties start after power-up.

The results on each version of the link are in `runs/cpu_core/link_model_check.md`.
