# Workers against the judge on a null edit (basis of margins.spread_timer)

A pass now measures its own null-edit spread with its workers, while bar 2 takes the judge's. To see how far the two
timers disagree on that figure, the workers timed the frozen baseline and the null edit of run full-s4
(`build/cpu_core/full/null_s4`, 720 nets rerouted) one scene at a time:

    python3 tests/cases/cpu_core/tools/workers_wns.py tests/cases/cpu_core/strathspey_full.toml \
        build/cpu_core/full/null_s4 OUT

The judge's figures are those of runs cpu_core-start and cpu_core-null (signoff 1.6d), read with `strathspey
figures --json`. Setup WNS in ps:

| scene | workers start | workers null | workers change | judge start | judge null | judge change |
|---|---|---|---|---|---|---|
| func_SS | 110.684 | 109.306 | -1.378 | 110.684 | 109.306 | -1.378 |
| func_TT | 533.327 | 532.663 | -0.663 | 533.326 | 532.663 | -0.663 |
| func_FF | 706.852 | 706.364 | -0.488 | 706.852 | 706.364 | -0.488 |
| bus_SS | 991.578 | 991.941 | +0.363 | 991.578 | 991.941 | +0.363 |
| bus_TT | 1191.917 | 1192.210 | +0.293 | 1191.917 | 1192.210 | +0.293 |
| bus_FF | 1300.732 | 1300.930 | +0.198 | 1300.732 | 1300.930 | +0.198 |

The two changes agree within 0.0005 ps in every scene, and TNS is zero on both sides. At the worst endpoint of each
scene the workers' slack equals the judge's to the printed digit, so the one-picosecond timer margin comes from other
endpoints. `margins.spread_timer` is therefore 0.1 ps, the difference rounded up to a tenth. Only one null edit
and one block were measured; a design whose worst endpoint sits on a path where the two timers differ (an SRAM
pin, say) could show more.

## Second measurement and the value 0.01 ps

Run full-s6 (`runs/cpu_core/full_pass_s6.md`) made its own null edit twice over about 700 nets, and the judge
(run cpu_core-s6-null2) timed the second. The judge's spreads equal the workers' to the printed digit (func_SS 2.15
against 2.05 + 0.1, func_TT 0.60 against 0.596, func_FF 0.42 against 0.422). `strathspey compare` reads the judge's
figures from `report.json` at full precision, so no rounding of the printed figures enters bar 2. With 0.1 ps the
multiplier register input of that run fell 0.08 ps short at func_FF, and the pass fell back, while the judge found
the same routed database inside bar 2 by 0.02 ps. The value is therefore the measured difference rounded up to a
hundredth of a ps, 0.01 ps, twenty times the largest difference seen. It is still measured on one block only.
