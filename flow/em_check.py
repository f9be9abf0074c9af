#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

SUPPLY_NETS = {"VPWR": "vccd1", "VGND": "vssd1"}
CLASSES = ["grid wires", "grid vias", "macro pins", "clock nets", "other nets"]

# LIMITS AT 100 C
# The LEF gives its limits at 90 C. Black's equation at equal lifetime carries them to the
# specification's 100 C, with the pessimistic end of the activation energies for aluminium alloy.
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
LEF_KELVIN = 363.15
JUNCTION_KELVIN = 373.15
DERATE = math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1 / JUNCTION_KELVIN - 1 / LEF_KELVIN))

TOLERANCE = 0.002  # um, the CSV's four decimals and half a DEF unit
TESTER_PERIOD = 40e-9  # s, the tester's cycle in shift and capture


class CheckError(Exception):
    pass


failures = []


def fail(text):
    failures.append(text)


# TECHNOLOGY LEF
def read_tech(path):
    layers = {}
    order = []
    vias = {}
    current = None
    via = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        if words[0] == "LAYER" and current is None and via is None and len(words) == 2:
            current = {"name": words[1], "type": None, "width": None, "dc": None, "ac": None}
            continue
        if current is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                layers[current["name"]] = current
                order.append(current["name"])
                current = None
            elif words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "WIDTH" and current["width"] is None and len(words) == 3:
                current["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) != 4:
                    raise CheckError(f"{path}: unread DCCURRENTDENSITY on {current['name']}: {line}")
                current["dc"] = float(words[2])
            elif words[0] == "ACCURRENTDENSITY":
                if len(words) == 4 and words[1] == "RMS":
                    current["ac"] = float(words[2])
                elif words[1] in ("PEAK", "AVERAGE"):
                    pass
                else:
                    raise CheckError(f"{path}: unread ACCURRENTDENSITY on {current['name']}: {line}")
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = {"name": words[1], "layers": [], "cuts": 0, "layer": None}
            continue
        if via is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
            elif words[0] == "LAYER":
                via["layer"] = words[1]
                via["layers"].append(words[1])
            elif words[0] == "RECT" and layers.get(via["layer"], {}).get("type") == "CUT":
                via["cuts"] += 1
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [name for name in between if layers[name]["type"] == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"{path}: {len(cuts)} cut layers between {lower} and {upper}")
        cut_between[(lower, upper)] = cut_between[(upper, lower)] = cuts[0]
    return layers, cut_between, vias


# DEF
def def_statements(path, section):
    """Yield the token lists of each '- ... ;' statement of a DEF section."""
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []
    if not inside:
        raise CheckError(f"{path} has no {section} section")
    raise CheckError(f"{path}: {section} does not end")


def read_def_header(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    return units


def read_def_vias(path, units, tech_vias, layers):
    vias = {}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                raise CheckError(f"{path}: unread via {name}: {' '.join(words)}")
        if "VIARULE" not in fields:
            raise CheckError(f"{path}: via {name} is not a generated via array")
        bottom, cut, top = fields["LAYERS"]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) / units for value in fields["CUTSPACING"])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        offset = [int(value) / units for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        origin = [int(value) / units for value in fields.get("ORIGIN", ["0", "0"])]
        if any(offset) or any(origin):
            raise CheckError(f"{path}: via {name} has an offset or origin, which this check does not place")
        vias[name] = {"cut": cut, "layers": (bottom, top), "cuts": rows * columns,
                      "box": (-width / 2, -height / 2, width / 2, height / 2)}
    for name, via in tech_vias.items():
        cut = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"]
        metal = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
        if len(cut) == 1 and len(metal) == 2 and name not in vias:
            vias[name] = {"cut": cut[0], "layers": tuple(metal), "cuts": via["cuts"], "box": None}
    return vias


def read_points(words, index, last):
    """Read '( x y [ext] )' at index, with '*' for a repeated coordinate."""
    if words[index] != "(":
        return None, index
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f"unread point: {' '.join(words[index:close + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def read_special_nets(path, units, vias):
    """Supply wires as rectangles and supply vias as placed arrays, for VPWR and VGND."""
    wires = defaultdict(list)
    placed = defaultdict(list)
    found = set()
    for words in def_statements(path, "SPECIALNETS"):
        net = words[1]
        if net not in SUPPLY_NETS:
            continue
        found.add(net)
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
            elif words[index] == "NEW":
                index += 1
            elif words[index] == "+" and words[index + 1] == "USE":
                index += 3
                continue
            elif words[index] == "+":
                raise CheckError(f"{path}: unread field of {net}: {' '.join(words[index:index + 4])}")
            else:
                raise CheckError(f"{path}: unread wiring of {net}: {' '.join(words[index:index + 6])}")
            layer = words[index]
            width = int(words[index + 1]) / units
            index += 2
            shape = "STRIPE"
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            last = None
            points = []
            while index < len(words) and words[index] not in ("NEW", "+"):
                point, index = read_points(words, index, last or (0, 0))
                if point is not None:
                    last = point
                    points.append(point)
                    continue
                name = words[index]
                if name not in vias or last is None:
                    raise CheckError(f"{path}: unknown via {name} on {net}")
                if index + 1 < len(words) and words[index + 1] == "DO":
                    raise CheckError(f"{path}: via array DO on {net}, which this check does not place")
                placed[net].append((name, last[0] / units, last[1] / units))
                index += 1
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    raise CheckError(f"{path}: diagonal wire on {net} {layer} at {start}")
                half = width / 2
                x0, x1 = sorted((start[0] / units, end[0] / units))
                y0, y1 = sorted((start[1] / units, end[1] / units))
                wires[net].append({"layer": layer, "box": (x0 - half, y0 - half, x1 + half, y1 + half),
                                   "width": width, "kind": "grid", "shape": shape})
    missing = set(SUPPLY_NETS) - found
    if missing:
        raise CheckError(f"{path}: no special net {', '.join(sorted(missing))}")
    return wires, placed


def read_supply_pins(path, units):
    """Block pin boxes of the supply nets, which the drop analysis turns into wires."""
    pins = defaultdict(list)
    for words in def_statements(path, "PINS"):
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in SUPPLY_NETS:
            continue
        ports = [[[], None, None]]
        index = 0
        while index < len(words):
            if words[index] == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None, None])
            elif words[index] == "LAYER":
                layer = words[index + 1]
                first, index = read_points(words, index + 2, (0, 0))
                second, index = read_points(words, index, (0, 0))
                ports[-1][0].append((layer, first, second))
                continue
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                ports[-1][1], index = read_points(words, index + 1, (0, 0))
                ports[-1][2] = words[index]
            index += 1
        for boxes, place, orient in ports:
            if place is None:
                raise CheckError(f"{path}: supply pin of {net} is not placed")
            if orient != "N":
                raise CheckError(f"{path}: supply pin of {net} is turned ({orient}), which this check does not place")
            for layer, first, second in boxes:
                x0, x1 = sorted(((place[0] + first[0]) / units, (place[0] + second[0]) / units))
                y0, y1 = sorted(((place[1] + first[1]) / units, (place[1] + second[1]) / units))
                pins[net].append({"layer": layer, "box": (x0, y0, x1, y1), "width": min(x1 - x0, y1 - y0),
                                  "kind": "grid", "shape": "PIN"})
    return pins


# MACRO PINS
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


def read_macro_lef(path):
    size = None
    pins = defaultdict(list)
    pin = None
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in SUPPLY_NETS.values() else None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin is not None and words[0] == "POLYGON":
            raise CheckError(f"{path}: polygon on supply pin {pin}, which this check does not read")
    if size is None or set(pins) != set(SUPPLY_NETS.values()):
        raise CheckError(f"{path}: no size or no {' and '.join(SUPPLY_NETS.values())} shapes")
    return name, size, pins


def read_macro_pins(path, units, macro_lef):
    name, (width, height), pins = read_macro_lef(macro_lef)
    shapes = defaultdict(list)
    count = 0
    for words in def_statements(path, "COMPONENTS"):
        if words[2] != name:
            continue
        index = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        place, index = read_points(words, index + 1, (0, 0))
        orient = words[index]
        a, b, c, d = ORIENTS[orient]
        corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
        shift_x = place[0] / units - min(x for x, _ in corners)
        shift_y = place[1] / units - min(y for _, y in corners)
        count += 1
        for net, pin in SUPPLY_NETS.items():
            for layer, (x0, y0, x1, y1) in pins[pin]:
                points = [(a * x + b * y + shift_x, c * x + d * y + shift_y) for x, y in ((x0, y0), (x1, y1))]
                xs = sorted(x for x, _ in points)
                ys = sorted(y for _, y in points)
                shapes[net].append({"layer": layer, "box": (xs[0], ys[0], xs[1], ys[1]),
                                    "width": min(xs[1] - xs[0], ys[1] - ys[0]), "kind": "macro",
                                    "shape": f"{words[1]}/{pin}"})
    if not count:
        raise CheckError(f"{path} places no {name}")
    return shapes, count


# SPATIAL INDEX
BUCKET = 20.0


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(key, bx, by)].append(item)

    def near(self, key, x, y):
        return self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), [])

    def within(self, key, box):
        found = {}
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                for item in self.buckets.get((key, bx, by), []):
                    found[id(item)] = item
        return found.values()


def contains(box, x, y, slack=TOLERANCE):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


# SUPPLY GRID
def check_grid(args, layers, cut_between, tech_vias, units, results):
    vias = read_def_vias(args.def_file, units, tech_vias, layers)
    wires, placed = read_special_nets(args.def_file, units, vias)
    pins = read_supply_pins(args.def_file, units)
    macro_shapes, macro_count = read_macro_pins(args.def_file, units, args.macro_lef)

    shapes = Index()
    for net in SUPPLY_NETS:
        for item in wires[net] + pins[net] + macro_shapes[net]:
            shapes.add((net, item["layer"]), item["box"], item)
    arrays = Index()
    for net in SUPPLY_NETS:
        for name, x, y in placed[net]:
            via = vias[name]
            if via["box"] is None:
                raise CheckError(f"{args.def_file}: supply via {name} has no cut array size")
            box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
            item = {"name": name, "x": x, "y": y, "box": box, "cut": via["cut"], "cuts": via["cuts"], "hits": 0}
            arrays.add((net, via["cut"]), box, item)

    used_arrays = []
    for net in SUPPLY_NETS:
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"{net}.current.csv is missing from {args.ir}")
            continue
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or len(header) != 7 or "Current" not in header[6]:
                fail(f"{path} has no current header")
                continue
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    fail(f"{path} line {number} is not a segment: {','.join(row)}")
                    continue
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                    amps = abs(float(row[6]))
                except ValueError:
                    fail(f"{path} line {number} is not a segment: {','.join(row)}")
                    continue
                rows += 1
                place = f"{net} {layer0} ({x0:.3f}, {y0:.3f})-{layer1} ({x1:.3f}, {y1:.3f})"
                if layer0 == layer1:
                    judge_segment(results, net, layer0, x0, y0, x1, y1, amps, place, shapes, layers)
                else:
                    judge_via(results, net, layer0, layer1, x0, y0, x1, y1, amps, place, arrays, layers,
                              cut_between, used_arrays)
        if not rows:
            fail(f"{path} holds no segment")

    # A long via array that the analysis split between several connections is counted as one cut for
    # each of them, because it does not say how many cuts each one stands for.
    split_arrays = set()
    for item, amps, place in used_arrays:
        cuts = item["cuts"] if item["hits"] == 1 else 1
        if item["hits"] > 1:
            split_arrays.add(id(item))
        limit = layers[item["cut"]]["dc"] * DERATE
        milliamps = amps * 1e3 / cuts
        split = f", one of {item['hits']} connections" if item["hits"] > 1 else ""
        results["grid vias"].add(milliamps / limit, f"{place}, {item['name']} of {item['cuts']} cuts{split}, "
                                 f"{cuts} counted, {milliamps:.4f} mA a cut against {limit:.4f}")
    return macro_count, len(split_arrays)


def judge_segment(results, net, layer, x0, y0, x1, y1, amps, place, shapes, layers):
    spec = layers.get(layer)
    if spec is None or spec["type"] != "ROUTING":
        fail(f"grid wires: {place} is on {layer}, which is no routing layer of the LEF")
        return
    if spec["dc"] is None:
        fail(f"grid wires: {place} carries {amps * 1e3:.4f} mA on {layer}, which has no DCCURRENTDENSITY in the LEF")
        return
    # Nodes off a wire's axis (under a long via array, or at a via set off the strap's centre line)
    # give slanted segments, which are taken along their longer side.
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    length = math.hypot(x1 - x0, y1 - y0)
    best = None
    for item in shapes.near((net, layer), (x0 + x1) / 2, (y0 + y1) / 2):
        box = item["box"]
        if not (contains(box, x0, y0) and contains(box, x1, y1)):
            continue
        if length <= TOLERANCE:
            width = item["width"]
        elif along_x:
            width = box[3] - box[1]
        else:
            width = box[2] - box[0]
        if best is None or width > best[0]:
            best = (width, item)
    if best is None:
        fail(f"grid wires: {place} lies on no supply wire, pin or macro pin of the layout")
        return
    width, item = best
    limit = spec["dc"] * DERATE
    density = amps * 1e3 / width
    group = "macro pins" if item["kind"] == "macro" else "grid wires"
    where = f" on {item['shape']}" if item["kind"] == "macro" else ""
    results[group].add(density / limit, f"{place}{where}, {width:.3f} um wide, {density:.4f} mA/um against {limit:.4f}")


def judge_via(results, net, layer0, layer1, x0, y0, x1, y1, amps, place, arrays, layers, cut_between, used):
    cut = cut_between.get((layer0, layer1))
    if cut is None:
        fail(f"grid vias: {place} joins {layer0} and {layer1}, which no single cut layer joins")
        return
    if layers[cut]["dc"] is None:
        fail(f"grid vias: {place} carries {amps * 1e3:.4f} mA through {cut}, which has no DCCURRENTDENSITY in the LEF")
        return
    # The analysis joins a via array to the nearest nodes on its two layers, which can lie a few um
    # from the array, so the array is the one that the box spanned by the two nodes touches.
    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    best = None
    for item in arrays.within((net, cut), (span[0] - TOLERANCE, span[1] - TOLERANCE, span[2] + TOLERANCE, span[3] + TOLERANCE)):
        box = item["box"]
        if box[0] - TOLERANCE > span[2] or box[2] + TOLERANCE < span[0] or \
                box[1] - TOLERANCE > span[3] or box[3] + TOLERANCE < span[1]:
            continue
        distance = math.hypot(item["x"] - middle[0], item["y"] - middle[1])
        if best is None or distance < best[0]:
            best = (distance, item)
    if best is None:
        fail(f"grid vias: {place} lies on no {cut} via array of the layout")
        return
    item = best[1]
    item["hits"] += 1
    used.append((item, amps, place))


class Worst:
    def __init__(self):
        self.count = 0
        self.ratio = None
        self.text = None
        self.over = []

    def add(self, ratio, text):
        self.count += 1
        if self.ratio is None or ratio > self.ratio:
            self.ratio = ratio
            self.text = text
        if ratio > 1.0:
            self.over.append((ratio, text))


# SIGNAL NETS
def read_signal_routes(path, units, layers, rules):
    """For each routed net, the narrowest wire on each layer and where it starts."""
    routes = {}
    for words in def_statements(path, "NETS"):
        name = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = rules[words[words.index("NONDEFAULTRULE") + 1]]
        narrowest = {}
        index = 2
        while index < len(words):
            token = words[index]
            if token == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
            elif token == "NEW":
                index += 1
            else:
                index += 1
                continue
            layer = words[index]
            index += 1
            taper = False
            while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                taper = taper or words[index].startswith("TAPER")
                index += 2 if words[index] != "TAPER" else 1
            width = layers[layer]["width"] if layer in layers else None
            if rule is not None and not taper and layer in rule:
                width = rule[layer]
            last = (0, 0)
            points = []
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                if words[index] == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if words[index] == "VIRTUAL":
                    _, index = read_points(words, index + 1, last)
                    points = []
                    continue
                point, next_index = read_points(words, index, last)
                if point is not None:
                    last = point
                    points.append(point)
                    index = next_index
                    continue
                index += 1
                if index < len(words) and words[index] == "(":
                    raise CheckError(f"{path}: net {name} goes on past a via, which this check does not read")
            for start, end in zip(points, points[1:]):
                if start == end:
                    continue
                if width is None:
                    raise CheckError(f"{path}: net {name} has a wire on {layer}, which the LEF does not define")
                entry = narrowest.get(layer)
                if entry is None or width < entry[0]:
                    narrowest[layer] = (width, start[0] / units, start[1] / units)
        if narrowest:
            routes[name] = narrowest
    return routes


def read_rules(path, units):
    rules = {}
    try:
        statements = list(def_statements(path, "NONDEFAULTRULES"))
    except CheckError:
        return rules
    for words in statements:
        rule = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3]) / units
        rules[words[1]] = rule
    return rules


def read_spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
    return nets


def read_net_dump(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "clocks", "tester", "drivers", "pin_cap", "wire_cap"]:
            raise CheckError(f"{path} has no net dump header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("0", "1"):
                raise CheckError(f"{path} line {number} is not a net: {line.strip()}")
            name, clocks, tester, drivers, pin_cap, wire_cap = fields
            parsed = []
            for driver in drivers.split():
                parts = driver.rsplit(",", 3)
                if len(parts) != 4:
                    raise CheckError(f"{path} line {number}: unread driver {driver}")
                parsed.append((float(parts[1]), float(parts[2]), parts[3] == "1"))
            nets[name] = {"clocks": sorted(clock for clock in clocks.split(",") if clock), "drivers": parsed,
                          "tester": tester == "1", "cap": float(pin_cap) + float(wire_cap)}
    return nets


def check_signals(args, layers, units, results):
    rules = read_rules(args.def_file, units)
    routes = read_signal_routes(args.def_file, units, layers, rules)
    dump = read_net_dump(args.nets)
    extracted = read_spef_nets(args.spef)
    period = args.period * 1e-9
    counts = defaultdict(int)

    for name, narrowest in routes.items():
        plain = name.replace("\\", "")
        group = "other nets"
        net = dump.get(name)
        if net is None:
            fail(f"other nets: {name} is routed but missing from the net dump {args.nets}")
            continue
        if net["clocks"]:
            group = "clock nets"
        if plain not in extracted:
            fail(f"{group}: {name} has no parasitics in {args.spef}")
            continue
        switching = [driver for driver in net["drivers"] if not driver[2]]
        if net["drivers"] and not switching:
            counts["tie"] += 1
            continue
        if not switching or any(rise <= 0 or fall <= 0 for rise, fall, _ in switching):
            fail(f"{group}: {name} has no driver transition at the fast corner")
            continue
        rise = min(driver[0] for driver in switching) * 1e-9
        fall = min(driver[1] for driver in switching) * 1e-9

        # Each edge moves the whole net's charge in a triangular pulse that lasts the driver's
        # transition. A clock net rises and falls in every cycle of the core clock. Any other net
        # changes at most once a cycle, as a register's output does, so it rises and falls once
        # in every two cycles, and a test input's tree once in two of the tester's cycles.
        charge = net["cap"] * args.volts
        if net["clocks"]:
            span = period
        elif net["tester"]:
            span = 2 * TESTER_PERIOD
        else:
            span = 2 * period
        rms = 2 * charge * math.sqrt((1 / rise + 1 / fall) / (3 * span))
        for layer, (width, x, y) in narrowest.items():
            spec = layers.get(layer)
            if spec is None or spec["ac"] is None:
                fail(f"{group}: {name} has a wire on {layer}, which has no ACCURRENTDENSITY RMS in the LEF")
                continue
            limit = spec["ac"] * DERATE
            density = rms * 1e3 / width
            clocks = f" ({','.join(net['clocks'])})" if net["clocks"] else ""
            results[group].add(density / limit, f"{name}{clocks} {layer} at ({x:.3f}, {y:.3f}), {width:.3f} um wide, "
                               f"{net['cap'] * 1e15:.1f} fF, edges {rise * 1e12:.1f}/{fall * 1e12:.1f} ps, "
                               f"{density:.4f} mA/um RMS against {limit:.4f}")
        counts[group] += 1
    counts["unrouted"] = len(set(dump) - set(routes))
    return counts


# CONFIGURATION
def read_config(path):
    """The fast corner's supply and the core clock's period, from the configuration of the power run."""
    config = tomllib.load(open(path, "rb"))
    corner = config.get("power", {}).get("corner")
    match = re.fullmatch(r"ff_\w+_(\d)v(\d+)", corner or "")
    if match is None:
        raise CheckError(f"{path} sets no fast [power] corner")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    periods = [mode.get("vars", {}).get("HSP_CLK_PERIOD") for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(periods) != 1 or periods[0] is None:
        raise CheckError(f"{path} gives no HSP_CLK_PERIOD for the func mode")
    macro_mw = {}
    if "include" in config:
        macro_mw = tomllib.load(open(config["include"], "rb")).get("power", {}).get("macro_mw", {})
    return config.get("name", os.path.splitext(os.path.basename(path))[0]), corner, volts, float(periods[0]), macro_mw


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = {name: Worst() for name in CLASSES}
    lines = []
    macro_count = 0
    split_count = 0
    counts = {}
    try:
        for path in (args.config, args.lef, args.def_file, args.macro_lef, args.nets, args.spef):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        name, corner, args.volts, args.period, macro_mw = read_config(args.config)
        lines.append(f"{name}: current density at {corner} ({args.volts:g} V), core clock {args.period:.1f} ns")
        lines.append(f"limits: technology LEF at 90 C times {DERATE:.3f} for 100 C "
                     f"(Black, Ea {ACTIVATION_EV:g} eV, n {CURRENT_EXPONENT:g})")
        lines.append("signal nets: clock nets a rise and a fall every core clock cycle, other nets one edge a cycle, the "
                     "test input trees one edge in the tester's 40 ns cycle, each a triangle of the net's whole charge over "
                     "the driver's transition, on the narrowest wire of each layer")
        for macro, milliwatts in macro_mw.items():
            lines.append(f"{macro}: {milliwatts:g} mW each (power.macro_mw), so grid and macro pin figures are estimates")
        layers, cut_between, tech_vias = read_tech(args.lef)
        units = read_def_header(args.def_file)
        macro_count, split_count = check_grid(args, layers, cut_between, tech_vias, units, results)
        counts = check_signals(args, layers, units, results)
    except CheckError as error:
        fail(str(error))

    lines.append("")
    lines.append(f"{'class':<12} {'items':>8} {'over':>5} {'worst':>7}  place")
    for group in CLASSES:
        worst = results[group]
        ratio = "-" if worst.ratio is None else f"{worst.ratio:.3f}"
        lines.append(f"{group:<12} {worst.count:>8} {len(worst.over):>5} {ratio:>7}  {worst.text or ''}")
    lines.append("")
    lines.append(f"{macro_count} macros; {split_count} via arrays split between connections, one cut counted for each")
    lines.append(f"{counts.get('clock nets', 0)} clock nets and {counts.get('other nets', 0)} other nets judged on each "
                 f"of their layers; {counts.get('tie', 0)} tie nets held constant; {counts.get('unrouted', 0)} nets without wires")

    for group in CLASSES:
        worst = results[group]
        for ratio, text in sorted(worst.over, reverse=True)[:10]:
            fail(f"{group}: {ratio:.3f} of the limit, {text}")
        if len(worst.over) > 10:
            fail(f"{group}: {len(worst.over) - 10} more items over the limit")
        if worst.count == 0:
            fail(f"{group}: nothing was judged")

    for text in failures[:40]:
        lines.append(f"FAIL em: {text}")
    if len(failures) > 40:
        lines.append(f"FAIL em: {len(failures) - 40} more failures")
    if not failures:
        lines.append("PASS em: worst " + ", ".join(f"{group} {results[group].ratio:.3f}" for group in CLASSES))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
