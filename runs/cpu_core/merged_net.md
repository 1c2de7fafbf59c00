# Merged-net estimate of a removed buffer at full size

When the tool removes a buffer, the worker moves the buffer's loads onto its driver's net and times that merged net
on a pi model and Elmore delays built from the timer's reduced models of the two old nets, until the net is routed
and extracted. The first full-size pass (run full-s3, `runs/cpu_core/full_pass.md`) left 83 pins over the 320 ps
slew limit at SS after its routing round, where the start had none. We traced all 83 to the nets of three removed
buffers, and found that the merged-net model left out the series resistance of the two wires.

| removed buffer | round | merged net | driver | loads kept | loads moved | pins over 320 ps after routing |
|---|---|---|---|---|---|---|
| `place3371` | 11 | `_35488_` | `_64423_` (AND3x4_R) | 26 | 28 | 33 |
| `place3363` | 3 | `net3363` | `place3364` (BUFx3_R) | 39 | 25 | 30 |
| `place3358` | 3 | `net3358` | `place3359` (BUFx5_R) | 44 | 39 | 20 |

## What was measured

We ran three OpenROAD sessions of the func_SS worker, one at a time, each at about 1.4 GB. Two replayed the pass's
81 edit files (15 rounds and their trims) on the start database with its SS parasitics, once with the old model and
once with the new one. The replay with the old model gives the same slew at all 145,785 pins as the pass's own dump
after round 15 (setup slack within 0.11 ps), so it stands for what the pass saw. The third session read the routed
database of round 1 with its SS parasitics. A small script computed the Elmore delay and path resistance of each
net from the SPEF, and it agrees with the timer's reduced models (40.35 ps to `place3371/A` at the start, 110.95 ps
to `_64462_/C` after routing).

Other edits on these nets are not the cause. The driver `_64423_` and the 50 gate inputs of its merged net were
never edited. Of the four other buffers on the net, only `place3374` changed after the removal (BUFx3 to BUFx2 in
round 12), which makes the net lighter. `place3364` went from L to R in round 2, before `place3363` was removed, so
the estimate already held it. Drive strength is not the cause either. `_64423_` drives 49.8 fF after routing
against its 184 fF limit, and its own output slew is 215 ps (228 ps estimated). The remaining 142 ps at the far
loads come from the wire.

Nor is the timer. We set the routed nets' reduced pi models and Elmore delays back by hand
(`sta::set_pi_model_cmd`, `sta::set_elmore_cmd`) and timed again. Every one of the 145,785 pins kept its slew and
every arc its delay exactly, so the timer degrades the slew along a wire of a set model just as it does on detailed
parasitics, and the error lies in the numbers of the model.

The numbers at the worst pin, `_64462_/C`, rise, SS:

| figure | `_35488_` at the start | `net3370` at the start | merged, old model | merged, new model | both wires in series | routed |
|---|---|---|---|---|---|---|
| capacitance, wire and pins (fF) | 31.9 | 21.2 | 52.4 | 52.4 | 52.4 | 49.8 |
| path resistance (ohm) | 2,524 to `place3371/A` | 976 | none | 2,520 taken to the buffer | 3,500 | 3,805 |
| Elmore delay (ps) | 40.4 to `place3371/A` | 9.7 | 49.7 | 101.9 | 101.9 | 110.9 |
| wire delay from `_64423_/Y` (ps) | | | 49.6 | 98.5 | | 105.2 |
| slew (ps) | | | 263.6 | 345.8 | | 356.9 |

The routed net is the two old wires in series, routed a little shorter (21.7 fF of wire against 24.2 fF, and 7,779
ohm of segments against 8,019).

## Cause

Elmore delays of wires in series do not add. The old model gave a moved load the delay to the buffer's input plus
its delay on the output net, 40.4 + 9.7 = 50.0 ps. On the merged net the output net's 20.7 fF (its 21.2 fF less the
buffer's input pin) also charges through the 2,524 ohm from the driver to the buffer, which adds 52.2 ps. The loads
that stayed on the input net kept their old Elmore delays, although they see the same 20.7 fF through the part of
their path that they share with the buffer (`_64963_/C` went from 39.6 ps of wire delay in the estimate to 91.2 ps
after routing).

## Fix

The worker now adds the series term (`sw::merged_model` in `strathspey/tcl/worker.tcl`). The reduced models carry
no resistance, so the path resistance to a pin is taken as 2 T / C of its old net, as for a uniform wire. A load of
the input net is charged the shorter of its own path and the buffer's, which is the most the two can share. Over
the 128 removals of the pass whose nets we could find in the SPEF, 2 T / C came to 0.49 to 1.99 times the extracted
resistance to the buffer. We also computed the Elmore delays with the exact resistances from the SPEF, and against
the routed merged nets they came no closer, because the router builds a new tree for the merged net.

| Elmore delay at the worst moved load of each of 128 merged nets | routed less estimate, median (ps) | mean distance (ps) | largest under-estimate (ps) |
|---|---|---|---|
| old model | 1.6 | 6.2 | 60.9 |
| exact resistances, both wires in series | -1.5 | 5.5 | 22.8 |
| new model, 2 T / C | -2.9 | 6.0 | 19.5 |

Slew at the worst pin of each net, estimate before routing against the routed database:

| merged net | pin | old estimate (ps) | new estimate (ps) | routed (ps) |
|---|---|---|---|---|
| `_35488_` (`place3371`) | `_64462_/C` | 263.6 | 345.8 | 356.9 |
| `net3363` (`place3363`) | `_65521_/C` | 314.8 | 357.1 | 344.2 |
| `net3358` (`place3358`) | `_66129_/C` | 292.0 | 318.1 | 334.6 |

Over all 2,222 pins of the 137 merged nets, the routed slew less the estimate went from a median of -6.5 ps and at
most +98.1 ps with the old model (moved loads) to a median of -15 ps, +25 ps at the 99th percentile and at most +39
ps with the new one. With the new model the check after a batch would have found `place3371` and `place3363` over
the limit and trimmed them. It would also have trimmed `place3193`, `place3872` and `place3125`, whose nets the
estimate puts up to 14.6 ps over the limit and the router left under it. At func_SS the new model moves the setup
slack of 1,892 endpoints by more than 1 ps and leaves WNS at 111.09 ps, and on those endpoints the mean distance to
the routed slack falls from 15.5 to 10.9 ps.

`test_merged_net_tiny.py` removes the buffer of the tiny block with the most load behind the longest input wire
(`place265`), joins its two extracted wires into one net in the SPEF, and times that with the buffer gone from the
database. The delay that each pin gains must lie within 0.49 and 1.99 times what it gains on the joined wires. The
worker before the fix fails it (11.1 ps to `_1465_/A` against 18.5 ps on the joined wires), and the fixed worker
gives 19.9 ps.

## Still open

`place3358` stays 1.9 ps under the limit in the new estimate and routes to 334.6 ps, because the router made
`_66129_/C`'s path longer (3,424 ohm against 3,128 at the start). Only a limit margin on the pins of merged nets in
the check after a batch would stop it before routing. In this pass a margin of 2 ps would have refused 7 of the 137
removals and 10 ps would have refused 12, and either would have left no merged net over the limit after routing.
That check belongs to the engine's trimming, which we did not change. The admission estimate of a removal cannot
carry such a margin usefully, because it keeps each moved load's old wire degradation behind the driver's new slew.
By our hand reckoning of its formula from the round-10 dump, it puts `_64462_/C` near 230 ps. Until then, the
post-route check reverts such a removal for the second routing round.

## What was not checked

No pass or routing round has run with the new model. The replays apply the pass's own edits, so they do not show
the trims that the new model would cause or the decisions that would follow. Only func_SS was replayed. Nine
removals whose net names hold escaped brackets were left out of the SPEF comparison. `report_dcalc` printed nothing
in these sessions, so the delay calculator's name was not read, and the identity of set and detailed models stands
in for it. The tiny tests that run the router (`test_reroute_tiny.py`, `test_spec_reroute_tiny.py` and
`test_spec_in_place_swaps_tiny.py`) were not run, because they start a detailed route.
