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
