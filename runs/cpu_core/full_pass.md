# First full-size pass on the frozen baseline (run full-s3)

The pass ran `make cpu_core-full-pass` on the frozen baseline (run s10, `runs/cpu_core/baseline_s10.md`) with
`tests/cases/cpu_core/strathspey_full.toml` (8 router threads, 15 rounds, two routing rounds allowed). Its Python
was that of commit 706574b. Its routing round sourced `eco.tcl` from the checkout at the time, which by then held
commit eaca03a (flavor swaps made in place), so the round ran with that change.

The pass did not finish. After its routing round the post-route check sent it to the flavor-only fallback, and
during the fallback's fifth round the kernel's out-of-memory killer stopped the controller (8.8 GB). The machine
was also running two reduced passes for a CI rehearsal and the null-edit reroute at that time. So there is no
`final.odb`, no change list and no report from this run, and the bars below are taken on the routed database of
routing round 1 (`work/route/round1/route1.odb`), which holds every decision-round edit but neither the post-route
repairs nor the final flavor round.

## Time per step

| step | start | minutes |
|---|---|---|
| check | 04:46 | 3.5 |
| load (six workers) | 04:50:08 | 2.9 |
| snapshot | 04:53:02 | 0.1 |
| decision rounds (15) | 04:53:06 | 88.7 |
| routing round 1 | 06:21:48 | 40.2 |
| post-route check | 07:01:59 | 3.4 |
| fallback, five rounds before it was killed | 07:05:22 | about 45 |

The decision rounds admitted 9,745 moves and took 1,525 back in 66 trims. Trims took about 66 of the 88 minutes.
Round 4 shows why. `u_pipeline.u_multiplier.sum[127]$_DFFE_PN_/D` lost 5.8 ps at func_SS in the batch (121.70 to
115.89 ps against a level of 121.68 with the router margin). Its loss came in through side inputs of its worst path.
The seven trims that followed reverted 3, 2, 4, 9, 17, 34 and 67 moves, 72 of them in its fan-in cone,
while its slack stayed at 115.89 to 115.86 ps. The eighth trim took back 130 more and brought it to 121.74 ps.

The routing round took 6,569 edits: 5,997 swaps made in place, 137 buffer removals and 435 downsizes legalized
without moving any cell. It destroyed the wires of 632 nets, and the detailed router (36 minutes, 14 GB peak)
changed 690 nets and left no marker, open or unrouted net:

    round 1: edits 6569, swapped_in_place 5997, legalized 435, dirty_nets 642, changed_nets 690
    detailed route: 5,253 violations after iteration 0, none after iteration 3

## Why it fell back

    after routing round 1: 3 endpoints under floor (3 edited), 0 flavor repairs, 0 geometric reverts,
    0 unresolved; worst u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS setup 110.16 ps for 110.99

One register input was 0.83, 0.61 and 0.45 ps under its level at SS, TT and FF. The repair proposed faster
flavors on its path, and admission refused every one of them. The old repair had already decided that the
proposals were enough, so it neither reverted the endpoint's geometric edits nor counted it as unresolved, and
the pass went to the fallback with a second routing round unused. The repair now counts only admitted gains and
reverts geometric edits for the rest (commit 4496e10, tests in `test_spec_repair_admission.py`).

The judge found a second problem in the routed database that the tool's post-route check did not look at: 83
pins over the 320 ps slew limit at SS (14 at TT, 20 at FF), where the start has none. The workers agreed (356.85
ps at `_64462_/C`, estimated at 263.6 ps before routing). The worst nets were those left by removed buffers
(`place3371` removed in round 11 left a net with 28 loads at up to 356.9 ps, `place3363` removed in round 3 one
with 25 loads at up to 344.2 ps), so the merged-net estimate is far too short at this size. Had the setup check
passed, step 8 would have sent the pass to the fallback over these. The post-route check now reverts the
geometric edits on the net of a pin over its limit for the next routing round (commit 9028613, tests in
`test_spec_routed_limits.py`). Neither fix has run at full size yet.

## Judge and bars on the routed database

The judge ran `signoff run --only timing,layout,logic` on the start (run cpu_core-start), on `route1.odb` (run
cpu_core-routed1, GDS streamed with the R, L and SL layouts) and on the null-edit reroute of the same 690 nets
(run cpu_core-null). Its figures:

| scene | start setup WNS (ps) | routed setup WNS (ps) | start hold WNS (ps) | routed hold WNS (ps) | routed slew pins over |
|---|---|---|---|---|---|
| func/SS | 110.7 | 110.2 | 42.0 | 41.3 | 83 |
| func/TT | 533.3 | 532.6 | 28.5 | 27.3 | 14 |
| func/FF | 706.9 | 706.3 | 16.6 | 16.6 | 20 |
| bus/SS | 991.6 | 992.0 | 42.0 | 41.3 | 83 |
| bus/TT | 1191.9 | 1192.2 | 28.5 | 27.3 | 14 |
| bus/FF | 1300.7 | 1300.9 | 16.6 | 16.6 | 20 |

Standard-cell leakage at TT went from 89,002.8 to 44,905.7 nW (-49.5%), and standard-cell area from 5,530.9 to
5,493.7 um2. The routed database failed only the judge's electrical check (the slew pins above); its 18 other
checks passed, equivalence with the synthesized netlist among them.

The null edit rerouted the same 690 nets of the start in 29 minutes (clean), and the judge passed all 19 of its
checks. Rerouting alone moved func/SS setup WNS from 110.68 to 109.50 ps, so the spread there is 1.18 ps (0.90 at
func/TT, 0.65 at func/FF, 0.19 to 0.36 in the bus mode).

`strathspey compare` on the start, the routed database and the null edit:

| bar | figure | start | routed | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 89,002.8 | 44,905.7 (-49.5%) | <= 80,102.5 | met |
| 2 | setup WNS func/SS (ps) | 110.68 | 110.16 | >= 109.50 | met |
| 2 | setup WNS func/TT (ps) | 533.33 | 532.62 | >= 532.42 | met |
| 2 | setup WNS func/FF (ps) | 706.85 | 706.30 | >= 706.21 | met |
| 2 | setup TNS, every scene | 0 | 0 | >= 0 | met |
| 3 | max slew pins over func/SS | 0 | 83 | no new pin | not met |
| 3 | hold misses and capacitance pins, every scene | 0 | 0 | no new | met |
| 4 | standard-cell area (um2) | 5,530.9 | 5,493.7 | <= 5,530.9 | met |

So three of the four bars are met on the routed database and the violation bar is not, through the slew
violations on the removed buffers' nets. The setup bar is met only through the spread: func/SS lost 0.52 ps, which
rerouting alone loses too. These are the figures of an intermediate database, not of a pass output.

## What was not done

The pass has no final output, so the judge has not seen a full-size output of the tool, and no full-size change
list has been replayed. DRC and LVS were not run on any full-size database.
