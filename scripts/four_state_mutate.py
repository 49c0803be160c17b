#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import BUFFERS, INVERTERS, Design, is_flop  # noqa: E402
from scan_netlist import connection, read_cell_pins, read_modules, reconnect  # noqa: E402
from four_state_outputs import TableError, section_span  # noqa: E402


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


def drop_row(lines, section, port):
    start, end = section_span(lines, section)
    rows = [index for index in range(start, end) if lines[index].lstrip().startswith(f"``{port}``")]
    if not rows:
        sys.exit(f"no row for {port} in section {section!r}")
    return [line for index, line in enumerate(lines) if index not in rows]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which the flop behind a named output loads its own output, "
                                     "so it never resets, and a copy of the port table's document with named rows left out.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="the document with the port table")
    parser.add_argument("--section", required=True, help="the title of the section with the port table")
    parser.add_argument("--table-out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    table = Path(args.table).read_text().splitlines()
    design = Design(read_modules(args.netlist), read_cell_pins(args.cells))
    changes = 0
    for line in Path(args.case).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "mutate":
            continue
        if words[1:2] == ["drop-row"] and len(words) == 3:
            try:
                table = drop_row(table, args.section, words[2])
            except TableError as error:
                sys.exit(f"{args.table}: {error}")
            print(f"drop-row {words[2]} from {args.section} in {args.table}")
            changes += 1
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
    Path(args.table_out).write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
