"""Edit sets of the held-wire measurements, from an inventory written by inventory.tcl.

edits.py INVENTORY reroute COUNT SEED OUT      nets whose wires are destroyed and routed again
edits.py INVENTORY eco SWAPS REMOVALS SEED OUT downsizes to the next narrower drive of the same family and
                                               flavor (another width, so the cell is legalized) and buffer removals
"""
import random
import re
import sys
from collections import defaultdict

PATTERN = re.compile(r"^(?P<family>[A-Za-z0-9]+?)(?P<drive>x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
SKIPPED = ("SDF", "ICG", "FILLER", "DECAP", "TAPCELL", "TIE")


def drive(text):
    digits = text[1:].rstrip("f")
    return float("0." + digits[1:]) if digits.startswith("p") else float(digits.replace("p", "."))


def main():
    inventory, kind = sys.argv[1], sys.argv[2]
    rows = [line.rstrip("\n").split("\t") for line in open(inventory)]
    if kind == "reroute":
        count, seed, out = int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
        nets = sorted(row[1] for row in rows if row[0] == "net")
        chosen = sorted(random.Random(seed).sample(nets, count))
        open(out, "w").write("\n".join(chosen) + "\n")
        print(f"{len(nets)} signal nets, {len(chosen)} chosen")
        return

    swaps, removals, seed, out = int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5]), sys.argv[6]
    width = {row[1]: int(row[2]) for row in rows if row[0] == "master"}
    families = defaultdict(list)
    for master in width:
        match = PATTERN.match(master)
        if match and not re.search(r"x1p|xp", match["drive"]) and not master.startswith(SKIPPED):
            families[match["family"], match["flavor"]].append((drive(match["drive"]), master))
    candidates = []
    for row in rows:
        if row[0] != "inst" or row[3] != "PLACED" or "clk" in row[1].lower():
            continue
        match = PATTERN.match(row[2])
        if not match:
            continue
        narrower = sorted(item for item in families.get((match["family"], match["flavor"]), [])
                          if item[0] < drive(match["drive"]) and width[item[1]] != width[row[2]])
        if narrower:
            candidates.append((row[1], narrower[-1][1]))
    picked = sorted(random.Random(seed).sample(sorted(candidates), swaps))
    swapped = {name for name, _ in picked}
    buffers = sorted(row[1] for row in rows if row[0] == "buffer")
    removed = [name for name in sorted(random.Random(seed + 1).sample(buffers, removals)) if name not in swapped]
    lines = [f"eco_swap_master {name} {master}" for name, master in picked]
    lines += [f"eco_remove_buffer {name}" for name in removed] + ["eco_route 1"]
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"{len(candidates)} downsize candidates, {len(picked)} downsizes, {len(removed)} removals")


main()
