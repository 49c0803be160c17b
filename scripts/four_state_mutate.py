#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import BUFFERS, INVERTERS, Design, is_flop  # noqa: E402
from scan_netlist import connection, read_cell_pins, read_modules, reconnect  # noqa: E402


def flop_behind(design, top, port):
    bit = port
    for _ in range(16):
        driver = design.follow(top, bit)
        if driver[0] != "cell":
            sys.exit(f"{port} is driven by {driver[0]} {driver[1]}, not by a cell")
        instance = driver[1]
        if is_flop(instance.cell):
            return instance
        if not instance.cell.startswith(BUFFERS + INVERTERS):
            sys.exit(f"{port} comes from {instance.cell} {instance.name}, not from a flop")
        bit = instance.pins["A"][0]
    sys.exit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which the flop behind a named output loads its own output, so it never resets.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    design = Design(read_modules(args.netlist), read_cell_pins(args.cells))
    changes = 0
    for line in Path(args.case).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "mutate":
            continue
        if words[1] != "unreset-output" or len(words) != 3:
            sys.exit(f"{args.case}: cannot read {line!r}")
        flop = flop_behind(design, args.top, words[2])
        output = [pin for pin in ("QN", "Q") if pin in flop.pins][0]
        text = reconnect(text, flop.cell, flop.name, "D", connection(text, flop.cell, flop.name, output))
        print(f"unreset-output {words[2]} ({flop.name} loads its {output})")
        changes += 1
    if not changes:
        sys.exit(f"{args.case} names no change")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
