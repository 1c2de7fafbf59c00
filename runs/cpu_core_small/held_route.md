# Reduced core: detailed routing with the unchanged wires held

A routing round hands its edits to `detailed_route`, which works over the whole die in its first iterations however
few nets lost their wires. We tried to make the router see only the changed nets. Every net that still has its wire
after the incremental global route was made a special net for the length of `detailed_route`, with its wire copied
as special wires, and was turned back afterwards. The method is the one that `signoff help closing` gives under
ECOs for holding wires. It routed only the changed nets, but the router did not check its new wires against the
held ones for every rule, and on the reduced core it saved a factor of 1.5 to 2 at best. It is not adopted, and
`eco.tcl` is unchanged.

## Method

The held variant is an unset session option, `session(held)`, of the `eco.tcl` of commit d92775c, reverted in the
commit that adds this record. Before `detailed_route` it does this for every signal net that has a wire:

| step | why |
|---|---|
| copy each wire segment and via into a new special wire, shape type STRIPE | the router reads a special net only from its special wires, and it extends a box of shape type NONE by half its width |
| detach the wire, and attach it again after the route | the router destroys the wire of every net when it writes its result, special or not |
| clear the preferred access points of the net's pins | otherwise the router crashes (SIGSEGV in `dbITerm::setAccessPoint`) after its last iteration, because it leaves a held pin pointing at an access point that it freed |
| save and clear the net's guides, and make them again afterwards | the router stops with DRT-0218 on a special net that has guides |

Any error or any violation left by the router fails the round. The round's own check then runs as usual
(`route.tcl`: the router's checker at three tilings, opens traced from the net shapes, extraction).

Two blocks were used, each with 4 threads on a machine shared with other runs (load average 10 to 32 on 15
cores), so the times carry some noise and the CPU times are given too:

| block | instances (with fill) | routed signal nets |
|---|---|---|
| tiny fixture (`build/tiny/tiny_alu.odb`) | 2,358 | 1,225 |
| reduced core, 1000 ps start of about 10,000 cells (`small_p1000`, `6_final.odb`) | 24,172 | 10,220 |

Two kinds of edit were routed. A null edit destroys the wires of randomly chosen signal nets (`eco_reroute`). An
ECO downsizes cells to the next narrower drive of their family and flavor (another width, so they are legalized)
and removes buffers, in one `eco_route`, as a pass does. Clock-tree cells were left out.

## Results

"Detailed step" runs from the end of the global route to the written database, so it contains pin access, the
router's iterations and, for the held variant, the copying and restoring (70 to 85 s on the reduced core).

| block, edit | method | detailed step (s) | pin access (s) | iterations (s, CPU s) | router's last count | checker markers | opens | nets changed (outside the edit) |
|---|---|---|---|---|---|---|---|---|
| tiny, 50 nets | plain | 151 | 27 | 122, 223 | 0 | 0 | 0 | 55 (5) |
| tiny, 50 nets | held | 45 | 2 | 41, 84 | 0 | 0 | 0 | 50 (0) |
| tiny, 50 nets | plain with `-no_pin_access` | 108 | none | 106, 189 | 0 | 0 | 0 | 55 (5) |
| tiny, 12 downsizes and 6 removals (38 nets) | plain | 186 | 23 | 161, 395 | 0 | 0 | 0 | 46 (8) |
| tiny, same ECO | held | 41 | 2 | 37, 72 | 0 | 4 | 0 | 38 (0) |
| tiny, same ECO | plain with `-no_pin_access` | stops with DRT-0218 | | | | | | |
| reduced, 200 nets | plain | 966 | 170 | 784, 2,724 | 0 | 0 | 0 | 217 (17) |
| reduced, 200 nets | held | 477 | 75 | 392, 1,346 | 0 | 8 | 0 | 200 (0) |
| reduced, 600 nets | plain | 770 | 121 | 640, 2,303 | 0 | 0 | 0 | 633 (33) |
| reduced, 600 nets | held | 513 | 62 | 443, 1,615 | 0 | 17 | 0 | 600 (0) |
| reduced, 40 downsizes and 20 removals (126 nets) | plain | 1,089 | 154 | 923, 3,345 | 0 | 0 | 0 | 162 (36) |
| reduced, same ECO | held | stopped at 834 s | 33 | 1 violation from iteration 5 to 17 | | | | |
| reduced, same ECO | held, `-droute_end_iter 4` | fails at 370 s | 25 | 333, 1,193 | 3 | | | |

The checker's markers on the held results all lie between a rerouted net and a held one, and the router had
counted none of them:

| run | markers |
|---|---|
| tiny ECO | Corner Spacing M2 (3), Short M2 (1) |
| reduced, 200 nets | Corner Spacing M2 (8) |
| reduced, 600 nets | Corner Spacing M2 (12) and M4 (1), EOL keep-out M4 (3), EOL spacing M4 (1) |

On the held result of 200 nets, `drt::check_drc` over a 1.4 um box reports the Corner Spacing marker between
`_03725_` and `_05663_` when both are ordinary nets, and nothing when `_05663_` is held again as a special net. The
start has the same M2 shapes at the two line ends, and the rerouted net is now only 64 nm long there. So the
router's rule engine leaves such checks out against a special signal net, as it does against the supply grid. The
shape type does not matter (STRIPE, RING, FOLLOWPIN, IOWIRE, COREWIRE, BLOCKWIRE, FILLWIRE and DRCFILL all hide the
marker).

The ECO on the reduced core shows the other weakness. With 4 iterations the router still had two M2 shorts, for
example between `u_core.u_pipeline.e_pc[11]` (rerouted) and `e_pc[12]` (held), and a cut spacing violation on V5 at
the SRAM pin of `net1037`. Given the time, it got down to 1 violation and stayed there from iteration 5 to 17,
each stubborn-tile iteration taking about a minute. The plain route of the same ECO ended clean. It left
`e_pc[12]` as it was, but it was free to move other wires and changed 36 nets outside the edit.

Parasitics of the rerouted nets stayed close in both methods. Their total capacitance against the start changed by
-0.9% (plain) and -1.5% (held) for 200 nets, and by -0.9% and -2.0% for 600 nets. On the tiny ECO the 38 rerouted
nets have 37.0 fF after the plain route and 35.9 fF after the held one, within 0.52 fF a net. Every finished run
had all its nets connected. DRT-1231 occurred in no run. The kit has no antenna rules, so antennas were not
checked.

A plain reroute of the same 50 nets on the tiny held result ran clean (97 s of iterations, 55 nets changed), so
the pin access data that the held variant leaves behind serves a later round. This was not tried on the reduced
core.

## Where the time goes

Even with 10,000 of the 10,220 nets held, iterations 0 and 1 build a worker for every tile of the die. On the tiny
fixture each of the 16 workers of iteration 0 (7 by 7 global-routing cells) spent 1 to 4 s in its set-up
(`-verbose 2`), and with the copies of the held wires removed altogether iteration 0 still took 13 s, against 18 s
with them. Holding wires removes most of the pin access and the work on unchanged nets, but not this floor. That is
why the gain shrinks from a factor of 3 to 4 on the tiny fixture to 1.5 to 2 on the reduced core.
`detailed_route` of this OpenROAD has no option that limits it to a region. `-droute_end_iter` only cuts the later
iterations, which are the cheap ones. `-no_pin_access` saved the 27 s of pin access on the tiny null edit with the
same result, but it cannot route an edit that changes a cell.

## Commands

The scripts are in `runs/cpu_core_small/held_route/`. The held runs need the `eco.tcl` of commit d92775c with its
`route.tcl` in one folder, named by `STRATHSPEY_TCL`.

    H=runs/cpu_core_small/held_route
    DB=$OUT/start.odb        # a copy of small_p1000/results/asap7/cpu_core_small/base/6_final.odb
    DB=$DB OUT=$OUT/inventory.tsv openroad -no_splash -no_init -exit $H/inventory.tcl
    python3 $H/edits.py $OUT/inventory.tsv reroute 200 1 $OUT/n200.txt
    echo "eco_reroute $OUT/n200.txt" > $OUT/n200.body
    python3 $H/edits.py $OUT/inventory.tsv eco 40 20 1 $OUT/eco.body
    $H/check_start.sh $DB $OUT/start_check
    $H/run.sh $DB $OUT/n200_plain 0 4 $OUT/n200.body
    $H/run.sh $DB $OUT/n200_held 1 4 $OUT/n200.body
    EXTRA='set session(held_end_iter) 4' $H/run.sh $DB $OUT/eco_held 1 4 $OUT/eco.body
    python3 $H/analyze.py $OUT/start_check $OUT/n200_plain $OUT/n200_held

The tiny runs used the same commands with 50 nets and an ECO of 12 downsizes and 6 removals. The plain run with
`-no_pin_access` overrode `eco::detailed` through `EXTRA`. The held ECO on the reduced core without an iteration
limit was stopped by hand.

## Left open

- The judge's layout checks were not run on any of these results. The router's own checker found the markers.
- Holding only the nets far from the rerouted ones, and leaving the near ones as ordinary nets that the router
  checks and may move, was not tried. It cannot beat the held times above.
- Routing a cropped copy of the die around the changed nets was not tried either. The edits of a pass lie all
  over the core, so the crop would cover most of it.
