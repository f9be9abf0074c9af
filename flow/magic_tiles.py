import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import klayout.db as db

# TILES
# Magic reads a flat layout of this size for hours, so the layout is flattened here and each tile is
# cut out with a margin and checked alone. A marker counts for the tile whose inner square holds its
# centre. The margin must be wider than the longest reach of any rule (flow/magic_reach.py), so that
# markers from the cut edges fall in the margin and drop out.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("work")
parser.add_argument("--tile", type=float, default=200.0)
parser.add_argument("--margin", type=float, default=20.0)
parser.add_argument("--workers", type=int, default=4)
parser.add_argument("--black-box", nargs="*", default=[], metavar="CELL=LEF", help="macros kept as their pins alone")
parser.add_argument("--near", nargs="+", type=float, metavar="X Y", help="check only the tiles that hold these points")
args = parser.parse_args()
if args.near and len(args.near) % 2:
    parser.error("--near takes pairs of coordinates")
points = list(zip(args.near[0::2], args.near[1::2])) if args.near else []

rcfile = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/magic/sky130A.magicrc")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
# The kit's macros are black boxes, as in the sign-off command's decks: each keeps the pin shapes of
# its LEF and loses its own layout, whose devices follow rules of their own.
METALS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}


def lef_pins(path):
    boxes = []
    layer = None
    in_port = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            if layer not in METALS:
                raise SystemExit(f"FAIL magic: {path} has a pin on {layer}, which has no stream layer here")
            boxes.append((layer, db.DBox(*map(float, words[1:5]))))
    if not boxes:
        raise SystemExit(f"FAIL magic: {path} has no pin shapes")
    return boxes


for entry in args.black_box:
    name, lef = entry.split("=", 1)
    macro = layout.cell(name)
    if macro is None:
        print(f"FAIL magic: {args.gds} holds no cell {name}")
        sys.exit(1)
    pins = lef_pins(lef)
    replaced = 0
    for instance in list(top.each_inst()):
        if instance.cell_index != macro.cell_index():
            continue
        for layer, box in pins:
            top.shapes(layout.layer(*METALS[layer])).insert(box.transformed(instance.dcplx_trans))
        instance.delete()
        replaced += 1
    print(f"magic: {replaced} instances of {name} kept as their {len(pins)} pin shapes")
top.flatten(-1, True)
die = top.dbbox()
columns = math.ceil(die.width() / args.tile)
rows = math.ceil(die.height() / args.tile)

tiles = []
for row in range(rows):
    for column in range(columns):
        left = die.left + column * args.tile
        bottom = die.bottom + row * args.tile
        if points and not any(left <= x < left + args.tile and bottom <= y < bottom + args.tile for x, y in points):
            continue
        name = f"tile_{row:02d}_{column:02d}"
        window = db.DBox(left - args.margin, bottom - args.margin, left + args.tile + args.margin, bottom + args.tile + args.margin)
        cell = layout.cell(layout.clip(top.cell_index(), window))
        cell.name = name
        path = os.path.join(work, name + ".gds")
        options = db.SaveLayoutOptions()
        options.select_cell(cell.cell_index())
        layout.write(path, options)
        tiles.append((name, left, bottom, path))
if not tiles:
    print("FAIL magic: no tile to check")
    sys.exit(1)

SCRIPT = """crashbackups stop
drc off
gds read {path}
load {name}
select top cell
expand
units internal
drc euclidean on
drc style drc(full)
box grow center 10um
drc check
drc catchup
units microns print
foreach {{why boxes}} [drc listall why] {{
    foreach box $boxes {{ puts "MARKER [lmap value $box {{ format %.3f [string trimright $value um] }}] $why" }}
}}
puts "TILE CHECKED"
quit -noprompt
"""


def check(tile):
    name, left, bottom, path = tile
    script = os.path.join(work, name + ".tcl")
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(path=path, name=name))
    result = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", rcfile, script],
                            capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    # Twice the centre is compared in whole nanometres, so a marker centred on a tile line counts in
    # exactly one of the two tiles whatever the float rounding of the printed microns.
    markers = []
    low_x, high_x = round(left * 1000), round((left + args.tile) * 1000)
    low_y, high_y = round(bottom * 1000), round((bottom + args.tile) * 1000)
    for box, why in re.findall(r"^MARKER (\S+ \S+ \S+ \S+) (.*)$", result.stdout, re.M):
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box.split())
        if 2 * low_x <= x0 + x1 < 2 * high_x and 2 * low_y <= y0 + y1 < 2 * high_y:
            rule = re.search(r"\(([^()]+)\)\s*$", why)
            markers.append((rule[1] if rule else why, (x0 + x1) / 2000, (y0 + y1) / 2000))
    # A shape on a layer that Magic's input style does not know is skipped, so it is left unchecked
    unread = sorted(set(re.findall(r"Unknown layer/datatype in \S+, layer=(\d+) type=(\d+)", result.stdout + result.stderr)))
    return name, "TILE CHECKED" in result.stdout, markers, unread


# CHECK
failed = 0
counts = collections.Counter()
with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
    for name, finished, markers, unread in pool.map(check, tiles):
        for layer, datatype in unread:
            print(f"FAIL magic: unread layer {layer}/{datatype} in {name}, which Magic's input style does not know")
            failed += 1
        if not finished:
            print(f"FAIL magic: {name} did not finish, see {os.path.join(work, name + '.log')}")
            failed += 1
        for rule, x, y in markers:
            counts[rule] += 1
            print(f"FAIL magic: {rule} at ({x:.3f}, {y:.3f}) in {name}")
print(f"magic: {len(tiles)} tiles of {args.tile:g} um with {args.margin:g} um margins over {die.width():.2f} x {die.height():.2f} um")
for rule, count in counts.most_common():
    print(f"magic: {count} markers of {rule}")
if failed or counts:
    sys.exit(1)
print(f"PASS magic: no marker of Magic's full rules in {len(tiles)} tiles")
