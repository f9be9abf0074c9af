import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/magic/sky130A.tech"))
parser.add_argument("--style", default="drc(full)")
parser.add_argument("--margin", type=float, default=10.0)
args = parser.parse_args()

if not os.path.isfile(args.tech):
    print(f"FAIL magic_reach: no technology file {args.tech}")
    sys.exit(1)


# TECH FILE LINES
# Backslash lines are joined and keep the number of their first line. A quoted reason may lack its
# closing quote (the kit's rect_only rules), so it then runs to the end of the line.
def statements(lines, first, last):
    number, text = None, ""
    for index in range(first, last):
        line = lines[index]
        if number is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            number = index + 1
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        yield number, text + line
        number, text = None, ""


def words(text):
    result = []
    for match in re.finditer(r'"([^"]*)"?|(\S+)', text):
        result.append(match[0] if match[2] is None else match[2])
    return result


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.strip() == name), None)
    if start is None:
        print(f"FAIL magic_reach: {args.tech} has no {name} section")
        sys.exit(1)
    end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "end")
    return start + 1, end


lines = open(args.tech).read().splitlines()
match = re.fullmatch(r"([^()]+)(?:\(([^()]*)\))?", args.style)
style_name, variant = match[1], match[2]


# CIF LAYERS OF THE DRC STYLE
# Each generated layer gets the distance over which its shapes depend on the drawn layout: grow,
# shrink and bridge add to it, and boolean steps take the larger of both inputs. Steps that follow
# whole connected shapes (bloat-all, close) are bounded by the shape instead of by a distance.
def cif_layers(cif_style):
    first, last = section(lines, "cifoutput")
    layers = {}
    unit = None
    current = None
    inside = False
    for number, text in statements(lines, first, last):
        tokens = words(text)
        keyword = tokens[0]
        if keyword == "style":
            inside = tokens[1] == cif_style
            continue
        if not inside:
            continue
        if keyword == "scalefactor":
            unit = (0.001 if "nanometers" in tokens else 0.01)
        elif keyword in ("layer", "templayer"):
            current = tokens[1]
            reach, shape = 0.0, False
            for name in (tokens[2].split(",") if len(tokens) > 2 else []):
                if name in layers:
                    reach, shape = max(reach, layers[name][0]), shape or layers[name][1]
            layers[current] = (reach, shape)
        elif keyword in ("and", "and-not", "or"):
            reach, shape = layers[current]
            for name in tokens[1].split(","):
                if name in layers:
                    reach, shape = max(reach, layers[name][0]), shape or layers[name][1]
            layers[current] = (reach, shape)
        elif keyword in ("grow", "shrink", "grow-min", "grow-grid"):
            reach, shape = layers[current]
            layers[current] = (reach + float(tokens[1]) * unit, shape)
        elif keyword == "bridge":
            reach, shape = layers[current]
            layers[current] = (reach + max(map(float, tokens[1:3])) * unit, shape)
        elif keyword in ("bloat-or", "bloat-max", "bloat-min"):
            reach, shape = layers[current]
            distances = [float(value) * unit for value in tokens[2::2]]
            layers[current] = (reach + max(distances), shape)
        elif keyword in ("bloat-all", "close"):
            reach, shape = layers[current]
            layers[current] = (reach, True)
        elif keyword in ("boundary", "mask-hints", "options", "gridlimit", "labels", "calma", "render"):
            continue
        else:
            print(f"FAIL magic_reach: line {number}: step {keyword} of CIF style {cif_style} has no known reach")
            sys.exit(1)
    if unit is None:
        print(f"FAIL magic_reach: {args.tech} has no CIF output style {cif_style}")
        sys.exit(1)
    return layers, unit


# DRC RULES OF THE STYLE
# Positions of the distances behind the keyword, for rules whose distances need no CIF layer
DISTANCES = {
    "width": [1], "maxwidth": [1], "spacing": [2], "widespacing": [1, 3], "surround": [2],
    "overhang": [2], "extend": [2], "edge4way": [2, 5], "edge": [2, 5],
}
LOCAL = ("exact_overlap", "rect_only", "angles", "off_grid", "nooverlap")
DIRECTIVES = ("scalefactor", "cifstyle", "stepsize", "variants", "style")

first, last = section(lines, "drc")
rules = []
scale = None
cif = None
active = False
in_style = False
for number, text in statements(lines, first, last):
    tokens = words(text)
    keyword = tokens[0]

    if keyword == "style":
        in_style = tokens[1] == style_name
        names = re.findall(r"\(([^()]*)\)", " ".join(tokens[3:])) if len(tokens) > 2 and tokens[2] == "variants" else []
        if in_style and (variant or "") not in (names or [""]):
            print(f"FAIL magic_reach: style {style_name} has no variant {variant!r}, only {names}")
            sys.exit(1)
        active = in_style
        continue
    if not in_style:
        continue
    if keyword == "variants":
        names = re.findall(r"\(([^()]*)\)", text)
        active = "*" in tokens[1:] or variant in names
        continue
    if keyword == "scalefactor":
        scale = float(tokens[1])
        continue
    if keyword == "cifstyle":
        cif = cif_layers(tokens[1])
        continue
    if keyword == "stepsize" or not active:
        continue

    reason = next((token.strip('"') for token in tokens[1:] if token.startswith('"')), "")
    label = re.search(r"\(([^()]+)\)\s*$", reason)
    name = label[1] if label else (reason or " ".join(tokens[:2]))
    rules.append((number, keyword, tokens, name, reason))

if scale is None:
    print(f"FAIL magic_reach: style {args.style} has no scalefactor")
    sys.exit(1)

# Magic's lambda is the CIF units per lambda of the first output style (10 nm here), and the drc
# section's scalefactor divides every rule distance down to lambda.
cif_first, cif_last = section(lines, "cifoutput")
lambda_um = None
for number, text in statements(lines, cif_first, cif_last):
    tokens = words(text)
    if tokens[0] == "scalefactor":
        lambda_um = float(tokens[1]) * (0.001 if "nanometers" in tokens else 0.01)
        break
drc_um = lambda_um / scale


# REACH OF EACH RULE
table = []
for number, keyword, tokens, name, reason in rules:
    detail = ""
    shape = False
    if keyword in DISTANCES:
        distances = [float(tokens[position + 1]) * drc_um for position in DISTANCES[keyword]]
        reach = max(distances)
        detail = " ".join(f"{value:g}" for value in distances)
    elif keyword == "area":
        reach = float(tokens[3]) * drc_um
        shape = True
        detail = f"area {float(tokens[2]) * drc_um * drc_um:g} um2, horizon {reach:g}"
    elif keyword in ("cifwidth", "cifspacing", "cifmaxwidth", "cifarea"):
        if cif is None:
            print(f"FAIL magic_reach: line {number}: {keyword} before any cifstyle")
            sys.exit(1)
        layers, unit = cif
        used = [tokens[1]] + ([tokens[2]] if keyword == "cifspacing" else [])
        missing = [layer for layer in used if layer not in layers]
        if missing:
            print(f"FAIL magic_reach: line {number}: CIF layer {missing[0]} is not generated")
            sys.exit(1)
        generated = max(layers[layer][0] for layer in used)
        shape = any(layers[layer][1] for layer in used)
        if keyword == "cifarea":
            rule = float(tokens[3]) * unit
            shape = True
        else:
            rule = float(tokens[3 if keyword == "cifspacing" else 2]) * unit
        reach = generated + rule
        detail = f"layer {'/'.join(used)} {generated:g} + rule {rule:g}"
    elif keyword in LOCAL:
        reach = 0.0
        detail = "own edges and corners"
    else:
        print(f"FAIL magic_reach: line {number}: rule {keyword} has no known reach")
        sys.exit(1)
    if shape:
        detail += ", bounded by the shape"
    table.append((reach, number, keyword, name, detail, shape))

# UNITS CHECK
# Rules of known size guard the conversion to microns. Metal1 width is in every variant, and the
# routing variant has no well rules.
KNOWN = {("width", "met1.1"): 0.14, ("spacing", "nwell.2a"): 1.27}
for (keyword, name), microns in KNOWN.items():
    found = [row[0] for row in table if row[2] == keyword and row[3] == name]
    if (found or name == "met1.1") and not (found and abs(found[0] - microns) < 1e-9):
        print(f"FAIL magic_reach: {keyword} {name} reads as {found[:1]} um, not {microns:g} um")
        sys.exit(1)

# REPORT
table.sort(key=lambda row: (-row[0], row[1]))
print(f"magic_reach: {len(table)} rules of style {args.style} in {args.tech}, 1 drc unit = {drc_um * 1000:g} nm")
print(f"{'reach um':>9}  {'line':>5}  {'rule':<12} {'name':<34} distances um")
for reach, number, keyword, name, detail, shape in table:
    print(f"{reach:9.3f}  {number:5d}  {keyword:<12} {name:<34} {detail}")
shaped = sum(1 for row in table if row[5])
print(f"magic_reach: {shaped} rules are also bounded by a whole shape (area, bloat-all, close)")
longest = table[0]
verdict = "FAIL" if longest[0] >= args.margin else "PASS"
print(f"{verdict} magic_reach: longest reach {longest[0]:g} um (rule {longest[3]}, {longest[2]} at line {longest[1]}) "
      f"against a margin of {args.margin:g} um")
if verdict == "FAIL":
    sys.exit(1)
