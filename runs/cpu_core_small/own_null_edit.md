# Reduced pass with the own null edit (run small-own1)

The first pass with the own null edit (specification, Own null edit) ran on the reduced start that CI builds,
with the code of commit 4186938 and `tests/cases/cpu_core/strathspey_small.toml`:

    python3 -m strathspey recover tests/cases/cpu_core/strathspey_small.toml --out build/small_own1

It was started by hand without `CPU_CORE_PERIOD_PS`, so the SDC kept its default core period of 1650 ps instead
of the 1000 ps that CI sets (func_SS WNS 734.4 ps at the start, not 84.4). The same edited bus-mode endpoints as in
the CI rehearsals were the worst after routing, so the run exercises the rule on the case that made every earlier
reduced pass fall back, but its figures are not those of CI. The machine was shared with a full-size pass, a CI
rehearsal and other work (load 13 to 20 on 15 cores).

## What the post-route check did

    after routing round 1, strict: 5 endpoints under their levels (5 edited) and 0 pins over a limit; worst
      u_core.u_bus_interface.bus_req_addr\[16\]$_DFFE_PP_/D at bus_FF setup 1356.44 ps for 1356.63, ...
    own null edit after round 1: 82 nets, clean; widest WNS allowance 0.94 ps at bus_SS
    after routing round 1, with the own allowance: 1 endpoints under their levels (1 edited) ...; worst
      u_core.u_icache.g_way\[0\].u_tag/addr_in[1] at func_TT setup 919.70 ps for 919.76
    after routing round 1: 0 flavor repairs, 1 geometric reverts, 0 unresolved
    after routing round 2, strict: 4 endpoints under their levels (4 edited) ...
    own null edit after round 2: 85 nets, clean; widest WNS allowance 0.82 ps at bus_SS

Round 2 passed with its own allowance, so routing ended there. The icache tag SRAM's address pin is the func_TT
worst endpoint, since the SRAM's timing does not scale with the corner, and its scene's own spread (0.03 ps) left no
allowance after `spread_timer`.

| scene | own spread round 1 (ps) | allowance | own spread round 2 (ps) | allowance |
|---|---|---|---|---|
| func_SS | 0.058 | 0 | 0.082 | 0 |
| func_TT | 0.033 | 0 | 0.030 | 0 |
| func_FF | 0.134 | 0.034 | 0.133 | 0.033 |
| bus_SS | 1.035 | 0.935 | 0.925 | 0.825 |
| bus_TT | 0.832 | 0.732 | 0.697 | 0.597 |
| bus_FF | 0.784 | 0.684 | 0.630 | 0.530 |

TNS was zero in every scene at the start and after routing.

## Result

The pass kept its routed edits: 12 downsizes, 32 flavor steps with a downsize, 22 buffer removals and 933 flavor
steps. The tool's standard-cell leakage at TT went from 17,954.9 to 12,022.5 nW (-33.0%) and the standard-cell area
from 1,378.35 to 1,375.10 um². It counted 10 hold cells and removed none (3 kept with `hold_margin`, 7 with
`no_slack`). The fresh verification was clean.

| step | seconds |
|---|---|
| check | 78 |
| load | 65 |
| decision rounds | 541 |
| routing (two rounds) | 1,620 |
| post-route checks | 191 |
| own null edits (two) | 1,454 |
| final flavor round | 357 |
| verify | 104 |

Each null edit took as long as a routing round (10 and 14 minutes), because the detailed router again visits the
whole die. The judge was not run on this output; the CI rehearsal runs it on a pass at the CI period.
