"""Figures of the held-wire measurements: analyze.py START_CHECK_DIR RUN_DIR..."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from strathspey import handoff  # noqa: E402


def spef_caps(path):
    names, caps = {}, {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()
                caps[names.get(name, name).replace("\\", "")] = float(cap)
            elif in_map and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                else:
                    in_map = False
    return caps


def seconds(text):
    hours, minutes, secs = map(int, text.split(":"))
    return 3600 * hours + 60 * minutes + secs


def router_phases(log):
    access = re.search(r"Complete pin access\.\n\[INFO DRT-0267\] cpu time = \S+, elapsed time = (\S+),", log)
    iterations = re.findall(r"Start (\d+)\w\w [\w ]+ iteration\.(?:.|\n)*?Number of violations = (\d+)\."
                            r"(?:.|\n)*?elapsed time = (\S+), memory", log)
    totals = re.findall(r"cpu time = (\S+), elapsed time = (\S+), memory = \S+ \(MB\), peak = (\S+) \(MB\)", log)
    finished = "Complete detail routing" in log
    text = f"pin access {seconds(access.group(1)) if access else '-'} s; " + ", ".join(
        f"iteration {number} {seconds(elapsed)} s ({count})" for number, count, elapsed in iterations)
    if finished:
        cpu, elapsed, peak = totals[-1]
        text += f"; iterations {seconds(elapsed)} s elapsed, {seconds(cpu)} s CPU, peak {float(peak) / 1024:.1f} GB"
    else:
        text += "; the router did not finish"
    return text


def main():
    start = Path(sys.argv[1])
    start_caps = spef_caps(start / "start_TT.spef")
    check = handoff.read_check(start / "start")
    print(f"start: {len(check.markers)} markers, {len(check.opens)} opens, {len(check.unrouted)} unrouted nets")
    for run in map(Path, sys.argv[2:]):
        print(f"{run.name}: {(run / 'wall.txt').read_text().strip()}")
        summaries = list(run.glob("*.summary"))
        drt = next(run.glob("*.drt.log"), None)
        if drt:
            print("   " + router_phases(drt.read_text(errors="replace")))
        held = re.search(r"holding the wires of (\d+) nets", (run / "run.log").read_text(errors="replace"))
        if held:
            print(f"   held nets {held.group(1)}")
        if not summaries:
            print("   no summary: the session stopped before its outputs")
            continue
        prefix = summaries[0].with_suffix("")
        figures = dict(line.split("\t", 1) for line in summaries[0].read_text().splitlines() if line)
        print(f"   global route {int(figures['ms_global']) / 1000:.1f} s, detailed step "
              f"{(int(figures['ms_detailed']) - int(figures['ms_global'])) / 1000:.1f} s, check and extraction "
              f"{(int(figures['ms_checked']) - int(figures['ms_written'])) / 1000:.1f} s")
        result = handoff.read_check(prefix)
        rules = {}
        for marker in result.markers:
            rules[f"{marker.rule} {marker.layer}"] = rules.get(f"{marker.rule} {marker.layer}", 0) + 1
        print(f"   check: placement {result.placement}, {len(result.markers)} markers {rules or ''}, "
              f"{len(result.opens)} opens, {len(result.unrouted)} unrouted nets")
        changed = Path(f"{prefix}.nets").read_text().split()
        listed = set()
        reroute = re.search(r"eco_reroute (\S+)", (run / "script.tcl").read_text())
        if reroute:
            listed = set(Path(reroute.group(1)).read_text().split())
        dirty = int(figures.get("dirty_nets", figures.get("listed_nets", 0)))
        print(f"   nets routed again {dirty}, nets whose wires changed {len(changed)}"
              + (f", of them outside the list {len(set(changed) - listed)}" if listed else ""))
        caps = spef_caps(f"{prefix}_TT.spef")
        names = {name.replace("\\", "") for name in (listed or changed)}
        common = [name for name in names if name in caps and name in start_caps]
        before = sum(start_caps[name] for name in common)
        after = sum(caps[name] for name in common)
        print(f"   capacitance of {len(common)} {'listed' if listed else 'changed'} nets found in both SPEF files: "
              f"{before * 1000:.1f} to {after * 1000:.1f} fF ({100 * (after / before - 1):+.2f}%); "
              f"all nets {sum(start_caps.values()) * 1000:.1f} to {sum(caps.values()) * 1000:.1f} fF")


main()
