# Full-size pass with the own null edit (run full-s6)

The pass ran on the frozen baseline with the code of commit cc394bd and `tests/cases/cpu_core/strathspey_full.toml`
(8 router threads, 15 decision rounds, two routing rounds, `spread_timer` 0.1 ps, no configured spread):

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/pass

Against run full-s4 it has the own null edit, scene WNS and TNS held without tolerance after every batch, the hold
credit for a removed buffer's driver, and workers that quit before each routing round and null edit. It shared the
machine with CI rehearsals, unit runs and other work for its whole length (load 12 to 20 on 15 cores), so
its times are longer than a pass alone would take. A first start of the same pass (run full-s5, code of commit
1ae6896) was stopped in its decision rounds when the own null edit was ready; its start figures equalled run
full-s4's.

## Decision rounds

The 15 rounds took 43.3 minutes and admitted 9,791 moves, of which 20 trims took back 2,008 (at most three trims
in a round). The decision work by kind (`costs`):

| kind | minutes |
|---|---|
| timing dumps (workers) | 21.1 |
| parsing them (controller) | 9.4 |
| planning | 6.9 |
| applying edits (workers) | 3.8 |
| choosing trims | 1.0 |

## Routing and the post-route check

Routing round 1 took 6,257 edits: 5,701 swaps in place, 432 size changes legalized without moving a cell and the
buffer removals. It destroyed 630 wires and changed 698 nets, clean, with a detailed route of 39 minutes and 4.3
minutes of checker and extraction.

    after routing round 1, strict: 3 endpoints under their levels (3 edited) and 0 pins over a limit; worst
      u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS setup 110.53 ps for 110.99, ... at func_TT
      setup 532.88 ps for 533.23, ... at func_FF setup 706.45 ps for 706.75
    own null edit after round 1: 698 nets, clean; widest WNS allowance 1.46 ps at func_SS
    after routing round 1, with the own allowance: 1 endpoints under their levels (1 edited) ...; worst
      u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_FF setup 706.45 ps for 706.53
    after routing round 1: 0 flavor repairs, 1 geometric reverts, 0 unresolved

The own null edit rerouted the 698 nets on the start in 38 minutes. The workers' setup WNS moved by:

| scene | start (ps) | own null edit (ps) | change | allowance | routed round 1 | loss |
|---|---|---|---|---|---|---|
| func_SS | 110.684 | 109.124 | -1.561 | 1.461 | 110.53 | 0.15 |
| func_TT | 533.327 | 532.731 | -0.596 | 0.496 | 532.88 | 0.45 |
| func_FF | 706.852 | 706.430 | -0.422 | 0.322 | 706.45 | 0.40 |
| bus_SS | 991.578 | 991.942 | +0.363 | 0.263 | | |
| bus_TT | 1191.917 | 1192.210 | +0.293 | 0.193 | | |
| bus_FF | 1300.732 | 1300.931 | +0.199 | 0.099 | | |

The same multiplier register input as in runs full-s3 and full-s4 is the worst endpoint of the three func scenes.
After routing it was within the allowance at func_SS and func_TT, but at func_FF the scene's WNS fell 0.40 ps against
an allowance of 0.32 ps: the null edit moved that scene by 0.42 ps, and `spread_timer` took 0.1 ps of it. Bar 2,
measured against the judge's null edit of the same nets, would have allowed 0.42 ps. The pass reverted the one
downsize in the endpoint's cone for a second round, which legalized one cell, destroyed 2 wires and changed 30 nets
in a detailed route of 33 minutes. The endpoint kept its loss (706.45 ps at func_FF, 110.47 ps at func_SS), as the
revert in run full-s4 did not recover it either, so the loss comes from rerouting around the path, not from the
edit.

## Second null edit and the fallback

    own null edit after round 2: 710 nets, clean; widest WNS allowance 2.05 ps at func_SS
    after routing round 2, with the own allowance: 2 endpoints under their levels (2 edited) ...; worst
      u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_FF setup 706.45 ps for 706.53, ... at func_TT
      setup 532.82 ps for 532.83
    geometric reverts still needed after the last routing round
    falling back to the start database with flavor moves alone

The second null edit (710 nets, 46 minutes) moved func_FF by 0.42 ps and func_TT by 0.60 ps again, so after
`spread_timer` the endpoint was still 0.08 ps short at func_FF and 0.01 ps at func_TT, and the pass fell back at
07:31. Its fallback decision rounds took 43 minutes and its fresh verification 6.7 minutes, clean. The output changes 6,376
flavors and no size, buffer or wire; the tool's standard-cell leakage at TT went from 97,261.4 to 50,484.8 nW
(-48.1%). The pass counted 19 hold cells at full size and removed none (18 `reroute_failed` in the fallback, 1
`no_slack`). The judge was not run on the fallback output.

## The judge on routing round 2 and on the own null edit

The judge (signoff 1.6d, `--only timing,layout`, runs cpu_core-s6-routed2 and cpu_core-s6-null2) passed all 14
checks it ran on the routed database of round 2 and on the pass's second null edit. `strathspey compare` against
the start (run cpu_core-start) with that null edit as the spread:

| bar | figure | start | routed round 2 | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 89,002.8 | 48,202.7 (-45.8%) | <= 80,102.5 | pass |
| 2 | setup WNS func/SS (ps) | 110.68 | 110.47 | >= 108.53 (spread 2.15) | pass |
| 2 | setup WNS func/TT (ps) | 533.33 | 532.82 | >= 532.73 (spread 0.60) | pass |
| 2 | setup WNS func/FF (ps) | 706.85 | 706.45 | >= 706.43 (spread 0.42) | pass |
| 2 | setup WNS bus/SS, TT, FF (ps) | 991.58, 1191.92, 1300.73 | 992.20, 1192.38, 1301.05 | | pass |
| 3 | hold, slew, capacitance | none | none | no new one | pass |
| 4 | standard-cell area (um2) | 5,530.9 | 5,495.1 | <= 5,530.9 | pass |

So the routed result met all four bars against the judge's timing of the pass's own null edit, and the judge's
spreads equal the workers' to the printed digit. What sent the pass to the fallback was `spread_timer`'s 0.1 ps on
top of a measured workers-to-judge difference of 0.0005 ps: func_FF had 0.02 ps to spare under the bar. This routed
database is before the final flavor round, DRC and LVS were not run on it, and the judge's own `reroute --from`
null edit was not made at full size, so the pass's null edit was judged in its place.

## Memory

The process tree peaked at 28.8 GB at the end of the first null edit, when the routing session kept 12 GB while its
checker and extraction ran in a child process. Elsewhere it stayed under 20 GB (router 14.4 GB and the controller
during routing, six workers and the controller during decisions). The checker now runs after the routing session
exits (commit 9399ea7), not measured at full size yet.

## Times

| step | minutes |
|---|---|
| check | 4.3 |
| load | 3.1 |
| decision rounds | 43.3 |
| routing round 1 (detailed 39, check and extraction 4.3) | 44.2 |
| post-route check and repairs | 2.7 + 2.4 |
| own null edit 1 | 37.7 |
| routing round 2 (2 wires destroyed) | 37.1 |
| own null edit 2 | 46.2 |
| fallback decision rounds | 43 |
| verify | 6.7 |

Outside the router and extractor the pass spent about 105 minutes before its verification, against the budget's 40.
