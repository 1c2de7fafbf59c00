# Reduced core: decision rounds with three trims per endpoint (pass7, lost)

Pass7 ran `make cpu_core-small-pass` on the reduced start that CI builds, with the code of commit fece0ed, on a
machine shared with two other passes. It is the first pass with the trim schedule of the specification's "Trims"
section: an endpoint gets at most three trims a round (the estimate's culprits among the latest batch, then every
move on its traced paths, then every associated move).

Its decision rounds ran from 12:13:53 to 12:27:08 by its progress log, 13 minutes, where pass6 on the older
reduced start had taken 23 with the doubling chase. The first round's trim took back 301 moves for 46 endpoints,
and no round needed more than two trims.

The machine was replaced during the pass's routing round, and every file of the run was lost with it. So there
is no change list, report or judge run of pass7, and the 13 minutes are a reading of the log while it ran, not a
kept figure. Pass8, with the code of commit 670695b, was lost the same way before its decision rounds ended.
The two starts differ (pass6 ran on the start built before the flow kept 10% of every slew and capacitance limit),
so the comparison of the two times is rough.
