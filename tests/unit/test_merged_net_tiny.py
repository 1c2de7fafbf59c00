"""The merged net of a removed buffer against its two old wires joined in series (needs make tiny)."""

import json
import os
import re
import subprocess

import pytest

from conftest import ROOT

from strathspey.config import load_config
from strathspey.design import Design, SceneTiming
from strathspey.worker import Worker, scene_settings

TINY = ROOT / "tests" / "cases" / "tiny"
BUILD = ROOT / "build" / "tiny"

# The model takes the path resistance of a wire as 2 T / C. On the full-size core that came to 0.49 to 1.99
# times the extracted path resistance to the 128 removed buffers, so the delay that a pin gains on the
# merged net must lie within those factors of what it gains on the extracted wires in series. A load
# of the input net is charged the shorter of its path and the buffer's, which has no upper bound. The
# timer's wire delay also follows the driver's slower ramp, which SLACK_PS allows for.
LOW = 0.49
HIGH = 1.99
SLACK_PS = 0.5

REMOVE_IN_DATABASE = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [$block findInst $::env(BUFFER)]
set input [[$buffer findITerm $::env(INPUT_PIN)] getNet]
set output [[$buffer findITerm $::env(OUTPUT_PIN)] getNet]
foreach term [$output getITerms] {
    if {[$term getInst] ne $buffer} {
        $term disconnect
        $term connect $input
    }
}
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
write_db $::env(OUT)
"""


def join_wires(text, buffer, input_pin, output_pin, input_net, output_net):
    """The SPEF with the output net's wire hung from the buffer's input node of the input net's wire.

    Both buffer pins become one internal node of the input net, the output net's nodes are renamed into
    the input net, and a coupling capacitance between the two nets is grounded at its own node, as each
    net saw it before.
    """
    number = {name: key for key, name in re.findall(r"^\*(\d+) (\S+)$", text, re.M)}
    inst, into, away = number[buffer], number[input_net], number[output_net]
    joint = f"*{into}:900000"

    def rename(token):
        if token in (f"*{inst}:{input_pin}", f"*{inst}:{output_pin}"):
            return joint
        if token.startswith(f"*{away}:"):
            return f"*{into}:{1000000 + int(token.split(':')[1])}"
        return token

    lines = text.splitlines()

    def section(key):
        start = next(index for index, line in enumerate(lines) if line.startswith(f"*D_NET *{key} "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
        return start, end

    def parts(start, end):
        found = {"*CONN": [], "*CAP": [], "*RES": []}
        current = None
        for line in lines[start + 1:end]:
            words = line.split()
            if not words:
                continue
            if words[0] in found:
                current = words[0]
            elif current is not None:
                found[current].append(words)
        return found

    first, last = section(into)
    input_parts = parts(first, last)
    other_first, other_last = section(away)
    output_parts = parts(other_first, other_last)
    total = float(lines[first].split()[2]) + float(lines[other_first].split()[2])

    connections = [words for words in input_parts["*CONN"] if words[1] != f"*{inst}:{input_pin}"]
    connections += [words for words in output_parts["*CONN"] if words[1] != f"*{inst}:{output_pin}"]
    own = {words[1] for words in connections}

    def is_own(token):
        return token in own or token.startswith(f"*{into}:")

    capacitances = []
    for words in input_parts["*CAP"] + output_parts["*CAP"]:
        nodes = [rename(token) for token in words[1:-1]]
        if len(nodes) == 2 and is_own(nodes[0]) and is_own(nodes[1]):
            nodes = nodes[:1]
        capacitances.append(nodes + [words[-1]])
    resistors = [[rename(words[1]), rename(words[2]), words[3]]
                 for words in input_parts["*RES"] + output_parts["*RES"]]

    merged = [f"*D_NET *{into} {total:.6g}", "*CONN"]
    merged += [" ".join(words) for words in connections]
    merged.append("*CAP")
    merged += [f"{index} {' '.join(words)}" for index, words in enumerate(capacitances, 1)]
    merged.append("*RES")
    merged += [f"{index} {' '.join(words)}" for index, words in enumerate(resistors, 1)]
    merged.append("*END")

    # Other nets' coupling to the output net's nodes follows them into the input net.
    pattern = re.compile(r"\*\d+:\S+")
    result = []
    for index, line in enumerate(lines):
        if index == first:
            result.extend(merged)
        elif first < index <= last or other_first <= index <= other_last:
            continue
        else:
            result.append(pattern.sub(lambda match: rename(match.group(0)), line))
    return "\n".join(result) + "\n"


@pytest.fixture(scope="module")
def config():
    for path in (BUILD / "tiny_alu.odb", BUILD / "spef" / "SS.spef"):
        assert path.is_file(), f"{path} is missing: run make tiny"
    return load_config(TINY / "tiny.toml")


def start_worker(config, folder, **changes):
    settings = scene_settings(config, config.mode("func"), config.corner("SS"), set())
    settings.update(changes)
    worker = Worker("func_SS", "func", "SS", folder, settings)
    worker.start()
    worker.load()
    return worker


def wire_delays(timing, driver, pins):
    delays = {target: delay for source, target, delay, _ in timing.arcs if source == driver}
    return {pin: delays[pin] for pin in pins}


def test_merged_net_follows_the_old_wires_in_series(config, tmp_path):
    estimate = start_worker(config, tmp_path / "estimate")
    try:
        estimate.graph(estimate.folder / "graph.tsv")
        estimate.timing(estimate.folder / "start.tsv")
        design = Design.from_graph_files([estimate.folder / "graph.tsv"])
        start = SceneTiming.from_file(estimate.folder / "start.tsv", "func_SS", "func", "SS")
        ports = design.port_nets()
        delays = {(source, target): delay for source, target, delay, _ in start.arcs}

        # The buffer whose removal hangs the most load behind the longest input wire
        candidates = []
        for name, instance in sorted(design.instances.items()):
            if not instance.master.startswith("BUF") or set(instance.pins) != {"A", "Y"}:
                continue
            nets = [instance.pins["A"].net, instance.pins["Y"].net]
            if any(net in ports or design.nets[net].clock for net in nets):
                continue
            driver = design.nets[nets[0]].driver
            if driver is None or (driver, f"{name}/A") not in delays:
                continue
            candidates.append((delays[(driver, f"{name}/A")] * start.pins[f"{name}/Y"].cap, name))
        _, buffer = max(candidates)
        input_net, output_net = design.instances[buffer].pins["A"].net, design.instances[buffer].pins["Y"].net
        driver = design.nets[input_net].driver
        moved = design.nets[output_net].loads
        kept = [pin for pin in design.nets[input_net].loads if pin != f"{buffer}/A"]

        edits = estimate.folder / "remove.txt"
        edits.write_text(f"remove {buffer}\n")
        estimate.apply(edits)
        estimate.timing(estimate.folder / "removed.tsv")
    finally:
        estimate.quit()
    removed = SceneTiming.from_file(estimate.folder / "removed.tsv", "func_SS", "func", "SS")

    # the reference: the buffer gone from the database, its two wires joined in the SPEF
    script = tmp_path / "remove.tcl"
    script.write_text(REMOVE_IN_DATABASE)
    database = tmp_path / "removed.odb"
    subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], check=True, capture_output=True,
                   env={**os.environ, "DATABASE": str(BUILD / "tiny_alu.odb"), "BUFFER": buffer, "INPUT_PIN": "A",
                        "OUTPUT_PIN": "Y", "OUT": str(database)})
    spef = tmp_path / "joined.spef"
    spef.write_text(join_wires((BUILD / "spef" / "SS.spef").read_text(), buffer, "A", "Y", input_net, output_net))
    reference_worker = start_worker(config, tmp_path / "reference", database=str(database), spef=str(spef))
    try:
        reference_worker.timing(reference_worker.folder / "reference.tsv")
    finally:
        reference_worker.quit()
    report = json.loads((reference_worker.folder / "load.json").read_text())
    assert driver not in report["unannotated_drivers"] + report["partially_annotated_drivers"]
    reference = SceneTiming.from_file(reference_worker.folder / "reference.tsv", "func_SS", "func", "SS")

    # Against the start, every pin of the merged net gains wire delay. A moved load's start figure is
    # the two wires added, which is what the model gave before it charged the series resistance.
    to_buffer = wire_delays(start, driver, [f"{buffer}/A"])[f"{buffer}/A"]
    beyond = wire_delays(start, f"{buffer}/Y", moved)
    base = {**wire_delays(start, driver, kept), **{pin: to_buffer + beyond[pin] for pin in moved}}
    series = wire_delays(reference, driver, moved + kept)
    estimated = wire_delays(removed, driver, moved + kept)
    gained = {pin: series[pin] - base[pin] for pin in moved + kept}
    assert max(gained[pin] for pin in moved) > 0.25 * max(series[pin] for pin in moved)

    for pin in moved + kept:
        assert estimated[pin] - base[pin] >= LOW * gained[pin] - SLACK_PS, (pin, estimated[pin], series[pin])
    for pin in moved:
        assert estimated[pin] - base[pin] <= HIGH * gained[pin] + SLACK_PS, (pin, estimated[pin], series[pin])
