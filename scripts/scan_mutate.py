#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Design  # noqa: E402
from scan_netlist import connection, read_cell_pins, read_modules, reconnect, replace_cell  # noqa: E402


def flop_at(design, top, place):
    chain, position = (int(part) for part in place.split(":"))
    _, stages = design.trace(top, f"scan_out[{chain}]", "")
    flops = [stage[3] for stage in reversed(stages) if stage[0] == "flop"]
    if any("/" in stage[1] for stage in stages):
        sys.exit(f"chain {chain} runs through a block, and only the top's own flops can be changed")
    if not 1 <= position <= len(flops):
        sys.exit(f"chain {chain} holds {len(flops)} flops, not {position}")
    return flops[position - 1]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with the faults of a test case, at chain positions counted from scan_in.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist to change")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that it instantiates")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = read_modules(args.netlist)
    for path in args.blocks:
        modules.update(read_modules(path))
    design = Design(modules, read_cell_pins(args.cells))
    changes = 0
    for line in Path(args.case).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "mutate":
            continue
        operation, places = words[1], words[2:]
        if operation == "flip-parity":
            print(f"flip-parity {' '.join(places)} in the chain list")
            changes += 1
            continue
        flops = [flop_at(design, args.top, place) for place in places]
        if operation == "swap-scan-input" and len(flops) == 2:
            first, second = flops
            first_input = connection(text, first.cell, first.name, "SI")
            second_input = connection(text, second.cell, second.name, "SI")
            text = reconnect(text, first.cell, first.name, "SI", second_input)
            text = reconnect(text, second.cell, second.name, "SI", first_input)
        elif operation == "falling-edge" and len(flops) == 1:
            flop = flops[0]
            text = replace_cell(text, flop.cell, flop.name, flop.cell.replace("SDFH", "SDFL", 1))
        elif operation == "tie-scan-enable" and len(flops) == 1:
            text = reconnect(text, flops[0].cell, flops[0].name, "SE", "1'b0")
        else:
            sys.exit(f"{args.case}: cannot read {line!r}")
        changes += 1
        print(f"{operation} {' '.join(f'{place} ({flop.name})' for place, flop in zip(places, flops))}")
    if not changes:
        sys.exit(f"{args.case} names no change")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
