#!/usr/bin/env python3

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# A control output is a functional output of one or two bits: a valid, a ready, a clock-gate term or an AXI
# response code. Descriptors and read data, 32 bits or wider, only mean something while a valid qualifies
# them, and scan outputs (clock scan_clk) are not used in functional operation, so neither is checked.
CONTROL_WIDTH = 2
SCAN_CLOCK = "scan_clk"


class TableError(Exception):
    pass


def section_span(lines, title):
    """First and last line of the body of the section with this title, up to the next title of any level."""
    def is_title(index):
        if index + 1 >= len(lines) or not lines[index].strip():
            return False
        underline = lines[index + 1]
        return (len(underline) >= len(lines[index].rstrip()) and len(set(underline)) == 1
                and underline[0] in "=-~^\"'`#*+")

    starts = [index for index in range(len(lines)) if is_title(index) and lines[index].strip() == title]
    if len(starts) != 1:
        raise TableError(f"{len(starts)} sections titled {title!r}")
    end = next((index for index in range(starts[0] + 2, len(lines)) if is_title(index)), len(lines))
    return starts[0] + 2, end


def section_lines(text, title):
    lines = text.splitlines()
    start, end = section_span(lines, title)
    return lines[start:end]


def port_table(lines, title):
    """Rows of the first simple table of a section whose header holds Port, Dir, Width and Clock."""
    def is_border(line):
        return bool(line.strip()) and set(line.strip()) <= {"=", " "} and " " in line.strip()

    borders = [index for index, line in enumerate(lines) if is_border(line)]
    for first in range(0, len(borders) - 2):
        top, middle, bottom = borders[first:first + 3]
        starts = [match.start() for match in re.finditer(r"=+", lines[top])]

        def cells(line):
            bounds = starts[1:] + [None]
            return [line[start:end].strip() for start, end in zip(starts, bounds)]

        header = [" ".join(words) for words in zip(*(cells(line) for line in lines[top + 1:middle]))]
        header = [name.strip() for name in header]
        if not {"Port", "Dir", "Width", "Clock"} <= set(header):
            continue
        rows = []
        for line in lines[middle + 1:bottom]:
            if not line.strip():
                continue
            row = dict(zip(header, cells(line)))
            if not row["Port"] and rows:
                for key, value in row.items():
                    rows[-1][key] = f"{rows[-1][key]} {value}".strip()
            else:
                rows.append(row)
        return rows
    raise TableError(f"no port table (Port, Dir, Width, Clock) in section {title!r}")


def netlist_ports(path, top):
    """Direction and width of each port of a module, from its declarations."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise TableError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             re.MULTILINE)
    for match in declaration.finditer(body):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip().lstrip("\\")] = (match.group(1), width)
    if not ports:
        raise TableError(f"module {top} in {path} declares no ports")
    return ports


def table_ports(rows, ports):
    """Each netlist port that a row names, with the row's direction, width and clock."""
    named = {}
    problems = []
    for row in rows:
        entries = re.findall(r"``([^`]+)``", row["Port"])
        if not entries:
            problems.append(f"row {row['Port']!r} names no port")
            continue
        widths = {}
        for entry in entries:
            match = re.fullmatch(r"(\w[\w*]*)(?:\[(\d+):(\d+)\])?", entry)
            if not match:
                problems.append(f"cannot read the port {entry!r}")
                continue
            widths[match.group(1)] = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else None
        # a row of one direction gives the sum of its ports' widths, and a row of both (a chain's scan_in and
        # scan_out) the width of each
        row_width = int(row["Width"]) if row["Width"].isdigit() else None
        unranged = [name for name, width in widths.items() if width is None]
        if row_width is not None and row["Dir"] not in ("in", "out"):
            for name in unranged:
                widths[name] = row_width
        elif row_width is not None and unranged:
            share = row_width - sum(width for width in widths.values() if width)
            if share % len(unranged):
                problems.append(f"row {row['Port']!r} gives width {row_width}, which its ports do not share")
            for name in unranged:
                widths[name] = share // len(unranged)
        clock = re.sub(r"`", "", row["Clock"])
        direction = {"in": "input", "out": "output"}.get(row["Dir"])
        for pattern, width in widths.items():
            # N stands for a link or output number
            glob = re.sub(r"(?<=_)N$", "[0-9]", pattern)
            matches = [name for name in ports if fnmatchcase(name, glob)]
            if not matches:
                problems.append(f"{pattern} of the table is no port of the netlist")
            for name in matches:
                if name in named:
                    problems.append(f"{name} has two rows")
                named[name] = (direction, width, clock)
    return named, problems


def main():
    parser = argparse.ArgumentParser(description="Write the control outputs that the four-state check watches, "
                                     "from the port table of a document, after checking the table against the netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist that declares the top's ports")
    parser.add_argument("--table", required=True, help="the document that holds the port table")
    parser.add_argument("--section", required=True, help="the title of the section with the port table")
    parser.add_argument("--out", required=True, help="the SystemVerilog include for the testbench")
    args = parser.parse_args()

    try:
        rows = port_table(section_lines(Path(args.table).read_text(), args.section), args.section)
        ports = netlist_ports(args.netlist, args.top)
    except (TableError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    named, problems = table_ports(rows, ports)
    for name, (direction, width) in ports.items():
        if name not in named:
            if direction == "output":
                problems.append(f"output {name} of {args.top} has no row in the port table of {args.table}")
            continue
        table_direction, table_width, _ = named[name]
        if table_direction and table_direction != direction:
            problems.append(f"{name} is an {direction} of the netlist and an {table_direction} of the table")
        if table_width and table_width != width:
            problems.append(f"{name} is {width} bits wide in the netlist and {table_width} in the table")

    control = [name for name, (direction, width) in ports.items()
               if direction == "output" and name in named and named[name][2] != SCAN_CLOCK and width <= CONTROL_WIDTH]
    if not control:
        problems.append(f"the port table of {args.table} gives {args.top} no control output")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    bits = []
    for name in control:
        width = ports[name][1]
        bits.extend([name] if width == 1 else [f"{name}[{index}]" for index in range(width)])
    lines = [f"// control outputs of {args.top}, from {args.table}, {args.section}",
             f"localparam int OUTPUTS = {len(bits)};"]
    for name in control:
        width = ports[name][1]
        lines.append(f"logic {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines.append("logic [OUTPUTS-1:0] control;")
    lines.append("string names [OUTPUTS];")
    lines.append(f"assign control = {{{', '.join(reversed(bits))}}};")
    lines.append("initial begin")
    lines.extend(f'  names[{index}] = "{bit}";' for index, bit in enumerate(bits))
    lines.append("end")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(control)} control outputs of {args.top} ({len(bits)} bits): {' '.join(control)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
