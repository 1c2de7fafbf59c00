# Where a reduced pass spends its time (profiled)

One pass on the CI start (the start that the rehearsal of commit 7f21e64 built), code of commit 4352829, ran under
Python's cProfile: `python3 -m cProfile -o profile_pass.prof -m strathspey recover
tests/cases/cpu_core/strathspey_small.toml`. It gave the same change list as the rehearsal's passes, byte for byte,
and fell back after two routing rounds as they did. The profiler slows the controller's own Python, so its steps
read longer than in the rehearsal, while the router's and the workers' time is theirs.

| step | profiled (s) | rehearsal pass1 (s) |
|---|---|---|
| check | 88 | 60 |
| load | 52 | 54 |
| decision rounds | 465 | 314 |
| routing (two rounds) | 1,123 | 1,097 |
| post-route check | 78 | 66 |
| fallback (its own decision rounds) | 452 | 273 |
| verify | 101 | 82 |

Inside both sets of decision rounds (873 s under the profiler), 599 s went to `read_timings`, 44 calls of
13.6 s: 311 s waiting for the six workers to write a full timing dump after every apply, trim and revert, and
288 s parsing those dumps in Python (`SceneTiming.from_file`, 9.6 million row conversions). Planning took 237 s
over 30 rounds (7.9 s a round) and settling 168 s. Routing is two whole-die detailed routes of about 9 minutes.

So, after the router, the largest cost is the full timing dump and its parse after every change, which a pass
could replace by asking the workers only for the endpoints and pins that the change can reach. The fallback
repeats the decision rounds from the start. Neither was changed here; the full-size pass of run full-s4 showed
the same shape (44 minutes of decision rounds, 43 of fallback).
