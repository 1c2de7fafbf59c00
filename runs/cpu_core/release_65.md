# Release chain on the 65% baseline (run release-65)

`make cpu_core-release` ran from a clean clone and an empty build folder on this 15-core, 47 GB machine, in two
sittings. The clone was made at commit 22d0c54, after the RTL mends, and pulled to 7bcb7f4 before the route stage
(the slew margin of `flow/post_grt.tcl`, from run trial64). The first sitting built the flow and judged the start,
and its pass was stopped in its verify step when the session ended. For the second, the clone was pulled to commit
3dddb8d, whose changes since 7bcb7f4 are the crossing list (99a9c83), documents and records, and the unfinished pass
and the first judge report on the start were moved aside. `make cpu_core-release` then found every flow stage up
to date by content and ran the rest of the chain in one go. A first start at commit d2986f5 was stopped after its
synthesis, when a review found the power-up fault of `runs/cpu_core/rtl_mends.md`.

| step | start (UTC) | time |
|---|---|---|
| flow (`make cpu_core-full`), first sitting | 02:38:51 | 2 h 7 min, beside two CI rehearsals and a model check |
| judge on the start and the pass, first sitting | 04:45:52 | judge 17 min; pass stopped at 06:20 in its verify step |
| flow, second sitting | 07:50:27 | 1 s, every stage up to date |
| judge on the start beside the pass | 07:50:28 | judge 15 min, pass 87.0 min |
| survey, null edit and judge on the output | 09:17:28 | 34.4 min (null edit 34.0), beside a CI rehearsal |
| judge on the null edit | 09:51:54 | 12.6 min |
| bars (`make cpu_core-full-compare`) | 10:04:31 | 2 s |

The second sitting took 2 hours 14 minutes after the flow.

## Baseline

The flow and the start are recorded in `runs/cpu_core/baseline_65.md`: 65.4% utilization, setup WNS +138.5 ps at
func/SS (8.4%), FF hold WNS +8.2 ps, standard-cell leakage 71,137.5 nW at TT and 5,566.6 um² of standard cells.
In the second sitting the judge on the start (run cpu_core-start, with the crossing list of commit 99a9c83) passed
all 21 checks it ran, with the same figures as the first sitting's.

## The pass

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/pass

In 15 decision rounds the pass admitted 8,365 moves and took 1,076 back in 12 trims (1,984 admitted in round 1
and 67 in round 15). One routing round took them clean, and the strict check after it sent the pass to no own null
edit:

    routing round 1: clean (0 markers, 0 opens, 0 unrouted)
    verify build/cpu_core/full/pass/work/output/final/final.odb: clean

The final flavor round admitted 81 moves in its first round and 6 in its last.

| figure | start | output |
|---|---|---|
| flavor steps (`flavor_up`) | | 5,305 |
| downsizes (`downsize`, `flavor_up+downsize`) | | 119 + 350 |
| buffers removed (`remove`) | | 152 |
| edits in the change list | | 5,970 (152 removals, 5,818 swaps), one routing round |
| hold cells considered, removed, kept | | 21, 0, 21 (20 for `hold_margin`, 1 with a flavor step) |
| FF hold WNS (workers) | 8.22 ps | 7.92 ps |
| func/SS setup WNS (workers) | 138.51 ps | 139.81 ps |
| standard-cell leakage at TT (tool) | 75,957.8 nW | 40,913.2 nW (-46.1%) |
| standard-cell area | 5,566.6 um² | 5,527.1 um² |
| utilization (judge's `utilisation_pct`) | 65.4% | 65.1% |

Of the cells the pass left alone, 42,763 are of an excluded class (fill, decap and tie cells), 32,563 have
no smaller member of their footprint, 2,908 are marked dont_touch, 2,609 had no slack for a move, 508 are in the
clock network, 256 were held by the hold margin, 176 are port buffers and 68 were held by the slew limit.

| output | SHA-256 (first 16 digits) |
|---|---|
| `changes.tcl` | b11f468b9181cd67 |
| `report.tsv` | e2dca1f2ae72f8f1 |
| `final.v` | 950f0014db4a4b0d |
| `final.def` | 5572390715c7868c |
| `final.odb` | f0b696dc36178d20 |

## The judge and the bars

The judge ran in fresh processes on the output (run cpu_core-output), on the start and on the null edit that
`strathspey reroute --from` made of the pass's 761 nets (run cpu_core-null, 789 nets changed, clean, 29.6 minutes
in the router). Each judge run passed all 21 checks it ran (timing, layout, logic and the decks). The output's
logic was proved equal to the synthesized netlist (173 outputs, 4,633 registers' next states, clocks and resets,
464 macro inputs).

| bar | figure | start | output | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 71,137.5 | 37,946.6 (-46.7%) | <= 64,023.8 | pass |
| 2 | setup WNS func/SS (ps) | 138.51 | 139.81 | >= 138.50 (spread 0.01) | pass |
| 2 | setup WNS func/TT (ps) | 573.70 | 577.48 | >= 573.46 (spread 0.24) | pass |
| 2 | setup WNS func/FF (ps) | 771.88 | 772.98 | >= 771.11 (spread 0.77) | pass |
| 2 | setup WNS bus/SS (ps) | 862.33 | 863.57 | >= 861.87 (spread 0.46) | pass |
| 2 | setup WNS bus/TT (ps) | 1,102.05 | 1,102.88 | >= 1,101.78 (spread 0.27) | pass |
| 2 | setup WNS bus/FF (ps) | 1,236.36 | 1,236.90 | >= 1,236.16 (spread 0.19) | pass |
| 2 | setup TNS, every scene (ps) | 0.00 | 0.00 | >= 0.00 | pass |
| 3 | hold misses, slew and capacitance pins over, every scene | 0 | 0 | no new one | pass |
| 4 | standard-cell area (um²) | 5,566.6440 | 5,527.1322 | <= 5,566.6440 | pass |

    4 of 4 bars pass

The judge's FF hold WNS is +8.2 ps on the start, +7.9 ps on the output and +8.1 ps on the null edit. DRC passed on
all three with no marker in a judged rule (14,014, 14,036 and 13,986 markers lie in the 16 rules that stock blocks
break too). The deck ran on 36 of the die's 144 windows of 10 um, and no other draw was run. LVS passed on the
output (no open in 42,641 nets, no short, every port labelled). The kit has no LVS deck, so LVS traces metal and
vias to the cells' pins and extracts no device.

## Replay

After the chain, the change list was replayed on the start in the same clone:

    python3 -m strathspey replay build/cpu_core/full/pass/changes.tcl --config tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/replay

It took 23.4 minutes, most of it the detailed route, and its `final.v` and `final.def` are equal to the pass's
byte for byte (`cmp`). The replay's database was not judged.

## Step times and memory

| step | budget (min) | release-1.0, old layout (min) | release-65 (min) |
|---|---|---|---|
| check | 3 | 1.6 | 3.8 |
| load | 3 | 1.5 | 3.3 |
| decision rounds | 20 | 19.0 | 35.4 |
| routing round 1 (router, checker, extraction) | 25 | 14.8 | 24.8 |
| post-route check | 4 | 2.2 | 1.9 |
| own null edit | 4 outside the router | 15.8 | none |
| final flavor round | 3 | 8.1 | 12.6 |
| verify | 3 | 3.3 | 4.7 |

Outside the router and the extractor the pass spent 62.2 minutes, against the specification's aim of 40. The
judge on the start ran beside the check, the load and the first 8 minutes of the decision rounds, and a CI
rehearsal beside the verify step. The rest of the pass had the machine to itself. In the decision rounds the
workers spent 19.0 minutes writing timing dumps and the controller 4.6 minutes reading them, 6.3 minutes planning
and 3.2 minutes applying, 1.6 to 2.2 times each figure of release-1.0 on the old layout. A round without a trim took
about 65 to 75 s, and round 1 with its four trims 8.2 minutes. Why a dump takes twice as long on this layout was
not traced.

The pass's process tree peaked at 17.91 GB (every 5 s, during routing round 1), against the limit of 24 GB. The
release chain as a whole peaked at 25.24 GB while the judge on the start ran beside the pass's workers.

## Not run or not checked

- No second pass was run on this baseline, so determinism was not checked on it.
- The DRC deck ran on one draw of 36 windows on each database.
- The pass had no workload activity (`power.activity`), so its leakage figure reads 7.8% above the judge's on the
  output and 6.8% above it on the start.
- The judge's `rtl` check notes that 3 of 14,567 compare points rest on 20,000 random cycles rather than a proof,
  since the pass does not change that netlist. The pass's output was proved equal to the synthesized netlist in
  full by the `equiv` check.

![output placement](release_65_output_placement.png)

`release_65_output_placement.png` (`python3 -m strathspey.picture` with `--report`): the output by flavor (L
orange 6,782, R blue 34,628, SL red 1,111, the 12 SRAMs dark grey, fill and taps light grey) with its 5,926 edited
cells outlined.
