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

which `.ci/run` calls after installing what the project uses. It runs the unit tests, takes the reduced CPU core
through the stock flow, runs the tool twice on it and compares the change lists byte for byte, judges the output
with `signoff`, and checks that every planted fault in `tests/faults/faults.tsv` is caught.

`make unit` runs the unit tests alone. Some of them need OpenROAD and the tiny fixture (`make tiny`).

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
- On the reduced core (16,733 cells, 1000 ps) a pass runs end to end with one routing round and a clean fresh
  verification, and the judge passes every timing, layout and equivalence check on its output (run
  cpu_core_small-output): standard-cell leakage at TT from 29,502 to 18,097 nW (-38.7%), SS setup WNS from +3.3
  to +5.1 ps, FF hold WNS from +12.6 to +12.7 ps, area from 2239.6 to 2231.8 um²
  (`runs/cpu_core_small/pass_with_fix.md`, code of commit 6fd2292). `strathspey compare` on the judge's reports of
  the start, the output and a null-edit reroute (spread 1.79 ps at most) finds all four bars met. A second pass
  gave the same change list and report byte for byte.
- `check`, `recover`, `replay`, `survey`, `reroute`, `spread`, `compare` and `figures` exist. Every bad-input case
  of the specification's table has a test that sees it fail on a broken copy of the tiny inputs, and no command
  deletes or overwrites its own inputs.
- Unit tests: 612 pass at commit 6f498b8 (`python3 -m pytest tests/unit` in a clean copy with the tiny fixture
  built, 17 minutes 16 s beside other runs), among them the tests named in `doc/design_review.rst` for findings R1,
  R2, R3, R5, R6, R7 and cases S1 to S12. CI's rehearsal at commit 2401dd2 ran 601 of them.
- After routing, a pin over its limit on a net that holds flavor edits alone gets its start flavors back without
  routing, and a geometric edit reverted for a limit reports the limit as its reason
  (`test_spec_limit_repairs.py`). The fallback starts after the first engine is freed (`test_fallback_memory.py`).
- An endpoint gets at most three trims in a round (`test_spec_trim_schedule.py`). On the reduced core the decision
  rounds took 13 minutes instead of 23 (`runs/cpu_core_small/trim_schedule.md`, a pass whose files were lost).
- Routing rounds make flavor swaps in place, so the detailed router keeps every wire that no geometric edit
  destroyed. On the reduced core the round took 20 minutes instead of 29 and changed 162 nets instead of 2,725, the
  judge passed all 15 timing, layout and equivalence checks on the output (run cpu_core_small-output of pass6),
  and compare found all four bars met with leakage -37.8% (`runs/cpu_core_small/incremental_route.md`, commit
  eaca03a).
- `.ci/run` was rehearsed with CI=true and an empty HOME in a fresh clone of commit 2401dd2 on this machine: all
  ten steps passed in 7,240 s beside the full-size runs, both reduced passes gave the same change list, and the
  judge passed all 15 timing, layout and equivalence checks on the output (`runs/ci/rehearsal.md`).
- Planted faults: all five rows of `tests/faults/faults.tsv` are caught and both clean references pass
  (`tests/faults/run.py --jobs 3`, commit 39afd67, 22 minutes): F001 to F003 in the tool by the unit tests, F004
  and F005 in the constraints by the judge's exceptions and sdc checks on the reduced start.
- The cpu_core RTL and bench: 10 bench runs pass in both configurations, and the judge's gate-level simulation
  passes on Yosys netlists of both (earlier record; not repeated on this machine).

### Known issues

| item | state and reason |
|---|---|
| full-size routed result | the output of run full-s4 is the flavor-only fallback. Its routed database after routing round 2 met all four bars under the judge (leakage -47.5%, area 5,495.4 um², func/SS 0.25 ps under the start within its 1.38 ps spread), but the post-route check held an edited multiplier register input to its start slack without the null-edit spread: routing took 0.43 ps from it, reverting the two downsizes in its cone took another 0.06 ps, and the pass fell back. An edited endpoint may now lose the scene's measured spread (commit 017de90), and the full configuration reads run full-s4's spread, but no full-size pass has run with either |
| engine speed at 45,000 cells | the decision rounds of run full-s4 took 44 minutes (89 in run full-s3) with 19 trims in 15 rounds, three at most in a round. The schedule bounds the number of trims, not their size: one trim took back 427 moves for a single endpoint |
| routing round time | the detailed router visits the whole die in its first iterations however few nets change. With flavor swaps made in place, a round routes only the nets of geometric edits, but at full size the first round still took 36 minutes for 635 destroyed nets and the second 31 minutes for 6 (run full-s4) |
| null-edit reroute | `reroute --from` destroys every net that the pass's routing rounds changed, which is more than the edits destroyed (720 nets against the 641 whose wires the two rounds destroyed in run full-s4). The full configuration's spread comes from that null edit, so a later pass whose rounds change other nets uses a spread measured on another net set. The recorded reduced spread (1.79 ps) comes from a null edit made before flavor swaps were made in place, so it is an upper estimate there |
| reduced block size | 16,733 cells after synthesis, not a few thousand. XLEN, registers and ways are reduced, but the 32-bit multiplier, pipeline and FIFOs remain. The RTL is shared with the frozen baseline, so a smaller configuration must come as new parameters without changing what the full core synthesizes. CI therefore takes far longer than its 20-minute aim |
| CI's reduced start | CI builds the reduced start with the 10% slew and capacitance margin of the committed flow. That start passes the judge's 19 timing, layout and logic checks (run cpu_core_small-new-start), and the rehearsed passes ran on it with the judge passing their output; the recorded leakage figures of the reduced core come from the start built before the margin |
| CI time | about 132 minutes, over six times the 20-minute aim: in the rehearsal at commit 2401dd2 the reduced flow took about 47 minutes, each reduced pass 62 (14 of decision rounds, 31 of routing) and the faults 22, on a machine shared with the full-size runs (`runs/ci/rehearsal.md`). The time-outs of the longest chain (flow, parasitics, a pass, the faults) add up to 170 minutes |
| reduced start, DRC and LVS | the judge's decks were not run on the start that CI builds. They passed on the output of the reduced pass6 (`runs/cpu_core/decks.md`) and earlier on run cpu_core_small-r2. The ASAP7 DRC samples 36 windows and LVS extracts no devices |
| baseline, DRC and LVS | DRC (36 of 169 windows) and LVS passed on the baseline (`runs/cpu_core/decks.md`); other windows were not drawn, and DRC and LVS were not run on the full-size pass output, its routed databases or its null edit |
| tool leakage sum | the tool's Liberty sum at TT reads 12% above the judge's state-weighted leakage on the baseline (100.1 against 89.0 uW); decisions use the tool's figures, the bar the judge's |
| report slack for WNS0 < 0 | `slack_ps` shows the raw slack, not the slack above floor, when a scene starts with negative WNS |
| merged-net estimate | the worker timed a removed buffer's merged net with the two wires' Elmore delays added, which leaves out the output net's load behind the input net's resistance. The routed full-size core had 83 pins over the slew limit on three merged nets (up to 357 ps against an estimate of 264 ps). The worker now adds that term and puts the same pin at 346 ps before routing (`runs/cpu_core/merged_net.md`), but one of the three nets is still estimated 1.9 ps under the limit and routes 14.6 ps over it. The check after a batch now keeps the pins of a merged net that is not yet routed 10% under their slew and capacitance limits (`margins.merged_limit`, commit 2401dd2), and the post-route check reverts the geometric edits on a net over its limit (commit 9028613). The margin is sized from that one net, not measured over many |
| flow log noise | both flow configurations print `expr: syntax error` several hundred times where make evaluates the setup margin with an empty period; the repair steps read the right margin (214 ps), but the cause was not traced |
| `make tiny` | took 389 s on 4 cores in the CI rehearsal at commit 2401dd2, not a few minutes |
| edited endpoints after routing | an edited endpoint may lose the scene's measured null-edit spread after routing, which also lets an edit's own estimate error of up to that size through. The bars allow the same loss of WNS, but a block that starts with negative slack could lose TNS at many such endpoints at once |
| coverage and mutants | not pursued on the test blocks, listed in `signoff/pending` |
| post-route flavor restores | a pin over its limit on a net with flavor edits alone gets every flavor edit on the net back, the loads' included, where the driver's alone may do. A restore that would leave an endpoint exactly at its start slack is refused, and the pin then counts as unresolved. The final flavor round may take a restored cell's flavor step again, since nothing marks it |
| trims per endpoint | the limit of three trims counts per endpoint, scene and round. An endpoint broken at several scenes, or again after its third trim, can take more, and the whole batch is taken back when no move is linked to what broke |
| admission estimate for removals | the decision estimate of a removal's merged net still reads short of the worker's timing (about 230 ps by a hand reckoning against the worker's 346 ps at the worst full-size pin, `runs/cpu_core/merged_net.md`), so such removals are admitted and then trimmed. The resistance of a net's path is taken as 2T/C, which lay between 0.49 and 1.99 times the extracted figure |
| pass memory | in run full-s4 the controller peaked at 5.7 GB and dropped to 2.7 GB when the fallback began, after the first engine was freed, but the pass's whole process tree peaked at 37.7 GB at the end of a routing round (router 14.4 GB, six workers, controller). A full-size pass therefore needs most of this 47 GB machine to itself |
| cpu_core behaviour | a bus reset drops up to five queued stores (documented in `doc/cpu_core.rst`); a debug single step is answered one cycle before it executes |
