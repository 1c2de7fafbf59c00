#!/usr/bin/env python3
# Asynchronous clears and sets that change other than with their own flop's clock
import argparse
import json
import re
import subprocess
import sys
import tempfile
import traceback
from collections import deque
from pathlib import Path

CASE = Path(__file__).resolve().parents[1]


class ToolError(Exception):
    pass


# Cell classes
# Each flop type lists its asynchronous control ports. $aldff loads AD while ALOAD is active, so AD
# counts as a control as well.
FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$bweqx",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$macc", "$macc_v2",
    "$alu", "$lcu", "$fa", "$slice", "$concat", "$pmux", "$bmux", "$demux", "$tribuf", "$lut", "$sop",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
    "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_",
}
MEMORY_READS = {"$memrd", "$memrd_v2", "$mem", "$mem_v2"}
SILENT = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo",
          "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise ToolError(f"unexpected Yosys output: parameter {name} = {value!r}")


# Yosys
def run_yosys(yosys, top, rtl, models, timeout):
    sources = sorted(rtl.glob("*.sv")) + sorted(rtl.glob("*.v"))
    if not sources:
        raise ToolError(f"{rtl}: no .sv or .v files")
    libraries = sorted(models.glob("*.sv")) + sorted(models.glob("*.v")) if models else []
    for path in sources + libraries:
        if re.search(r"[\s;\"']", str(path)):
            raise ToolError(f"{path}: a path with blanks, quotes or semicolons cannot go into a Yosys script")

    with tempfile.TemporaryDirectory(prefix="reset_clear_check.") as folder:
        netlist = Path(folder) / "design.json"
        log = Path(folder) / "yosys.log"
        library_options = " ".join(f"-v {path}" for path in libraries)
        script = Path(folder) / "read.ys"
        script.write_text(
            f"read_slang --top {top} {library_options} {' '.join(map(str, sources))}\n"
            f"hierarchy -check -top {top}\n"
            "proc\n"
            "flatten\n"
            "opt_clean\n"
            f"write_json {netlist}\n")
        try:
            result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)], capture_output=True,
                                    text=True, timeout=timeout)
        except FileNotFoundError:
            raise ToolError(f"{yosys}: not found") from None
        except subprocess.TimeoutExpired:
            raise ToolError(f"yosys did not finish within {timeout} s") from None
        if result.returncode != 0:
            text = log.read_text(errors="replace") if log.exists() else result.stdout + result.stderr
            text = text.split("-- Executing script file", 1)[-1]
            lines = [line for line in text.splitlines()[1:] if line.strip()][-15:]
            raise ToolError(f"yosys failed with exit code {result.returncode}:\n" + "\n".join(lines))
        try:
            return json.loads(netlist.read_text())
        except (OSError, ValueError) as error:
            raise ToolError(f"unexpected Yosys output: {error}") from None


# Netlist
class Netlist:
    def __init__(self, design, top):
        try:
            module = design["modules"][top]
            self.ports = module["ports"]
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (KeyError, TypeError):
            raise ToolError(f"unexpected Yosys output: no module {top} with ports, cells and netnames") from None

        self.names = {}
        for name, net in netnames.items():
            hidden = bool(net.get("hide_name", name.startswith("$")))
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((hidden, name))

        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] not in ("input", "output", "inout"):
                raise ToolError(f"unexpected Yosys output: port {name} has direction {port['direction']!r}")
            if port["direction"] == "output":
                continue
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                self.drive(bit, ("port", f"{name}[{index}]" if width > 1 else name))

        unknown = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in FLOPS and kind not in COMBINATIONAL and kind not in MEMORY_READS and kind not in SILENT:
                unknown.setdefault(kind, name)
                continue
            if "port_directions" not in cell:
                raise ToolError(f"unexpected Yosys output: cell {name} ({kind}) has no port directions")
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.drive(bit, ("cell", name, port, index))
        if unknown:
            listing = ", ".join(f"{kind} (cell {name})" for kind, name in sorted(unknown.items()))
            raise ToolError(f"cell types that the check does not know: {listing}")

        for name, cell in self.cells.items():
            if cell["type"] in ("$memrd_v2", "$mem_v2"):
                clocked = "CLK_ENABLE" if cell["type"] == "$memrd_v2" else "RD_CLK_ENABLE"
                reset = "ARST" if cell["type"] == "$memrd_v2" else "RD_ARST"
                resets = [bit for bit in cell["connections"].get(reset, []) if isinstance(bit, int)]
                if parameter(cell, clocked, 0) and resets:
                    raise ToolError(f"memory read port {name} has an asynchronous reset, which the check cannot follow")

    def drive(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.drivers:
            raise ToolError(f"net {self.net_name(bit)} has two drivers")
        self.drivers[bit] = driver

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda item: (item[0], item[1].count("."), len(item[1]), item[1]))[1]

    def flop_name(self, name):
        if not name.startswith("$"):
            return name
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        return self.net_name(self.cells[name]["connections"]["Q"][0])

    def clock(self, name):
        bits = self.cells[name]["connections"].get("CLK", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise ToolError(f"flop {self.flop_name(name)} has no clock net (CLK is {bits})")
        return bits[0]

    # Asynchronous control bits of a flop
    # Constants 0 and 1 are left out, and an undriven control (x or z) is kept as "x".
    def controls(self, name):
        cell = self.cells[name]
        ports = FLOPS[cell["type"]]
        connections = cell["connections"]
        if "ALOAD" in ports:
            load = connections["ALOAD"][0]
            if load in ("0", "1"):
                if load == str(parameter(cell, "ALOAD_POLARITY")):
                    raise ToolError(f"flop {self.flop_name(name)} is loaded asynchronously all the time")
                return []
        bits = [bit for port in ports for bit in connections[port]]
        undefined = ["x"] if any(bit in ("x", "z") for bit in bits) else []
        return sorted({bit for bit in bits if isinstance(bit, int)}) + undefined

    # Flop outputs, input ports and undriven nets that reach these bits through logic alone
    def sources(self, bits):
        found = {("undriven", "")} if "x" in bits else set()
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                found.add(("undriven", self.net_name(bit)))
            elif driver[0] == "port":
                found.add(driver)
            else:
                _, name, port, index = driver
                cell = self.cells[name]
                kind = cell["type"]
                if kind in FLOPS:
                    found.add(("flop", name))
                elif kind in COMBINATIONAL:
                    queue.extend(self.inputs(cell, port, index))
                else:
                    raise ToolError(f"a clear or set reaches {kind} cell {name}, which the check cannot follow")
        return found

    def inputs(self, cell, port, index):
        kind = cell["type"]
        connections = cell["connections"]
        if kind not in BITWISE:
            directions = cell["port_directions"]
            return [bit for name, bits in connections.items() if directions[name] != "output" for bit in bits]
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections[name][index] for name in ("A", "B", "S")]
        bits = []
        for name in ("A", "B"):
            operand = connections.get(name)
            if not operand:
                continue
            if index < len(operand):
                bits.append(operand[index])
            elif parameter(cell, f"{name}_SIGNED", 0):
                bits.append(operand[-1])
        return bits


# Check
def check(netlist, top):
    flops = [name for name, cell in netlist.cells.items() if cell["type"] in FLOPS]
    if not flops:
        raise ToolError(f"{top} has no flops, so there is nothing to check")

    controls = {name: netlist.controls(name) for name in flops}
    direct = {}
    for name, bits in controls.items():
        if bits:
            key = tuple(bits)
            if key not in direct:
                direct[key] = netlist.sources(bits)

    groups = {}
    for name in sorted(flops, key=netlist.flop_name):
        if controls[name]:
            groups.setdefault((netlist.clock(name), tuple(controls[name])), []).append(name)

    # Breadth first over flops whose own clear or set passes the change on
    offences = []
    for (clock, key), members in groups.items():
        queue = deque((source, []) for source in sorted(direct[key]))
        seen = set()
        while queue:
            source, via = queue.popleft()
            if source in seen:
                continue
            seen.add(source)
            if source[0] == "port":
                offences.append((clock, members, f"input {source[1]}", via))
            elif source[0] == "undriven":
                offences.append((clock, members, f"undriven net {source[1]}".strip(), via))
            else:
                name = source[1]
                if netlist.clock(name) != clock:
                    origin = f"{netlist.flop_name(name)} on {netlist.net_name(netlist.clock(name))}"
                    offences.append((clock, members, origin, via))
                if controls[name]:
                    chain = via + [netlist.flop_name(name)]
                    queue.extend((item, chain) for item in sorted(direct[tuple(controls[name])]))

    width = {name: len(netlist.cells[name]["connections"]["Q"]) for name in flops}
    checked = [name for name in flops if controls[name]]
    clocks = {clock for clock, _ in groups}
    lines = []
    for clock, members, origin, via in offences:
        through = f" through {', '.join(reversed(via))}" if via else ""
        lines.append(f"{top}: {describe(netlist, members, width)} on {netlist.net_name(clock)} "
                     f"reset from {origin}{through}")
    failing = {tuple(members) for _, members, _, _ in offences}
    failing_bits = sum(width[name] for members in failing for name in members)
    checked_bits = sum(width[name] for name in checked)
    if offences:
        lines.append(f"{top}: FAIL, {len(failing)} of {len(groups)} groups ({failing_bits} of {checked_bits} flops "
                     f"with an asynchronous clear or set) are reset other than by their own clock, "
                     f"{count(len(offences), 'offence')}")
    else:
        lines.append(f"{top}: PASS, the asynchronous clear or set of each of {checked_bits} flops in {len(groups)} "
                     f"groups on {len(clocks)} clocks changes only with the flop's own clock")
    return lines, bool(offences)


def describe(netlist, members, width):
    bases = []
    for name in members:
        base = re.sub(r"\[\d+\]$", "", netlist.flop_name(name))
        if base not in bases:
            bases.append(base)
    shown = ", ".join(bases[:8])
    if len(bases) > 8:
        shown += f" and {len(bases) - 8} more"
    return f"{shown} ({count(sum(width[name] for name in members), 'flop')})"


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Check that every asynchronous clear or set changes only with the clock of its own flop.")
    parser.add_argument("--top", default="cpu_core")
    parser.add_argument("--rtl", type=Path, default=CASE / "rtl", help="folder of the design's .sv and .v files")
    parser.add_argument("--models", type=Path,
                        help="folder of library models such as SRAMs, by default the rtl folder's sibling models")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for Yosys")
    options = parser.parse_args(arguments)

    try:
        models = options.models
        if models is None and (options.rtl.parent / "models").is_dir():
            models = options.rtl.parent / "models"
        if not options.rtl.is_dir():
            raise ToolError(f"{options.rtl}: no such folder")
        if models is not None and not models.is_dir():
            raise ToolError(f"{models}: no such folder")
        design = run_yosys(options.yosys, options.top, options.rtl, models, options.timeout)
        lines, failed = check(Netlist(design, options.top), options.top)
    except ToolError as error:
        print(f"reset_clear_check: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("reset_clear_check: error: the check stopped on an exception", file=sys.stderr)
        return 2
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
