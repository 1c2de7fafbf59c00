# Timing exchange between the scene workers and the controller

After every apply, trim and revert, each of the six scene workers writes a full timing file (the Timing file table
of the specification, section "Scenes and workers") and the controller reads all six. On the full-size core a file
holds about 146,000 pin, 200,000 arc and 5,800 endpoint records, 32.7 MB. The reduced pass of "Where a reduced pass
spends its time (profiled)" spent 311 s waiting for these dumps and 288 s reading them. Here we measured both
sides at full size, made each faster without changing its result, and checked the result bit for bit.

## Reading

`SceneTiming.from_file` now splits each line once and converts a well-formed `pin`, `arc` or `endpoint` record in
one step (`float` on the fields, as before). Any other line, and any line whose conversion fails, goes through the
old field-by-field path, which raises the same `InputError` with file and line. The garbage collector is held off
during the read, because the records form no cycles and its passes over the growing heap took about 2.2 s of
every six-file read.

We read the six `timing_round1.tsv` files of run full-s4 in one process on one core, one after another and
kept, as `read_timings` does. Times are CPU seconds, the median of five alternating runs of each reader, with
`PYTHONPATH` at a checkout of commit 1ae6896 (old) or of this change (new):

    taskset -c 14 python3 -c '
    import glob, time
    from strathspey.design import SceneTiming
    timings = {}
    for folder in sorted(glob.glob("build/cpu_core/full/pass_s4/work/workers/*")):
        scene = folder.rsplit("/", 1)[1]
        start = time.process_time()
        timings[scene] = SceneTiming.from_file(f"{folder}/timing_round1.tsv", scene, *scene.split("_"))
        print(scene, round(time.process_time() - start, 2))'

| scene | size (bytes) | old (s) | new (s) |
|---|---|---|---|
| bus_FF | 32,636,622 | 2.43 | 1.88 |
| bus_SS | 32,797,997 | 2.84 | 2.00 |
| bus_TT | 32,754,317 | 2.67 | 2.01 |
| func_FF | 32,639,827 | 3.14 | 2.00 |
| func_SS | 32,722,455 | 2.53 | 1.96 |
| func_TT | 32,713,573 | 2.84 | 1.80 |
| six files | | 15.9 | 11.4 |

The machine ran a full-size pass at the same time (load average 13 to 23 on 15 cores), so single runs spread by
about 20 %. Old runs summed to 14.5 to 17.9 s, new runs to 10.9 to 12.2 s.

The new reader returns exactly what the old one did on twelve full-size files, `timing_round1.tsv` and
`timing_start.tsv` of all six scenes. We compared a pickle of every dict and list in its order, with the name and
type of every value and every float as its eight bytes, so NaN and -0.0 are compared too:

    bus_FF round1 identical 30331542 bytes of pickled state
    ...
    func_TT start identical 30322646 bytes of pickled state

`tests/unit/test_timing_reader.py` makes the same comparison on small files against a copy of the old
field-by-field reader: a good file, 44 odd lines (wrong field counts, bad and unusual numbers such as `1_000`,
`infinity` and an Arabic-Indic digit, unknown records, stray tabs, carriage returns, form feeds, line separators,
broken scene records) each put first, in the middle and last, four line-end variants, exact refusal messages,
a missing and an undecodable file, and 1,500 single-character edits of the good file. The tests failed, as they
should, on six deliberate faults put into the new path one at a time (no field count check on pins, a looser one
on endpoints, swapped arc delays, a pin with a NaN arrival read as all NaN, an empty endpoint clock read as `-`,
the collector left off), and they pass on the committed code.

What remains is mostly `float` itself. About 0.9 s of a file goes to its 2.2 million numbers, and the arc delays
with 16 or 17 digits are the slowest of them. About 0.5 s goes to splitting 350,000 lines and 0.15 s to building
146,000 `PinTiming` records.

## Writing

One worker (func_SS) was started on the full-size start as `start_workers` does, with the scene settings of run
full-s4 and copies of `6_final.odb` and `SS.spef` in the build folder. A driver script sourced `worker.tcl` without
its command loop, ran `sw::load` (94 s, 0.95 GB) and then took commands from a pipe. The phases were timed with
`clock microseconds` marks in a copy of `sw::timing` that was otherwise unchanged, on the old and the new procs
in alternation on the same timer state. Times are wall seconds, the median of five dumps (old) and four dumps (new).

| phase | old (s) | new (s) |
|---|---|---|
| limit reports (slew, capacitance, fanout) | 5.3 | 4.8 |
| pins | 15.0 | 14.0 |
| arcs | 9.9 | 9.1 |
| endpoint slacks | 0.9 | 0.9 |
| endpoints and scene record | 0.6 | 0.6 |
| whole dump | 31.5 | 29.8 |

Plain `sw::timing` calls, on the start and on the settled state after an apply, gave 29.5, 31.1 and 36.3 s
(old) and 29.4, 28.5 and 28.5 s (new). Three changes account for the gain. The arcs walk the vertex list that the pin walk keeps, instead of a second iterator. `db_pin_name`
is called only for names with a bracket (16,345 of 146,059), in the pin walk and in the limit reports. The cell
derate is looked up by liberty port instead of by three calls per input pin to find the master.

Each dump of the start was 32,731,887 bytes, and all six old and five new dumps had the MD5 `adc408cb...`, that
of the run's own `timing_start.tsv`. After applying the run's `edits_round1.txt`, the first dump (new procs)
matched the run's `timing_round1.tsv` (MD5 `b3a799e2...`, 32,722,455 bytes), which the old procs wrote. Every later
dump on that state, four old and four new, was 32,722,492 bytes with MD5 `207dc067...`.

This shows a timer hazard that the change did not cause. The first dump after an apply differs from the second in
54 pin lines (a leaf clock buffer, thirteen bus interface flops and the thirteen output buffers they drive), whose
required times and slacks move by about 0.01 ps. No endpoint record changes.

    < pin clkbuf_leaf_4_clk_bus_regs/A ... 3635.939209 60.54649399999998 1829.269409 ...
    > pin clkbuf_leaf_4_clk_bus_regs/A ... 3635.927246 60.54649399999998 1829.257446 ...

So one `find_timing_cmd 0` and `find_requireds` after an edit does not leave the timer settled, and the controller
reads that first dump. We did not trace it further.

## What the dump is made of

Most of the dump is queries through the timer's Tcl bindings, and each costs 3 to 10 µs. We timed them in
separate loops over all 146,059 pins of the start with the old procs:

| work | s |
|---|---|
| vertex iteration with the duplicate check | 1.4 |
| pin names (`get_full_name` 0.9, `db_pin_name` 0.7) | 1.6 |
| six `pin_property` slack and arrival queries | 4.4 |
| `slew_max` query, limit lookup and its number | 1.4 |
| `is_driver` | 0.5 |
| fanout of drivers without a fanout limit (`net_pins`) | 1.8 |
| the six times into text (the same code in tclsh) | 1.7 |
| edge iteration, `to_pin`, `timing_arcs`, `arc_delays` (329,367 edges, 636,153 arcs) | 6.4 |
| limit reports, produced / parsed | 1.9 / 3.2 |

Turning a double into text costs Tcl about 1.5 µs (its shortest round-trip form), so the six times of a pin cost
more than the arithmetic on them. These costs shrink only with fewer records, either fewer pins queried or fewer
lines written, or with a dump written in C++.

## An incremental exchange

An incremental exchange would send only the records that a change can reach, and the controller would patch the
`SceneTiming` of each scene. Arrivals and slews change in the fanout cone of every edited instance and of the nets
whose load it changes. Required times and slacks change in the fanin cone of every endpoint that this fanout cone
reaches, so a single swap can reach thousands of pins. Capacitance and fanout change on the nets of the edited pins,
and a removal or restore deletes or adds pins and arcs. The controller already holds the design graph to compute
these cones, or the worker could keep its last dump in memory and write only the lines that differ. That still
pays for all the queries but saves most of the writing and the reading. Either way the protocol needs a record for
a deleted pin and arc, the scene record and every endpoint in each exchange (5,800 lines are cheap), and a check
that a patched timing equals a full dump byte for byte at regular intervals. The first-dump hazard above must be
settled first, or the patch and the full dump will differ.

## Not checked

The parse times are CPU times on a loaded machine, and the dump times are wall times on the same machine. Only one
scene (func_SS) was dumped, and only on the start and after one apply. A trim or a revert was not dumped. The
timings were read but not used in a pass, so the effect on a pass's `timing parse (controller)` cost is inferred
from the per-file figures, not measured.
