strathspey-eco specification
============================

strathspey-eco recovers standard-cell leakage on a block that has already been routed and extracted. For every
standard cell it decides the threshold-voltage flavor and the drive strength, and which buffers and hold cells can
be removed. Edits that change geometry are handed to the router, the result is timed again, and only what survives
is kept. A pass writes a replayable Tcl change list, the edited netlist, DEF and database, and a report with one row
for every standard cell that was considered.

The controller is the Python 3.11 package ``strathspey`` (standard library and NumPy). The timer, database,
legalizer, router and extractor are OpenROAD's, driven by the package's own Tcl in ``strathspey/tcl``. The tool
makes every decision itself and never calls ``repair_timing``, ``repair_design`` or ``remove_buffers``.

Commands
--------

================================================  ===========================================================
command                                           does
================================================  ===========================================================
``strathspey check CONFIG``                       reads and checks every input, prints what it found, writes
                                                  nothing else, exits 0 only if the pass could start
``strathspey recover CONFIG --out DIR``           runs one pass
``strathspey replay CHANGES --config CONFIG``     applies a change list to the start database, routes it as
``--out DIR``                                     the list says and ends with the checks of a pass's step 8
``strathspey survey CONFIG --out DIR``            the start's flavor mix, endpoint slack histogram and the
``[--judge REPORT.json]``                         leakage that one flavor step saves on every cell whose
                                                  step fits its floors on its own (an upper bound, also as a
                                                  share of standard-cell leakage); with ``--judge``, the
                                                  workers' start timing against the judge's
``strathspey compare START.json END.json``        computes the four bars from the judge's reports
``--spread NULL.json``
``strathspey figures REPORT.json``                prints the figures of one judge run. For every scene
``[--json FILE]``                                 these are the setup WNS and TNS and the hold WNS in ps,
                                                  the hold endpoints below zero, and the pins over their
                                                  slew and capacitance limits. The block gets its
                                                  standard-cell leakage at the power corner in nW, with
                                                  the macros left out, and its standard-cell area
                                                  (``cell_area_um2``). ``--json`` writes the same
                                                  figures with the workers' scene names (``func_SS``).
                                                  A figure missing from the report fails the command
                                                  (exit 1) and is never read as zero.
``strathspey reroute CONFIG --nets FILE``         reroutes the listed nets of the start database with no
``--out DIR``                                     edit, as a routing round does, then runs the router's
                                                  checker and extracts every corner
``strathspey reroute CONFIG --from PASS``         the same over every net that the routing rounds of a
``--out DIR``                                     pass changed
``strathspey spread START.json NULL.json``        writes the null-edit spread of every scene from the
``--out SPREAD.json``                             judge's reports on the start and on its reroute
================================================  ===========================================================

Every command exits 0 on success, 1 when a check or bar fails, and 2 on bad or unsupported input. An input error
is printed as one line ``strathspey: error: <what>: <why>`` on standard error. No input file is ever written to,
and ``recover`` creates nothing in ``--out`` before step 1 has passed.

``recover``, ``replay``, ``survey`` and ``reroute`` empty ``DIR`` before they write to it. Each of them therefore
refuses a ``DIR`` that is or holds the configuration, a file that the configuration names or a file named on the
command line. ``survey --judge`` and ``reroute --from`` also refuse a ``DIR`` inside a folder that they read (the
judge's ``timing`` folder and the pass's ``work/route``). ``spread --out`` and ``figures --json`` refuse a file
that they read and a folder that does not exist.

Configuration
-------------

The configuration is one TOML file. Relative paths count from the file's folder, and ``$NAME`` or ``${NAME}``
expands an environment variable (``$FLOW_HOME``, ``$PDK_ROOT``). An unknown key or table is an error.

.. code-block:: toml

   [design]
   database = "../build/cpu_core/full/results/asap7/cpu_core/base/6_final.odb"
   netlist = "../build/cpu_core/full/results/asap7/cpu_core/base/6_final.v"

   [cells]
   # groups: family, drive, flavor; a master that does not match is in no family
   pattern = '^(?P<family>[A-Za-z0-9]+?)(?P<drive>x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL)$'
   dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]   # masters never chosen
   dont_touch = []                      # instance patterns, never edited
   fill = ["FILLER*", "DECAP*"]         # masters placed by the refill step
   tap = ["TAPCELL*"]

   [[corner]]
   name = "SS"
   role = "slow"                        # slow, typical or fast; exactly one typical
   spef = "../build/cpu_core/full/spef/SS.spef"
   liberty = { R = ["..."], L = ["..."], SL = ["..."] }
   macro_liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   rc = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"   # extraction rules for this corner

   [[mode]]
   name = "func"
   sdc = "../tests/cases/cpu_core/sdc/cpu_core_func.sdc"

   [derate]
   cell = 0.05                          # early and late, on every cell
   net = 0.05                           # early and late, on every net
   single_view = 0.10                   # instances whose master has one Liberty for every corner

   [margins]                            # in ps
   timer = 1.0
   route = 10.0
   macro = 10.0
   hold = 5.0
   setup_keep = 0.0                     # raises every setup floor above max(WNS0, 0)
   merged_limit = 0.10                  # optional, a fraction, default 0: see the margins
   spread_timer = 0.01
   null_spread = "../runs/cpu_core/null_spread.json"   # optional upper bound of the allowance

   [route]
   threads = 8
   rounds = 2
   min_layer = "M2"
   max_layer = "M7"
   layer_rc = "$FLOW_HOME/platforms/asap7/setRC.tcl"

   [limits]
   rounds = 15                          # decision rounds before routing

   [power]                              # optional
   activity = "build/activity.saif"     # pin duties of the power sign-off workload

A corner's ``liberty`` table has one list of files for each flavor named by the pattern. Every flavor must be
present at every corner. ``macro_liberty`` holds the views of cells that are in no family (the SRAMs). A macro
master that appears in the ``macro_liberty`` of only one corner, or in files with the same content at every corner,
is a single-view instance and gets ``derate.single_view``.

Inputs and checks
-----------------

``check`` and step 1 of ``recover`` stop with exit 2 on each of these, before any output exists.

=================================================  ====================================================
condition                                          message names
=================================================  ====================================================
configuration unreadable, unknown key, missing     the key
file, bad pattern
a flavor missing at some corner                    corner and flavor
Liberty file unreadable or without cells           the file and line
a master of the database in no Liberty file and    the master and one instance
not a tap, fill or physical-only cell
family members that differ in function, pin        the two masters and the difference
names and directions, or footprint
SPEF unreadable, or with a net the database        the file and the net
lacks
SDC that fails to read in its mode                 the mode and the timer's message
database not routed (a signal net without          the net
wires) or not placed
netlist that disagrees with the database           the first instance, master or connection that
(instances, masters or connections)                differs
null-edit spread file that is not JSON, lacks a    ``margins.null_spread``, the file and the scene
scene or names an extra one, or has a ``wns_ps``
that is not a number of ps at or above zero
=================================================  ====================================================

Scenes and workers
------------------

A scene is one mode at one corner. One OpenROAD worker runs per scene, started as
``openroad -no_splash -no_init -exit strathspey/tcl/worker.tcl`` with the environment variable
``STRATHSPEY_WORKER`` naming the worker's folder. The controller writes ``scene.tcl`` there before the start:

.. code-block:: tcl

   set scene(name) func_SS
   set scene(mode) func
   set scene(corner) SS
   set scene(database) /abs/6_final.odb
   set scene(liberty) {/abs/a.lib ...}      ;# all flavors and macros of this corner
   set scene(single_view) {fakeram7_256x32 fakeram7_64x21}
   set scene(spef) /abs/SS.spef
   set scene(sdc) /abs/cpu_core_func.sdc
   set scene(derate_cell) 0.05
   set scene(derate_net) 0.05
   set scene(derate_single_view) 0.10
   set scene(layer_rc) /abs/setRC.tcl

The worker then reads one command a line on standard input. Each command is a Tcl call of a proc in the ``sw``
namespace with absolute file arguments. When it is done the worker prints exactly one line ``@@ok SEQ`` or
``@@error SEQ MESSAGE`` on standard output, where SEQ counts commands from 1. Everything else it prints is its
log, which the controller copies to ``worker.log``. Bulk data goes through files, never through the pipe.

=========================================  ==================================================================
command                                    does
=========================================  ==================================================================
``sw::load``                               reads the scene, sets the derates, times it and writes
                                           ``load.json`` (counts, unannotated nets, SDC messages)
``sw::graph FILE``                         writes the design graph (below)
``sw::timing FILE``                        writes the timing of every pin (below)
``sw::apply FILE``                         applies the edits in FILE (below), with estimated parasitics
                                           for touched nets, and updates timing incrementally
``sw::reload DATABASE SPEF``               reads a new database and its parasitics in place of the old ones;
                                           OpenROAD refuses a second ``read_db``, so ``Worker.reload`` starts
                                           a fresh process, which also picks the SDC's reference pins again
                                           as the judge does
``sw::quit``                               exits
=========================================  ==================================================================

The three files use the database's names, with escaped brackets, as the netlist reader gives them. The worker
reads as the judge does: SPEF, SDC, then SPEF again, and the configured derates are set after the SDC, so they win
over any derate the SDC sets (``load.json`` lists those).

Graph file, TSV, one record a line, first field the record kind:

=========  ==========================================================================================
record     fields
=========  ==========================================================================================
``inst``   name, master, x and y in DBU, orientation, placement status, dont_touch (0/1), LEF class
``net``    name, signal type, clock (1 if any clock reaches it as a clock in this mode)
``pin``    instance (``-`` for a port), pin name, net, direction
``port``   name, direction
=========  ==========================================================================================

Timing file, TSV. Times in ps, capacitance in fF, the worse of rise and fall, derates applied:

=============  ===========================================================================================
record         fields
=============  ===========================================================================================
``pin``        pin path, arrival max, arrival min, required max, required min, slack max, slack min,
               slew max, slew limit, capacitance (driver pins: total load), capacitance limit, fanout,
               fanout limit (``inf`` where no limit applies, ``nan`` where unconstrained)
``arc``        from pin, to pin, delay max, delay min (cell arcs and net arcs of the timing graph; the worst
               arc of a pin pair only, without timing checks, disabled edges or arcs from constant pins)
``endpoint``   pin path, setup slack, hold slack, clock
``scene``      setup WNS, setup TNS, hold WNS, hold TNS, count of endpoints
=============  ===========================================================================================

The required columns are derived as arrival max plus slack max, and arrival min less hold slack, so they describe
the worst path through a pin rather than a single edge.

Edit file for ``sw::apply``, one edit a line, applied in order:

=========================================  ==================================================================
edit                                       meaning
=========================================  ==================================================================
``swap INSTANCE MASTER``                   replace the master, keeping every connection
``remove INSTANCE``                        delete a buffer; its loads move to its input net, whose name is
                                           kept, and its output net is deleted
``restore INSTANCE MASTER X Y ORIENT``     recreate a removed buffer with its old names (a revert)
``INPUT_NET OUTPUT_NET LOADS...``
=========================================  ==================================================================

Until it is routed and extracted, the merged net of a removal is timed on a pi model and Elmore delays that the
worker builds from the timer's reduced models of the two old nets. The output net's wire hangs from the buffer's
old input pin, and its capacitance charges through the input net's resistance up to that pin, so a moved load's
Elmore delay is ``T(buffer) + R(buffer) * (C(output net) - C(buffer pin)) + T(load)``, not the sum of the two
delays. A load of the input net gains ``R(shared) * (C(output net) - C(buffer pin))``. The reduced models carry no
resistance, so the path resistance to a pin is taken as ``2 T / C`` of its old net, as for a uniform wire, and
the shared resistance as the smaller of the load's and the buffer's. On the full-size core ``2 T / C`` lay
between 0.49 and 1.99 times the extracted path resistance to the buffer.

Snapshot, floors and margins
----------------------------

At step 3 the controller records each scene's figures, every endpoint's setup and hold slack, the leakage of every
cell at the typical corner and the design graph. The floors are fixed from these figures once. With ``s0(e)`` an
endpoint's start setup slack, ``h0(e)`` its start hold slack and ``WNS0`` the scene's start setup WNS::

   setup floor(e) = min( s0(e), max(WNS0, 0) + setup_keep )
   hold floor(e)  = min( h0(e), 0 + hold )

A move must keep every endpoint at or above its floor plus ``timer`` (and ``route`` for geometric moves, and
``macro`` where the endpoint or its startpoint is a single-view pin) at every scene. Every pin keeps slew,
capacitance and fanout within its limit, and a pin that already broke a limit may not get worse.

Margins
^^^^^^^

========================  ============================  ========  ================================================
margin                    applies to                    value     basis
========================  ============================  ========  ================================================
``timer``                 every move                    1 ps      the largest difference between the workers' and
                                                                  the judge's slack on the start database, over
                                                                  every scene, rounded up (to be measured on the
                                                                  core's baseline)
``route``                 geometric moves, on top of    10 ps     the ECO router has moved slack by up to 7 ps on
                          ``timer``                               an ASAP7 block when every wire was redone
``macro``                 endpoints and startpoints on  10 ps     the SRAM views have one Liberty for every corner,
                          single-view instances                   so their setup and hold do not scale
``hold``                  every hold floor              5 ps      hold cells sit on short nets that a reroute
                                                                  changes
own null edit             setup after routing, and the  measured  the start rerouted over the pass's own nets
                          bars                                    with no edit; the change of WNS and of TNS in
                                                                  each scene (see Own null edit)
``spread_timer``          the own null edit's           0.01 ps   the largest difference between the workers' and
                          allowance                               the judge's change of WNS over one null edit
``merged_limit``          slew and capacitance limits   10%       the merged-net estimate put one full-size pin
                          of every pin on a net that              1.9 ps under the 320 ps slew limit that routed
                          a removal merged and that               14.6 ps over it, 5% of the limit; the stock
                          is not routed yet                       flow's repair keeps 10% of every limit
========================  ============================  ========  ================================================

``merged_limit`` is a fraction, not a time. After a batch is applied, a pin on the merged net of a removal made
since the last routing round counts as over its slew or capacitance limit above ``(1 - merged_limit)`` times the
limit, and a pin that was above that level before the batch may not get worse. The decision estimate is not held to
it, so such a removal is admitted and then taken back by a trim, with ``max_slew`` or ``max_capacitance`` as its
reason. Once the net is routed and extracted, the full limit applies.

The timer margin is measured with ``strathspey survey CONFIG --out DIR --judge START/report.json``, on a judge run
whose input hashes include the start database. The worker scene ``func_SS`` is the judge's ``func/SS``, and a worker
endpoint matches the judge's ``sta.tsv`` row of the same pin once the database's escaped brackets are dropped
(``acc_q\[0\]/D`` is ``acc_q[0]/D``). The judge's slack, in ns, is taken as the worst over every check of a pin, as
the workers take theirs. The largest absolute difference of setup or hold slack over the matched endpoints of every
scene, rounded up to a whole ps, is the basis of ``timer``. It goes to ``survey.json`` under ``timer`` and to
``timer.tsv``, with each scene's WNS and TNS and the endpoints that only one side times. A scene that the judge did
not time, an unreadable row or a scene without a matched endpoint is an input error.

After routing, the check is made strictly first. An endpoint whose data and clock cones hold no edit (see the
association of edits below) is held to its setup floor and to a hold slack of at least zero. An edited endpoint is
held to its floor plus the timer margin, or to its start slack where that is lower, in setup and in hold. Every pin
keeps its limits, and every scene's setup WNS and TNS must be at least the start's, compared to the timer's rounding alone. A
round that passes the strict check is accepted.

The macro and router margins hold moves back from estimates in the decision rounds and the final flavor round, but
once the layout is routed and extracted the workers time it with the judge's own derates, the single-view derate
included, so only the timer margin stands between their slack and the judge's. On the reduced core, two register
inputs fed from an SRAM sat at 12.7 and 13.7 ps after routing, far above their floor of 3.25 ps, and were still sent
to a second routing round and then to the fallback because the macro margin asked for 14.15 ps.

Own null edit
^^^^^^^^^^^^^

Rerouting alone moves slack. On the full-size core a multiplier register input held to its start slack of 110.99 ps
lost 0.43 ps in the first routing round and another 0.06 ps after the two downsizes in its cone were reverted, so no
revert could repair it, while a reroute of the same nets with no edit moved the func_SS WNS by 1.38 ps. Bar 2 allows
for this through a null edit of the pass's own routed nets, so before a setup shortfall may stand, the pass measures
that figure itself on the nets it routed:

1. Failures that no spread can excuse are handled first. These are hold misses, pins over a limit, router markers and
   opens, setup shortfalls where the endpoint was below zero at the start or is below zero now after starting at or
   above it, and setup shortfalls larger than ``margins.route``, which bounds every allowance. They are repaired as step 6
   describes. If any of them needs a geometric revert, the next routing round follows anyway, so no null edit is made
   after this round. Its other setup shortfalls get admissible flavor repairs and no revert.
2. If setup shortfalls remain (an endpoint under its strict level, or a scene WNS or TNS under the start's), the pass
   makes its own null edit. From the start database it reroutes the union of the nets that its routing rounds 1 to
   ``k`` changed, exactly as ``strathspey reroute --from`` does, extracts it per corner, and the workers time it.
   The own spread of a scene is ``|WNS_null - WNS_start|`` and ``|TNS_null - TNS_start|``, from the workers' setup
   WNS and TNS, which are not clipped at zero. The allowance is the own spread less ``margins.spread_timer``, never
   below zero, never above ``margins.route``, and never above the scene's ``wns_ps`` and ``tns_ps`` in
   ``margins.null_spread`` where that names a file.
3. The check is then made again. Every endpoint may fall below its strict setup level by its scene's WNS allowance,
   but an endpoint at or above zero at the start never goes below zero. Every scene's setup WNS and TNS must be at
   least the start's less its WNS and TNS allowances, compared to the timer's rounding alone. Hold and pin limits keep their
   strict levels.
4. A round that passes this check is accepted, and routing ends with it. Otherwise what still fails is repaired as
   step 6 describes, with geometric reverts for round ``k + 1``, or after the last round the pass falls back. An
   allowance belongs to the round whose nets it was measured on and is never carried to the next round.

A null edit that leaves a router marker, an open or an unrouted net gives an allowance of zero in every scene, and
the pass log says so. A null edit costs one detailed route, an extraction and two worker loads, and it is made only
after a round that fails the strict check on setup alone.

The accepted allowance also binds steps 7 and 8. The final flavor round holds an endpoint that was accepted below
its strict level to its routed slack, as it holds any endpoint already under its level. Its check after every
batch, and the fresh verification, hold every scene's setup WNS and TNS at the start's less the accepted
allowance, to the timer's rounding alone.

The pass keeps the null edit of the accepted round under ``work/null<k>``, and ``own_spread`` in ``summary.json``
gives, for every round that made one, each scene's spread and allowance in ps and the null edit's seconds. The bars
rest on the judge's own null edit, made with ``strathspey reroute --from PASS`` after the pass. That null edit routes
the same nets of the same database with the same threads, so its DEF must equal the pass's byte for byte, and the
comparison fails where it does not. A pass that made no null edit has nothing to compare.

``margins.spread_timer`` is the largest difference between the workers' and the judge's change of a scene's setup WNS
from the start to a null edit, rounded up to a hundredth of a ps. On the full-size core and the null edit of run
full-s4 the two changes agreed within 0.0005 ps in every scene, and on the second null edit of run full-s6 the judge's
spreads equalled the workers' to the printed digit, so it is 0.01 ps (``runs/cpu_core/spread_timer.md``). Run full-s6
used 0.1 ps, and that tenth alone sent it to its fallback.

Null-edit spread
^^^^^^^^^^^^^^^^

We measure how far the router alone moves timing by routing the start again with nothing changed.
``strathspey reroute`` reads the start database, destroys the wires of the listed nets and routes them in the same
steps as a routing round. These are the incremental global route, the detailed route with ``route.threads`` and
the one retry at a pin without an access point, the refill and the supply connection. For a measurement that
matches a pass, the nets come from ``--from PASS``, which takes the union of the ``route<N>.nets`` files of the
pass's rounds. The netlist and placement stay those of the start. ``DIR`` receives ``null.odb``, ``null.def``,
``null.v`` and one ``null_<corner>.spef`` a corner, with ``summary.json`` giving the nets listed, the wires
destroyed, the router time, and the markers and opens that the checker found. An empty list, a net that the
database lacks, a supply or special net, a net without wires or a database that is not routed is refused with
exit 2 before ``DIR`` is touched. A reroute that leaves a router marker, an open or an unrouted net exits 1
once its outputs and summary are written.

The judge then runs on ``null.odb`` as on the start, and ``strathspey spread`` turns its report and the start's
into the file that ``margins.null_spread`` names. For every scene it holds the size of the change of setup WNS and
of setup TNS in ps:

.. code-block:: json

   {"func_FF": {"tns_ps": 0.0, "wns_ps": 0.0}, "func_SS": {"tns_ps": 3.1, "wns_ps": 1.8}}

The judge labels a scene ``MODE/CORNER`` (``func/SS``), and the file uses the workers' names ``MODE_CORNER``
(``func_SS``). A scene or a setup figure missing from either report stops ``spread`` with exit 2, and no file is
written. A pass named by ``margins.null_spread`` takes ``wns_ps`` and ``tns_ps`` as upper bounds of its own
allowance (see Own null edit). It refuses a file that does not name every scene of the configuration and nothing
else, and a ``tns_ps`` that is not a number of ps at or above zero. A scene without ``tns_ps`` has no TNS bound.

With ``--from PASS``, where the pass made its own null edit over exactly the listed nets, ``summary.json`` also gives
``pass_null_def`` and ``same_as_pass_null``, and the command exits 1 if the two DEFs differ, because the router then
did not repeat itself for the same nets, database and threads.

Moves and reasons
-----------------

=====================  ===========================  ======================================================
action                 geometry                     estimated effect
=====================  ===========================  ======================================================
``flavor_up``          same footprint, no routing   own arcs slower, output slew larger, input cap changes
``downsize``           narrower, left edge kept     own arcs slower, driver faster, fanout slews larger
``remove``             cell deleted                 path shorter, driver takes the loads
``flavor_down``        repair after routing only    own arcs faster, more leakage
``upsize``             repair after routing only    own arcs faster
=====================  ===========================  ======================================================

A cell left alone has one reason in the report:

======================  ==============================================================================
reason                  meaning
======================  ==============================================================================
``no_slack``            every move broke a floor at some scene (the scene is given)
``dont_touch``          matched ``cells.dont_touch`` or carries the database's dont_touch flag
``clock_network``       drives a clock in some mode
``max_slew``            every move broke a slew limit
``max_capacitance``     every move broke a capacitance limit
``max_fanout``          every move broke a fanout limit
``hold_margin``         removal or a move left a hold endpoint under its floor
``reroute_failed``      its nets did not route clean, or the pass fell back to flavor moves
``no_smaller_member``   already the lowest-leakage flavor and the smallest allowed drive
``excluded_class``      macro, tap, fill, decap, tie or physical-only cell, or the only member of its family
``sdc_reference``       a buffer named (instance, pin or net) by an SDC, so never removed
``port_buffer``         a buffer with a top-level port on its input or output net, so never removed
======================  ==============================================================================

Hold cells
^^^^^^^^^^

A hold cell is a buffer that keeps a path slow enough for hold at the fast corner. The stock flow's hold repair
inserts ordinary buffers (``BUFx2_ASAP7_75t_R`` and the like), so the tool recognizes a hold cell by its start
timing (step 3), not by its master or instance name.

A buffer is a cell whose Liberty function at the typical corner copies its one input to its one output. A buffer
whose output net carries a clock in some mode is not a hold cell, because its delay moves launch and capture
alike. Any other buffer is a hold cell if, at some scene of a corner with role ``fast``, ``a < d``, where::

   a = min over e of ( h0(e) - hold floor(e) + A(o) + D(o, e) - A(e) )

Here o is the buffer's output pin, e runs over the hold endpoints that an early path from o reaches, A is the
early arrival at a pin and D(o, e) the least sum of early arc delays from o to e, all from the start timing of
that scene. d is the ``delay min`` of the buffer's cell arc in the timing file, derates applied. So a is the least
hold slack above floor of an early path through the buffer, and the term ``A(o) + D(o, e) - A(e)`` is zero where
the earliest path into e passes through it. Taking the buffer's own delay out of that path would leave e under its
floor.

The test leaves out the margins, the merged net's wire and the driver's slower early arc, so it describes the
design, not the admission of a removal. A hold cell is a removal candidate under the same rules as any other buffer,
and the classification changes no decision. A hold cell whose driver slows by more than the shortfall and the
margins together, once it takes the merged load, is removed (see Decision engine). A buffer that is not a hold cell
can still be refused with ``hold_margin``, because admission holds back the timer and router margins as well. A
configuration without a fast corner has no hold cells.

For example, at ``func_FF`` a ``BUFx2_ASAP7_75t_R`` in front of a register input has an early delay of 10.88 ps,
and the register input starts with 14.15 ps of hold slack through it. Its floor is min(14.15, 5) = 5 ps, so
a = 9.15 ps lies below d = 10.88 ps. Without the buffer the register input would keep 3.27 ps, under its floor,
and the buffer is a hold cell. With 16.0 ps of start slack, a would be 11.0 ps and the buffer would not be one.

Leakage
-------

Leakage is read from the Liberty views of the typical corner, in nW. Every master has one figure. It is the cell's
``cell_leakage_power`` if it has one, else for each supply pin the unconditional ``leakage_power`` value (or the mean
of the state values when there is none), summed over the supply pins. In the ASAP7 views the unconditional value is
the mean of the states. This figure orders the flavors, and it prices every move on a cell whose state pins do
not all have known duties.

The judge's power report weights the states instead, by OpenSTA's rule. Each ``leakage_power`` group with a ``when``
condition counts with the chance that its condition holds, and the unconditional groups are then ignored. A
``cell_leakage_power`` covers the share of time that no state with leakage holds. The chance is computed as if every
pin named in the condition were independent and high for its duty in the workload. The output pin is named in the
conditions too, although its inputs set it, so the weights of a combinational cell add up to less than one
whenever its pins toggle. A buffer on a clock, with both pins high half the time, counts half its mean (BUFx12 in
L: 3.52 against 7.04 nW).

Without the workload the duties are known only on clock nets, which are high half the time because the clocks of
these blocks are symmetric, and on an output whose inputs all have known duties. The second case covers the
inverters that clock tree synthesis leaves without an output net as balancing loads. A cell whose state pins all
have known duties is weighted as the judge weights it, and every other cell keeps its master's figure. The report
rows, the sums in ``summary.json`` and the survey use these figures. Clock-network cells are never edited, so the
weighting changes the sums but no decision. With a workload's activity (below) data cells are weighted too, and
their moves are priced with the weighted figures.

Workload activity
^^^^^^^^^^^^^^^^^

A block owner who signs off power on a simulated workload can give its activity as ``power.activity``. Every
instance pin whose duty the file gives then has that duty, a file's duty wins over the clock's 0.5, and the rule
above derives the outputs of cells whose inputs all have known duties. An instance whose state pins all have known
duties is weighted as the judge weights it. Every move keeps a pin's duty, since a flavor step or a drive change
keeps the function, and a removed buffer's loads see the duty of its input net, so the duties are read once at
step 3.

Two formats are read, told apart by their content:

* SAIF (the switching activity interchange format): the header records (``SAIFILE``, ``SAIFVERSION``,
  ``DIRECTION``, ``DESIGN``, ``DATE``, ``VENDOR``, ``PROGRAM_NAME``, ``VERSION``, ``DIVIDER``, ``TIMESCALE``),
  ``DURATION``, nested ``INSTANCE`` scopes, and ``NET`` or ``PORT`` entries with ``T0`` and ``T1``. The outermost
  scope is the top and its name is dropped. Inner scope names are joined to the entry's name with the file's
  ``DIVIDER`` (``/`` when it gives none), so a flat netlist matches a SAIF of one scope. A net's duty is
  ``T1 / (T0 + T1)``, and every pin on the net gets it, a port's net too. ``TX``, ``TZ``, ``TC`` and ``IG`` are
  read and ignored. A net with ``T0 + T1`` of zero gets no duty.
* OpenSTA Tcl: ``set_power_activity`` commands with ``-pins`` or ``-input_ports``, an optional ``-activity`` and a
  required ``-duty``, one command to a line, with comments and blank lines. A port's duty reaches every pin on its
  net, and a pin's duty that pin alone.

Names are compared without their escapes and with ``/`` and ``.`` taken as the same separator, since a flat
netlist keeps the hierarchy's dots in its instance names. So ``a_q\[3\]`` in a file matches ``a_q[3]`` in the
database, and ``u_core/u_alu/_12_/A`` matches ``u_core.u_alu._12_/A``. Where a file gives a pin its own duty and
its net another, the pin's own wins, and otherwise a later line wins over an earlier one. A name that the database does not hold is counted, not fatal, in either format. A duty from the
file wins over the clock's 0.5 and over a derived one. An output pin gets a derived duty only where the file gives
it none and every input of its function has a duty from the file or the clock rule, and a derived duty is not used
to derive another. An empty file gives no duty.

Any other record, a duty outside 0 to 1, a ``set_power_activity`` without ``-duty`` and an unreadable file stop
``check`` and ``recover`` with exit 2 and ``file:line`` (the file alone where it cannot be read). ``summary.json``
gives ``activity`` only when a file is named, with ``sha256`` (of the file), ``names`` (entries that name a net,
port or pin), ``names_found`` (of those, held by the database), ``state_pins_from_file`` (state pins of standard
cells whose duty comes from the file) and ``instances_weighted`` (instances weighted by their states, clock cells
included). Moves are ranked with the same weighted figures as the report. A removed buffer's loads take the duty
of the buffer's input net while it is removed, and get their own back if it is restored. The start figures keep
the start's duties. A cell whose state pins are only partly covered keeps its master's figure, so a file that
misses many pins biases the ranking toward the cells it misses; the names and their share found are in the
summary for that reason.

The remaining difference comes from the data cells and needs the workload's duties. On the full-size baseline the
tool's standard-cell leakage at TT is 97.26 uW and the judge's 89.00 uW. Of the 8.26 uW, 5.0 uW is the weight that
the judge's rule leaves out on toggling combinational cells, and 3.3 uW is the workload holding cells in states that
leak less than their mean. The tool's savings are therefore estimates, and the bar is always measured by the judge.

Decision engine
---------------

Cells are grouped into families by the configured pattern. Members of a family have the same Liberty function, the
same pin names and directions, and the same footprint in each drive. Flavors are ordered by leakage at the typical
corner, and a flavor step moves one place toward lower leakage at the same drive.

A cell is excluded, with its reason, if it is dont-touch, drives a clock in any mode, is fixed, is a macro, tap,
fill, decap, tie or physical-only cell, or is the only member of its family. The registers that a clock network
drives stay candidates. Any buffer is a removal candidate, whatever its name, unless a top-level port is on one of
its nets (``port_buffer``) or any mode's SDC names its instance, a pin or a net of it (``sdc_reference``).

The delay change of a move is estimated at every scene with the same NLDM interpolation as the timer, at the pin's
present slew and load: the cell's own arcs, the driver's arc from the new input capacitance, and every fanout's arcs
from the new output slew. For a removal the driver takes the merged load and the buffer's delay is removed. The
estimate is the difference of two table lookups at the timer's own slew and load, added to the timer's arc delay,
so any offset between the tables and the timer cancels.

Each endpoint's floor is turned into a required-time adjustment and propagated backwards over the timing arcs, so
every pin knows its room above the floors of the endpoints it reaches. A batch takes admissible moves in rank order
and propagates the estimated arrival changes of the moves already admitted forwards through the graph. A move is
admitted only if, at every scene, every endpoint's new worst arrival stays within its floor-adjusted required time
less the margins, and no electrical limit is broken. Because only the change of an endpoint's worst arrival is
charged, moves on a side path with slack do not use up a critical endpoint's room, and moves along one path add up
(five 5.6 ps moves on a path with 18 ps of room are not all admitted). Hold is checked the same way with minimum
arrivals for every move that can make a path faster (removals, and downsizes, which speed up the driver).

For hold, a removal is charged the early delay of the buffer and of the wire into it, less a credit for the
driver. The driver takes the merged load, so its early arc slows, and every early path through the buffer passes
that arc. The credit is the least slowdown that the driver's tables give over its arcs and over rise and fall, with
the merged net at its lightest (see the rules below). The timing file gives only the late slew at the driver's
input, and the early slew can lie anywhere below it, so the lookup is made at that slew and at zero slew and the
smaller change counts. The credit is worked out per scene and given only on the path through the buffer. It never
exceeds the buffer's own early delay, so the wire into the buffer is always charged. The driver's other loads also
arrive later, and no move counts that as a gain.

For example, leaving the wire out, at FF an ``INVx1_ASAP7_75t_R`` that drove one ``BUFx2_ASAP7_75t_R`` input
(0.58 fF) and takes eight ``DFFHQNx1_ASAP7_75t_R`` inputs (4.97 fF) in its place slows by 9.77 ps on its falling
edge at zero input slew, against 10.66 ps at 10 ps. With the 5% early derate the credit is 9.28 ps. The buffer's own early
delay at that load and a 10 ps slew is 18.68 ps, so the removal is charged 9.40 ps plus the wire into the buffer.

Moves are ranked together by leakage saved at the typical corner per picosecond of weighted slack used. The weights
are Lagrange multipliers on the endpoints, raised each round with the endpoint's criticality at its worst scene, in
the manner of the discrete Lagrangian-relaxation sizing of Livramento's dissertation (chapter 4). Ties are broken by
instance name.

Every edit that changes a net (a removal or a downsize) is associated with the whole fan-out cone of every driver
whose net it changes, clock drivers included. This association decides which moves are reverted when an endpoint
breaks its floor, whether an endpoint counts as edited after routing, and which geometric edits a post-route revert
takes back.

After the workers apply a batch and time it incrementally, the controller reverts moves associated with every
endpoint or pin below its floor, the largest estimated loss first, until every scene is clean. The check after a
batch or a routing round holds every endpoint to the lower of where it was and its floor plus margins, less 0.1 ps,
and an endpoint at or above zero slack never goes below zero. The tolerance does not apply to a scene as a whole:
its setup WNS and TNS must stay at least at the start's (less an accepted allowance, see Own null edit), because
bar 2 has no tolerance. A scene's figures are compared only to the timer's rounding ``r`` of 0.001 ps: a scene
holds while its setup WNS is at least the start's less its allowance less ``r``, and the same for TNS. The workers
print slack to 0.0001 ps, and a batch applied and then taken back in full can leave the worst endpoint one such
step from its start value (272.2252 ps against 272.2253 ps on the tiny block), which without the rounding leaves
nothing to revert and stops the pass. ``r`` is ten print steps, set from that one case, and the same rule holds in
every check of a scene, fresh or incremental, so a check after routing cannot fail what the rounds before it
accepted. A scene with no allowance can therefore end up to 0.001 ps under its start, which is a tenth of the
judge's printed step of 0.01 ps. Where a scene falls short, every endpoint more than ``r`` under its start WNS less
the allowance, and for TNS every endpoint below zero that is worse than at the start, counts as under its floor.
Without the first rule, an endpoint that the estimate placed exactly on its level before routing would fail after
it by construction. Rounds repeat until no admissible move remains or ``limits.rounds`` is reached.

Each trim is a worker apply and a timing dump, about a minute at 45,000 cells, so an endpoint gets at most three
trims in a round:

1. the moves with the largest estimated loss on the paths that now break the endpoint, until their losses cover
   the shortfall;
2. every associated move with a pin on a trace of those paths back through pins whose slew or arrival moved since
   the plan;
3. every associated move of the latest batch, or every associated move if the batch has none left.

In each of them only moves with an estimated loss in the broken check are taken back, unless there are none,
because taking back a move that only made paths slower would worsen a hold break.

The second and third trims exist because a loss can enter through side inputs and slew changes several stages
back, which the estimate does not follow. On the full-size core, reverting one, two, four and more moves at a time
took up to eleven trims in a round (66 of them in 15 rounds, 66 of the 89 minutes), and the trims that finally
cleared an endpoint took back 64 to 241 moves at once. A pin over a limit is trimmed by the latest batch's moves
on its net, or by every move on its net if the batch has none there.

A few rules keep the rounds stable:

* FIXED, FIRM and LOCKED cells count as ``dont_touch``.
* At most one move per net neighbourhood (a cell, its driver and its loads) is admitted in a round, since the
  estimates of two moves on one net interact.
* A buffer on a net that an earlier removal merged is not removed again in the same pass.
* For hold, the merged net of a removal is taken at its lightest: the driver's old wire plus the moved pin
  capacitances only.
* A move refused on its own is skipped in later rounds until something on its nets changes or its room grows.
* Trimming links a move to the driver of every input net too, because a flavor step changes pin capacitance.
  The narrower association above still decides whether an endpoint counts as edited after routing.
* Scores are rounded to nine significant digits before the tie-break on instance name, so floating-point noise
  cannot reorder equal moves between machines.

The multiplier of an endpoint follows ``exp(-room / 20 ps)`` at its worst scene, with a floor of 0.01, and grows by
the factor ``1 + criticality`` in every round in which the endpoint stays critical. Fan-in arcs share a pin's weight
by how close they come to its arrival, on a scale of 5 ps.

Pass control
------------

===========================  ================================================================================
step                         what happens
===========================  ================================================================================
1. check                     the input checks above; nothing is written before they pass
2. load                      one worker per scene reads the database, Liberty, SPEF and SDC with the derates
3. snapshot                  start figures, leakage and the design graph; the floors are fixed
4. decision rounds           flavor increases, downsizes and removals, batched, applied, timed and trimmed
5. router hand-off           swap cells in place, legalize the other edited cells, reroute the nets they
                             touch, refill, write the database and DEF, router checker, extraction per corner
6. post-route check          the workers read the new database and parasitics; an edited endpoint that misses
                             its setup level gets the start flavors back on its worst path, then faster
                             flavors there, and only if the estimate says that is not enough are the
                             geometric edits associated with it reverted, largest estimated loss first, for a
                             second routing round; a hold miss gets slower flavors on its path; an unedited
                             endpoint is repaired by flavor alone; a pin over its slew, capacitance or
                             fanout limit (worse than at the start, where it was over already) gets the
                             geometric edits on its net reverted for a second routing round, or, where its
                             net holds flavor edits alone, the start flavors of those cells back
7. final flavor round        flavor increases with the final parasitics, without the router margin
8. fresh verification        new workers on the written database, the router's checker and
                             ``check_placement``; every SDC object that resolved at the start must resolve
===========================  ================================================================================

A swap to a master with the same footprint and the same pin shapes (a flavor change, in ASAP7) is made before the
incremental global route starts, unless another edit of the round names the same cell. Such a swap leaves every
wire valid, so its nets keep their wires. Inside the incremental global route the router would mark every net of a
swapped cell dirty and drop its detailed wires. The round's ``route<N>.summary`` counts these swaps as
``swapped_in_place``. ``dirty_nets`` counts the nets whose wires the tool destroys, which are those of geometric
edits. A swap left inside the global route (a cell named twice) loses its nets' wires to the global router
without being counted there. The detailed router keeps the
wires of every net that still has them in its first steps and routes only the nets without wires.

The router keeps most of its memory until its process exits (12 of its 14 GB at full size), so the router's checker
and the extraction of every corner run in a process of their own once the routing session has ended, and the
workers are stopped while either runs. Together with the controller this keeps a full-size pass within 24 GB, half
of the machine.

The detailed route is run one iteration at a time (``detailed_route -single_step_dr`` and the router's own
schedule). The router counts a marker in every tile during its iterations 0 and 1, so its iteration 1 visits the
whole die again whatever is left. The tool runs iteration 0, then an empty step in place of iteration 1, then the
router's schedule from its second row until no marker is left. On the reduced core this took a round's detailed
step from 938 to 833 s and a two-net round from 1,307 to 816 s, with the same nets changed
(``runs/cpu_core_small/route_attempts.md``). The schedule is a copy of the router's and must follow it when
OpenROAD changes.

A flavor repair is admitted only if its estimate keeps every other endpoint at its level and every pin within its
limits, as a move of a decision round. An endpoint counts only the estimated gain of its admitted repairs, including a repair proposed for another
endpoint whose path it shares, and if
that falls short, its associated geometric edits are reverted for the next routing round, largest estimated loss
first. An endpoint left short with no geometric edit to revert is unresolved, and the pass falls back. The
full-size pass on the baseline fell back after its first routing round because one multiplier register input, 0.45
to 0.83 ps under its level at SS, TT and FF, had repairs proposed and all refused, and was neither reverted nor
counted as unresolved.

The routed full-size core had 83 pins over the 320 ps slew limit at SS (up to 357 ps at an input whose estimate
before routing was 264 ps), where the start had none. The post-route check looked at endpoints only, so these
would have reached step 8 and sent the pass to the fallback without a second routing round.

A pin over its limit after routing is charged to the cells of its net (its driver and loads). Their geometric
edits are reverted for the next routing round and report the limit as their reason (``max_slew``,
``max_capacitance`` or ``max_fanout``), not ``no_slack``. Where the net holds flavor edits and no geometric edit,
those cells get their start flavors back as flavor repairs, admitted like any other, since a flavor needs no
routing. The pin is unresolved only if neither applies or admission refuses every such repair, and the workers'
timing after the repairs decides whether it is cleared, as for an endpoint.

Faster flavors come before geometric reverts because routing moves wires that no edit touched. On the reduced
core a first round rerouted 151 nets and changed 2,725, and an edited endpoint with 1.9 ps of room lost 3.4 ps
that reverting its one geometric edit did not give back. That round still made its flavor swaps inside the
incremental global route, which took the wires of about 3,950 nets besides the 151.

At most ``route.rounds`` routing rounds run in a pass. If anything fails after the last one (a router marker or an
open, a setup, hold, slew, capacitance or fanout failure, or an SDC object that no longer resolves), the pass falls
back to the start database with flavor moves alone, which need no routing, and reports every geometric edit as
``reroute_failed``. Step 8 runs again on the fallback result, and the outputs are written only once it passes.

Time budget
-----------

A pass must spend at most 40 minutes outside the router and the extractor on the full-size core, so that a release
fits a working session. The budget is split by step. The figures are the measured minutes of runs full-s4 and
full-s6 (``runs/cpu_core/full_pass_s6.md``) and of run full-s7 (``runs/cpu_core/release.md``), which shared a less
loaded machine, on the layout of run s10, and of run release-65 (``runs/cpu_core/release_65.md``) on the 65%
baseline and of run release-mends (``runs/cpu_core/release_mends.md``) on the baseline of the debug-crossing mends.

=======================  ======  =======  =======  =======  ==========  =============  =======================================================
step                     budget  full-s4  full-s6  full-s7  release-65  release-mends  what sets it
=======================  ======  =======  =======  =======  ==========  =============  =======================================================
check                    3       3.0      4.9      1.6      3.8         1.8            reading Liberty, the database and the SPEF once
load                     3       2.5      3.1      2.0      3.3         1.6            six workers read the database and SPEF in parallel
decision rounds          20      44.3     43.4     17.4     35.4        22.8           a full timing dump and parse after every apply and trim
post-route checks        4       4.8      5.1      1.9      1.9         3.8            a worker reload and a dump for every routing round
own null edits           4       -        84       14.4     -           15.6           two worker reloads and dumps for each null edit
final flavor round       3       -        -        7.2      12.6        -              as decision rounds, with fewer moves
verify                   3       7.2      6.7      2.9      4.7         3.2            fresh workers and the router's checker
fallback                 0       42.8     43       -        -           17.4           a fallback starts its decision rounds again
total                    40      105      105      33       62          51             without the null edits
=======================  ======  =======  =======  =======  ==========  =============  =======================================================

Run full-s6 made two own null edits (37.7 and 46.2 minutes), whose time was not split between the router and the
workers, and both runs fell back before their final flavor round. In the 15 decision rounds of run full-s6 the
workers spent 21.1 minutes writing timing dumps and the controller 9.4 minutes parsing them, 7.0 minutes planning,
3.8 minutes applying edits and 1.0 minute choosing trims (``costs`` in ``summary.json``). Each of the six dumps is
about 32 MB. A faster reader (29% less time) and a faster dump (5%) are in, and the rest of the dump is the timer's
own queries through Tcl. In run full-s7, on a less loaded machine, the decision rounds took 17.4 minutes (9.1
dumping, 2.8 parsing, 2.9 planning) and met their budget, while the final flavor round, with a full dump in each of
its 15 rounds, took 7.2. On the 65% baseline (run release-65, mostly alone on the machine) the decision rounds took
35.4 minutes (19.0 dumping, 4.6 parsing, 6.3 planning, 3.2 applying, with 12 trims) and the final flavor round
12.6, so the pass missed the budget at 62 minutes. Run release-mends fell back after its second routing round
and its own null edit (15.6 minutes, mostly in the router), and its fallback rounds took 17.4 minutes, so it
missed the budget at about 51 minutes with 21.8 minutes of timing dumps. An exchange that sends only the pins a change can reach,
instead of every pin, is not built.

Determinism
-----------

The same inputs give the same change list byte for byte. Every ordering is sorted by a key that ends in the
instance name, the workers' results are read from files in a fixed order, and no decision depends on elapsed time.
The router runs with the configured thread count, which the change list records. Whether the router repeats its
wires for the same edits is measured, not assumed.

Change list
-----------

The change list is Tcl. It sources the tool's ECO library from ``$::env(STRATHSPEY_TCL)/eco.tcl``, names its inputs
by SHA-256 and records the pass as it ran:

.. code-block:: tcl

   # strathspey change list, written by strathspey recover
   source $::env(STRATHSPEY_TCL)/eco.tcl
   eco_begin -database 3f5a... -netlist 9c1e... -config 77ab... -threads 8
   # round 1
   eco_remove_buffer hold4567
   eco_swap_master u_alu/_1234_ NAND2xp5_ASAP7_75t_L
   eco_route 1
   # reverts after round 1
   eco_swap_master u_alu/_2001_ BUFx2_ASAP7_75t_SL
   eco_route 2
   # final flavor round
   eco_swap_master u_lsu/_0042_ INVx1_ASAP7_75t_R
   eco_end

A pass with ``power.activity`` adds ``-activity`` with that file's SHA-256 after ``-config``, since the
duties decide the ranking. Within a round, edits are sorted by instance name. A pass with no geometric edit has no ``eco_route`` line. The
same inputs give the same list byte for byte.

Report
------

``report.tsv`` has a header line and one row for every standard cell considered, sorted by instance:

===================  ===========================================================================
column               content
===================  ===========================================================================
instance             full instance name
start_master         master at the start
final_master         master at the end (``-`` if removed)
action               ``flavor_up``, ``downsize``, ``remove``, ``flavor_down``, ``upsize``,
                     combinations joined by ``+``, or ``none``
reason               for ``none``, one reason from the table above, else ``-``
scene                the scene that limited it, or ``-``
slack_ps             the limiting slack above floor at that scene, before margins, or ``-``
leakage_start_nw     leakage at the typical corner at the start
leakage_final_nw     leakage at the typical corner at the end
hold_cell            ``yes`` for a hold cell (see Moves and reasons), else ``no``
===================  ===========================================================================

``hold_cell`` is the last column, so a reader of the earlier nine columns reads a new report unchanged. A report
written before the column existed is still read.

``summary.json`` gives leakage and area before and after, each scene's setup and hold WNS and TNS before and after,
the count of cells by action and by reason, the routing rounds, the time of each step (``seconds``) and the
seconds of the decision work by kind (``costs``: worker dumps, parsing, planning, applying, trim choice), and
every own null edit (``own_spread``). Leakage and area are given
with and without the macros (``standard_cell_leakage_start_nw``, ``standard_cell_area_start_um2`` and their
``final`` twins), since the SRAMs' Liberty leakage
can be many times that of the standard cells and the leakage bar leaves them out. ``work/progress.log`` has the
pass log with the time of day of each line, for following a long pass.

``hold_cells`` in ``summary.json`` counts the cells that the report marks as hold cells. ``considered`` is their
number, ``removed`` how many of them were removed, and ``kept`` gives the others by their report reason, or by
their action where a hold cell was changed but not removed (``flavor_up``). The counts add up, so ``considered``
equals ``removed`` plus the sum of ``kept``. A pass on the tiny fixture (as ``make tiny`` builds it at commit
5bca5c1) gives

.. code-block:: json

   {"considered": 32, "kept": {"hold_margin": 17, "port_buffer": 15}, "removed": 0}

and keeps 19 other buffers with ``hold_margin``, whose own delay fits above the floor but not within the margins.

Bars
----

A pass is judged by ``signoff`` in fresh processes on the start database, on a null-edit reroute of it and on the
output. ``strathspey compare`` reads the judge's ``report.json`` of each and computes the four bars.

==  =====================================================================  ===============================================
#   bar                                                                    measured as
==  =====================================================================  ===============================================
1   standard-cell leakage at the typical corner at least 10% below the     the judge's power report at TT with the
    start                                                                  SRAMs left out
2   setup WNS and TNS in every mode and corner no worse than the start,    ``setup_slack`` and TNS per mode and corner
    beyond the null-edit spread
3   no hold, max-slew or max-capacitance violation added                   the judge's slack and electrical items
4   standard-cell area no higher than the start                            the judge's ``cell_area_um2``
==  =====================================================================  ===============================================

A missing figure or an unreadable report fails its bar.
