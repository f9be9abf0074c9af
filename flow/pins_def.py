"""Writes the outline, macros and pins of a layout as a DEF of their own."""
import sys


def outline_and_pins(lines, macro):
    kept = []
    macros = []
    in_pins = False
    for line in lines:
        word = line.split(" ", 1)[0]
        if line.lstrip().startswith("- ") and f" {macro} " in line and " FIXED " in line:
            macros.append(line)
        elif in_pins:
            kept.append(line)
            if line.startswith("END PINS"):
                in_pins = False
        elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
            kept.append(line)
        elif line.startswith("PINS "):
            kept.append(line)
            in_pins = True
    return kept, macros


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: pins_def.py LAYOUT.def MACRO OUT.def TITLE")
    layout, macro, out, title = sys.argv[1:]
    kept, macros = outline_and_pins(open(layout).read().splitlines(keepends=True), macro)
    pins = [line for line in kept if line.startswith("PINS ")]
    if not pins or not macros or not any(line.startswith("DIEAREA") for line in kept):
        raise SystemExit(f"pins_def: {layout} has no die area, no pins or no fixed {macro}")
    first_pin = kept.index(pins[0])
    kept[first_pin:first_pin] = [f"COMPONENTS {len(macros)} ;\n", *macros, "END COMPONENTS\n"]
    with open(out, "w") as handle:
        handle.write(f"# {title}\n")
        handle.writelines(kept)
        handle.write("END DESIGN\n")
    print(f"pins_def: {out} holds the outline, {sum(l.startswith('ROW') for l in kept)} rows, "
          f"{len(macros)} macros and {pins[0].split()[1]} pins")


if __name__ == "__main__":
    main()
