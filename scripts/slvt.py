#!/usr/bin/env python3
"""Share of SLVT cells over the top and every partition copy."""

import argparse
import collections
import sys
import tomllib

from netlist import PHYSICAL, NetlistError, read_verilog, vt_of

FLAVOURS = ["RVT", "LVT", "SLVT", "SRAM"]


def count(module, blocks):
    flavours = collections.Counter()
    copies = []
    others = collections.Counter()
    for name, (master, _) in module.instances.items():
        if master in blocks:
            copies.append(name)
        elif master.startswith(PHYSICAL):
            continue
        elif vt_of(master):
            flavours[vt_of(master)] += 1
        else:
            others[master] += 1
    return flavours, sorted(copies), others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--block", required=True, help="netlist of the partition, whose copies the top holds")
    parser.add_argument("--targets", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.targets, "rb") as stream:
            most = float(tomllib.load(stream)["threshold"]["most_slvt_share"])
        blocks = read_verilog([arguments.block])
        modules = read_verilog([arguments.top])
        tops = [module for name, module in modules.items() if name not in blocks]
        if len(blocks) != 1 or len(tops) != 1:
            raise NetlistError(f"expected one partition module and one top, found {len(blocks)} and {len(tops)}")
        block = next(iter(blocks.values()))
        top, copies, macros = count(tops[0], blocks)
        inside, nested, block_macros = count(block, blocks)
        if not copies or nested:
            raise NetlistError(f"the top holds {len(copies)} copies of {block.name}, which holds {len(nested)} of its own")
        if sum(top.values()) == 0 or sum(inside.values()) == 0:
            raise NetlistError("a level holds no standard cell")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"slvt: {error}")
        return 1

    total = collections.Counter(top)
    for flavour, number in inside.items():
        total[flavour] += number * len(copies)
    print(f"{'level':<22} {'cells':>8} " + " ".join(f"{flavour:>7}" for flavour in FLAVOURS) + f" {'SLVT':>7}")
    rows = [(tops[0].name, top), (f"{block.name} x {len(copies)}", {key: value * len(copies) for key, value in inside.items()}),
            ("both", total)]
    for name, flavours in rows:
        cells = sum(flavours.values())
        share = flavours.get("SLVT", 0) / cells
        print(f"{name:<22} {cells:>8,} " + " ".join(f"{flavours.get(flavour, 0):>7,}" for flavour in FLAVOURS) + f" {share:>7.1%}")
    for master, number in sorted((macros + block_macros).items()):
        print(f"not counted: {number} {master}")
    share = total["SLVT"] / sum(total.values())
    passed = share <= most
    print(f"{'PASS' if passed else 'FAIL'} slvt: {share:.1%} of {sum(total.values()):,} cells are SLVT, at most {most:.0%}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
