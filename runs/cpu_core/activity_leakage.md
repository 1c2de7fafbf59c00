# Workload duties on the full-size start

The judge's power check of run full-s7's start (cpu_core-start, signoff 1.6d) writes every pin's toggle rate and
duty to `activity/activity.tcl`. We turned it into `set_power_activity` lines with the committed generator and
surveyed the start with them as `power.activity` (code of commit 6e87600, the start of run full-s7):

    python3 tests/cases/cpu_core/tools/judge_activity.py build/signoff/cpu_core-start/activity/activity.tcl \
        --out full_start_sta.tcl
    python3 -m strathspey survey full_activity.toml --out survey_activity --judge build/signoff/cpu_core-start/report.json

`full_activity.toml` is `tests/cases/cpu_core/strathspey_full.toml` with absolute paths and a `[power]` table.

    activity .../full_start_sta.tcl (tcl, SHA-256 a375e8aed36c): 146059 names, 146059 found in the design,
      144908 state pins with a duty from the file, 42172 instances weighted by their states

| figure | standard-cell leakage at TT (nW) | against the judge |
|---|---|---|
| the judge (cpu_core-start) | 89,002.8 | |
| survey without `power.activity` (run full-s7) | 97,261.4 | +9.3% |
| survey with `power.activity` | 89,002.8 | 0.0% (89,002.81 against 89,002.81) |

With the duties, the saving of one flavor step on every cell alone falls from 75,043 to 68,538 nW (77.2% and
77.0% of the standard-cell leakage). No pass has run with the duties, so whether the weighted ranking changes what a
pass saves under the judge is not measured, and the judge's duties are those of the start's netlist.
