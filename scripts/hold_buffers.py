#!/usr/bin/env python3
"""Where the top's hold buffers sit: the source and the endpoint of every chain of them.

A hold buffer is an instance named hold<N> whose cell is a buffer. A chain is followed back through hold
buffers to its source and forward through hold buffers to its endpoints; past the chain, buffers and
inverters are crossed on both sides, and a net that reaches logic ends there. Sources and endpoints are
classed by what they are (a partition pin by its name without the bit index, an SRAM pin the same way, a
flop by the pin). A chain with more than one endpoint class is counted once under 'several'.
Every scan hop from a top flop to a top flop's SI is then counted, with and without hold buffers, by
whether the two flops' clocks come from one leaf net, from one clock gate (the first cell behind the clock
pin that is no buffer or inverter), or from different gates.
The report fails when no hold buffer is found, when a net has no driver, or when a cell is unknown.
"""

import argparse
import collections
import re
import sys

from netlist import CONSTANT, PHYSICAL, NetlistError, read_liberty, read_verilog

HOLD_NAME = re.compile(r"^hold\d+$")
INDEX = re.compile(r"\[\d+\]$|_\d+$")


class Top:
    def __init__(self, module, cells, block):
        self.module = module
        self.cells = cells
        self.block = block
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
        if master == self.block.name:
            return self.block.ports.get(pin)
        if master not in self.cells:
            raise NetlistError(f"cell {master} is in no Liberty file read")
        return self.cells[master].directions.get(pin)

    def kind(self, name):
        master = self.master(name)
        if master == self.block.name:
            return "partition"
        if master.startswith("fakeram"):
            return "sram"
        return self.cells[master].kind()

    def pins(self, name):
        return self.module.instances[name][1]

    def single(self, name, direction):
        master = self.master(name)
        found = [bits[0] for pin, bits in self.pins(name).items()
                 if self.direction(master, pin) == direction and bits and bits[0] != CONSTANT]
        if len(found) != 1:
            raise NetlistError(f"{name} ({master}) has {len(found)} {direction} nets")
        return found[0]

    def is_hold(self, name):
        return name not in ("port", "assign") and bool(HOLD_NAME.match(name)) and self.kind(name) == "buffer"

    def source(self, net, trail=0):
        if net not in self.drivers:
            raise NetlistError(f"net {net} has no driver")
        name, pin = self.drivers[net]
        if name == "port":
            return f"input port {INDEX.sub('', pin)}"
        if name == "assign":
            return "constant" if pin == CONSTANT else self.source(pin, trail + 1)
        kind = self.kind(name)
        if kind in ("buffer", "inverter") and trail < 200:
            return self.source(self.single(name, "input"), trail + 1)
        if kind == "partition":
            return f"partition output {INDEX.sub('', pin)}"
        if kind == "sram":
            return f"SRAM output {INDEX.sub('', pin)}"
        if kind == "flop":
            return "top flop"
        return f"top {kind}"

    def clock_source(self, net, trail=0):
        """The first driver behind a clock net that is no buffer or inverter."""
        name, pin = self.drivers[net]
        if name in ("port", "assign"):
            return f"{name} {pin}"
        if self.kind(name) in ("buffer", "inverter") and trail < 200:
            return self.clock_source(self.single(name, "input"), trail + 1)
        return name

    def scan_hops(self):
        """(buffered, relation) for each hop from a top flop's output to a top flop's SI."""
        hops = collections.Counter()
        for name, (master, pins) in self.module.instances.items():
            if "SI" not in pins or master.startswith(PHYSICAL) or self.kind(name) != "flop":
                continue
            net = pins["SI"][0]
            buffered = False
            while net in self.drivers and self.drivers[net][0] not in ("port", "assign"):
                driver = self.drivers[net][0]
                if self.kind(driver) not in ("buffer", "inverter"):
                    break
                buffered = buffered or self.is_hold(driver)
                net = self.single(driver, "input")
            driver = self.drivers.get(net, ("port", None))[0]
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

    def endpoints(self, net, trail=0):
        found = set()
        for name, pin in self.loads.get(net, []):
            found |= self.load_endpoints(name, pin, trail)
        return found

    def load_endpoints(self, name, pin, trail=0):
        """Endpoints reached from one load, crossing buffers and inverters."""
        if name == "port":
            return {f"output port {INDEX.sub('', pin)}"}
        kind = self.kind(name)
        if kind in ("buffer", "inverter") and trail < 200:
            return self.endpoints(self.single(name, "output"), trail + 1)
        if kind == "partition":
            return {f"partition input {INDEX.sub('', pin)}"}
        if kind == "sram":
            return {f"SRAM input {INDEX.sub('', pin)}"}
        if kind == "flop":
            return {f"top flop {pin}"}
        return {f"top {kind}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--block", required=True, help="netlist of the partition, for its port directions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top-name", default="kudu_edf")
    parser.add_argument("--block-name", default="kudu_port")
    arguments = parser.parse_args()
    try:
        cells = read_liberty(arguments.liberty)
        top_modules = read_verilog([arguments.top])
        block_modules = read_verilog([arguments.block])
        if arguments.top_name not in top_modules or arguments.block_name not in block_modules:
            raise NetlistError("the top or the partition module is missing")
        top = Top(top_modules[arguments.top_name], cells, block_modules[arguments.block_name])
        holds = [name for name in top.module.instances if top.is_hold(name)]
        if not holds:
            raise NetlistError("no hold buffer found")
        # a chain's first buffer is the one whose input is not driven by another hold buffer
        heads = [name for name in holds if not top.is_hold(top.drivers[top.single(name, "input")][0])]
        counts = collections.Counter()
        chains = collections.Counter()
        sizes = collections.Counter()
        for head in heads:
            members = [head]
            endpoints = set()
            queue = [top.single(head, "output")]
            while queue:
                net = queue.pop()
                for name, pin in top.loads.get(net, []):
                    if top.is_hold(name):
                        members.append(name)
                        queue.append(top.single(name, "output"))
                    else:
                        endpoints |= top.load_endpoints(name, pin)
            source = top.source(top.single(head, "input"))
            endpoint = endpoints.pop() if len(endpoints) == 1 else "several"
            counts[(source, endpoint)] += len(members)
            chains[(source, endpoint)] += 1
            sizes[len(members)] += 1
        total = sum(counts.values())
        if total != len(holds):
            raise NetlistError(f"{total} buffers in chains against {len(holds)} hold buffers")
        hops = top.scan_hops()
    except NetlistError as error:
        print(f"FAIL hold buffers: {error}")
        return 1
    print(f"hold buffers: {len(holds)} in {len(heads)} chains")
    print("chain lengths: " + ", ".join(f"{size}: {count}" for size, count in sorted(sizes.items())))
    print(f"{'buffers':>8} {'chains':>7}  source -> endpoint")
    for (source, endpoint), count in counts.most_common():
        print(f"{count:8d} {chains[(source, endpoint)]:7d}  {source} -> {endpoint}")
    print("scan hops from a top flop to a top flop's SI, by where their clocks part")
    print(f"{'hops':>8} {'held':>7}  clocks")
    for relation in ("one leaf net", "one clock gate", "different gates"):
        held = hops[(True, relation)]
        print(f"{held + hops[(False, relation)]:8d} {held:7d}  {relation}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
