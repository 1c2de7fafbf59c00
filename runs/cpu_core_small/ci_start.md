# Reduced cpu_core start for CI (about 10,000 cells)

The reduced block is the cpu_core RTL at XLEN 32, NREG 4, one way, no multiplier (MUL_STAGES 0) and a two-entry
request FIFO (`doc/cpu_core.rst`, Parameters). It keeps both caches with their four SRAMs, the clock mux with modes
func and bus, the three clocks and every crossing. The flow is the full block's (`tests/cases/cpu_core/flow`,
`config_small.mk`): LVT, RVT and SLVT, slow and fast corners, hold margin 15 ps, power recovery, a setup margin of
13% of the period, utilization 55%.

## Period

Two periods were tried with the 13% margin (scratch builds of commit 00496e4, 4 cores each, machine shared).

| period | repair after the tree | note |
|---|---|---|
| 800 ps | WNS +22 ps against a target of 104 ps, 512 endpoints short, icache tag address | cannot hold the margin; stopped in detailed route |
| 1000 ps | WNS +134 ps against 130 ps | judged below; kept |

A third build at 1000 ps with utilization 40% and density 0.55 was stopped in detailed route: its first iteration
took 31 CPU-minutes for 2,893 violations, against 28 CPU-minutes for 3,026 at 55%, so the lower density bought no
routing time.

## The start that CI builds

Built by `.ci/run` in the rehearsal of commit 4f53add with 8 cores for the flow (`runs/ci/rehearsal.md` gives
the flow's step times). The judge (run cpu_core_small-start, `--only timing,layout,equiv`) passed all 15
checks it ran:

| figure | value |
|---|---|
| cells in the layout (L / R / SL) | 10,283 (2,391 / 7,148 / 744) |
| standard-cell area | 1,378.3 um2, utilization 56.9% |
| setup WNS, func SS / TT / FF | +84.4 / +269.8 / +370.0 ps (8.4% of 1000 ps at SS) |
| setup WNS, bus SS / TT / FF | +416.6 / +604.6 / +705.7 ps |
| hold WNS, SS / TT / FF | +45.5 / +30.9 / +12.4 ps |
| router violations | 0 |
| wire length | 47,473 um |

The rehearsal of commit 7f21e64, with 12 cores for the flow, built the same start (the same figures to the last
digit). A scratch build on 4 cores from an earlier text of the same RTL (the same logic, with other line numbers in
the netlist's source attributes) gave +85.5 ps at SS and 1,367.0 um2. The equivalence, routing, parasitics, electrical and slack checks passed. DRC and LVS
were not run on this start.

![placement](ci_start_placement.png)

The picture (`python3 -m strathspey.picture`) shows L cells in orange, R in blue and SL in red, with the four SRAMs
at the edges.

## Logic checks

CI judges the start with `--only timing,layout,equiv`. The judge's whole logic group was run once on the start
that CI builds (run cpu_core_small-start-logic, commit 7566f91 with the fix below). Its first run failed
`crossings`: with a two-entry request FIFO, synthesis no longer merges the request FIFO's Gray top bit with its
count, and the response FIFO's write count now carries the merged top bit instead (`u_response_fifo.write_count[2]`
into `u_write_pointer_sync.meta[2]`, unlisted in both modes). The list in `signoff/cpu_core_small.toml` names it
now, and the rerun passed size, structure, equiv, crossings and rtl (2 of 4,737 compare points of `rtl` rest on
20,000 random cycles, the caches' `fill_way_held`), with 10,035 cells synthesized.
