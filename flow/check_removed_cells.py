import fnmatch
import re
import sys

# REMOVED CELLS
# The library set-up leaves some kit cells out (flow/platform.tcl). None of them may come back into the
# layout, from synthesis or from a repair.
if len(sys.argv) < 3:
    sys.exit("usage: check_removed_cells.py PLATFORM_TCL NETLIST_OR_DEF...")
try:
    setup = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"FAIL removed_cells: {error}")
block = re.search(r"\nset removed \{(.*?)\n\}", setup, re.S)
if not block or not block[1].split():
    sys.exit(f"FAIL removed_cells: no list of removed cells in {sys.argv[1]}")
patterns = block[1].split()

failures = 0
for path in sys.argv[2:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL removed_cells: {error}")
        failures += 1
        continue
    if path.endswith(".def"):
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
        if not section:
            print(f"FAIL removed_cells: {path} has no COMPONENTS section")
            failures += 1
            continue
        instances = re.findall(r"\n\s*- (\S+) (\S+)", section[1])
    else:
        instances = [(name, cell) for cell, name in re.findall(r"\n\s*(sky130_\w+)\s+(\\?\S+)\s*\(", text)]
    if not instances:
        print(f"FAIL removed_cells: no cell instances read from {path}")
        failures += 1
        continue
    found = [(name, cell) for name, cell in instances if any(fnmatch.fnmatchcase(cell, p) for p in patterns)]
    for name, cell in found[:20]:
        print(f"FAIL removed_cells: {name} is a {cell} in {path}")
    if found:
        failures += 1
    else:
        print(f"PASS removed_cells: none of {len(patterns)} removed cell patterns among {len(instances)} instances of {path}")
sys.exit(1 if failures else 0)
