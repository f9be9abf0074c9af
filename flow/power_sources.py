#!/usr/bin/env python3
import re
import sys

BEGIN = "# Written by flow/power_sources.py from the layout's met5 straps. Do not edit by hand.\n"
END = "# End of the written sources.\n"


def strap_rows(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    left, right = int(die.group(1)) / units, int(die.group(3)) / units
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    rows = {}
    for net_text in re.split(r"\n\s*- ", section)[1:]:
        net = net_text.split()[0]
        if net not in ("VPWR", "VGND"):
            continue
        for match in re.finditer(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net_text):
            width, x1, y1, x2, y2 = match.groups()
            if y2 != "*" and y2 != y1:
                continue
            start = int(x1) / units
            end = start if x2 == "*" else int(x2) / units
            if min(start, end) <= left + 0.01 and max(start, end) >= right - 0.01:
                rows.setdefault(net, set()).add(int(y1) / units)
    if not rows.get("VPWR") or not rows.get("VGND"):
        raise SystemExit("power_sources: no met5 strap spans the die for both VPWR and VGND")
    return left, right, rows


def sources_text(left, right, rows):
    lines = [BEGIN]
    for net in ("VPWR", "VGND"):
        points = []
        for y in sorted(rows[net]):
            points.append(f'["met5", {left + 0.8:.1f}, {y:.2f}]')
            points.append(f'["met5", {right - 0.8:.1f}, {y:.2f}]')
        lines.append(f"sources.{net} = [\n")
        for index in range(0, len(points), 4):
            lines.append("    " + ", ".join(points[index:index + 4]) + ",\n")
        lines.append("]\n")
    lines.append(END)
    return "".join(lines)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: power_sources.py DEF TOML [--check]")
    def_path, toml_path = sys.argv[1], sys.argv[2]
    text = sources_text(*strap_rows(open(def_path).read()))
    config = open(toml_path).read()
    if BEGIN not in config or END not in config:
        raise SystemExit(f"power_sources: {toml_path} has no written sources block")
    head, rest = config.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    updated = head + text + tail
    if "--check" in sys.argv:
        if updated != config:
            print(f"FAIL power_sources: {toml_path} does not hold the strap ends of {def_path}")
            sys.exit(1)
        print(f"PASS power_sources: {toml_path} holds the strap ends of {def_path}")
        return
    open(toml_path, "w").write(updated)
    print(f"power_sources: wrote {sum(len(v) for v in strap_rows(open(def_path).read())[2].values())} straps into {toml_path}")


if __name__ == "__main__":
    main()
