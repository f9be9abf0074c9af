import argparse
import csv
import filecmp
import os
import re
import sys

# TOLERANCES
# Constraints: slacks are read to 1e-6 ns and the hand-off port delays are written to 1e-4 ns.
SDC_TOLERANCE_NS = 0.001
# Views: the view's tables are looked up between their points, where the block is timed exactly.
MODEL_TOLERANCE_NS = 0.010

# The views give each reset a recovery arc against its clock, which counts the clock's insertion
# delay as a credit. In the functional and shift modes the block bounds the reset by set_max_delay
# -ignore_clock_latency instead, so the two differ by about that delay. These rows are printed but
# not held to the tolerance. Capture times the resets as inputs, and holds them.
RESET_PORTS = {"rst_n", "ring_rst_n"}
RESET_BOUND_MODES = {"func", "shift"}

# Scan chains and the clock that shifts each, as the shift SDC clocks them
SCAN_CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "ring_clk"}
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")

NUMBER = r"-?\d+\.?\d*(?:e[-+]?\d+)?"

failures = []


def fail(topic, text):
    failures.append(f"FAIL {topic}: {text}")


def read_slacks(folder, prefix, mode, corner):
    path = table_path(folder, prefix, mode, corner)
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail("missing", str(error))
        return None
    slacks = {}
    checks = {}
    for row in rows:
        try:
            slacks[row["kind"], row["name"], row["side"]] = (float(row["slack"]), float(row["crpr"]))
            if row["kind"] == "test":
                checks[row["name"], row["side"]] = set((row.get("checks") or "").split(",")) - {""}
        except (KeyError, TypeError, ValueError):
            fail("unread", f"{path}: {row}")
    if not any(key[0] == "design" for key in slacks):
        fail("unread", f"{path} holds no design slack")
    test_checks[path] = checks
    return slacks


# Kinds of check found from each test input, by table, against each clock and side
test_checks = {}


def paired(topic, label, reference, candidate):
    for key in sorted(reference.keys() - candidate.keys()):
        fail(topic, f"{label} {' '.join(key)} is timed by the reference only")
    for key in sorted(candidate.keys() - reference.keys()):
        fail(topic, f"{label} {' '.join(key)} is timed by the candidate only")
    return sorted(reference.keys() & candidate.keys())


# CONSTRAINTS
# The design's worst slacks must agree. At a port the project SDC's reference register shares
# part of the clock tree with the block's own registers, and the common-path credit that this
# earns cannot be written as a number, so a port slack must agree once that credit is taken off,
# and so must the design's worst slack where a port path is the worst once it is taken off.
def compare_sdc(args):
    print(f"Hand-off SDC against project SDC, tolerance {SDC_TOLERANCE_NS:.3f} ns")
    header = ("mode", "corner", "setup", "", "hold", "", "ports", "port diff", "credit", "SRAM diff")
    print("{:<6} {:<13} {:>9} {:>9} {:>9} {:>9} {:>6} {:>10} {:>7} {:>10}".format(*header))
    print("{:<6} {:<13} {:>9} {:>9} {:>9} {:>9}".format("", "", "project", "hand-off", "project", "hand-off"))
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            reference = read_slacks(args.folder, "project", mode, corner)
            candidate = read_slacks(args.folder, args.candidate, mode, corner)
            if reference is None or candidate is None:
                continue
            keys = paired("sdc", label, reference, candidate)
            largest = (0.0, "")
            largest_macro = 0.0
            credit = 0.0
            for key in keys:
                kind, name, side = key
                slack, crpr = reference[key]
                found, found_crpr = candidate[key]
                expected = slack
                if kind == "design":
                    # The worst path may be a port path, whose credit the hand-off cannot earn.
                    port_slacks = [reference[other][0] - abs(reference[other][1]) for other in keys
                                   if other[0] in ("input", "output") and other[2] == side]
                    expected = min([slack] + port_slacks)
                if kind in ("input", "output"):
                    if found_crpr != 0.0:
                        fail("sdc", f"{label} {kind} {name} {side} still earns a credit of {found_crpr:.4f} ns")
                    expected = slack - abs(crpr)
                    credit = max(credit, abs(crpr))
                difference = found - expected
                if abs(difference) > SDC_TOLERANCE_NS:
                    fail("sdc", f"{label} {kind} {name} {side}: {found:.4f} ns against {expected:.4f} ns")
                if kind in ("input", "output") and abs(difference) >= abs(largest[0]):
                    largest = (difference, name)
                if kind == "macro" and abs(difference) >= abs(largest_macro):
                    largest_macro = difference
            ports = len([key for key in keys if key[0] in ("input", "output")])
            setup = ("design", "all", "setup")
            hold = ("design", "all", "hold")
            if setup not in keys or hold not in keys:
                continue
            print("{:<6} {:<13} {:>9.4f} {:>9.4f} {:>9.4f} {:>9.4f} {:>6} {:>10.4f} {:>7.4f} {:>10.4f}".format(
                mode, corner, reference[setup][0], candidate[setup][0], reference[hold][0], candidate[hold][0],
                ports, largest[0], credit, largest_macro))


# VIEWS
# Differences are the view's figure minus the block's: a positive setup, hold or late
# clock-to-output difference, or a negative early one, makes the view pessimistic.
MODEL_KINDS = [
    (("input", "setup"), "setup", 1),
    (("input", "hold"), "hold", 1),
    (("output", "setup"), "clock to output, late", 1),
    (("output", "hold"), "clock to output, early", -1),
]
# Test inputs against each clock, in capture
TEST_KINDS = [
    (("test", "setup"), "test input by clock, setup", 1),
    (("test", "hold"), "test input by clock, hold", 1),
]


def table_path(folder, prefix, mode, corner):
    return os.path.join(folder, f"{prefix}_{mode}_{corner}.tsv")


def compare_model(args):
    print(f"Timing views against the block's own timing, tolerance {MODEL_TOLERANCE_NS:.3f} ns")
    print("{:<6} {:<13} {:<30} {:>6} {:>10}  {}".format("mode", "corner", "figure", "ports", "largest", "at"))
    shift_views = []
    capture_views = []
    for view in args.views:
        try:
            mode, corner, library = view.split(":", 2)
        except ValueError:
            fail("model", f"unread view {view}, expected MODE:CORNER:FILE")
            continue
        if mode == "shift":
            shift_views.append((corner, library))
        reference = read_slacks(args.folder, "block", mode, corner)
        candidate = read_slacks(args.folder, args.candidate, mode, corner)
        if reference is None or candidate is None:
            continue
        if mode == "capture":
            capture_views.append((corner, library, test_checks[table_path(args.folder, "block", mode, corner)],
                                  test_checks[table_path(args.folder, args.candidate, mode, corner)]))
        reference = {key: value for key, value in reference.items() if key[0] in ("input", "output", "test")}
        candidate = {key: value for key, value in candidate.items() if key[0] in ("input", "output", "test")}
        keys = paired("model", f"{mode} {corner}", reference, candidate)
        groups = [("", lambda name: True)]
        if mode == "shift":
            groups.append((", scan", lambda name: SCAN_PORT.match(name)))
        kinds = MODEL_KINDS + (TEST_KINDS if mode == "capture" else [])
        for (kind, side), figure, sign in kinds:
            for suffix, member in groups:
                largest = None
                resets = []
                count = 0
                for key in keys:
                    if key[0] != kind or key[2] != side or not member(key[1]):
                        continue
                    difference = sign * (reference[key][0] - candidate[key][0])
                    if key[1] in RESET_PORTS and mode in RESET_BOUND_MODES:
                        resets.append(f"{key[1]} {difference:+.4f}")
                        continue
                    count += 1
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, key[1])
                    if abs(difference) > MODEL_TOLERANCE_NS and not suffix:
                        fail("model", f"{mode} {corner} {figure} at {key[1]}: the view differs by {difference:+.4f} ns")
                if largest is None:
                    fail("model", f"{mode} {corner} {figure}{suffix}: no port is timed")
                    continue
                print("{:<6} {:<13} {:<30} {:>6} {:>+10.4f}  {}".format(mode, corner, figure + suffix, count, *largest))
                if resets:
                    print("{:<6} {:<13} {:<30} {:>6} {:>10}  {} (not held, see RESET_PORTS)".format(
                        "", "", "reset recovery", len(resets), "", ", ".join(resets)))
    for corner, library in shift_views:
        check_scan_arcs(corner, library)
    for corner, library, block, view in capture_views:
        check_test_arcs(corner, library, block, view, args.test_inputs)


# SCAN ARCS
# Every chain must have its setup, hold and both clock-to-output arcs in a shift view, on its own
# clock. The writer puts the early clock-to-output in the group with an sdf_cond.
def read_arcs(path):
    arcs = {}
    pin = None
    depth = 0
    timing = None
    with open(path) as view:
        for line in view:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                arcs.setdefault(pin, [])
            if re.match(r"\s*timing\s*\(\s*\)", line):
                timing = {"depth": depth, "related": None, "type": "combinational", "early": False}
            if timing is not None:
                found = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
                if found:
                    timing["related"] = found.group(1)
                found = re.search(r"timing_type\s*:\s*(\w+)", line)
                if found:
                    timing["type"] = found.group(1)
                if re.search(r"\bsdf_cond\s*:", line):
                    timing["early"] = True
            depth += line.count("{") - line.count("}")
            if timing is not None and depth == timing["depth"]:
                arcs[pin].append(timing)
                timing = None
    return arcs


def arc_label(arc):
    for label in ("setup", "hold", "recovery", "removal"):
        if arc["type"] == f"{label}_rising":
            return label
    if arc["type"] == "rising_edge":
        return "early" if arc["early"] else "late"
    return arc["type"]


def check_scan_arcs(corner, library):
    try:
        arcs = read_arcs(library)
    except OSError as error:
        fail("arcs", str(error))
        return
    print(f"Scan arcs of {os.path.basename(library)} (late and early clock to output)")
    print("  {:<12} {:<9} {}".format("pin", "clock", "arcs"))
    needed = {"in": ["setup", "hold"], "out": ["late", "early"]}
    for chain, clock in sorted(SCAN_CHAIN_CLOCKS.items()):
        for direction in ("in", "out"):
            name = f"scan_{direction}[{chain}]"
            found = arcs.get(name)
            if found is None:
                fail("arcs", f"shift {corner} {name} is not a pin of {library}")
                continue
            clocks = sorted({str(arc["related"]) for arc in found})
            for related in clocks or ["none"]:
                labels = sorted(arc_label(arc) for arc in found if str(arc["related"]) == related)
                print("  {:<12} {:<9} {}".format(name, related, " ".join(labels) if labels else "no arc"))
            for related in clocks:
                if related != clock:
                    fail("arcs", f"shift {corner} {name} has an arc on {related}, expected {clock}")
            labels = [arc_label(arc) for arc in found if arc["related"] == clock]
            for label in needed[direction]:
                if label not in labels:
                    kind = label if direction == "in" else f"{label} clock-to-output"
                    fail("arcs", f"shift {corner} {name} has no {kind} arc on {clock}")


# TEST INPUT ARCS
# In capture every test input must have arcs against each clock whose registers or clock gates the
# block's own timing reaches from it, and against no other: recovery and removal where the block
# finds recovery and removal checks there, setup and hold where it finds only data checks. The view
# must be timed with the same kinds of check. Judged per pin and per clock, because an input with
# arcs to both clocks would still pass a check per pin with one of them gone.
def check_test_arcs(corner, library, block, view, test_inputs):
    try:
        arcs = read_arcs(library)
    except OSError as error:
        fail("arcs", str(error))
        return
    if not test_inputs:
        fail("arcs", f"capture {corner} names no test input to judge")
    print(f"Test input arcs of {os.path.basename(library)}")
    print("  {:<11} {:<9} {:<28} {:<18} {}".format("pin", "clock", "block's checks", "view's arcs", "view timed as"))
    for port in test_inputs:
        reached = sorted({name.split()[1] for name, side in block if name.split()[0] == port})
        if not reached:
            fail("arcs", f"capture {corner} the block times no check from {port}")
            continue
        found = arcs.get(port)
        if found is None:
            fail("arcs", f"capture {corner} {port} is not a pin of {library}")
            continue
        for related in sorted({str(arc["related"]) for arc in found} - set(reached)):
            fail("arcs", f"capture {corner} {port} has an arc on {related}, which the block does not reach from it")
        for clock in reached:
            labels = sorted(arc_label(arc) for arc in found if arc["related"] == clock)
            needed = []
            for side, asynchronous, synchronous in (("setup", "recovery", "setup"), ("hold", "removal", "hold")):
                checks = block.get((f"{port} {clock}", side), set())
                if not checks:
                    fail("arcs", f"capture {corner} the block times no {side} side from {port} against {clock}")
                    continue
                label = asynchronous if asynchronous in checks else synchronous
                needed.append(label)
                if label not in labels:
                    fail("arcs", f"capture {corner} {port} has no {label} arc on {clock}")
                timed = view.get((f"{port} {clock}", side), set())
                if label in labels and label not in timed:
                    fail("arcs", f"capture {corner} {port} against {clock} is timed as {','.join(sorted(timed)) or 'nothing'} in the view, not {label}")
            block_checks = "/".join(",".join(sorted(block.get((f"{port} {clock}", side), set()))) for side in ("setup", "hold"))
            view_checks = "/".join(",".join(sorted(view.get((f"{port} {clock}", side), set()))) for side in ("setup", "hold"))
            print("  {:<11} {:<9} {:<28} {:<18} {}".format(port, clock, block_checks, " ".join(labels) or "no arc", view_checks))


# SRAM ESTIMATE
# A view written with the SRAM at its typical derates shows which figures rest on the SRAM's
# derated typical view. Both views come from the same writer, so they differ line by line.
def compare_estimate(args):
    try:
        with open(args.view) as view, open(args.typical) as typical:
            first, second = view.read().splitlines(), typical.read().splitlines()
    except OSError as error:
        fail("estimate", str(error))
        return
    if len(first) != len(second):
        fail("estimate", f"{args.view} and {args.typical} differ in structure")
        return
    pin = ""
    changes = {}
    for line, other in zip(first[1:], second[1:]):
        if line.strip().startswith("pin("):
            pin = line.strip()[5:-4]
        if line == other:
            continue
        numbers = [(float(a), float(b)) for a, b in zip(re.findall(NUMBER, line), re.findall(NUMBER, other))]
        if not numbers or line.count(",") != other.count(","):
            fail("estimate", f"unlike lines: {line.strip()} against {other.strip()}")
            continue
        change = max(abs(a - b) for a, b in numbers)
        changes[pin or "library"] = max(change, changes.get(pin or "library", 0.0))
    if not changes:
        print(f"{args.view}: no figure changes with the SRAM at its typical derates")
    for name, change in sorted(changes.items(), key=lambda item: -item[1]):
        print(f"{args.view}: {name} changes by up to {change:.4f} ns, an estimate")


# REPEATED BUILD
def compare_repeat(args):
    print(f"{args.first} against {args.second}")
    for name in args.files:
        first = os.path.join(args.first, name)
        second = os.path.join(args.second, name)
        if not os.path.isfile(first) or not os.path.isfile(second):
            fail("repeat", f"{name} is missing from one build")
        elif not filecmp.cmp(first, second, shallow=False):
            fail("repeat", f"{name} differs between the builds")
        else:
            print(f"same {name}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
sdc = commands.add_parser("sdc")
sdc.add_argument("folder")
sdc.add_argument("--candidate", default="handoff")
sdc.add_argument("--modes", nargs="+", required=True)
sdc.add_argument("--corners", nargs="+", required=True)
model = commands.add_parser("model")
model.add_argument("folder")
model.add_argument("--candidate", default="view")
model.add_argument("--views", nargs="+", required=True, metavar="MODE:CORNER:FILE")
model.add_argument("--test-inputs", nargs="+", default=[], metavar="PORT")
estimate = commands.add_parser("estimate")
estimate.add_argument("view")
estimate.add_argument("typical")
repeat = commands.add_parser("repeat")
repeat.add_argument("first")
repeat.add_argument("second")
repeat.add_argument("files", nargs="+")
args = parser.parse_args()

{"sdc": compare_sdc, "model": compare_model, "estimate": compare_estimate, "repeat": compare_repeat}[args.command](args)
for line in failures:
    print(line)
if failures:
    sys.exit(1)
print(f"PASS {args.command}")
