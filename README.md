# strathspey-eco

strathspey-eco recovers standard-cell leakage on a routed, extracted ASAP7 block. It is written in Python and Tcl
on OpenROAD. For every standard cell it decides the threshold-voltage flavor (R, L or SL) and the drive strength,
and which buffers and hold cells can go. Geometric edits are handed to the router and kept only if they survive it.
A pass writes a replayable Tcl change list, the edited netlist, DEF and database, and a report that names every
cell it considered and why any was left alone.

The tool makes its own decisions. OpenROAD serves as timer, database, legalizer, router and extractor, and no
optimizing command of OpenROAD is called.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | commands, configuration, worker protocol, floors and margins, moves and reasons, decision engine, pass control, change list, report, bars |
| `doc/design_review.rst` | the review of the plan: each failing case, its fix and the test or run that covers it |
| `doc/user_guide.rst` | for a block owner: inputs, configuration, check, recover and replay, the report and summary, fallbacks, judging the result, limits |
| `doc/cpu_core.rst` | the CPU core test block: design, ports, clocks and modes, resets |
| `runs/` | a short record of each run that decided something |

## Use

The commands run from the repository's root, or from any folder with `PYTHONPATH` set to it.

    python3 -m pip install numpy
    python3 -m strathspey check CONFIG.toml
    python3 -m strathspey recover CONFIG.toml --out DIR
    python3 -m strathspey replay DIR/changes.tcl --config CONFIG.toml --out DIR2
    python3 -m strathspey survey CONFIG.toml --out DIR --judge START/report.json
    python3 -m strathspey reroute CONFIG.toml --from DIR --out NULL
    python3 -m strathspey spread START/report.json NULL/report.json --out null_spread.json
    python3 -m strathspey compare START/report.json END/report.json --spread NULL/report.json
    python3 -m strathspey figures REPORT.json

`tests/cases/tiny/tiny.toml` is a complete configuration for the small fixture that `make tiny` builds.
`tests/cases/cpu_core/strathspey_full.toml` and `strathspey_small.toml` configure the two CPU core starts.

Full-size results are rebuilt from a clean checkout with `make cpu_core-release`: the baseline flow
(`make cpu_core-full`, 71 minutes on 8 cores in run release-mends beside a CI rehearsal), its parasitics, the
judge on it, the survey, a pass, the null-edit reroute, the judge on both and the four bars (about 2 hours after
the flow in run release-mends, `runs/cpu_core/release_mends.md`). Each step is also a target of its own (`mk/cpu_core.mk`), and
`build/cpu_core/release_times.log` gives each step's start.

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what the project uses. CI runs on the reduced cpu_core (about 10,000
cells, `doc/cpu_core.rst`) and on the tiny fixture:

| step | what it does |
|---|---|
| tiny, unit | builds the tiny fixture, then runs the unit tests on parallel workers (`pytest -n 6 --dist loadgroup`) |
| resets | `make cpu_core-reset-check`: in both cpu_core sizes, no reset pin and no flop on another clock may reach a flop's asynchronous clear or set, through logic or through another flop's clear |
| bench | every testbench run in the full, xlen32 and small configurations and the 40 seeds of the link bench, whose Verilator builds run side by side (`tests/cases/cpu_core/bench/run_bench.sh`) |
| flow, spef | the stock flow on the reduced core, and its parasitics |
| judge-start | the judge's timing, layout and equivalence checks on the start |
| pass1, pass2, changes | two passes, whose change lists and reports must be equal byte for byte |
| coverage | the pass must report every move kind and reason that the full-size pass did (`tests/ci_coverage.tsv`) |
| judge | the judge on pass1's output |
| null, judge-null | a null-edit reroute of pass1's nets, and the judge on it |
| bars | `strathspey compare` of the three judge reports: the four bars |
| faults | every planted fault in `tests/faults/faults.tsv` must be caught; each stops at its first catch |

Each step has a time-out of about twice its time in the last rehearsal and says so when it fires
(`mk/ci.mk`). `make unit` runs the unit tests alone. Some of them need OpenROAD and the tiny fixture (`make tiny`).

A CI step listed in `tests/ci_known_misses.tsv` still runs and is printed with its result and reason, but is not
counted in CI's closing line. Any other failing step fails CI. Each listed step is also a known issue below.

## Status

Figures below come from the runs recorded in `runs/`, made at the commits they name. This README was last
brought up to date at the commit that contains it.

### Full-size result (run release-mends)

The full-size baseline is the RTL of the debug-crossing mends through the stock flow at **65.4% utilization** (the
judge's figure; `runs/cpu_core/baseline.md`, sources of commit 69efa03). `make cpu_core-release` built it from a
clean clone and ran the pass, the null edit, the judges and the bars on it, the judges with the crossing list of
commit 128a9c8 (run release-mends, `runs/cpu_core/release_mends.md`). The pass took 94 minutes. After two routing
rounds and its own null edit, two edited endpoints at func/SS, the block's worst, were 2.4 ps short of their
levels, so the pass fell back to flavor moves on the start (6,357 flavor steps, no downsize or removal, 6 hold
cells considered and none removed). The judge passed all 21 timing, layout, logic and deck checks on the start, the
output and the null edit of the pass's 746 nets. `strathspey compare` finds all four bars met:

| bar | start | output | result |
|---|---|---|---|
| standard-cell leakage at TT | 85,307.3 nW | 40,793.4 nW (-52.2%, at most -10% asked) | met |
| setup WNS and TNS, every mode and corner | func/SS 120.21 ps | 120.25 ps (null-edit spread 0.49 ps) | met, closest func/FF: 759.10 against 758.87 allowed |
| hold, slew and capacitance violations | none | none | met |
| standard-cell area | 5,566.1 um² | 5,566.1 um² | met |
| utilization (judge's `utilisation_pct`) | 65.4% | 65.4% | about 65% asked of the start |

The pass spent about 51 minutes outside the router and the extractor, against the specification's aim of 40 (see
the known issues), and its process tree peaked at 19.44 GB against 24 GB. Replayed on the start, its change list
gives the pass's netlist and DEF byte for byte.

Run release-65 (code of commit 3dddb8d, `runs/cpu_core/release_65.md`) met the same four bars on the layout of the
RTL before the debug-crossing mends (`runs/cpu_core/baseline_65.md`), with leakage -46.7% and its routed edits
kept (469 downsizes, 152 removals). Release 1.0 (commit 9a65136) met them on the layout of run s10 (58.6%
utilization, `runs/cpu_core/release.md`).

### Met

- The full-size cpu_core baseline is frozen (`runs/cpu_core/baseline.md`, run release-mends, sources of commit
  69efa03): the RTL of the debug-crossing mends at **65.4% utilization** (the judge's figure; 64.7% by the cells'
  and SRAMs' areas over the core's 13,316.7 um²). The judge passed all 21 timing, layout, logic and deck checks it
  ran (run cpu_core-start of release-mends, with the crossing list of commit 128a9c8), with slow-corner setup WNS
  +120.2 ps (7.3% of 1650 ps, inside the 5 to 10% window), FF hold WNS +15.8 ps, no slew or capacitance violation,
  43,097 cells after synthesis, standard-cell leakage 85,307.3 nW at TT and standard-cell area 5,566.1 um². The
  flow has no ECO or metal patch for this layout or the ones it replaced.
- The baseline of run release-65 (`runs/cpu_core/baseline_65.md`, RTL before the debug-crossing mends) is
  replaced, and so is that of run s10 before it.
- The earlier baseline of run s10 (58.6% utilization, RTL before the mends, `runs/cpu_core/baseline_s10.md`) is
  replaced. The runs below that name s10, full-s4, full-s6 or full-s7 were made on it.
- A full-size pass ran end to end on the baseline (run full-s4, code of commit 2401dd2, 172 minutes,
  `runs/cpu_core/full_pass_s4.md`). After two routing rounds its post-route check fell back to flavor moves alone,
  and the judge passed all 19 timing, layout and logic checks on the output (run cpu_core-output). `strathspey
  compare` against the start and the null edit (run cpu_core-null) finds all four bars met: standard-cell leakage
  at TT from 89,002.8 to 47,023.8 nW (-47.2%), setup WNS and TNS no worse in any scene beyond the null-edit spread
  (func/SS +0.41 ps, bus -0.03 ps at most), no hold, slew or capacitance violation, area unchanged at 5,530.9 um².
  Its change list replays to the same netlist in 4 minutes.
- The s10 baseline rebuilt on a replaced machine was identical to run s10 (database and netlists, same SHA-256),
  and the judge and the survey repeated its figures (`runs/cpu_core/baseline_s10.md`).
- The timer margin's basis was measured on the s10 baseline: the workers and the judge agreed to 0.0005 ps on 5,800
  setup and 5,779 hold endpoints in each of the six scenes, so 1 ps stands (`survey --judge`, same record).
- On the earlier reduced core (16,733 cells, 1000 ps, before commit 00496e4) a pass ran end to end with one routing round and a clean fresh
  verification, and the judge passed every timing, layout and equivalence check on its output (run
  cpu_core_small-output): standard-cell leakage at TT from 29,502 to 18,097 nW (-38.7%), SS setup WNS from +3.3
  to +5.1 ps, FF hold WNS from +12.6 to +12.7 ps, area from 2239.6 to 2231.8 um²
  (`runs/cpu_core_small/pass_with_fix.md`, code of commit 6fd2292). `strathspey compare` on the judge's reports of
  the start, the output and a null-edit reroute (spread 1.79 ps at most) found all four bars met. A second pass
  gave the same change list and report byte for byte.
- `check`, `recover`, `replay`, `survey`, `reroute`, `spread`, `compare` and `figures` exist. Every bad-input case
  of the specification's table has a test that sees it fail on a broken copy of the tiny inputs, and no command
  deletes or overwrites its own inputs.
- After routing, a pin over its limit on a net that holds flavor edits alone gets its start flavors back without
  routing, and a geometric edit reverted for a limit reports the limit as its reason
  (`test_spec_limit_repairs.py`). The fallback starts after the first engine is freed (`test_fallback_memory.py`).
- An endpoint gets at most three trims in a round (`test_spec_trim_schedule.py`). On the earlier reduced core the decision
  rounds took 13 minutes instead of 23 (`runs/cpu_core_small/trim_schedule.md`, a pass whose files were lost).
- Routing rounds make flavor swaps in place, so the detailed router keeps every wire that no geometric edit
  destroyed. On the earlier reduced core the round took 20 minutes instead of 29 and changed 162 nets instead of 2,725, the
  judge passed all 15 timing, layout and equivalence checks on the output (run cpu_core_small-output of pass6),
  and compare found all four bars met with leakage -37.8% (`runs/cpu_core_small/incremental_route.md`, commit
  eaca03a).
- The reduced core for CI is the same RTL with new parameter values (`doc/cpu_core.rst`): no multiplier, four
  registers and a two-entry request FIFO, about 10,000 cells after synthesis and 10,292 in the layout, with both
  caches and their four SRAMs, both clock modes, the three clocks and every crossing. The start that CI builds at
  1000 ps from the RTL of the debug-crossing mends has SS setup WNS +85.8 ps (8.6%, inside the window), FF hold WNS
  +12.8 ps, standard-cell leakage 17,184.9 nW at TT and 1,386.6 um², and the judge passes its 15 timing, layout and
  equivalence checks (CI rehearsal at commit 44e65e0). Run once by hand on a build of the first mended RTL (commit 86dbcbd, before the
  link's power-up guard and the slew margin), the judge's logic checks, crossings
  among them, passed as well.
- The testbench's 21 runs pass in three configurations (full, the 32-bit datapath with the multiplier, and the
  reduced core, whose workload on x0 to x3 ends on a multiply that must halt the core). The step and MISC-MEM runs
  failed on the RTL of the old baseline in every configuration, as did `make cpu_core-reset-check` with 30
  offences (`runs/cpu_core/rtl_mends.md`); both pass on the mended RTL, and CI runs both. `+test=reset_core_short`
  (a halt after each core reset of 2 to 6 cycles, 80 cases) and `+test=reset_core_twice` (a second core reset
  while the link comes up, 72 cases) failed on the RTL before the debug-crossing mends, as did four of the five
  random reset runs and all 40 seeds of the link bench, whose new check wants the far end up only after the core
  end (`runs/cpu_core/debug_link_mends.md`). The link bench passes its 40 seeds from random power-up values and
  1,000 by hand at commit 31b5acc. Five of the 21 runs reset one domain at a time at random, 24 times a run, under
  random clock periods and phases with bus stalls and debug traffic, with short core resets followed by a request
  and second core resets during bring-up (`+test=reset_random`); they passed 150 seeds in each clock setting and
  configuration (1,350 runs) at commit 44e65e0. On an earlier RTL they caught planted faults that delay the
  request FIFO's valid or `dbg_req_ready` by 300 ps in 9 and 8 of 200 seeds.
- CI: a rehearsal of `.ci/run` with CI=true and an empty HOME in a fresh clone of commit 02a5313, from an empty
  build folder, passed all 17 steps in 31 minutes alone on the machine, and one at 44e65e0 in 52 minutes beside the
  full-size flow, with the same change list (`runs/ci/rehearsal.md`). Both passes
  kept their routed edits after one clean routing round with no own null edit (35 downsizes, 42 flavor steps with
  a downsize, 14 removals), gave the same change list and report byte for byte, and compare found all four bars
  met with standard-cell leakage at TT from 17,184.9 to 10,545.2 nW (-38.6%) and area from 1,386.6 to 1,382.4 um².
- Unit tests: 933 pass on six workers in 4 minutes (CI rehearsal at commit 02a5313), among them the
  tiny pass of the user guide end to end and the tests named in `doc/design_review.rst`; no test is marked as an
  expected failure.
- Planted faults: all five rows of `tests/faults/faults.tsv` are caught, each by the first check that fails on
  the faulty copy and passes on a clean one, in 116 s in the rehearsal at 02a5313. A missed fault, a crash and a time-out were each seen
  to fail the run.
- Hold cells are recognized from timing alone and counted in `summary.json` and `report.tsv` (specification, Hold
  cells; `test_hold_cells.py`, `test_spec_hold_cells.py`). A removal's hold estimate credits the driver's slower
  early arc (`test_hold_credit.py`), so a hold cell that this credit pays for is removed.
- After a routing round the pass checks strictly, and only if setup alone falls short does it reroute its own nets
  on the start and allow what that moves, less `spread_timer` (specification, Own null edit; 20 cases in
  `test_spec_own_null_edit.py` by a second author from the specification). The workers' and the judge's change of
  WNS over a full-size null edit agree within 0.0005 ps (`runs/cpu_core/spread_timer.md`). A reduced pass, run
  by hand at the SDC's default period of 1650 ps rather than CI's 1000 ps, kept its 44 downsizes and 22 removals
  after two own null edits, where the same edited bus-mode endpoints that sent earlier reduced passes to the
  fallback were the worst after routing (`runs/cpu_core_small/own_null_edit.md`). Each scene's setup WNS and TNS are now held without the estimate's
  tolerance after every batch, so a flavor-only result no longer loses a few hundredths of a ps.
- Routing: the detailed router runs one iteration at a time without its second whole-die iteration
  (`runs/cpu_core_small/route_attempts.md`), the workers quit while the router runs, and the router's checker and
  extraction run after the routing session has exited. The timing reader is 29% faster and the dump 5%, both
  byte for byte (`runs/cpu_core/timing_exchange.md`).
- Workload activity: given the judge's pin duties as `power.activity`, the tool's standard-cell leakage of the
  reduced start equals the judge's to 0.0001 nW (16,695.4 nW, against 7.5% high without;
  `runs/cpu_core_small/activity_leakage.md`, `test_spec_activity.py`). A removed buffer's loads take its input
  net's duty, and the change list records the file's SHA-256.
- The tiny pass of the user guide finishes again (2 minutes 15 s, -22.9%): a batch taken back in full had left
  the worst endpoint 0.0001 ps under its start, and a scene is now held to a rounding of 0.001 ps
  (`test_spec_scene_rounding.py`, 22 cases by a second author from the specification).
- The cause of the tool's leakage figure reading high is measured: the judge weights each Liberty state by its
  workload's pin duties. The tool now weights clock pins at duty 0.5 and reads 9.3% above the judge on the
  baseline, against 12.4% before (`runs/cpu_core/leakage_figure.md`).
### Known issues

| item | state and reason |
|---|---|
| full-size fallback | on the baseline of the debug-crossing mends, run release-mends's pass fell back to flavor moves: two edited flops at func/SS, which hold the block's worst setup endpoints, routed 2.4 ps under their levels after the own null edit's allowance (0.93 ps at most), so the first attempt's downsizes and removals were all given up. Why the decision estimate missed those two endpoints by about 3 ps was not traced. The output still meets the four bars (`runs/cpu_core/release_mends.md`). No second pass was run on this baseline, so determinism is not rechecked there |
| reduced block utilization | the reduced block for CI is placed at a CORE_UTILIZATION of 55, not at the 65% of the full block; it serves CI only and its figures are not release figures |
| reduced block size | about 9,900 cells after synthesis and 10,283 in the layout, not a few thousand. Instructions are 32 bits wide, so XLEN cannot go below 32, and the 32-bit datapath, both caches, the FIFOs and the debug unit remain; the new parameters leave out only the multiplier, registers and half the request FIFO |
| CI's reduced start | CI builds and judges its own start in every run. Two rehearsals (8 and 12 cores for the flow) built the same start, but a scratch build on 4 cores from an earlier text of the same RTL came out slightly different (SS WNS +85.5 against +84.4 ps), so the start is not shown to be independent of the machine. DRC and LVS were not run on it |
| reduced start, DRC and LVS | the judge's decks were not run on the start that CI builds now, nor on its pass outputs. They passed on the output of the earlier reduced pass6 (`runs/cpu_core/decks.md`). The ASAP7 DRC samples 36 windows and LVS extracts no devices |
| DRC coverage | the ASAP7 DRC deck runs on 36 of the die's 169 windows of 10 um. It passed on the baseline (`runs/cpu_core/decks.md`) and, in run full-s7, on the start and on the output with three more draws of 36 windows on the output (`runs/cpu_core/release.md`), and in run release-mends with one draw on each of the start, the output and the null edit (36 of 144 windows); how many distinct windows the draws covered was not counted, and the rest were not checked. The kit has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device |
| tool leakage sum | without a workload the tool's Liberty sum at TT reads 8.4% above the judge's leakage on the baseline (92.47 against 85.31 uW, run release-mends), 6.8% on the release-65 baseline, 9.3% on the layout of run s10 and 7.5% on the reduced start, since the judge weights Liberty states by its workload's pin duties. Given those duties as `power.activity`, the tool's figure equals the judge's on both starts (`runs/cpu_core/activity_leakage.md`, `runs/cpu_core_small/activity_leakage.md`), but no pass has run with the duties and the full configuration does not name them. Without them the two figures rank the baseline's flavor steps alike (Spearman 0.955), but the tool's best 500 moves take 89% of the best judge saving of 500 (`runs/cpu_core/leakage_figure.md`), so a block with little slack can lose part of what it could save |
| report slack for WNS0 < 0 | `slack_ps` shows the raw slack, not the slack above floor, when a scene starts with negative WNS |
| merged-net estimate | the worker timed a removed buffer's merged net with the two wires' Elmore delays added, which leaves out the output net's load behind the input net's resistance. The routed full-size core had 83 pins over the slew limit on three merged nets (up to 357 ps against an estimate of 264 ps). The worker now adds that term and puts the same pin at 346 ps before routing (`runs/cpu_core/merged_net.md`), but one of the three nets is still estimated 1.9 ps under the limit and routes 14.6 ps over it. The check after a batch now keeps the pins of a merged net that is not yet routed 10% under their slew and capacitance limits (`margins.merged_limit`, commit 2401dd2), and the post-route check reverts the geometric edits on a net over its limit (commit 9028613). The margin is sized from that one net, not measured over many |
| flow log noise | both flow configurations print `expr: syntax error` several hundred times where make evaluates the setup margin with an empty period; the repair steps read the right margin (214 ps), but the cause was not traced |
| `make tiny` | 257 s in the rehearsal at commit 7f21e64, most of it the detailed route (about 180 s) of a fixture of 1,112 cells. The runs in `runs/tiny/` describe the fixture before commit 5bca5c1 (1,105 cells, utilization 55%) |
| coverage and mutants | not pursued on the test blocks, listed in `signoff/pending` |
| post-route flavor restores | a pin over its limit on a net with flavor edits alone gets every flavor edit on the net back, the loads' included, where the driver's alone may do. A restore that would leave an endpoint exactly at its start slack is refused, and the pin then counts as unresolved. The final flavor round may take a restored cell's flavor step again, since nothing marks it |
| trims per endpoint | the limit of three trims counts per endpoint, scene and round. An endpoint broken at several scenes, or again after its third trim, can take more, and the whole batch is taken back when no move is linked to what broke |
| admission estimate for removals | the decision estimate of a removal's merged net still reads short of the worker's timing (about 230 ps by a hand reckoning against the worker's 346 ps at the worst full-size pin, `runs/cpu_core/merged_net.md`), so such removals are admitted and then trimmed. The resistance of a net's path is taken as 2T/C, which lay between 0.49 and 1.99 times the extracted figure |
| cpu_core resets | a domain enters reset at the second edge of its own clock after its pin falls, so its ports take transfers for up to two edges after the pin, and at power-up the outputs are undefined until each clock has run two edges into the reset; the three resets must then be held together for 20 cycles of the slowest clock so that the reset handshakes settle from their power-up values (`doc/cpu_core.rst`, Resets). This was found by a review from power-up states. The workload benches start every flop at 0 and do not see the first two edges; the link bench starts at random values, but a link without its power-up guard (`main_cleared`) passes it too. A bounded model check of the bus crossing from any power-up state passed to step 80 with that reset and failed with 8 edges of each clock; its harness is not committed and the bound covers about one handshake after the release (`runs/cpu_core/rtl_mends.md`). A model check of one link alone (`tests/cases/cpu_core/formal/`, not in CI) proves that neither end is up while cleared and that each comes up only after a clear that followed its domain's last reset, but the order of the clears and the far end's coming up only after the core end hold only to step 87, about 24 cycles of each clock after power-up, and it failed the link before the debug-crossing mends at step 57 (`runs/cpu_core/link_model_check.md`) |
| cpu_core bench | the bench runs in Verilator only. Icarus 13 needs a scratch copy with casts on enum conditionals, `$past` rewritten and two bench constructs changed, and on that copy all 19 runs of each configuration passed before the debug-crossing mends (`runs/cpu_core/icarus_bench.md`); the two new runs and the changed random reset run were not run under Icarus. Its earlier failure of `+test=misc_mem` on a core reset was a race in the bench, now mended. The `$past` assertion `answer_stable` fails in a four-state simulator when a register read answers an unknown word, since it compares with `==`. The bench's debug answer count is cleared on the reset pin rather than on the domain's reset, so a reset shorter than the two cycles that the specification asks for can fail it falsely |
| cpu_core behaviour | a bus reset drops up to the request FIFO's depth plus one queued stores (five in the full block, three in the reduced). The bench resets the bus three bus cycles after the first write, so only two stores are queued there and a deeper FIFO than the configuration's would not be caught; the reduced testbench states NREG and the FIFO depth by hand. A debug request that is open when a core reset reaches the debug side is kept and answered only after the link is up again, so the debugger waits as long as the core reset is held, and a halt sent just before a core reset halts the core after it (`doc/cpu_core.rst`, Resets) |
| `no_slack` as a reason | a cell that no decision round gave a reason reports `no_slack`, including a cell whose move was still waiting when the rounds ran out; on the tiny block 169 such cells sat 50 ps or more above their floor after 40 rounds, and the cause was not traced (`doc/user_guide.rst`). The tiny configuration's 15 rounds do not let its decisions settle |
| `route.layer_rc` | the configuration requires it and `check` reads it, but no worker sources it |
| `spread_timer` | 0.01 ps, the measured 0.0005 ps rounded up to a hundredth, from two null edits of one block (`runs/cpu_core/spread_timer.md`). A design whose worst endpoint sits where the workers' and the judge's timers differ could need more |
| own null edit cost | a round that misses a setup level costs one more whole-die detailed route: 10 and 14 minutes on the reduced core, 14 minutes at full size in run full-s7 and 38 in run full-s6 on a busier machine. Run release-65's pass needed none. Run release-mends's pass made one of 746 nets after its second routing round (15.6 minutes), and the judge's null-edit reroute of the same nets took 14.7 minutes in the router |
| pass time budget | missed on the 65% baselines: run release-mends spent about 51 minutes outside the router and the extractor (decision rounds 22.8, fallback rounds 17.4, post-route checks 3.8, verify 3.2, 21.8 minutes of timing dumps in all), and run release-65 spent 62.2 minutes outside the router and the extractor against the specification's aim of 40. Its decision rounds took 35.4 minutes against 20 (19.0 minutes of full timing dumps by the workers, 12 trims, the judge on the start beside it for the first 8 minutes), its final flavor round 12.6 against 3, each of its 15 rounds making a full timing dump, and check, load and verify 3.8, 3.3 and 4.7 against 3 each. On the layout of run s10, runs full-s7 and release-1.0 spent 33 and 36 minutes with decision rounds of 17.4 and 19.0. Each dump's workers and the controller took 1.6 to 2.2 times as long on the new layout, and why was not traced. An exchange of only the pins a change can reach is not built, and a fallback still starts its decision rounds again (review row S14) |
| routing round time | the detailed router visits every tile in pin access and iteration 0 however few nets change. With the stepped router, run full-s7's one routing round took 14.1 minutes with checker and extraction run release-65's 24.8 on the 65% baseline and run release-mends's two rounds 17.3 and 9.8, inside the specification's 25, but run full-s6's second round took 33 minutes for 2 destroyed wires on a busier machine before the stepped router. Three attempts are recorded (review row S21) |
| scene rounding | a scene's setup WNS and TNS are held to 0.001 ps (specification, Decision engine), set from one 0.0001 ps residue on the tiny block and not measured at full size (review rows S22 to S25). A scene with no allowance can therefore end up to 0.001 ps under its start, while bar 2 has no tolerance; the judge prints slack to 0.001 ps |
| workload activity | `power.activity` reads SAIF and `set_power_activity` files, not the judge's own `activity.tcl`, which must first be turned into `set_power_activity` lines (`runs/cpu_core_small/activity_leakage.md`). A cell whose state pins the file covers only in part keeps its mean figure, so a sparse file biases the ranking toward the cells it misses; nothing checks that the file is the block's workload (a testbench scope above the block matches nothing); SAIF `TB`, `IK` and `COND` records are refused, and names that collide once escapes are dropped have no rule (review rows S28, S30, S31). No pass has run with duties |
| first timing dump after an apply | a second dump with no edit in between differs in 54 pin lines by about 0.01 ps (required times on one leaf clock buffer and some bus-interface flops and output buffers); the controller reads the first. Not traced (`runs/cpu_core/timing_exchange.md`) |
| hold cells | no full-size hold cell has been removed: run release-mends considered 6 and kept them in its fallback (FF hold WNS +15.8 ps at the start and on the output), run release-65 considered 21 and kept 20 for `hold_margin` and gave one a flavor step (FF hold WNS +8.2 ps at the start and +7.9 ps on the output), and run full-s7 on the earlier layout kept all 19. A removal's hold estimate credits the driver's slower early arc on the lightest merged net, at most the buffer's own early delay; routing can leave that net with less wire than assumed, and after routing hold keeps only the timer margin. The tiny block's hold cells drive one load each, so none is removed there either |
| CI time | 31 minutes in the rehearsal at commit 02a5313 alone on the machine, 52 at 44e65e0 beside the full-size flow and 73 at f50531d beside the release chain, so CI misses its aim of 20 minutes. The longest chain is the reduced flow (14 minutes alone, 23 beside the full-size flow, most of it detailed routing), a pass (12 minutes alone with one routing round, 31 at f50531d with an own null edit as well), the judge and the null edit. The time-outs of the longest chain add up to 169 minutes |
