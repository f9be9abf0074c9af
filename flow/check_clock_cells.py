import collections
import re
import sys

CLOCK_PORTS = ["clk", "ring_clk"]
OUTPUTS = {"X", "Y", "GCLK"}
SINK_PINS = {"CLK", "clk0", "clk1"}
ALLOWED = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|sdlclkp|dlclkp)_\d+$")
GATES = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

# NETLIST
if len(sys.argv) != 2:
    sys.exit("usage: check_clock_cells.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"FAIL clock_cells: {error}")

instances = re.findall(r"\n\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
if not instances:
    sys.exit(f"FAIL clock_cells: no cell instances read from {sys.argv[1]}")
pins_of = {}
loads = collections.defaultdict(list)
for cell, name, body in instances:
    pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
    pins_of[name] = (cell, pins)
    for pin, net in pins:
        if pin not in OUTPUTS:
            loads[net].append((cell, name, pin))

# WALK THE CLOCK NETWORKS
# Every cell that a clock passes through must be a clock buffer, a clock inverter or a gating cell.
failures = 0
kinds = collections.Counter()
sinks = 0
for port in CLOCK_PORTS:
    if port not in loads:
        print(f"FAIL clock_cells: clock port {port} drives nothing")
        failures += 1
        continue
    seen = set()
    frontier = [port]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin in loads[net]:
            if pin in SINK_PINS and not GATES.match(cell):
                sinks += 1
                continue
            kinds[cell] += 1
            if not ALLOWED.match(cell):
                print(f"FAIL clock_cells: {name} ({cell}) on the clock network of {port}")
                failures += 1
            frontier.extend(out for pin_name, out in pins_of[name][1] if pin_name in OUTPUTS)

summary = ", ".join(f"{count} {cell.split('__')[1]}" for cell, count in sorted(kinds.items()))
if failures:
    sys.exit(f"FAIL clock_cells: {failures} cells on clock networks are not clock cells")
print(f"PASS clock_cells: {summary}, {sinks} sinks")
