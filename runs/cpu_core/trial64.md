# Trial of the full flow at 65% utilization (run trial64)

Before the mended RTL was ready, the full flow ran once with the RTL and flow of commit c8daff3 and
CORE_UTILIZATION 64 in place of 58, to learn whether the core period of 1650 ps still lands the start inside the
window of 5 to 10% and whether the denser layout routes clean. It ran on 8 cores beside helpers' simulations and
a CI rehearsal, and took 107 minutes (synthesis 232 s, floorplan 215 s, placement 762 s, tree 324 s, bus step
102 s, routing 4,620 s, finish 344 s).

The floorplan gave a core of 13,254 um² at 64.4% with the SRAMs counted, and the finished layout reported 8,674
um² of cells, 65.4%. The judge (signoff 1.6d, `--only timing`, run cpu_core-trial64) passed slack, corners,
parasitics, constraints, clocks, exceptions and the SDC checks:

    figures: period_ns=1.65 setup_slack_ns=0.1011 hold_slack_ns=0.013994 timed_endpoints=11600

so setup WNS at the slow corner was +101.1 ps, 6.1% of the period, inside the window. It failed electrical:

    fail slew/func/SS: 4 pins over; worst _56434_/A 0.3216 ns (at most 0.32), _56418_/A 0.3216 ns (at most 0.32)

All four pins are loads of one net, `net3441`, which a placement buffer (BUFx5, `place3442`) drives to 45 OR3
gates. The repair after global route had kept 10% of every slew limit in hand, so detailed routing made this net's
slew more than 11% worse than the global route's estimate. `flow/post_grt.tcl` now keeps 20% of the slew limit
(commit 7bcb7f4), and the new baseline's flow used it. The period was left at 1650 ps.
