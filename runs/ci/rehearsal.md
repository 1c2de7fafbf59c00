# CI time

The CI run on commit 706574b failed after 8,085 s. Both passes of the reduced core hit their 75-minute time-out,
since each routing round rerouted the whole die (`runs/cpu_core_small/incremental_route.md`), and the two ran side
by side:

    ci: tiny 800 s, unit 814 s, flow 2588 s, spef 10 s, pass1 4500 s (time-out), pass2 4500 s (time-out),
    changes and judge not run, faults 971 s; 8071 s in all

With flavor swaps made in place (commit eaca03a), the steps after the flow were rehearsed on this machine with
`make -j8 ci-pass1 ci-pass2 ci-changes ci-judge` in a clean worktree of commit ff2a95a, on the reduced start that
the committed flow builds (its flow stamps were current, so the flow step took 0 s). The machine was running the
full-size pass and its null-edit reroute at the same time, so these times are longer than CI's would be:

| step | result | seconds |
|---|---|---|
| pass1 | pass | 3,703 |
| pass2 | pass | 3,717 |
| changes | pass (equal change lists) | 0 |
| judge | pass | 249 |

Adding the last CI run's flow, parasitics and faults gives about 2,590 + 10 + 3,720 + 970 = 7,290 s (about 2 hours),
under CI's 180 minutes and six times its 20-minute aim. The tiny block, unit tests and fault checks were not
rehearsed. The unit tests have 30 minutes since a tiny routing round was added to them.

A third pass ran alone with the code of commit 31ab2d9, which adds the post-route repair and limit changes, beside
two DRC and LVS runs: 52 minutes (`time timeout 75m make cpu_core-small-pass`), with a change list equal byte for
byte to the first rehearsed pass. Its routing round found nothing to repair, so those changes took no other path.

## Rehearsal of `.ci/run` at commit 2401dd2

After the machine was replaced, `.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit 2401dd2,
at nice 10 beside the full-size baseline flow and, from 15:05, the full-size pass. It installed numpy and pytest,
which the new machine's Python lacked. A first start of the same clone at commit 670695b was stopped after 11
minutes, when the flow had finished its tree step, and the second run took the flow's stamps for synthesis to the
tree step from it, so its flow figure leaves those stages out (they took about 11 minutes).

    ci: tools pass 1, tiny pass 389, unit pass 1174 (601 tests), flow pass 2158, spef pass 12,
    pass1 pass 3738, pass2 pass 3728, changes pass 0, judge pass 372, faults pass 1331; 7240 s in all
    10 passed, 0 failed

With the 11 minutes of the flow's first stages, CI comes to about 132 minutes, under its 180 and far over the
20-minute aim. Each reduced pass took 14 minutes of decision rounds (15 rounds, 7 of them with trims, at most two
trims in a round) and 31 minutes of routing. Pass1's summary gives 1,656 flavor steps, 66 flavor steps with a
downsize, 25 downsizes and 51 removals, and 34 cells left alone for `max_slew`. The judge passed all 15 timing,
layout and equivalence checks on pass1's output:

| scene | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | slew pins over | cap pins over |
|---|---|---|---|---|---|
| func_SS | 9.5 | 0.0 | 36.0 | 0 | 0 |
| func_TT | 205.1 | 0.0 | 24.2 | 0 | 0 |
| func_FF | 303.5 | 0.0 | 13.4 | 0 | 0 |

The judge's standard-cell leakage at TT on the output is 20,559.5 nW. CI does not judge its start, so the judge's
reduction is not known for this start; the tool's own Liberty sum went from 34,129.6 to 24,186.2 nW (-29.1%).

## Rehearsals on the 10,000-cell reduced core (commits 4f53add and 7f21e64)

CI now runs on the reduced core of commit 00496e4 (about 10,000 cells, `runs/cpu_core_small/ci_start.md`), with
the unit tests on six parallel workers, a fault run that stops at each fault's first catch, and the judge on the
start, the output and a null edit, whose reports `compare` turns into the four bars. Both rehearsals ran `.ci/run`
in a fresh clone with CI=true and an empty build folder, on this machine, beside other work (load average 9 to 15
on 15 cores).

The first, at commit 4f53add (HOME an empty folder), failed two steps. One unit test still expected the hold-cell
count of the tiny fixture before it was rebuilt at a lower density, and both passes hit their 40-minute time-out in
the fallback's verification, each printing `ci: pass1 timed out after 2400 s`. The test and the specification now
give the new fixture's figures, and the time-outs were set from these step times.

The second, at commit 7f21e64 (HOME empty, so `.ci/run` used its own), passed every step:

    ci: tools pass 1, tiny pass 257, unit pass 197 (670 tests, 3 expected failures), flow pass 1535,
    spef pass 6, judge-start pass 173, pass1 pass 1948, pass2 pass 1961, changes pass 0,
    coverage fail 0 (known miss), judge pass 205, null pass 505, judge-null pass 147, bars pass 1,
    faults pass 185; 4143 s in all
    14 passed, 0 failed

| step | seconds | time-out (min) |
|---|---|---|
| tiny | 257 | 10 |
| unit | 197 | 10 |
| flow (12 cores) | 1,535 | 60 |
| judge-start | 173 | 10 |
| pass1, pass2 (side by side) | 1,948, 1,961 | 60 |
| judge (output) | 205 | 10 |
| null | 505 | 25 |
| judge-null | 147 | 10 |
| faults | 185 | 10 |

CI took 69 minutes, about three and a half times its 20-minute aim, against 132 minutes before. The longest chain
is the flow, a pass, the null edit and its judge (1,535 + 6 + 1,948 + 505 + 147 s). The flow's route stage took 991
s of its 1,535 (global route with the stock flow's power recovery and repair, then a detailed route of the whole
block), and its other stages 544 s. Each pass spent 1,097 s in two routing rounds, because the detailed router
works over the whole die however few nets change (about 9 minutes a round here), 314 s in decision rounds and
273 s in its fallback. The null edit is another whole-die route (461 s in the router for 81 nets).

Both passes fell back to flavor moves alone after the second routing round, as in the first rehearsal on the same
start. After round 1 three edited endpoints, bus interface address register inputs that are the bus mode's
worst at TT and FF, were 0.08 to 0.21 ps under their levels, and one geometric edit was reverted. After round 2 six
were, the worst at bus/SS (415.31 ps for 416.50). The reduced configuration names no null-edit spread, so an edited
endpoint must keep its level, and no routing round was left for the three reverts still needed. The output
therefore holds 966 flavor steps and no downsize or removal, and the coverage check (listed as a known miss)
failed on those two kinds; an earlier pass on a scratch build of the same start kept 66 downsizes and 16 removals
(`build/ci/pass_m1`, not kept). The change lists (971 lines) and reports of the two passes were equal byte for
byte, and the judge passed its 15 timing, layout and equivalence checks on the start, the output and the null edit.

| bar | start | output | allowed | result |
|---|---|---|---|---|
| 1 standard-cell leakage TT (nW) | 16,695.4 | 11,023.7 (-34.0%) | <= 15,025.9 | pass |
| 2 setup WNS func/SS (ps) | 84.44 | 84.78 | >= 84.35 (spread 0.08) | pass |
| 2 setup WNS bus/SS (ps) | 416.60 | 416.66 | >= 415.68 (spread 0.92) | pass |
| 3 hold, slew, capacitance | none | none | no new one | pass |
| 4 standard-cell area (um2) | 1,378.35 | 1,378.35 | <= 1,378.35 | pass |

The faults: F001 and F002 were caught by the fifth unit test run on their copies and F003 by the third, and F004
and F005 by the judge's exceptions and sdc checks, run together on the reduced start, in 185 s in all. The pass
counted 10 hold cells and removed none (4 kept for `no_slack`, 5 for `reroute_failed`, 1 for `hold_margin`).
pytest-xdist was already installed on this machine, so its install line in `.ci/run` did not run here.

## Rehearsals at commits f792923 and 9399ea7 (own null edit)

`.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit f792923, with an empty build folder and
`CI_FLOW_CORES=8 CI_UNIT_WORKERS=4 CI_JUDGE_CORES=3`, beside a full-size pass. tools, tiny (305 s), unit (329 s),
flow (2,231 s), spef, judge-start (317 s) and faults (260 s) passed, but pass2 failed at once: both passes checked
the new parasitics stamp together and one lost the shared temporary file. Each make now writes its own temporary
file (commit 9f030ac), and that rehearsal was stopped.

A second clone, of commit 9399ea7, started with the reduced start of the first one (flow stamps current, so the flow
step took 1 s) and the same settings, and every step passed in 5,088 s:

    ci: tiny 348 s, unit 518 s, judge-start 327 s, pass1 4139 s, pass2 4161 s, changes 0 s, coverage 1 s,
    judge 340 s, null 560 s, judge-null 379 s, bars 3 s, faults 262 s

Each pass made its own null edit after routing round 1 (81 nets, widest allowance 0.96 ps at bus_SS), reverted
one geometric edit for the icache tag SRAM's address pin, 0.05 ps short at func_TT, and passed round 2 with its
second null edit (84 nets, 0.85 ps). The outputs kept 11 downsizes, 32 flavor steps with a downsize and 22
removals, the two change lists and reports were equal, the judge's null edit equalled pass1's own byte for byte
(`same_as_pass_null`), and the bars were met with standard-cell leakage at TT from 16,695.4 to 11,232.9 nW
(-32.7%) and area from 1,378.35 to 1,375.13 um². The coverage check passed, so it is no longer a known miss. The
passes took 69 minutes each on a machine shared with the full-size pass (load 12 to 20), so the pass time-out is
now 85 minutes.

## Rehearsals at commits 9e01ce5 and 82adf69 (a replaced machine)

The machine was replaced before these runs, so each rehearsal started from an empty build folder. `.ci/run` ran
with CI=true and an empty HOME in a fresh clone, with the default settings, beside a full-size release chain.

| step | 9e01ce5 (s) | 82adf69 (s) |
|---|---|---|
| tiny | 112 | 121 |
| unit | 187 | 215 |
| flow | 924 | 1,022 |
| judge-start | 143 | 147 |
| pass1, pass2 (side by side) | 2,031, 2,034 | 1,638, 1,656 |
| judge | 130 | 115 |
| null, judge-null | 238, 82 | 229, 98 |
| faults | 98 | 100 |
| all, with the other steps | 3,280 | 2,989 |

Every step passed in both. At 82adf69 each pass made its own null edit after routing round 1 (81 nets, widest
allowance 1.05 ps at bus_SS), reverted one geometric edit for the icache tag SRAM's address pin, passed round 2
with its second null edit (84 nets), and kept 7 downsizes, 32 flavor steps with a downsize and 22 removals. The two
change lists and reports were equal, and the bars were met with standard-cell leakage at TT from 16,695.4 to
11,065.8 nW (-33.7%; -32.7% at 9e01ce5, before the scene rounding) and area from 1,378.35 to 1,375.19 um². The
passes counted 10 hold cells and removed none (3 kept for `hold_margin`, 7 for `no_slack`). Later commits up to
9a65136 changed tests, documents and the version only; their unit tests (919) passed on four workers in 397 s.

## Rehearsal at commit cc11f49 (mended RTL, new CI steps)

`.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit cc11f49, beside the full-size release
chain's flow and pass (load 11 to 17 on 15 cores). It adds two steps: `resets` (the reset clear check on both
sizes) and `bench` (the testbench's 19 runs in three configurations and the link bench's 40 seeds). A first
rehearsal at commit 7032419 was stopped after its judge on the start, when the slew margin of the flow changed.

    ci: tools pass 2, tiny pass 332, unit pass 651 (933 tests), resets pass 3, bench pass 84, flow pass 2120,
    spef pass 5, judge-start pass 281, pass1 pass 2526, pass2 pass 2506, changes pass 0, coverage pass 1,
    judge pass 196, null pass 433, judge-null pass 246, bars pass 1, faults pass 206; 5334 s in all
    17 passed, 0 failed

The reduced start of the mended RTL has SS setup WNS +70.7 ps (7.1%). Each pass kept its routed edits after one
routing round and one own null edit of 100 nets (widest allowance 0.22 ps at bus_SS): 1,131 flavor steps, 18
downsizes, 42 flavor steps with a downsize and 13 removals; 25 hold cells considered and none removed. The two
change lists and reports were equal, and the bars were met with standard-cell leakage at TT from 19,146 to
11,998.5 nW (-37.3%) and area from 1,393.6 to 1,389.9 um². Later commits changed records, documents and the full
block's crossing list only.

## Rehearsal at commit f50531d (bench race mended)

`.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit f50531d, from an empty build folder, beside
the full-size release chain's verify step, null edit and judges. The commit changes the testbench's core-reset port
check only (`runs/cpu_core/icarus_bench.md`).

    ci: tools pass 0, tiny pass 202, unit pass 696 (933 tests), resets pass 2, bench pass 54, flow pass 2012,
    spef pass 6, judge-start pass 237, pass1 pass 1875, pass2 pass 1871, changes pass 0, coverage pass 1,
    judge pass 183, null pass 314, judge-null pass 147, bars pass 1, faults pass 207; 4355 s in all
    17 passed, 0 failed

The bars are those of the rehearsal at cc11f49 to the last digit: standard-cell leakage at TT from 19,146 to
11,998.5 nW (-37.3%), func/SS setup WNS from 70.66 to 70.84 ps and area from 1,393.6439 to 1,389.8968 um². Later commits changed
documents and records only.

## Rehearsal at commit 44e65e0 (debug-crossing mends)

`.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit 44e65e0, from an empty build folder, beside
the full-size flow of the mended RTL (`runs/cpu_core/debug_link_mends.md`). The bench step now has 21 runs in each
configuration.

    ci: tools pass 1, resets pass 1, bench pass 37, tiny pass 142, unit pass 471 (933 tests), flow pass 1355,
    spef pass 3, faults pass 122, judge-start pass 191, pass1 pass 1135, coverage pass 0, pass2 pass 1146,
    changes pass 0, judge pass 234, null pass 427, judge-null pass 194, bars pass 1; 52 minutes in all
    17 passed, 0 failed

The reduced start of the mended RTL has SS setup WNS +85.8 ps (8.6%), FF hold WNS +12.8 ps, standard-cell leakage
17,184.9 nW at TT and 1,386.6 um². Each pass kept its routed edits after one clean routing round with no own null
edit: 1,013 flavor steps, 35 downsizes, 42 flavor steps with a downsize and 14 removals; 14 hold cells considered and
none removed. The two change lists and reports were equal, and the bars were met with standard-cell leakage at TT
from 17,184.9 to 10,545.2 nW (-38.6%), func/SS setup WNS from 85.80 to 86.27 ps and area from 1,386.6309 to
1,382.3590 um². Commit 31b5acc after it changed the link bench's power-up arming, documents and records.

## Rehearsal at commit 02a5313 (alone on the machine)

`.ci/run` ran with CI=true and an empty HOME in a fresh clone of commit 02a5313, from an empty build folder, with
nothing else running. Since 44e65e0 the commits changed the link bench's power-up arming, the full block's
crossing list, the model check (not in CI), documents and records.

    ci: tools pass 1, resets pass 1, bench pass 35, tiny pass 117, unit pass 248 (933 tests), flow pass 846,
    spef pass 2, judge-start pass 111, faults pass 116, pass1 pass 716, coverage pass 0, pass2 pass 720,
    changes pass 0, judge pass 128, null pass 220, judge-null pass 96, bars pass 1; 1882 s in all
    17 passed, 0 failed

The pass's change list equals that of the rehearsal at 44e65e0 byte for byte, and the bars are the same to the last
digit (standard-cell leakage at TT from 17,184.9 to 10,545.2 nW, -38.6%). Later commits changed documents and
records only.
