# Reduced core: where a routing round spends its detailed route

A routing round ends in one `detailed_route` on the whole database, with the wires of the nets that the edits
touch destroyed and every other wire kept. On the reduced core (10,704 instances before refill, 10,204 nets) it
takes 8 to 14 minutes whether the round destroyed 68 nets or 2. We read the router logs of two passes, replayed
their rounds, and looked for the part of the router's work that the edits do not need. Attempt 1 (holding the
kept wires as special nets) is in `runs/cpu_core_small/held_route.md`. This record holds attempts 2 and 3.
Attempt 2, which runs the router's iterations one by one and leaves out its second whole-die iteration, is
adopted in `eco.tcl`.

## Where the time goes

The pass of `build/ci/pass_m1` ran on a start that has since been rebuilt, so its round cannot be replayed. Its
log shows the pattern, and we replayed the two rounds of `build/ci/pass_prof`, which ran on the present start with
the same configuration. Round 1 has 919 edits (857 swaps in place, 45 legalized cells, 16 buffer removals) and
destroys 68 wires. Round 2 starts on round 1's result and downsizes one buffer, which destroys 2 wires.

| round (threads) | pin access | iteration 0 | iteration 1 | iteration 2 | iterations 3 and 4 | stubborn iteration 5 | whole router |
|---|---|---|---|---|---|---|---|
| pass_m1 round 1 (6) | 1:56 | 4:28, 386 left | 4:28, 48 left | 0:59, 44 left | 0:57, 2 left | 1:04, 0 left | 11:57 |
| pass_prof round 1 (6) | 1:16 | 2:38, 342 left | 2:33, 34 left | 0:29, 24 left | 0:13, 3 left | 1:04, 0 left | 6:59 |
| pass_prof round 2 (6) | 1:06 | 2:12, 31 left | 2:28, 14 left | 0:24, 14 left | 0:28, 3 left | 2:06, 0 left | 7:40 |

(minutes:seconds of the router's own `DRT-0267` lines, and the violations left after each iteration)

These are the findings, each from the logs or from a replay:

- Every net has guides. The incremental global route writes 90,657 guide boxes for all nets, and track
  assignment over them takes 5 to 9 s. The guides of kept nets are used only once the router may rip those nets
  up, so they cost nothing worth removing.
- The incremental global route destroys no more than the edits. A probe just before `detailed_route` in the
  replay of round 1 found 68 routable nets without wires, the round's `destroyed_wires`.
- Iteration 0 builds a worker for every tile of the die (17 by 17 tiles of 7 global-routing cells). It has to,
  because that is where it routes the nets without wires. It keeps every other wire and cannot rip one up in its
  incremental mode, but each worker checks the kept wires with the new ones.
- Iteration 1 costs as much as iteration 0 whatever is left. The router counts at least one marker in every
  worker during its iterations 0 and 1 (`FlexDRWorker::initMarkers`), so no worker is skipped before iteration 2.
  Round 2 spent 2:28 on 31 markers in iteration 1, more than on iteration 0.
- The 342 violations after iteration 0 of round 1 split as 318 that involve a destroyed net (87 shorts, 84 EOL
  keep-outs, 72 rechecks, 60 metal spacings, 10 EOL spacings, 5 cut shorts) and 24 metal spacings on kept clock
  nets. Round 2's 31 split as 17 and 14. No violation lay between kept signal wires only, so the swaps in place
  and the refill leave the kept wires alone.
- The 24 clock markers lie on the 8 clock root nets that CTS gave a non-default rule of double spacing
  (`CTS_NDR_0` to `CTS_NDR_3`), for example `clknet_0_clk_bus` against `VDD` on M1 at (10.080, 55.359). Round 1
  has them too, although its start is the stock flow's result and none of its edits touches these nets. The
  round's own checker (`drt::check_drc` in `route.tcl`) reported none of them on any replayed result. They
  survive iterations 1 and 2, where kept nets cannot move, and the router clears them from iteration 3 on by
  rerouting the clock roots. This is why round 1 changes 7 clock
  root nets and 3 signal nets outside its edits, and why round 2 (2 destroyed nets) changes 11 nets and needs a
  stubborn iteration of 2 to 4 minutes for 3 markers.
- No DRT-1231 and no pin without an access point occurred, so the retry after a blocked pin never ran.

## Attempt 2: the router stepped by hand, without its second whole-die iteration

`detailed_route -single_step_dr` does the pin access, the track assignment and the set-up, and then leaves every
iteration to `drt::step_dr`, which takes the same arguments as a row of the router's schedule. `eco::route_steps`
runs the router's first iteration as usual (incremental, worker size 7, offset 0). If violations remain it runs an
empty step in place of iteration 1, with an offset beyond the die so that no worker is made, and then the
router's schedule from its second row on. From iteration 2 on, the router skips every worker without a marker,
so the incremental pass that follows the empty step visits only the tiles around the violations. `drt::step_end`
writes the wires as `detailed_route` does. Routing rounds, `strathspey reroute` and replays all go through
`eco::detailed`, so all three use it.

Round 1 of pass_prof, replayed with 4 threads each, one run after the other on the shared machine (load 12 to 20
on 15 cores):

| step | stock `detailed_route` | stepped |
|---|---|---|
| pin access | 2:36 | 2:37 |
| iteration 0 | 4:45 (CPU 18:21), 342 left | 5:23 (CPU 20:38), 342 left |
| iteration 1 | 4:42 (CPU 18:06), 34 left | empty, 0:00 |
| incremental pass at offset -2 | (iteration 1) | 2:23 (CPU 8:49), 34 left |
| incremental pass at offset -5 | 0:49, 24 left | 0:53, 24 left |
| guides iterations | 0:22, 3 left | 0:21, 3 left |
| stubborn iteration | 2:10, 0 left | 2:00, 0 left |
| `ms_detailed` of the round | 938 s | 833 s |
| round checker | clean | clean |
| nets changed | 78 | 78, the same names |
| total wire length | 47,432 um | 47,435 um |

The stepped route reaches the stock route's counts after each pass. Its routes differ slightly, because the
stock iteration 1 rips up and routes again every new net in every tile, and the stepped pass only those in tiles
with violations. 61 of the 78 changed nets come out with the same capacitance. The other 17 differ by at most
0.22 fF (`net1189`, 6.33 to 6.56 fF), and the 78 nets together gain 0.30% (TT SPEF).

Round 2 gains more, since there the second whole-die iteration served 31 violations. The stock replay of round 2
ran earlier under a heavier load (25 to 35), so only the shares of each run compare:

| step | stock `detailed_route` | stepped |
|---|---|---|
| pin access | 2:53 (CPU 11:16) | 2:38 (CPU 10:25) |
| iteration 0 | 6:09 (CPU 21:04), 31 left | 4:49 (CPU 18:32), 31 left |
| iteration 1 | 6:31 (CPU 21:27), 14 left | empty, 0:00 |
| incremental passes at offsets -2 and -5 | (iteration 1) and 0:47, 14 left | 0:49 and 0:44, 14 left |
| guides iterations | 0:45, 3 left | 0:44, 3 left |
| stubborn iteration | 4:22 (CPU 15:53), 0 left | 3:38 (CPU 13:42), 0 left |
| `ms_detailed` of the round | 1,307 s | 816 s |
| round checker | clean | clean |
| nets changed | 11 | 11, the same names |

The incremental pass after the empty step cost 2:31 of CPU against 21:27 for the stock iteration 1. What is left
of round 2 is pin access, iteration 0 and the clock markers: the 14 violations left after the incremental passes
are all on the clock root nets, and clearing the last 3 takes the stubborn iteration.

## Attempt 3: a first iteration that leaves fewer violations

Two ways of sending the router from iteration 0 straight to the workers around its violations were measured.
Neither is adopted.

First, if iteration 0 left 100 violations or fewer, the router would go to its guide and stubborn iterations,
which make workers only around the violations. We raised the costs of iteration 0 to those of its later
iterations (8 maze iterations, route-shape, marker and fixed-shape costs 32). On round 1 it left 286 violations
instead of 342 and took 7:27 (CPU 28:04) instead of 5:36 (CPU 21:02), so the run was stopped there. We take most
of the rest to be new wires meeting at tile borders (72 of the 342 are the router's recheck markers), which the
costs do not change, but this was not looked into further.

Second, the clock markers. With the stepped router of attempt 2, the replay of round 2 was run once more with the
non-default rule taken off the 8 kept clock root nets for the length of `detailed_route` and put back before the
database is written (`setNonDefaultRule`):

| figure | stepped | stepped, rule set aside on kept nets |
|---|---|---|
| violations after iteration 0 | 31 | 17 |
| iteration 0 | 4:49 (CPU 18:32) | 3:30 (CPU 13:13) |
| steps after iteration 0 | empty, 5 passes with a stubborn one | empty, 1 pass of 0:15 |
| `ms_detailed` of the round | 816 s | 390 s |
| nets changed | 11 | 2, the destroyed ones |
| round checker | clean | clean |

The written database has the rule on all 8 nets again. This halves the round and leaves the clock roots alone,
but new wires may then come within default spacing of a clock root where the rule asks for twice that. Neither
the round's checker nor the layout checks of the judge look at the rule, so such a wire would go unnoticed. It
was not built in: whether the rule may be relaxed for the ECO wires is a design decision, and we did not check
how close the 2 rerouted nets came to the clock roots. Keeping the rule for the destroyed nets and setting it
aside only on kept nets, as done here, is the smallest form of it.

## Commands

Each replay copies a round folder of `build/ci/pass_prof/work/route`, points `session(out)` at a folder of its
own, sets `session(threads)` and `-threads` to 4, and runs the round's `edits.tcl` as `handoff.route_round` does:

    STRATHSPEY_TCL=$PWD/strathspey/tcl STRATHSPEY_ECO=$OUT \
      openroad -no_splash -no_init -exit $OUT/edits.tcl > $OUT/route.log

The stock runs used the `eco.tcl` and `route.tcl` of commit 1ae6896 through `STRATHSPEY_TCL`. The violations after
each iteration came from `set_debug_level DRT report 1`, sourced after `eco.tcl`, which writes
`route<N>.drt.rpt-<iteration>.rpt`.

## Left open

- The judge was not run on the stepped results, and neither was timing. The SPEF comparison above is the only
  check of the parasitics.
- Pin access (2:37) and iteration 0 (5:23) still visit every instance and every tile, and are now most of the
  round. `detailed_route` has no option that limits either to a region.
- The router grows its worker size after congested iterations (`MAX_CLIPSIZE_INCREASE`). `drt::step_dr` does not,
  so a congested round may converge more slowly than with the stock loop. None of the replays was congested.
- The full-size core was not replayed. Its rounds follow the same schedule, so the saving there is about one
  whole-die iteration (4 to 5 minutes at 6 threads on the reduced core, larger at full size) and not measured.
- The times were taken on a machine shared with a full-size pass, so they carry noise of 10 to 20 percent.
