strathspey-eco user guide
=========================

strathspey-eco takes a block that has been placed, routed and extracted, and gives back the same block with less
standard-cell leakage and its timing, hold and electrical limits intact. It moves cells to a slower threshold-voltage
flavor (SL to L to R in ASAP7), narrows cells to a smaller drive, and removes buffers, hold buffers included, wherever
every mode and corner keeps its slack above a floor. Flavor swaps need no routing. Downsizes and removals are handed
to OpenROAD's router, the routed block is extracted and timed again, and an edit is kept only if it survives that. The
result is a Tcl change list that can be replayed on the start database, the edited database, DEF and netlist, and a
report with one row for every cell.

A pass never inserts a cell and never moves one that it did not edit, because an edited cell is legalized with
every other cell locked. The floorplan, the power grid and the ports stay as they are, and so do macros, taps, tie
cells, fixed cells, cells that drive a clock and every instance marked dont_touch. Fill is taken out and placed
again after each routing round. A buffer with a top-level port on its input or output net, or one that an SDC
names, is never removed. The tool never writes to its inputs, and it calls no optimizing command of OpenROAD
(``repair_timing``, ``repair_design`` or ``remove_buffers``). Faster flavors and larger drives appear only as
repairs after routing, where rerouting cost a path its slack.

We assume you know your block's flow and sign-off. This guide shows how to run the tool on it and how to read what
comes out. The commands, rules and margins are defined in the specification (``doc/specification.rst``).

Inputs
------

================================  ==================================================================================
input                             what it must be
================================  ==================================================================================
database                          the OpenROAD database (``.odb``) after detailed routing and fill, with every
                                  instance placed, every signal net routed and the supply nets connected
netlist                           gate-level Verilog written from that database; cells without signal pins (taps,
                                  fill, decaps) may be left out, but every other instance, master and connection
                                  must agree with the database
Liberty, per flavor and corner    every Liberty file of each flavor at each corner (R, L and SL at SS, TT and FF in
                                  ASAP7), and the macro views (the SRAMs) of each corner
SPEF, per corner                  the extracted parasitics of the database, one file per corner, with the
                                  database's net names
SDC, one per mode                 the sign-off constraints of each mode, as the timer reads them
extraction rules, per corner      the rules that the tool extracts the routed block with after each routing round
router layers                     the lowest and highest signal routing layer of the flow, and the flow's layer RC
                                  script
================================  ==================================================================================

The master names must tell family, drive and flavor apart by a regular expression. In ASAP7, ``NAND2xp5_ASAP7_75t_SL``
is family ``NAND2``, drive ``xp5`` and flavor ``SL``. Cells of one family must have the same function and pins in
every flavor and drive, and the same footprint in every flavor of one drive. ``check`` verifies this, so another
library with several Vt flavors can be used as long as it follows the same scheme.

A block from the stock ORFS flow is nearly ready. The tiny fixture (``tests/cases/tiny/flow/final.tcl``) shows the
last steps: ``global_connect`` and ``write_db`` on the filled database, ``write_verilog -remove_cells`` with the
masters that have no signal pin, and ``extract_parasitics`` followed by one ``write_spef`` per corner. The SPEF
should come from the same extraction as your sign-off's. ASAP7 ships one set of extraction rules, so its three SPEF
files are equal, and its LEF gives the vias no resistance, so the fixture sets the values that the judge uses before
it extracts.

The tool needs ``openroad`` on ``PATH``, Python 3.11 with NumPy, and ``FLOW_HOME`` pointing at the ORFS ``flow``
folder if the configuration names kit files through it. It runs from a checkout of this repository, with
``PYTHONPATH`` set to the checkout:

.. code-block:: shell

   export PYTHONPATH=/path/to/strathspey-eco
   python3 -m strathspey check my_block.toml

Configuration
-------------

One TOML file describes a block. Paths count from the folder of the file, and ``$FLOW_HOME`` or any other
environment variable is expanded. Every table below is required except ``[power]``, and an unknown key is an
error, so a misspelled key never goes unnoticed. The example is a complete configuration for a block with two modes and the three ASAP7
corners, whose flow results lie in ``results/`` beside it.

.. code-block:: toml

   # strathspey configuration of my_block

   [design]
   database = "results/my_block.odb"
   netlist = "results/my_block.v"

   [cells]
   pattern = '^(?P<family>[A-Za-z0-9]+?)(?P<drive>x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL)$'
   dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
   dont_touch = []
   fill = ["FILLER*", "DECAP*"]
   tap = ["TAPCELL*"]

   [[corner]]
   name = "SS"
   role = "slow"
   spef = "results/spef/SS.spef"
   rc = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

   [corner.liberty]
   R = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
   L = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
   SL = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]

   [[corner]]
   name = "TT"
   role = "typical"
   spef = "results/spef/TT.spef"
   rc = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

   [corner.liberty]
   R = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
   L = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"]
   SL = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"]

   [[corner]]
   name = "FF"
   role = "fast"
   spef = "results/spef/FF.spef"
   rc = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

   [corner.liberty]
   R = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz"]
   L = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz"]
   SL = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
         "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"]

   [[mode]]
   name = "func"
   sdc = "sdc/my_block_func.sdc"

   [[mode]]
   name = "test"
   sdc = "sdc/my_block_test.sdc"

   [derate]
   cell = 0.05
   net = 0.05
   single_view = 0.10

   [margins]
   timer = 1.0
   route = 10.0
   macro = 10.0
   hold = 5.0
   setup_keep = 0.0

   [route]
   threads = 4
   rounds = 2
   min_layer = "M2"
   max_layer = "M7"
   layer_rc = "$FLOW_HOME/platforms/asap7/setRC.tcl"

   [limits]
   rounds = 15

``tests/cases/tiny/tiny.toml`` and ``tests/cases/cpu_core/strathspey_full.toml`` are two more, the second with
SRAMs.

========================  ==============================================================================
table                     what it is for
========================  ==============================================================================
``[design]``              the database and the netlist written from it
``[cells]``               ``pattern`` splits a master name into the groups ``family``, ``drive`` and
                          ``flavor``, and a master that does not match is never edited. ``dont_use``
                          lists masters that are never chosen and ``dont_touch`` instance patterns that
                          are never edited. ``fill`` and ``tap`` name the physical masters, and the fill
                          masters are placed again after each routing round
``[[corner]]``            one table per corner, with a ``name`` and a ``role`` (``slow``, ``typical`` or
                          ``fast``). Exactly one corner is typical, and its Liberty prices every move.
                          Hold buffers are recognized at the fast corners only.
                          ``liberty`` holds one list of files per flavor, with the flavor names of the
                          pattern, and every flavor must be given at every corner. ``macro_liberty``
                          (optional) lists the macro views of that corner, ``spef`` the block's
                          parasitics and ``rc`` the extraction rules
``[[mode]]``              one table per mode, with its ``name`` and one ``sdc`` file
``[derate]``              early and late derates, as fractions, on every cell and net, and the larger one
                          on macros that have a single view for every corner (``single_view``). They are
                          set after the SDC is read, so they win over any derate the SDC sets
``[margins]``             held-back slack in ps, explained below
``[route]``               router threads, the most routing rounds in a pass, the signal layer range and
                          the layer RC script
``[limits]``              ``rounds`` is the most decision rounds before routing
``[power]``               optional. ``activity`` names a file of pin duties from the workload that your
                          power sign-off simulates, explained below
========================  ==============================================================================

A scene is one mode at one corner, named ``MODE_CORNER`` (``func_SS``), and one OpenROAD process times each scene,
so the example runs six of them side by side. Corner and mode names may hold only letters, digits, ``_``, ``.``
and ``-``.

The derates must be those of your sign-off, because the tool decides on its own timing and the judge measures
with its own. The margins decide how close to its floor an edit may bring a path. The floor of a setup endpoint is
the lower of its start slack and ``max(WNS0, 0) + setup_keep``, with WNS0 the scene's start WNS. The floor of a
hold endpoint is the lower of its start slack and ``hold``. A move must keep every endpoint at or above its floor
plus the margins, at every scene.

==================  ========  ======================================================================================
margin              example   meaning
==================  ========  ======================================================================================
``timer``           1 ps      the difference between the tool's timing and the judge's; measure it with
                              ``survey --judge`` (below) and round up
``route``           10 ps     extra room for downsizes and removals, which the router can cost slack
``macro``           10 ps     extra room at endpoints and startpoints on a single-view macro
``hold``            5 ps      the hold floor, since hold buffers sit on short nets that a reroute changes
``setup_keep``      0 ps      slack above ``max(WNS0, 0)`` that you want to keep for later ECOs
``merged_limit``    optional  a fraction (0.10) of the slew and capacitance limits kept free on the merged net
                              of a removed buffer until it is routed
``spread_timer``    0.01 ps   taken off the pass's own null-edit spread before it is allowed (see below)
``null_spread``     optional  the file that ``strathspey spread`` writes; an upper bound of the pass's own
                              null-edit allowance
==================  ========  ======================================================================================

``setup_keep`` is the main knob of a block owner. With 0, every path may lose slack down to its scene's worst
slack (or to zero, where that is negative), plus the margins. A few ps keep room for late changes, at the cost of
leakage.

Two ``[route]`` keys need a word. ``threads`` is also written into the change list, and a replay routes with the
same number, so that the router runs as it did in the pass. ``layer_rc`` must name a readable file and is checked,
but the present tool takes its estimates before routing from the extracted parasitics and does not source it.

Leakage depends on the state a cell sits in, and the power sign-off weights each Liberty state by how long the
workload holds its pins there. Without a workload the tool knows only that clock pins are high half the time, so
its leakage figure reads high. If you simulate a workload for power sign-off, give its pin duties as
``power.activity``:

.. code-block:: toml

   [power]
   activity = "results/workload.saif"

The file may be SAIF, whose ``NET`` entries give their duty to every pin on the net, or OpenSTA
``set_power_activity`` commands with ``-pins`` or ``-input_ports`` and a ``-duty``, one to a line. The tool tells
them apart by their content. Names are matched without their escapes and with ``/`` and ``.`` taken alike between
levels, so ``{u_alu/sum_q\[3\]$_DFF_P_/D}`` finds the pin ``D`` of ``u_alu.sum_q[3]$_DFF_P_``. In SAIF the
outermost ``INSTANCE`` must be the block's top, which is what a gate-level simulation scoped to the block writes.
A name that the block lacks is only counted, but a record that the tool cannot read, or a duty outside 0 to 1,
stops ``check`` and ``recover`` with the file and line. On the reduced core, with the judge's duties of its start
run, ``check`` ends with

.. code-block:: text

   activity .../activity_sta.tcl (tcl, SHA-256 3e637589deb4): 36226 names, 36226 found in the design, 35759 state pins with a duty from the file, 10283 instances weighted by their states

and ``summary.json`` and ``survey.json`` carry the same figures under ``activity``. Check that nearly every name
was found. Few found names usually mean a testbench scope above the block in a SAIF file. The duties change the
leakage figures and the ranking of moves, never which moves are legal. With them the tool's standard-cell leakage
of that start was the judge's to 0.0001 nW, against 7.5% high without
(``runs/cpu_core_small/activity_leakage.md``).

The judge writes its duties in a Tcl form of its own (``set "::so::activity(PIN)" {RATE DUTY}``), which ``check``
refuses. The run record named above has the few lines of Python that turn it into ``set_power_activity``
commands.

Running a pass
--------------

To try the tool before your own block, ``make tiny`` builds a small routed block (``tiny_alu``, 2,689 instances
with fill and taps, two modes) in ``build/tiny``. The output shown below comes from a configuration written for it
from the example above, with 2 router threads, and the whole sequence ran in about 10 minutes on 2 cores.

``tiny_alu`` computes on ``a`` and ``b`` as 16-bit unsigned values:

== ================================================ ========================================
op ``y``                                            ``carry``
== ================================================ ========================================
0  a + b                                            carry out of bit 15
1  a - b                                            borrow (bit 16 of the 17-bit difference)
2  a AND b                                          0
3  a OR b                                           0
4  a XOR b                                          0
5  a shifted left by b[3:0]                         0
6  a shifted right, logically, by b[3:0]            0
7  a[7:0] x b[7:0] when ``mul_en`` is 1, else NOT a 0
== ================================================ ========================================

``zero`` is 1 when ``y`` is 0. ``op``, ``a`` and ``b`` are registered on ``clk``, and ``y``, ``carry`` and ``zero``
one cycle later. ``rst_n`` clears every register asynchronously, so a reset clears ``y``, ``carry`` and ``zero``: ``zero`` reads 0
during a reset and is 1 again from the first clock edge after the release, since the cleared inputs give 0 + 0.
``mul_en`` is a static setting.

Check first. ``check`` reads every input, writes nothing, and prints what it found. On the tiny block it took 50 s:

.. code-block:: text

   $ python3 -m strathspey check tiny_eco.toml
   database .../build/tiny/tiny_alu.odb: 2689 instances of 128 masters, 1256 nets, 58 ports, placed and routed
   netlist .../build/tiny/tiny_alu.v: agrees with the database
   corner SS (slow): 606 cells (L 5 files, R 5 files, SL 5 files, 0 macro files), SPEF .../build/tiny/spef/SS.spef with 1232 nets
   corner TT (typical): 606 cells (L 5 files, R 5 files, SL 5 files, 0 macro files), SPEF .../build/tiny/spef/TT.spef with 1232 nets
   corner FF (fast): 606 cells (L 5 files, R 5 files, SL 5 files, 0 macro files), SPEF .../build/tiny/spef/FF.spef with 1232 nets
   families: 94, flavors by leakage R L SL
   single-view masters: none
   mode func: .../tests/cases/tiny/sdc/tiny_func.sdc reads cleanly
   mode alu: .../tests/cases/tiny/sdc/tiny_alu.sdc reads cleanly

The flavor order runs from the lowest leakage to the highest, and a flavor step moves a cell one place to the
left. A problem stops it with exit 2 and one line that names the key, file, net or master at fault, such as
``strathspey: error: corner.SS.liberty.R: environment variable FLOW_HOME is not set``. The specification lists
every such case under *Inputs and checks*. ``recover`` runs the same checks first and creates nothing before they
pass.

Then run the pass:

.. code-block:: shell

   python3 -m strathspey recover my_block.toml --out eco1

On the tiny block this took 2 minutes 15 s (code of the commit that added this line) and ended with

.. code-block:: text

   strathspey: pass written to eco1: standard-cell leakage 5018.1 nW -> 3867.1 nW (-22.9%), with macros 5018.1 nW -> 3867.1 nW

``recover`` empties ``eco1`` before writing to it, and refuses a folder that holds the configuration or any file
that it names. A pass takes its time (87 minutes on the full-size test core in run release-65, see the limits below), so follow it
with ``tail -f eco1/work/progress.log``, which has the time of day of every step, round and trim. A pass that
cannot finish exits 1 with a line ``strathspey: failed: ...`` on standard error.

==================  ===============================================================================================
file                contents
==================  ===============================================================================================
``changes.tcl``     the change list
``final.odb``       the edited database, routed, filled and with supplies connected
``final.def``       the same in DEF
``final.v``         the edited netlist
``report.tsv``      one row per cell
``summary.json``    leakage, area and timing before and after, counts by action and reason, the step times
``pass.log``        the pass log without times, the same from run to run
``work/``           the workers' timing files, each routing round's database, logs and checker reports, and
                    ``progress.log``
==================  ===============================================================================================

The change list is plain Tcl on the tool's ECO procedures. It names the start database, netlist and configuration
by SHA-256 and holds one ``eco_swap_master`` or ``eco_remove_buffer`` line per edit, in the rounds in which the pass
made them, with an ``eco_route`` line after each routing round:

.. code-block:: tcl

   # strathspey change list, written by strathspey recover
   source $::env(STRATHSPEY_TCL)/eco.tcl
   eco_begin -database a3a04d34... -netlist d9faf503... -config b27a16dd... -threads 2
   # round 1
   eco_swap_master _1045_ AND5x1_ASAP7_75t_R
   eco_swap_master _1046_ AND3x1_ASAP7_75t_R
   ...
   eco_route 1
   # final flavor round
   ...
   eco_end

Replay it to rebuild the output from the start:

.. code-block:: shell

   python3 -m strathspey replay eco1/changes.tcl --config my_block.toml --out eco1_replay
   cmp eco1/final.v eco1_replay/final.v

``replay`` refuses a database whose SHA-256 differs from the one in the list, routes each round in a process of its
own as the pass did, and ends with the router's checker and ``check_placement``. It exits 1 if either finds a problem.
The replayed netlist is the pass's netlist. On the tiny block the replay took 2 minutes 7 s, and its ``final.v`` and
``final.def`` were both equal to the pass's. The same inputs also give the same change list byte for byte, so a second
``recover`` is a check of its own.

Reading the report
------------------

``report.tsv`` has one row for every instance of the database, sorted by name, with ten tab-separated columns:
instance, start and final master, action, reason, the limiting scene and its slack above floor, leakage at the
typical corner before and after in nW, and whether the cell is a hold cell. ``column -t -s $'\t'`` lines it up.
These rows come from the pass on the tiny block:

.. code-block:: text

   instance                start_master         final_master         action              reason             scene    slack_ps  leakage_start_nw  leakage_final_nw  hold_cell
   PHY_EDGE_ROW_0_Left_61  TAPCELL_ASAP7_75t_L  TAPCELL_ASAP7_75t_L  none                dont_touch         -        -         0                 0                 no
   _1005_                  NOR2x1_ASAP7_75t_R   NOR2x1_ASAP7_75t_R   none                no_smaller_member  -        -         0.0820628         0.0820628         no
   _1009_                  OR2x2_ASAP7_75t_SL   OR2x2_ASAP7_75t_SL   none                no_slack           func_SS  3.15      14.8181           14.8181           no
   _1045_                  AND5x1_ASAP7_75t_SL  AND5x1_ASAP7_75t_R   flavor_up           -                  alu_FF   45.99     7.45054           0.0822591         no
   _1081_                  NOR2x2_ASAP7_75t_SL  NOR2x1_ASAP7_75t_R   flavor_up+downsize  -                  func_FF  22.63     16.5382           0.0820628         no
   clkbuf_0_clk            BUFx4_ASAP7_75t_L    BUFx4_ASAP7_75t_L    none                clock_network      -        -         1.17393           1.17393           no
   hold311                 BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_R    none                port_buffer        -        -         0.136426          0.136426          yes
   input55                 BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_R    none                hold_margin        func_SS  20.72     0.136426          0.136426          yes
   place243                BUFx2_ASAP7_75t_L    BUFx2_ASAP7_75t_L    none                max_fanout         func_SS  300.52    1.34162           1.34162           no

A changed cell shows its moves in ``action`` (``flavor_up``, ``downsize``, ``remove``, joined by ``+`` when a cell
took more than one) and ``-`` as its reason, and its scene and ``slack_ps`` give the room left at its outputs as the
last round saw it. A cell left alone has action ``none`` and one reason:

======================  ==============================================================================
reason                  why the cell was left alone
======================  ==============================================================================
``no_slack``            every move broke a floor at the scene given, or no move was admitted before the
                        rounds ran out (below)
``hold_margin``         a removal or move left a hold endpoint under its floor
``max_slew``            every move broke a slew limit (also ``max_capacitance`` and ``max_fanout``)
``no_smaller_member``   already the lowest-leakage flavor and the smallest drive allowed
``dont_touch``          matched ``cells.dont_touch``, carries the dont_touch flag or is fixed (the flow
                        places its taps FIXED, so they appear here)
``clock_network``       drives a clock in some mode
``excluded_class``      macro, tap, fill, decap, tie or physical-only cell, or alone in its family
``port_buffer``         a buffer on a top-level port's net, never removed
``sdc_reference``       a buffer that an SDC names, never removed
``reroute_failed``      its nets did not route clean, or the pass fell back to flavor moves
======================  ==============================================================================

The counts by action and reason come straight from the report, and so does a list of the cells held back by
slack, tightest first:

.. code-block:: shell

   awk -F'\t' 'NR > 1 {n[$4 " " $5]++} END {for (k in n) print n[k], k}' eco1/report.tsv | sort -rn
   awk -F'\t' '$5 == "no_slack" && $7 != "-" {print $7, $6, $1}' eco1/report.tsv | sort -n | head

On the tiny block the first gives 133 ``flavor_up``, 1 ``flavor_up+downsize``, 1 ``remove`` and, among the cells
left alone, 1,508 ``excluded_class`` (fill, decaps and 53 tie cells), 446 ``no_smaller_member``, 397 ``no_slack``,
122 ``dont_touch``, 39 ``hold_margin``, 36 ``port_buffer``, 5 ``clock_network`` and 1 ``max_fanout``.

Note that ``slack_ps`` is the least slack above floor at the cell's own outputs, in the scene given. A flavor step
also changes the cell's input capacitance, and so the delay of its driver and of every path through the driver's
other loads, so a cell can be refused for a path that it is not on. A cell whose move was still waiting when the
decision rounds ran out is reported ``no_slack`` as well. If ``pass.log`` shows the last decision rounds still
admitting moves (``round15: 8 moves admitted``), raise ``limits.rounds``. On the tiny block at commit e6c3753, 40 rounds instead of 15
ran until round 38 admitted nothing. Five cells that the 15-round pass had reported ``no_slack`` at 146 to 218 ps
above floor took a flavor step, and one cell gave its step up, which saved 15.9 nW more (-28.3% in place of
-28.0%) in 45 s more.

``summary.json`` holds the totals. Leakage and area come with and without the macros, and the bars use the figures
without them (``standard_cell_leakage_start_nw`` and ``standard_cell_leakage_final_nw``). ``scenes_start`` and
``scenes_final`` give each scene's setup and hold WNS and TNS in ps, ``actions`` and ``reasons`` count the report's
rows, ``hold_cells`` counts the hold buffers found and what became of them, ``routing_rounds`` counts the rounds in
the change list, ``seconds`` gives the time of each step, and ``log`` repeats ``pass.log``. From the same tiny pass:

.. code-block:: text

    "hold_cells": {
     "considered": 32,
     "kept": {
      "hold_margin": 17,
      "port_buffer": 15
     },
     "removed": 0
    },
    ...
    "routing_rounds": 1,
    ...
    "standard_cell_leakage_final_nw": 3612.213827920009,
    "standard_cell_leakage_start_nw": 5018.13850671998

The tiny block has 32 hold buffers. The pass removed none of them, because 15 sit on ports and the other 17 keep
fast-corner hold paths above their floors, so removing one would break a hold floor. A short script lays the scenes
side by side:

.. code-block:: shell

   python3 - eco1/summary.json <<'END'
   import json, sys
   summary = json.load(open(sys.argv[1]))
   for scene, start in summary["scenes_start"].items():
       final = summary["scenes_final"][scene]
       print(f"{scene:8s} setup WNS {start['setup_wns']:8.2f} -> {final['setup_wns']:8.2f}  "
             f"hold WNS {start['hold_wns']:6.2f} -> {final['hold_wns']:6.2f} ps")
   END

.. code-block:: text

   alu_FF   setup WNS   389.48 ->   390.17  hold WNS  13.87 ->  13.67 ps
   alu_SS   setup WNS     8.92 ->     9.79  hold WNS  24.25 ->  23.99 ps
   alu_TT   setup WNS   254.17 ->   254.97  hold WNS  18.19 ->  17.82 ps
   func_FF  setup WNS   401.93 ->   402.81  hold WNS  13.87 ->  13.67 ps
   func_SS  setup WNS    37.68 ->    39.02  hold WNS  24.25 ->  23.99 ps
   func_TT  setup WNS   272.23 ->   273.30  hold WNS  18.19 ->  17.82 ps

Every figure here is the tool's own. Its timing agreed with the judge's to 0.0005 ps at every endpoint when this was
measured on the tiny block (``runs/tiny/timer_margin.md``), but its leakage is a Liberty sum that reads high (see
`Limits`_), and only the judge's figures count (see `Judging the result`_).

When the pass falls back
------------------------

After a routing round the pass first checks strictly: every endpoint at its level, every pin within its limits,
and every scene's setup WNS and TNS no worse than at the start. If only setup falls short, the pass reroutes its own
nets once more on the start with nothing changed, measures how far that alone moves each scene's WNS and TNS, and
allows that much, less ``spread_timer``. A reduced-core pass logged it like this:

.. code-block:: text

   after routing round 2, strict: 4 endpoints under their levels (4 edited) and 0 pins over a limit; worst u_core.u_bus_interface.bus_req_addr\[16\]$_DFFE_PP_/D at bus_FF setup 1356.44 ps for 1356.63, ...
   own null edit after round 2: 85 nets, clean; widest WNS allowance 0.82 ps at bus_SS

and kept its downsizes and removals. If anything still fails after the last routing round, or the router's checker
or the fresh check on new workers is not clean, the pass does not give up. It goes
back to the start database and chooses flavor moves alone, which need no routing, then verifies that result from
scratch. The outputs are written as before, and the pass exits 0. Only if that verification fails too does it
exit 1, with the problems on standard error. You can tell a fallback by these signs:

* ``pass.log`` has the line ``falling back to the start database with flavor moves alone``;
* ``summary.json`` has ``routing_rounds`` 0 and a ``fallback`` entry under ``seconds``;
* the change list has no ``eco_route`` line, and every cell that had a downsize or removal candidate is reported
  ``reroute_failed``, in place of any other reason (43 cells in the tiny example below, among them the 36
  buffers that the normal pass keeps for ``hold_margin``).

A fallback is a valid result. It keeps every wire of the start and still saves most of the leakage in a block
that started with many low-Vt cells. On the full-size test core (42,172 cells) the fallback saved 47.2% of the
standard-cell leakage by the judge's figures, against 47.5% for the routed result that it replaced.

The reason is in ``pass.log``, in the lines before the fallback. An earlier version of the tool, without the own
null edit, fell back on the full-size core on a setup miss:

.. code-block:: text

   after routing round 1: 4 endpoints under floor (4 edited) and 0 pins over a limit, 0 flavor repairs,
   2 geometric reverts, 0 unresolved; worst u_pipeline.u_multiplier.sum\[190\]$_DFFE_PN_/D at func_SS
   setup 110.56 ps for 110.99
   ...
   geometric reverts still needed after the last routing round

and the tiny block, with its ``timer``, ``route`` and ``macro`` margins set to 0 and one routing round, on a hold
miss:

.. code-block:: text

   routing round 1: clean (0 markers, 0 opens, 0 unrouted)
   after routing round 1: 2 endpoints under floor (2 edited) and 0 pins over a limit, 0 flavor repairs, 1 geometric reverts, 0 unresolved; worst op_q\[2\]$_DFF_PN0_/D at alu_TT hold 4.60 ps for 4.90, op_q\[2\]$_DFF_PN0_/D at func_TT hold 4.60 ps for 4.90
   geometric reverts still needed after the last routing round
   falling back to the start database with flavor moves alone

Each post-route check names the endpoints under their level with the worst three, the repairs it tried, and the
geometric edits it reverted for the next round. Other endings are ``routing round N stopped`` (the router or the
extraction failed, with the log to read), ``after routing round N: ... still fail`` and ``fresh verification failed
after routing``. The routing round's files are in ``work/route/roundN/``: ``routeN.summary`` counts the edits, the
destroyed and changed nets and the router's time, ``routeN.drt.log`` is the router's log and ``routeN.drc*.rpt``
its checker's markers. Each scene's timing after the round is in ``work/workers/SCENE/timing_routedN.tsv``, with one
``endpoint`` line per endpoint (pin, setup slack, hold slack, clock, in ps):

.. code-block:: text

   $ grep 'op_q\\\[2\\\]' eco_tight/work/workers/alu_TT/timing_routed1.tsv | grep ^endpoint
   endpoint        op_q\[2\]$_DFF_PN0_/D   693.2005        4.6022  clk
   endpoint        op_q\[2\]$_DFF_PN0_/RESETN      609.6385        77.2887 clk

What you can do then:

* take the fallback's output as it is;
* for a setup miss at an edited endpoint, read the pass's own null edit in ``own_spread`` of ``summary.json``. A
  setup loss within the scene's allowance is kept, so a miss beyond it is more than rerouting alone moves there;
  hold keeps its level in any case;
* keep ``margins.route`` at its 10 ps or raise it, since it holds downsizes and removals back from what routing can
  cost, as the tiny block with its margins at zero shows;
* raise ``route.rounds``, at the cost of a routing round each;
* put the cells of a cone that keeps failing in ``cells.dont_touch``, so that the pass leaves that cone to its
  start.

Judging the result
------------------

The tool's timing is its own, so the result is judged by the sign-off tool (``signoff`` here) in fresh processes on
three databases: the start, a null-edit reroute of the start, and the pass's output. The null edit is the start
with the same nets rerouted and nothing changed, and shows how far the router alone moves timing:

.. code-block:: shell

   python3 -m strathspey reroute my_block.toml --from eco1 --out null1

It rips up every net that the pass's routing rounds changed and routes them again in the same steps, then checks
and extracts the result (``null1/null.odb``, ``null.def``, ``null.v`` and one SPEF per corner). On the tiny block
it rerouted the 19 nets of the pass's one routing round in 1 minute 54 s and found them clean:

.. code-block:: text

   strathspey: null-edit reroute written to null1: 19 nets rerouted in 108.7 s, 0 markers, 0 opens

The judge then runs on each of the three databases, with a configuration of your block like
``signoff/cpu_core.toml``, which takes the database and its GDS as variables (``-D db=... -D gds=...``). The judge
holds the GDS to the database, so each database is first streamed to GDS with the cell layouts of every flavor
(``tests/cases/cpu_core/flow/stream_gds.py`` does this for ASAP7). The targets ``cpu_core-full-judge-start``,
``-judge-null``, ``-judge-output`` and ``-compare`` in ``mk/cpu_core.mk`` show the whole sequence for the test core.
``strathspey figures REPORT.json`` prints the figures of one judge run, and

.. code-block:: shell

   python3 -m strathspey spread judge-start/report.json judge-null/report.json --out null_spread.json
   python3 -m strathspey compare judge-start/report.json judge-output/report.json --spread judge-null/report.json

write the spread that ``margins.null_spread`` can name and compute the four bars. ``compare`` prints a table with
one line per figure and exits 0 only if all four pass:

==  ===========================================================================================
#   bar
==  ===========================================================================================
1   standard-cell leakage at the typical corner at least 10% below the start, macros left out
2   setup WNS and TNS in every mode and corner no worse than the start, beyond the null-edit spread
3   no hold, max-slew or max-capacitance violation added
4   standard-cell area no higher than the start
==  ===========================================================================================

A figure missing from a report fails its bar rather than counting as zero.

Before the first pass on a new block, ``strathspey survey my_block.toml --out survey --judge judge-start/report.json``
is worth running. It prints the start's flavor mix, the leakage that one flavor step could save on every cell whose
step fits on its own (an upper bound), and the largest difference between the tool's and the judge's slack at
matched endpoints, which is the basis of ``margins.timer``. The bound covers flavor steps alone, and downsizes
and removals add to it, but a block whose bound is far under 10% has little to gain from a pass.

Limits
------

The tool recovers leakage, and nothing else. It does not repair a block that fails timing at the start, adds no
buffer and upsizes only as a repair after routing. It reads an OpenROAD database only, treats every master that the
pattern does not match as fixed, needs every flavor at every corner and exactly one typical corner, and has no
hold cells to remove without a fast corner. Clock-network cells are never edited, so the clock tree keeps its
leakage.

These are the known issues that a user meets. The README's known-issues table has the full list.

========================  ==========================================================================================
issue                     what to expect
========================  ==========================================================================================
routing time              the detailed router visits the whole die in its first iterations however few nets
                          changed. On the full-size core a routing round took 25 minutes in run release-65, 14
                          in run full-s7 on an earlier layout and up to 36 on a busier machine, and a pass with
                          two rounds and a fallback 172 minutes (run full-s4)
decision time             the decision rounds took 35 minutes on the full-size core in run release-65, 17 in run
                          full-s7 on an earlier layout and 43 there on a loaded machine (run full-s6), mostly in
                          full timing dumps after every change, and a fallback starts them again. One trim can
                          take back hundreds of moves for a single endpoint
memory                    the workers are stopped while the router runs. A full-size pass peaked at 18 GB (run
                          release-65), and every added mode or corner adds a worker
own null edit             a round that misses a setup level reroutes the pass's nets once more on the start to
                          measure what rerouting alone moves, which costs another detailed route (10 to 14
                          minutes on the 10,000-cell core, 14 to 40 at 45,000 cells)
leakage figure            without ``power.activity`` the tool prices moves with the Liberty mean of each data
                          cell's states, and reads 7 to 9% above the judge's state-weighted leakage (75.96
                          against 71.14 uW on the core's baseline). Only the judge's figure counts for bar 1, and
                          the tool's ranking of moves can differ from the judge's on a block with little slack.
                          With the judge's workload duties the two figures agree
negative start slack      an endpoint below zero at the start gets no allowance after routing, and each scene's
                          TNS is held to the start's less its own allowance, but ``slack_ps`` in the report is
                          the raw slack rather than the slack above floor
merged nets               the estimate of a removed buffer's merged net can read short of the routed result.
                          ``margins.merged_limit`` (0.10 in the core's configuration) keeps those pins clear of
                          their limits until routed, and a pin over its limit after routing reverts the edits on
                          its net
null-edit net set         ``reroute --from`` reroutes every net that the pass's rounds changed, which is more than
                          the edits destroyed (720 against 641 on the full-size core). The pass's own null edit
                          takes the same nets, so the two must match byte for byte
========================  ==========================================================================================
