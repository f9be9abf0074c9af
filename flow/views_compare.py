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
# delay as a credit. The block bounds the reset by set_max_delay -ignore_clock_latency instead, so
# the two differ by about that delay. These rows are printed but not held to the tolerance.
RESET_PORTS = {"rst_n", "ring_rst_n"}

NUMBER = r"-?\d+\.?\d*(?:e[-+]?\d+)?"

failures = []


def fail(topic, text):
    failures.append(f"FAIL {topic}: {text}")


def read_slacks(folder, prefix, mode, corner):
    path = os.path.join(folder, f"{prefix}_{mode}_{corner}.tsv")
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail("missing", str(error))
        return None
    slacks = {}
    for row in rows:
        try:
            slacks[row["kind"], row["name"], row["side"]] = (float(row["slack"]), float(row["crpr"]))
        except (KeyError, TypeError, ValueError):
            fail("unread", f"{path}: {row}")
    if not any(key[0] == "design" for key in slacks):
        fail("unread", f"{path} holds no design slack")
    return slacks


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


def compare_model(args):
    print(f"Timing views against the block's own timing, tolerance {MODEL_TOLERANCE_NS:.3f} ns")
    print("{:<13} {:<24} {:>6} {:>10}  {}".format("corner", "figure", "ports", "largest", "at"))
    for corner in args.corners:
        reference = read_slacks(args.folder, "block", "func", corner)
        candidate = read_slacks(args.folder, args.candidate, "func", corner)
        if reference is None or candidate is None:
            continue
        reference = {key: value for key, value in reference.items() if key[0] in ("input", "output")}
        candidate = {key: value for key, value in candidate.items() if key[0] in ("input", "output")}
        keys = paired("model", corner, reference, candidate)
        for (kind, side), figure, sign in MODEL_KINDS:
            largest = None
            resets = []
            count = 0
            for key in keys:
                if key[0] != kind or key[2] != side:
                    continue
                difference = sign * (reference[key][0] - candidate[key][0])
                if key[1] in RESET_PORTS:
                    resets.append(f"{key[1]} {difference:+.4f}")
                    continue
                count += 1
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, key[1])
                if abs(difference) > MODEL_TOLERANCE_NS:
                    fail("model", f"{corner} {figure} at {key[1]}: the view differs by {difference:+.4f} ns")
            if largest is None:
                fail("model", f"{corner} {figure}: no port is timed")
                continue
            print("{:<13} {:<24} {:>6} {:>+10.4f}  {}".format(corner, figure, count, *largest))
            if resets:
                print("{:<13} {:<24} {:>6} {:>10}  {} (not held, see RESET_PORTS)".format(
                    "", "reset recovery", len(resets), "", ", ".join(resets)))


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
model.add_argument("--corners", nargs="+", required=True)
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
