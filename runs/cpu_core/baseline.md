# cpu_core baseline (frozen)

The baseline is the full-size cpu_core from the RTL of the debug-crossing mends (`runs/cpu_core/debug_link_mends.md`)
through the stock ORFS flow for ASAP7 at a core period of 1650 ps and a CORE_UTILIZATION of 64, with the sources and
flow settings of commit 69efa03 (`tests/cases/cpu_core/{rtl,sdc,models,flow}`, `designs/cpu_core.json`). The flow
settings are those of the previous baseline (`runs/cpu_core/baseline_65.md`), so only the RTL changed. `make
cpu_core-release` ran from a clean clone of 69efa03 with an empty build folder (run release-mends). It replaces the
baseline of run release-65, whose RTL let the debug port take requests while the core side of the link was down.
The flow has no ECO or metal patch.

The flow took 71 minutes on 8 cores beside a CI rehearsal: synthesis 101 s, floorplan 92 s, placement 661 s, tree
162 s, bus step 77 s, routing 2,993 s, finish 161 s, GDS 7 s. The repair after global route found 106 pins over 80%
of their slew limit and inserted 212 buffers in 94 nets and resized 47 cells for them.

| output | SHA-256 (first 16 digits) |
|---|---|
| `6_final.odb` | aa1d964e835720e6 |
| `6_final.gds` | a4e38e352693b787 |
| `6_final.v` | 2dcfbf1d80143e6a |
| `6_final.def` | ca98d1a63822b9ce |
| `1_2_yosys.v` | 1ce3f2bee4d10086 |

## Utilization

The core is 13,316.7 um². Standard cells take 5,566.1 um² and the 12 SRAMs 3,055.8 um², so the block fills 64.7%
of the core with the SRAMs counted, and the judge reports 65.4% (`utilisation_pct`). Standard cells fill 54.2% of
the area that the SRAMs leave.

## The judge

The chain's judge on the start (signoff 1.6d, `--only timing,layout,logic,decks`) failed crossings alone:

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_request_fifo.read_count[2] (clk_bus) to u_request_fifo.u_read_pointer_sync.meta[2] (clk_core)

Synthesis had merged the request FIFO's Gray read pointer top bit with the binary count's again, as in the layout
of run s10, so `*u_request_fifo.read_count[2]` went back into `signoff/cpu_core.toml` (commit 128a9c8). Crossings
alone then passed all 11 items (run cpu_core-start-crossings), and `make cpu_core-full-judge-start` at 128a9c8, beside
the pass, passed all 21 checks: placement, grid, macros, size, structure, equiv, electrical, parasitics, slack,
corners, crossings, lvs, exceptions, constrained, clocks, sdc, routing, power, rtl, ir and drc (36 of 144 windows).
frozen and antenna had nothing to judge.

    figures: synth_cells=43097 die_area_um2=14297 core_area_um2=13317 cell_area_um2=5566.1 wire_length_um=2.162e+05 power_mw=28.317 period_ns=1.65 setup_slack_ns=0.12021 hold_slack_ns=0.01576

From `strathspey figures build/signoff/cpu_core-start/report.json`:

| scene | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew pins over | cap pins over |
|---|---|---|---|---|---|---|
| func_SS | 120.2 | 0.0 | 36.0 | 0 | 0 | 0 |
| func_TT | 538.2 | 0.0 | 26.5 | 0 | 0 | 0 |
| func_FF | 759.1 | 0.0 | 15.8 | 0 | 0 | 0 |
| bus_SS | 879.9 | 0.0 | 36.0 | 0 | 0 | 0 |
| bus_TT | 1133.7 | 0.0 | 26.5 | 0 | 0 | 0 |
| bus_FF | 1276.2 | 0.0 | 15.8 | 0 | 0 | 0 |

The slow-corner WNS of +120.2 ps is 7.3% of the period, inside the window of 5 to 10%, so the period of 1650 ps
stands. Standard-cell leakage at TT (mode func, without the 12 SRAMs): **85,307.3 nW**, against 71,137.5 nW on the
release-65 baseline from the same flow settings, mostly because the flow's timing repair left 3,264 SL cells
against 2,407 there. Standard-cell area: **5,566.1 um²**. The block has 43,097 cells
after synthesis and 42,603 placed cells.

![baseline placement](baseline_placement.png)

`baseline_placement.png` (`python3 -m strathspey.picture`): L cells orange (10,315), R blue (29,024), SL red
(3,264), the 12 SRAMs dark grey, fill and taps light grey.
