#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import NetlistError, read_cell_pins, read_modules  # noqa: E402

SCAN_FLOP = "SDF"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_PINS = ("CLK", "A", "A1")


def is_flop(cell):
    return "DFF" in cell or cell.startswith("SDF")


class ChainBreak(Exception):
    pass


class Design:
    def __init__(self, modules, cell_pins, synchronous=None):
        self.modules = modules
        self.cell_pins = cell_pins
        self.synchronous = synchronous or {}
        self.drivers = {}
        self.clock_roots = {}

    def domain(self, root):
        return self.synchronous.get(root, root)

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        if instance.cell not in self.cell_pins:
            raise NetlistError(f"no model for cell {instance.cell} ({instance.name})")
        return self.cell_pins[instance.cell].get(pin)

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def add(bit, driver):
            if bit in drivers:
                raise NetlistError(f"{name}: {bit} has two drivers")
            drivers[bit] = driver

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for target, source in module.assigns:
            add(target, ("assign", source))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance, pin) != "output":
                    continue
                if instance.cell in self.modules:
                    inner = self.modules[instance.cell].port_bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{name}: {instance.name}.{pin} joins {len(bits)} bits to {len(inner)}")
                    for bit, inner_bit in zip(bits, inner):
                        add(bit, ("block", instance, inner_bit))
                elif len(bits) == 1:
                    add(bits[0], ("cell", instance, pin))
        self.drivers[name] = drivers
        return drivers

    def follow(self, module_name, bit):
        """The driver of a bit, past assignments."""
        drivers = self.driver_map(module_name)
        seen = set()
        while True:
            if bit.startswith("1'b"):
                return ("constant", bit)
            if bit in seen:
                raise ChainBreak(f"{bit} is assigned in a loop")
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] != "assign":
                return driver
            bit = driver[1]

    def trace(self, module_name, bit, prefix):
        """Stages from a bit back to an input port of the module, nearest the output first."""
        stages = []
        visited = set()
        while True:
            driver = self.follow(module_name, bit)
            kind = driver[0]
            if kind == "port":
                return driver[1], stages
            if kind in ("constant", "undriven"):
                raise ChainBreak(f"{prefix}{bit} is {kind} ({driver[1]})")
            instance = driver[1]
            where = f"{prefix}{instance.name}"
            if (instance.name, driver[2]) in visited:
                raise ChainBreak(f"the chain runs in a loop through {where}")
            visited.add((instance.name, driver[2]))
            if kind == "block":
                inner_port, inner = self.trace(instance.cell, driver[2], where + "/")
                stages.extend(inner)
                pin, index = split_bit(inner_port)
                bits = instance.pins.get(pin)
                if bits is None:
                    raise ChainBreak(f"{where}.{pin} is not connected")
                bit = bits[self.modules[instance.cell].port_bits(pin).index(inner_port)]
                continue
            cell = instance.cell
            if cell.startswith(SCAN_FLOP) and driver[2] == "QN":
                stages.append(("flop", where, module_name, instance))
                source = "SI"
            elif cell.startswith(INVERTERS):
                stages.append(("inverter", where, module_name, instance))
                source = "A"
            elif cell.startswith(BUFFERS):
                stages.append(("buffer", where, module_name, instance))
                source = "A"
            else:
                raise ChainBreak(f"{where} ({cell}) drives the chain from its {driver[2]} pin")
            if source not in instance.pins:
                raise ChainBreak(f"{where}.{source} is not connected")
            bit = instance.pins[source][0]

    def clock_root(self, module_name, instance):
        bit = instance.pins.get("CLK", [None])[0]
        route = []
        for _ in range(64):
            if bit is None:
                return "unclocked"
            key = (module_name, bit)
            if key in self.clock_roots:
                root = self.clock_roots[key]
                break
            route.append(key)
            driver = self.follow(module_name, bit)
            if driver[0] == "port":
                root = split_bit(driver[1])[0]
                break
            if driver[0] != "cell":
                root = f"{driver[0]} {driver[1] if isinstance(driver[1], str) else driver[1].name}"
                break
            source = next((pin for pin in CLOCK_PINS if pin in driver[1].pins), None)
            bit = driver[1].pins[source][0] if source else None
        else:
            root = "unclocked"
        for key in route:
            self.clock_roots[key] = root
        return root

    def first_sync_stage(self, module_name, instance, root):
        """A flop whose D comes, through buffers and inverters alone, from a flop of another clock or a hardened block."""
        bit = instance.pins.get("D", [None])[0]
        while bit is not None:
            driver = self.follow(module_name, bit)
            if driver[0] == "block":
                return True
            if driver[0] != "cell":
                return False
            cell = driver[1].cell
            if is_flop(cell):
                return self.domain(self.clock_root(module_name, driver[1])) != self.domain(root)
            if not cell.startswith(BUFFERS + INVERTERS):
                return False
            bit = driver[1].pins.get("A", [None])[0]
        return False

    def scan_flops(self, module_name, prefix=""):
        found = []
        for instance in self.modules[module_name].instances.values():
            if instance.cell in self.modules:
                found.extend(self.scan_flops(instance.cell, f"{prefix}{instance.name}/"))
            elif instance.cell.startswith(SCAN_FLOP):
                found.append(prefix + instance.name)
        return found

    def other_flops(self, module_name, prefix=""):
        found = []
        for instance in self.modules[module_name].instances.values():
            if instance.cell in self.modules:
                found.extend(self.other_flops(instance.cell, f"{prefix}{instance.name}/"))
            elif is_flop(instance.cell) and not instance.cell.startswith(SCAN_FLOP):
                found.append(prefix + instance.name)
        return found


def generated_clocks(paths):
    """Clock ports that the constraints derive from another port, which are no crossing from it."""
    sources = {}
    pattern = re.compile(r"create_generated_clock\b.*-source\s+\[get_ports\s+\{?(\w+)\}?\].*\[get_ports\s+\{?(\w+)\}?\]\s*$")
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.search(line)
            if match:
                sources[match.group(2)] = match.group(1)
    return sources


def split_bit(bit):
    if bit.endswith("]") and "[" in bit:
        name, index = bit[:-1].rsplit("[", 1)
        return name, int(index)
    return bit, None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist from scan_out "
                                     "back to scan_in and write each chain's length and inversion parity.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the library cells and macros")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints whose generated clocks share their source's domain")
    parser.add_argument("--max-length", type=int, default=1000, help="flops a chain may hold")
    parser.add_argument("--expect", required=True, help="index, length and parity of each chain, for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edit", help="a test case whose flip-parity lines change the written parity")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_modules(path))
        design = Design(modules, read_cell_pins(args.cells), generated_clocks(args.sdc))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
        outputs = top.port_bits("scan_out") if "scan_out" in top.directions else []
        inputs = top.port_bits("scan_in") if "scan_in" in top.directions else []
        if not outputs or len(outputs) != len(inputs):
            raise NetlistError(f"{args.top} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        design.driver_map(args.top)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    chains = []
    membership = Counter()
    for output in sorted(outputs, key=lambda bit: split_bit(bit)[1]):
        index = split_bit(output)[1]
        try:
            start, stages = design.trace(args.top, output, "")
        except ChainBreak as error:
            problems.append(f"chain {index} is broken: {error}")
            chains.append(None)
            continue
        stages.reverse()
        flops = [stage for stage in stages if stage[0] == "flop"]
        inversions = sum(stage[0] in ("flop", "inverter") for stage in stages)
        membership.update(stage[1] for stage in flops)
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {start}")
        if not flops:
            problems.append(f"chain {index} holds no flop")
            chains.append(None)
            continue
        # the bound of 1,000 flops is the one given in Kudu-EDF specification, Test
        if len(flops) > args.max_length:
            problems.append(f"chain {index} holds {len(flops)} flops, more than {args.max_length}")
        roots = Counter(design.clock_root(stage[2], stage[3]) for stage in flops)
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks: {dict(roots)}")
        clock = roots.most_common(1)[0][0]
        # A first synchronizer stage can go metastable, so its only functional load must be the second
        # stage. As the last flop of a chain it would also drive scan_out, which has no scan-enable mux
        # behind it and leaves the block as a timed functional path, so the unresolved value would escape
        # the crossing.
        last = flops[-1]
        if design.first_sync_stage(last[2], last[3], design.clock_root(last[2], last[3])):
            problems.append(f"chain {index} ends on the first synchronizer stage {last[1]}")
        chains.append((index, len(flops), inversions, clock, flops[0][1], last[1],
                       sum(stage[0] == "inverter" for stage in stages)))

    everyone = design.scan_flops(args.top)
    twice = [name for name, count in membership.items() if count > 1]
    missing = [name for name in everyone if name not in membership]
    if twice:
        problems.append(f"{len(twice)} flops sit on more than one chain, first {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    plain = design.other_flops(args.top)

    flipped = set()
    if args.edit:
        for line in Path(args.edit).read_text().splitlines():
            words = line.split()
            if words[:2] == ["mutate", "flip-parity"]:
                flipped.update(int(word) for word in words[2:])
    Path(args.expect).parent.mkdir(parents=True, exist_ok=True)
    with open(args.expect, "w") as expect:
        for chain in chains:
            if chain:
                expect.write(f"{chain[0]} {chain[1]} {(chain[2] + (chain[0] in flipped)) % 2}\n")
    with open(args.report, "w") as report:
        report.write("chain\tflops\tinversions\tinverters\tclock\tfirst\tlast\n")
        for chain in chains:
            if chain:
                index, length, inversions, clock, first, last, inverters = chain
                report.write(f"{index}\t{length}\t{inversions}\t{inverters}\t{clock}\t{first}\t{last}\n")

    groups = defaultdict(list)
    for chain in chains:
        if chain:
            groups[chain[3]].append(chain)
    for clock, members in sorted(groups.items()):
        lengths = [chain[1] for chain in members]
        names = ",".join(str(chain[0]) for chain in members)
        print(f"{clock}: {len(members)} chains ({names}), {sum(lengths)} flops, "
              f"{min(lengths)} to {max(lengths)} a chain")
    print(f"{len(everyone)} scan flops, {len(membership)} of them on {sum(1 for chain in chains if chain)} chains, "
          f"and {len(plain)} other flops")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
