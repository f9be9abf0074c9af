import csv
import re
import sys

# The model writer gives every check at an input as a setup or hold arc. Where the block's own
# timing finds recovery and removal checks from a test input against a clock, the arcs of that input
# against that clock are renamed to recovery and removal arcs, so that a chip times them as such.
# Arcs against a clock that the input reaches as data keep their setup and hold types.
RENAMED = {"setup": ("recovery", "setup_rising", "recovery_rising"), "hold": ("removal", "hold_rising", "removal_rising")}


def read_reach(path):
    renames = set()
    rows = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row.get("kind") != "test":
                continue
            rows += 1
            port, clock = row["name"].split()
            kind, old, new = RENAMED[row["side"]]
            if kind in (row.get("checks") or "").split(","):
                renames.add((port, clock, old, new))
    if not rows:
        sys.exit(f"{path} holds no test input rows")
    return renames


def rename_arcs(library, renames):
    with open(library) as view:
        lines = view.read().split("\n")
    pin = None
    group = None
    done = set()
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            group = {"related": None, "type": None}
        if group is None:
            continue
        found = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
        if found:
            group["related"] = found.group(1)
        found = re.match(r"(\s*timing_type\s*:\s*)(\w+)(\s*;.*)$", line)
        if found:
            group["type"] = (index, found.group(1), found.group(2), found.group(3))
        if group["related"] and group["type"]:
            index, before, kind, after = group["type"]
            for port, clock, old, new in renames:
                if (pin, group["related"], kind) == (port, clock, old):
                    lines[index] = before + new + after
                    done.add((port, clock, old, new))
            group = None
    for port, clock, old, new in sorted(renames - done):
        sys.exit(f"{library} has no {old} arc of {port} against {clock}")
    with open(library, "w") as view:
        view.write("\n".join(lines))
    for port, clock, old, new in sorted(done):
        print(f"{library}: {port} against {clock}, {old} renamed {new}")


if len(sys.argv) != 3:
    sys.exit("usage: handoff_resets.py TABLE LIBRARY")
rename_arcs(sys.argv[2], read_reach(sys.argv[1]))
