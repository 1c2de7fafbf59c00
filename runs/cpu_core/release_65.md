# Release chain on the 65% baseline (run release-65)

`make cpu_core-release` ran from a clean clone and an empty build folder on this 15-core, 47 GB machine, beside
helpers' simulations, a bounded model check and two CI rehearsals. The clone was made at commit 22d0c54, after the
RTL mends, and pulled to 7bcb7f4 before the route stage (the slew margin of `flow/post_grt.tcl`, from run trial64)
and to 99a9c83 during the pass (the crossing list). No input of the pass changed between those commits. A first start
at commit d2986f5 was stopped after its synthesis, when a review found the power-up fault of
`runs/cpu_core/rtl_mends.md`.

| step | start (UTC) | time |
|---|---|---|
| flow (`make cpu_core-full`) | 02:38:51 | 2 h 7 min |
| parasitics, judge on the start, pass | 04:45:52 | judge 17 min, pass still in its verify step at 06:20 |
| survey, null edit, judge on the output and on the null edit, bars | after the pass | |

## Baseline

The flow and the judge on the start are recorded in `runs/cpu_core/baseline.md`: 65.4% utilization, setup WNS
+138.5 ps at func/SS (8.4%), FF hold WNS +8.2 ps, standard-cell leakage 71,137.5 nW at TT and 5,566.6 um² of
standard cells. The judge's crossings check failed on two names of the crossing list that this layout no longer has
and passed once they were taken out. Since `make cpu_core-release` stops when a judge fails, the steps after the
pass are started by hand with the same make targets (`cpu_core-full-survey`, `cpu_core-full-null`,
`cpu_core-full-judge-output`, `cpu_core-full-judge-null`, `cpu_core-full-compare`).

## The pass

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_full.toml --out build/cpu_core/full/pass

The pass started at 04:47, beside the judge on the start until 05:05 and the CI rehearsal's passes and judges until
05:20. It loaded the start in 4.4 minutes and ran its 15 decision rounds from 04:55 to 05:33 (37.9 minutes, against
the specification's 20 and run full-s7's 17.4 on a quieter machine on the old layout): 1,984 moves admitted in round
1 and 67 in round 15, with workers' timing dumps taking 1,254 s and the controller's planning 420 s of it. Its first
routing round started at 05:33.

Routing round 1 ended clean at 05:57 (0 markers, 0 opens, 0 unrouted) after 24 minutes, 1,273 s of it in the
router. The strict check after it took 2.5 minutes and found nothing that sent the pass to its own null edit, so
the final flavor round followed at 06:00. It ran 15 rounds (51 moves admitted in the second, 6 in the twelfth) and
took 19.3 minutes against the specification's 3, and the pass's verify step started at 06:19.

The work landed while the verify step ran. The pass's summary, the null-edit reroute, the judge on the output and
on the null edit, and the bars had not been made on this baseline, so no bar is shown for it yet.

The release chain's process tree peaked at 24.78 GB while the judge on the start ran beside the pass's workers.
