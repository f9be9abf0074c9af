#!/usr/bin/env python3
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]

BUFFERS = re.compile(r"(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOPS = re.compile(r"s(e)?df\w*_\d+$")
CLOCK_GATES = re.compile(r"s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "CO", "S"}


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    instances = {}
    aliases = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for part in text.split(";"):
        assign = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", part)
        if assign:
            aliases[canonical(assign.group(1))] = canonical(assign.group(2))
            continue
        match = statement.match(part)
        if not match or not match.group(1).startswith(CELL_PREFIX):
            continue
        master = match.group(1)[len(CELL_PREFIX):]
        pins = {name: canonical(net) for name, net in pin.findall(match.group(3)) if net.strip()}
        instances[canonical(match.group(2))] = (master, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.aliases = aliases
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin_name, net in pins.items():
                if pin_name in OUTPUT_PINS:
                    self.drivers[self.root(net)] = (name, pin_name)

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        return self.drivers.get(self.root(net))

    # Follows a net back through buffers and inverters, returning the net, its driver and the polarity
    def through_buffers(self, net):
        inverted = False
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return self.root(net), None, inverted
            name, pin_name = found
            master, pins = self.instances[name]
            if BUFFERS.match(master) and "A" in pins:
                net = pins["A"]
            elif INVERTERS.match(master) and "A" in pins:
                net = pins["A"]
                inverted = not inverted
            else:
                return self.root(net), found, inverted
        return self.root(net), None, inverted

    # Follows a clock pin back through buffers and clock gates to a port
    def clock_port(self, net):
        for _ in range(64):
            net, found, _ = self.through_buffers(net)
            if found is None:
                return net
            master, pins = self.instances[found[0]]
            if not CLOCK_GATES.match(master):
                return None
            net = pins["CLK"]
        return None


def trace_chain(netlist, index, test_mode):
    """Returns the flops of a chain from scan_in to scan_out, or raises ValueError with the break."""
    net, found, inverted = netlist.through_buffers(f"scan_out[{index}]")
    if found is None:
        raise ValueError(f"scan_out[{index}] has no driving gate")
    master, pins = netlist.instances[found[0]]
    if not master.startswith("and2_"):
        raise ValueError(f"scan_out[{index}] is driven by {found[0]} ({master}), not a gate with test_mode")
    gate_inputs = [pins[pin_name] for pin_name in ("A", "B")]
    sources = [netlist.through_buffers(gate_input)[0] for gate_input in gate_inputs]
    if sources.count(test_mode) != 1:
        raise ValueError(f"output gate {found[0]} does not take test_mode on exactly one input")
    net = gate_inputs[1 - sources.index(test_mode)]

    flops = []
    for _ in range(100000):
        net, found, step_inverted = netlist.through_buffers(net)
        inverted ^= step_inverted
        if found is None:
            if net == f"scan_in[{index}]":
                break
            raise ValueError(f"chain {index} ends on net {net} after {len(flops)} flops from the output")
        name, pin_name = found
        master, pins = netlist.instances[name]
        if not SCAN_FLOPS.match(master) or pin_name not in ("Q", "Q_N"):
            raise ValueError(f"chain {index} reaches {name} ({master}) after {len(flops)} flops from the output")
        inverted ^= pin_name == "Q_N"
        flops.append(name)
        if "SCD" not in pins:
            raise ValueError(f"flop {name} has no scan input")
        net = pins["SCD"]
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lengths", help="file of chain lengths for the testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOPS.match(master)}
    print(f"scan trace: {len(netlist.instances)} cells, {len(scan_flops)} scan flops")
    if not scan_flops:
        print("FAIL trace: the netlist has no scan flops")
        return 1

    test_mode = netlist.through_buffers("test_mode")[0]
    scan_enable = netlist.root("scan_en")
    failures = 0
    lengths = []
    placed = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        try:
            flops, inverted = trace_chain(netlist, index, test_mode)
        except ValueError as error:
            print(f"FAIL trace chain {index}: {error}")
            failures += 1
            lengths.append(0)
            continue

        problems = []
        if inverted:
            problems.append("the chain inverts its data")
        for flop in flops:
            if flop in placed:
                problems.append(f"{flop} is on chains {placed[flop]} and {index}")
            placed[flop] = index
            pins = netlist.instances[flop][1]
            if netlist.clock_port(pins.get("CLK", "")) != clock:
                problems.append(f"{flop} is not clocked by {clock}")
            if netlist.through_buffers(pins.get("SCE", ""))[0] != scan_enable:
                problems.append(f"{flop} does not take scan_en")
        if flops and "sync_stage1" in flops[-1]:
            problems.append(f"the chain ends on the first synchronizer stage {flops[-1]}")
        for problem in problems[:5]:
            print(f"FAIL trace chain {index}: {problem}")
        failures += bool(problems)
        lengths.append(len(flops))
        print(f"scan trace: chain {index} on {clock}: {len(flops)} flops")

    missing = sorted(scan_flops - set(placed))
    if missing and not failures:
        print(f"FAIL trace: {len(missing)} scan flops are on no chain, such as {missing[0]}")
        failures += 1

    domain_totals = {"clk": 0, "ring_clk": 0}
    for flop in scan_flops:
        port = netlist.clock_port(netlist.instances[flop][1].get("CLK", ""))
        if port in domain_totals:
            domain_totals[port] += 1
        else:
            print(f"FAIL trace: scan flop {flop} is clocked from {port}")
            failures += 1
            break

    with open(arguments.lengths, "w") as table:
        for index, length in enumerate(lengths):
            table.write(f"{index} {length}\n")
        table.write(f"clk {domain_totals['clk']}\n")
        table.write(f"ring_clk {domain_totals['ring_clk']}\n")
    print(f"scan trace: {domain_totals['clk']} flops on clk, {domain_totals['ring_clk']} on ring_clk")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
