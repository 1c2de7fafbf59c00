# cpu_core baseline of run release-65 (replaced)

This baseline is replaced by the one of `runs/cpu_core/baseline.md`, built from the RTL of the debug-crossing
mends (`runs/cpu_core/debug_link_mends.md`).

The baseline is the layout that run release-65 built: the full-size cpu_core from the mended RTL
(`runs/cpu_core/rtl_mends.md`) through the stock ORFS flow for ASAP7 at a core period of 1650 ps and a
CORE_UTILIZATION of 64, with the sources and flow settings of commit 7bcb7f4 (`tests/cases/cpu_core/{rtl,sdc,models,flow}`,
`designs/cpu_core.json`). `make cpu_core-release` ran from a clean clone and an empty build folder; the clone was
made at commit 22d0c54 and moved to 7bcb7f4 before the route stage, whose only new input was the slew margin of
`flow/post_grt.tcl` (`runs/cpu_core/trial64.md`). It replaces the baseline of run s10
(`runs/cpu_core/baseline_s10.md`), whose RTL had the faults of the mends and which was placed at 58.6%. The pass on it is
recorded in `runs/cpu_core/release_65.md`.

The flow took 2 hours 7 minutes on 8 cores beside a CI rehearsal and a model check: synthesis 236 s, floorplan
221 s, placement 1,097 s, tree 335 s, bus step 187 s, routing 5,227 s, finish 304 s, GDS 12 s. The repair after
global route found 117 pins over 80% of their slew limit and inserted 222 buffers and resized 56 cells for them.

| output | SHA-256 (first 16 digits) |
|---|---|
| `6_final.odb` | 491d3804f0699a27 |
| `6_final.gds` | dfc08c5c45f69575 |
| `6_final.v` | a322edc4359b0183 |
| `6_final.def` | ee28d035277c2200 |
| `1_2_yosys.v` | afe7897042642c2a |

## Utilization

The core is 13,316.7 um². Standard cells take 5,566.6 um² and the 12 SRAMs 3,055.8 um², so the block fills 64.7%
of the core with the SRAMs counted, and the judge reports 65.4% (`utilisation_pct`). Standard cells fill 54.2% of
the area that the SRAMs leave, against 47.7% in run s10.

## The judge

`make cpu_core-full-judge-start` (signoff 1.6d, `--only timing,layout,logic,decks`, run cpu_core-start of
release-65) passed 20 of its 21 checks: placement, grid, size, structure, equiv, macros, parasitics, electrical,
slack, corners, lvs, power, clocks, constrained, exceptions, sdc, ir, routing, rtl and drc (36 windows). frozen
and antenna had nothing to judge. crossings failed on the crossing list, not on the design:

    fail synchroniser/*u_request_fifo.write_gray: *u_request_fifo.read_count[2], *u_response_fifo.read_count[2]: matches no crossing that an earlier entry has not taken

In this layout the read pointers' top bits carry their Gray names, so the two `read_count` names were taken out of
`signoff/cpu_core.toml` (commit 99a9c83), and crossings alone then passed all 11 items on the same database (run
cpu_core-start-crossings). In the chain's second sitting (commit 3dddb8d) the judge on the start passed all 21
checks with the figures below.

    figures: synth_cells=43284 die_area_um2=14304 core_area_um2=13317 cell_area_um2=5566.6 wire_length_um=2.1476e+05 power_mw=28.322 period_ns=1.65 setup_slack_ns=0.13851 hold_slack_ns=0.008221

From `strathspey figures build/signoff/cpu_core-start/report.json`:

| scene | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew pins over | cap pins over |
|---|---|---|---|---|---|---|
| func_SS | 138.5 | 0.0 | 40.7 | 0 | 0 | 0 |
| func_TT | 573.7 | 0.0 | 27.8 | 0 | 0 | 0 |
| func_FF | 771.9 | 0.0 | 8.2 | 0 | 0 | 0 |
| bus_SS | 862.3 | 0.0 | 40.7 | 0 | 0 | 0 |
| bus_TT | 1102.0 | 0.0 | 27.8 | 0 | 0 | 0 |
| bus_FF | 1236.4 | 0.0 | 8.2 | 0 | 0 | 0 |

The slow-corner WNS of +138.5 ps is 8.4% of the period, inside the window of 5 to 10%, so the period of 1650 ps
stands. Standard-cell leakage at TT (mode func, without the 12 SRAMs): **71,137.5 nW**. Standard-cell area:
**5,566.6 um²**. The block has 43,284 cells after synthesis, 4,633 registers and 42,673 placed cells.

![baseline placement](baseline_65_placement.png)

`baseline_65_placement.png` (`python3 -m strathspey.picture`): L cells orange (10,542), R blue (29,724), SL red
(2,407), the 12 SRAMs dark grey, fill and taps light grey.
