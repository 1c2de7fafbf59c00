#!/usr/bin/env python3
"""Counts a pass's actions and reasons, and fails if any that the table names is missing."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path, help="summary.json of the pass")
    parser.add_argument("table", type=Path, help="kinds and names that must appear")
    arguments = parser.parse_args()

    summary = json.loads(arguments.summary.read_text())
    counts = {"action": Counter(), "reason": Counter()}
    for action, count in summary["actions"].items():
        for part in action.split("+"):
            counts["action"][part] += count
    counts["reason"].update(summary["reasons"])

    rows = [line.split("\t") for line in arguments.table.read_text().splitlines()
            if line and not line.startswith("#")]
    if not rows or rows[0] != ["kind", "name", "need", "reason"]:
        sys.exit(f"{arguments.table}: no header line 'kind<TAB>name<TAB>need<TAB>reason'")
    missing = []
    for row in rows[1:]:
        if len(row) != 4 or row[0] not in counts or row[2] not in ("required", "reported"):
            sys.exit(f"{arguments.table}: cannot read row {row}")
        kind, name, need, reason = row
        count = counts[kind][name]
        if need == "required":
            print(f"{kind:7s} {name:20s} {count}")
            if count == 0:
                missing.append(f"{kind} {name}")
        else:
            print(f"{kind:7s} {name:20s} {count} (not required: {reason})")
    listed = {tuple(row[:2]) for row in rows[1:]}
    for kind in counts:
        for name, count in sorted(counts[kind].items()):
            if (kind, name) not in listed and name != "none":
                print(f"{kind:7s} {name:20s} {count} (not in the table)")
    if missing:
        print(f"missing from the pass: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
