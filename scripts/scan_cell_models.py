#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import read_cell_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write LVT cell models as wrappers of the kit's RVT models, "
                                     "which are the only ones it ships.")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    defined = set()
    for path in args.cells:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    pins = read_cell_pins(args.cells)

    lines = ["`timescale 1ns/10ps", ""]
    count = 0
    for name in sorted(defined):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        twin = name[:-1] + "L"
        if twin in defined:
            continue
        ports = list(pins.get(name, {}))

        # fillers, decaps and taps have no pins
        if not ports:
            lines.extend([f"module {twin};", "endmodule", ""])
            count += 1
            continue
        lines.append(f"module {twin} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {pins[name][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {name} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        count += 1
    if count == 0:
        sys.exit("no RVT cell models found")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{count} LVT models in {args.out}")


if __name__ == "__main__":
    main()
