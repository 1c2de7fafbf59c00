# Second full-size pass on the frozen baseline (run full-s4)

The pass ran `make cpu_core-full-pass` on the rebuilt baseline (identical to run s10, `runs/cpu_core/baseline_s10.md`)
with the code of commit 2401dd2 and `tests/cases/cpu_core/strathspey_full.toml` (8 router threads, 15 rounds, two
routing rounds, `merged_limit` 0.10). It shared the machine with a CI rehearsal until 15:11 and with the judge
and survey on the start until about 15:30. Against the first pass (`runs/cpu_core/full_pass.md`, run full-s3) it has the
trim schedule with at most three trims per endpoint, the repair that reverts geometric edits when admission
refuses its flavors, the limit repairs after routing, the merged-net estimate through the input wire and the
margin on merged nets.

## Time per step

| step | start | minutes |
|---|---|---|
| check | 15:05 | 3 |
| load (six workers) | 15:08:08 | 2.5 |
| snapshot | 15:10:37 | 0.1 |
| decision rounds (15) | 15:10:40 | 44.3 |
| routing round 1 | 15:54:57 | 36.4 |
| post-route check | 16:31:18 | 2.3 |
| routing round 2 | 16:33:37 | 30.7 |
| post-route check | 17:04:20 | 2.5 |
| fallback, 15 flavor rounds | 17:06:51 | 42.8 |
| verify | 17:49:38 | 7.2 |
| output | 17:56:51 | 0.1 |

The whole pass took 172 minutes (`time make cpu_core-full-pass`).

The decision rounds took 44 minutes instead of 89. They admitted 9,757 moves and took 1,839 back in 19 trims
(66 in the first pass), and no round needed more than three:

| round | admitted | trims | reverted |
|---|---|---|---|
| 1 | 2,336 | 2 | 545 |
| 2 | 1,573 | 2 | 475 |
| 3 | 1,140 | 1 | 17 |
| 4 | 829 | 2 | 313 |
| 5 to 15 | 3,879 | 12 | 489 |

The second trim of round 2 took back 427 moves for a single endpoint, and the two trims of round 4 took back 192
and 121. The schedule bounds the number of trims but not their size.

Routing round 1 took 6,365 edits: 5,806 swaps made in place, 443 size changes legalized without moving a cell and 116
buffer removals. It destroyed the wires of 635 nets, and the detailed router (33 minutes, 14.4 GB peak) changed 701
nets and left no marker, open or unrouted net. No pin was over a slew, capacitance or fanout limit after it, where
the first pass's routed database had 83 pins over the slew limit on three merged nets.

## Why it fell back

    after routing round 1: 4 endpoints under floor (4 edited) and 0 pins over a limit, 0 flavor repairs,
    2 geometric reverts, 0 unresolved; worst u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS
    setup 110.56 ps for 110.99
    after routing round 2: 4 endpoints under floor (4 edited) and 0 pins over a limit, 0 flavor repairs,
    3 geometric reverts, 0 unresolved; worst u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS
    setup 110.50 ps for 110.99
    geometric reverts still needed after the last routing round

The same multiplier register input as in the first pass was 0.43 ps under its level at SS after routing (0.32 at
TT, 0.26 at FF), where the first pass had it 0.83 ps under. Its level is its start slack, 110.99 ps, since that is
lower than its floor plus the timer margin. Admission refused every faster flavor on its path, so the repair
reverted the two downsizes in its cone (`_66294_` back to AND3x4, `place3529` back to BUFx5). The second routing
round legalized those two cells, destroyed 6 nets and changed 39, and took 31 minutes, since the detailed router
visits the whole die in its first iterations. The endpoint then lost another 0.06 ps (110.50 ps), so taking the
downsizes back did not recover the loss. Rerouting alone moved func/SS setup WNS by 1.18 ps in the first pass's null edit,
and an edited endpoint is held to its start slack without that allowance, so a loss of this size after routing
cannot be repaired by geometric reverts.

## The fallback and its output

The fallback started again from the start database with flavor moves alone and no router margin. Its 15 rounds
took 43 minutes, and the fresh verification of its output, with new workers on `final.odb` and the start's
parasitics, the router's checker and `check_placement`, was clean. The output changes 6,263 flavors and no
size, buffer or wire. The report names 92,784 instances:

| reason | cells |
|---|---|
| changed (`flavor_up`) | 6,263 |
| `no_smaller_member` | 30,853 |
| `excluded_class` | 48,216 |
| `no_slack` | 3,387 |
| `dont_touch` | 2,992 |
| `reroute_failed` | 553 |
| `clock_network` | 515 |
| `hold_margin` | 5 |

`reroute_failed` marks the 553 cells that had a downsize or removal candidate, which the fallback does not try.
The tool's own Liberty sum of standard-cell leakage at TT went from 100,078.8 to 54,264.9 nW (-45.8%).

## Memory

A sampler read the controller's and its process tree's resident memory every 20 seconds. The controller peaked at
5.7 GB in the decision rounds and dropped to 2.7 GB when the fallback began, after the first engine was freed. The
whole tree peaked at 37.7 GB at the end of routing round 2, when the router (14.4 GB) and the six workers and
the controller were all resident, so a full-size pass needs most of this 47 GB machine to itself.

## Replay

`strathspey replay build/cpu_core/full/pass/changes.tcl --config tests/cases/cpu_core/strathspey_full.toml` (the
configuration of commit 2401dd2, whose hash the change list carries) applied the 6,263 swaps of its 6,268 lines to
the start in 4 minutes 20 s. Its netlist and DEF are identical to the pass's `final.v` and `final.def`, and its
router check and `check_placement` were clean.

## Judge and bars

The judge (`signoff run --only timing,layout,logic`, signoff 1.6d) ran on the start (run cpu_core-start), on the
pass output (run cpu_core-output, `final.gds` streamed with the R, L and SL layouts), on the null edit (run
cpu_core-null) and on the routed database of routing round 2 (run cpu_core-routed2). Each passed all 19 checks it
ran. DRC and LVS were not run on any of them.

The null edit (`strathspey reroute --from build/cpu_core/full/pass`) destroyed the wires of the 720 nets that the
two routing rounds changed and routed them again in 35 minutes, clean, changing 757 nets. `make
cpu_core-full-spread` turned its report and the start's into `runs/cpu_core/null_spread.json`: func/SS 1.38 ps,
func/TT 0.66, func/FF 0.49, bus 0.20 to 0.36, TNS 0 everywhere.

| scene | start setup WNS (ps) | output setup WNS (ps) | routed2 setup WNS (ps) | start hold WNS (ps) | output hold WNS (ps) |
|---|---|---|---|---|---|
| func/SS | 110.68 | 111.09 | 110.43 | 42.0 | 41.6 |
| func/TT | 533.33 | 533.33 | 532.85 | 28.5 | 27.2 |
| func/FF | 706.85 | 706.85 | 706.49 | 16.6 | 16.8 |
| bus/SS | 991.58 | 991.55 | 992.03 | 42.0 | 41.6 |
| bus/TT | 1191.92 | 1191.90 | 1192.25 | 28.5 | 27.2 |
| bus/FF | 1300.73 | 1300.71 | 1300.89 | 16.6 | 16.8 |

`make cpu_core-full-compare` on the start, the output and the null edit:

| bar | figure | start | output | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 89,002.8 | 47,023.8 (-47.2%) | <= 80,102.5 | met |
| 2 | setup WNS and TNS, every scene | see above | see above | start less the spread | met |
| 3 | hold misses, slew and capacitance pins, every scene | 0 | 0 | no new | met |
| 4 | standard-cell area (um2) | 5,530.9 | 5,530.9 | <= 5,530.9 | met |

All four bars are met on the pass output. The bus mode's WNS fell by 0.02 to 0.03 ps, which bar 2 allows only
through the spread although the output rerouted nothing. The same comparison on the routed database of round 2
also met all four bars, with leakage 46,716.2 nW (-47.5%), area 5,495.4 um2, no pin over a limit and func/SS 0.25
ps under the start within its 1.38 ps spread. So the routed pass would have given a little more leakage and 35.5
um2 less area than the fallback, had the post-route check allowed its edited endpoints the spread that the bars
allow. That rule is changed now (commit 017de90, `test_spec_edited_spread.py`), and the full configuration reads
this null edit's spread, but no full-size pass has run with it.

![output placement](full_s4_output_placement.png)

The picture shows the output's cells by flavor (R blue, L orange, SL red, SRAMs grey) with the 6,263 changed cells
outlined.
