# Release 1.0 on the full-size core

These runs were made on the baseline of run s10 (`runs/cpu_core/baseline_s10.md`), which has since been replaced.
The release chain on the present baseline is recorded in `runs/cpu_core/release_65.md`.

Release 1.0 is the first full-size pass that keeps the downsizes and buffer removals that survived routing, judged in
fresh processes. The whole chain, `make cpu_core-release`, ran twice from a clean clone and an empty build folder on
this 15-core, 47 GB machine:

| run | code | what ran |
|---|---|---|
| full-s7 | commit 9e01ce5 | the chain of the last commit before the workload activity and the scene rounding |
| full-s7-repeat | commit 9e01ce5 | a second pass on the same start, for determinism |
| release-1.0 | commit 9a65136 (version 1.0) | the chain at the release commit |

Run full-s7's flow was started from a clone at commit ac90cfc, and the clone was moved to 9e01ce5 before the pass.
The flow's inputs (RTL, constraints, flow scripts and the judge's configuration) are the same in both commits.
Run release-1.0 took 2 hours 17 minutes (flow 50 minutes, pass 66 minutes, then the judges and the bars) beside
nothing but a survey, and gave the same result as run full-s7. Its decision rounds' edits, routing round 1's
edits, `report.tsv`, `final.v` and `final.def` are equal to run full-s7's byte for byte, and its change list
differs only in the start database's SHA-256 in the `eco_begin` line (see Baseline). The judge passed all 21 checks
on its start, output and null edit, the null edit's DEF equalled the pass's own, and compare found the four bars met
with the figures below to the last digit. So the scene rounding and the workload activity that came after commit
9e01ce5 changed nothing on this block. The figures below are run full-s7's and hold for both.

## Baseline

The flow rebuilt the baseline in 48 minutes on 8 cores (synthesis 96 s, floorplan 85 s, placement 285 s, clock tree
113 s, bus step 39 s, routing 2,135 s, finish 138 s, GDS 5 s). The final netlist is run s10's (`6_final.v` SHA-256
d94c6e96...). `1_2_yosys.v` differs from run s10's (40219e15... against e3aaa0ad...), since its `src` attributes
carry paths relative to a build folder that is now a plain folder in the clone. The two release chains wrote the
same `6_final.def` (59d74b3e...), but their databases differ in their bytes from the route stage on: run
release-1.0's `6_final.odb` equals run s10's (55d9bdbe...), and run full-s7's does not (17fd87a2...). The cause was
not traced, and the judge's figures are the same for both. The judge
on the start (run cpu_core-start of full-s7, signoff 1.6d, timing, layout, logic and decks) passed all 21 checks it
ran, with the figures of run s10: setup WNS +110.68 ps at func/SS, FF hold WNS +16.64 ps, standard-cell leakage
89,002.8 nW at TT and 5,530.9 um2.

## The pass

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/pass

In 15 decision rounds the pass admitted its moves, and one routing round took them:

    routing round 1: clean (0 markers, 0 opens, 0 unrouted)
    after routing round 1, strict: 4 endpoints under their levels (4 edited) and 0 pins over a limit; worst
      u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS setup 110.54 ps for 110.99, ... at func_FF
      setup 706.35 ps for 706.75, ... at func_TT setup 532.89 ps for 533.23
    own null edit after round 1: 698 nets, clean; widest WNS allowance 1.49 ps at func_SS
    verify build/cpu_core/full/pass/work/output/final/final.odb: clean

The multiplier register input that sent runs full-s4 and full-s6 to the fallback lost 0.50 ps at func_FF, and the
pass's own null edit of the same 698 nets moved that scene by 0.70 ps, so the round was accepted after one null edit
and the final flavor round followed. In run full-s6 the same null edit moved func_FF by 0.42 ps only. That run
routed with the router script from before the stepped detailed route, so the spread follows the router's own
choices, and the judge measures it with the same router (below).

| figure | start | output |
|---|---|---|
| flavor steps (`flavor_up`) | | 5,892 |
| downsizes (`downsize`, `flavor_up+downsize`) | | 102 + 330 |
| buffers removed (`remove`) | | 124 |
| edits in the change list | | 6,516 (124 removals, 6,392 swaps), one routing round |
| hold cells considered, removed, kept | | 19, 0, 19 (all `hold_margin`) |
| FF hold WNS (workers) | 16.64 ps | 14.04 ps |
| standard-cell leakage at TT (tool) | 97,261.4 nW | 52,391.2 nW (-46.1%) |
| standard-cell area | 5,530.9 um2 | 5,495.1 um2 |

The 19 hold cells are the hold buffers of the FF corner. Each had 20.9 to 28.4 ps of slack above its floor on its
setup side, but removing it would take more than the hold margin from its endpoint, so all were kept.

## The judge and the bars

The judge ran in fresh processes on the output (run cpu_core-output), on the start and on the null edit that
`strathspey reroute --from` made of the pass's 698 nets (run cpu_core-null). That null edit's DEF equals the pass's
own byte for byte (`same_as_pass_null` true). Each judge run passed all 21 checks it ran (timing, layout, logic and
the decks). The output's logic was proved equal to the synthesized netlist (173 outputs, 4,613 registers' next
states, clocks and resets, 464 macro inputs).

| bar | figure | start | output | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 89,002.8 | 47,198.6 (-47.0%) | <= 80,102.5 | pass |
| 2 | setup WNS func/SS (ps) | 110.68 | 110.54 | >= 109.18 (spread 1.50) | pass |
| 2 | setup WNS func/TT (ps) | 533.33 | 532.89 | >= 532.77 (spread 0.55) | pass |
| 2 | setup WNS func/FF (ps) | 706.85 | 706.35 | >= 706.15 (spread 0.70) | pass |
| 2 | setup WNS bus/SS (ps) | 991.58 | 992.29 | >= 991.25 (spread 0.33) | pass |
| 2 | setup WNS bus/TT (ps) | 1,191.92 | 1,192.44 | >= 1,191.66 (spread 0.26) | pass |
| 2 | setup WNS bus/FF (ps) | 1,300.73 | 1,301.09 | >= 1,300.56 (spread 0.17) | pass |
| 2 | setup TNS, every scene (ps) | 0.00 | 0.00 | >= 0.00 | pass |
| 3 | hold misses, slew and capacitance pins over, every scene | 0 | 0 | no new one | pass |
| 4 | standard-cell area (um2) | 5,530.9084 | 5,495.0562 | <= 5,530.9084 | pass |

The judge's FF hold WNS on the output is +14.04 ps. DRC passed on the output with no marker in a judged rule
(11,600 markers lie in the 16 rules that stock blocks break too, 11,606 on the start). The deck runs on 36 of the
die's 169 windows of 10 um, so we ran it again on the output with seeds 2, 3 and 4 (`signoff run ... --only drc
--seed N`), and each draw passed. How many distinct windows the four draws covered was not counted. LVS passed (no
open in 42,188 nets, no short, every port labelled). The kit has no LVS deck, so LVS traces metal and vias to the
cells' pins and extracts no device.

## Step times and memory

The pass took 62 minutes in run full-s7 and 66 in run release-1.0. Against the specification's time budget:

| step | budget (min) | full-s7 (min) | release-1.0 (min) |
|---|---|---|---|
| check | 3 | 1.6 | 1.6 |
| load | 3 | 2.0 | 1.5 |
| decision rounds | 20 | 17.4 | 19.0 |
| routing round 1 (router, checker, extraction) | 25 | 14.1 | 14.8 |
| post-route check | 4 | 1.9 | 2.2 |
| own null edit (router, extraction, two worker loads) | 4 outside the router | 14.4 | 15.8 |
| final flavor round | 3 | 7.2 | 8.1 |
| verify | 3 | 2.9 | 3.3 |
| fallback | 0 | none | none |

Outside the router and the extractor the pass spent about 35 minutes, against the budget's 40; the own null edit's
time was not split between the router and the workers. In the decision rounds the workers spent 9.1 minutes
writing timing dumps and the controller 2.8 minutes reading them, 2.9 minutes planning and 1.6 minutes applying.
The final flavor round is over its budget of 3 minutes, since each of its 15 rounds makes a full dump. The
machine carried a CI rehearsal and unit runs beside the pass for most of its length.

The pass's process tree peaked at 18.95 GB in run full-s7 and 18.32 GB in run release-1.0 (`ps` every 10 s),
during its own null edit, with the router at 13.6 GB and the controller at 5.3 GB, against the limit of 24 GB. The
release chain as a whole peaked at 25.0 GB and 23.96 GB, while the judge ran beside the pass.

The whole chain of run full-s7 took 2 hours 12 minutes: the flow 48 minutes, then the judge on the start beside the
pass (62 minutes for the pass), the survey, the null edit (15 minutes) and the judge on the output together (17
minutes), the judge on the null edit (5 minutes) and the bars.

## Determinism

Run full-s7-repeat ran the pass again at commit 9e01ce5 on the same start, in a clone of its own that read the
start's database and parasitics, while the judge ran on full-s7's output and null edit. It took 64 minutes and
peaked at 18.44 GB. Its `changes.tcl`, `report.tsv`, `final.v`, `final.def` and `pass.log` are equal to run
full-s7's byte for byte (`cmp`), and so are the edit file of every decision round and trim and routing round 1's
DEF and net list, so the router gave the same wires for the same edits.

## Not run or not checked

- The change list was not replayed at full size in this release.
- The judge's power check used its own workload; the pass had no workload activity (`power.activity`), so its
  leakage figure reads 11% above the judge's on the output.
- How many distinct DRC windows the four draws covered was not counted.
- CI rehearsals ran beside run full-s7, so its times are those of a shared machine.
- The judge's `rtl` check (RTL against the synthesized netlist) notes that 3 of 14,516 compare points rest on
  20,000 random cycles rather than a proof, on the start as on the output, since the pass does not change that
  netlist. The pass's output was proved equal to the synthesized netlist in full by the `equiv` check.

![output placement](release_output_placement.png)

The picture shows the output of run full-s7 by flavor (R blue, L orange, SL red, SRAMs grey) with its 6,448
changed cells outlined.
