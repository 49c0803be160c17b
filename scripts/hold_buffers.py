#!/usr/bin/env python3
"""Where a level's hold buffers sit: the source and the endpoint of every chain of them.

A hold buffer is an instance named hold<N> whose cell is a buffer. A chain is followed back through hold
buffers to its source and forward through hold buffers to its endpoints; past the chain, buffers and
inverters are crossed on both sides, and a net that reaches logic ends there. Sources and endpoints are
classed by what they are (a port or a partition pin by its name without the bit index, an SRAM pin the
same way, a flop by the pin). A chain with more than one endpoint class is counted once under 'several'.
Every scan hop from a flop to a flop's SI is then counted, with and without hold buffers, by whether the
two flops' clocks come from one leaf net, from one clock gate (the first cell behind the clock pin that is
no buffer or inverter, which is the port for two ungated flops), or from different gates.
The top is read with the partition's netlist for its port directions, and its own cells are named 'top'.
A partition is read alone; there the first stages of synchronizers are told from other flops by name, and
the buffers are also counted by the clock port behind their endpoints' clock pins.
The report fails when no hold buffer is found, when a net has no driver, or when a cell is unknown.
"""

import argparse
import collections
import re
import sys

from netlist import CONSTANT, PHYSICAL, NetlistError, read_liberty, read_verilog

HOLD_NAME = re.compile(r"^hold\d+$")
INDEX = re.compile(r"\[\d+\]$|_\d+$")
FIRST_STAGE = re.compile(r"sync\.stage\[0\]")
TRAIL = 200


class Level:
    def __init__(self, module, cells, block=None):
        self.module = module
        self.cells = cells
        self.block = block
        self.own = "top " if block else ""
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", port)
                elif direction == "output":
                    self.loads[bit].append(("port", port))
        for name, (master, pins) in module.instances.items():
            if master.startswith(PHYSICAL):
                continue
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                for bit in bits:
                    if bit == CONSTANT:
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    elif direction == "input":
                        self.loads[bit].append((name, pin))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)

    def master(self, name):
        return self.module.instances[name][0]

    def direction(self, master, pin):
        if self.block and master == self.block.name:
            return self.block.ports.get(pin)
        if master not in self.cells:
            raise NetlistError(f"cell {master} is in no Liberty file read")
        return self.cells[master].directions.get(pin)

    def kind(self, name):
        master = self.master(name)
        if self.block and master == self.block.name:
            return "partition"
        if master.startswith("fakeram"):
            return "sram"
        return self.cells[master].kind()

    def pins(self, name):
        return self.module.instances[name][1]

    def driver(self, net):
        if net not in self.drivers:
            raise NetlistError(f"net {net} has no driver")
        return self.drivers[net]

    def single(self, name, direction):
        master = self.master(name)
        found = [bits[0] for pin, bits in self.pins(name).items()
                 if self.direction(master, pin) == direction and bits and bits[0] != CONSTANT]
        if len(found) != 1:
            raise NetlistError(f"{name} ({master}) has {len(found)} {direction} nets")
        return found[0]

    def is_hold(self, name):
        return name not in ("port", "assign") and bool(HOLD_NAME.match(name)) and self.kind(name) == "buffer"

    def own_cell(self, name, kind):
        """The class of one of the level's own cells."""
        if kind == "flop":
            if not self.block and FIRST_STAGE.search(name):
                return "synchronizer first stage"
            return f"{self.own}flop"
        if kind == "gate" and not self.block:
            return "clock gate"
        return f"{self.own}{kind}"

    def source(self, net, trail=0):
        name, pin = self.driver(net)
        if name == "port":
            return f"input port {INDEX.sub('', pin)}"
        if name == "assign":
            return "constant" if pin == CONSTANT else self.source(pin, trail + 1)
        kind = self.kind(name)
        if kind in ("buffer", "inverter") and trail < TRAIL:
            return self.source(self.single(name, "input"), trail + 1)
        if kind == "partition":
            return f"partition output {INDEX.sub('', pin)}"
        if kind == "sram":
            return f"SRAM output {INDEX.sub('', pin)}"
        return self.own_cell(name, kind)

    def clock_source(self, net, trail=0):
        """The first driver behind a clock net that is no buffer or inverter."""
        name, pin = self.driver(net)
        if name in ("port", "assign"):
            return f"{name} {pin}"
        if self.kind(name) in ("buffer", "inverter") and trail < TRAIL:
            return self.clock_source(self.single(name, "input"), trail + 1)
        return name

    def clock_root(self, net, trail=0):
        """The clock port behind a clock net, through buffers, inverters and clock gates."""
        name, pin = self.driver(net)
        if name == "port":
            return pin
        if name == "assign" or trail >= TRAIL:
            return "no clock port"
        kind = self.kind(name)
        if kind in ("buffer", "inverter"):
            return self.clock_root(self.single(name, "input"), trail + 1)
        if kind == "gate":
            return self.clock_root(self.pins(name)[self.cells[self.master(name)].gate_clock][0], trail + 1)
        return "no clock port"

    def capture_clock(self, name):
        """The clock port of a flop or a clock gate, None for other cells."""
        kind = self.kind(name)
        cell = self.cells.get(self.master(name))
        if kind == "gate":
            pin = cell.gate_clock
        elif kind == "flop" and cell.clock_pins:
            pin = cell.clock_pins[0]
        else:
            return None
        return self.clock_root(self.pins(name)[pin][0])

    def scan_hops(self):
        """(buffered, relation) for each hop from a flop's output to a flop's SI."""
        hops = collections.Counter()
        for name, (master, pins) in self.module.instances.items():
            if not pins.get("SI") or pins["SI"][0] == CONSTANT or master.startswith(PHYSICAL):
                continue
            if self.kind(name) != "flop":
                continue
            net = pins["SI"][0]
            buffered = False
            while self.driver(net)[0] not in ("port", "assign"):
                driver = self.drivers[net][0]
                if self.kind(driver) not in ("buffer", "inverter"):
                    break
                buffered = buffered or self.is_hold(driver)
                net = self.single(driver, "input")
            driver = self.drivers[net][0]
            if driver in ("port", "assign") or self.kind(driver) != "flop":
                continue
            launch, capture = self.pins(driver)["CLK"][0], pins["CLK"][0]
            if launch == capture:
                relation = "one leaf net"
            elif self.clock_source(launch) == self.clock_source(capture):
                relation = "one clock gate"
            else:
                relation = "different gates"
            hops[(buffered, relation)] += 1
        return hops

    def source_name(self, net, trail=0):
        """The instance or port behind a net, past buffers and inverters, as the source class finds it."""
        name, pin = self.driver(net)
        if name == "port":
            return pin
        if name == "assign":
            return "constant" if pin == CONSTANT else self.source_name(pin, trail + 1)
        if self.kind(name) in ("buffer", "inverter") and trail < TRAIL:
            return self.source_name(self.single(name, "input"), trail + 1)
        return name

    def endpoint_names(self, net, trail=0):
        """The instances or ports that a net reaches, past buffers and inverters."""
        found = set()
        for name, pin in self.loads.get(net, []):
            if name != "port" and self.kind(name) in ("buffer", "inverter") and trail < TRAIL:
                found |= self.endpoint_names(self.single(name, "output"), trail + 1)
            else:
                found.add(pin if name == "port" else name)
        return found

    def endpoints(self, net, trail=0):
        found = set()
        for name, pin in self.loads.get(net, []):
            found |= self.load_endpoints(name, pin, trail)
        return found

    def load_endpoints(self, name, pin, trail=0):
        """(class, clock) of the endpoints reached from one load, crossing buffers and inverters."""
        if name == "port":
            return {(f"output port {INDEX.sub('', pin)}", None)}
        kind = self.kind(name)
        if kind in ("buffer", "inverter") and trail < TRAIL:
            return self.endpoints(self.single(name, "output"), trail + 1)
        if kind == "partition":
            return {(f"partition input {INDEX.sub('', pin)}", None)}
        if kind == "sram":
            return {(f"SRAM input {INDEX.sub('', pin)}", None)}
        clock = None if self.block else self.capture_clock(name)
        if kind in ("flop", "gate"):
            return {(f"{self.own_cell(name, kind)} {pin}", clock)}
        return {(self.own_cell(name, kind), clock)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--block", help="netlist of the partition, for its port directions at the top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", help="the level's module, kudu_edf or kudu_port unless given")
    parser.add_argument("--block-name", default="kudu_port")
    parser.add_argument("--cells", help="file that gets each hold buffer's name, class, source and endpoints, one a line")
    arguments = parser.parse_args()
    if arguments.level == "top" and not arguments.block:
        parser.error("the top needs --block")
    module_name = arguments.module or {"top": "kudu_edf", "partition": "kudu_port"}[arguments.level]
    own = "top " if arguments.level == "top" else ""
    try:
        cells = read_liberty(arguments.liberty)
        modules = read_verilog([arguments.netlist])
        if module_name not in modules:
            raise NetlistError(f"module {module_name} is missing from {arguments.netlist}")
        block = None
        if arguments.level == "top":
            blocks = read_verilog([arguments.block])
            if arguments.block_name not in blocks:
                raise NetlistError(f"module {arguments.block_name} is missing from {arguments.block}")
            block = blocks[arguments.block_name]
        level = Level(modules[module_name], cells, block)
        holds = [name for name in level.module.instances if level.is_hold(name)]
        if not holds:
            raise NetlistError("no hold buffer found")

        # a chain's first buffer is the one whose input is not driven by another hold buffer
        heads = [name for name in holds if not level.is_hold(level.driver(level.single(name, "input"))[0])]
        counts = collections.Counter()
        chains = collections.Counter()
        sizes = collections.Counter()
        by_clock = collections.Counter()
        chains_by_clock = collections.Counter()
        classed = []
        for head in heads:
            members = [head]
            endpoints = set()
            names = set()
            queue = [level.single(head, "output")]
            while queue:
                net = queue.pop()
                for name, pin in level.loads.get(net, []):
                    if level.is_hold(name):
                        members.append(name)
                        queue.append(level.single(name, "output"))
                    else:
                        endpoints |= level.load_endpoints(name, pin)
                        if name == "port" or level.kind(name) not in ("buffer", "inverter"):
                            names.add(pin if name == "port" else name)
                        else:
                            names |= level.endpoint_names(level.single(name, "output"))
            source = level.source(level.single(head, "input"))
            classes = {found for found, _ in endpoints}
            endpoint = classes.pop() if len(classes) == 1 else "several" if classes else "no load"
            counts[(source, endpoint)] += len(members)
            ends = " ".join(sorted(names))
            origin = level.source_name(level.single(head, "input"))
            classed += [(name, f"{source} -> {endpoint}\t{origin}\t{ends}") for name in members]
            chains[(source, endpoint)] += 1
            sizes[len(members)] += 1
            clocks = {clock for _, clock in endpoints if clock}
            clock = clocks.pop() if len(clocks) == 1 else "several clocks" if clocks else "no clocked endpoint"
            by_clock[clock] += len(members)
            chains_by_clock[clock] += 1
        total = sum(counts.values())
        if total != len(holds):
            raise NetlistError(f"{total} buffers in chains against {len(holds)} hold buffers")
        hops = level.scan_hops()
    except NetlistError as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    if arguments.cells:
        with open(arguments.cells, "w") as listing:
            for name, found in sorted(classed):
                listing.write(f"{name}\t{found}\n")
    print(f"hold buffers: {len(holds)} in {len(heads)} chains")
    print("chain lengths: " + ", ".join(f"{size}: {count}" for size, count in sorted(sizes.items())))
    print(f"{'buffers':>8} {'chains':>7}  source -> endpoint")
    for (source, endpoint), count in counts.most_common():
        print(f"{count:8d} {chains[(source, endpoint)]:7d}  {source} -> {endpoint}")
    print(f"scan hops from a {own}flop to a {own}flop's SI, by where their clocks part")
    print(f"{'hops':>8} {'held':>7}  clocks")
    for relation in ("one leaf net", "one clock gate", "different gates"):
        held = hops[(True, relation)]
        print(f"{held + hops[(False, relation)]:8d} {held:7d}  {relation}")
    if block is None:
        print("hold buffers by the clock port behind their endpoints' clock pins")
        print(f"{'buffers':>8} {'chains':>7}  clock")
        for clock, count in by_clock.most_common():
            print(f"{count:8d} {chains_by_clock[clock]:7d}  {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
