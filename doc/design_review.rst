Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below comes with the case that shows it, and the plan was fixed before the code was written.
A second round of cases was worked through the plan later (rows S1 to S4). Rows S5 and S6 come from runs of the
tool on the reduced core, and rows S7 and S8 from the first full-size pass. Rows S13 to S21 come from reading what
had landed after the full-size pass of ``runs/cpu_core/full_pass_s4.md``. Rows S22 to S31 come from a review of
two specification changes (workload activity and a scene's rounding) by a reviewer who saw only the requirements
and the specification. Rows T1 and T2 come from a review of the CPU core test block's new reset scheme
(``doc/cpu_core.rst``, Resets) from power-up states. A row stays open until the test or run that covers it exists and
passes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ORFS buffers every port, so an input such as ``bus_rdata[5]`` carries a BUFx2 with hundreds of ps of slack.
       Removing it breaks the judge's rule that every switching port has a buffer.
     - high
     - A buffer with a top-level port on its input or output net is never removed (reason ``port_buffer``). Its
       flavor and size can still change.
     - ``test_engine.py::test_port_buffers_are_never_removed`` (passes); the judge's electrical check on the
       full-size output (open)
   * - R2
     - An SS endpoint at ``WNS0 + 2 ps`` with no edit in its cones loses 2 ps when its neighbours are rerouted. If
       flavors only changed after routing there was nothing to restore, and an unedited FF hold endpoint at 3 ps
       going to -1 ps needs a slower cell, not a faster one.
     - high
     - Flavor moves are chosen before routing too. After routing, an unedited endpoint is held to its setup floor
       less the scene's null-edit spread and to a hold slack of zero, and is repaired by flavor alone (faster for
       setup, slower for hold).
     - ``test_pass.py::test_unedited_setup_drop_repaired_by_faster_flavor``, ``..._hold_drop_repaired_by_slower_flavor``
       and ``..._drop_within_spread_is_accepted`` (engine level), the R2 tests of ``test_pass_control.py`` (pass
       control, stand-in workers), ``test_post_route_repair.py`` (flavors before geometric reverts, on edited and
       unedited endpoints); the null-edit reroute of the reduced core, spread 1.79 ps at most
       (``runs/cpu_core_small/pass_with_fix.md``); the null-edit reroute of the full core (open)
   * - R3
     - The last routing round left a marker or an open in the output, and extracting after the last write dropped
       the router's patches. Step 8 only checked timing.
     - high
     - The hand-off writes the database and DEF before extraction. Step 8 runs the router's checker and
       ``check_placement`` in a fresh process. A marker or open after the last round makes the pass fall back to the
       start database with flavor moves alone, and every geometric edit is reported ``reroute_failed``.
     - ``test_pass.py::test_routing_failure_falls_back_to_flavor_moves`` (passes, with a stand-in router); a
       planted routing failure on the reduced block (open); the judge's routing check on the full-size output (open)
   * - R4
     - The runtime budget either counted detailed routing or left the reload of six workers unpriced, so a pass
       came to 44 to 48 minutes.
     - medium
     - Only the router and the extractor are left out of the 40 minutes. The post-route check has its own budget
       line.
     - the step times of the full-size pass in ``runs/`` (open)
   * - R5
     - A pass that routes A, B and C, reverts C and routes again gave a list with A and B that replay routed in one
       go, so other nets were destroyed and the slack differed unchecked.
     - medium
     - The change list records the rounds in order with their routing steps and the router's thread count.
       ``replay`` ends with step 8's checks. CI runs the reduced pass twice and compares the lists byte for byte,
       and router repeatability is measured.
     - ``test_changelist.py::test_rounds_replay_in_pass_order`` and ``..._same_edits_in_any_order_give_the_same_bytes``
       (pass); two passes on the reduced core gave the same change list and report byte for byte
       (``runs/cpu_core_small/pass_with_fix.md``), and CI repeats that at every landing; replay of the full-size
       output judged against the pass's figures (open)
   * - R6
     - Per-pin budgets let one path's slack be spent several times: on a 15-stage path with 18 ps of room, five
       SL to L moves of 5.6 ps each saw the full 18 ps and 28 ps were spent.
     - medium
     - A batch propagates the estimated arrival changes of its admitted moves forwards, so that moves on one path
       add up and the path's room is spent once (see S1 for why the endpoint charge of the first fix was
       replaced).
     - ``test_engine.py::test_chain_room_is_spent_once`` (passes)
   * - R7
     - With downsizes ranked first, an SL INVx2 downsize (about 10 ps for 5 nW) took slack that its SL to L swap
       (3.4 ps for 9.2 nW) would have used better.
     - medium
     - All moves are ranked together, before routing, by leakage saved per weighted picosecond.
     - ``test_engine.py::test_flavor_beats_poorer_downsize`` and ``test_downsize_beats_poorer_flavor`` (pass)
   * - R8
     - No GDS matched the edited database, so the judge's DRC and LVS could not run on the output.
     - medium
     - The test flow streams the GDS from each judged database with the R, L and SL cell layouts.
     - the judge's drc and lvs on the full-size output (open)
   * - R9
     - A routing round was budgeted at 10 to 20 minutes, but an ASAP7 ECO route has stopped ten minutes in on a pin
       without an access point and needed 15 more.
     - medium
     - A routing round is budgeted at 25 minutes. The start clock is searched once and committed, and the judge's
       runs on the start and the null-edit reroute go side by side with the pass.
     - the baseline record (done); the release record with a full-size pass (open)
   * - R10
     - The leakage headroom was overstated. With INVx1 leaking about 0.05, 0.5 and 5 nW in R, L and SL at TT, an
       eighth of the SL leakage moved to L meets 10% only if SL carries 89% of all leakage.
     - medium
     - The headroom is ``f >= 0.11 / S`` for a share S of leakage in SL. The baseline record gives the flavor mix,
       the slack histogram and the leakage that the floors allow to be saved, before the tool is tuned.
     - the baseline record of the core, ``runs/cpu_core/baseline_s10.md``: SL carries 62.9% of standard-cell leakage, and
       one flavor step that fits alone on 9,435 cells would save 75.9% (done)
   * - R11
     - The reduced stock flow, a pass with routing, the judge and three planted faults that each rebuilt came to 22
       to 28 minutes of CI.
     - medium
     - Planted faults run side by side on the already built start, without a new flow or route.
     - CI's own timing (open)
   * - S1
     - Charging each move to every endpoint of its cone locks whole cones. The worst SS endpoint E has a floor equal
       to its start slack, so its budget is 0. A cell X with 200 ps of slack whose only path to E is a short side
       path is refused in every round, and so is the rest of E's fan-in cone, reported wrongly as ``no_slack``.
     - high
     - Each endpoint's floor becomes a required-time adjustment propagated backwards over the arcs, and a batch
       propagates estimated arrival changes forwards. An endpoint is charged only for the change of its worst
       arrival.
     - ``test_engine.py::test_side_path_cell_is_admitted`` (passes)
   * - S2
     - A mode's SDC holds ``set_max_delay 300 -through u_buf/Y``. Removing u_buf drops the constraint silently, the
       path falls back to the 800 ps cycle, later flavor moves slow it to 400 ps, and neither the fresh workers nor
       the judge can see it.
     - high
     - A buffer whose instance, pins or nets any mode's SDC names is never removed (``sdc_reference``). Fresh
       verification fails if an SDC object that resolved at the start no longer resolves.
     - ``test_engine.py::test_sdc_referenced_buffers_are_kept`` and the S2 tests of ``test_pass_control.py``,
       including a routed net renamed under an SDC name, caught at step 8 (pass)
   * - S3
     - U drives buffer B and gate S, and S leads to endpoint E. Removing B puts B's loads on U, E breaks its floor,
       and reverting moves in E's fan-in cone (U and S) never reaches B. After routing E counts as unedited and the
       removal stays.
     - high
     - Each geometric edit is associated with the whole fan-out cone of every driver whose net it changes, clock
       drivers included, for trimming, for the edited test after routing and for post-route reverts.
     - ``test_pass.py::test_sibling_of_a_downsized_cell_counts_as_edited`` and
       ``test_trim_reverts_the_move_that_changed_a_drivers_net`` (pass)
   * - S4
     - An unedited FF endpoint at +2 ps of hold, all R already, moves to -3 ps in the last routing round. The only
       repair allowed is a slower flavor and none exists, so step 8 fails after up to 50 minutes of routing. A
       capacitance violation from a longer wire is stuck the same way.
     - high
     - Any setup, hold, slew, capacitance or fanout failure left after the last routing round, as well as a marker
       or open, makes the pass fall back to the start database with flavor moves alone.
     - the S4 tests of ``test_pass_control.py``: a hold drop on an all-R path and a capacitance violation after the
       only routing round both fall back to flavor moves (pass, with stand-in workers and router)
   * - S5
     - On the reduced core two register inputs fed from an SRAM sat at 16.1 and 14.4 ps before routing. Routing
       changed 2,725 nets for 151 rerouted and took up to 3.4 ps from them. They stayed far above their floor of
       3.25 ps, but under the floor plus the timer and macro margins (14.15 ps), so the post-route check sent the
       pass to a second routing round, whose one geometric revert gave nothing back, and then to the flavor-only
       fallback.
     - high
     - After routing, an edited endpoint is held to its floor plus the timer margin, since the workers then time
       the extracted layout with the judge's derates. The macro and router margins stay with the estimates of the
       decision rounds. A broken edited endpoint takes faster flavors on its path before any geometric revert.
     - ``test_post_route_levels.py`` and ``test_post_route_repair.py`` (pass); the reduced pass of
       ``runs/cpu_core_small/post_route_fallback.md`` shows the case; the reduced pass of
       ``runs/cpu_core_small/pass_with_fix.md`` passes the check with one routing round (done)
   * - S6
     - A routing round made its flavor swaps inside the incremental global route. The global router marked every
       net of a swapped cell dirty and dropped its detailed wires, so on the reduced core 4,100 nets reached the
       detailed router without wires for 151 that the edits had destroyed. The router then routed them all again
       (27 minutes), changed 2,725 nets, and the null-edit reroute had to destroy all 2,725 to match.
     - medium
     - A swap to a master with the same footprint and pin shapes is made before the incremental global route, so
       its nets keep their wires and the detailed router's incremental mode leaves them alone.
     - ``test_spec_in_place_swaps_tiny.py`` (pass; four of its six tests fail on the previous ``eco.tcl``); the
       reduced pass of ``runs/cpu_core_small/incremental_route.md`` changes 162 nets in a 20-minute round (done)
   * - S7
     - After the full-size pass's routing round one multiplier register input was 0.45 to 0.83 ps under its level
       at SS, TT and FF. The repair proposed faster flavors on its path and admission refused all of them. The
       repair had counted the proposals as enough before admission, so it neither reverted the endpoint's
       geometric edits nor counted it as unresolved, and the pass fell back with its second routing round unused.
     - high
     - An endpoint counts only the estimated gain of its admitted repairs, including a repair proposed for another
       endpoint on its path, and falls to geometric reverts for the rest.
     - ``test_spec_repair_admission.py`` (pass; seven of its tests fail on the engine before the fix and two more
       on the engine before shared credit); the
       full-size pass of ``runs/cpu_core/full_pass.md`` shows the case; in the pass of
       ``runs/cpu_core/full_pass_s4.md`` admission again refused the flavors and the repair reverted the two
       downsizes in the endpoint's cone (done; case S12 followed)
   * - S8
     - The same routed database had 83 pins over the 320 ps slew limit at SS, on nets left by removed buffers with
       up to 28 loads. The post-route check looked at endpoints only, so the pass would have found them only at
       step 8 and fallen back.
     - high
     - After routing, a pin over its slew, capacitance or fanout limit, worse than at the start, gets the geometric
       edits on its net reverted for the next routing round.
     - ``test_spec_routed_limits.py`` (pass; its revert and second-round tests fail on the previous check); the
       judge's run cpu_core-routed1 shows the case; no full-size pass has run with the fix. The merged net's
       estimate now charges the output net's load through the input net's resistance
       (``test_merged_net_tiny.py``, ``runs/cpu_core/merged_net.md``), and one of the three nets is still
       estimated under the limit. The check after a batch therefore keeps every pin of a merged net that is not
       yet routed 10% under its slew and capacitance limits (``margins.merged_limit``,
       ``test_spec_merged_limit.py``, eleven of its 28 cases fail without the margin). The pass of
       ``runs/cpu_core/full_pass_s4.md`` had no pin over a limit after either routing round, and the judge found
       none on its routed database (done)
   * - S9
     - In round 4 of the full-size pass one multiplier register input lost 5.8 ps through side inputs of its worst
       path. Each trim after a failed estimate doubled its reverts (3, 2, 4, 9, 17, 34 and 67 moves), so the
       endpoint took eight trims, and the 15 decision rounds took 66 trims and 66 of their 88 minutes.
     - medium
     - An endpoint gets at most three trims a round: the estimate's culprits, charging only the moves of the
       latest batch; then every move on its traced worst paths; then every move associated with it. A trim that
       finds nothing to revert falls to the next.
     - ``test_spec_trim_schedule.py`` (pass; four of its six tests fail on the engine before the change); the
       pass of ``runs/cpu_core/full_pass_s4.md`` took 19 trims and 44 minutes in its 15 rounds (done)
   * - S10
     - After routing, a pin over its slew, capacitance or fanout limit on a net that holds flavor edits alone had
       no repair: there was no geometric edit to revert, so it counted as unresolved and sent the pass to the
       fallback. A geometric edit reverted for a limit was reported as ``no_slack``.
     - medium
     - Every flavor edit on the net of such a pin gets its start flavor back without routing, if admission takes
       the restore; a refused restore leaves the pin unresolved. A revert for a limit is reported with the limit
       as its reason.
     - ``test_spec_limit_repairs.py`` (pass; seven of its nine tests fail on the code before the change)
   * - S11
     - The full-size pass's controller held 8.8 GB in the fallback, where the first pass's engine stayed alive
       beside the second, and the kernel stopped it on a machine shared with other runs.
     - medium
     - The routed pass returns only what the fallback needs, so the first engine is freed before the fallback
       builds its own.
     - ``test_fallback_memory.py`` (pass; its first test fails on the code before the change); in the pass of
       ``runs/cpu_core/full_pass_s4.md`` the controller fell from 5.7 to 2.7 GB when its fallback began (done)
   * - S12
     - In the second full-size pass the same multiplier register input was held to its start slack of 110.99 ps
       at SS, 0.31 ps above its floor, because that is lower than its floor plus the timer margin. Routing took
       0.43 ps from it. Admission refused every faster flavor on its path, the two downsizes in its cone were
       reverted, and after the second routing round it had lost another 0.06 ps, so the pass fell back. An
       edited endpoint had no allowance for what rerouting alone moves, which the null edit measured at 1.18 ps.
     - high
     - Where ``margins.null_spread`` gives a measured spread, an edited endpoint may fall below its setup level
       by the scene's spread after routing. Without a measured spread it keeps its level, and hold keeps its
       level in every case.
     - ``test_spec_edited_spread.py`` (pass; six of its eleven cases fail without the allowance); the full-size
       pass of ``runs/cpu_core/full_pass_s4.md`` shows the case; no full-size pass has run with the fix (open)
   * - S13
     - CI took about 132 minutes in its rehearsal at commit 2401dd2 against an aim of 20, and the time-outs of its
       longest chain added up to 170 of the 180 minutes after which a landing is refused, so a loaded machine could
       stop any landing. The reduced block had 16,700 cells, each pass took an hour, and the unit tests 17 minutes.
     - high
     - The reduced block drops the multiplier, most registers and half the request FIFO (about 9,900 cells after
       synthesis, the full core's netlist unchanged); unit tests run on parallel workers; the tiny fixture is built in
       one session; a fault run stops at its first catch; each step's time-out is about twice its measured time and
       prints a line when it fires.
     - the rehearsals of ``.ci/run`` in ``runs/ci/rehearsal.md``: at commit 7f21e64 every step passed in 69
       minutes, with time-outs of 159 minutes on the longest chain (done); the 20-minute aim is not met, since the
       flow, the passes' routing rounds and the null edit each route the whole block (open)
   * - S14
     - A full-size pass spent about 105 minutes outside the router and extractor against an aim of 40, and the
       fallback repeated all 15 decision rounds (43 minutes). The specification gives no budget per step.
     - high
     - A budget table in the specification (Time budget) with the measured figures of each step, and the decision
       work counted by kind in ``summary.json`` (``costs``). A profiled reduced pass put 599 of its 873 s of
       decision rounds in full timing dumps after every change and their parsing
       (``runs/cpu_core_small/pass_profile.md``), and run full-s6 put 30.5 of its 43.4 minutes of decision rounds
       there (21.1 dumping, 9.4 parsing). The reader is now 29% faster and the dump 5%, each checked byte for byte
       on full-size files (``runs/cpu_core/timing_exchange.md``, ``test_timing_reader.py``).
     - Run full-s7 (``runs/cpu_core/release.md``) spent about 35 minutes outside the router and extractor, with
       decision rounds of 17.4 minutes, on a machine less loaded than run full-s6's; its final flavor round took 7.2
       minutes against 3, and it did not fall back. On the 65% baseline run release-65 spent 62 minutes
       (decision rounds 35.4, final flavor round 12.6, ``runs/cpu_core/release_65.md``), so the budget is missed
       there. The fallback's own time and the exchange of only the pins a change can reach stay open
   * - S15
     - The full configuration reads the null-edit spread of run full-s4, measured on that pass's 720 nets. A later
       pass routes other nets, and its bars are judged against its own null edit, whose spread can be smaller
       (func/SS 1.18 ps in full-s3 against 1.38 ps in full-s4), so an endpoint that the rule allows can still miss
       bar 2.
     - high
     - The rule must not rest on a spread from another net set. A first proposal (a null edit inside the pass after
       every round) was reviewed and not built: an allowance taken after round 1 could turn into a fallback after
       round 2, TNS was not covered, the workers' spread could differ from the judge's, the router's repeatability
       was not measured, and a round would need two detailed routes. The second proposal was reviewed too. Its
       review found eight more cases, among them the estimate tolerance on top of the spread, TNS drifting in the
       strict check and in the final flavor round, a null edit wasted where a revert follows anyway, endpoints
       crossing zero, and the final flavor round and verification not bound by the allowance. The built version
       (specification, Own null edit) checks strictly first, with each scene's WNS and TNS held without
       tolerance after every batch as well, handles what no spread excuses first, and only then reroutes the
       pass's own nets on the start and allows their spread less ``spread_timer``, never carried to the next
       round. ``reroute --from`` fails where its DEF differs from the pass's own null edit.
     - ``test_spec_own_null_edit.py`` (20 cases by a second author from the specification, all failing on the
       previous code), seven older cases changed where the specification changed them; ``spread_timer`` from
       ``runs/cpu_core/spread_timer.md`` (the workers' and the judge's WNS change agree within 0.0005 ps), 0.1 ps
       until run full-s6 and 0.01 ps since (a value, not a step of the pass). A
       reduced pass kept its routed edits after two null edits (``runs/cpu_core_small/own_null_edit.md``). Run
       full-s6 made its own null edit over 698 nets (func_SS moved 1.56 ps, allowance 1.46 ps), and the multiplier
       register input still fell 0.08 ps short at func_FF, so it went to a second round, fell short again and fell
       back. The judge found round 2's routed database meeting all four bars against the pass's own null edit
       (func/FF 0.02 ps inside the spread), so ``spread_timer`` alone decided it, and it is now rounded up to a
       hundredth of a ps (``runs/cpu_core/full_pass_s6.md``). Run full-s7 kept its routed edits after one own
       null edit (func_FF lost 0.50 ps against a spread of 0.70 ps), the judge's own ``reroute --from`` null edit
       equalled the pass's byte for byte, and compare found all four bars met (``runs/cpu_core/release.md``)
   * - S16
     - No record counted the hold cells a pass considered, removed or kept, and the specification did not say how
       a hold cell is recognized without a block's names.
     - medium
     - A hold cell is a data-path buffer whose early delay exceeds the start hold slack above floor after it at a
       fast corner (specification, Hold cells). ``summary.json`` counts them and ``report.tsv`` marks them. A
       removal's hold estimate now credits the driver's slower early arc on the lightest merged net, at most the
       buffer's own early delay.
     - ``test_hold_cells.py``, ``test_spec_hold_cells.py`` (its three expected failures for the credit now pass)
       and ``test_hold_credit.py`` (the admitting case fails on the previous estimate); the tiny counts are
       unchanged (32 considered, none removed), since its hold cells mostly drive one load. Full-size counts and
       FF hold after routing: run full-s7 considered 19, removed none and kept 19 for ``hold_margin``, with FF
       hold WNS +14.04 ps after routing (``runs/cpu_core/release.md``), and run release-65 on the 65% baseline
       considered 21, removed none, kept 20 for ``hold_margin`` and gave one a flavor step, with FF hold WNS +7.9 ps
       (``runs/cpu_core/release_65.md``). No full-size hold cell was removed
   * - S17
     - A full-size pass's process tree peaked at 37.7 GB (router 14.4 GB beside six resident workers and the
       controller), and run full-s3 was stopped by the kernel. The judge or CI cannot share the machine.
     - high
     - The pass must peak at 24 GB at most. The workers now quit before each routing round and each null edit,
       since they are started again on the routed database anyway. Run full-s6 still peaked at 28.8 GB at the end
       of its null edit, because the routing session kept 12 GB while its checker and extraction ran in a child
       process beside it. The checker and extraction now run after the routing session has exited.
     - run full-s6 (``runs/cpu_core/full_pass_s6.md``) for the first part; run full-s7 peaked at 18.95 GB during
       its own null edit (router 13.6 GB, controller 5.3 GB), inside the 24 GB (``runs/cpu_core/release.md``), and
       run release-65 at 17.91 GB during its routing round (``runs/cpu_core/release_65.md``)
   * - S18
     - DRC and LVS were never run on a full-size pass output, although no new DRC violation is allowed wherever
       the tool changes the design.
     - high
     - The judge's decks on the release output, compared with the baseline's.
     - Run full-s7: DRC (36 of 169 windows, and three more draws of 36 on the output) and LVS passed on the start
       and on the output, with no marker in a judged rule (``runs/cpu_core/release.md``). Run release-65: DRC
       (one draw of 36 of 144 windows) and LVS passed on the start, the output and the null edit
       (``runs/cpu_core/release_65.md``). Windows outside the draws were not checked
   * - S19
     - Determinism was shown only on the reduced core.
     - medium
     - Two full-size passes on one input at one commit must give byte-identical change lists and reports.
     - Runs full-s7 and full-s7-repeat at commit 9e01ce5: change list, report, netlist and DEF equal byte for byte
       (``runs/cpu_core/release.md``). No second pass was run on the 65% baseline
   * - S20
     - The tool's leakage sum read 12.4% above the judge's on the baseline, and decisions rank moves by the tool's
       figure.
     - medium
     - The judge weights each Liberty state by its workload's pin duties; the tool now weights the states of clock
       pins at duty 0.5 and reads 9.3% high. The rest needs the workload's duties. Over the baseline's flavor steps
       the two figures rank alike (Spearman 0.955), but the tool's best 500 moves take 89% of the best judge
       saving of 500 moves.
     - ``test_leakage_states.py`` (pass); ``runs/cpu_core/leakage_figure.md``. With the judge's workload duties as
       ``power.activity`` (specification, Workload activity) the tool's standard-cell leakage of the reduced start
       equals the judge's to 0.0001 nW, against 7.5% high without (``runs/cpu_core_small/activity_leakage.md``,
       ``test_spec_activity.py``, 39 cases by a second author from the specification), and on the full-size start
       to the printed digit (89,002.8 nW, ``runs/cpu_core/activity_leakage.md``). No pass has run with the duties
       (open for a pass)
   * - S21
     - Routing rounds took 36 and 31 minutes at full size (the second for 6 destroyed nets) against 25, and a
       reduced round 15 minutes, because the detailed router works over the whole die in its first iterations.
     - high
     - Route only the changed nets, or record three different attempts. First attempt: every wire that the
       round keeps was held as a special net during ``detailed_route``. Only the changed nets moved, but the
       detailed step was only 1.4 to 2 times faster on the reduced core, since pin access and the first iterations
       still visit every tile, and the router left spacing markers against the held wires that it never counted;
       a downsize round never converged (``runs/cpu_core_small/held_route.md``, not adopted). Second attempt: the
       router counts a marker in every tile in its iterations 0 and 1, so iteration 1 visits the whole die again
       however little is left. The iterations now run one at a time with an empty step in place of iteration 1
       (specification, Pass control). Third attempt: a costlier iteration 0 (more CPU, not adopted), and the clock
       roots' double-spacing rule set aside while routing, which halved a two-net round but could let new wires
       sit closer to a clock root than the rule asks (not adopted).
     - ``runs/cpu_core_small/route_attempts.md``: the stepped router took a replayed round's detailed step from 938
       to 833 s and a two-net round from 1,307 to 816 s with the same nets changed, clean;
       ``test_route_steps_tiny.py`` (two of its three tests fail on the previous router script). Pin access and
       iteration 0 still visit every tile, so the full-size round stays over 25 minutes (open, three attempts
       recorded)
   * - S22
     - A scene's WNS and TNS were held without tolerance, and on the tiny block a batch taken back in full left the
       worst endpoint 0.0001 ps under its start, so nothing was left to revert and the pass stopped with exit 1.
     - high
     - Every check of a scene compares with the rounding ``r`` of 0.001 ps, fresh or incremental (specification,
       Decision engine).
     - ``test_spec_scene_rounding.py`` and the tiny pass of the user guide (see the README)
   * - S23
     - Review: the first text scaled the TNS rounding with the endpoints below zero, so 200 negative endpoints
       allowed 0.2 ps, more than ``spread_timer`` and more than the judge's null edit allows.
     - high
     - ``r`` is one fixed 0.001 ps for WNS and TNS.
     - specification text; ``test_spec_scene_rounding.py``
   * - S24
     - Review: with ``r`` in the incremental checks only, a fresh verification could fail what the final flavor
       round accepted, and a scene with no allowance can end up to ``r`` under its start, while bar 2 has no
       tolerance.
     - high
     - The same rule in every check, so the pass cannot fall back on its own rounding. The loss of up to 0.001 ps
       in a scene with no allowance is a tenth of the judge's printed step of 0.01 ps; it is listed as a known
       issue.
     - open (known issue)
   * - S25
     - Review: ``r`` rests on one 0.0001 ps residue on the tiny block; at full size the residue may be larger.
     - medium
     - Measure the largest residue of a full revert on the full-size core, as ``timer`` and ``spread_timer`` were
       measured.
     - open
   * - S26
     - Review: where a scene fell short, every endpoint under the start WNS counted as under its floor, so an
       endpoint left 0.0001 ps low by a full revert was named with nothing to revert.
     - medium
     - Only endpoints more than ``r`` under the limit are named.
     - ``test_spec_scene_rounding.py``
   * - S27
     - Review: the Leakage section still said the master figure prices every move and that the weighting changes no
       decision, against the new rule that moves are ranked by the weighted figures.
     - medium
     - Both sentences now say that the weighted figure prices a move wherever the cell's state pins all have
       duties.
     - specification text
   * - S28
     - Review: a cell whose state pins are only partly covered by the file keeps its mean figure, while covered
       cells are priced at their weighted figure (62% of the mean for a NAND2 at duty 0.5), so a sparse file biases
       the ranking toward the cells it misses.
     - medium
     - Not fixed. The summary gives the names and the share found; the judge's own file covers every pin.
     - open (known issue)
   * - S29
     - Review: a removed buffer's loads take its input net's duty, but the revert of that removal and the start
       figures were not defined.
     - medium
     - A restore gives the loads their own duties back, and the start figures keep the start's duties.
     - ``test_spec_activity.py`` (removal cases)
   * - S30
     - Review: nothing checks that the file is the judge's workload: a testbench SAIF whose block sits below the
       top scope, or another block's file, matches nothing and the pass runs without duties.
     - medium
     - Not fixed. ``check`` prints the names found; a ``scope`` key or a minimum share found is not built.
     - open (known issue)
   * - S31
     - Review: smaller points. SAIF ``TB``, ``IK`` and ``COND`` records are refused; names that collide after
       escapes are dropped or after ``/`` and ``.`` are merged have no rule; the file is parsed again at step 3
       after ``check``.
     - low
     - Not fixed.
     - open (known issue)
   * - T1
     - Review: the reset handshake's state flops have no reset, so they power up in any state. A link that started
       in MAIN_WAIT with its acknowledge path high, under a core reset of four core edges, came up with the core end
       never cleared, and the core filled line 0 with stale beats or started a debug halt that nobody sent.
     - high
     - The core end comes up only after a clear that followed its own last reset (``main_cleared``), and the three
       resets must be held together for 20 cycles of the slowest clock at power-up, during which the handshake
       settles from any state.
     - the link bench (``run_bench.sh link``, 40 seeds from random power-up values); a bounded model check of the
       bus crossing from any power-up state, passing to step 80 with the 20-cycle reset and failing with 8 edges
       (``runs/cpu_core/rtl_mends.md``, harness not committed)
   * - T2
     - Review: a domain's reset is asserted on its own clock, so its ports take transfers for up to two edges after
       the pin falls, and at power-up the outputs are undefined until each clock has run two edges.
     - medium
     - Not changed, since an asynchronous assertion on the domain's own flops would reach the crossing logic at
       any phase of the clock. The latency is stated in ``doc/cpu_core.rst`` (Resets), and the bench's port checks
       allow it.
     - open (known issue); the workload benches start every flop at 0 and do not see the first two edges
