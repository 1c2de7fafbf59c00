# cpu_core baseline of run s10 (58.6% utilization, replaced)

This baseline was frozen for release 1.0 and replaced by the baseline of `runs/cpu_core/baseline_65.md`, built from the
mended RTL at about 65% utilization. Its RTL had the three faults of `runs/cpu_core/rtl_mends.md`, and it was placed
at a CORE_UTILIZATION of 58 (58.6% of the core with the SRAMs counted, 47.7% of the area that they leave).

The baseline is run s10: the full-size cpu_core through the stock ORFS flow for ASAP7 at a core period of 1650 ps,
with the sources and flow settings of commit 47ddee1 (`tests/cases/cpu_core/{rtl,sdc,models,flow}`,
`signoff/cpu_core*.toml`, `designs/cpu_core.json`). `make cpu_core-full` rebuilds it from a clean checkout, and
`make cpu_core-release` adds the judge, the survey, a pass, the null-edit reroute and the bars. The tool had not
been run on it when this record was committed.

s10 differs from the p1650 run of `clock_search.md` only from global route on. Its repair after global route keeps
10% of every slew and capacitance limit (`flow/post_grt.tcl`), which cost 196 buffers and 46 resizes against 150
and 23, and left no pin over a limit after detailed routing, where p1650 had 11 at 322.7 ps against 320. Everything
before global route was copied from p1650 (same stamps), so this run took global route 24 min, detailed route
60 min (14.7 GB), finish 6 min and the GDS 11 s.

| output | SHA-256 (first 16 digits) |
|---|---|
| `6_final.odb` | 55d9bdbe0f5dbc1b |
| `6_final.gds` | 6a7be1b511a4a5d8 |
| `6_final.v` | d94c6e960cd14303 |
| `1_2_yosys.v` | e3aaa0ad69aedb45 |

## The judge

`make cpu_core-full-judge-start` (signoff 1.6d, `--only timing,layout,logic`, run cpu_core-start at commit
9207356) passed all 19 checks it ran: placement, grid, size, structure, equiv, rtl, macros, crossings,
electrical, parasitics, corners, slack, power, ir, constrained, clocks, exceptions, sdc and routing. frozen and
antenna had nothing to judge. DRC and LVS (the decks group), the bench checks, coverage and mutants were not run;
coverage and mutants are listed in `signoff/pending`.

    figures: synth_cells=42727 die_area_um2=15664 core_area_um2=14644 cell_area_um2=5530.9
    wire_length_um=2.1818e+05 power_mw=28.322 period_ns=1.65 setup_slack_ns=0.11068 hold_slack_ns=0.016639

From `strathspey figures build/signoff/cpu_core-start/report.json`:

| scene | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew pins over | cap pins over |
|---|---|---|---|---|---|---|
| func_SS | 110.7 | 0.0 | 42.0 | 0 | 0 | 0 |
| func_TT | 533.3 | 0.0 | 28.5 | 0 | 0 | 0 |
| func_FF | 706.9 | 0.0 | 16.6 | 0 | 0 | 0 |
| bus_SS | 991.6 | 0.0 | 42.0 | 0 | 0 | 0 |
| bus_TT | 1191.9 | 0.0 | 28.5 | 0 | 0 | 0 |
| bus_FF | 1300.7 | 0.0 | 16.6 | 0 | 0 | 0 |

The slow-corner WNS of +110.7 ps is 6.7% of the period, inside the window of 5 to 10%.

Standard-cell leakage at TT (mode func, from the judge's `power/instances.tsv` without the 12 SRAMs):
**89,002.8 nW**. Standard-cell area: **5530.9 um²**.

## Flavor mix and headroom

`strathspey survey tests/cases/cpu_core/strathspey_full.toml --judge build/signoff/cpu_core-start/report.json`
(run in `build/cpu_core/full/survey2`, code at commit cefd847). Leakage here is the tool's own Liberty sum at TT,
which reads 12% above the judge's state-weighted figure.

| flavor | cells | leakage (nW) | share of standard-cell leakage |
|---|---|---|---|
| SL | 3,577 | 62,900.4 | 62.9% |
| L | 10,171 | 33,558.0 | 33.5% |
| R | 28,424 | 3,620.4 | 3.6% |
| standard cells | 42,172 | 100,078.8 | |

Worst setup slack of each endpoint over the six scenes (5,800 endpoints):

| < 100 ps | 100 to 200 ps | 200 to 400 ps | >= 400 ps |
|---|---|---|---|
| 0 | 530 | 989 | 4,281 |

The bound of finding R10: a flavor step fits the floors on its own for 9,435 of 9,666 candidate cells, and those
steps together would save 75,946.9 nW, 75.9% of standard-cell leakage. With SL at 62.9% of the leakage, the 10%
bar needs about 17% of the SL leakage moved one step, so the floors leave ample room. The bound counts each move
alone, and moves on one path share its slack.

## Timer margin

The same survey compared the workers' start timing with the judge's, endpoint by endpoint: in every scene 5,800
setup and 5,779 hold endpoints matched, none was timed by one side only, and the largest difference was 0.0005 ps,
the judge's print resolution. The basis of `m_timer` is therefore 1 ps, which is the configured value.

![baseline placement](baseline_s10_placement.png)

`baseline_s10_placement.png` (`python3 -m strathspey.picture`): L cells orange (10,171), R blue (28,424), SL red
(3,577), the 12 SRAMs dark grey, fill and taps light grey.

## Rebuild on a replaced machine

The machine was replaced on 2026-12-21 and every build result was lost, so `make cpu_core-full` rebuilt the
baseline from a clean build folder at commit 670695b (flow sources unchanged since 47ddee1), on 8 cores beside a CI
rehearsal. It took synth 274 s, floorplan 221 s, place 908 s, tree 382 s, bus step 127 s, route 5,136 s, finish
282 s and GDS 13 s, 1 h 52 min in all. The database and both netlists are identical to run s10's:

| output | SHA-256 (first 16 digits) |
|---|---|
| `6_final.odb` | 55d9bdbe0f5dbc1b (same) |
| `6_final.v` | d94c6e960cd14303 (same) |
| `1_2_yosys.v` | e3aaa0ad69aedb45 (same) |
| `6_final.gds` | cb2b4b7e60aeca5d (differs; a second stream of the same database differs from this one in 840 bytes from byte 20 on, where the GDS records hold their write time) |

`make cpu_core-full-judge-start` on the rebuilt baseline (signoff 1.6d, 4 cores, commit 2401dd2) passed the same
19 checks in 11 minutes, with the figures of run s10 to the last digit printed (`setup_slack_ns=0.11068
hold_slack_ns=0.016639 cell_area_um2=5530.9`, standard-cell leakage at TT 89,002.8 nW).
`make cpu_core-full-survey` then gave the flavor mix and headroom above unchanged (9,435 of 9,666 flavor steps fit
alone, 75.9%) and the same timer margin: 5,800 setup and 5,779 hold endpoints matched in every scene, largest
difference 0.0005 ps, basis 1 ps (6 min 44 s).
