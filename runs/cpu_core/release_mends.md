# Release chain on the baseline of the debug-crossing mends (run release-mends)

`make cpu_core-release` ran from a clean clone of commit 69efa03 with an empty build folder, on this 15-core, 47 GB
machine, in two sittings. A first start at e9cf016 was stopped in detailed routing when the link bench's new order
check found the `main_ready` edge case (`runs/cpu_core/debug_link_mends.md`). During the flow the clone was pulled
to 44e65e0 (testbench and the judge's design files only). The first sitting built the flow, and its judge on the
start failed the crossing list (`runs/cpu_core/baseline.md`), which stopped the chain once the pass had finished.
The clone was pulled to 128a9c8 (the request FIFO's `read_count[2]` in the crossing list) and
`make cpu_core-full-judge-start` ran again beside the pass. The second sitting then ran the rest of the chain's
targets in the release target's order.

| step | start (UTC) | time |
|---|---|---|
| flow (`make cpu_core-full`) | 16:55:48 | 71 min, beside a CI rehearsal |
| judge on the start and the pass | 18:06:41 | judge 8 min (failed crossings), pass 93.7 min |
| judge on the start again, at 128a9c8 | 18:23 | 8 min, beside the pass, 21 of 21 |
| survey, null edit and judge on the output | 19:40:46 | 17 min (null edit 16.8) |
| judge on the null edit | 19:57:43 | 6 min |
| bars (`make cpu_core-full-compare`) | 20:04:04 | 1 s |

## The pass

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/pass

In 15 decision rounds the pass admitted 9,690 moves and took 1,470 back in 17 trims. The first routing round
(6,601 edits, 5,974 swapped in place, 425 legalized, 739 nets changed) was clean, but its strict check found 4
edited endpoints under their levels and 12 pins over a limit. A second round reverted the one geometric edit
behind the pins, and the pass's own null edit of 746 nets then gave a widest allowance of 0.93 ps at bus_SS. Two
edited endpoints at func/SS were still short of it:

    after routing round 2, with the own allowance: 2 endpoints under their levels (2 edited) and 0 pins over a limit;
    worst u_pipeline.e_store_value\[35\]$_DFFE_PN_/D at func_SS setup 117.27 ps for 119.63,
    u_pipeline.e_b\[35\]$_SDFFCE_PP0N_/D at func_SS setup 117.77 ps for 120.13

These two flops hold the worst setup endpoints of the block, so a loss of 2.4 ps there is a loss of scene WNS,
and the pass fell back to flavor moves on the start. The fallback's 15 rounds admitted 8,549 moves and took
1,588 back in 14 trims. The output has flavor steps alone, with no routing round:

    verify build/cpu_core/full/pass/work/fallback/output/final/final.odb: clean

| figure | start | output |
|---|---|---|
| flavor steps (`flavor_up`) | | 6,357 |
| downsizes and buffers removed | | none (fallback) |
| edits in the change list | | 6,357 swaps |
| hold cells considered, removed, kept | | 6, 0, 6 (`reroute_failed`) |
| FF hold WNS (workers) | 15.76 ps | 15.82 ps |
| func/SS setup WNS (workers) | 120.21 ps | 120.25 ps |
| standard-cell leakage at TT (tool) | 92,466.3 nW | 44,651.6 nW (-51.7%) |
| standard-cell area | 5,566.1 um² | 5,566.1 um² |

Of the cells the pass left alone, 42,941 are of an excluded class (fill, decap and tie cells), 31,508 have no
smaller member of their footprint, 3,083 had no slack for a move, 2,908 are marked dont_touch, 551 had their
edits taken back with the routed result (`reroute_failed`), 514 are in the clock network, 22 were held by the
hold margin and 1 by the slew limit.

The pass spent 93.7 minutes: check 1.8, load 1.6, decision rounds 22.8, routing 27.1 (two rounds), post-route
checks 3.8, own null edit 15.6, fallback 17.4 and verify 3.2. Outside the router and the extractor that is about
51 minutes against the specification's aim of 40. Its timing dumps took 21.8 minutes of it. The pass's process
tree peaked at 19.44 GB in the routing round (a memory watch on its process from its eighth minute on).

| output | SHA-256 (first 16 digits) |
|---|---|
| `changes.tcl` | b9dacbfec5b0f85c |
| `report.tsv` | 2b6d044ba8f20ace |
| `final.v` | 896d3a64505bc0c1 |
| `final.def` | b58194490bce439d |
| `final.odb` | e1efc6528ed35928 |

## The judge and the bars

The judge ran in fresh processes on the output (run cpu_core-output), on the start (run cpu_core-start at 128a9c8)
and on the null edit that `strathspey reroute --from` made of the pass's 746 nets (run cpu_core-null, 776 nets
changed, clean, 14.7 minutes in the router, the same DEF as the pass's own null edit). Each judge run passed all
21 checks it ran (timing, layout, logic and the decks).

| bar | figure | start | output | allowed | result |
|---|---|---|---|---|---|
| 1 | standard-cell leakage func/TT (nW) | 85,307.3 | 40,793.4 (-52.2%) | <= 76,776.6 | pass |
| 2 | setup WNS func/SS (ps) | 120.21 | 120.25 | >= 119.72 (spread 0.49) | pass |
| 2 | setup WNS func/TT (ps) | 538.17 | 538.76 | >= 537.30 (spread 0.88) | pass |
| 2 | setup WNS func/FF (ps) | 759.10 | 759.10 | >= 758.87 (spread 0.22) | pass |
| 2 | setup WNS bus/SS (ps) | 879.89 | 879.89 | >= 878.94 (spread 0.95) | pass |
| 2 | setup WNS bus/TT (ps) | 1,133.71 | 1,133.71 | >= 1,133.11 (spread 0.61) | pass |
| 2 | setup WNS bus/FF (ps) | 1,276.20 | 1,276.20 | >= 1,275.83 (spread 0.38) | pass |
| 2 | setup TNS, every scene (ps) | 0.00 | 0.00 | >= 0.00 | pass |
| 3 | hold misses, slew and capacitance pins over, every scene | 0 | 0 | no new one | pass |
| 4 | standard-cell area (um²) | 5,566.0754 | 5,566.0754 | <= 5,566.0754 | pass |

    4 of 4 bars pass

The judge's FF hold WNS is +15.8 ps on the start and on the output and +15.6 ps on the null edit. DRC passed on
all three with no marker in a judged rule, on 36 of the die's 144 windows of 10 um, and no other draw was run. The
kit has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.

## Replay

After the chain, the change list was replayed on the start in the same clone in 2 minutes:

    python3 -m strathspey replay build/cpu_core/full/pass/changes.tcl --config tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/replay

The replay's `final.v` and `final.def` equal the pass's byte for byte (`cmp`). The replay's database was not judged.

## Not run

No second pass was run on this baseline, so determinism was not checked here. DRC ran on one draw of windows per
database. Why the decision estimate missed the two func/SS flops by about 3 ps after routing was not traced; the
fallback keeps the bars, but it gives up every downsize and removal of the first attempt.

![output placement](release_mends_output_placement.png)

`release_mends_output_placement.png` (`python3 -m strathspey.picture` with `--report`): the output by flavor (L
orange 7,430, R blue 33,947, SL red 1,226, the 12 SRAMs dark grey, fill and taps light grey) with its 6,357 edited
cells outlined.
