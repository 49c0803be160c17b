#!/usr/bin/env python3
"""Share of core_clk flops behind a clock gate, over the top and every partition copy."""

import argparse
import sys
import tomllib

from netlist import CONSTANT, PHYSICAL, NetlistError, read_liberty, read_verilog, vt_of

# the scan clock mux is an and-or cell, and every input is followed so that pin order does not matter
MUX_FUNCTION = "(A1*A2)+(B1*B2)"


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.paths = {}
        for port, direction in module.ports.items():
            if direction is None:
                raise NetlistError(f"port {port} of {module.name} has no direction")
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", port)
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for bit in bits:
                    if bit != CONSTANT:
                        self.add_driver(bit, (name, pin))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))

    def add_driver(self, bit, driver):
        if bit in self.drivers:
            raise NetlistError(f"net {bit} of {self.module.name} has two drivers")
        self.drivers[bit] = driver

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].ports.get(pin)
        if master in self.cells:
            return self.cells[master].directions.get(pin)
        return None

    def clock_paths(self, net, trail=frozenset()):
        """Every (root port, gated) pair by which the net's clock reaches an input port."""
        if net in self.paths:
            return self.paths[net]
        if net in trail:
            raise NetlistError(f"clock net {net} of {self.module.name} lies on a loop")
        inputs, gated = self.step(net)
        if inputs is None:
            found = {(self.drivers[net][1], False)}
        else:
            found = {(root, gate or gated) for source in inputs for root, gate in self.clock_paths(source, trail | {net})}
        self.paths[net] = found
        return found

    def step(self, bit):
        if bit == CONSTANT or bit not in self.drivers:
            raise NetlistError(f"clock net {bit} of {self.module.name} has no driver")
        kind, pin = self.drivers[bit]
        if kind == "port":
            return None, False
        if kind == "assign":
            return [pin], False
        master, pins = self.module.instances[kind]
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"clock net {bit} of {self.module.name} is driven by {kind} ({master})")
        role = cell.kind()
        if role == "gate" and pin == cell.gate_output:
            return self.single(pins, cell.gate_clock, kind), True
        if role in {"buffer", "inverter"}:
            return self.single(pins, cell.inputs[0], kind), False
        if cell.functions.get(pin, "").replace(" ", "") == MUX_FUNCTION:
            return [source for input_pin in cell.inputs for source in self.single(pins, input_pin, kind)], False
        raise NetlistError(f"clock net {bit} of {self.module.name} passes {kind} ({master}), "
                           "which is no buffer, inverter, clock gate or scan clock mux")

    def single(self, pins, pin, instance):
        bits = pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] == CONSTANT:
            raise NetlistError(f"{instance} of {self.module.name} has no net on its {pin}")
        return bits

    def tied(self, bit):
        """Whether a net is driven by a tie cell, a cell with no input and a constant output."""
        kind, pin = self.drivers.get(bit, (None, None))
        if kind in (None, "port", "assign"):
            return False
        cell = self.cells.get(self.module.instances[kind][0])
        return (cell is not None and not cell.inputs
                and cell.functions.get(pin, "").replace(" ", "").strip("()") in {"0", "1"})

    def clocked_flops(self, spare_prefix):
        """The flops with a clock, leaving out the spare flops whose clock pin is tied, counted apart."""
        clocked, spares = [], 0
        for name, clock in self.flops():
            if not self.tied(clock):
                clocked.append((name, clock))
            elif spare_prefix and name.startswith(spare_prefix):
                spares += 1
            else:
                raise NetlistError(f"flop {name} of {self.module.name} has a tied clock and is no spare")
        return clocked, spares

    def flops(self):
        for name, (master, pins) in self.module.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.kind() not in {"flop", "latch"}:
                continue
            if len(cell.clock_pins) != 1:
                raise NetlistError(f"{master} has clock pins {cell.clock_pins}")
            yield name, self.single(pins, cell.clock_pins[0], name)[0]


def gated_to(paths, root):
    """None off the root; otherwise whether every way to the root passes a clock gate."""
    ways = [gated for port, gated in paths if port == root]
    return all(ways) if ways else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--block", required=True, help="netlist of the partition, whose copies the top holds")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    try:
        with open(arguments.targets, "rb") as stream:
            gating = tomllib.load(stream)["gating"]
        least = float(gating["least_share"])
        # spare flops wait for a change with their clock pin tied low (doc/specification.rst, "Spare cells")
        spare_prefix = gating.get("tied_spare_prefix", "")
        cells = read_liberty(arguments.liberty)
        blocks = read_verilog([arguments.block])
        modules = read_verilog([arguments.top])
        top_modules = [module for name, module in modules.items() if name not in blocks]
        if len(top_modules) != 1:
            raise NetlistError(f"{arguments.top} should hold one module besides the partition's, not {len(top_modules)}")
        top = Level(top_modules[0], cells, blocks)
        for level in [top.module, *blocks.values()]:
            unknown = {master for master, _ in level.instances.values() if master not in cells and master not in blocks}
            missing = sorted(master for master in unknown if vt_of(master) and not master.startswith(PHYSICAL))
            if missing:
                raise NetlistError(f"cells of {level.name} without Liberty: {', '.join(missing)}")

        counts = []
        tied_spares = 0
        clocked, spares = top.clocked_flops(spare_prefix)
        tied_spares += spares
        top_flops = [gated_to(top.clock_paths(clock), arguments.clock) for _, clock in clocked]
        counts.append(("top", top_flops, top_flops))
        block_levels = {}
        for name, (master, pins) in sorted(top.module.instances.items()):
            if master not in blocks:
                continue
            level = block_levels.setdefault(master, Level(blocks[master], cells, blocks))
            clocked, spares = level.clocked_flops(spare_prefix)
            tied_spares += spares
            roots = {}
            for _, clock in clocked:
                for port, gated in level.clock_paths(clock):
                    roots.setdefault(port, None)
            for port in roots:
                roots[port] = gated_to(top.clock_paths(top.single(pins, port, name)[0]), arguments.clock)
            copy_flops = []
            own_flops = []
            for _, clock in clocked:
                ways = [(gated, roots[port]) for port, gated in level.clock_paths(clock) if roots[port] is not None]
                copy_flops.append(all(gated or above for gated, above in ways) if ways else None)
                own_flops.append(all(gated for gated, _ in ways) if ways else None)
            counts.append((name, copy_flops, own_flops))
        if len(counts) == 1:
            raise NetlistError(f"the top holds no copy of {', '.join(blocks)}")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"gating: {error}")
        return 1

    # own gates are those inside the level, without the regional gate in front of a partition
    total = gated = own = 0
    print(f"{'level':<10} {arguments.clock + ' flops':>16} {'gated':>8} {'share':>8} {'own gates':>10}")
    for name, states, own_states in counts:
        on_clock = [state for state in states if state is not None]
        own_gated = sum(state for state in own_states if state)
        total += len(on_clock)
        gated += sum(on_clock)
        own += own_gated
        share = sum(on_clock) / len(on_clock) if on_clock else 0.0
        print(f"{name:<10} {len(on_clock):>16,} {sum(on_clock):>8,} {share:>8.1%} {own_gated:>10,}")
    if total == 0:
        print(f"gating: no flop on {arguments.clock}")
        return 1
    share = gated / total
    passed = share >= least
    print(f"{'both':<10} {total:>16,} {gated:>8,} {share:>8.1%} {own:>10,}")
    print(f"spares     {tied_spares:>16,} flops with their clock tied, on no clock and not counted")
    print(f"{'PASS' if passed else 'FAIL'} gating: {share:.1%} of {arguments.clock} flops behind a clock gate, "
          f"at least {least:.0%}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
