# Debug crossing: two reset faults and their mends

Two faults at the debug crossing let `dbg_req_ready` stay high while the core side of the debug link was down or
about to go down. Both were reproduced with the benches' 1:2:4 clocks (core 1000 ps, bus 2000 ps, debug 4000 ps)
in mode func and in every configuration.

**Short core reset.** A core reset reaches the debug side only when the link's `request` has crossed, two or three
`clk_dbg` edges after the third core edge that follows the fall of `rst_core_n`. A reset of 2 to 6 core cycles has
ended by then, and until then `far_up` and `dbg_req_ready` stay high. A halt taken in that window met a core side
whose link was already down, so `debug_target` never started it, and when `far_up` fell `debug_unit` answered it
with zero. The core ran on and `dbg_halted` stayed low. The debug side cannot tell whether such a request was sent
before or after the reset ended, so `debug_unit` now keeps every open request across the link's clear and offers
it to the core again once the link is up. The core runs after its reset, so a kept halt halts it and any other
request is answered with zero at once, as for any running core. A request cut off by a core reset is therefore
answered after the reset ends, not while it is held.

**Second core reset during bring-up.** The core side dropped `request` on entering MAIN_WAIT, and the far side came
up as soon as it saw the request fall. A core reset that took the domain back into reset in MAIN_WAIT, or at the
edge into it, sent the core side back to MAIN_DOWN for a second handshake, but the far side was up until the new
request crossed (`dbg_req_ready` high from 258.853 to 262.853 ns, 14 core cycles into the second reset). The far
side now waits in FAR_WAIT for a synchronized `main_ready` from the core side. The bus link uses the same module,
so its far end is mended too.

The first version of `main_ready` followed `main_next == MAIN_UP`, so a synchronized core reset that fell on the
edge into MAIN_UP raised it for one core cycle although `main_up` never rose, and a far clock faster than the core
clock came up for a cycle (17 of 40 link-bench seeds with the new order check, and 8 of 2,700 `reset_random` runs
in mode bus). `main_ready` now also needs the state to be MAIN_UP already (commit 69efa03), which costs one core
cycle of bring-up. The link comes up within twelve cycles of each clock after the last release, against ten
before: the far side's bring-up now takes one more crossing. The longest measured over 200 link-bench seeds was
11.5 cycles of the two clocks together (a period of each), against 9.2 on the old link. Counted edge by edge, the
longest bring-up is twelve far edges and nine core edges after the last release.

## Tests

| run | RTL of f18cadc | RTL of 69efa03 |
|---|---|---|
| `+test=reset_core_short` (80 cases) | fail: halt answered with `dbg_halted` low (59 of 80 cases) | pass |
| `+test=reset_core_twice` (72 cases) | fail: debug port ready after a core reset before the debug link was up again | pass |
| `+test=reset_core_debug` (read answered only after the release) | fail: answered while the reset was held | pass |
| `+test=reset_random` seeds 2, 3 `+bus_fast`, 4 `+bus_clock`, 5 `+resets=64` | fail (port ready during a core reset, halt answered with `dbg_halted` low) | pass |
| link bench, 40 seeds | 40 fail: far end up before the core end had come up since its clear | pass |

With the mended RTL (commit 44e65e0) the full, xlen32 and small configurations pass all 21 runs, and `reset_random`
passed 150 seeds in each of plain, `+bus_fast` and `+bus_clock` in each configuration (1,350 runs).

The link bench's 1,000-seed sweep failed 7 seeds in the first 7 ns (`core end up while cleared` and similar). In
each, random power-up values had made both ends look up and armed the order checks before the handshake had
settled, and five of them fail in the same way with the bench and RTL of f18cadc. The order checks now start once
each clock has run two edges into the power-up reset, and the order of the two clears from the first link up
after that: in seed 520 a far clear started from a power-up value left an acknowledge that sent the core end into
MAIN_CLEAR while both domains were still in reset. With that, all 1,000 seeds pass, the old RTL still fails all 40
default seeds, and planted faults in the clear order, an end up while cleared and an end up in the cycle after its
clear each fail the default seeds.

Not run: Icarus on the changed bench, and the bounded model check of the bus crossing of `runs/cpu_core/rtl_mends.md`
on the new link.
