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
(`make cpu_core-full`, about two hours on 8 cores), its parasitics, the judge on it, the survey, a pass, the
null-edit reroute, the judge on both and the four bars. Each step is also a target of its own (`mk/cpu_core.mk`).

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what the project uses. CI runs on the reduced cpu_core (about 10,000
cells, `doc/cpu_core.rst`) and on the tiny fixture:

| step | what it does |
|---|---|
| tiny, unit | builds the tiny fixture, then runs the unit tests on parallel workers (`pytest -n 6 --dist loadgroup`) |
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

### Met

- The full-size cpu_core baseline is frozen (`runs/cpu_core/baseline.md`, run s10, sources of commit 47ddee1).
  The judge passes all 19 timing, layout and logic checks it ran (run cpu_core-start), with slow-corner setup WNS
  +110.7 ps (6.7% of 1650 ps, inside the 5 to 10% window), FF hold WNS +16.6 ps, no slew or capacitance
  violation, 42,172 standard cells, standard-cell leakage 89.0 uW at TT and standard-cell area 5530.9 um².
- A full-size pass ran end to end on the baseline (run full-s4, code of commit 2401dd2, 172 minutes,
  `runs/cpu_core/full_pass_s4.md`). After two routing rounds its post-route check fell back to flavor moves alone,
  and the judge passed all 19 timing, layout and logic checks on the output (run cpu_core-output). `strathspey
  compare` against the start and the null edit (run cpu_core-null) finds all four bars met: standard-cell leakage
  at TT from 89,002.8 to 47,023.8 nW (-47.2%), setup WNS and TNS no worse in any scene beyond the null-edit spread
  (func/SS +0.41 ps, bus -0.03 ps at most), no hold, slew or capacitance violation, area unchanged at 5,530.9 um².
  Its change list replays to the same netlist in 4 minutes.
- The baseline rebuilt on a replaced machine is identical to run s10 (database and netlists, same SHA-256), and the
  judge and the survey repeat its figures (`runs/cpu_core/baseline.md`).
- The timer margin's basis is measured on the baseline: the workers and the judge agree to 0.0005 ps on 5,800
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
  registers and a two-entry request FIFO, about 9,900 cells after synthesis and 10,283 in the layout, with both
  caches and their four SRAMs, both clock modes, the three clocks and every crossing. The full configuration
  still synthesizes to the frozen netlist byte for byte (SHA-256 e3aaa0ad..., `runs/cpu_core/synthesis_check.md`).
  The start that CI builds at 1000 ps has SS setup WNS +84.4 ps (8.4%, inside the window), FF hold WNS +12.4 ps,
  and the judge passes its 15 timing, layout and equivalence checks and, run once, its five logic checks
  (`runs/cpu_core_small/ci_start.md`).
- The testbench runs all ten runs in three configurations (full, the 32-bit datapath with the multiplier, and the
  reduced core, whose workload on x0 to x3 ends on a multiply that must halt the core), and each new check was
  seen to fail on a broken copy (commit 6115e01).
- CI: a rehearsal of `.ci/run` with CI=true, an empty HOME and an empty build folder, in a fresh clone of commit
  7f21e64, passed all 14 counted steps in 69 minutes (`runs/ci/rehearsal.md`). Both reduced passes gave the same
  change list and report byte for byte, the judge passed its 15 timing, layout and equivalence checks on the
  start, the output and the null edit, and compare found all four bars met: standard-cell leakage at TT from
  16,695.4 to 11,023.7 nW (-34.0%), no setup loss beyond the null edit's spread, no hold, slew or capacitance
  violation added, area unchanged. The pass had fallen back to flavor moves (see the known issues).
- Unit tests: 670 pass and 3 fail as expected (marked, with their cause) in 197 s on six workers in that
  rehearsal, among them the tests named in `doc/design_review.rst`. `make tiny` took 257 s.
- Planted faults: all five rows of `tests/faults/faults.tsv` are caught, each by the first check that fails on
  the faulty copy and passes on a clean one, in 185 s in that rehearsal. A missed fault, a crash and a time-out were each seen
  to fail the run.
- Hold cells are recognized from timing alone and counted in `summary.json` and `report.tsv` (specification, Hold
  cells; `test_hold_cells.py`, `test_spec_hold_cells.py`). The reduced pass of the rehearsal counted 10 and removed none.
- The cause of the tool's leakage figure reading high is measured: the judge weights each Liberty state by its
  workload's pin duties. The tool now weights clock pins at duty 0.5 and reads 9.3% above the judge on the
  baseline, against 12.4% before (`runs/cpu_core/leakage_figure.md`).
### Known issues

| item | state and reason |
|---|---|
| full-size routed result | the output of run full-s4 is the flavor-only fallback. Its routed database after routing round 2 met all four bars under the judge (leakage -47.5%, area 5,495.4 um², func/SS 0.25 ps under the start within its 1.38 ps spread), but the post-route check held an edited multiplier register input to its start slack without the null-edit spread: routing took 0.43 ps from it, reverting the two downsizes in its cone took another 0.06 ps, and the pass fell back. An edited endpoint may now lose the scene's measured spread (commit 017de90), and the full configuration reads run full-s4's spread, but no full-size pass has run with either |
| engine speed at 45,000 cells | the decision rounds of run full-s4 took 44 minutes (89 in run full-s3) with 19 trims in 15 rounds, three at most in a round. The schedule bounds the number of trims, not their size: one trim took back 427 moves for a single endpoint |
| routing round time | the detailed router visits the whole die in its first iterations however few nets change. With flavor swaps made in place, a round routes only the nets of geometric edits, but at full size the first round still took 36 minutes for 635 destroyed nets and the second 31 minutes for 6 (run full-s4), and on the 10,000-cell reduced core a round takes about 11 minutes. One attempt to route only the changed nets, holding every kept wire as a special net, was 1.4 to 2 times faster but left spacing markers the router never counted and did not converge on a downsize round (`runs/cpu_core_small/held_route.md`, not adopted); two more attempts are due |
| null-edit reroute | `reroute --from` destroys every net that the pass's routing rounds changed, which is more than the edits destroyed (720 nets against the 641 whose wires the two rounds destroyed in run full-s4). The full configuration's spread comes from that null edit, so a later pass whose rounds change other nets uses a spread measured on another net set. The recorded reduced spread (1.79 ps) comes from a null edit made before flavor swaps were made in place, so it is an upper estimate there |
| reduced block size | about 9,900 cells after synthesis and 10,283 in the layout, not a few thousand. Instructions are 32 bits wide, so XLEN cannot go below 32, and the 32-bit datapath, both caches, the FIFOs and the debug unit remain; the new parameters leave out only the multiplier, registers and half the request FIFO |
| CI's reduced start | CI builds and judges its own start in every run. Two rehearsals (8 and 12 cores for the flow) built the same start, but a scratch build on 4 cores from an earlier text of the same RTL came out slightly different (SS WNS +85.5 against +84.4 ps), so the start is not shown to be independent of the machine. DRC and LVS were not run on it |
| CI time | 69 minutes in the rehearsal at commit 7f21e64, about three and a half times the 20-minute aim (132 minutes before). The longest chain is the flow (1,535 s, of which 991 s in global route with the stock power recovery and in detailed route), a pass (1,948 s, with two whole-die routing rounds of about 9 minutes each and a fallback) and the null edit (505 s, another whole-die route). The time-outs of that chain add up to 159 minutes, under CI's 180 but not under an hour |
| reduced start, DRC and LVS | the judge's decks were not run on the start that CI builds now, nor on its pass outputs. They passed on the output of the earlier reduced pass6 (`runs/cpu_core/decks.md`). The ASAP7 DRC samples 36 windows and LVS extracts no devices |
| baseline, DRC and LVS | DRC (36 of 169 windows) and LVS passed on the baseline (`runs/cpu_core/decks.md`); other windows were not drawn, and DRC and LVS were not run on the full-size pass output, its routed databases or its null edit |
| tool leakage sum | the tool's Liberty sum at TT reads 9.3% above the judge's leakage on the baseline (97.3 against 89.0 uW), since the judge weights Liberty states by its workload's pin duties, which the tool does not have. The two figures rank the baseline's flavor steps alike (Spearman 0.955), but the tool's best 500 moves take 89% of the best judge saving of 500 (`runs/cpu_core/leakage_figure.md`), so a block with little slack can lose part of what it could save |
| report slack for WNS0 < 0 | `slack_ps` shows the raw slack, not the slack above floor, when a scene starts with negative WNS |
| merged-net estimate | the worker timed a removed buffer's merged net with the two wires' Elmore delays added, which leaves out the output net's load behind the input net's resistance. The routed full-size core had 83 pins over the slew limit on three merged nets (up to 357 ps against an estimate of 264 ps). The worker now adds that term and puts the same pin at 346 ps before routing (`runs/cpu_core/merged_net.md`), but one of the three nets is still estimated 1.9 ps under the limit and routes 14.6 ps over it. The check after a batch now keeps the pins of a merged net that is not yet routed 10% under their slew and capacitance limits (`margins.merged_limit`, commit 2401dd2), and the post-route check reverts the geometric edits on a net over its limit (commit 9028613). The margin is sized from that one net, not measured over many |
| flow log noise | both flow configurations print `expr: syntax error` several hundred times where make evaluates the setup margin with an empty period; the repair steps read the right margin (214 ps), but the cause was not traced |
| `make tiny` | 257 s in the rehearsal at commit 7f21e64, most of it the detailed route (about 180 s) of a fixture of 1,112 cells. The runs in `runs/tiny/` describe the fixture before commit 5bca5c1 (1,105 cells, utilization 55%) |
| edited endpoints after routing | an edited endpoint may lose the scene's measured null-edit spread after routing, which also lets an edit's own estimate error of up to that size through. The bars allow the same loss of WNS, but a block that starts with negative slack could lose TNS at many such endpoints at once |
| coverage and mutants | not pursued on the test blocks, listed in `signoff/pending` |
| post-route flavor restores | a pin over its limit on a net with flavor edits alone gets every flavor edit on the net back, the loads' included, where the driver's alone may do. A restore that would leave an endpoint exactly at its start slack is refused, and the pin then counts as unresolved. The final flavor round may take a restored cell's flavor step again, since nothing marks it |
| trims per endpoint | the limit of three trims counts per endpoint, scene and round. An endpoint broken at several scenes, or again after its third trim, can take more, and the whole batch is taken back when no move is linked to what broke |
| admission estimate for removals | the decision estimate of a removal's merged net still reads short of the worker's timing (about 230 ps by a hand reckoning against the worker's 346 ps at the worst full-size pin, `runs/cpu_core/merged_net.md`), so such removals are admitted and then trimmed. The resistance of a net's path is taken as 2T/C, which lay between 0.49 and 1.99 times the extracted figure |
| pass memory | in run full-s4 the controller peaked at 5.7 GB and dropped to 2.7 GB when the fallback began, after the first engine was freed, but the pass's whole process tree peaked at 37.7 GB at the end of a routing round (router 14.4 GB, six workers, controller). A full-size pass therefore needs most of this 47 GB machine to itself |
| cpu_core behaviour | a bus reset drops up to the request FIFO's depth plus one queued stores (five in the full block, three in the reduced); a debug single step is answered one cycle before it executes. The bench resets the bus three bus cycles after the first write, so only two stores are queued there and a deeper FIFO than the configuration's would not be caught; the reduced testbench states NREG and the FIFO depth by hand |
| reduced pass fallback | on the start that CI builds, both passes fall back to flavor moves after two routing rounds, because rerouting takes 0.08 to 1.19 ps from edited bus-mode endpoints that are their scene's worst, and the reduced configuration names no null-edit spread, so those endpoints must keep their levels. The CI output then holds no downsize or removal, and the coverage check is a listed miss (`tests/ci_known_misses.tsv`). A pass on a scratch build of the same RTL kept 66 downsizes and 16 removals |
| hold cells | a hold cell is a data-path buffer whose early delay exceeds the start hold slack above floor after it at a fast corner. The engine gives no credit for the driver's slower early arc when a buffer goes, so a hold cell that only that extra delay would let go is kept with `hold_margin` (three expected failures in `test_spec_hold_cells.py`). Buffers are judged one at a time, with no tolerance at the threshold, and port buffers, which never go, are counted. No full-size pass has counted hold cells yet, and FF hold after such a pass is not recorded |
| pass time budget | a full-size pass spent about 105 minutes outside the router and extractor against the 40-minute aim, and the specification has no budget per step (review row S14); no full-size pass has run since |
| spread from another net set | the full configuration reads run full-s4's null-edit spread, measured on other nets than a later pass routes (review row S15). A null edit inside the pass was proposed and reviewed, and its review found it unsound as it stood (an allowance taken before the last round, TNS, the workers' against the judge's spread), so it was not built |
| determinism at full size | two passes give the same change list and report on the reduced core in every CI run, but no two full-size passes have been compared (review row S19) |
| `no_slack` as a reason | a cell that no decision round gave a reason reports `no_slack`, including a cell whose move was still waiting when the rounds ran out; on the tiny block 169 such cells sat 50 ps or more above their floor after 40 rounds, and the cause was not traced (`doc/user_guide.rst`). The tiny configuration's 15 rounds do not let its decisions settle |
| `route.layer_rc` | the configuration requires it and `check` reads it, but no worker sources it |
