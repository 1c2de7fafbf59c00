#!/usr/bin/env python3
"""Turn the judge's activity/activity.tcl into set_power_activity lines for power.activity."""

import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def convert(lines, source):
    commands = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue

        # the judge's file ends with the loop that applies its table to the timer
        if text.startswith("foreach {objects setter}"):
            break
        found = LINE.match(text)
        if found is None:
            raise SystemExit(f"{source}:{number}: not an activity line: {text[:80]}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        escaped = name.replace("[", "\\[").replace("]", "\\]")

        # the judge joins instance and pin with a dot, and names ports alone
        if "." in name:
            instance, pin = escaped.rsplit(".", 1)
            commands.append(f"set_power_activity -pins {{{instance}/{pin}}} -duty {found.group(3)}")
        else:
            commands.append(f"set_power_activity -input_ports {{{escaped}}} -duty {found.group(3)}")
    if not commands:
        raise SystemExit(f"{source}: no activity line")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="the judge's activity/activity.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.activity, encoding="utf-8") as stream:
        commands = convert(stream, arguments.activity)
    with open(arguments.out, "w", encoding="utf-8") as stream:
        stream.write(f"# written by tests/cases/cpu_core/tools/judge_activity.py from {arguments.activity}\n")
        stream.write("\n".join(commands) + "\n")
    print(f"{arguments.out}: {len(commands)} lines", file=sys.stderr)


if __name__ == "__main__":
    main()
