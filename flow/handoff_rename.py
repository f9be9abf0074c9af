import argparse
import re
import struct
import sys

# TEXT VIEWS
# Each pattern must match exactly the given number of times, or the file is left as it was and the
# rename fails. Any other mention of the old name is left alone (instance and net names, comments).
def text_rules(old, new):
    name = re.escape(old)
    return {
        ".v": [(rf"^module {name} \(", f"module {new} (", 1)],
        ".def": [(rf"^DESIGN {name} ;", f"DESIGN {new} ;", 1)],
        ".spef": [(rf'^\*DESIGN "{name}"', f'*DESIGN "{new}"', 1)],
        ".sdc": [
            (rf"^current_design {name}$", f"current_design {new}", 1),
            (rf"^# Hand-off constraints of {name} ", f"# Hand-off constraints of {new} ", 1),
        ],
        ".lef": [
            (rf"^MACRO {name}$", f"MACRO {new}", 1),
            (rf"^  FOREIGN {name} ", f"  FOREIGN {new} ", 1),
            (rf"^END {name}$", f"END {new}", 1),
        ],
    }


def rename_text(path, rules):
    with open(path, newline="") as source:
        text = source.read()
    for pattern, replacement, expected in rules:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != expected:
            sys.exit(f"rename: {path} has {count} lines matching {pattern}, expected {expected}")
    with open(path, "w", newline="") as target:
        target.write(text)


# GDS
# Records are walked from the start. The top cell is renamed, and so is every structure named after
# it (the fill cell hsp_DEF_FILL), in its STRNAME record and in the SNAME records that place it, each
# padded to an even length. The top must be placed nowhere, and no new name may exist already.
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def rename_gds(path, old, new):
    with open(path, "rb") as source:
        data = source.read()
    top = old.encode()
    prefix = top + b"_"
    pieces = []
    start = 0
    position = 0
    structures = set()
    renamed = {}
    tops = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"rename: {path} has a record of length {length} at byte {position}")
        if record in (STRNAME, SNAME):
            value = data[position + 4:position + length].rstrip(b"\0")
            if record == STRNAME:
                tops += value == top
                structures.add(value)
            if record == SNAME and value == top:
                sys.exit(f"rename: {path} places {old} inside another structure")
            if value == top or value.startswith(prefix):
                name = new.encode() + value[len(top):]
                payload = name + b"\0" * (len(name) % 2)
                pieces.append(data[start:position])
                pieces.append(struct.pack(">HBB", 4 + len(payload), record, 0x06) + payload)
                start = position + length
                if record == STRNAME:
                    renamed[value] = name
        position += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"rename: {path} ends without ENDLIB")
    if tops != 1:
        sys.exit(f"rename: {path} has {tops} structures named {old}, expected 1")
    clashes = sorted(name.decode() for name in set(renamed.values()) & (structures - set(renamed)))
    if clashes:
        sys.exit(f"rename: {path} already holds {', '.join(clashes)}")
    pieces.append(data[start:])
    with open(path, "wb") as target:
        target.write(b"".join(pieces))
    for name in sorted(set(renamed) - {top}):
        print(f"renamed {name.decode()} with the top")


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

rules = text_rules(args.old, args.new)
for path in args.files:
    extension = path[path.rfind("."):]
    if extension == ".gds":
        rename_gds(path, args.old, args.new)
    elif extension in rules:
        rename_text(path, rules[extension])
    else:
        sys.exit(f"rename: no rule for {path}")
    print(f"renamed {args.old} to {args.new} in {path}")
