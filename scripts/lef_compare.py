import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL lef: no macro {name} in {path}")
    body = match[1]

    # the obstructions follow the wiring, so only the outline and the pins are compared
    body = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", body, flags=re.M | re.S)
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = " ".join(found[1].split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin[2].splitlines() if line.strip()]
        pins[pin[1]] = lines
    if not pins:
        raise SystemExit(f"FAIL lef: macro {name} in {path} has no pins")
    return header, pins


def write_pins(path, name, output, source):
    """The macro's outline and pins without obstructions, as a reference for later releases."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL lef: no macro {name} in {path}")
    body = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$\n?", "", match[1], flags=re.M | re.S)
    with open(output, "w") as stream:
        stream.write(f"# outline and pins of {name} from {source}, written by scripts/lef_compare.py --write\n")
        stream.write(f"MACRO {name}\n{body.strip(chr(10))}\nEND {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write", metavar="SOURCE", help="write the reference's outline and pins to the candidate path")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    if arguments.write:
        write_pins(arguments.reference, arguments.macro, arguments.candidate, arguments.write)
        return 0

    reference_header, reference_pins = read_macro(arguments.reference, arguments.macro)
    candidate_header, candidate_pins = read_macro(arguments.candidate, arguments.macro)
    faults = []
    for key, value in reference_header.items():
        if candidate_header[key] != value:
            faults.append(f"{key} {candidate_header[key]}, reference {value}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        if reference_pins[name] != candidate_pins[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(f"  {fault}")
    outline = f"size {reference_header['SIZE']}, origin {reference_header['ORIGIN']}"
    if faults:
        print(f"FAIL lef {arguments.macro}: {len(faults)} differences from {arguments.reference} ({outline})")
        return 1
    print(f"PASS lef {arguments.macro}: outline ({outline}) and {len(reference_pins)} pins equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
